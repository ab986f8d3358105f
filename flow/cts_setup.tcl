# ============================================================================
# cts_setup.tcl
# Clock roots and wire parasitics before the tree
# ============================================================================

set block [ord::get_db_block]
set db [ord::get_db]

# The platform estimates clock wires at 51 ohm/um, but the trunks are
# routed on M5 at about 19, so the tree builder uses M5 to size them
set_wire_rc -clock -layer M5

# ============================================================================
# Clock roots
# ============================================================================

# A root is the first cell behind a clock port: the scan clock mux
proc clock_roots {block} {
  set roots {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      set bterm [$block findBTerm [get_full_name $source]]
      if {$bterm eq "NULL"} {
        continue
      }
      foreach iterm [[$bterm getNet] getITerms] {
        set inst [$iterm getInst]
        if {![[$inst getMaster] isSequential] && [$iterm isInputSignal]} {
          lappend roots [list $inst $bterm]
        }
      }
    }
  }
  return $roots
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc clock_gates_on {net} {
  set gates {}
  foreach iterm [$net getITerms] {
    if {[string match ICG* [[[$iterm getInst] getMaster] getName]] && [[$iterm getMTerm] getName] eq "CLK"} {
      lappend gates [$iterm getInst]
    }
  }
  return $gates
}

# ============================================================================
# Threshold voltage
# ============================================================================

# Synthesis keeps the clock muxes and gates in the wrappers' RVT cells, which
# take about a third longer than SLVT. Every root and every gate moves to the
# SLVT cell of the same function.
proc to_slvt {db inst} {
  set name [[$inst getMaster] getName]
  if {![regsub {_ASAP7_75t_[LR]$} $name _ASAP7_75t_SL fast_name]} {
    return 0
  }
  set fast [$db findMaster $fast_name]
  if {$fast eq "NULL"} {
    return 0
  }
  $inst swapMaster $fast
  return 1
}

set swapped 0
foreach root [clock_roots $block] {
  incr swapped [to_slvt $db [lindex $root 0]]
}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    incr swapped [to_slvt $db $inst]
  }
}
utl::info FLW 50 "$swapped clock roots and gates moved to SLVT"

# ============================================================================
# Root placement
# ============================================================================

# The placer pulls each root toward the scan pins, which share its select.
# Each root is moved onto its clock pin, inside the core, and a root gate
# that is the only gate on the root's output goes next to it. The tree
# builder then starts at the pin, and detailed placement legalizes both.
if {[info exists ::env(CTS_ROOTS_AT_PINS)] && $::env(CTS_ROOTS_AT_PINS)} {
  set core [$block getCoreArea]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  foreach root [clock_roots $block] {
    lassign $root inst bterm
    set pin_box [[lindex [$bterm getBPins] 0] getBBox]
    set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set pin_y [$pin_box yMin]
    set width [[$inst getMaster] getWidth]
    set x [expr {max([$core xMin], min($pin_x - $width, [$core xMax] - 2 * $width))}]
    if {$pin_y > ([$core yMin] + [$core yMax]) / 2} {
      set y [expr {[$core yMax] - $row_height}]
    } else {
      set y [expr {[$core yMin] + 2 * $row_height}]
    }
    $inst setLocation $x $y
    set gates [clock_gates_on [output_net $inst]]
    if {[llength $gates] == 1} {
      [lindex $gates 0] setLocation [expr {$x + $width}] $y
    }
    utl::info FLW 51 "clock root [$inst getName] at [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] um"
  }
  detailed_placement
}
