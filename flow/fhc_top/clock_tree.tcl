# ============================================================================
# clock_tree.tcl
# Trunk chains and latency padding of the top clock tree
# ============================================================================

# Trunk buffer and its spacing on M5, and the padding cell with its
# nominal delay at the slow corner. On the partition trunk, BUFx16f at
# 130 um reached the pins 30 ps sooner than BUFx12 at 100 um.
set ::trunk_buffer BUFx16f_ASAP7_75t_SL
set ::trunk_spacing 130.0
set ::root_buffer BUFx24_ASAP7_75t_SL
# Padding cells are LVT, so that the final stage can move a leaf either way
# by flavour swaps once the clock wires are extracted.
set ::pad_buffer BUFx4_ASAP7_75t_L
set ::pad_delay 27.0
# The partition trunk's stages carry about 100 um each. On global-route
# wires BUFx12f reached the pins 10 ps sooner than BUFx16f, and BUFx24 24 ps
# later, since a larger input loads the stage before.
set ::partition_buffer BUFx12f_ASAP7_75t_SL
set ::trunk_index 0

# Input pins on a net
proc input_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

# A cell's clock input, or an empty string
proc clock_input {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
      return $iterm
    }
  }
  return ""
}

proc output_net {inst} {
  set output [$inst getFirstOutput]
  return [expr {$output eq "NULL" ? "NULL" : [$output getNet]}]
}

proc sta_pin {iterm} {
  set name [string map {\\[ [ \\] ]} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  set name [string map {[ \\[ ] \\]} $name]
  return [get_pins $name]
}

proc late_arrival {iterm} {
  return [get_property [sta_pin $iterm] arrival_max_rise]
}

# ============================================================================
# Placement
# ============================================================================

# A point inside a macro moves to the nearest free row beside it: below an
# SRAM of the north band, above a partition. The core M5 straps end about
# 2.5 um short of an SRAM, and the rows there are fed only from the straps
# beside the macro, so a point less than 5 um below an SRAM also moves to
# 5 um below it.
proc free_point {x y} {
  set block [ord::get_db_block]
  if {![info exists ::clock_macro_boxes]} {
    set ::clock_macro_boxes {}
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend ::clock_macro_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
          [expr {[[$inst getMaster] getName] eq "fhc_port"}]]
      }
    }
  }
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set strap_gap [ord::microns_to_dbu 5.0]
  foreach box $::clock_macro_boxes {
    lassign $box x_min y_min x_max y_max partition
    set floor [expr {$partition ? $y_min : $y_min - $strap_gap}]
    if {$x >= $x_min && $x <= $x_max && $y >= $floor && $y <= $y_max} {
      set y [expr {$partition ? $y_max + 2 * $row_height : $y_min - $strap_gap}]
    }
  }
  return [list $x $y]
}

# A buffer from the input net at (x, y), with a new net on its output
proc place_buffer {master_name name input x y} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] $name]
  set output [odb::dbNet_create $block "${name}_net"]
  $output setSigType CLOCK
  [$buffer findITerm A] connect $input
  [$buffer findITerm Y] connect $output
  lassign [free_point $x $y] x y
  $buffer setLocation [expr {round($x)}] [expr {round($y)}]
  $buffer setPlacementStatus PLACED
  return $output
}

# Buffers along the path from (x0, y0) to (x1, y1), down or up first and
# then across, at equal steps no longer than the spacing. The first stands
# a few microns from the start, so that the chains of one root do not
# coincide, and the last wire ends at the far point. Returns the net that
# reaches the far point.
proc buffer_chain {input x0 y0 x1 y1 prefix {cell ""}} {
  set spacing [ord::microns_to_dbu $::trunk_spacing]
  set rise [expr {abs($y1 - $y0)}]
  set length [expr {$rise + abs($x1 - $x0)}]
  set count [expr {max(1, int(ceil(double($length) / $spacing)))}]
  set offset [expr {min(0.1 * $length / $count, [ord::microns_to_dbu 4.0])}]
  set net $input
  for {set index 0} {$index < $count} {incr index} {
    set distance [expr {double($length) * $index / $count + $offset}]
    if {$distance <= $rise} {
      set x $x0
      set y [expr {$y0 + ($y1 > $y0 ? 1 : -1) * $distance}]
    } else {
      set x [expr {$x0 + ($x1 > $x0 ? 1 : -1) * ($distance - $rise)}]
      set y $y1
    }
    set net [place_buffer [expr {$cell eq "" ? $::trunk_buffer : $cell}] "${prefix}_[incr ::trunk_index]" $net $x $y]
  }
  return $net
}

