# ============================================================================
# cts.tcl
# Top trunks, macro clocks, padding and repair after the tree
# ============================================================================

set block [ord::get_db_block]
source [file join [file dirname [info script]] clock_tree.tcl]
source [file join [file dirname [info script]] hold_sessions.tcl]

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

foreach inst [$block getInsts] {
  if {[string match *u_core_clock_mux.u_mux [$inst getName]]} {
    set core_mux $inst
  }
  if {[string match *u_cfg_clock_mux.u_mux [$inst getName]]} {
    set cfg_mux $inst
  }
}
set core_root [output_net $core_mux]
lassign [$core_mux getLocation] root_x root_y

# ============================================================================
# Root trunk
# ============================================================================

# The tree builder reaches the root gates through an H-tree over the whole
# die, five buffers even for a gate 60 um from the root, and pads the
# register tree to it. That upper part is removed. Each root gate and the
# root of the register tree then get a buffer chain of their own from the
# mux, and the branches are balanced by padding further down.
proc has_gate {net} {
  foreach iterm [input_loads $net] {
    set name [[[$iterm getInst] getMaster] getName]
    if {[string match ICG* $name]} {
      return 1
    }
    if {[string match BUF* $name] && [set output [output_net [$iterm getInst]]] ne "NULL" && [has_gate $output]} {
      return 1
    }
  }
  return 0
}

proc root_structure {net} {
  foreach iterm [input_loads $net] {
    set inst [$iterm getInst]
    set name [[$inst getMaster] getName]
    if {![string match BUF* $name] && ![string match INV* $name]} {
      lappend ::branch_inputs $iterm
      continue
    }
    set output [output_net $inst]
    if {$output ne "NULL" && ![has_gate $output] && [llength [input_loads $output]] > 1} {
      lappend ::branch_inputs $iterm
      continue
    }
    lappend ::root_buffers $inst
    if {$output ne "NULL"} {
      root_structure $output
    }
  }
}

set ::branch_inputs {}
set ::root_buffers {}
root_structure $core_root
foreach iterm $::branch_inputs {
  $iterm disconnect
}
foreach inst $::root_buffers {
  set output [output_net $inst]
  odb::dbInst_destroy $inst
  if {$output ne "NULL" && ![llength [$output getITerms]]} {
    odb::dbNet_destroy $output
  }
}

# The delay buffers of the tree builder pad each gated net's registers to
# its gates, as the padding below does, and are removed first
set delay_buffers 0
foreach inst [$block getInsts] {
  if {![string match delaybuf_* [$inst getName]]} {
    continue
  }
  remove_buffer $inst
  incr delay_buffers
}

# The mux drives only this root buffer and the partition trunk. Loaded
# with every chain, it was 50 ps slower, and each padding buffer put in
# front of a chain then changed its delay again.
set branch_root [place_buffer $::root_buffer clkbuf_root $core_root $root_x $root_y]
set index 0
foreach iterm $::branch_inputs {
  lassign [[$iterm getInst] getLocation] x y
  $iterm connect [buffer_chain $branch_root $root_x $root_y $x $y clkbuf_root$index]
  incr index
}
utl::info FLW 41 "[llength $::root_buffers] root buffers replaced by chains to [llength $::branch_inputs] branches, $delay_buffers delay buffers removed"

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
  # The tap is the input net of a leaf buffer, chosen by where that net is
  # driven. Chosen by the leaf alone, seven u_cov SRAMs hung on one branch
  # net whose driver stood up to 170 um east of them, and its far pins read
  # 0.406 ns of slew at SS (run record "Top fourth pass", section 5).
  set nearest ""
  set nearest_distance 0
  foreach net $leaves {
    set leaf [[$net getFirstOutput] getInst]
    if {[set leaf_input [$leaf findITerm A]] eq "NULL" || [$leaf_input getNet] eq "NULL"} {
      continue
    }
    set tap_driver [[$leaf_input getNet] getFirstOutput]
    if {$tap_driver eq "NULL"} {
      continue
    }
    lassign [[$tap_driver getInst] getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$nearest eq "" || $distance < $nearest_distance} {
      set nearest $leaf
      set nearest_distance $distance
    }
  }
  if {$nearest eq ""} {
    utl::error FLW 144 "clock net $net_name of $inst_name has no leaf buffer"
  }

  set index [dict size $buffer_of]
  set buffer [odb::dbInst_create $block [$nearest getMaster] "clkbuf_sram_$index"]
  set output [odb::dbNet_create $block "clknet_sram_$index"]
  $output setSigType CLOCK
  [$buffer findITerm Y] connect $output
  $iterm connect $output
  # Set back from the macro: the last M5 strap of the grid stands 2 um or
  # more short of it, and the buffer and its padding at the rails' far end
  # gave the worst static drop of the die
  set buffer_x [expr {$pin_x - [[$buffer getMaster] getWidth] - [ord::microns_to_dbu 5.0]}]
  set buffer_y [expr {$pin_y - [ord::microns_to_dbu 1.08]}]
  $buffer setLocation $buffer_x $buffer_y
  $buffer setPlacementStatus PLACED

  # A tap driven more than half a trunk step away reaches the buffer over
  # a trunk chain of its own
  set tap [[$nearest findITerm A] getNet]
  lassign [[[$tap getFirstOutput] getInst] getLocation] tap_x tap_y
  set reach [expr {abs($tap_x - $buffer_x) + abs($tap_y - $buffer_y)}]
  if {$reach > [ord::microns_to_dbu [expr {$::trunk_spacing / 2}]]} {
    set tap [buffer_chain $tap $tap_x $tap_y $buffer_x $buffer_y clkbuf_sram_chain_$index]
  }
  [$buffer findITerm A] connect $tap
  dict set buffer_of [list $inst_name $net_name] $buffer
  utl::info FLW 42 [format "%s on %s, beside leaf %s, tap %.0f um away" $inst_name [$output getName] \
    [$nearest getName] [ord::dbu_to_microns $reach]]
}
global_connect

