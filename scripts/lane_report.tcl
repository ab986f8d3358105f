# ============================================================================
# lane_report.tcl
# Capture paths of every lane of the partition, one corner
# ============================================================================

source $::env(CHECK_SCRIPTS)/load_design.tcl

set table [open $::env(CHECK_TABLE) w]
set lanes [get_ports {rx_data[*] rx_frame}]
puts $table "lanes\t[llength $lanes]"

# ============================================================================
# Capture paths
# ============================================================================

# Each lane pin feeds one rising-edge and one falling-edge capture register.
# The worst path into each gives its slack, its clock latency, the data
# delay from the pin to the register and the data's arrival at the pin.
foreach lane $lanes {
  set name [get_full_name $lane]
  foreach check {max min} {
    set ends [find_timing_paths -from $lane -path_delay $check -group_path_count 1000 -endpoint_path_count 1]
    foreach end $ends {
      set points [get_property $end points]
      set pin_arrival [get_property [lindex $points 0] arrival]
      set data_delay [expr {[get_property [lindex $points end] arrival] - $pin_arrival}]
      set edge [expr {[[$end target_clk_edge] transition] eq "^" ? "rise" : "fall"}]
      puts $table [join [list path $name $check $edge [get_full_name [$end pin]] \
        [expr {[$end slack] * 1e12}] [expr {[$end target_clk_delay] * 1e12}] $data_delay $pin_arrival] \t]
    }
  }
}

puts $table end
close $table
