# ============================================================================
# cts.tcl
# Capture branch, port budgets and timing repair after the tree
# ============================================================================

set block [ord::get_db_block]

# ============================================================================
# Capture branch
# ============================================================================

# The capture flops sample the lane pins, directly or behind the port buffer.
# The tree builder balances the lane capture flops against the gated FIFO
# entries, which puts the forwarded clock's insertion far above its limit.
# The capture flops are taken off the tree and driven by one buffer from the
# clock root, placed above the middle of their row. Tree buffers left
# without a load are removed.
proc root_net {net} {
  while {[set driver [$net getFirstOutput]] ne "NULL"} {
    set inst [$driver getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} {
      return $net
    }
    set net [[$inst findITerm A] getNet]
  }
  return $net
}

proc remove_idle_buffers {block nets} {
  set removed 0
  while {[llength $nets]} {
    set next {}
    foreach net $nets {
      if {[llength [$net getITerms]] != 1 || [llength [$net getBTerms]]} {
        continue
      }
      set inst [[$net getFirstOutput] getInst]
      if {![string match BUF* [[$inst getMaster] getName]]} {
        continue
      }
      set input [[$inst findITerm A] getNet]
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
      lappend next $input
      incr removed
    }
    set nets $next
  }
  return $removed
}

set lane_nets {}
if {[info exists ::env(CTS_CAPTURE_PORTS)]} {
  set flops {}
  foreach pattern $::env(CTS_CAPTURE_PORTS) {
    foreach bterm [$block getBTerms] {
      if {![string match $pattern [$bterm getName]]} {
        continue
      }
      set net [$bterm getNet]
      lappend lane_nets $net
      set loads [$net getITerms]
      if {[llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
        set net [[[[lindex $loads 0] getInst] findITerm Y] getNet]
        lappend lane_nets $net
      }
      foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getName] eq "D"} {
          lappend flops [$iterm getInst]
        }
      }
    }
  }
  if {![llength $flops]} {
    utl::error FLW 60 "no capture flops on $::env(CTS_CAPTURE_PORTS)"
  }

  set root [root_net [[[lindex $flops 0] findITerm CLK] getNet]]
  set sum_x 0
  set low_y ""
  set old_nets {}
  foreach flop $flops {
    set clock_pin [$flop findITerm CLK]
    if {[root_net [$clock_pin getNet]] ne $root} {
      utl::error FLW 61 "capture flop [$flop getName] is on another clock root"
    }
    lassign [$flop getLocation] x y
    incr sum_x $x
    set low_y [expr {$low_y eq "" ? $y : min($low_y, $y)}]
    lappend old_nets [$clock_pin getNet]
  }

  set buffer_master [[ord::get_db] findMaster [lindex $::env(CTS_BUF_LIST) 0]]
  set buffer [odb::dbInst_create $block $buffer_master capture_clock_buffer]
  set net [odb::dbNet_create $block capture_clock]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $root
  [$buffer findITerm Y] connect $net
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  $buffer setLocation [expr {$sum_x / [llength $flops]}] [expr {$low_y + $row_height}]
  $buffer setPlacementStatus PLACED
  foreach flop $flops {
    set clock_pin [$flop findITerm CLK]
    $clock_pin disconnect
    $clock_pin connect $net
  }
  set removed [remove_idle_buffers $block [lsort -unique $old_nets]]
  utl::info FLW 62 "[llength $flops] capture flops on their own buffer from [$root getName], $removed tree buffers removed"
  detailed_placement
}

# ============================================================================
# Root gates
# ============================================================================

# A root gate sits next to its clock mux, but the tree builder still puts
# a chain of two buffers between them. The gate is joined to the mux output
# directly, which takes about 50 ps off every gated branch.
proc single_load {net} {
  expr {[llength [$net getITerms]] == 2 && ![llength [$net getBTerms]]}
}

set bypassed 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set clock_pin [$inst findITerm CLK]
  set net [$clock_pin getNet]
  set chain {}
  while {[single_load $net] && [set driver [$net getFirstOutput]] ne "NULL"
         && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
    lappend chain [$driver getInst]
    set net [[[$driver getInst] findITerm A] getNet]
  }
  if {![llength $chain] || [set driver [$net getFirstOutput]] eq "NULL"
      || [string match BUF* [[[$driver getInst] getMaster] getName]]} {
    continue
  }
  $clock_pin disconnect
  foreach buffer $chain {
    set output [[$buffer findITerm Y] getNet]
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $output
  }
  $clock_pin connect $net
  incr bypassed [llength $chain]
}
utl::info FLW 63 "$bypassed buffers removed in front of root gates"

# ============================================================================
# Delay buffers
# ============================================================================

# The tree builder pads the ungated branches with delay buffers (about
# 20 ps each) to meet the gated ones, and overshoots by one. With the root
# gates joined directly the padding is also too long by the buffers taken
# out. Each chain loses buffers while its registers' mean arrival stays
# above the mean of the unpadded registers: in the final partition of the
# flow of commit caefaa6 the padded core registers arrived at 304 ps and
# the gated ones from 268 ps (SS). The capture flops are left out.
estimate_parasitics -placement