# ============================================================================
# Partition trunk
# ============================================================================

# The partition clock pins get an H-tree of their own along the south strip
# of the north band, 6 um above the row, so that every pin is reached over
# the same path. The row is evenly pitched, so each node stands midway
# between the pins that it serves. The last node drives its two pins
# itself: a chain of its own to each pin cost two stages, and the last
# buffer drove only 6 um. On the global route of commit bcd096a the pins
# read 341 to 354 ps at SS with six stages and 313 to 325 ps with five of
# BUFx12f, both behind the trunk's one padding buffer.
set partition_pins {}
foreach item $::partition_clock_pins {
  set iterm [[$block findInst [lindex $item 0]] findITerm core_clk]
  set box [$iterm getBBox]
  lappend partition_pins [list $iterm [expr {([$box xMin] + [$box xMax]) / 2}] [$box yMax]]
}
set partition_pins [lsort -integer -index 1 $partition_pins]
set trunk_y [expr {[lindex $partition_pins 0 2] + [ord::microns_to_dbu 6.0]}]

proc trunk_branch {net x y pins prefix} {
  if {[llength $pins] <= 2} {
    set output [place_buffer $::partition_buffer ${prefix}_[incr ::trunk_index] $net $x $y]
    foreach item $pins {
      [lindex $item 0] connect $output
    }
    return
  }
  set half [expr {[llength $pins] / 2}]
  foreach side {0 1} part [list [lrange $pins 0 [expr {$half - 1}]] [lrange $pins $half end]] {
    set middle [expr {([lindex $part 0 1] + [lindex $part end 1]) / 2}]
    trunk_branch [buffer_chain $net $x $y $middle $y ${prefix}_$side $::partition_buffer] \
      $middle $y $part ${prefix}_$side
  }
}

set middle [expr {([lindex $partition_pins 0 1] + [lindex $partition_pins end 1]) / 2}]
trunk_branch [buffer_chain $core_root $root_x $root_y $middle $trunk_y clkbuf_partition $::partition_buffer] \
  $middle $trunk_y $partition_pins clkbuf_partition
global_connect

# ============================================================================
# Gate drive
# ============================================================================

# The tree builder roots each gated tree at the centre of its registers, up
# to 70 um from the gate. An ICGx1 took 100 ps over such a wire, and every
# gate that drives one moves to the x3 of its kind.
set gate_reach [ord::microns_to_dbu 20.0]
set strong_gate [[ord::get_db] findMaster ICGx3_ASAP7_75t_SL]
set strengthened 0
foreach inst [$block getInsts] {
  if {![string match ICGx1_* [[$inst getMaster] getName]] || [set output [output_net $inst]] eq "NULL"} {
    continue
  }
  lassign [$inst getLocation] x y
  foreach iterm [input_loads $output] {
    lassign [[$iterm getInst] getLocation] load_x load_y
    if {abs($load_x - $x) + abs($load_y - $y) > $gate_reach} {
      $inst swapMaster $strong_gate
      incr strengthened
      break
    }
  }
}
utl::info FLW 71 "$strengthened clock gates moved to ICGx3"

# ============================================================================
# Far registers
# ============================================================================

# The tree builder's clusters left a few registers up to 150 um from the
# leaf that clocks them, behind a long-wire buffer, and the latest of them
# set the padding target 60 ps after the partitions' registers. Each
# register more than 40 um from its clock driver moves to the nearest leaf
# net of the same tree that clocks it no later. One that is still far and
# later than the partitions' registers gets a chain of its own from its
# gate.
set partition_library ""
foreach library $::env(SLOW_LIB_FILES) {
  if {[string match *fhc_port_slow.lib $library]} {
    set partition_library $library
  }
}
set ::partition_latency [view_latency $partition_library core_clk]
set ::fixed_sinks {}
set ::pad_index 0
estimate_parasitics -placement
set partition_floor [expr {[tcl::mathfunc::max {*}[lmap item $partition_pins {late_arrival [lindex $item 0]}]] + $::partition_latency}]

proc has_register {net} {
  foreach iterm [input_loads $net] {
    if {[is_register [[$iterm getInst] getMaster]]} {
      return 1
    }
  }
  return 0
}

# Nets below a net through buffers, that net first
proc buffer_nets {net} {
  set nets [list $net]
  foreach iterm [input_loads $net] {
    if {[string match BUF* [[[$iterm getInst] getMaster] getName]]
        && [set output [output_net [$iterm getInst]]] ne "NULL"} {
      lappend nets {*}[buffer_nets $output]
    }
  }
  return $nets
}

# Buffers left without loads are removed, up the tree
proc prune_buffers {net} {
  while {![llength [input_loads $net]]} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      return
    }
    set inst [$driver getInst]
    set input [[clock_input $inst] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    set net $input
  }
}

