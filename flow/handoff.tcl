# ============================================================================
# handoff.tcl
# Netlists and evaluated constraints of one mode
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
source $::env(SET_RC_TCL)
read_spef $::env(HANDOFF_SPEF)

# The constraints measure the registers' mean clock arrival on the built
# tree, so they are read after the parasitics and written out as plain
# values, which no longer need the sign-off's helpers
set ::clock_tree_built 1
set mode $::env(HANDOFF_MODE)
read_sdc $::env(PROJECT_DIR)/constraints/$::env(DESIGN_NAME)/$mode.sdc
write_sdc -no_timestamp $::env(HANDOFF_DIR)/$::env(DESIGN_NAME)_$mode.sdc

# The netlist with power pins keeps the taps, decaps and fill for LVS, and
# the other leaves them out
if {$mode eq "func"} {
  set physical {}
  foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
      if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
        lappend physical [$master getName]
      }
    }
  }
  write_verilog -remove_cells $physical $::env(HANDOFF_DIR)/$::env(DESIGN_NAME).v
  write_verilog -include_pwr_gnd $::env(HANDOFF_DIR)/$::env(DESIGN_NAME).pg.v
}
