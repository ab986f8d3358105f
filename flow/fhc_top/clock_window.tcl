# ============================================================================
# clock_window.tcl
# Core clock padding set again on global-route wires
# ============================================================================

# Sourced by route_repair.tcl. Each round writes the database, times it in
# one session for each corner (clock_arrivals.tcl), plans the padding
# (clock_window.py) and applies the plan here. The partition's registers
# are timed once a corner, on its routed database and extraction.
source [file join [file dirname [info script]] clock_tree.tcl]
set window_dir $::env(OBJECTS_DIR)/clock_window
file delete -force $window_dir
file mkdir $window_dir
set partition_dir $::env(WORK_HOME)/results/asap7/fhc_port/base

proc window_session {step corner database out} {
  set saved $::env(CORNERS)
  set ::env(CORNERS) $corner
  set ::env(ECO_STEP) $step
  set ::env(ECO_MODE) func
  set ::env(ECO_DB) $database
  set ::env(ECO_OUT) $out
  set log $::env(LOG_DIR)/5_1_clock_window_${step}_$corner.log
  set status [catch {
    exec $::env(OPENROAD_EXE) -exit -no_init -no_splash -threads $::env(NUM_CORES) \
      $::env(PROJECT_DIR)/flow/fhc_top/clock_arrivals.tcl >& $log
  } result]
  set ::env(CORNERS) $saved
  if {$status} {
    utl::error FLW 181 "clock window session failed: $result (log $log)"
  }
}

# Pads left without loads come off, up the chain
proc prune_pads {net} {
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {[llength [input_loads $net]] || $driver eq "NULL" || ![string match clkpad_* [[$driver getInst] getName]]} {
      return
    }
    set inst [$driver getInst]
    set input [[$inst findITerm A] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    set net $input
  }
}

set ::pad_index 0
proc apply_window_plan {path} {
  set block [ord::get_db_block]
  foreach inst [$block getInsts] {
    if {[regexp {^clkpad_([0-9]+)$} [$inst getName] -> number]} {
      set ::pad_index [expr {max($::pad_index, $number)}]
    }
  }
  set in [open $path]
  set rows [split [string trim [read $in]] "\n"]
  close $in
  foreach row $rows {
    set fields [split $row \t]
    lassign $fields kind name
    set inst [$block findInst $name]
    set pin [clock_input $inst]
    set old [$pin getNet]
    lassign [$inst getLocation] x y
    switch $kind {
      pad {
        lassign $fields kind name current count
        set chain [lrange $fields 4 end]
        if {$count < $current} {
          set pad [$block findInst [lindex $chain $count]]
          $pin disconnect
          $pin connect [[$pad findITerm A] getNet]
          prune_pads $old
        }
        for {set index $current} {$index < $count} {incr index} {
          set input [$pin getNet]
          $pin disconnect
          $pin connect [place_buffer $::pad_buffer "clkpad_[incr ::pad_index]" $input $x $y]
        }
      }
      retap {
        $pin disconnect
        $pin connect [output_net [$block findInst [lindex $fields 2]]]
        prune_pads $old
      }
      own {
        $pin disconnect
        $pin connect [place_buffer [lindex $fields 2] "clkpad_[incr ::pad_index]" $old $x $y]
      }
    }
  }
  return [llength $rows]
}

foreach corner {slow fast} {
  set ::env(ECO_SPEF) $partition_dir/6_final.spef
  window_session partition $corner $partition_dir/6_final.odb $window_dir/partition_$corner.tsv
}

# The plan comes from estimates of the pads' delays. A chain that comes off
# leaves its node on the slower slew of the net above, which read about
# 10 ps later at SS than planned, so the next round takes up the rest. A
# falling-edge register moves in the first round and gets its own pads in
# the second, which the third round then sees.
set ::env(WINDOW_DIR) $window_dir
set ::env(WINDOW_TARGETS) $::env(CLOCK_WINDOW_TARGETS)
set ::env(WINDOW_WIDTHS) $::env(CLOCK_WINDOW_WIDTHS)
for {set round 1} {$round <= $::env(CLOCK_WINDOW_ROUNDS)} {incr round} {
  write_db $window_dir/window.odb
  foreach corner {slow fast} {
    window_session top $corner $window_dir/window.odb $window_dir/top_$corner.tsv
  }
  set ::env(WINDOW_PLAN) $window_dir/plan_$round.tsv
  set summary [exec $::env(OPENROAD_EXE) -exit -no_init -no_splash -python \
    $::env(PROJECT_DIR)/flow/fhc_top/clock_window.py 2>@1]
  utl::info FLW 182 "clock window, round $round:\n$summary"
  route_changes clock_window_$round {set changes [apply_window_plan $::env(WINDOW_PLAN)]}
  utl::info FLW 183 "clock window, round $round: $changes changes"
}
file delete $window_dir/window.odb
foreach name {ECO_STEP ECO_MODE ECO_DB ECO_OUT ECO_SPEF WINDOW_DIR WINDOW_TARGETS WINDOW_WIDTHS WINDOW_PLAN} {
  unset ::env($name)
}