# The gate or root net above a net, through buffers
proc tree_root {net} {
  while {[set driver [$net getFirstOutput]] ne "NULL"
         && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
    set net [[clock_input [$driver getInst]] getNet]
  }
  return $net
}

# Only leaf nets take a moved register, and only near their driver and
# below 24 loads: registers hung on branch nets, with 40 loads on one BUFx12,
# had 177 ps of clock slew at TT against 60. A register that the tree
# builder left on a branch net, 150 ps ahead of the leaves, moves to the
# nearest leaf too.
proc feeds_tree {net} {
  foreach iterm [input_loads $net] {
    if {[regexp {^(BUF|ICG)} [[[$iterm getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

proc is_leaf {net} {
  return [expr {[has_register $net] && ![feeds_tree $net]}]
}

set far_limit [ord::microns_to_dbu 40.0]
set leaf_reach [ord::microns_to_dbu 50.0]
set leaf_loads 24
set domain_nets {}
set moved 0
set own_leaves 0
foreach inst [$block getInsts] {
  if {![is_register [$inst getMaster]] || [set clock_pin [$inst findITerm CLK]] eq "NULL"
      || [set net [$clock_pin getNet]] eq "NULL" || [set driver [$net getFirstOutput]] eq "NULL"} {
    continue
  }
  lassign [$inst getLocation] x y
  lassign [[$driver getInst] getLocation] driver_x driver_y
  set distance [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
  set on_branch [feeds_tree $net]
  if {$distance <= $far_limit && !$on_branch} {
    continue
  }
  set root [tree_root $net]
  if {![dict exists $domain_nets [$root getId]]} {
    dict set domain_nets [$root getId] [buffer_nets $root]
  }
  set arrival [late_arrival $clock_pin]
  set best ""
  if {$on_branch} {
    set distance [expr {$leaf_reach + 1}]
  }
  foreach candidate [dict get $domain_nets [$root getId]] {
    set candidate_driver [$candidate getFirstOutput]
    if {$candidate eq $net || $candidate_driver eq "NULL"} {
      continue
    }
    lassign [[$candidate_driver getInst] getLocation] candidate_x candidate_y
    set candidate_distance [expr {abs($x - $candidate_x) + abs($y - $candidate_y)}]
    if {$candidate_distance < $distance && $candidate_distance <= $leaf_reach
        && [is_leaf $candidate] && [llength [input_loads $candidate]] < $leaf_loads
        && ($on_branch || [late_arrival $candidate_driver] < $arrival - 10.0)} {
      set best $candidate
      set distance $candidate_distance
    }
  }
  set gate [$root getFirstOutput]
  if {!$on_branch && $distance > $far_limit && $arrival > $partition_floor - $::pad_delay
      && $gate ne "NULL" && [string match ICG* [[[$gate getInst] getMaster] getName]]} {
    lassign [[$gate getInst] getLocation] gate_x gate_y
    set best [buffer_chain $root $gate_x $gate_y $x $y clkbuf_far]
  }
  # A register on a branch net with no leaf in reach gets a leaf buffer of
  # its own beside it: u_cov.rdata_select[2] stayed on a branch net of 250
  # um and read 233 ps of clock slew at TT against 60
  if {$best eq "" && $on_branch} {
    set best [place_buffer BUFx12_ASAP7_75t_SL \
      "clkbuf_own_[incr own_leaves]" $net $x $y]
  }
  if {$best ne ""} {
    $clock_pin disconnect
    $clock_pin connect $best
    prune_buffers $net
    incr moved
  }
}
utl::info FLW 69 "$own_leaves registers on branch nets given a leaf buffer of their own"
utl::info FLW 68 "$moved far registers moved to nearer nets of their trees"

# ============================================================================
# Far clock gates
# ============================================================================

# A clock gate far from the buffer that clocks it sits on a long clock
# wire, which the repair after the tree buffers as a signal. The gate of
# u_jacobi.write_copy_held and write_q_held stood 240 um from its leaf
# buffer, behind two wire-length buffers, and its 85 registers were clocked
# 37 ps after every other register with 72.8 ps of slew at TT (run record
# "Top fifth pass", section 6). Each gate more than 40 um from its clock
# driver moves to the nearest leaf net of the same tree within reach that
# clocks it no later, or else gets a trunk chain of its own from its driver.
# Gates on the root's own chains are left as they are: a chain in front of
# each of them put every register behind them 36 ps later.
set far_gates 0
set chained_gates 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]] || [set clock_pin [$inst findITerm CLK]] eq "NULL"
      || [set net [$clock_pin getNet]] eq "NULL" || [set driver [$net getFirstOutput]] eq "NULL"} {
    continue
  }
  lassign [$inst getLocation] x y
  lassign [[$driver getInst] getLocation] driver_x driver_y
  set distance [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
  if {$distance <= $far_limit || [tree_root $net] eq $core_root} {
    continue
  }
  # The nets are listed afresh for each gate, since the moves before it
  # may have removed some
  set arrival [late_arrival $driver]
  set best ""
  set best_distance [expr {$leaf_reach + 1}]
  foreach candidate [buffer_nets [tree_root $net]] {
    set candidate_driver [$candidate getFirstOutput]
    if {$candidate eq $net || $candidate_driver eq "NULL"} {
      continue
    }
    lassign [[$candidate_driver getInst] getLocation] candidate_x candidate_y
    set candidate_distance [expr {abs($x - $candidate_x) + abs($y - $candidate_y)}]
    if {$candidate_distance < $best_distance && [is_leaf $candidate]
        && [llength [input_loads $candidate]] < $leaf_loads
        && [late_arrival $candidate_driver] <= $arrival + 10.0} {
      set best $candidate
      set best_distance $candidate_distance
    }
  }
  if {$best eq ""} {
    set best [buffer_chain $net $driver_x $driver_y $x $y clkbuf_gate_[incr chained_gates]]
  }
  $clock_pin disconnect
  $clock_pin connect $best
  prune_buffers $net
  incr far_gates
  utl::info FLW 152 [format "clock gate %s %.0f um from its clock driver, now on %s" \
    [$inst getName] [ord::dbu_to_microns $distance] [$best getName]]
}
utl::info FLW 153 "$far_gates far clock gates moved, $chained_gates of them on chains of their own"

# ============================================================================
# Crowded leaves
# ============================================================================

# The tree builder left leaf nets of 23 and 24 registers spread over 50 to
# 63 um on one BUFx12, and a few of 4 to 7 registers spread over 70 to 140
# um. Their far clock pins read 57 to 71 ps of slew at TT against 60 in the
# routed top (run record "Top third pass", section 1). Each leaf net of more
# than 16 registers, or spread over more than 60 um, is cut in two along its
# longer side. The half farther from the driver gets a buffer of the
# driver's cell at its centre, driven from the driver's own input, so that
# it stays at the leaf's level; the padding below evens the arrivals. The
# cut repeats on the new halves: in the routed top of commit caefaa6 a half
# of two registers still spanned 230 um, and its far register read 112 ps
# of clock slew at TT.
#
# The reach from the driver counts too. A leaf of 11 registers spread over
# 34 um, with its driver 53 um from the farthest, read 64.3 ps of clock
# slew at TT (u_seq.jacobi_write_b[1]), so a leaf is also cut when a
# register stands more than 40 um from its driver. The half nearer the
# driver gets a buffer as well when its centre is that far, and so does a
# lone register: a cut had left u_seq.jacobi_write_row[5] alone, 111 um
# from its driver.
# A leaf whose registers lie on both sides of a macro is cut as well. In
# the sixth pass a leaf in the Jacobi SRAM band clocked registers in the
# channels 24 um west and 22 um east of it, across two SRAMs, and its far
# pins read 81.8 ps of slew at SS behind 25 ps of wire (run record "Top
# sixth pass", section 6).
# A macro between the driver and its registers counts too, since the
# distance alone misses the way round. In the clean build of commit
# f9d2186 a leaf of 13 registers stood 24 to 29 um west of its BUFx12,
# across the SRAM u_jacobi.g_memory[1], and was routed round the SRAM's
# south end on 72 um of M3 and M4. Its far pins read 63.2 ps of slew at TT
# (run record "Clean build of commit f9d2186", section 6). Such a leaf
# moves whole to a buffer beside its registers when it needs no cut
# otherwise, and a half or a lone register across a macro from the driver
# gets a buffer of its own.
proc macro_between {xs ys} {
  if {![info exists ::clock_macro_boxes]} {
    free_point 0 0
  }
  set x_min [tcl::mathfunc::min {*}$xs]
  set x_max [tcl::mathfunc::max {*}$xs]
  set y_min [tcl::mathfunc::min {*}$ys]
  set y_max [tcl::mathfunc::max {*}$ys]
  foreach box $::clock_macro_boxes {
    lassign $box box_x_min box_y_min box_x_max box_y_max
    if {$box_x_min > $x_min && $box_x_max < $x_max && $box_y_min <= $y_max && $box_y_max >= $y_min} {
      return 1
    }
  }
  return 0
}

proc macro_across {group driver_x driver_y} {
  return [macro_between [concat $driver_x [lmap item $group {lindex $item 1}]] \
    [concat $driver_y [lmap item $group {lindex $item 2}]]]
}

proc group_centre {group driver_x driver_y} {
  set count [llength $group]
  set cx [expr {round(([tcl::mathop::+ 0 {*}[lmap item $group {lindex $item 1}]]) / double($count))}]
  set cy [expr {round(([tcl::mathop::+ 0 {*}[lmap item $group {lindex $item 2}]]) / double($count))}]
  return [list $cx $cy [expr {abs($cx - $driver_x) + abs($cy - $driver_y)}]]
}

set split_limit 16
set split_span [ord::microns_to_dbu 60.0]
set split 0
for {set pass 1} {$pass <= 4} {incr pass} {
  set before $split
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || ![is_leaf $net]} {
      continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]
        || [set driver_input [clock_input [$driver getInst]]] eq ""} {
      continue
    }
    set registers {}
    foreach iterm [input_loads $net] {
      if {[is_register [[$iterm getInst] getMaster]]} {
        lassign [[$iterm getInst] getLocation] x y
        lappend registers [list $iterm $x $y]
      }
    }
    if {![llength $registers]} {
      continue
    }
    lassign [[$driver getInst] getLocation] driver_x driver_y
    set reach [tcl::mathfunc::max {*}[lmap item $registers \
      {expr {abs([lindex $item 1] - $driver_x) + abs([lindex $item 2] - $driver_y)}}]]

    if {[llength $registers] == 1} {
      if {$reach <= $far_limit && ![macro_across $registers $driver_x $driver_y]} {
        continue
      }
      set groups [list $registers]
    } else {
      set xs [lmap item $registers {lindex $item 1}]
      set ys [lmap item $registers {lindex $item 2}]
      set dx [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
      set dy [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
      if {[llength $registers] <= $split_limit && $dx + $dy <= $split_span && $reach <= $far_limit
          && ![macro_between $xs $ys]} {
        if {![macro_across $registers $driver_x $driver_y]} {
          continue
        }
        set groups [list $registers]
      } else {
        set registers [lsort -integer -index [expr {$dx >= $dy ? 1 : 2}] $registers]
        set half [expr {[llength $registers] / 2}]
        set halves [list [lrange $registers 0 [expr {$half - 1}]] [lrange $registers $half end]]
        set distances [lmap group $halves {lindex [group_centre $group $driver_x $driver_y] 2}]
        set far [expr {[lindex $distances 1] >= [lindex $distances 0] ? 1 : 0}]
        set groups [list [lindex $halves $far]]
        set near [lindex $halves [expr {1 - $far}]]
        if {[lindex $distances [expr {1 - $far}]] > $far_limit || [macro_across $near $driver_x $driver_y]} {
          lappend groups $near
        }
      }
    }

    # As for the SRAM buffers, a group far from the driver of the leaf's
    # input reaches its buffer over a chain: clkbuf_split_19 hung 119 um
    # from that driver and read 0.378 ns of slew at its padding (SS)
    foreach group $groups {
      lassign [group_centre $group $driver_x $driver_y] cx cy
      set split_input [$driver_input getNet]
      set input_driver [$split_input getFirstOutput]
      if {$input_driver ne "NULL"} {
        lassign [[$input_driver getInst] getLocation] input_x input_y
        if {abs($cx - $input_x) + abs($cy - $input_y) > [ord::microns_to_dbu [expr {$::trunk_spacing / 2}]]} {
          set split_input [buffer_chain $split_input $input_x $input_y $cx $cy clkbuf_split_chain]
        }
      }
      set output [place_buffer [[[$driver getInst] getMaster] getName] "clkbuf_split_[incr split]" \
        $split_input $cx $cy]
      foreach item $group {
        set iterm [lindex $item 0]
        $iterm disconnect
        $iterm connect $output
      }
    }
    # The tree builder's dummy loads on a leaf left without registers are
    # removed, so that its driver is pruned too rather than toggling for
    # nothing
    if {![has_register $net] && ![feeds_tree $net]} {
      foreach iterm [input_loads $net] {
        if {[string match clkload* [[$iterm getInst] getName]]} {
          odb::dbInst_destroy [$iterm getInst]
        }
      }
    }
    prune_buffers $net
  }
  if {$split == $before} {
    break
  }
}
utl::info FLW 70 "$split crowded, spread or far leaf groups given a buffer of their own"

# ============================================================================
# Branch padding
# ============================================================================

# Every branch of the core tree is padded up to its latest sink, the
# partitions counted at their registers through the view's latency. Two
# rounds take up the difference between the nominal and the real padding
# delay.

proc pad_tree {root label {target ""}} {
  estimate_parasitics -placement
  set ::latest_below {}
  if {$target eq ""} {
    set target [subtree_latest $root]
  }
  set count 0
  for {set round 1} {$round <= 2} {incr round} {
    incr count [pad_branches $root $target 0.0]
    estimate_parasitics -placement
    set ::latest_below {}
  }
  utl::info FLW 65 [format "%s: %d padding buffers to %.0f ps, latest sink now %.0f ps" \
    $label $count $target [subtree_latest $root]]
  return $target
}

estimate_parasitics -placement
set partition_latest [tcl::mathfunc::max {*}[lmap item $partition_pins {late_arrival [lindex $item 0]}]]
set ::latest_below {}
set latency $::partition_latency
set ::partition_latency -1e6
utl::info FLW 64 [format "partition clock pins reached by %.0f ps, their registers by %.0f ps, top registers by %.0f ps" \
  $partition_latest [expr {$partition_latest + $latency}] [subtree_latest $core_root]]
set ::partition_latency $latency
set core_target [pad_tree $core_root "core tree"]

# ============================================================================
# Config clock divider
# ============================================================================

proc nearest_tap {nets target} {
  set tap ""
  foreach net $nets {
    set arrival [late_arrival [$net getFirstOutput]]
    if {$tap eq "" || abs($arrival - $target) < abs($tap_arrival - $target)} {
      set tap $net
      set tap_arrival $arrival
    }
  }
  return [list $tap $tap_arrival]
}

# Of the nets within one padding delay of the target, the one driven
# nearest to the divider, since its chain adds delay that differs between
# the corners
proc near_tap {nets target x y} {
  lassign [nearest_tap $nets $target] tap tap_arrival
  set tap_distance ""
  foreach net $nets {
    set arrival [late_arrival [$net getFirstOutput]]
    if {abs($arrival - $target) > $::pad_delay} {
      continue
    }
    lassign [[[$net getFirstOutput] getInst] getLocation] net_x net_y
    set distance [expr {abs($net_x - $x) + abs($net_y - $y)}]
    if {$tap_distance eq "" || $distance < $tap_distance} {
      set tap $net
      set tap_arrival $arrival
      set tap_distance $distance
    }
  }
  return [list $tap $tap_arrival]
}

proc cfg_latest {cfg_root} {
  estimate_parasitics -placement
  set ::latest_below {}
  return [subtree_latest $cfg_root]
}

# The divider is the register behind the selector's A1 input, through an
# inverter where synthesis used the scan flop's inverted output. That
# inverter was an INVx1 with a 520 ps slew at global route, so each cell
# between the two becomes the SLVT x4 of its function.
set divider [[[[$cfg_mux findITerm A1] getNet] getFirstOutput] getInst]
while {![is_register [$divider getMaster]]} {
  set input ""
  foreach iterm [$divider getITerms] {
    if {[$iterm isInputSignal]} {
      set input $iterm
    }
  }
  set name [[$divider getMaster] getName]
  if {[regsub {x[0-9p]+(_ASAP7_75t_)[LRS]+$} $name {x4\1SL} strong]
      && [set master [[ord::get_db] findMaster $strong]] ne "NULL"} {
    $divider swapMaster $master
    utl::info FLW 47 "[$divider getName] from $name to $strong"
  }
  set divider [[[$input getNet] getFirstOutput] getInst]
}

# The inverter drives the selector through a chain. Its 130 um wire made
# the inverter 46 ps and the selector 105 ps at FF, which the core tree's
# buffers do not match, and the config registers came 245 ps after the core
# registers at FF while level with them at SS.
set selector_input [$cfg_mux findITerm A1]
set inverter [[[$selector_input getNet] getFirstOutput] getInst]
lassign [$inverter getLocation] inverter_x inverter_y
lassign [$cfg_mux getLocation] mux_x mux_y
set selector_net [$selector_input getNet]
$selector_input disconnect
$selector_input connect [buffer_chain $selector_net $inverter_x $inverter_y $mux_x $mux_y clkbuf_selector]
lassign [$divider getLocation] divider_x divider_y
set divider_clock [$divider findITerm CLK]
set cfg_root [output_net $cfg_mux]
lappend ::fixed_sinks $divider

# clk_cfg reaches its registers through the divider, the inverter, the
# selector and a tree of its own, some hundreds of ps after a core
# register. The divider is therefore clocked, through a buffer of its own,
# from the tap of the core tree that brings the latest config register just
# ahead of the core target, or from the root if no tap is early enough. The
# tap is chosen again on the measured result, three times at most, and the
# config tree is then padded like the core tree.
set tree [buffer_nets $core_root]
set divider_arrival [late_arrival $divider_clock]
set cfg_offset [expr {[cfg_latest $cfg_root] - $divider_arrival}]
set cfg_goal [expr {$core_target - $::pad_delay / 2}]
set buffer_delay 25.0
lassign [near_tap $tree [expr {$cfg_goal - $cfg_offset - $buffer_delay}] $divider_x $divider_y] tap tap_arrival
utl::info FLW 44 [format "divider %s at %.0f ps, latest clk_cfg register %.0f ps after it" \
  [$divider getName] $divider_arrival $cfg_offset]

set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::trunk_buffer] clkbuf_divider]
set divider_net [odb::dbNet_create $block clknet_divider]
$divider_net setSigType CLOCK
$divider_clock disconnect
[$buffer findITerm Y] connect $divider_net
$divider_clock connect $divider_net
$buffer setLocation $divider_x $divider_y
$buffer setPlacementStatus PLACED

# The divider's buffer stands beside it, at the end of a chain from the tap
# where the tap is far
set ::divider_chain {}
proc hang_divider {buffer tap} {
  set input [$buffer findITerm A]
  $input disconnect
  foreach inst $::divider_chain {
    set net [output_net $inst]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
  }
  set ::divider_chain {}
  lassign [[[$tap getFirstOutput] getInst] getLocation] tap_x tap_y
  lassign [$buffer getLocation] x y
  set net $tap
  if {abs($x - $tap_x) + abs($y - $tap_y) > [ord::microns_to_dbu [expr {$::trunk_spacing / 2}]]} {
    set net [buffer_chain $tap $tap_x $tap_y $x $y clkbuf_divider_chain]
    set driver [[$net getFirstOutput] getInst]
    while {[string match clkbuf_divider_chain_* [$driver getName]]} {
      lappend ::divider_chain $driver
      set driver [[[[$driver findITerm A] getNet] getFirstOutput] getInst]
    }
  }
  $input connect $net
}

set best ""
for {set round 1} {$round <= 3} {incr round} {
  hang_divider $buffer $tap
  set offset [expr {[cfg_latest $cfg_root] - $cfg_goal}]
  utl::info FLW 45 [format "round %d: tap %s at %.0f ps, latest clk_cfg register %.0f ps from its goal" \
    $round [$tap getName] $tap_arrival $offset]
  if {$offset <= 0 && ($best eq "" || $offset > $best_offset)} {
    set best $tap
    set best_offset $offset
  }
  if {$offset <= 0 && $offset > -$::pad_delay} {
    break
  }
  lassign [near_tap $tree [expr {$tap_arrival - $offset - ($offset > 0 ? $::pad_delay : 0)}] $divider_x $divider_y] next next_arrival
  if {$next eq $tap} {
    break
  }
  set tap $next
  set tap_arrival $next_arrival
}
if {$best eq ""} {
  set best $core_root
}
if {$best ne $tap} {
  hang_divider $buffer $best
}
utl::info FLW 46 "divider on [$best getName]"
# The tap leaves the config tree up to a tap step early, which the padding
# takes up: with the x4 inverter a run ended 100 ps early of the core tree
pad_tree $cfg_root "config tree" $cfg_goal
global_connect

# ============================================================================
# Divider in the scan chain
# ============================================================================

# The divider is clocked from an early tap of the core tree, hundreds of ps
# before the register that follows it in its scan chain. A lockup latch on
# the divider's own clock, transparent while it is low, holds its scan bit
# for half a cycle, as at the chain's crossing between clk_cfg and clk_core.

# The scan inputs that the divider feeds, through buffers of placement
proc scan_loads_below {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "SI"} {
      lappend loads $iterm
    } elseif {[string match BUF* [[$inst getMaster] getName]] && [set output [output_net $inst]] ne "NULL"} {
      lappend loads {*}[scan_loads_below $output]
    }
  }
  return $loads
}

