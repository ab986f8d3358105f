# ============================================================================
# eco_session.tcl
# Database, mode and corner of one ECO session
# ============================================================================

# Sourced by the ECO steps with eco_db set. scan_en is left free in shift
# mode, since OpenSTA passes no edge through a clock gate whose SE is held
# at 1.
source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $eco_db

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
  utl::error FLW 110 "[file tail [info script]] needs one corner, has '$corner'"
}

# A buffer comes off by moving its loads back to its input net, in the
# timer's own edits; remove_buffers once took a second buffer with it and
# left the timer's levels stale (STA-2300). Returns the input net.
proc remove_buffer_cell {name} {
  set input [get_nets -of_objects [get_pins $name/A]]
  set output [get_nets -of_objects [get_pins $name/Y]]
  foreach pin [get_pins -of_objects $output] {
    if {[get_full_name [get_cells -of_objects $pin]] eq $name} continue
    disconnect_pin $output $pin
    connect_pin $input $pin
  }
  delete_instance $name
  delete_net $output
  return $input
}

# Edits placed among locked cells, so that legalization moves only the new
# cells and no routed pin of another net moves. The command makes the
# edits and returns the nets that they touch; each keeps no wire, so that
# both routers take it anew. Their names go to ECO_NETS for eco_route.py,
# and the database to ECO_OUT.
proc place_edits {command} {
  set block [ord::get_db_block]
  remove_fillers
  global_route -start_incremental
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  set touched [uplevel 1 $command]
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
  foreach net $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental
  set unguided 0
  set out [open $::env(ECO_NETS) w]
  foreach net $touched {
    puts $out [$net getName]
    if {![llength [$net getGuides]]} {
      incr unguided
    }
  }
  close $out
  if {$unguided} {
    utl::error FLW 144 "$unguided touched nets have no route guide"
  }
  utl::info FLW 138 "[llength $touched] nets to route again, listed in $::env(ECO_NETS)"
  write_db $::env(ECO_OUT)
}
