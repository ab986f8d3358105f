# ============================================================================
# strip.tcl
# Rows and taps of the lane strip under the partitions
# ============================================================================

# The kit's tapcell step cuts every row within 2 um of a macro, and the
# strip under the partitions is 2.16 um high, so it lost all of its rows.
# They are made again here under each partition, never in the channels,
# with end caps and taps as the step places them elsewhere.
set block [ord::get_db_block]
set core [$block getCoreArea]
set tap_master [[ord::get_db] findMaster $::env(TAP_CELL_NAME)]
set tap_width [$tap_master getWidth]
set sample_row [lindex [$block getRows] 0]
set site [$sample_row getSite]
set site_width [$site getWidth]
set row_height [$site getHeight]
set sample_index [expr {([lindex [$sample_row getOrigin] 1] - [$core yMin]) / $row_height}]

proc row_orient {index} {
  upvar sample_index sample_index sample_row sample_row
  if {($index - $sample_index) % 2 == 0} {
    return [$sample_row getOrient]
  }
  return [expr {[$sample_row getOrient] eq "R0" ? "MX" : "R0"}]
}

set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fhc_port"} {
    lappend partitions [list [[$inst getBBox] xMin] $inst]
  }
}
set partitions [lmap item [lsort -integer -index 0 $partitions] {lindex $item 1}]
if {[llength $partitions] != 8} {
  utl::error FLW 35 "expected 8 partitions, found [llength $partitions]"
}
# The highest row under the partitions stays empty. Its followpin rails
# would lie on the partitions' lower edge, half inside their abstract
# obstruction, which the sign-off reads as shorts on M2 (run record "Top
# fourth pass", section 5).
set strip_top [[[lindex $partitions 0] getBBox] yMin]
set strip_rows [expr {($strip_top - [$core yMin]) / $row_height - 1}]

foreach row [$block getRows] {
  if {[lindex [$row getOrigin] 1] < $strip_top} {
    odb::dbRow_destroy $row
  }
}

# ============================================================================
# Rows
# ============================================================================

set piece 0
foreach inst $partitions {
  set box [$inst getBBox]
  set sites [expr {[$box getDX] / $site_width}]
  for {set index 0} {$index < $strip_rows} {incr index} {
    odb::dbRow_create $block STRIP_$piece $site [$box xMin] \
      [expr {[$core yMin] + $index * $row_height}] [row_orient $index] HORIZONTAL $sites $site_width
    incr piece
  }
}

# ============================================================================
# End caps and taps
# ============================================================================

# End caps at both ends of a row, taps 50 um apart in a row and offset by
# 25 um in the next, as the kit's step does. A tap that falls within 1 um
# of a partition pin moves west of it, since the lane buffers stand under
# those pins.
set clearance [ord::microns_to_dbu 1.0]
set taps 0

proc place_tap {name x y orient} {
  upvar block block tap_master tap_master taps taps
  set tap [odb::dbInst_create $block $tap_master $name]
  $tap setOrient $orient
  $tap setLocation $x $y
  $tap setPlacementStatus LOCKED
  incr taps
}

foreach row [$block getRows] {
  if {![regexp {^STRIP_([0-9]+)$} [$row getName] -> piece]} {
    continue
  }
  set box [$row getBBox]
  set y [$box yMin]
  set orient [$row getOrient]
  set above [lindex $partitions [expr {$piece / $strip_rows}]]
  set pins {}
  foreach iterm [$above getITerms] {
    if {[string match rx_* [[$iterm getMTerm] getName]]} {
      set pin_box [$iterm getBBox]
      lappend pins [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    }
  }
  set pins [lsort -integer -decreasing $pins]

  place_tap PHY_EDGE_STRIP_${piece}_Left [$box xMin] $y $orient
  place_tap PHY_EDGE_STRIP_${piece}_Right [expr {[$box xMax] - $tap_width}] $y $orient

  set step [ord::microns_to_dbu 50.0]
  set offset [ord::microns_to_dbu [expr {($y - [$core yMin]) / $row_height % 2 ? 50.0 : 25.0}]]
  set index 0
  for {set x [expr {[$box xMin] + $offset}]} {$x < [$box xMax] - 2 * $tap_width} {incr x $step} {
    set centre [expr {$x + $tap_width / 2}]
    foreach pin $pins {
      if {abs($centre - $pin) < $clearance} {
        set centre [expr {$pin - $clearance}]
      }
    }
    set tap_x [expr {[$box xMin] + ($centre - $tap_width / 2 - [$box xMin]) / $site_width * $site_width}]
    place_tap TAP_STRIP_${piece}_$index $tap_x $y $orient
    incr index
  }
}
utl::info FLW 36 "[expr {[llength $partitions] * $strip_rows}] strip rows under [llength $partitions] partitions, $taps end caps and taps"