set latch_index 0
foreach iterm [scan_loads_below [[$divider getFirstOutput] getNet]] {
  regexp {_ASAP7_75t_(\w+)$} [[$divider getMaster] getName] -> vt
  set latch [odb::dbInst_create $block [[ord::get_db] findMaster DLLx1_ASAP7_75t_$vt] scan_lockup_divider_$latch_index]
  set latch_net [odb::dbNet_create $block scan_lockup_divider_${latch_index}_q]
  [$latch findITerm D] connect [$iterm getNet]
  [$latch findITerm CLK] connect $divider_net
  [$latch findITerm Q] connect $latch_net
  $iterm disconnect
  $iterm connect $latch_net
  lassign [[$iterm getInst] getLocation] x y
  $latch setLocation $x $y
  $latch setPlacementStatus PLACED
  utl::info FLW 48 "lockup latch [$latch getName] after [$divider getName], before [[$iterm getInst] getName]"
  incr latch_index
}

# ============================================================================
# Config tree in shift mode
# ============================================================================

# In shift mode scan_clk enters the config tree at its selector, past the
# core tree's tap, the divider and its inverter, and the config registers
# were clocked about 450 ps before the core registers. The window paths
# between the two trees then missed hold in shift mode by that much, and
# the shift-mode hold repair delayed their data with chains of some 50
# buffers, which the functional mode paid for in setup. The selector's
# scan input is therefore padded until the latest config register meets
# the latest core register in shift mode, as it does in the functional one.
proc latest_arrival {pins} {
  return [tcl::mathfunc::max {*}[lmap pin $pins {get_property $pin arrival_max_rise}]]
}

