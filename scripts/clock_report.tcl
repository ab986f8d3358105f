# ============================================================================
# clock_report.tcl
# Clock arrival at every register and macro clock pin, one corner
# ============================================================================

source $::env(CHECK_SCRIPTS)/load_design.tcl

set table [open $::env(CHECK_TABLE) w]

# ============================================================================
# Register clock pins
# ============================================================================

# Latency is the pin's arrival less the time of the clock edge that the
# register samples on, late and early
foreach clock [all_clocks] {
  set name [get_name $clock]
  foreach edge {rise fall} {
    set time [sta::time_sta_ui [$clock time $edge]]
    foreach pin [all_registers -${edge}_clock $clock -clock_pins] {
      set master [[sta::sta_to_db_inst [$pin instance]] getMaster]
      set kind [expr {[$master isBlock] ? "macro" : "cell"}]
      puts $table [join [list sink $name $edge [get_full_name $pin] [$master getName] $kind \
        [expr {[get_property $pin arrival_max_$edge] - $time}] \
        [expr {[get_property $pin arrival_min_$edge] - $time}]] \t]
    }
  }
}

# ============================================================================
# Macro clock pins
# ============================================================================

# SRAM and partition clock pins, at the rising edge
foreach instance [get_cells *] {
  set master [[sta::sta_to_db_inst $instance] getMaster]
  if {![$master isBlock]} {
    continue
  }
  foreach pin [get_pins -of_objects $instance -filter "direction == input"] {
    set clocks [get_property $pin clocks]
    if {[llength $clocks] == 1} {
      set time [sta::time_sta_ui [[lindex $clocks 0] time rise]]
      puts $table [join [list pin [get_name [lindex $clocks 0]] rise [get_full_name $pin] [$master getName] macro \
        [expr {[get_property $pin arrival_max_rise] - $time}] \
        [expr {[get_property $pin arrival_min_rise] - $time}]] \t]
    }
  }
}

# ============================================================================
# Clock sources
# ============================================================================

# Registers that make a generated clock, such as the clk_cfg divider, are
# part of that clock's tree rather than its sinks
set registers {}
foreach cell [all_registers -cells] {
  dict set registers [get_full_name $cell] 1
}
foreach clock [all_clocks] {
  if {![get_property $clock is_generated]} {
    continue
  }
  foreach source [get_property $clock sources] {
    foreach start [get_fanin -to $source -startpoints_only -only_cells -flat] {
      if {![dict exists $registers [get_full_name $start]]} {
        continue
      }
      # Registers on the same clock net, such as a lockup latch after the
      # divider, go with it
      foreach clock_pin [get_pins -of_objects $start -filter "direction == input"] {
        set net [get_nets -quiet -of_objects $clock_pin]
        if {$net eq "" || ![llength [get_property $clock_pin clocks]]} {
          continue
        }
        foreach load [get_pins -of_objects $net -filter "direction == input"] {
          set cell [get_full_name [$load instance]]
          if {[dict exists $registers $cell]} {
            puts $table [join [list source [get_name $clock] $cell] \t]
          }
        }
      }
    }
  }
}

# ============================================================================
# Clock gate enables
# ============================================================================

# The registers that drive a root clock gate's enable are clocked from an
# ungated branch, and are listed so that their arrival can be seen
foreach gate [get_cells -filter "ref_name =~ ICG*" *] {
  set enable [get_pins [string map {[ \\[ ] \\]} [get_full_name $gate]]/ENA]
  foreach start [get_fanin -to $enable -startpoints_only -only_cells -flat] {
    puts $table [join [list enable [get_full_name $gate] [get_full_name $start]] \t]
  }
}

# ============================================================================
# Lane capture registers
# ============================================================================

if {[llength [get_ports -quiet rx_frame]]} {
  foreach pin [get_fanout -from [get_ports {rx_data[*] rx_frame}] -endpoints_only -flat] {
    puts $table [join [list capture [get_full_name [$pin instance]]] \t]
  }
}

puts $table end
close $table
