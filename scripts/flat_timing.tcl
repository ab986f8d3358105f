# ============================================================================
# flat_timing.tcl
# Flat setup and hold of both levels, one mode and corner
# ============================================================================

source $::env(CHECK_SCRIPTS)/load_design.tcl

set table [open $::env(CHECK_TABLE) w]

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
    puts $table [join [list failing $label [clock_of $end] [expr {[$end slack] * 1e12}]] \t]
  }
}

puts $table end
close $table