proc plain_register_pins {clock} {
  set pins {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    set master [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getMaster]
    if {![$master isBlock] && ![string match ICG* [$master getName]]} {
      lappend pins $pin
    }
  }
  return $pins
}

set core_pins [plain_register_pins clk_core]
set cfg_pins [plain_register_pins clk_cfg]
delete_generated_clock [get_clocks clk_cfg]
# Scan enable stays free, since OpenSTA passes no edge through a clock gate
# whose SE is held at 1 and the gated registers would drop out
set_case_analysis 1 [get_ports scan_mode]
unset_case_analysis [get_ports scan_en]
create_clock -name clk_scan_balance -period 10000 [get_ports scan_clk]
set_propagated_clock [get_clocks clk_scan_balance]

set scan_input [$cfg_mux findITerm B1]
set shift_pads 0
for {set round 1} {$round <= 2} {incr round} {
  estimate_parasitics -placement
  set core_latest [latest_arrival $core_pins]
  set cfg_latest [latest_arrival $cfg_pins]
  set pads [expr {int(floor(($core_latest - $cfg_latest - $::pad_delay / 2) / $::pad_delay))}]
  utl::info FLW 49 [format "shift mode, round %d: core registers by %.0f ps, config registers by %.0f ps, %d padding buffers" \
    $round $core_latest $cfg_latest [expr {max(0, $pads)}]]
  lassign [$cfg_mux getLocation] x y
  for {set index 0} {$index < $pads} {incr index} {
    set input [$scan_input getNet]
    $scan_input disconnect
    $scan_input connect [place_buffer $::pad_buffer "clkpad_shift_[incr shift_pads]" $input $x $y]
  }
}
estimate_parasitics -placement
utl::info FLW 49 [format "shift mode: core registers by %.0f ps, config registers by %.0f ps after %d padding buffers" \
  [latest_arrival $core_pins] [latest_arrival $cfg_pins] $shift_pads]

