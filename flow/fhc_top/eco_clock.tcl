# ============================================================================
# eco_clock.tcl
# Clock-pin edits of the routed top, one step a session
# ============================================================================

# Run by final_eco.tcl with one corner loaded, as eco_buffer.tcl is, on the
# database after the flavour swaps and the hold-buffer trim. Two kinds of
# miss that flavour swaps do not mend are met by moving a register's clock
# edge:
# - a register on a port path whose clock arrives more than
#   ECO_SKEW_TARGET ps from the mean arrival of its clock's port
#   registers (the sign-off bound is 5% of the period, 50 ps): an early one
#   gets delay cells at its clock pin, a late one moves to a leaf net of
#   the same gated branch, within ECO_MOVE_DISTANCE um, whose registers are
#   reached nearer the mean;
# - an endpoint below ECO_CLOCK_SELECT ps of setup at the slow corner: its
#   register gets delay cells at its clock pin, one at a time, until it
#   reaches ECO_SETUP_MARGIN ps, while every path that it launches keeps
#   that margin, a port register stays inside its window, and the pin is
#   reached no later than the clock's latest register was before the
#   edits;
# - a setup miss that those cells leave below zero, or one at a pin that is
#   no register's data input (a clock gate's enable, an SRAM, an output):
#   the register that launches its worst path moves up its own buffer
#   chain, to the nearest net within ECO_MOVE_DISTANCE um that brings the
#   endpoint to ECO_SETUP_MARGIN ps while the register's inputs keep that
#   margin and a port register stays inside its window.
# Steps:
#   plan    slow corner, functional mode: the edits, on the extraction
#   check   fast corner, functional mode: delay cells come off a register
#           while one of its inputs has less than ECO_CLOCK_HOLD_GUARD ps
#           of hold; the hold buffers that follow bring the rest to their
#           margin where setup lets them, shift-mode hops among them
#   place   the edits placed among locked cells, their nets opened for
#           eco_route.py
#   report  port-register spread and slack on the routed extraction
# An edit file holds one line an edit:
#   delay PIN COUNT   COUNT cells of ECO_CLOCK_CELL between PIN and its net
#   move PIN NET      PIN taken from its leaf net to the leaf net NET

set eco_db $::env(ECO_DB)
source [file join [file dirname [info script]] eco_session.tcl]
source [file join [file dirname [info script]] clock_tree.tcl]
set clock_cell $::env(ECO_CLOCK_CELL)
set chain $::env(ECO_CLOCK_CHAIN)
set skew_target $::env(ECO_SKEW_TARGET)
set setup_margin $::env(ECO_SETUP_MARGIN)
set hold_guard $::env(ECO_CLOCK_HOLD_GUARD)
set move_distance [ord::microns_to_dbu $::env(ECO_MOVE_DISTANCE)]

proc read_edits {file} {
  set edits {}
  set in [open $file]
  while {[gets $in line] >= 0} {
    if {[string trim $line] eq ""} continue
    lassign $line kind pin value
    if {[llength $line] != 3 || $kind ni {delay move}
        || ($kind eq "delay" && ![string is integer -strict $value])} {
      utl::error FLW 190 "$file: unparsed line '$line'"
    }
    lappend edits $line
  }
  close $in
  return $edits
}

proc write_edits {file edits} {
  set out [open $file w]
  foreach edit $edits {
    puts $out $edit
  }
  close $out
}

proc db_iterm {pin_name} {
  set pin [get_pins $pin_name]
  if {$pin eq ""} {
    utl::error FLW 191 "no pin $pin_name for a clock edit"
  }
  return [sta::sta_to_db_pin $pin]
}

# A register's clock arrival, midway between its early and late rising
# arrivals, as the port budgets' mean counts them
proc arrival {pin_name} {
  set pin [get_pins $pin_name]
  return [expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2.0}]
}

# The mean clock arrival that the port budgets count from, over every
# register of the clock (mean_clock_arrival of the sign-off's SDC library,
# which the constraints source), in ps
proc budget_mean {clock} {
  return [mean_clock_arrival $clock]
}

# ============================================================================
# Registers
# ============================================================================

# Clock pins of the top's own registers, by cell name, for each clock; the
# SRAMs, partitions and clock gates are left out
proc register_pins {} {
  set pins {}
  foreach clock [all_clocks] {
    if {[get_property $clock is_virtual]} continue
    foreach pin [all_registers -clock $clock -clock_pins] {
      set master [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getMaster]
      if {[$master isBlock] || [string match ICG* [$master getName]]} continue
      dict set pins [get_full_name [get_cells -of_objects $pin]] [list [get_full_name $pin] [get_name $clock]]
    }
  }
  return $pins
}

