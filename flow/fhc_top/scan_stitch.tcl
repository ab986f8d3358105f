# ============================================================================
# scan_stitch.tcl
# Balanced top scan chains with lockup latches
# ============================================================================

set block [ord::get_db_block]
set band_height [ord::microns_to_dbu 10.0]

# ============================================================================
# Scan ports
# ============================================================================

# The RTL leaves the chain ports open: scan inputs that drive nothing (or
# only a port buffer that drives nothing) and scan outputs tied low
proc port_index {bterm} {
  regexp {\[([0-9]+)\]$} [$bterm getName] -> index
  return $index
}

proc net_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

set chain_inputs {}
set chain_outputs {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[string match {scan_in\[*} $name]} {
    set net [$bterm getNet]
    set loads [net_loads $net]
    if {[llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
      set net [[[[lindex $loads 0] getInst] findITerm Y] getNet]
      set loads [net_loads $net]
    }
    if {[llength $loads] == 0} {
      lappend chain_inputs [list [port_index $bterm] $net]
    }
  } elseif {[string match {scan_out\[*} $name]} {
    set driver [[$bterm getNet] getFirstOutput]
    set tied [expr {$driver eq "NULL"}]
    while {!$tied && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
      set driver [[[[$driver getInst] findITerm A] getNet] getFirstOutput]
      set tied [expr {$driver eq "NULL"}]
    }
    if {$tied || [string match TIE* [[[$driver getInst] getMaster] getName]]} {
      lappend chain_outputs [list [port_index $bterm] $bterm]
    }
  }
}
set chain_inputs [lsort -integer -index 0 $chain_inputs]
set chain_outputs [lsort -integer -index 0 $chain_outputs]
set chain_count [llength $chain_inputs]
if {$chain_count != $::env(SCAN_CHAINS) || [llength $chain_outputs] != $chain_count} {
  utl::error FLW 20 "found $chain_count open scan inputs and [llength $chain_outputs] open scan outputs, expected $::env(SCAN_CHAINS)"
}

# ============================================================================
# Flops by clock and edge
# ============================================================================

proc scan_flops {registers} {
  set flops {}
  foreach cell $registers {
    set inst [sta::sta_to_db_inst $cell]
    if {[string match SDF* [[$inst getMaster] getName]]} {
      lappend flops $inst
    }
  }
  return $flops
}

# Location order: bands of 10 um, alternately west to east and east to
# west, or the mirror of that
proc snake {items band_height mirror} {
  set keyed {}
  foreach item $items {
    lassign $item object x y
    set band [expr {int($y / $band_height)}]
    lappend keyed [list $band [expr {($band % 2) != $mirror ? -$x : $x}] $object]
  }
  return [lmap entry [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {lindex $entry 2}]
}

# Flops behind one clock gate (one clock net) stay together, since a scan
# hop between gated branches carries their skew and needs hold buffers.
# The groups follow each other in location order of their centres.
proc chain_order {flops band_height {mirror 0}} {
  set groups [dict create]
  foreach flop $flops {
    dict lappend groups [[[$flop findITerm CLK] getNet] getName] $flop
  }
  set centres {}
  dict for {net members} $groups {
    set sum_x 0.0
    set sum_y 0.0
    foreach flop $members {
      lassign [$flop getLocation] x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
    set count [llength $members]
    lappend centres [list $net [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
  }
  set ordered {}
  foreach net [snake $centres $band_height $mirror] {
    set located [lmap flop [dict get $groups $net] {concat $flop [$flop getLocation]}]
    lappend ordered {*}[snake $located $band_height $mirror]
  }
  return $ordered
}

set falling {}
set rising {}
set clocked [dict create]
foreach clock [all_clocks] {
  set name [get_name $clock]
  set fall_flops [scan_flops [all_registers -cells -fall_clock $clock]]
  set rise_flops [scan_flops [all_registers -cells -rise_clock $clock]]
  foreach flop [concat $fall_flops $rise_flops] {
    dict set clocked $flop $name
  }
  if {[llength $fall_flops]} {
    lappend falling [chain_order $fall_flops $band_height]
  }
  if {[llength $rise_flops]} {
    lappend rising $rise_flops
  }
}

foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]] && ![dict exists $clocked $inst]} {
    utl::error FLW 21 "scan flop [$inst getName] has no clock"
  }
}

# ============================================================================
# One sequence over all clocks
# ============================================================================

proc distance {from to} {
  lassign [$from getLocation] from_x from_y
  lassign [$to getLocation] to_x to_y
  return [expr {abs($from_x - $to_x) + abs($from_y - $to_y)}]
}

# The clocks take turns in one sequence, each in its own location order,
# so that the chains can be cut to equal length across them. A smaller
# clock joins the largest at whichever end, and in whichever direction,
# gives the shortest hop. Falling-edge flops lead the whole sequence, so
# that no chain takes one after a rising-edge flop and loses its bit.
proc joined {flop_sets band_height} {
  set flop_sets [lsort -command {apply {{a b} {expr {[llength $b] - [llength $a]}}}} $flop_sets]
  set result [chain_order [lindex $flop_sets 0] $band_height]
  foreach flops [lrange $flop_sets 1 end] {
    set options {}
    foreach mirror {0 1} {
      set forward [chain_order $flops $band_height $mirror]
      foreach order [list $forward [lreverse $forward]] {
        lappend options [list [distance [lindex $result end] [lindex $order 0]] [concat $result $order]]
        lappend options [list [distance [lindex $order end] [lindex $result 0]] [concat $order $result]]
      }
    }
    set result [lindex [lsort -real -index 0 $options] 0 1]
  }
  return $result
}

set sequence [concat {*}$falling [joined $rising $band_height]]
set total [llength $sequence]

# ============================================================================
# Chain ends
# ============================================================================

# A synchronizer's first stage samples a flop of another clock, directly or
# through buffers and inverters. A chain must not end on one, since its
# output would then leave the synchronizer.
proc first_stage {flop own_clock clocked} {
  set net [[$flop findITerm D] getNet]
  while {$net ne "NULL" && [set driver [$net getFirstOutput]] ne "NULL"} {
    set inst [$driver getInst]
    if {[dict exists $clocked $inst]} {
      return [expr {[dict get $clocked $inst] ne $own_clock}]
    }
    if {![regexp {^(INV|BUF|HB)} [[$inst getMaster] getName]]} {
      return 0
    }
    set net [[$inst findITerm A] getNet]
  }
  return 0
}

# Nor does a lockup latch take its data from one. Its source must also
# drive no buffer or inverter, so that a walk along the chain from the
# flop's output finds the latch and nothing else.
proc drives_repeater {flop} {
  set net [[$flop findITerm QN] getNet]
  if {$net eq "NULL"} {
    return 0
  }
  foreach iterm [net_loads $net] {
    if {[regexp {^(INV|BUF|HB)} [[[$iterm getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

proc unfit_end {flop clocked latched} {
  set clock [dict get $clocked $flop]
  return [expr {[first_stage $flop $clock $clocked] || ($latched && [drives_repeater $flop])}]
}

# The flops ahead of an unfit end move behind it, one at a time, within the
# run of one clock that ends there
proc settle_end {run clocked latched} {
  set last [expr {[llength $run] - 1}]
  while {$last > 0 && [unfit_end [lindex $run end] $clocked $latched]} {
    incr last -1
    set run [concat [lrange $run 0 $last-1] [lrange $run $last+1 end] [list [lindex $run $last]]]
  }
  if {[unfit_end [lindex $run end] $clocked $latched]} {
    utl::error FLW 22 "no flop of [dict get $clocked [lindex $run end]] can end a run of the chain"
  }
  return $run
}

proc edge_of {flop} {
  return [expr {[string match SDFL* [[$flop getMaster] getName]] ? "fall" : "rise"}]
}

# ============================================================================
# Chains
# ============================================================================

# Equal lengths over all clocks. Where a chain passes between the clk_core
# and clk_cfg trees, which shift mode does not balance against each other,
# a lockup latch holds the bit for half a cycle.
set length [expr {int(ceil(double($total) / $chain_count))}]
set chains {}
for {set start 0} {$start < $total} {incr start $length} {
  set flops [lrange $sequence $start [expr {$start + $length - 1}]]
  set runs {}
  set run {}
  foreach flop $flops {
    if {[llength $run] && [dict get $clocked $flop] ne [dict get $clocked [lindex $run end]]} {
      lappend runs $run
      set run {}
    }
    lappend run $flop
  }
  lappend runs $run
  set chain {}
  foreach run $runs {
    set latched [expr {[llength $chain] + [llength $run] < [llength $flops]}]
    lappend chain {*}[settle_end $run $clocked $latched]
  }
  lappend chains $chain
}

# A latch transparent while its source's clock is low follows a
# rising-edge flop, one transparent while it is high a falling-edge flop
set db [ord::get_db]
set latch_count 0
proc lockup_latch {block db source index} {
  regexp {_ASAP7_75t_(\w+)$} [[$source getMaster] getName] -> vt
  set type [expr {[edge_of $source] eq "rise" ? "DLL" : "DHL"}]
  set master [$db findMaster ${type}x1_ASAP7_75t_$vt]
  if {$master eq "NULL"} {
    utl::error FLW 23 "no lockup latch ${type}x1_ASAP7_75t_$vt in the libraries"
  }
  set latch [odb::dbInst_create $block $master "scan_lockup_$index"]
  [$latch findITerm D] connect [[$source findITerm QN] getNet]
  [$latch findITerm CLK] connect [[$source findITerm CLK] getNet]
  set output [odb::dbNet_create $block "scan_lockup_${index}_q"]
  [$latch findITerm Q] connect $output
  $latch setLocation {*}[$source getLocation]
  $latch setPlacementStatus PLACED
  return $latch
}

# A hop between flops behind two clock gates carries the skew between the
# gates' branches, which is known only once the clock nets are routed. In
# the flow of commit caefaa6 the hop from u_cov.lfsr[0][31] to
# u_cov.front_address[7], 69 um between two gates, read +58.6 ps of hold
# at FF after the tree, so no repair touched it, and -12.2 ps once routed.
# Each such hop gets the delay cells of SCAN_HOP_DELAY, beside the
# capturing flop.
proc hop_delay {block db net flop index} {
  set count 0
  foreach master_name $::env(SCAN_HOP_DELAY) {
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
      utl::error FLW 24 "no scan hop delay cell $master_name in the libraries"
    }
    set cell [odb::dbInst_create $block $master "scan_hop_delay_${index}_$count"]
    [$cell findITerm A] connect $net
    set net [odb::dbNet_create $block "scan_hop_delay_${index}_${count}_y"]
    [$cell findITerm Y] connect $net
    $cell setLocation {*}[$flop getLocation]
    $cell setPlacementStatus PLACED
    incr count
  }
  return $net
}

proc clock_net {flop} {
  return [[$flop findITerm CLK] getNet]
}

set delay_count 0
set index 0
foreach chain $chains {
  set net [lindex $chain_inputs $index 1]
  set previous ""
  set clocks {}
  foreach flop $chain {
    set clock [dict get $clocked $flop]
    if {$previous ne "" && $clock ne [dict get $clocked $previous] && [edge_of $previous] eq [edge_of $flop]} {
      set latch [lockup_latch $block $db $previous $latch_count]
      set net [[$latch findITerm Q] getNet]
      set hop [expr {[distance $previous $flop] / double([$block getDbUnitsPerMicron])}]
      puts "scan_stitch: lockup latch [$latch getName] ([[$latch getMaster] getName]) after [$previous getName], [dict get $clocked $previous] to $clock, [format %.1f $hop] um hop"
      incr latch_count
    } elseif {$previous ne "" && [clock_net $previous] ne [clock_net $flop]} {
      set net [hop_delay $block $db $net $flop $delay_count]
      incr delay_count
    }
    if {$clock ni $clocks} {
      lappend clocks $clock
    }
    [$flop findITerm SI] connect $net
    set net [[$flop findITerm QN] getNet]
    set previous $flop
  }
  set bterm [lindex $chain_outputs $index 1]
  $bterm disconnect
  $bterm connect $net
  puts "scan_stitch: chain $index, [join $clocks " and "], [llength $chain] flops, ends at [[lindex $chain end] getName]"
  incr index
}
puts "scan_stitch: $total flops on $chain_count chains, $latch_count lockup latches, $delay_count hops between clock gates delayed"

# Tie cells and port buffers that the scan outputs left without a load
set removed 1
while {$removed} {
  set removed 0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![string match TIE* $master] && ![string match BUF* $master]} {
      continue
    }
    set output [lindex [lmap iterm [$inst getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0]
    set net [$output getNet]
    if {$net eq "NULL" || ([llength [net_loads $net]] == 0 && [llength [$net getBTerms]] == 0)} {
      odb::dbInst_destroy $inst
      if {$net ne "NULL"} {
        odb::dbNet_destroy $net
      }
      set removed 1
    }
  }
}
