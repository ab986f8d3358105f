# ============================================================================
# cts.tcl
# SRAM clocks, divider tap and repair after the tree
# ============================================================================

set block [ord::get_db_block]

# Output net of a cell, NULL for the tree builder's dummy loads
proc output_net {inst} {
  set output [$inst getFirstOutput]
  return [expr {$output eq "NULL" ? "NULL" : [$output getNet]}]
}

proc is_register {master} {
  return [regexp {^(DFF|SDF|ASYNC_DFF)} [$master getName]]
}

# Nets of a clock tree that drive registers. The walk follows
# clock buffers only, so it stops at the clock gates and the partitions.
proc register_leaves {net} {
  set leaves {}
  set has_register 0
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[is_register $master]} {
      set has_register 1
    } elseif {[string match BUF* [$master getName]] && [set output [output_net $inst]] ne "NULL"} {
      lappend leaves {*}[register_leaves $output]
    }
  }
  if {$has_register} {
    lappend leaves $net
  }
  return $leaves
}

# ============================================================================
# SRAM clock pins
# ============================================================================

# Each SRAM gets a clock buffer of its own beside its clock pins, driven
# from the tree of its own clock net, gated or not, at the level of the
# nearest leaf buffer. The macro is then clocked with the registers around
# it, and no leaf net takes a long branch.
set leaves_of {}
set buffer_of {}
foreach item $::sram_clock_pins {
  lassign $item inst_name pin_name net_name
  set iterm [[$block findInst $inst_name] findITerm $pin_name]
  if {[dict exists $buffer_of [list $inst_name $net_name]]} {
    $iterm connect [[[dict get $buffer_of [list $inst_name $net_name]] getFirstOutput] getNet]
    continue
  }
  if {![dict exists $leaves_of $net_name]} {
    dict set leaves_of $net_name [register_leaves [$block findNet $net_name]]
  }
  set leaves [dict get $leaves_of $net_name]
  if {![llength $leaves]} {
    utl::error FLW 43 "clock net $net_name of $inst_name has no register tree"
  }

  set box [$iterm getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set nearest ""
  set nearest_distance 0
  foreach net $leaves {
    lassign [[[$net getFirstOutput] getInst] getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$nearest eq "" || $distance < $nearest_distance} {
      set nearest [[$net getFirstOutput] getInst]
      set nearest_distance $distance
    }
  }

  set index [dict size $buffer_of]
  set buffer [odb::dbInst_create $block [$nearest getMaster] "clkbuf_sram_$index"]
  set output [odb::dbNet_create $block "clknet_sram_$index"]
  $output setSigType CLOCK
  [$buffer findITerm A] connect [[$nearest findITerm A] getNet]
  [$buffer findITerm Y] connect $output
  $iterm connect $output
  $buffer setLocation [expr {$pin_x - [[$buffer getMaster] getWidth] - [ord::microns_to_dbu 1.0]}] $pin_y
  $buffer setPlacementStatus PLACED
  dict set buffer_of [list $inst_name $net_name] $buffer
  utl::info FLW 42 [format "%s on %s, beside leaf %s" $inst_name [$output getName] [$nearest getName]]
}
global_connect

# ============================================================================
# Config clock divider
# ============================================================================

# The budgets count from the registers' mean clock arrival, which exists
# only now, so the constraints are read again here
set ::clock_tree_built 1
source $::env(FLOW_SDC)
estimate_parasitics -placement

proc sta_pin {iterm} {
  set name [string map {[ \\[ ] \\]} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  return [get_pins $name]
}

proc register_clock_pins {clock} {
  set pins {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    if {![string match ICG* [get_property [get_cells -of_objects $pin] ref_name]]} {
      lappend pins $pin
    }
  }
  return $pins
}

proc mean_arrival {pins} {
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$total / [llength $pins]}]
}

# Nets of the ungated core tree, root first
proc tree_nets {net} {
  set nets [list $net]
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$iterm getIoType] eq "INPUT" && [string match BUF* [$master getName]]
        && [set output [output_net [$iterm getInst]]] ne "NULL"} {
      lappend nets {*}[tree_nets $output]
    }
  }
  return $nets
}