# Whether a path's port clock is the register's own clock: a path from a
# port of one clock to a register of another is a crossing
proc same_clock {path property entry} {
  set clock [get_property $path $property]
  return [expr {$clock ni {"" NULL} && [get_name $clock] eq [lindex $entry 1]}]
}

# Registers on port paths of each clock, as the timer sees them: the
# endpoints of paths from the inputs other than clock sources, and the
# startpoints of paths to the outputs, where the port's clock is the
# register's. Returns a dictionary clock -> clock
# pins.
proc port_registers {registers} {
  set sources {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      dict set sources [get_full_name $source] 1
    }
  }
  set found {}
  foreach port [all_inputs] {
    if {[dict exists $sources [get_full_name $port]]} continue
    foreach path [find_timing_paths -from $port -path_delay max -group_path_count 100000 \
                    -endpoint_path_count 1] {
      set cell [get_full_name [get_cells -of_objects [get_property $path endpoint]]]
      if {[dict exists $registers $cell] && [same_clock $path startpoint_clock [dict get $registers $cell]]} {
        dict set found $cell 1
      }
    }
  }
  foreach port [all_outputs] {
    foreach path [find_timing_paths -to $port -path_delay max -group_path_count 100000 \
                    -endpoint_path_count 100000 -unique_paths_to_endpoint] {
      set start [get_property $path startpoint]
      if {[get_property $start is_port]} continue
      set cell [get_full_name [get_cells -of_objects $start]]
      if {[dict exists $registers $cell] && [same_clock $path endpoint_clock [dict get $registers $cell]]} {
        dict set found $cell 1
      }
    }
  }
  set by_clock {}
  foreach cell [dict keys $found] {
    lassign [dict get $registers $cell] pin clock
    dict lappend by_clock $clock $pin
  }
  return $by_clock
}

proc mean_arrival {pins} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [arrival $pin]}]
  }
  return [expr {$sum / [llength $pins]}]
}

proc report_port_skew {ports label} {
  dict for {clock pins} $ports {
    set mean [budget_mean $clock]
    set worst 0.0
    set worst_pin ""
    foreach pin $pins {
      set off [expr {[arrival $pin] - $mean}]
      if {abs($off) > abs($worst)} {
        set worst $off
        set worst_pin $pin
      }
    }
    utl::info FLW 192 [format "%s, %s mode, corner %s, %s: %d port registers, budget mean %.1f ps, farthest %+.1f ps at %s" \
      $label $::env(ECO_MODE) $::env(CORNERS) $clock [llength $pins] $mean $worst $worst_pin]
  }
}

# ============================================================================
# Edits
# ============================================================================

set ::clock_cell_index 0
proc add_delay_cell {pin_name} {
  set iterm [db_iterm $pin_name]
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    lassign [[$iterm getInst] getLocation] x y
  }
  while {[[ord::get_db_block] findInst eco_clock_$::clock_cell_index] ne "NULL"} {
    incr ::clock_cell_index
  }
  set name eco_clock_$::clock_cell_index
  incr ::clock_cell_index
  insert_buffer -buffer_cell $::clock_cell -load_pins $pin_name -buffer_name $name \
    -net_name ${name}_net -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
  # insert_buffer appends a number to both names
  set net [[db_iterm $pin_name] getNet]
  $net setSigType CLOCK
  return [[$net getFirstOutput] getInst]
}

# The delay cell that drives a clock pin, or NULL
proc delay_cell_of {pin_name} {
  set driver [[[db_iterm $pin_name] getNet] getFirstOutput]
  if {$driver eq "NULL" || ![string match eco_clock_* [[$driver getInst] getName]]} {
    return NULL
  }
  return [$driver getInst]
}

proc move_pin {pin_name net_name} {
  set net [get_nets $net_name]
  if {$net eq ""} {
    utl::error FLW 193 "no leaf net $net_name for $pin_name"
  }
  set pin [get_pins $pin_name]
  disconnect_pin [get_nets -of_objects $pin] $pin
  connect_pin $net $pin
}

# Applies edit files; returns the nets that they touch
proc apply_edits {files} {
  set nets {}
  foreach file $files {
    foreach edit [read_edits $file] {
      lassign $edit kind pin_name value
      if {$kind eq "delay"} {
        for {set i 0} {$i < $value} {incr i} {
          set inst [add_delay_cell $pin_name]
          lappend nets [[$inst findITerm A] getNet] [[$inst findITerm Y] getNet]
        }
      } else {
        lappend nets [[db_iterm $pin_name] getNet]
        move_pin $pin_name $value
        lappend nets [[db_iterm $pin_name] getNet]
      }
    }
  }
  return [lsort -unique $nets]
}

