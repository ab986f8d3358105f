# ============================================================================
# scan_stitch.tcl
# Scan chains by clock domain and location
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

# Location order: bands of 10 um, alternately west to east and east to west
proc snake {items band_height} {
  set keyed {}
  foreach item $items {
    lassign $item object x y
    set band [expr {int($y / $band_height)}]
    lappend keyed [list $band [expr {$band % 2 ? -$x : $x}] $object]
  }
  return [lmap entry [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {lindex $entry 2}]
}

# Flops behind one clock gate (one clock net) stay together, since a scan
# hop between gated branches carries their skew and needs hold buffers.
# The groups follow each other in location order of their centres.
proc chain_order {flops band_height} {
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
  foreach net [snake $centres $band_height] {
    set located [lmap flop [dict get $groups $net] {concat $flop [$flop getLocation]}]
    lappend ordered {*}[snake $located $band_height]
  }
  return $ordered
}

# Falling-edge flops lead their clock's sequence, so that each chain takes
# them ahead of its rising-edge flops and shifts without a lost bit
set domains {}
set total 0
foreach clock [all_clocks] {
  set name [get_name $clock]
  set falling [scan_flops [all_registers -cells -fall_clock $clock]]
  set rising [scan_flops [all_registers -cells -rise_clock $clock]]
  set sequence [concat [chain_order $falling $band_height] [chain_order $rising $band_height]]
  if {[llength $sequence]} {
    dict set domains $name $sequence
    incr total [llength $sequence]
  }
}

set clocked [dict create]
dict for {name sequence} $domains {
  foreach flop $sequence {
    dict set clocked $flop $name
  }
}
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]] && ![dict exists $clocked $inst]} {
    utl::error FLW 21 "scan flop [$inst getName] has no clock"
  }
}

# ============================================================================
# Chains
# ============================================================================

# Chains never mix clocks, since the trees are not balanced against each
# other in shift mode. Each clock gets chains in proportion to its flops.
set shares {}
dict for {name sequence} $domains {
  lappend shares [list $name [expr {max(1, round(double($chain_count) * [llength $sequence] / $total))}]]
}
while {[tcl::mathop::+ {*}[lmap share $shares {lindex $share 1}]] > $chain_count} {
  set shares [lsort -integer -decreasing -index 1 $shares]
  lset shares 0 1 [expr {[lindex $shares 0 1] - 1}]
}
while {[tcl::mathop::+ {*}[lmap share $shares {lindex $share 1}]] < $chain_count} {
  set shares [lsort -integer -decreasing -index 1 $shares]
  lset shares 0 1 [expr {[lindex $shares 0 1] + 1}]
}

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

set chains {}
foreach share $shares {
  lassign $share name count
  set sequence [dict get $domains $name]
  set length [expr {int(ceil(double([llength $sequence]) / $count))}]
  for {set start 0} {$start < [llength $sequence]} {incr start $length} {
    set chain [lrange $sequence $start [expr {$start + $length - 1}]]
    set last [expr {[llength $chain] - 1}]
    while {$last > 0 && [first_stage [lindex $chain end] $name $clocked]} {
      incr last -1
      set chain [concat [lrange $chain 0 $last-1] [lrange $chain $last+1 end] [list [lindex $chain $last]]]
    }
    lappend chains [list $name $chain]
  }
}

set index 0
foreach entry $chains {
  lassign $entry name chain
  set net [lindex $chain_inputs $index 1]
  foreach flop $chain {
    [$flop findITerm SI] connect $net
    set net [[$flop findITerm QN] getNet]
  }
  set bterm [lindex $chain_outputs $index 1]
  $bterm disconnect
  $bterm connect $net
  puts "scan_stitch: chain $index, $name, [llength $chain] flops, ends at [[lindex $chain end] getName]"
  incr index
}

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