proc cone_sinks {net} {
  set sinks {}
  set nets [list $net]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isSequential] && ![string match ICG* [$master getName]]} {
        lappend sinks $iterm
      } else {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      }
    }
  }
  return $sinks
}

proc mean_arrival {arrivals iterms} {
  set sum 0.0
  foreach iterm $iterms {
    set sum [expr {$sum + [dict get $arrivals $iterm]}]
  }
  return [expr {$sum / max(1, [llength $iterms])}]
}

proc pin_arrival {inst pin} {
  get_property [get_pins [$inst getName]/$pin] arrival_max_rise
}

set capture_net [$block findNet capture_clock]
set trimmed 0
foreach clock [all_clocks] {
  set arrivals {}
  foreach pin [all_registers -rise_clock $clock -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    if {$capture_net eq "NULL" || [$iterm getNet] ne $capture_net} {
      dict set arrivals $iterm [get_property $pin arrival_max_rise]
    }
  }
  if {![dict size $arrivals]} {
    continue
  }
  set clock_mean [mean_arrival $arrivals [dict keys $arrivals]]

  # Chain heads: delay buffers driven by something other than a delay buffer
  set heads {}
  foreach inst [$block getInsts] {
    if {[string match delaybuf_* [$inst getName]]} {
      set driver [[[$inst findITerm A] getNet] getFirstOutput]
      if {$driver eq "NULL" || ![string match delaybuf_* [[$driver getInst] getName]]} {
        lappend heads $inst
      }
    }
  }
  # The target is the mean arrival of the registers behind no delay chain,
  # the branches that the padding was built to meet; the clock's own mean
  # would keep the padded branches' share of the overshoot
  set padded {}
  foreach head $heads {
    foreach sink [cone_sinks [[$head findITerm Y] getNet]] {
      dict set padded $sink 1
    }
  }
  set free [lmap iterm [dict keys $arrivals] {expr {[dict exists $padded $iterm] ? [continue] : $iterm}}]
  if {[llength $free]} {
    set clock_mean [mean_arrival $arrivals $free]
  }
  foreach head $heads {
    set sinks [cone_sinks [[$head findITerm Y] getNet]]
    if {![llength $sinks] || ![dict exists $arrivals [lindex $sinks 0]]} {
      continue
    }
    set step [expr {[pin_arrival $head Y] - [pin_arrival $head A]}]
    set excess [expr {[mean_arrival $arrivals $sinks] - $clock_mean}]
    set count [expr {int(floor($excess / $step + 0.5))}]
    set buffer $head
    while {$count > 0 && $buffer ne "" && [string match delaybuf_* [$buffer getName]]} {
      set input [[$buffer findITerm A] getNet]
      set output [[$buffer findITerm Y] getNet]
      set loads [lmap iterm [$output getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
      odb::dbInst_destroy $buffer
      foreach iterm $loads {
        $iterm disconnect
        $iterm connect $input
      }
      odb::dbNet_destroy $output
      incr trimmed
      incr count -1
      set buffer ""
      if {[llength $loads] == 1} {
        set buffer [[lindex $loads 0] getInst]
      }
    }
  }
}
utl::info FLW 64 "$trimmed delay buffers removed"

# ============================================================================
# Capture branch delay
# ============================================================================

# The lane window counts from the rx registers' mean clock arrival, and the
# data reach the capture flops late against the centre of the eye. Delay
# cells ahead of the capture buffer bring the capture flops toward that
# mean, at most to CTS_CAPTURE_INSERTION ps at the slow corner, which keeps
# the forwarded clock inside its 200 ps bound with the top's strip buffer
# and wires. The chain is common to every lane, so the spread stays. The
# latest edge at any capture flop is held to the bound, since a falling
# edge leaves the chain about 13 ps later than a rising one.
proc capture_arrival {net period} {
  set latest 0.0
  foreach pin [get_pins -of_objects [get_nets [$net getName]]] {
    set iterm [sta::sta_to_db_pin $pin]
    if {[[$iterm getMTerm] getName] eq "CLK" && [[[$iterm getInst] getMaster] isSequential]} {
      set rise [get_property $pin arrival_max_rise]
      set fall [expr {[get_property $pin arrival_max_fall] - $period / 2.0}]
      set latest [expr {max($latest, $rise, $fall)}]
    }
  }
  return $latest
}

if {$capture_net ne "NULL" && [info exists ::env(CTS_CAPTURE_INSERTION)]} {
  set capture_buffer [[$capture_net getFirstOutput] getInst]
  set clock [get_clocks $::env(CTS_CAPTURE_CLOCK)]
  set others {}
  foreach pin [all_registers -rise_clock $clock -clock_pins] {
    if {[[sta::sta_to_db_pin $pin] getNet] ne $capture_net} {
      lappend others [get_property $pin arrival_max_rise]
    }
  }
  set others_mean [expr {[tcl::mathop::+ 0.0 {*}$others] / max(1, [llength $others])}]
  set period [get_property $clock period]
  set target [expr {min($others_mean, $::env(CTS_CAPTURE_INSERTION))}]

  # The capture buffer gets a clock mux of its own, a copy of the root mux
  # on the same nets, and the delay cells stand on its forwarded-clock
  # input. Behind the root mux they delayed the capture flops in shift mode
  # too, and no scan clock arrival at the top then met hold both into the
  # lanes and out of the partition's registers (flat timing).
  set root_mux [[[[$capture_buffer findITerm A] getNet] getFirstOutput] getInst]
  set clock_net [[$block findBTerm [get_full_name [lindex [get_property $clock sources] 0]]] getNet]
  set capture_mux [odb::dbInst_create $block [$root_mux getMaster] capture_clock_mux]
  set mux_net [odb::dbNet_create $block capture_clock_root]
  $mux_net setSigType CLOCK
  set delay_pin NULL
  foreach iterm [$root_mux getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      continue
    }
    set pin [$capture_mux findITerm [[$iterm getMTerm] getName]]
    if {[$iterm isOutputSignal]} {
      $pin connect $mux_net
      continue
    }
    $pin connect $net
    if {$net eq $clock_net} {
      set delay_pin $pin
    }
  }
  if {$delay_pin eq "NULL"} {
    utl::error FLW 74 "root mux [$root_mux getName] has no input on [$clock_net getName]"
  }
  [$capture_buffer findITerm A] disconnect
  [$capture_buffer findITerm A] connect $mux_net

  # The copy and its delay cells stand beside the root mux, which the scan
  # clock wire already reaches. At the capture buffer they lengthened that
  # wire by 20 um and put every shift-mode register about 10 ps later.
  lassign [$root_mux getLocation] mux_x mux_y
  $capture_mux setLocation $mux_x $mux_y
  $capture_mux setPlacementStatus PLACED
  estimate_parasitics -placement

  set delay_master [[ord::get_db] findMaster $::env(CTS_CAPTURE_DELAY_CELL)]
  set added 0
  set arrival [capture_arrival $capture_net $period]
  set start $arrival
  while {$added < 12} {
    set input [$delay_pin getNet]
    set cell [odb::dbInst_create $block $delay_master capture_delay_$added]
    set net [odb::dbNet_create $block capture_delay_net_$added]
    $net setSigType CLOCK
    $delay_pin disconnect
    [$cell findITerm A] connect $input
    [$cell findITerm Y] connect $net
    $delay_pin connect $net
    $cell setLocation $mux_x $mux_y
    $cell setPlacementStatus PLACED
    estimate_parasitics -placement
    set next [capture_arrival $capture_net $period]
    if {$next > $target} {
      # One cell too many: take it out again
      $delay_pin disconnect
      odb::dbInst_destroy $cell
      odb::dbNet_destroy $net
      $delay_pin connect $input
      estimate_parasitics -placement
      break
    }
    set arrival $next
    incr added
  }
  utl::info FLW 65 [format "capture flops from %.1f to %.1f ps with %d delay cells (rx mean %.1f ps, bound %s ps)" \
    $start [capture_arrival $capture_net $period] $added $others_mean $::env(CTS_CAPTURE_INSERTION)]
  detailed_placement
}

# ============================================================================
# Timing repair
# ============================================================================

source [file join [file dirname [info script]] cts_scan.tcl]
buffer_bare_ports $block BUFx2_ASAP7_75t_R $::env(FLOW_CLOCK_PORTS)

# The budgets count from the registers' mean clock arrival, which exists
# only now, so the constraints are read again before repair
set ::clock_tree_built 1
source $::env(FLOW_SDC)
estimate_parasitics -placement

# Every scan hop is a flop-to-flop wire, so hold repair may need a buffer
# for each flop, more than the resizer's default allowance
repair_timing_helper -max_buffer_percent 40

# The shift-mode repair gives its inputs one hold budget at every corner,
# the scan clock's early mean arrival at the fast corner (about 189 ps).
# The shift mode's own constraints count them from the mean arrival at
# each corner, about 289 ps at the slow one, so the repair reads about
# +1 ps of hold on the lanes, under its margin, where the shift mode has
# about +60 ps, and its buffers would cost the lanes their functional
# setup. The lane wires up to the capture flops are held out of this
# repair only. Sign-off still times their D-pin hold in shift mode, since
# the scan flop's Liberty has a hold check on D without a condition, and
# the final stage's hold ECO still reaches them.
set lane_nets [lmap net $lane_nets {expr {[$net isDoNotTouch] ? [continue] : $net}}]
foreach net $lane_nets {
  $net setDoNotTouch 1
}
repair_shift_hold scan_clk $::env(HOLD_SLACK_MARGIN) $::env(FLOW_SHIFT_INPUTS)
foreach net $lane_nets {
  $net setDoNotTouch 0
}
utl::info FLW 66 "[llength $lane_nets] lane nets held out of the shift-mode hold repair"
detailed_placement
check_placement -verbose