# The net above a run of buffers: the output of the gate, mux or port
# that starts the branch, which names the branch
proc branch_root {net} {
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      return $net
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
}

# Leaf nets of a clock's registers: net -> {branch root, mean arrival of
# its register pins}
proc leaf_nets {registers} {
  set pins_of {}
  dict for {cell entry} $registers {
    lassign $entry pin_name
    dict lappend pins_of [[[db_iterm $pin_name] getNet] getName] $pin_name
  }
  set leaves {}
  dict for {name pins} $pins_of {
    set net [[ord::get_db_block] findNet $name]
    dict set leaves $name [list [[branch_root $net] getName] [mean_arrival $pins]]
  }
  return $leaves
}

# A sibling leaf net near a late port register whose registers are reached
# nearest the target arrival, inside the window; or an empty string. A
# register alone on its leaf net stays, so that no buffer is left without
# a load.
proc earlier_leaf {pin_name leaves target window} {
  set iterm [db_iterm $pin_name]
  lassign [$iterm getAvgXY] found x y
  set net [$iterm getNet]
  if {[llength [input_loads $net]] < 2} {
    return ""
  }
  set root [[branch_root $net] getName]
  set best ""
  set best_off ""
  dict for {name entry} $leaves {
    lassign $entry leaf_root leaf_arrival
    if {$name eq [$net getName] || $leaf_root ne $root} continue
    set off [expr {abs($leaf_arrival - $target)}]
    if {$off > $window || ($best ne "" && $off >= $best_off)} continue
    set near 0
    foreach load [[[ord::get_db_block] findNet $name] getITerms] {
      lassign [$load getAvgXY] ok load_x load_y
      if {$ok && abs($load_x - $x) + abs($load_y - $y) <= $::move_distance} {
        set near 1
        break
      }
    }
    if {$near} {
      set best $name
      set best_off $off
    }
  }
  return $best
}

# Nets above a register's clock pin, up its chain of buffers to the
# branch's root, nearest first, that reach within ECO_MOVE_DISTANCE um of
# the pin
proc upstream_nets {pin_name} {
  set iterm [db_iterm $pin_name]
  lassign [$iterm getAvgXY] found x y
  set nets {}
  set net [$iterm getNet]
  while {[set driver [$net getFirstOutput]] ne "NULL"
         && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
    set net [[[$driver getInst] findITerm A] getNet]
    foreach other [$net getITerms] {
      lassign [$other getAvgXY] ok other_x other_y
      if {$ok && abs($other_x - $x) + abs($other_y - $y) <= $::move_distance} {
        lappend nets [$net getName]
        break
      }
    }
  }
  return $nets
}

# Moves the register that launches an endpoint's worst path up its clock
# buffers, to the nearest net that brings the endpoint to the margin, or
# else to the one that brings it nearest. Returns the move edits.
proc advance_launch {endpoint registers port_pin} {
  set edits {}
  for {set round 0} {$round < 3} {incr round} {
    set pin [get_pins $endpoint]
    set slack [get_property $pin slack_max]
    if {$slack >= $::setup_margin} break
    set path [find_timing_paths -to $pin -path_delay max]
    set start [get_property $path startpoint]
    if {[get_property $start is_port]} break
    set cell [get_full_name [get_cells -of_objects $start]]
    if {![dict exists $registers $cell]} break
    lassign [dict get $registers $cell] clock_pin clock
    if {[delay_cell_of $clock_pin] ne "NULL"} {
      utl::info FLW 202 [format "%s: setup slack %.1f ps, %s has delay cells and stays" $endpoint $slack $cell]
      break
    }
    set old_net [get_full_name [get_nets -of_objects [get_pins $clock_pin]]]
    set best ""
    set best_slack $slack
    foreach net [upstream_nets $clock_pin] {
      move_pin $clock_pin $net
      set now [get_property $pin slack_max]
      set fits [expr {[input_setup_slack $cell] >= $::setup_margin}]
      if {$fits && [dict exists $port_pin $clock_pin]} {
        set fits [expr {[arrival $clock_pin] - [budget_mean $clock] >= -$::skew_target}]
      }
      move_pin $clock_pin $old_net
      if {$fits && $now > $best_slack} {
        set best $net
        set best_slack $now
        if {$now >= $::setup_margin} break
      }
    }
    if {$best eq ""} {
      utl::info FLW 202 [format "%s: setup slack %.1f ps, no net above %s's clock pin mends it" $endpoint $slack $cell]
      break
    }
    move_pin $clock_pin $best
    lappend edits [list move $clock_pin $best]
    utl::info FLW 203 [format "%s: setup slack %.1f ps, launch %s moved to %s, now %.1f ps" \
      $endpoint $slack $clock_pin $best [get_property $pin slack_max]]
  }
  return $edits
}

