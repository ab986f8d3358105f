# ============================================================================
# eco_vt.tcl
# One corner of the top's threshold-voltage ECO, in a session of its own
# ============================================================================

# Run by the final stage's hook (final_eco.tcl) with CORNERS set to one
# corner, since with both corners loaded the divided clk_cfg gets the slow
# corner's latency up to its divider at the fast corner too, and the routed
# top then read -62.9 ps of hold where the fast corner alone reads -6.5 ps
# (run record "Top final stage and first sign-off", section 1).
#
# Every change is a swap between the R, L and SL flavours of one cell. The
# kit's three flavours of each cell have the same size, pins and metal and
# differ only in their threshold-voltage layers, so a swap needs no routing.
#
# ECO_STEP selects the step and ECO_MODE the mode, whose sign-off SDC is
# read as it stands, but for scan_en in the shift mode: it is left free,
# since OpenSTA passes no edge through a clock gate whose SE is held at 1.
#   extract the routed wires with the kit's rules, into ECO_OUT
#   setup   slow corner, functional mode: repair_timing with flavour swaps
#           only, to the setup margin
#   hold    endpoints below the hold margin get slower flavours on their
#           worst path, from the endpoint backwards and the launching
#           register last
#   guard   slow corner, functional mode: the hold swaps are applied one by
#           one, and each that leaves its cell's setup slack below the
#           guard is undone
# ECO_APPLY lists the swap files of the earlier steps, applied first, and
# ECO_OUT names the swap file that the step writes.

set eco_db $::env(RESULTS_DIR)/6_1_fill.odb
source [file join [file dirname [info script]] eco_session.tcl]
set dir $::env(ECO_DIR)

# The wires are extracted in a session that writes no database, since
# extract_parasitics drops the router's patches from the wires it reads
if {$step eq "extract"} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(ECO_OUT)
  exit
}

# The database callbacks of the global router need its state before a
# master is swapped
global_route -start_incremental

# Flavour of a master and its name in another flavour
proc vt_of {master} {
  if {[regexp {^(.*_ASAP7_75t_)(R|L|SL)$} $master -> base vt]} {
    return [list $base $vt]
  }
  return {}
}

proc swap_to {inst master_name} {
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    utl::error FLW 111 "no master $master_name for [$inst getName]"
  }
  $inst swapMaster $master
}

# A swap file holds one line 'instance master' a swap
proc read_swaps {file} {
  set swaps {}
  set in [open $file]
  while {[gets $in line] >= 0} {
    if {[string trim $line] eq ""} continue
    if {[llength $line] != 2} {
      utl::error FLW 112 "$file: unparsed line '$line'"
    }
    lappend swaps $line
  }
  close $in
  return $swaps
}

proc write_swaps {file swaps} {
  set out [open $file w]
  foreach swap $swaps {
    puts $out $swap
  }
  close $out
}

proc apply_swaps {swaps} {
  set block [ord::get_db_block]
  foreach swap $swaps {
    lassign $swap name master
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      utl::error FLW 113 "swap of unknown instance $name"
    }
    swap_to $inst $master
  }
}

foreach file $::env(ECO_APPLY) {
  apply_swaps [read_swaps $file]
}
read_spef $dir/extracted.spef

proc report_slack {label} {
  utl::info FLW 114 "$label, $::env(ECO_MODE) mode, corner $::env(CORNERS):"
  report_worst_slack -min -digits 1
  report_worst_slack -max -digits 1
  report_tns -digits 1
}

# Masters of every instance, to tell the swaps of this step
proc masters {} {
  set found [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set found [$inst getName] [[$inst getMaster] getName]
  }
  return $found
}

