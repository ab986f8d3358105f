# ============================================================================
# scan_clock.tcl
# Scan clock tree to the root muxes and partitions
# ============================================================================

# ============================================================================
# Repair buffers
# ============================================================================

# scan_clk is no clock in the functional mode, so placement repair strung
# buffers along it, and the partitions' scan_clk pins were reached 28 to 523
# ps after the port. Those buffers are removed, and the port buffer stays as
# the root of the tree.
set scan_port [$block findBTerm scan_clk]
set port_loads [input_loads [$scan_port getNet]]
set port_buffer [[lindex $port_loads 0] getInst]
if {[llength $port_loads] != 1 || ![string match BUF* [[$port_buffer getMaster] getName]]} {
  utl::error FLW 130 "scan_clk does not reach its loads through one port buffer"
}
set scan_root [output_net $port_buffer]
lassign [$port_buffer getLocation] port_x port_y

# The clock hooks' own cells (clkbuf_*, clkpad_*) count as loads, since the
# config selector's scan input is padded before this tree is built
set scan_sinks {}
set repair_buffers {}
set pending [list $scan_root]
while {[llength $pending]} {
  set pending [lassign $pending net]
  foreach iterm [input_loads $net] {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match INV* $master] && ![string match clk* [$inst getName]]} {
      utl::error FLW 131 "inverter [$inst getName] on the scan clock net"
    }
    if {[string match BUF* $master] && ![string match clk* [$inst getName]]} {
      lappend repair_buffers $inst
      lappend pending [output_net $inst]
    } else {
      lappend scan_sinks $iterm
    }
  }
}
foreach iterm $scan_sinks {
  $iterm disconnect
}
foreach inst $repair_buffers {
  set output [output_net $inst]
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
}
$scan_root setSigType CLOCK

set scan_pins {}
set root_sinks {}
foreach iterm $scan_sinks {
  if {[[[$iterm getInst] getMaster] getName] eq "fhc_port"} {
    set box [$iterm getBBox]
    lappend scan_pins [list $iterm [expr {([$box xMin] + [$box xMax]) / 2}] [$box yMax]]
  } else {
    lappend root_sinks $iterm
  }
}
if {[llength $scan_pins] != 8} {
  utl::error FLW 132 "scan_clk reaches [llength $scan_pins] partition pins, not 8"
}
utl::info FLW 133 "[llength $repair_buffers] repair buffers removed from scan_clk, [llength $root_sinks] root mux loads: [join [lmap iterm $root_sinks {string cat [[$iterm getInst] getName]/[[$iterm getMTerm] getName]}] {, }]"

# ============================================================================
# Root muxes
# ============================================================================

# One chain from the port buffer to the core mux. The config selector's scan
# input stands beside it and shares its net, since the config tree's shift
# padding counts from the same point.
lassign [$core_mux getLocation] mux_x mux_y
set mux_net [buffer_chain $scan_root $port_x $port_y $mux_x $mux_y clkbuf_scan_root]
foreach iterm $root_sinks {
  $iterm connect $mux_net
}

# ============================================================================
# Partition tree
# ============================================================================

# The scan trunk runs 12 um above the partition row, 6 um above the core
# trunk, so that the two trunks' buffers do not compete for sites
set scan_pins [lsort -integer -index 1 $scan_pins]
set scan_y [expr {[lindex $scan_pins 0 2] + [ord::microns_to_dbu 12.0]}]
set scan_middle [expr {([lindex $scan_pins 0 1] + [lindex $scan_pins end 1]) / 2}]
set scan_trunk [place_buffer $::trunk_buffer clkbuf_scan_trunk $scan_root $port_x $port_y]
trunk_branch [buffer_chain $scan_trunk $port_x $port_y $scan_middle $scan_y clkbuf_scan] \
  $scan_middle $scan_y $scan_pins clkbuf_scan
global_connect

# ============================================================================
# Balance to the top registers
# ============================================================================

# The partitions' registers are counted at the pin's late arrival plus the
# max_clock_tree_path of scan_clk in the partition's shift view, and padded
# to SCAN_PARTITION_LEAD ps ahead of the latest top register in shift mode.
# Padded to the latest top register itself, as the core trunk is in the
# functional mode, the lane capture flops and the broadcast inputs missed
# hold at FF in flat timing, since their data leave the top's ports and
# registers ahead of its latest register. Padded to the top's mean
# arrival, the partitions' output registers launched up to 65 ps too early
# for hold into the top's registers (flat timing, SS). The mean, from which
# shift mode times the top's ports, is logged as sign-off counts it, at the
# slow corner with scan enable held at 1.
set shift_library [file join [file dirname $partition_library] fhc_port_shift_slow.lib]
if {![file exists $shift_library]} {
  utl::error FLW 134 "no shift view $shift_library of the partition"
}
set scan_latency [view_latency $shift_library scan_clk]