# ============================================================================
# Scan clock tree
# ============================================================================

# Built here, since the partitions are padded to the top's shift-mode
# arrival, which is final once the config tree's shift padding is in, and
# the config inputs' chains and the shift-mode hold repair below must see
# the scan clock as it will be routed
source [file join [file dirname [info script]] scan_clock.tcl]

# ============================================================================
# Config inputs in shift mode
# ============================================================================

# Shift mode times the AXI4-Lite inputs from the scan clock's mean register
# arrival, and the config registers, padded above to the latest core
# register, capture them about 100 ps after it: -82 ps of hold at SS. The
# shift-mode repair below would leave them its 15 ps margin only, so each
# input gets a chain of buffers behind its port buffer, sized from its
# hold slack at each corner against the mean arrival of that corner.
# Sized to 25 ps with placement wires, the chains read -31 ps at SS and -40
# ps at FF once routed: the routed scan-clock wire into the config selector
# came some 60 ps slower than its estimate (run record "Top second pass,
# grid, lanes and scan controls", section 6). The target holds that
# difference and 30 ps more; these inputs have 576 ps of setup slack at SS.
source /opt/signoff/sdc.tcl
set axil_inputs [get_ports s_axil_* -filter "direction == input"]
set axil_target 90.0
set axil_buffer BUFx2_ASAP7_75t_R
set axil_step {slow 20.0 fast 12.0}