# ============================================================================
# Latency padding
# ============================================================================

# Clock pin latency inside a hardened block, from the max_clock_tree_path
# arc of its slow view
proc view_latency {library pin} {
  set file [open $library]
  set text [read $file]
  close $file
  set start [string first "pin(\"$pin\")" $text]
  set arc [string first max_clock_tree_path $text $start]
  if {$start < 0 || $arc < 0
      || ![regexp -start $arc {cell_rise\(scalar\)\s*\{\s*values\("([0-9.]+)"\)} $text -> latency]} {
    utl::error FLW 70 "no max_clock_tree_path on $pin in $library"
  }
  return $latency
}

# Late arrival of a clock sink, counting a partition's clock pin at its
# registers. Cells that carry the clock on return "node", the divider and
# anything else that should not move "".
proc sink_arrival {iterm} {
  set master [[$iterm getInst] getMaster]
  set name [$master getName]
  if {[string match BUF* $name] || [string match ICG* $name]} {
    return node
  }
  if {$name eq "fhc_port"} {
    return [expr {[late_arrival $iterm] + $::partition_latency}]
  }
  if {[[$iterm getMTerm] getName] in {CLK clk rclk wclk} && ([$master isBlock] || [$master isSequential])} {
    if {[$iterm getInst] in $::fixed_sinks} {
      return ""
    }
    return [late_arrival $iterm]
  }
  return ""
}

# Latest sink arrival below a net, through buffers and gates
proc subtree_latest {net} {
  if {[dict exists $::latest_below [$net getId]]} {
    return [dict get $::latest_below [$net getId]]
  }
  set latest ""
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set arrival [sink_arrival $iterm]
    if {$arrival eq "node"} {
      set output [output_net [$iterm getInst]]
      set arrival [expr {$output eq "NULL" ? "" : [subtree_latest $output]}]
    }
    if {$arrival ne "" && ($latest eq "" || $arrival > $latest)} {
      set latest $arrival
    }
  }
  dict set ::latest_below [$net getId] $latest
  return $latest
}

# Top down, each branch whose latest sink is early of the target by one
# padding delay or more gets that many padding buffers at its input, and
# the branches below it are judged with the shift. Returns the count.
# A buffer that drives a single buffer or gate passes its padding on to
# that load. Padding at the head of the root chains put 83 buffers beside
# the root, which gave the worst static drop of the die.
proc pad_branches {net target shift} {
  set count 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] || [sink_arrival $iterm] ne "node"} {
      continue
    }
    set inst [$iterm getInst]
    set output [output_net $inst]
    if {$output eq "NULL" || [set latest [subtree_latest $output]] eq ""} {
      continue
    }
    set loads {}
    foreach load [$output getITerms] {
      if {[$load isInputSignal]} {
        lappend loads $load
      }
    }
    if {[string match BUF* [[$inst getMaster] getName]] && [llength $loads] == 1
        && [sink_arrival [lindex $loads 0]] eq "node"} {
      incr count [pad_branches $output $target $shift]
      continue
    }
    set pads [expr {int(floor(($target - $latest - $shift) / $::pad_delay))}]
    lassign [$inst getLocation] x y
    for {set index 0} {$index < $pads} {incr index} {
      set input [$iterm getNet]
      $iterm disconnect
      set pad_net [place_buffer $::pad_buffer "clkpad_[incr ::pad_index]" $input $x $y]
      $iterm connect $pad_net
    }
    incr count [expr {max(0, $pads)}]
    incr count [pad_branches $output $target [expr {$shift + max(0, $pads) * $::pad_delay}]]
  }
  return $count
}
