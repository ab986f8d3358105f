# ============================================================================
# eco_buffer.tcl
# Hold buffers on the routed top, one step a session
# ============================================================================

# Run by final_eco.tcl with one corner loaded, as eco_vt.tcl is. ECO_STEP
# selects the step, ECO_APPLY lists the buffer files of earlier steps and
# ECO_OUT names what a step writes.
#   plan     endpoints below ECO_BUFFER_MARGIN get buffers at their pin
#   guard    slow corner: buffers come off while setup misses the guard
#   place    buffers placed among locked cells, their nets routed globally
#   extract  the routed wires with the kit's rules
#   report   slack on that extraction; ECO_OUT, where named, takes the
#            count of hold misses
# The detailed route of the placed buffers is eco_route.py.

set eco_db $::env(ECO_DB)
source [file join [file dirname [info script]] eco_session.tcl]
set cell $::env(ECO_BUFFER_CELL)
set margin_hold $::env(ECO_BUFFER_MARGIN)
set guard $::env(ECO_SETUP_GUARD)

# A buffer file holds one line 'pin count' a pin, or 'pin count cell'
# where the cell is not ECO_BUFFER_CELL
proc read_buffers {file} {
  set buffers {}
  set in [open $file]
  while {[gets $in line] >= 0} {
    if {[string trim $line] eq ""} continue
    if {[llength $line] ni {2 3} || ![string is integer -strict [lindex $line 1]]} {
      utl::error FLW 131 "$file: unparsed line '$line'"
    }
    if {[llength $line] == 2} {
      lappend line $::env(ECO_BUFFER_CELL)
    }
    lappend buffers $line
  }
  close $in
  return $buffers
}

proc write_buffers {file buffers} {
  set out [open $file w]
  foreach entry $buffers {
    puts $out $entry
  }
  close $out
}

# Each buffer goes between the endpoint and whatever drives it, at the
# endpoint's pin, so that a buffer for a macro or partition pin lands at
# the macro's edge rather than at its origin
set ::buffer_index 0
proc add_buffer {pin_name cell} {
  set pin [get_pins $pin_name]
  if {$pin eq ""} {
    utl::error FLW 132 "no pin $pin_name for a hold buffer"
  }
  set iterm [sta::sta_to_db_pin $pin]
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    lassign [[$iterm getInst] getLocation] x y
  }
  while {[[ord::get_db_block] findInst eco_hold_$::buffer_index] ne "NULL"} {
    incr ::buffer_index
  }
  set name eco_hold_$::buffer_index
  incr ::buffer_index
  insert_buffer -buffer_cell $cell -load_pins $pin_name -buffer_name $name \
    -net_name ${name}_net -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
  return [[[sta::sta_to_db_net [get_nets -of_objects $pin]] getFirstOutput] getInst]
}

proc drop_buffer {inst} {
  if {$inst eq "NULL" || ![string match eco_hold_* [$inst getName]]} {
    utl::error FLW 133 "refused to remove '$inst', which is no hold buffer of this step"
  }
  remove_buffer_cell [$inst getName]
}

proc hold_slack {pin_name} {
  return [get_property [get_pins $pin_name] slack_min]
}

proc setup_slack {pin_name} {
  return [get_property [get_pins $pin_name] slack_max]
}

proc report_slack {label} {
  utl::info FLW 134 "$label, $::env(ECO_MODE) mode, corner $::env(CORNERS):"
  report_worst_slack -min -digits 1
  report_worst_slack -max -digits 1
  report_tns -digits 1
}

# Extraction for the report step, in a session that writes no database
if {$step eq "extract"} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(ECO_OUT)
  exit
}

# Buffers of the earlier steps, with the nets that they touch
proc apply_buffers {files} {
  set nets {}
  foreach file $files {
    foreach entry [read_buffers $file] {
      lassign $entry pin_name count master
      for {set i 0} {$i < $count} {incr i} {
        set inst [add_buffer $pin_name $master]
        lappend nets [[$inst findITerm A] getNet] [[$inst findITerm Y] getNet]
      }
    }
  }
  return [lsort -unique $nets]
}

