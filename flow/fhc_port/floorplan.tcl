# ============================================================================
# floorplan.tcl
# Partition pin placement
# ============================================================================

set block [ord::get_db_block]
set die [$block getDieArea]
set die_width [ord::dbu_to_microns [$die dx]]
set die_height [ord::dbu_to_microns [$die dy]]

proc bus_bits {name width} {
  set bits {}
  for {set bit 0} {$bit < $width} {incr bit} {
    lappend bits "$name\[$bit\]"
  }
  return $bits
}

# ============================================================================
# South edge: port lanes
# ============================================================================

# Lanes in the front-end die's order, the forwarded clock in the middle.
# The 3 um pitch leaves room for a lane's two capture flops under its pin.
set south_pins [concat rx_rst_n [bus_bits rx_data 8] rx_clk rx_frame \
  [lrange [bus_bits rx_data 16] 8 end]]
set lane_pitch 3.0
set x [expr {($die_width - ([llength $south_pins] - 1) * $lane_pitch) / 2}]
foreach pin $south_pins {
  place_pin -pin_name $pin -layer M5 -location [list $x 0] \
    -pin_size {0.024 0.6} -force_to_die_boundary
  set x [expr {$x + $lane_pitch}]
}

# ============================================================================
# North edge: core clock, broadcast, sums, taps, status and scan
# ============================================================================

# West to east: scan and status, the broadcast inputs, the core clock and
# reset near the middle, then the partial sums and the tap words
set north_pins [concat scan_clk scan_mode scan_en [bus_bits scan_in 4] [bus_bits scan_out 4] \
  st_new st_sof st_ovf st_align \
  bc_start bc_drop bc_swap bc_tap bc_wvalid [bus_bits bc_waddr 4] [bus_bits bc_wdata 48] \
  core_clk core_rst_n \
  ps_valid [bus_bits ps_i 24] [bus_bits ps_q 24] \
  tap_valid [bus_bits tap_sel 2] [bus_bits tap_word 32]]
set edge_margin 4.0
set north_pitch [expr {($die_width - 2 * $edge_margin) / ([llength $north_pins] - 1)}]
set x $edge_margin
foreach pin $north_pins {
  place_pin -pin_name $pin -layer M5 -location [list $x $die_height] \
    -pin_size {0.024 0.6} -force_to_die_boundary
  set x [expr {$x + $north_pitch}]
}

# Every pin must have a place above
set unplaced {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND} && [$bterm getFirstPinPlacementStatus] in {NONE UNPLACED}} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced]} {
  utl::error FLW 10 "pins without a place: $unplaced"
}
