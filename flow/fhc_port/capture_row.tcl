# ============================================================================
# capture_row.tcl
# Lane capture flops fixed in a row at the pins
# ============================================================================

set block [ord::get_db_block]
set core [$block getCoreArea]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]

# Second row from the bottom, so the taps and the pin wires keep the first
set capture_row {}
foreach row [$block getRows] {
  lappend capture_row [list [lindex [$row getOrigin] 1] $row]
}
set capture_row [lindex [lsort -integer -index 0 $capture_row] 1 1]
set row_y [lindex [$capture_row getOrigin] 1]
set row_orient [$capture_row getOrient]

# Cells already in the row (taps), as x extents
set taken {}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[$inst isPlaced] && [$box yMin] == $row_y} {
    lappend taken [list [$box xMin] [$box xMax]]
  }
}

proc overlaps {taken low high} {
  foreach span $taken {
    if {$low < [lindex $span 1] && $high > [lindex $span 0]} {
      return 1
    }
  }
  return 0
}

# Each lane's rise and fall flops sample the pin net directly. They are set
# side by side above the pin and fixed, so that every lane sees the same
# pin-to-flop wire.
set fixed 0
foreach bterm [$block getBTerms] {
  if {![string match {rx_data*} [$bterm getName]] && [$bterm getName] ne "rx_frame"} {
    continue
  }
  set pin_box [[lindex [$bterm getBPins] 0] getBBox]
  set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set flops {}
  foreach iterm [[$bterm getNet] getITerms] {
    if {[$iterm getMTerm] ne "NULL" && [[$iterm getMTerm] getName] eq "D"} {
      lappend flops [$iterm getInst]
    }
  }
  set width 0
  foreach flop $flops {
    incr width [[$flop getMaster] getWidth]
  }
  set left [expr {[$core xMin] + (($x - $width / 2 - [$core xMin]) / $site_width) * $site_width}]
  while {[overlaps $taken $left [expr {$left + $width}]]} {
    incr left $site_width
  }
  foreach flop $flops {
    $flop setOrient $row_orient
    $flop setLocation $left $row_y
    $flop setPlacementStatus FIRM
    set right [expr {$left + [[$flop getMaster] getWidth]}]
    lappend taken [list $left $right]
    set left $right
    incr fixed
  }
}
puts "capture_row: $fixed capture flops fixed"
