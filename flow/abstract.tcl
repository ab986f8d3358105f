# ============================================================================
# abstract.tcl
# Partition LEF and timing view of one mode and corner
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl

# The platform names no typical corner for the flow, so the typical view
# reads the kit's TT libraries itself. The macros' libraries follow, with
# the partition's typical view in place of its slow one: without them the
# top's typical view lost every arc through a partition or an SRAM.
if {$::env(CORNERS) eq "typical"} {
  define_corners typical
  foreach lib $::env(TC_NLDM_LIB_FILES) {
    read_liberty -corner typical $lib
  }
  if {[info exists ::env(ADDITIONAL_LIBS)]} {
    foreach lib $::env(ADDITIONAL_LIBS) {
      read_liberty -corner typical [regsub {_slow\.lib$} $lib _typical.lib]
    }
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

# The shift view times every register on scan_clk, which has no arcs in
# the functional view
set mode [expr {[info exists ::env(VIEW_MODE)] ? $::env(VIEW_MODE) : "func"}]
set ::clock_tree_built 1
read_sdc $::env(PROJECT_DIR)/constraints/$::env(DESIGN_NAME)/$mode.sdc
# OpenROAD's timer passes no clock edge through an ICG whose SE is held at
# 1, and the shift view lost every register behind the root gate with its
# scan pins. Scan enable is left free, so scan and data inputs are both timed.
if {$mode eq "shift"} {
  unset_case_analysis [get_ports scan_en]
}
source $::env(SET_RC_TCL)
if {$stage eq "6_final"} {
  read_spef $::env(RESULTS_DIR)/6_final.spef
} else {
  estimate_parasitics -placement
}

# The top's tree supplies the source latency
set_clock_latency -source 0 [all_clocks]

set corner $::env(CORNERS)
if {$mode eq "func"} {
  write_timing_model -scene $corner $::env(RESULTS_DIR)/$::env(DESIGN_NAME)_$corner.lib
  write_abstract_lef -bloat_occupied_layers $::env(RESULTS_DIR)/$::env(DESIGN_NAME).lef
} else {
  write_timing_model -scene $corner -library_name $::env(DESIGN_NAME)_${mode}_$corner \
    $::env(RESULTS_DIR)/$::env(DESIGN_NAME)_${mode}_$corner.lib
}
