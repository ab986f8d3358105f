# ============================================================================
# clock_arrivals.tcl
# Core clock arrivals of one level at one corner
# ============================================================================

# Run by clock_window.tcl, one corner a session (ECO_STEP top or partition).
# The top is timed on its global route. The partition is timed on its own
# routed database and extraction, register by register, as the hierarchy
# clock check counts it.
if {$::env(ECO_STEP) eq "partition"} {
  source $::env(SCRIPTS_DIR)/load.tcl
  source $::env(SCRIPTS_DIR)/read_liberty.tcl
  read_db $::env(ECO_DB)
  read_spef $::env(ECO_SPEF)
  set ::clock_tree_built 1
  read_sdc $::env(PROJECT_DIR)/constraints/fhc_port/func.sdc
  set_propagated_clock [all_clocks]
  set block [ord::get_db_block]
} else {
  set eco_db $::env(ECO_DB)
  source [file join [file dirname [info script]] eco_session.tcl]
  if {![grt::have_routes]} {
    utl::error FLW 180 "$eco_db has no global route"
  }
  estimate_parasitics -global_routing
}
set out [open $::env(ECO_OUT) w]

# ============================================================================
# Register clock pins
# ============================================================================

# Latency from the edge that the register samples on, late and early
foreach clock [all_clocks] {
  set name [get_name $clock]
  foreach edge {rise fall} {
    set time [sta::time_sta_ui [$clock time $edge]]
    foreach pin [all_registers -${edge}_clock $clock -clock_pins] {
      set master [[sta::sta_to_db_inst [$pin instance]] getMaster]
      if {[$master isBlock] || [string match ICG* [$master getName]]} {
        continue
      }
      puts $out [join [list sink $name $edge [get_full_name [$pin instance]] \
        [expr {[get_property $pin arrival_max_$edge] - $time}] \
        [expr {[get_property $pin arrival_min_$edge] - $time}]] \t]
    }
  }
}

# ============================================================================
# Top: clock sources, partition pins and tree
# ============================================================================

if {$::env(ECO_STEP) eq "top"} {
  # The registers that make clk_cfg, and those on their clock net, belong
  # to its tree
  set registers {}
  foreach cell [all_registers -cells] {
    dict set registers [get_full_name $cell] 1
  }
  foreach source [get_property [get_clocks clk_cfg] sources] {
    foreach start [get_fanin -to $source -startpoints_only -only_cells -flat] {
      if {![dict exists $registers [get_full_name $start]]} {
        continue
      }
      foreach clock_pin [get_pins -of_objects $start -filter "direction == input"] {
        set net [get_nets -quiet -of_objects $clock_pin]
        if {$net eq "" || ![llength [get_property $clock_pin clocks]]} {
          continue
        }
        foreach load [get_pins -of_objects $net -filter "direction == input"] {
          if {[dict exists $registers [get_full_name [$load instance]]]} {
            puts $out [join [list source [get_full_name [$load instance]]] \t]
          }
        }
      }
    }
  }

  foreach pin [get_pins u_port*/core_clk] {
    puts $out [join [list partition [get_full_name [$pin instance]] \
      [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise]] \t]
  }

  # Every pin on a clock net, with its driver's place. Fall arrivals count
  # from the falling edge.
  set fall_time [sta::time_sta_ui [[get_clocks clk_core] time fall]]
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set name [string map {\\[ [ \\] ]} "[$inst getName]/[[$iterm getMTerm] getName]"]
      set pin [get_pins [string map {[ \\[ ] \\]} $name]]
      puts $out [join [list clock [$net getName] [$inst getName] [[$iterm getMTerm] getName] \
        [[$inst getMaster] getName] [$iterm getIoType] \
        [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise] \
        [expr {[get_property $pin arrival_max_fall] - $fall_time}] \
        [expr {[get_property $pin arrival_min_fall] - $fall_time}]] \t]
    }
  }
}

puts $out end
close $out
