# ============================================================================
# floorplan.tcl
# Top floorplan: partitions, SRAMs, channels and pins
# ============================================================================

set block [ord::get_db_block]
set core [$block getCoreArea]
set die [$block getDieArea]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

proc um {value} {
  return [ord::microns_to_dbu $value]
}

proc snap {value grid origin} {
  return [expr {$origin + (($value - $origin) / $grid) * $grid}]
}

proc place_fixed {inst x y} {
  $inst setOrient R0
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
}

# ============================================================================
# Partitions
# ============================================================================

# u_port0 to u_port7 west to east, with channels of 10.8 um (at most 12 um
# allowed). A strip of eight rows' height under the row holds the port
# buffers in its lower seven rows.
set partitions {}
foreach inst [$block getInsts] {
  if {[regexp {^u_port([0-9]+)$} [$inst getName] -> index]} {
    lappend partitions [list $index $inst]
  }
}
set partitions [lmap item [lsort -integer -index 0 $partitions] {lindex $item 1}]
if {[llength $partitions] != 8} {
  utl::error FLW 30 "expected 8 partitions, found [llength $partitions]"
}

set partition_width [[[lindex $partitions 0] getMaster] getWidth]
set partition_height [[[lindex $partitions 0] getMaster] getHeight]
set channel [um 10.8]
set strip [expr {8 * $row_height}]
set row_width [expr {8 * $partition_width + 7 * $channel}]
set x [snap [expr {[$core xMin] + ([$core dx] - $row_width) / 2}] $site_width [$core xMin]]
set partition_bottom [expr {[$core yMin] + $strip}]
set partition_top [expr {$partition_bottom + $partition_height}]
foreach inst $partitions {
  place_fixed $inst $x $partition_bottom
  set x [expr {$x + $partition_width + $channel}]
}

# No cells between the partitions, nor beside the row
set edges [list [$core xMin]]
foreach inst $partitions {
  lappend edges [[$inst getBBox] xMin] [[$inst getBBox] xMax]
}
lappend edges [$core xMax]
foreach {left right} $edges {
  if {$right > $left} {
    odb::dbBlockage_create $block $left [$core yMin] $right $partition_top
  }
}

# Rows beside and below the partition row are removed, or the end caps of
# row pieces in the channels would be placed there. The strip's own rows
# are laid after the tapcell step (strip.tcl), which would cut them.
foreach row [$block getRows] {
  if {[lindex [$row getOrigin] 1] < $partition_top} {
    odb::dbRow_destroy $row
  }
}

# ============================================================================
# SRAMs
# ============================================================================

# Along the north edge of the core, pins (west edge) facing the logic in
# the gap beside each macro, west to east in data-flow order: basis, then
# covariance at the middle, working and eigenvector, and the RB buffer.
# Pitches keep every 50 x 50 um window under 6 mW of macro power.
proc macros_of {master_name {pattern *}} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name && [string match $pattern [$inst getName]]} {
      lappend found [list [$inst getName] $inst]
    }
  }
  return [lmap item [lsort -dictionary -index 0 $found] {lindex $item 1}]
}

set basis [macros_of fakeram_256x128]
set covariance [macros_of fakeram_256x64]
set jacobi [macros_of fakeregfile_128x64 u_jacobi*]
set buffer [macros_of fakeregfile_128x64 u_bfp*]

set sram_power {fakeram_256x128 4.0 fakeram_256x64 2.5 fakeregfile_128x64 2.5}

# The SRAM pins are 24 nm squares on M4 inside the macro's obstruction, so
# they can be reached only along their own track. Flush with the core edge
# they lie 36 nm off the M4 tracks, and detailed routing found no path to
# them (DRT-0255), so each macro is lowered onto the track grid.
proc track_offset {inst y} {
  set block [ord::get_db_block]
  set grid [$block findTrackGrid [[ord::get_db_tech] findLayer M4]]
  lassign [$grid getGridPatternY 0] origin count step
  foreach mterm [[$inst getMaster] getMTerms] {
    if {[$mterm getSigType] eq "SIGNAL"} {
      set box [$mterm getBBox]
      return [expr {($y + ([$box yMin] + [$box yMax]) / 2 - $origin) % $step}]
    }
  }
  return 0
}

proc place_group {macros left pitch} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
  set x $left
  foreach inst $macros {
    set y [expr {[$core yMax] - [[$inst getMaster] getHeight]}]
    set y [expr {$y - [track_offset $inst $y]}]
    place_fixed $inst [snap $x $site_width [$core xMin]] $y
    set x [expr {$x + $pitch}]
  }
  return $x
}

proc group_span {macros pitch} {
  return [expr {([llength $macros] - 1) * $pitch + [[[lindex $macros 0] getMaster] getWidth]}]
}

set middle [expr {([$core xMin] + [$core xMax]) / 2}]
set margin [um 6.0]
place_group $basis [expr {[$core xMin] + $margin}] [um 40.0]
set covariance_left [expr {$middle - [group_span $covariance [um 28.0]] / 2}]
set jacobi_left [place_group $covariance $covariance_left [um 28.0]]
place_group $jacobi [expr {$jacobi_left + [um 24.0]}] [um 27.0]
place_group $buffer [expr {[$core xMax] - $margin - [group_span $buffer 0]}] 0

