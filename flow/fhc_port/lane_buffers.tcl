# ============================================================================
# lane_buffers.tcl
# Lane port buffers under their capture flops
# ============================================================================

set block [ord::get_db_block]
set core [$block getCoreArea]

# The placer puts each lane's port buffer anywhere along the bottom rows.
# It is moved into the first row, under the lane's capture flops, so that
# every lane has the same pin, buffer and flop wires. Detailed placement
# then legalizes it next to the taps.
set moved 0
foreach bterm [$block getBTerms] {
  if {![string match {rx_data*} [$bterm getName]] && [$bterm getName] ne "rx_frame"} {
    continue
  }
  set loads [[$bterm getNet] getITerms]
  if {[llength $loads] != 1} {
    continue
  }
  set buffer [[lindex $loads 0] getInst]
  if {![string match BUF* [[$buffer getMaster] getName]]} {
    continue
  }
  set flops {}
  foreach iterm [[[$buffer findITerm Y] getNet] getITerms] {
    if {[[$iterm getMTerm] getName] eq "D"} {
      lappend flops [$iterm getInst]
    }
  }
  if {![llength $flops]} {
    continue
  }
  set left [lindex [[lindex $flops 0] getLocation] 0]
  $buffer setLocation $left [$core yMin]
  incr moved
}
puts "lane_buffers: $moved lane buffers moved under their capture flops"
