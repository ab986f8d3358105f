# ============================================================================
# final_eco.tcl
# Threshold-voltage ECO of the routed top, ahead of the final report
# ============================================================================

# POST_DENSITY_FILL hook of the top's final stage. The routed database is
# loaded and, with density fill off, copied to 6_1_fill.odb. eco_vt.tcl
# extracts its wires once, in a session of its own, and then judges and
# mends it one corner a session: setup at the slow corner, hold in both
# modes at both corners, and the hold swaps guarded against setup at the
# slow corner again. Each change swaps a cell for its R, L or SL flavour,
# which has the same size, pins and metal, so no wire changes. The swaps
# that stand are applied here and 6_1_fill.odb is written anew.
#
# The flow's hold buffers that a path below the setup margin does not need
# at the fast corner then come off (eco_trim.tcl), and their nets are routed
# again. Hold misses that no swap mends get buffers from eco_buffer.tcl, in the
# same way one corner a session, and only those buffers and their nets are
# placed and routed again (eco_route.py). The flow's first buffer ECO
# placed and routed the whole top again and crashed after 40 minutes (run
# record "Top final stage and first sign-off", section 1).

set block [ord::get_db_block]
set dir $::env(OBJECTS_DIR)/eco
file delete -force $dir
file mkdir $dir

# One step in a session of its own, with one corner loaded
proc eco_step {step mode corner apply out {script eco_vt.tcl}} {
  set saved $::env(CORNERS)
  set ::env(CORNERS) $corner
  set ::env(ECO_STEP) $step
  set ::env(ECO_MODE) $mode
  set ::env(ECO_DIR) $::env(OBJECTS_DIR)/eco
  set ::env(ECO_APPLY) $apply
  set ::env(ECO_OUT) $out
  set prefix [dict get {eco_vt.tcl 6_1_eco eco_buffer.tcl 6_1_eco_buffer eco_route.py 6_1_eco_buffer eco_trim.tcl 6_1_eco_trim} $script]
  set log $::env(LOG_DIR)/${prefix}_${step}_${mode}_$corner.log
  utl::info FLW 120 "ECO step $step, $mode mode, $corner corner, log $log"
  set python [expr {[file extension $script] eq ".py" ? "-python" : ""}]
  set status [catch {
    exec $::env(OPENROAD_EXE) -exit -no_init -no_splash -threads $::env(NUM_CORES) {*}$python \
      $::env(PROJECT_DIR)/flow/fhc_top/$script >& $log
  } result]
  set ::env(CORNERS) $saved
  if {$status} {
    utl::error FLW 121 "ECO step $step failed: $result (log $log)"
  }
}

# An edit step whose database is routed again, its touched nets alone, and
# written as 6_1_fill.odb (eco_route.py)
proc edit_and_route {step apply script label} {
  set dir $::env(OBJECTS_DIR)/eco
  set ::env(ECO_NETS) $dir/$label.nets
  eco_step $step func slow $apply $dir/$label.odb $script
  set ::env(ECO_DB) $dir/$label.odb
  eco_step ${label}_route func slow {} $::env(RESULTS_DIR)/6_1_fill.odb eco_route.py
  file delete $dir/$label.odb
  set ::env(ECO_DB) $::env(RESULTS_DIR)/6_1_fill.odb
}

# Extraction and setup first, then hold in both modes at both corners,
# each step on the swaps of the steps before it
set applied [list $dir/setup.swaps]
eco_step extract func slow {} $dir/extracted.spef
eco_step setup func slow {} $dir/setup.swaps
set holds {}
foreach corner {fast slow} {
  foreach mode {func shift} {
    set out $dir/hold_${mode}_$corner.swaps
    eco_step hold $mode $corner [concat $applied $holds] $out
    lappend holds $out
  }
}
set ::env(ECO_HOLD_SWAPS) $holds
eco_step guard func slow $applied $dir/guard.swaps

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

# Supply pins of held cells
# global_connect skips cells that are held from the resizer, so the lane
# port buffers, held since the clock-tree stage, reached routing with their
# supply pins on no net (sign-off grid check, 272 pins). Their rails abut
# the rows, so only the logical connection is made here.
set held [lmap inst [$block getInsts] {expr {[$inst isDoNotTouch] ? $inst : [continue]}}]
foreach inst $held {
  $inst setDoNotTouch 0
}
global_connect
foreach inst $held {
  $inst setDoNotTouch 1
}
utl::info FLW 124 "supply pins of [llength $held] held cells connected"
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb

# ============================================================================
# Surplus hold buffers
# ============================================================================

# The flow's hold buffers that a path below the setup margin does not need
# at the fast corner, in either mode, come off (eco_trim.tcl), and their
# nets are routed again with every other wire held
set ::env(ECO_DB) $::env(RESULTS_DIR)/6_1_fill.odb
set ::env(ECO_SPEF) $dir/extracted.spef
eco_step list func slow {} $dir/trim_list.txt eco_trim.tcl
eco_step check func fast [list $dir/trim_list.txt] $dir/trim_func.txt eco_trim.tcl
eco_step check shift fast [list $dir/trim_func.txt] $dir/trim.txt eco_trim.tcl
if {[file size $dir/trim.txt]} {
  edit_and_route remove [list $dir/trim.txt] eco_trim.tcl trimmed
  eco_step extract func slow {} $dir/extracted.spef
} else {
  utl::info FLW 167 "no hold buffer comes off"
}

# ============================================================================
# Hold buffers
# ============================================================================

set ::env(ECO_DB) $::env(RESULTS_DIR)/6_1_fill.odb
set ::env(ECO_SPEF) $dir/extracted.spef
if {!$::env(ECO_BUFFERS)} {
  file delete $dir/extracted.spef
  utl::info FLW 126 "hold buffers off (ECO_BUFFERS)"
  return
}
set plans {}
foreach corner {fast slow} {
  foreach mode {func shift} {
    set out $dir/buffers_${mode}_$corner.txt
    eco_step plan $mode $corner $plans $out eco_buffer.tcl
    lappend plans $out
  }
}
set ::env(ECO_PLANS) $plans
eco_step guard func slow {} $dir/guard_func.txt eco_buffer.tcl
set ::env(ECO_PLANS) [list $dir/guard_func.txt]
eco_step guard shift slow {} $dir/guard.txt eco_buffer.tcl
file delete $dir/extracted.spef

# The buffers are placed among locked cells and only their nets are
# routed, with every other wire held (eco_route.py). The routed result is
# judged again on its own extraction.
if {[file size $dir/guard.txt]} {
  edit_and_route place [list $dir/guard.txt] eco_buffer.tcl placed
  eco_step extract func slow {} $dir/routed.spef eco_buffer.tcl
  set ::env(ECO_SPEF) $dir/routed.spef
  foreach corner {fast slow} {
    foreach mode {func shift} {
      eco_step report $mode $corner {} {} eco_buffer.tcl
    }
  }
  file delete $dir/routed.spef
} else {
  utl::info FLW 125 "no hold buffers needed"
}
