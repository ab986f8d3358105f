# ============================================================================
# abstract.tcl
# Partition LEF and timing view of one corner
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl

# The platform names no typical corner for the flow, so the typical view
# reads the kit's TT libraries itself
if {$::env(CORNERS) eq "typical"} {
  define_corners typical
  foreach lib $::env(TC_NLDM_LIB_FILES) {
    read_liberty -corner typical $lib
  }
} else {
  source $::env(SCRIPTS_DIR)/read_liberty.tcl
}
set stage $::env(VIEW_STAGE)
read_db $::env(RESULTS_DIR)/$stage.odb

# The views leave out the ports' driving cells, since write_timing_model
# would add the clock driver to every arc of the view
rename set_driving_cell set_driving_cell_unused
proc set_driving_cell {args} {}

set ::clock_tree_built 1
read_sdc $::env(PROJECT_DIR)/constraints/$::env(DESIGN_NAME)/func.sdc
source $::env(SET_RC_TCL)
if {$stage eq "6_final"} {
  read_spef $::env(RESULTS_DIR)/6_final.spef
} else {
  estimate_parasitics -placement
}

# The top's tree supplies the source latency
set_clock_latency -source 0 [all_clocks]

set corner $::env(CORNERS)
write_timing_model -scene $corner $::env(RESULTS_DIR)/$::env(DESIGN_NAME)_$corner.lib
write_abstract_lef -bloat_occupied_layers $::env(RESULTS_DIR)/$::env(DESIGN_NAME).lef