proc top_scan_latest {pins} {
  estimate_parasitics -placement
  return [latest_arrival $pins]
}

proc top_scan_mean {} {
  estimate_parasitics -placement
  set_case_analysis 1 [get_ports scan_en]
  set mean [mean_clock_arrival clk_scan_balance slow]
  unset_case_analysis [get_ports scan_en]
  return $mean
}

proc partition_scan_arrivals {pins latency} {
  estimate_parasitics -placement
  return [lmap item $pins {expr {[late_arrival [lindex $item 0]] + $latency}}]
}

source /opt/signoff/sdc.tcl
set core_latency $::partition_latency
set ::partition_latency $scan_latency

# A partition tree later than the top gets padding on the muxes' chain,
# which moves the top with it. An earlier one is padded branch by branch.
set top_pins [concat $core_pins $cfg_pins]
set mux_input [[lindex $root_sinks 0] getNet]
set mux_pads 0
set scan_lead $::env(SCAN_PARTITION_LEAD)
for {set round 1} {$round <= 3} {incr round} {
  set top_latest [top_scan_latest $top_pins]
  set arrivals [partition_scan_arrivals $scan_pins $scan_latency]
  set latest [tcl::mathfunc::max {*}$arrivals]
  utl::info FLW 135 [format "scan clock, round %d: top registers by %.0f ps, partition registers by %.0f to %.0f ps" \
    $round $top_latest [tcl::mathfunc::min {*}$arrivals] $latest]
  set pads [expr {int(floor(($latest + $scan_lead - $top_latest) / $::pad_delay))}]
  if {$pads <= 0} {
    break
  }
  set chain_driver [[$mux_input getFirstOutput] getInst]
  set chain_input [clock_input $chain_driver]
  lassign [$chain_driver getLocation] x y
  for {set index 0} {$index < $pads} {incr index} {
    set input [$chain_input getNet]
    $chain_input disconnect
    $chain_input connect [place_buffer $::pad_buffer "clkpad_scan_root_[incr mux_pads]" $input $x $y]
  }
}
# Padding rounds down, so the target lies half a padding delay past the
# lead, which brings the partitions to it within half a step
pad_tree $scan_trunk "scan partition tree" [expr {[top_scan_latest $top_pins] - $scan_lead + $::pad_delay / 2}]

# The tree's padding is judged branch by branch on the nominal delay, and
# in a clean build it left one partition pin a whole step early (482 ps
# against 508 to 516 ps at SS), most of the shift-mode window at FF. Each
# pin more than half a step behind the latest partition gets padding of
# its own at the pin.
set arrivals [partition_scan_arrivals $scan_pins $scan_latency]
set latest [tcl::mathfunc::max {*}$arrivals]
set pin_pads 0
foreach item $scan_pins arrival $arrivals {
  lassign $item iterm x y
  set pads [expr {int(floor(($latest - $arrival) / $::pad_delay + 0.5))}]
  for {set index 0} {$index < $pads} {incr index} {
    set input [$iterm getNet]
    $iterm disconnect
    $iterm connect [place_buffer $::pad_buffer "clkpad_scan_pin_[incr pin_pads]" $input $x $y]
  }
}
set ::partition_latency $core_latency
global_connect

# The tree stays as built through the later repairs, which see scan_clk as
# a data net in the functional mode
foreach net [buffer_nets $scan_root] {
  $net setDoNotTouch 1
  set driver [$net getFirstOutput]
  if {$driver ne "NULL" && [string match clk* [[$driver getInst] getName]]} {
    [$driver getInst] setDoNotTouch 1
  }
}

set top_latest [top_scan_latest $top_pins]
set top_mean [top_scan_mean]
set arrivals [partition_scan_arrivals $scan_pins $scan_latency]
foreach item $scan_pins arrival $arrivals {
  set iterm [lindex $item 0]
  utl::info FLW 136 [format "scan clock: %s/scan_clk at %.0f ps, its registers by %.0f ps" \
    [[$iterm getInst] getName] [expr {$arrival - $scan_latency}] $arrival]
}
utl::info FLW 136 [format "scan clock: top registers by %.0f ps, their mean %.0f ps, partition registers by %.0f to %.0f ps (lead %s ps), view latency %.0f ps, %d root and %d pin padding buffers" \
  $top_latest $top_mean [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] $scan_lead $scan_latency $mux_pads $pin_pads]
