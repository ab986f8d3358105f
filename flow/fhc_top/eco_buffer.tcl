# ============================================================================
# eco_buffer.tcl
# Hold buffers on the routed top, one step a session
# ============================================================================

# Run by final_eco.tcl with one corner loaded, as eco_vt.tcl is. ECO_STEP
# selects the step, ECO_APPLY lists the buffer files of earlier steps and
# ECO_OUT names what a step writes.

source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_DB)

set mode $::env(ECO_MODE)
set ::clock_tree_built 1
read_sdc $::env(PROJECT_DIR)/constraints/fhc_top/$mode.sdc
if {$mode eq "shift"} {
  unset_case_analysis [get_ports scan_en]
}
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl

set block [ord::get_db_block]
set step $::env(ECO_STEP)
set corner $::env(CORNERS)
if {[llength $corner] != 1} {
  utl::error FLW 130 "eco_buffer.tcl needs one corner, has '$corner'"
}
set cell $::env(ECO_BUFFER_CELL)
set margin_hold $::env(ECO_HOLD_MARGIN)
set guard $::env(ECO_SETUP_GUARD)

# A buffer file holds one line 'endpoint count' an endpoint
proc read_buffers {file} {
  set buffers {}
  set in [open $file]
  while {[gets $in line] >= 0} {
    if {[string trim $line] eq ""} continue
    if {[llength $line] != 2 || ![string is integer -strict [lindex $line 1]]} {
      utl::error FLW 131 "$file: unparsed line '$line'"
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

# Each buffer goes between the endpoint and whatever drives it, beside the
# endpoint's cell
set ::buffer_index 0
proc add_buffer {pin_name cell} {
  set pin [get_pins $pin_name]
  if {$pin eq ""} {
    utl::error FLW 132 "no pin $pin_name for a hold buffer"
  }
  lassign [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getLocation] x y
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
  remove_buffers [list [$inst getName]]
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
proc apply_buffers {files cell} {
  set nets {}
  foreach file $files {
    foreach entry [read_buffers $file] {
      lassign $entry pin_name count
      for {set i 0} {$i < $count} {incr i} {
        set inst [add_buffer $pin_name $cell]
        lappend nets [[$inst findITerm A] getNet] [[$inst findITerm Y] getNet]
      }
    }
  }
  return [lsort -unique $nets]
}

switch $step {
  plan {
    # Up to ECO_BUFFER_CHAIN buffers an endpoint, until it meets the margin
    apply_buffers $::env(ECO_APPLY) $cell
    read_spef $::env(ECO_SPEF)
    report_slack "before the hold buffers"
    set chain $::env(ECO_BUFFER_CHAIN)
    set planned {}
    # Endpoints are listed before any edit, which leaves paths found
    # earlier invalid
    set endpoints {}
    foreach path [find_timing_paths -path_delay min -group_path_count 1000 -endpoint_path_count 1 -slack_max $margin_hold] {
      set pin [get_property $path endpoint]
      if {[get_property $pin is_port]} continue
      if {[[sta::sta_to_db_inst [get_cells -of_objects $pin]] isBlock]} continue
      lappend endpoints [get_full_name $pin]
    }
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
    # Buffers come off again while their endpoint misses the setup guard
    read_spef $::env(ECO_SPEF)
    set standing {}
    foreach file $::env(ECO_PLANS) {
      foreach entry [read_buffers $file] {
        lassign $entry pin_name count
        set buffers {}
        for {set i 0} {$i < $count} {incr i} {
          lappend buffers [add_buffer $pin_name $cell]
        }
        while {[llength $buffers] && [setup_slack $pin_name] < $guard} {
          drop_buffer [lindex $buffers end]
          set buffers [lrange $buffers 0 end-1]
        }
        if {[llength $buffers] < $count} {
          utl::warn FLW 136 [format "%s: %d of %d hold buffers stand, setup slack %.1f ps" \
            $pin_name [llength $buffers] $count [setup_slack $pin_name]]
        }
        if {[llength $buffers]} {
          lappend standing [list $pin_name [llength $buffers]]
        }
      }
    }
    report_slack "with the hold buffers that stand"
    write_buffers $::env(ECO_OUT) $standing
  }
  route {
    # Room for the buffers, and the global router's view of every edit
    remove_fillers
    global_route -start_incremental

    # Existing cells are locked, so that legalization moves only the new
    # buffers and no routed pin of another net moves
    set locked {}
    foreach inst [$block getInsts] {
      if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
      }
    }
    set touched [apply_buffers $::env(ECO_APPLY) $cell]
    detailed_placement
    foreach inst $locked {
      $inst setPlacementStatus PLACED
    }
    check_placement -verbose

    # Each touched net keeps no wire, so that both routers take it anew
    foreach net $touched {
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
    }
    global_route -end_incremental
    utl::info FLW 138 "[llength $touched] nets routed again"

    # The detailed router can stop on a pin of an untouched net for which
    # it finds no access point (DRT-1231). That net's wire is destroyed as
    # well and the route run again, at most ECO_ROUTE_TRIES times.
    set drc $::env(REPORTS_DIR)/6_1_eco_route_drc.rpt
    set tries 0
    while {[catch {detailed_route -output_drc $drc -verbose 1 {*}$::env(ECO_ROUTE_ARGS)} message]} {
      incr tries
      if {![regexp {Pin (\S+) does not have access point} $message -> pin_name]
          || $tries >= $::env(ECO_ROUTE_TRIES)} {
        utl::error FLW 139 "ECO detailed route failed: $message"
      }
      set inst_name [join [lrange [split $pin_name /] 0 end-1] /]
      set inst [$block findInst $inst_name]
      if {$inst eq "NULL"} {
        set inst [$block findInst [string map {\\ ""} $inst_name]]
      }
      if {$inst eq "NULL"} {
        utl::error FLW 140 "ECO detailed route: no instance for pin $pin_name"
      }
      set iterm [$inst findITerm [lindex [split $pin_name /] end]]
      set net [$iterm getNet]
      utl::warn FLW 141 "no access point at $pin_name, net [$net getName] routed again"
      global_route -start_incremental
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
      global_route -end_incremental
    }

    set markers 0
    if {[file exists $drc]} {
      set in [open $drc]
      while {[gets $in line] >= 0} {
        if {[string match "*violation type*" $line]} {
          incr markers
        }
      }
      close $in
    }
    if {$markers} {
      utl::error FLW 142 "ECO detailed route left $markers violations ($drc)"
    }
    utl::info FLW 143 "ECO detailed route clean after [expr {$tries + 1}] runs"

    filler_placement $::env(FILL_CELLS)
    check_placement
    global_connect
    write_db $::env(ECO_OUT)
  }
  report {
    # Slack of the routed buffers, on their own extraction
    read_spef $::env(ECO_SPEF)
    report_slack "routed hold buffers"
  }
  default {
    utl::error FLW 137 "unknown ECO_STEP '$step'"
  }
}
