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
