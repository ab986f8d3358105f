# ============================================================================
# clock_balance.tcl
# Leaf balance of the routed core tree by flavour swaps
# ============================================================================

# Sourced by eco_vt.tcl in its clock step, at the slow corner with the
# extracted wires loaded. The tree is padded on placement estimates, which
# put the top's registers about 15 ps (one deviation) away from their
# extracted arrival leaf by leaf: the leaves of the routed top of commit
# caefaa6 spread from 517 to 613 ps. Every leaf of clk_core and clk_cfg
# registers is moved toward the partitions' mean register arrival by
# swapping its driver and the padding chain in front of it, which serves
# it alone, one flavour at a time: toward R for an early leaf, toward SL
# for a late one. The padding cells are LVT, so either way is open.

set block [ord::get_db_block]
set tolerance $::env(ECO_CLOCK_TOLERANCE)

# Partition registers
proc view_latency {library pin arc} {
  set file [open $library]
  set text [read $file]
  close $file
  set start [string first "pin(\"$pin\")" $text]
  set position [string first $arc $text $start]
  if {$start < 0 || $position < 0
      || ![regexp -start $position {cell_rise\(scalar\)\s*\{\s*values\("([0-9.]+)"\)} $text -> latency]} {
    utl::error FLW 140 "no $arc on $pin in $library"
  }
  return $latency
}

set library [lsearch -inline -glob $::env(SLOW_LIB_FILES) *fhc_port_slow.lib]
set middle [expr {([view_latency $library core_clk max_clock_tree_path]
                   + [view_latency $library core_clk min_clock_tree_path]) / 2.0}]
set pin_arrivals [lmap pin [get_pins u_port*/core_clk] {get_property $pin arrival_max_rise}]
set target [expr {[tcl::mathop::+ {*}$pin_arrivals] / [llength $pin_arrivals] + $middle}]

# Leaves
# A leaf is a buffer whose output reaches top registers and nothing else
# but the tree builder's dummy loads (clkload). Clock gates, macros and the
# clk_cfg divider's early branch stay out.
proc register_only {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] || [string match clkload* [[$iterm getInst] getName]]} continue
    set master [[$iterm getInst] getMaster]
    if {![$master isSequential] || [$master isBlock] || [string match ICG* [$master getName]]} {
      return 0
    }
  }
  return 1
}

proc pad_chain {inst} {
  set chain [list $inst]
  set input [$inst findITerm A]
  while {[set net [$input getNet]] ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match clkpad_* [[$driver getInst] getName]]
        || [llength [$net getITerms]] != 2} {
      break
    }
    lappend chain [$driver getInst]
    set input [[$driver getInst] findITerm A]
  }
  return $chain
}

set leaves {}
foreach clock {clk_core clk_cfg} {
  foreach pin [all_registers -clock $clock -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    set master [[$iterm getInst] getMaster]
    if {[$master isBlock] || [string match ICG* [$master getName]]} continue
    set driver [[$iterm getNet] getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} continue
    dict lappend leaves [[$driver getInst] getName] $pin
  }
}

proc leaf_mean {pins} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$sum / [llength $pins]}]
}

set chains {}
set skipped 0
dict for {name pins} $leaves {
  set inst [$block findInst $name]
  if {![register_only [[$inst findITerm Y] getNet]] || [leaf_mean $pins] < $target - 150.0} {
    incr skipped
    continue
  }
  dict set chains $name [pad_chain $inst]
}

proc spread {leaves chains} {
  set means [lmap name [dict keys $chains] {leaf_mean [dict get $leaves $name]}]
  return [list [tcl::mathfunc::min {*}$means] [tcl::mathfunc::max {*}$means]]
}

lassign [spread $leaves $chains] low high
utl::info FLW 141 [format "clock balance: target %.1f ps (partition pins plus %.1f ps), %d leaves from %.1f to %.1f ps, %d left out" \
  $target $middle [dict size $chains] $low $high $skipped]

# Swaps
# Each round moves every leaf outside the tolerance by one flavour step of
# one cell of its chain, the cell nearest the leaf first
set swapped [dict create]
for {set round 1} {$round <= 8} {incr round} {
  set moved 0
  dict for {name chain} $chains {
    set delta [expr {$target - [leaf_mean [dict get $leaves $name]]}]
    if {abs($delta) <= $tolerance} continue
    set step [expr {$delta > 0 ? {SL L L R} : {R L L SL}}]
    foreach cell $chain {
      set flavour [vt_of [[$cell getMaster] getName]]
      if {$flavour eq ""} continue
      lassign $flavour base vt
      if {![dict exists $step $vt]} continue
      swap_to $cell $base[dict get $step $vt]
      dict set swapped [$cell getName] $base[dict get $step $vt]
      incr moved
      break
    }
  }
  lassign [spread $leaves $chains] low high
  utl::info FLW 142 [format "clock balance, round %d: %d swaps, leaves from %.1f to %.1f ps" $round $moved $low $high]
  if {!$moved} break
}

set outside 0
dict for {name chain} $chains {
  if {abs($target - [leaf_mean [dict get $leaves $name]]) > 3 * $tolerance} {
    incr outside
  }
}
utl::info FLW 143 [format "clock balance: %d of %d leaves more than %.0f ps from the target" \
  $outside [dict size $chains] [expr {3 * $tolerance}]]

set swaps {}
dict for {name master} $swapped {
  lappend swaps [list $name $master]
}
write_swaps $::env(ECO_OUT) $swaps
