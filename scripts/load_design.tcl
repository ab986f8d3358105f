# ============================================================================
# load_design.tcl
# One corner of a level, with parasitics and constraints
# ============================================================================

# Kit libraries carry timing groups on output pins, which are warned about
# once per cell
if {[info commands suppress_message] ne ""} {
  suppress_message STA 1212
}

foreach library $::env(CHECK_LIBS) {
  read_liberty $library
}

# ============================================================================
# Design
# ============================================================================

if {[info exists ::env(CHECK_ODB)] && $::env(CHECK_ODB) ne ""} {
  read_db $::env(CHECK_ODB)
} else {
  foreach netlist $::env(CHECK_NETLISTS) {
    read_verilog $netlist
  }
  link_design $::env(CHECK_TOP)
}

# ============================================================================
# Parasitics
# ============================================================================

# CHECK_SPEF holds pairs of file and instance, a dash for the level itself,
# and each file is read with the hierarchy divider that its header states.
# Placement estimates stand in where no SPEF is given.
set spef_pairs [expr {[info exists ::env(CHECK_SPEF)] ? $::env(CHECK_SPEF) : {}}]
foreach {spef instance} $spef_pairs {
  sta::set_path_divider [lindex [exec grep -m1 {^\*DIVIDER} $spef] 1]
  if {$instance eq "-"} {
    read_spef $spef
  } else {
    read_spef -path $instance $spef
  }
  sta::set_path_divider /
}
if {![llength $spef_pairs] && [info exists ::env(CHECK_ESTIMATE)] && $::env(CHECK_ESTIMATE)} {
  source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
  estimate_parasitics -placement
}

# ============================================================================
# Constraints
# ============================================================================

# The constraints are read as after the tree, so that port budgets count
# from the registers' mean clock arrival
set ::clock_tree_built 1
foreach sdc $::env(CHECK_SDC) {
  read_sdc $sdc
}
set_propagated_clock [all_clocks]