switch $step {
  plan {
    # Up to ECO_BUFFER_CHAIN buffers an endpoint, until it meets the margin
    apply_buffers $::env(ECO_APPLY)
    read_spef $::env(ECO_SPEF)
    report_slack "before the hold buffers"
    set chain $::env(ECO_BUFFER_CHAIN)
    set planned {}
    # Endpoints are listed before any edit, which leaves paths found
    # earlier invalid
    # An output port takes its buffers at the input of the cell that drives
    # it, so that the port buffer keeps driving the pin
    # A later round takes only the endpoints below ECO_BUFFER_SELECT ps
    set select [expr {[info exists ::env(ECO_BUFFER_SELECT)] ? $::env(ECO_BUFFER_SELECT) : $margin_hold}]
    set endpoints {}
    foreach path [find_timing_paths -path_delay min -group_path_count 1000 -endpoint_path_count 1 -slack_max $select] {
      set pin [get_property $path endpoint]
      if {[get_property $pin is_port]} {
        set points [get_property $path points]
        if {[llength $points] < 3} continue
        set pin [get_property [lindex $points end-2] pin]
        if {[get_property $pin is_port]} continue
      }
      lappend endpoints [get_full_name $pin]
    }
    set endpoints [lsort -unique $endpoints]
    # Cell inputs of each endpoint's missing path, nearest first, for the
    # guard step, which may move a buffer up to one of them
    set out [open $::env(ECO_OUT).paths w]
    foreach pin_name $endpoints {
      set path [lindex [find_timing_paths -path_delay min -to [get_pins $pin_name]] 0]
      if {$path eq ""} {
        set path [lindex [find_timing_paths -path_delay min -through [get_pins $pin_name]] 0]
      }
      set upstream {}
      set points [expr {$path eq "" ? {} : [get_property $path points]}]
      set after [lsearch -exact [lmap point $points {get_full_name [get_property $point pin]}] $pin_name]
      foreach point [lreverse [lrange $points 0 [expr {$after - 1}]]] {
        set pin [get_property $point pin]
        if {[get_property $pin is_port] || [sta::pin_direction $pin] ne "input"} continue
        lappend upstream [get_full_name $pin]
      }
      puts $out [concat [list $pin_name] $upstream]
    }
    close $out
    foreach pin_name $endpoints {
      set before [hold_slack $pin_name]
      set count 0
      while {[hold_slack $pin_name] < $margin_hold && $count < $chain} {
        add_buffer $pin_name $cell
        incr count
      }
      utl::info FLW 135 [format "%s: %d buffers, hold slack %.1f to %.1f ps" \
        $pin_name $count $before [hold_slack $pin_name]]
      lappend planned [list $pin_name $count]
    }
    report_slack "after the hold buffers of [llength $planned] endpoints"
    write_buffers $::env(ECO_OUT) $planned
  }
  guard {
    # Buffers come off again, nearest the endpoint first, while their
    # endpoint misses the setup guard
    read_spef $::env(ECO_SPEF)
    report_slack "before the hold buffers"
    set planned {}
    set masters {}
    set paths {}
    foreach file $::env(ECO_PLANS) {
      if {[file exists $file.paths]} {
        set in [open $file.paths]
        while {[gets $in line] >= 0} {
          dict set paths [lindex $line 0] [lrange $line 1 end]
        }
        close $in
      }
      foreach entry [read_buffers $file] {
        lassign $entry pin_name count master
        dict set masters $pin_name $master
        if {![dict exists $paths $pin_name]} {
          dict set paths $pin_name {}
        }
        for {set i 0} {$i < $count} {incr i} {
          dict lappend planned $pin_name [add_buffer $pin_name $master]
        }
      }
    }
    report_slack "with every planned hold buffer"
    set standing {}
    dict for {pin_name buffers} $planned {
      set count [llength $buffers]
      while {[llength $buffers] && [setup_slack $pin_name] < $guard} {
        drop_buffer [lindex $buffers end]
        set buffers [lrange $buffers 0 end-1]
      }
      if {[llength $buffers] < $count} {
        utl::warn FLW 136 [format "%s: %d of %d hold buffers stand, setup slack %.1f ps" \
          $pin_name [llength $buffers] $count [setup_slack $pin_name]]
      }
      if {[llength $buffers]} {
        lappend standing [concat [list $pin_name [llength $buffers]] \
          [lsearch -inline -not -exact [list [dict get $masters $pin_name]] $cell]]
        continue
      }

      # With none left at the endpoint, one buffer goes further up the path
      # that missed hold in the plan, at the first cell input whose setup
      # slack takes it
      set tried 0
      foreach upstream [dict get $paths $pin_name] {
        if {[incr tried] > $::env(ECO_BUFFER_CHAIN)} break
        set buffer [add_buffer $upstream $cell]
        set slack [setup_slack [$buffer getName]/A]
        if {$slack >= $guard} {
          utl::info FLW 149 [format "%s: hold buffer moved up to %s, setup slack %.1f ps" \
            $pin_name $upstream $slack]
          lappend standing [list $upstream 1]
          break
        }
        drop_buffer $buffer
      }
    }
    report_slack "with the hold buffers that stand"
    write_buffers $::env(ECO_OUT) $standing
  }
  place {
    # Room for the buffers, and the global router's view of every edit
    place_edits {apply_buffers $::env(ECO_APPLY)}
  }
  report {
    # Slack of the routed buffers, on their own extraction
    read_spef $::env(ECO_SPEF)
    report_slack "routed hold buffers"
    set counts {}
    foreach side {min max} {
      set misses [find_timing_paths -path_delay $side -slack_max 0 -group_path_count 10000 -endpoint_path_count 1]
      utl::info FLW 146 "[llength $misses] endpoints miss $side delay"
      report_checks -path_delay $side -group_path_count 1 -format end
      lappend counts [llength $misses]
    }
    # The hold misses, for the next round
    if {$::env(ECO_OUT) ne ""} {
      set out [open $::env(ECO_OUT) w]
      puts $out [lindex $counts 0]
      close $out
    }
  }
  default {
    utl::error FLW 137 "unknown ECO_STEP '$step'"
  }
}
