# ============================================================================
# final_eco.tcl
# ECO of the routed top, ahead of the final report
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
# again. Port registers outside their clock's window and setup misses
# that the swaps left get clock-pin edits (eco_clock.tcl). Hold misses that
# no swap mends get buffers from eco_buffer.tcl, in rounds. Each edit is
# judged one corner a session, and only the new cells and their nets are
# placed and routed again (eco_route.py). The flow's first buffer ECO
# placed and routed the whole top again and crashed after 40 minutes (run
# record "Top final stage and first sign-off", section 1).

set block [ord::get_db_block]
set dir $::env(OBJECTS_DIR)/eco
file delete -force $dir
file mkdir $dir

# One step in a session of its own, with one corner loaded. A later round
# of hold buffers names its logs apart.
set ::eco_log_suffix ""
proc eco_step {step mode corner apply out {script eco_vt.tcl}} {
  set saved $::env(CORNERS)
  set saved_libraries [list $::env(SLOW_LIB_FILES) $::env(FAST_LIB_FILES)]
  set ::env(CORNERS) $corner

  # In shift mode a partition clocks its registers from scan_clk, which
  # only its shift view times. The functional view times its pins from
  # core_clk and rx_clk, so flat timing missed hold at FF on partition
  # endpoints that these sessions read as met.
  if {$mode eq "shift"} {
    foreach name {SLOW_LIB_FILES FAST_LIB_FILES} {
      set ::env($name) [regsub -all {fhc_port_(slow|fast)\.lib} $::env($name) {fhc_port_shift_\1.lib}]
    }
  }
  set ::env(ECO_STEP) $step
  set ::env(ECO_MODE) $mode
  set ::env(ECO_DIR) $::env(OBJECTS_DIR)/eco
  set ::env(ECO_APPLY) $apply
  set ::env(ECO_OUT) $out
  set prefix [dict get {eco_vt.tcl 6_1_eco eco_buffer.tcl 6_1_eco_buffer eco_route.py 6_1_eco_buffer eco_trim.tcl 6_1_eco_trim
                        eco_clock.tcl 6_1_eco_clock} $script]
  set log $::env(LOG_DIR)/${prefix}_${step}_${mode}_$corner$::eco_log_suffix.log
  utl::info FLW 120 "ECO step $step, $mode mode, $corner corner, log $log"
  set python [expr {[file extension $script] eq ".py" ? "-python" : ""}]
  set status [catch {
    exec $::env(OPENROAD_EXE) -exit -no_init -no_splash -threads $::env(NUM_CORES) {*}$python \
      $::env(PROJECT_DIR)/flow/fhc_top/$script >& $log
  } result]
  set ::env(CORNERS) $saved
  lassign $saved_libraries ::env(SLOW_LIB_FILES) ::env(FAST_LIB_FILES)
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
# Clock edits
# ============================================================================

# Port registers outside their clock's window, and setup misses that the
# swaps left, get clock-pin edits (eco_clock.tcl): planned at the slow
# corner, cut back at the fast one where a register's own inputs lose the
# hold margin, then placed and routed as the hold buffers are
set ::env(ECO_DB) $::env(RESULTS_DIR)/6_1_fill.odb
set ::env(ECO_SPEF) $dir/extracted.spef
eco_step plan func slow {} $dir/clock_plan.txt eco_clock.tcl
eco_step check func fast [list $dir/clock_plan.txt] $dir/clock.txt eco_clock.tcl
if {[file size $dir/clock.txt]} {
  edit_and_route place [list $dir/clock.txt] eco_clock.tcl clocked
  eco_step extract func slow {} $dir/extracted.spef
  foreach corner {slow fast} {
    eco_step report func $corner {} {} eco_clock.tcl
  }
} else {
  utl::info FLW 168 "no clock edits needed"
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
# Rounds of hold buffers, each planned on the extraction of the one
# before: a buffer planned at the margin can land short of it once routed
# (-0.05 ps at FF in shift mode, run record "Clean build of commit
# 7111eff", section 6). A later round takes only the endpoints below
# ECO_BUFFER_RESELECT ps, and aims them at the margin again.
for {set round 1} {$round <= $::env(ECO_BUFFER_ROUNDS)} {incr round} {
  if {$round > 1} {
    set ::env(ECO_BUFFER_SELECT) $::env(ECO_BUFFER_RESELECT)
    set ::eco_log_suffix _round$round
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

  # The buffers are placed among locked cells and only their nets are
  # routed, with every other wire held (eco_route.py). The routed result is
  # judged again on its own extraction, which the next round plans on.
  if {![file size $dir/guard.txt]} {
    utl::info FLW 125 "round $round: no hold buffers needed"
    break
  }
  edit_and_route place [list $dir/guard.txt] eco_buffer.tcl placed
  eco_step extract func slow {} $dir/extracted.spef eco_buffer.tcl
  set ::env(ECO_SPEF) $dir/extracted.spef
  set misses 0
  foreach corner {fast slow} {
    foreach mode {func shift} {
      eco_step report $mode $corner {} $dir/misses.txt eco_buffer.tcl
      set in [open $dir/misses.txt]
      incr misses [string trim [read $in]]
      close $in
    }
  }
  utl::info FLW 169 "round $round of hold buffers: $misses hold misses after the route"
  if {!$misses} break
}
file delete -force $dir/extracted.spef
unset -nocomplain ::env(ECO_BUFFER_SELECT)
set ::eco_log_suffix ""
