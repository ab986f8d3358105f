# ============================================================================
# abstract.tcl
# Partition LEF and timing view of one corner
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/4_cts.odb

# The views leave out the ports' driving cells, since write_timing_model
# would add the clock driver to every arc of the view
rename set_driving_cell set_driving_cell_unused
proc set_driving_cell {args} {}

set ::clock_tree_built 1
read_sdc $::env(PROJECT_DIR)/constraints/$::env(DESIGN_NAME)/func.sdc
source $::env(SET_RC_TCL)
estimate_parasitics -placement

# The top's tree supplies the source latency
set_clock_latency -source 0 [all_clocks]

set corner $::env(CORNERS)
write_timing_model -scene $corner $::env(RESULTS_DIR)/$::env(DESIGN_NAME)_$corner.lib
write_abstract_lef -bloat_occupied_layers $::env(RESULTS_DIR)/$::env(DESIGN_NAME).lef
