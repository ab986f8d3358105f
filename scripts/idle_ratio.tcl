# ============================================================================
# idle_ratio.tcl
# Power of a level under each recorded activity
# ============================================================================

source $::env(CHECK_SCRIPTS)/load_design.tcl

set table [open $::env(CHECK_TABLE) w]

# Connected output pins of the standard cells, whose activity must come
# from the record. An output left open has no net to record.
set drivers {}
foreach cell [get_cells *] {
  if {[[[sta::sta_to_db_inst $cell] getMaster] isBlock]} {
    continue
  }
  foreach pin [get_pins -quiet -of_objects $cell -filter "direction == output"] {
    if {[llength [get_nets -quiet -of_objects $pin]] > 0} {
      lappend drivers $pin
    }
  }
}

# ============================================================================
# Power per activity set
# ============================================================================

# Every set of a level records the same nets, so each replaces the one
# before. Inputs that a set does not record are taken as quiet.
set_power_activity -input -activity 0 -duty 0
foreach {label scope saif} $::env(CHECK_ACTIVITY) {
  read_saif -scope $scope $saif
  set annotated 0
  foreach pin $drivers {
    if {[lindex [get_property $pin activity] 2] in {user vcd saif}} {
      incr annotated
    }
  }
  report_power
  puts $table [join [list power $label $annotated [llength $drivers] {*}[sta::design_power [sta::cmd_scene]]] \t]
}

puts $table end
close $table