# Worst slack at a register's pins of one direction, max or min
proc pin_slack {cell direction side {skipped {}}} {
  set worst ""
  foreach pin [get_pins -of_objects [get_cells $cell] -filter "direction == $direction"] {
    if {[get_property $pin lib_pin_name] in $skipped} continue
    set slack [get_property $pin slack_$side]
    if {[string is double -strict $slack] && ($worst eq "" || $slack < $worst)} {
      set worst $slack
    }
  }
  return [expr {$worst eq "" ? 1e9 : $worst}]
}

# Setup of the paths that a register launches, setup and hold at its
# data inputs. The clock pin is left out, since its slack is that of the
# paths the register launches. Hold leaves the scan pins out too, since
# the hold buffers mend a scan hop, whose setup is timed at the scan clock.
proc launch_slack {cell} {
  return [pin_slack $cell output max]
}

proc input_setup_slack {cell} {
  return [pin_slack $cell input max {CLK}]
}

proc input_hold_slack {cell} {
  return [pin_slack $cell input min {CLK SI SE}]
}

# ============================================================================
# Steps
# ============================================================================

switch $step {
  plan {
    read_spef $::env(ECO_SPEF)
    set registers [register_pins]
    set ports [port_registers $registers]
    report_port_skew $ports "before the clock edits"
    set edits {}
    set delays {}
    set port_pin {}
    set latest {}
    dict for {cell entry} $registers {
      lassign $entry pin_name clock
      set at [arrival $pin_name]
      if {![dict exists $latest $clock] || $at > [dict get $latest $clock]} {
        dict set latest $clock $at
      }
    }

    # Port registers outside the window, farthest first, in rounds, since
    # each edit moves the mean
    dict for {clock pins} $ports {
      foreach pin $pins {
        dict set port_pin $pin $clock
      }
      set leaves [leaf_nets [dict filter $registers script {cell entry} {expr {[lindex $entry 1] eq $clock}}]]
      for {set round 0} {$round < 3} {incr round} {
        set mean [budget_mean $clock]
        set changed 0
        foreach pin $pins {
          set off [expr {[arrival $pin] - $mean}]
          if {$off > $skew_target} {
            set leaf [earlier_leaf $pin $leaves $mean $skew_target]
            if {$leaf eq ""} {
              utl::warn FLW 194 [format "%s: %+.1f ps from the port registers' mean, no leaf net within %.0f um reaches it nearer" \
                $pin $off $::env(ECO_MOVE_DISTANCE)]
              continue
            }
            set cell [get_full_name [get_cells -of_objects [get_pins $pin]]]
            set old_leaf [get_full_name [get_nets -of_objects [get_pins $pin]]]
            move_pin $pin $leaf
            if {[input_setup_slack $cell] < $setup_margin} {
              utl::warn FLW 201 [format "%s: %+.1f ps from the mean; on %s its inputs would keep %.1f ps of setup, so it stays" \
                $pin $off $leaf [input_setup_slack $cell]]
              move_pin $pin $old_leaf
              continue
            }
            lappend edits [list move $pin $leaf]
            utl::info FLW 195 [format "%s: %+.1f ps from the mean, moved to %s, now %+.1f ps" \
              $pin $off $leaf [expr {[arrival $pin] - $mean}]]
            incr changed
          } elseif {$off < -$skew_target} {
            set cell [get_full_name [get_cells -of_objects [get_pins $pin]]]
            set count 0
            while {[arrival $pin] - $mean < -$skew_target / 2.0 && $count < $chain} {
              add_delay_cell $pin
              incr count
              if {[launch_slack $cell] < $setup_margin} {
                remove_buffer_cell [[delay_cell_of $pin] getName]
                incr count -1
                break
              }
            }
            dict incr delays $pin $count
            utl::info FLW 196 [format "%s: %+.1f ps from the mean, %d delay cells, now %+.1f ps" \
              $pin $off $count [expr {[arrival $pin] - $mean}]]
            incr changed
          }
        }
        if {!$changed} break
      }
    }

    # Setup misses at registers, worst first. The endpoints are listed
    # before any edit, which leaves the paths found invalid. Scan inputs
    # are left out: the session leaves the scan enable free, and shift mode
    # times them at the scan clock.
    set misses {}
    set advances {}
    foreach path [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 \
                    -slack_max $::env(ECO_CLOCK_SELECT)] {
      set pin [get_property $path endpoint]
      lappend misses [list [get_full_name $pin] [get_property $pin is_port] [get_property $path slack]]
    }
    foreach miss $misses {
      lassign $miss endpoint is_port slack
      set cell [string range $endpoint 0 [expr {[string last / $endpoint] - 1}]]
      if {[file tail $endpoint] in {SI SE}} {
        utl::info FLW 197 [format "%s: setup slack %.1f ps, a scan input" $endpoint $slack]
        continue
      }
      if {$is_port || ![dict exists $registers $cell]} {
        lappend advances $endpoint
        continue
      }
      lassign [dict get $registers $cell] pin_name clock
      set before [get_property [get_pins $endpoint] slack_max]
      set count 0
      set stop ""
      while {[get_property [get_pins $endpoint] slack_max] < $setup_margin && $count < $chain} {
        add_delay_cell $pin_name
        incr count
        if {[launch_slack $cell] < $setup_margin} {
          set stop "launched paths"
        } elseif {[arrival $pin_name] > [dict get $latest $clock]} {
          set stop "latest register"
        } elseif {[dict exists $port_pin $pin_name]} {
          if {[arrival $pin_name] - [budget_mean $clock] > $skew_target} {
            set stop "port window"
          }
        }
        if {$stop ne ""} {
          remove_buffer_cell [[delay_cell_of $pin_name] getName]
          incr count -1
          break
        }
      }
      if {$count} {
        dict incr delays $pin_name $count
      }
      utl::info FLW 198 [format "%s: setup slack %.1f ps, %d delay cells, now %.1f ps%s" \
        $endpoint $before $count [get_property [get_pins $endpoint] slack_max] \
        [expr {$stop eq "" ? "" : ", bound by the $stop"}]]
      if {[get_property [get_pins $endpoint] slack_max] < 0} {
        lappend advances $endpoint
      }
    }

    # Launch registers last, since the timer's worst slack read stale after
    # these moves, where a new session found every endpoint met
    foreach endpoint $advances {
      lappend edits {*}[advance_launch $endpoint $registers $port_pin]
    }
    dict for {pin count} $delays {
      if {$count > 0} {
        lappend edits [list delay $pin $count]
      }
    }
    report_port_skew $ports "after the clock edits"
    report_worst_slack -max -digits 1
    report_tns -digits 1
    write_edits $::env(ECO_OUT) $edits
  }
  check {
    read_spef $::env(ECO_SPEF)
    apply_edits $::env(ECO_APPLY)
    set registers [register_pins]
    set kept {}
    foreach file $::env(ECO_APPLY) {
      foreach edit [read_edits $file] {
        lassign $edit kind pin_name count
        if {$kind eq "delay"} {
          set cell [get_full_name [get_cells -of_objects [get_pins $pin_name]]]
          set before [input_hold_slack $cell]
          while {$count > 0 && [input_hold_slack $cell] < $hold_guard} {
            remove_buffer_cell [[delay_cell_of $pin_name] getName]
            incr count -1
          }
          if {$count < [lindex $edit 2]} {
            utl::warn FLW 199 [format "%s: %d of %d delay cells stand, hold slack %.1f ps" \
              $pin_name $count [lindex $edit 2] [input_hold_slack $cell]]
          }
          if {$count} {
            lappend kept [list delay $pin_name $count]
          }
        } else {
          set cell [get_full_name [get_cells -of_objects [get_pins $pin_name]]]
          utl::info FLW 204 [format "%s on %s: hold slack %.1f ps at the paths it launches, %.1f ps at its inputs" \
            $pin_name $count [pin_slack $cell output min] [input_hold_slack $cell]]
          lappend kept $edit
        }
      }
    }
    report_port_skew [port_registers $registers] "with the clock edits"
    report_worst_slack -min -digits 1
    write_edits $::env(ECO_OUT) $kept
  }
  place {
    place_edits {apply_edits $::env(ECO_APPLY)}
  }
  report {
    read_spef $::env(ECO_SPEF)
    report_port_skew [port_registers [register_pins]] "routed clock edits"
    report_worst_slack -max -digits 1
    report_worst_slack -min -digits 1
  }
  default {
    utl::error FLW 200 "unknown ECO_STEP '$step'"
  }
}