proc axil_slacks {ports} {
  set slacks {}
  foreach corner {slow fast} {
    set mean [mean_clock_arrival clk_scan_balance $corner]
    set_input_delay -clock clk_scan_balance -min $mean $ports
    foreach port $ports {
      set name [get_full_name $port]
      foreach end [find_timing_paths -from $port -path_delay min -scenes $corner -group_path_count 1] {
        set slack [sta::time_sta_ui [$end slack]]
        if {![dict exists $slacks $name $corner] || $slack < [dict get $slacks $name $corner]} {
          dict set slacks $name $corner $slack
        }
      }
    }
    unset_input_delay -min -clock [get_clocks clk_scan_balance] $ports
  }
  return $slacks
}

set axil_buffers 0
for {set round 1} {$round <= 3} {incr round} {
  estimate_parasitics -placement
  set slacks [axil_slacks $axil_inputs]
  set worst ""
  set added 0
  dict for {name corners} $slacks {
    set count 0
    dict for {corner slack} $corners {
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
      }
      set count [expr {max($count, int(ceil(($axil_target - $slack) / [dict get $axil_step $corner])))}]
    }
    if {$count <= 0} {
      continue
    }
    set port_net [[[ord::get_db_block] findBTerm $name] getNet]
    set port_buffer [[lindex [$port_net getITerms] 0] getInst]
    if {[llength [$port_net getITerms]] != 1 || ![string match BUF* [[$port_buffer getMaster] getName]]} {
      utl::error FLW 86 "$name has no port buffer to hang its delay on"
    }
    lassign [$port_buffer getLocation] x y
    set output [output_net $port_buffer]
    set loads [input_loads $output]
    set net $output
    for {set index 0} {$index < $count} {incr index} {
      set net [place_buffer $axil_buffer "axil_delay_[incr axil_buffers]" $net $x $y]
      $net setSigType SIGNAL
    }
    foreach iterm $loads {
      $iterm disconnect
      $iterm connect $net
    }
    incr added $count
  }
  utl::info FLW 87 [format "shift mode, config inputs, round %d: worst hold %.1f ps, %d delay buffers added" \
    $round $worst $added]
  if {!$added} {
    break
  }
}

