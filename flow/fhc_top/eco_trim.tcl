# ============================================================================
# eco_trim.tcl
# Surplus hold buffers off setup-critical paths, one step a session
# ============================================================================

# The flow repairs hold with both corners loaded, and there it reads hold
# misses that the fast corner alone does not: on the sixth-pass top the
# path from sym_strobe took 15 hold buffers, held +137.3 ps of hold at FF
# and missed setup at SS by 54.3 ps at global route. Run by final_eco.tcl
# with one corner loaded:
#   list    slow corner, functional mode: the flow's hold buffers on each
#           path below the setup margin, with their delays
#   check   fast corner, either mode: a buffer comes off while its path
#           keeps the hold margin, until the setup deficit is covered
#   remove  the buffers that both modes let go, their nets opened for
#           eco_route.py
# Files hold one line an endpoint: 'endpoint deficit buffer delay ...'.

set eco_db $::env(ECO_DB)
source [file join [file dirname [info script]] eco_session.tcl]
set setup_margin $::env(ECO_SETUP_MARGIN)
set hold_margin $::env(ECO_HOLD_MARGIN)
# Setup gained past the deficit, for the extraction after the new route
set trim_guard 10.0

proc read_trims {file} {
  set trims {}
  set in [open $file]
  while {[gets $in line] >= 0} {
    if {[string trim $line] eq ""} continue
    if {[llength $line] < 2 || [llength $line] % 2 || ![string is double -strict [lindex $line 1]]} {
      utl::error FLW 161 "$file: unparsed line '$line'"
    }
    lappend trims $line
  }
  close $in
  return $trims
}


proc is_hold_buffer {inst} {
  return [expr {$inst ne "NULL" && [string match hold* [$inst getName]]
                && [string match BUF* [[$inst getMaster] getName]]}]
}

switch $step {
  list {
    read_spef $::env(ECO_SPEF)
    set out [open $::env(ECO_OUT) w]
    set count 0
    foreach path [find_timing_paths -path_delay max -slack_max $setup_margin -group_path_count 10000 \
                    -endpoint_path_count 1] {
      set deficit [expr {$setup_margin - [get_property $path slack]}]
      set buffers {}
      set previous ""
      foreach point [get_property $path points] {
        set pin [get_property $point pin]
        set arrival [get_property $point arrival]
        if {![get_property $pin is_port] && [sta::pin_direction $pin] eq "output" && $previous ne ""} {
          set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
          if {[is_hold_buffer $inst]} {
            lappend buffers [$inst getName] [format %.1f [expr {$arrival - $previous}]]
          }
        }
        set previous $arrival
      }
      if {[llength $buffers]} {
        puts $out [concat [list [get_full_name [get_property $path endpoint]] [format %.1f $deficit]] $buffers]
        incr count
      }
    }
    close $out
    utl::info FLW 162 "$count endpoints below the setup margin have hold buffers on their path"
  }
  check {
    read_spef $::env(ECO_SPEF)
    set out [open $::env(ECO_OUT) w]
    set removed 0
    foreach file $::env(ECO_APPLY) {
      foreach line [read_trims $file] {
        set endpoint [lindex $line 0]
        set deficit [lindex $line 1]
        set gained 0.0
        set kept {}
        foreach {name delay} [lrange $line 2 end] {
          if {$gained >= $deficit + $trim_guard} break
          if {[$block findInst $name] eq "NULL"} {
            # Taken off for an earlier endpoint
            set gained [expr {$gained + $delay}]
            continue
          }
          set output [get_pins $name/Y]
          set input [get_pins $name/A]
          set slack [get_property $output slack_min]
          set delay_here [expr {max([get_property $output arrival_min_rise] - [get_property $input arrival_min_rise],
                                    [get_property $output arrival_min_fall] - [get_property $input arrival_min_fall])}]
          if {![string is double -strict $slack] || $slack - $delay_here < $hold_margin} continue
          remove_buffer_cell $name
          lappend kept $name $delay
          set gained [expr {$gained + $delay}]
          incr removed
        }
        if {[llength $kept]} {
          puts $out [concat [list $endpoint $deficit] $kept]
        }
        utl::info FLW 163 [format "%s: setup deficit %.1f ps, %.1f ps of hold buffers off" $endpoint $deficit $gained]
      }
    }
    close $out
    utl::info FLW 164 "$removed hold buffers can come off in $mode mode"
    report_worst_slack -min -digits 1
  }
  remove {
    global_route -start_incremental
    set touched {}
    foreach file $::env(ECO_APPLY) {
      foreach line [read_trims $file] {
        foreach {name delay} [lrange $line 2 end] {
          if {[$block findInst $name] ne "NULL"} {
            lappend touched [sta::sta_to_db_net [remove_buffer_cell $name]]
          }
        }
      }
    }
    set touched [lsort -unique $touched]
    foreach net $touched {
      if {[set wire [$net getWire]] ne "NULL"} {
        odb::dbWire_destroy $wire
      }
    }
    global_route -end_incremental
    set out [open $::env(ECO_NETS) w]
    foreach net $touched {
      puts $out [$net getName]
    }
    close $out
    utl::info FLW 165 "[llength $touched] nets to route again after the hold buffers came off"
    write_db $::env(ECO_OUT)
  }
  default {
    utl::error FLW 166 "unknown ECO_STEP '$step'"
  }
}
