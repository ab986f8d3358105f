# ============================================================================
# lanes.tcl
# Lane port buffers fixed under the partition pins
# ============================================================================

# Every lane and forwarded clock of a port gets one buffer in the strip,
# at the x of its partition pin and in one row for all, so that each runs
# the same straight wire from its pin through its buffer to the partition.
# The clock gets the same cell as its lanes, so that the top delays clock
# and data alike at every corner. The buffers and both nets of each lane
# are held: the placer's remove_buffers and buffer_ports, the resizer and
# detailed placement then leave them as they are here.
set block [ord::get_db_block]
set core [$block getCoreArea]
set lane_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
set lane_row_y [expr {[$core yMin] + 3 * [[[lindex [$block getRows] 0] getSite] getHeight]}]

set lane_row ""
foreach row [$block getRows] {
  if {[string match STRIP_* [$row getName]] && [[$row getBBox] yMin] == $lane_row_y} {
    set lane_row $row
    break
  }
}
if {$lane_row eq ""} {
  utl::error FLW 37 "no strip row at [ord::dbu_to_microns $lane_row_y] um for the lane buffers"
}
set site_width [[$lane_row getSite] getWidth]

set lanes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fhc_port"} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set pin_name [[$iterm getMTerm] getName]
    if {![regexp {^rx_(data\[[0-9]+\]|frame|clk)$} $pin_name]} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [llength [$net getBTerms]] != 1 || [llength [$net getITerms]] != 1} {
      utl::error FLW 38 "[$inst getName]/$pin_name is not driven by one port alone"
    }
    lappend lanes $iterm
  }
}

# ============================================================================
# Buffers
# ============================================================================

set buffers {}
foreach iterm $lanes {
  set outer [$iterm getNet]
  set port_name [[lindex [$outer getBTerms] 0] getName]
  set name [string map {\[ _ \] {}} $port_name]
  set buffer [odb::dbInst_create $block $lane_master lane_buffer_$name]
  set inner [odb::dbNet_create $block lane_net_$name]
  $inner setSigType [$outer getSigType]
  $iterm disconnect
  $iterm connect $inner
  [$buffer findITerm A] connect $outer
  [$buffer findITerm Y] connect $inner

  set pin_box [$iterm getBBox]
  set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2 - [$lane_master getWidth] / 2}]
  set x [expr {[$core xMin] + ($x - [$core xMin]) / $site_width * $site_width}]
  $buffer setOrient [$lane_row getOrient]
  $buffer setLocation $x $lane_row_y
  $buffer setPlacementStatus FIRM
  lappend buffers $buffer
}

# global_connect skips held cells, so the supply pins are joined first
global_connect

foreach buffer $buffers {
  $buffer setDoNotTouch 1
  [[$buffer findITerm A] getNet] setDoNotTouch 1
  [[$buffer findITerm Y] getNet] setDoNotTouch 1
}
utl::info FLW 39 [format "%d lane buffers in row %s at %.2f um" [llength $buffers] \
  [$lane_row getName] [ord::dbu_to_microns $lane_row_y]]