foreach inst [$block getInsts] {
  if {[string match *u_core_clock_mux.u_mux [$inst getName]]} {
    set core_root [[$inst getFirstOutput] getNet]
  }
  if {[string match *u_cfg_clock_mux.u_mux [$inst getName]]} {
    set cfg_mux $inst
  }
}

# The divider is the register behind the selector's A1 input, through an
# inverter where synthesis used the scan flop's inverted output
set divider [[[[$cfg_mux findITerm A1] getNet] getFirstOutput] getInst]
while {![is_register [$divider getMaster]]} {
  set input ""
  foreach iterm [$divider getITerms] {
    if {[$iterm getIoType] eq "INPUT" && ![$iterm isSpecial]} {
      set input $iterm
    }
  }
  set divider [[[$input getNet] getFirstOutput] getInst]
}
set divider_clock [$divider findITerm CLK]

# clk_cfg reaches its registers through the divider, the inverter, the
# selector and a tree of its own, some hundreds of ps after a core
# register. The divider is therefore clocked, through a buffer of its own,
# from the tap of the core tree that brings the config registers level
# with the core registers, or from the root if no tap is early enough. The
# tap is chosen again on the measured result, three times at most.
proc nearest_tap {nets target} {
  set tap ""
  foreach net $nets {
    set arrival [get_property [sta_pin [$net getFirstOutput]] arrival_max_rise]
    if {$tap eq "" || abs($arrival - $target) < abs($tap_arrival - $target)} {
      set tap $net
      set tap_arrival $arrival
    }
  }
  return [list $tap $tap_arrival]
}

set tree [tree_nets $core_root]
set core_mean [mean_arrival [register_clock_pins clk_core]]
set cfg_mean [mean_arrival [register_clock_pins clk_cfg]]
set divider_arrival [get_property [sta_pin $divider_clock] arrival_max_rise]
set buffer_delay 30.0
lassign [nearest_tap $tree [expr {$divider_arrival - ($cfg_mean - $core_mean) - $buffer_delay}]] tap tap_arrival
utl::info FLW 44 [format "clk_cfg registers %.0f ps after clk_core, divider %s clocked at %.0f" \
  [expr {$cfg_mean - $core_mean}] [$divider getName] $divider_arrival]

set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx12_ASAP7_75t_SL] clkbuf_divider]
set divider_net [odb::dbNet_create $block clknet_divider]
$divider_net setSigType CLOCK
$divider_clock disconnect
[$buffer findITerm Y] connect $divider_net
$divider_clock connect $divider_net

proc hang_divider {buffer tap} {
  set input [$buffer findITerm A]
  $input disconnect
  $input connect $tap
  lassign [[[$tap getFirstOutput] getInst] getLocation] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  estimate_parasitics -placement
}

set best ""
for {set round 1} {$round <= 3} {incr round} {
  hang_divider $buffer $tap
  set offset [expr {[mean_arrival [register_clock_pins clk_cfg]] - $core_mean}]
  utl::info FLW 45 [format "round %d: tap %s at %.0f ps, clk_cfg registers %.0f ps after clk_core" \
    $round [$tap getName] $tap_arrival $offset]
  if {$best eq "" || abs($offset) < abs($best_offset)} {
    set best $tap
    set best_offset $offset
  }
  if {abs($offset) < 15.0} {
    break
  }
  lassign [nearest_tap $tree [expr {$tap_arrival - $offset}]] next next_arrival
  if {$next eq $tap} {
    break
  }
  set tap $next
  set tap_arrival $next_arrival
}
if {$best ne $tap} {
  hang_divider $buffer $best
}
utl::info FLW 46 [format "divider on %s, clk_cfg registers %.0f ps after clk_core" [$best getName] $best_offset]
global_connect

# ============================================================================
# Port budgets and repair
# ============================================================================

# The budgets follow the registers' mean clock arrival, which the divider's
# tap moved, so the constraints are read again
source $::env(FLOW_SDC)
estimate_parasitics -placement

# Every scan hop is a flop-to-flop wire, so hold repair may need a buffer
# for each flop, more than the resizer's default allowance
repair_timing_helper -max_buffer_percent 40
detailed_placement
check_placement -verbose
