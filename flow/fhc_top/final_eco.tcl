# ============================================================================
# final_eco.tcl
# Threshold-voltage ECO of the routed top, ahead of the final report
# ============================================================================

# POST_DENSITY_FILL hook of the top's final stage. The routed database is
# loaded and, with density fill off, copied to 6_1_fill.odb. Its wires are
# extracted once here; eco_vt.tcl then judges and mends it one corner a
# session: setup at the slow corner, hold at the fast corner in both modes,
# and the hold swaps guarded against setup at the slow corner again. Each
# change swaps a cell for its R, L or SL flavour, which has the same size,
# pins and metal, so no wire changes and no routing runs. The swaps that
# stand are applied here and 6_1_fill.odb is written anew.
#
# The flow's earlier hold ECO inserted buffers and routed again; at the top
# that reran detailed routing on every net and crashed after 40 minutes,
# and its hold figures, taken with both corners loaded, were not the fast
# corner's (run record "Top final stage", section 1).

set block [ord::get_db_block]
set dir $::env(OBJECTS_DIR)/eco
file delete -force $dir
file mkdir $dir

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $dir/extracted.spef

# One step in a session of its own, with one corner loaded
proc eco_step {step corner apply} {
  set saved $::env(CORNERS)
  set ::env(CORNERS) $corner
  set ::env(ECO_STEP) $step
  set ::env(ECO_DIR) $::env(OBJECTS_DIR)/eco
  set ::env(ECO_APPLY) $apply
  set log $::env(LOG_DIR)/6_1_eco_$step.log
  utl::info FLW 120 "ECO step $step at the $corner corner, log $log"
  set status [catch {
    exec $::env(OPENROAD_EXE) -exit -no_init -no_splash -threads $::env(NUM_CORES) \
      $::env(PROJECT_DIR)/flow/fhc_top/eco_vt.tcl >& $log
  } result]
  set ::env(CORNERS) $saved
  if {$status} {
    utl::error FLW 121 "ECO step $step failed: $result (log $log)"
  }
}

eco_step setup slow {}
eco_step hold fast [list $dir/setup.swaps]
eco_step guard slow [list $dir/setup.swaps]

# The standing swaps, applied to this session's database
global_route -start_incremental
set count 0
foreach file [list $dir/setup.swaps $dir/guard.swaps] {
  set in [open $file]
  while {[gets $in line] >= 0} {
    if {[string trim $line] eq ""} continue
    lassign $line name master_name
    set inst [$block findInst $name]
    set master [[ord::get_db] findMaster $master_name]
    if {$inst eq "NULL" || $master eq "NULL" || [llength $line] != 2} {
      utl::error FLW 122 "$file: unparsed swap '$line'"
    }
    $inst swapMaster $master
    incr count
  }
  close $in
}
utl::info FLW 123 "$count flavour swaps applied"
file delete $dir/extracted.spef
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
