# ============================================================================
# flat_timing.tcl
# Flat setup and hold of both levels, one mode and corner
# ============================================================================

source $::env(CHECK_SCRIPTS)/load_design.tcl

set table [open $::env(CHECK_TABLE) w]

# Inside each partition clk_rx and clk_core meet only at the FIFO and its
# synchronizers, which the partition's constraints bound by a maximum delay
# with no hold check. At the top a port's clk_feN is its partition's
# clk_rx, and only the partition has paths between it and clk_core.
if {[llength [get_clocks -quiet clk_core]]} {
  foreach clock [get_clocks -quiet clk_fe*] {
    set_max_delay 1000 -ignore_clock_latency -from $clock -to [get_clocks clk_core]
    set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk_core] -to $clock
    set_false_path -hold -from $clock -to [get_clocks clk_core]
    set_false_path -hold -from [get_clocks clk_core] -to $clock
  }
}

proc clock_of {end} {
  set clock [$end target_clk]
  if {$clock eq "NULL" || $clock eq ""} {
    return unclocked
  }
  return [get_name $clock]
}

# ============================================================================
# Worst and total slack per capture clock
# ============================================================================

foreach clock [all_clocks] {
  puts $table [join [list clock [get_name $clock]] \t]
}

foreach {check label} {max setup min hold} {
  foreach end [find_timing_paths -path_delay $check -group_path_count 1 -endpoint_path_count 1] {
    puts $table [join [list worst $label [clock_of $end] [expr {[$end slack] * 1e12}] [get_full_name [$end pin]]] \t]
  }
  foreach end [find_timing_paths -path_delay $check -group_path_count 10000000 -endpoint_path_count 1 -slack_max 0] {
    puts $table [join [list failing $label [clock_of $end] [expr {[$end slack] * 1e12}] [get_full_name [$end pin]]] \t]
  }
}

puts $table end
close $table
