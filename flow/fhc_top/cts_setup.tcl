# ============================================================================
# cts_setup.tcl
# Top clock roots and macro clock pins before the tree
# ============================================================================

set block [ord::get_db_block]
set db [ord::get_db]

# The platform estimates clock wires at 51 ohm/um, but the trunks are
# routed on M5 at about 19, so the tree builder uses M5 to size them
set_wire_rc -clock -layer M5

# ============================================================================
# Clock roots and gates
# ============================================================================

# The wrappers give the clock muxes and gates RVT cells, about a third slower
# than SLVT, and the core mux drives the whole tree. Each moves to the SLVT
# cell of the same function.
set swapped 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![string match ICG* $name] && ![string match *_clock_mux.u_mux [$inst getName]]} {
    continue
  }
  if {[regsub {_ASAP7_75t_[LR]$} $name _ASAP7_75t_SL fast_name]
      && [set fast [$db findMaster $fast_name]] ne "NULL"} {
    $inst swapMaster $fast
    incr swapped
  }
}
utl::info FLW 50 "$swapped clock muxes and gates moved to SLVT"

# The placer leaves the core clock mux near the scan logic that shares its
# select. It is moved under the clk_core pin, below the SRAM that stands
# there, so that the tree starts at the pin. The core M5 straps end about
# 2.5 um short of an SRAM, so the top rows under it are fed only from the
# straps beside the macro. The root buffer, the first buffers of the root
# chains and their padding stood on those rows and read 14.3 mV of static
# drop (run record "Top fourth pass", section 5), so the mux is held 5 um
# below the macro.
set core_mux [[lindex [[[$block findBTerm clk_core] getNet] getITerms] 0] getInst]
set pin_box [[lindex [[$block findBTerm clk_core] getBPins] 0] getBBox]
set mux_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2 - [[$core_mux getMaster] getWidth] / 2}]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set mux_y [expr {[[$block getCoreArea] yMax] - 2 * $row_height}]
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[[$inst getMaster] isBlock] && [$box xMin] <= $mux_x && [$box xMax] >= $mux_x
      && [$box yMax] >= $mux_y} {
    set mux_y [expr {min($mux_y, [$box yMin] - [ord::microns_to_dbu 5.0])}]
  }
}

# The mux is set on the first row below that point which spans the pin,
# and held there, since legalizing the tree's buffers around it had moved
# it 30 um further down
set placed 0
while {!$placed && $mux_y > [[$block getCoreArea] yMin]} {
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] <= $mux_y && $mux_y < [$box yMax] && [$box xMin] <= $mux_x
        && $mux_x + [[$core_mux getMaster] getWidth] <= [$box xMax]} {
      set site_width [[$row getSite] getWidth]
      set mux_x [expr {[$box xMin] + ($mux_x - [$box xMin]) / $site_width * $site_width}]
      set mux_y [$box yMin]
      $core_mux setOrient [$row getOrient]
      set placed 1
      break
    }
  }
  if {!$placed} {
    set mux_y [expr {$mux_y - $row_height}]
  }
}
$core_mux setLocation $mux_x $mux_y
$core_mux setPlacementStatus FIRM
utl::info FLW 51 [format "clock root %s at %.2f %.2f um" [$core_mux getName] \
  [ord::dbu_to_microns $mux_x] [ord::dbu_to_microns $mux_y]]

# ============================================================================
# Macro clock pins
# ============================================================================

# The tree builder puts SRAMs and partitions on one macro tree and pads the
# register tree to the partitions' internal latency, which took the top's
# registers 200 ps past the partitions' own. Both kinds of clock pin are
# taken off the clock nets here. The post-tree hook gives each SRAM a buffer
# on the register tree and builds the partitions a trunk of their own.
set ::sram_clock_pins {}
set ::partition_clock_pins {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master in {fakeram_256x64 fakeram_256x128 fakeregfile_128x64}} {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getName] in {clk rclk wclk} && [$iterm getNet] ne "NULL"} {
        lappend ::sram_clock_pins [list [$inst getName] [[$iterm getMTerm] getName] [[$iterm getNet] getName]]
        $iterm disconnect
      }
    }
  } elseif {$master eq "fhc_port"} {
    set iterm [$inst findITerm core_clk]
    lappend ::partition_clock_pins [list [$inst getName] [[$iterm getNet] getName]]
    $iterm disconnect
  }
}
utl::info FLW 40 "[llength $::sram_clock_pins] SRAM and [llength $::partition_clock_pins] partition clock pins held off the tree"