delete_clock [get_clocks clk_scan_balance]
set_case_analysis 0 [get_ports {scan_mode scan_en}]
global_connect

# ============================================================================
# Port budgets and repair
# ============================================================================

source [file join [file dirname [info script]] .. cts_scan.tcl]
buffer_bare_ports $block BUFx2_ASAP7_75t_R $::env(FLOW_CLOCK_PORTS)

# ============================================================================
# Scan controls
# ============================================================================

# Both modes hold scan_en and scan_mode constant, and the resizer skips a
# constant net. A clock gate that the tree builder copied took its SE from
# a scan_en net 470 um away (1.27 ns of slew), so the case is lifted for
# one repair of slew and capacitance.
unset_case_analysis [get_ports {scan_en scan_mode}]
estimate_parasitics -placement
repair_design
set_case_analysis 0 [get_ports {scan_en scan_mode}]

# The port budgets count from the registers' mean clock arrival, which
# exists only now, so the constraints are read again
set ::clock_tree_built 1
source $::env(FLOW_SDC)
estimate_parasitics -placement

proc arrival_range {label pins} {
  set arrivals [lsort -real [lmap pin $pins {get_property $pin arrival_max_rise}]]
  utl::info FLW 66 [format "%s: %d sinks, late arrival %.0f to %.0f ps" $label \
    [llength $arrivals] [lindex $arrivals 0] [lindex $arrivals end]]
}

foreach clock {clk_core clk_cfg} {
  set pins {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    set master [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getMaster]
    if {![$master isBlock] && ![string match ICG* [$master getName]]} {
      lappend pins $pin
    }
  }
  arrival_range "$clock registers" $pins
}
arrival_range "partition clock pins" [get_pins u_port*/core_clk]
arrival_range "SRAM clock pins" [get_pins -of_objects [get_cells -filter "ref_name =~ fake*" *] -filter "name =~ *clk"]
utl::info FLW 67 [format "partition registers at the pins plus %.0f ps" $::partition_latency]

# Every scan hop is a flop-to-flop wire, so hold repair may need a buffer
# for each flop, more than the resizer's default allowance
repair_timing_helper -max_buffer_percent 40

# ============================================================================
# Shift-mode hold and surplus hold buffers
# ============================================================================

# The flow's constraints are the functional mode's, where the chains' hops
# are not timed and the paths between the core and rx trees are crossings
# without a hold check. Shift mode is repaired on its own constraints, with
# both corners, in a session of its own (shift_hold.tcl). The repair that
# laid shift mode over the functional constraints budgeted the ports from
# the fast corner's early register mean (471 ps) at both corners, 171 to
# 251 ps short at SS, and its chains on m_axis_tready took setup at SS to
# -166.9 ps on the clock-tree database of commit bcd096a. On its own
# constraints the repair left -12.9 ps there.
repair_shift_hold_apart 4_1 placement
detailed_placement
trim_hold_buffers 4_1 placement
check_placement -verbose