# Worst setup slack at an instance's outputs
proc output_setup_slack {name} {
  set worst ""
  set pins [[sta::find_instance $name] pin_iterator]
  while {[$pins has_next]} {
    set pin [$pins next]
    if {![$pin is_driver]} continue
    set slack [get_property $pin slack_max]
    if {$slack eq "" || $slack eq "INF" || $slack > 1e9} continue
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  $pins finish
  return $worst
}

set margin_setup $::env(ECO_SETUP_MARGIN)
set margin_hold $::env(ECO_HOLD_MARGIN)
set guard $::env(ECO_SETUP_GUARD)

switch $step {
  setup {
    report_slack "before the setup swaps"
    set before [masters]
    repair_timing -setup -sequence vt_swap -setup_margin $margin_setup \
      -skip_last_gasp -skip_pin_swap -skip_gate_cloning -skip_buffering \
      -skip_buffer_removal -skip_size_down

    # Only flavour swaps stand; any other change of master is undone
    set swaps {}
    foreach inst [$block getInsts] {
      set name [$inst getName]
      if {![dict exists $before $name]} {
        utl::error FLW 115 "repair_timing added $name, which a routed database cannot take"
      }
      set old [dict get $before $name]
      set new [[$inst getMaster] getName]
      if {$old eq $new} continue
      if {[lindex [vt_of $old] 0] ne [lindex [vt_of $new] 0] || [vt_of $new] eq ""} {
        utl::warn FLW 116 "$name: $old to $new is no flavour swap, undone"
        swap_to $inst $old
        continue
      }
      lappend swaps [list $name $new]
    }
    report_slack "after [llength $swaps] setup swaps"
    write_swaps $::env(ECO_OUT) $swaps
  }
  hold {
    report_slack "before the hold swaps"
    set endpoints {}
    foreach path [find_timing_paths -path_delay min -group_path_count 1000 -endpoint_path_count 1 -slack_max $margin_hold] {
      lappend endpoints [get_property $path endpoint]
    }
    set held [dict create]
    foreach pin $endpoints {
      set path [lindex [find_timing_paths -path_delay min -to $pin] 0]
      set slack [get_property $path slack]

      # Data-path cells from the endpoint backwards, then the launching
      # register, whose slower flavour has a slower clock-to-output; the
      # endpoint's own cell is left out, as are ports and blocks
      set points [get_property $path points]
      set ends {}
      foreach point [list [lindex $points 0] [lindex $points end]] {
        set ppin [get_property $point pin]
        if {[get_property $ppin is_port]} {
          lappend ends NULL
        } else {
          lappend ends [sta::sta_to_db_inst [$ppin instance]]
        }
      }
      lassign $ends launch capture
      set cells {}
      foreach point [lreverse $points] {
        set ppin [get_property $point pin]
        if {[get_property $ppin is_port]} continue
        set inst [sta::sta_to_db_inst [$ppin instance]]
        if {$inst eq "NULL" || [$inst isBlock] || $inst in $ends || $inst in $cells} continue
        lappend cells $inst
      }
      if {$launch ne "NULL" && ![$launch isBlock] && $launch ne $capture} {
        lappend cells $launch
      }

      # Each swap goes one flavour slower: SL to L, L to R
      set count 0
      foreach inst $cells {
        while {$slack < $margin_hold} {
          set flavour [vt_of [[$inst getMaster] getName]]
          if {$flavour eq ""} break
          lassign $flavour base vt
          set next [dict get {SL L L R R ""} $vt]
          if {$next eq ""} break
          swap_to $inst $base$next
          dict set held [$inst getName] $base$next
          incr count
          set slack [get_property [lindex [find_timing_paths -path_delay min -to $pin] 0] slack]
        }
        if {$slack >= $margin_hold} break
      }
      utl::info FLW 117 [format "%s, %d swaps, hold slack now %.1f ps" [get_full_name $pin] $count $slack]
    }
    set swaps {}
    dict for {name master} $held {
      lappend swaps [list $name $master]
    }
    report_slack "after [llength $swaps] hold swaps"
    write_swaps $::env(ECO_OUT) $swaps
  }
  guard {
    # The setup swaps are in; each hold swap that leaves its cell's
    # outputs below the setup guard is undone
    set standing {}
    foreach file $::env(ECO_HOLD_SWAPS) {
      foreach swap [read_swaps $file] {
        lassign $swap name master
        set inst [$block findInst $name]
        set old [[$inst getMaster] getName]
        swap_to $inst $master
        set slack [output_setup_slack $name]
        if {$slack ne "" && $slack < $guard} {
          utl::warn FLW 118 [format "%s: %s undone, its setup slack would be %.1f ps" $name $master $slack]
          swap_to $inst $old
          continue
        }
        lappend standing $swap
      }
    }
    report_slack "with [llength $standing] hold swaps"
    write_swaps $::env(ECO_OUT) $standing
  }
  default {
    utl::error FLW 119 "unknown ECO_STEP '$step'"
  }
}