set srams [concat $basis $covariance $jacobi $buffer]
if {[llength $srams] != 22} {
  utl::error FLW 31 "expected 22 SRAMs, found [llength $srams]"
}

# Macro power in every 50 x 50 um window, each macro's power spread over
# its area, on a 2 um grid of window corners
set window [um 50.0]
set step [um 2.0]
set worst 0.0
for {set wx [$core xMin]} {$wx + $window <= [$core xMax]} {incr wx $step} {
  for {set wy [expr {[$core yMax] - $window - [um 40.0]}]} {$wy + $window <= [$core yMax]} {incr wy $step} {
    set power 0.0
    foreach inst $srams {
      set box [$inst getBBox]
      set overlap_x [expr {min($wx + $window, [$box xMax]) - max($wx, [$box xMin])}]
      set overlap_y [expr {min($wy + $window, [$box yMax]) - max($wy, [$box yMin])}]
      if {$overlap_x > 0 && $overlap_y > 0} {
        set share [expr {double($overlap_x) * $overlap_y / ([$box getDX] * [$box getDY])}]
        set power [expr {$power + $share * [dict get $sram_power [[$inst getMaster] getName]]}]
      }
    }
    set worst [expr {max($worst, $power)}]
  }
}
puts [format "floorplan: worst SRAM power in a 50 um window %.2f mW" $worst]
if {$worst > 6.0} {
  utl::error FLW 32 "SRAM power density over 6 mW per 50 um window"
}

# ============================================================================
# South pins: front-end ports
# ============================================================================

# Each top port lies directly under the partition pin that it drives, and
# its buffer in the strip between them
foreach inst $partitions {
  foreach iterm [$inst getITerms] {
    if {![string match rx_* [[$iterm getMTerm] getName]]} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [llength [$net getBTerms]] != 1} {
      utl::error FLW 33 "[$inst getName]/[[$iterm getMTerm] getName] is not driven by one port"
    }
    set box [$iterm getBBox]
    set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    place_pin -pin_name [[lindex [$net getBTerms] 0] getName] -layer M5 \
      -location [list $x 0] -pin_size {0.024 0.6} -force_to_die_boundary
  }
}

# ============================================================================
# Other pins
# ============================================================================

proc ports_matching {patterns} {
  set found {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    foreach pattern $patterns {
      if {[string match $pattern [$bterm getName]]} {
        lappend found [$bterm getName]
        break
      }
    }
  }
  return [lsort -dictionary $found]
}

# Spread pins evenly between two points of one edge
proc spread {names layer x0 y0 x1 y1} {
  set count [llength $names]
  set index 0
  set size [expr {$layer eq "M4" ? {0.6 0.024} : {0.024 0.6}}]
  foreach name $names {
    set fraction [expr {$count > 1 ? double($index) / ($count - 1) : 0.5}]
    set x [expr {$x0 + $fraction * ($x1 - $x0)}]
    set y [expr {$y0 + $fraction * ($y1 - $y0)}]
    place_pin -pin_name $name -layer $layer -location [list $x $y] \
      -pin_size $size -force_to_die_boundary
    incr index
  }
}

set die_width [ord::dbu_to_microns [$die dx]]
set die_height [ord::dbu_to_microns [$die dy]]
set band_bottom [expr {[ord::dbu_to_microns $partition_top] + 5.0}]
set centre [expr {$die_width / 2}]

# AXI4-Stream on the east edge, beside the band
spread [ports_matching m_axis_*] M4 $die_width $band_bottom $die_width [expr {$die_height - 5.0}]

# Scan on the west edge, beside the band, where their port buffers fit
spread [ports_matching {scan_*}] M4 0 $band_bottom 0 [expr {$die_height - 5.0}]

# North edge: clock and resets at the centre, AXI4-Lite and interrupt to
# the west of them, config phase to the east
spread {rst_core_n clk_core rst_cfg_n} M5 [expr {$centre - 2.0}] $die_height [expr {$centre + 2.0}] $die_height
spread [ports_matching {s_axil_* irq}] M5 [expr {$centre - 230.0}] $die_height [expr {$centre - 10.0}] $die_height
spread {cfg_phase} M5 [expr {$centre + 14.0}] $die_height [expr {$centre + 14.0}] $die_height

# The strobe's register stands by the east end of the sum chain, whose
# valid bit it starts. With the pin beside the clock it took 340 um of
# wire and missed setup at SS by 8.9 ps (run record "Top fifth pass",
# section 6), so the pin lies in the channel between the fifth and sixth
# Jacobi SRAMs, above that end.
set strobe_left [[lindex $jacobi 4] getBBox]
set strobe_right [[lindex $jacobi 5] getBBox]
set strobe_x [ord::dbu_to_microns [expr {([$strobe_left xMax] + [$strobe_right xMin]) / 2}]]
spread {sym_strobe} M5 $strobe_x $die_height $strobe_x $die_height

set unplaced {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND} && [$bterm getFirstPinPlacementStatus] in {NONE UNPLACED}} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced]} {
  utl::error FLW 34 "pins without a place: $unplaced"
}
