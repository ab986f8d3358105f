# ============================================================================
# hold_sessions.tcl
# Shift-mode hold repair and hold trim in sessions of their own
# ============================================================================

# Each step writes the stage's database, runs OpenROAD on it in a session
# of its own and applies what that session returns. Parasitics are the
# stage's own (placement or global_routing).
proc hold_session {script log} {
  set status [catch {
    exec $::env(OPENROAD_EXE) -exit -no_init -no_splash -threads $::env(NUM_CORES) \
      $::env(PROJECT_DIR)/flow/fhc_top/$script >& $log
  } result]
  if {$status} {
    utl::error FLW 172 "$script failed: $result (log $log)"
  }
}

# A buffer comes off with its loads moved back to its input net
proc remove_buffer {inst} {
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm Y] getNet]
  set loads [lmap iterm [$output getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
  foreach iterm $loads {
    $iterm connect $input
  }
}

proc hold_buffers {block} {
  set names {}
  foreach inst [$block getInsts] {
    if {[string match hold* [$inst getName]] && [string match BUF* [[$inst getMaster] getName]]} {
      lappend names [$inst getName]
    }
  }
  return $names
}

# ============================================================================
# Shift-mode hold
# ============================================================================

# The edits of shift_hold.tcl, in the order written: cells, resized cells,
# nets with their pins, and the new cells' pins on the nets before
proc apply_edits {block file} {
  set db [ord::get_db]
  set in [open $file]
  set lines [split [string trim [read $in]] "\n"]
  close $in
  foreach line $lines {
    switch [lindex $line 0] {
      cell {
        lassign $line kind name master x y orient status
        set inst [odb::dbInst_create $block [$db findMaster $master] $name]
        $inst setOrient $orient
        $inst setLocation $x $y
        $inst setPlacementStatus $status
      }
      resize {
        lassign $line kind name master
        [$block findInst $name] swapMaster [$db findMaster $master]
      }
      net {
        lassign $line kind name type pins
        set net [odb::dbNet_create $block $name]
        $net setSigType $type
        foreach pin $pins {
          set iterm [[$block findInst [lindex $pin 0]] findITerm [lindex $pin 1]]
          $iterm disconnect
          $iterm connect $net
        }
      }
      pin {
        lassign $line kind name terminal net_name
        [[$block findInst $name] findITerm $terminal] connect [$block findNet $net_name]
      }
      default {
        utl::error FLW 179 "$file: unparsed edit '$line'"
      }
    }
  }
}

# A child session's database, in a folder of its own under the objects
proc session_database {name file} {
  set dir $::env(OBJECTS_DIR)/$name
  file delete -force $dir
  file mkdir $dir
  write_db $dir/$file
  set ::env(ECO_DB) $dir/$file
  return $dir
}

# Both corners are loaded in shift_hold.tcl, where the shift mode's own
# constraints time every scan hop and port at each corner's clock arrival
proc repair_shift_hold_apart {stage parasitics} {
  set block [ord::get_db_block]
  set dir [session_database shift_hold before.odb]
  set ::env(ECO_OUT) $dir/repair.edits
  set ::env(ECO_PARASITICS) $parasitics
  set log $::env(LOG_DIR)/${stage}_shift_hold.log
  utl::info FLW 176 "shift-mode hold repair, log $log"
  set before [llength [hold_buffers $block]]
  hold_session shift_hold.tcl $log
  apply_edits $block $::env(ECO_OUT)
  foreach name {ECO_DB ECO_OUT ECO_PARASITICS} {
    unset ::env($name)
  }
  file delete $dir/before.odb
  utl::info FLW 177 "[expr {[llength [hold_buffers $block]] - $before}] shift-mode hold buffers added"
}

# ============================================================================
# Surplus hold buffers
# ============================================================================

# The functional repair reads hold misses that no single corner has. With
# both corners loaded, the fast corner's check into a clk_cfg register
# takes the divided clock's source latency from the slow corner. Both
# repairs also leave delay on loads that share a driver with a miss. On
# the clock-tree database of commit bcd096a, 752 of 8,234 hold buffers
# were surplus after both repairs.
#
# Each hold buffer that keeps the hold margin on every path through it
# comes off (hold_trim.tcl), judged in a session of its own for each corner
# and mode. Setup only gains when a buffer comes off, so it is not judged.
# Each session tries only the buffers that the one before it let go, so
# the last list holds in all four.
proc trim_hold_buffers {stage parasitics} {
  set block [ord::get_db_block]
  set dir [session_database hold_trim repaired.odb]
  set saved_corners $::env(CORNERS)
  set ::env(ECO_STEP) trim
  set ::env(ECO_APPLY) ""
  set ::env(ECO_PARASITICS) $parasitics
  foreach {corner mode} {fast func fast shift slow func slow shift} {
    set ::env(CORNERS) $corner
    set ::env(ECO_MODE) $mode
    set ::env(ECO_OUT) $dir/${mode}_$corner.list
    set log $::env(LOG_DIR)/${stage}_hold_trim_${mode}_$corner.log
    utl::info FLW 171 "hold trim, $mode mode, $corner corner, log $log"
    set status [catch {hold_session hold_trim.tcl $log} result]
    set ::env(CORNERS) $saved_corners
    if {$status} {
      error $result
    }
    set ::env(ECO_APPLY) $::env(ECO_OUT)
  }

  set in [open $::env(ECO_APPLY)]
  set trimmed [split [string trim [read $in]] "\n"]
  close $in
  foreach name $trimmed {
    remove_buffer [$block findInst $name]
  }
  foreach name {ECO_DB ECO_STEP ECO_APPLY ECO_MODE ECO_OUT ECO_PARASITICS} {
    unset ::env($name)
  }
  file delete $dir/repaired.odb
  utl::info FLW 173 "[llength $trimmed] surplus hold buffers taken off"
}
