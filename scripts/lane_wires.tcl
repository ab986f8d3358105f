# ============================================================================
# lane_wires.tcl
# Top wires from each port's pins to its partition, one corner
# ============================================================================

source $::env(CHECK_SCRIPTS)/load_design.tcl

set table [open $::env(CHECK_TABLE) w]

# ============================================================================
# Forwarded clock and lanes
# ============================================================================

# Delays are taken from the top pin to the partition pin, without the
# outside delay, for the late and the early case
foreach port {0 1 2 3 4 5 6 7} {
  set clock_pin [get_pins u_port$port/rx_clk]
  puts $table [join [list clock $port \
    [get_property $clock_pin arrival_max_rise] \
    [get_property $clock_pin arrival_min_rise]] \t]
  foreach lane [get_ports "fe${port}_data\[*\] fe${port}_frame"] {
    set inner [string map [list fe${port}_data rx_data fe${port}_frame rx_frame] [get_full_name $lane]]
    set target [get_pins u_port$port/$inner]
    foreach check {max min} {
      set ends [find_timing_paths -from $lane -to $target -path_delay $check -unconstrained \
        -group_path_count 1 -endpoint_path_count 1]
      foreach end $ends {
        set points [get_property $end points]
        set delay [expr {[get_property [lindex $points end] arrival] - [get_property [lindex $points 0] arrival]}]
        puts $table [join [list lane $port [get_full_name $lane] $check $delay] \t]
      }
    }
  }
}

puts $table end
close $table
