# ============================================================================
# cts_setup.tcl
# Top clock wires and SRAM clock pins before the tree
# ============================================================================

# The platform estimates clock wires at 51 ohm/um, but the trunks are
# routed on M5 at about 19, so the tree builder uses M5 to size them
set_wire_rc -clock -layer M5

# SRAM clock pins are taken off the clock net, since the tree builder would
# put them on its macro tree, clocked well before the registers that serve
# them. The post-tree hook gives each macro a buffer on its own clock tree.
set ::sram_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] ni {fakeram_256x64 fakeram_256x128 fakeregfile_128x64}} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] in {clk rclk wclk} && [$iterm getNet] ne "NULL"} {
      lappend ::sram_clock_pins [list [$inst getName] [[$iterm getMTerm] getName] [[$iterm getNet] getName]]
      $iterm disconnect
    }
  }
}
utl::info FLW 40 "[llength $::sram_clock_pins] SRAM clock pins held off the tree"
