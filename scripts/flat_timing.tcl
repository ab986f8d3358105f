# ============================================================================
# flat_timing.tcl
# Flat setup and hold of both levels, one mode and corner
# ============================================================================

set table [open $::env(CHECK_TABLE) w]

# ============================================================================
# Port budget reference
# ============================================================================

# Sign-off reads the partitions as macros, so the port budgets count from
# the top's registers alone. Flat, the partitions' registers would join the
# mean and could give the reference pin (a register of u_fifo in shift
# mode). The SDC's at_mean_arrival is therefore read as this procedure,
# which measures like it over the registers outside the partitions. A clock
# that clocks no register of the top keeps the flat choice.
proc top_mean_arrival {clock} {
  lassign [::clock_arrival::measure $clock] name pins means
  if {![dict size $means]} {
    return [list -clock $name]
  }
  set top_times {}
  dict for {pin corners} $pins {
    if {[regexp {^u_port[0-9]+/} [sta::get_full_name $pin]]} {
      continue
    }
    dict for {corner time} $corners {
      dict lappend top_times $corner $time
      dict set top_pins $pin 1
    }
  }
  if {![dict size $top_times]} {
    puts $::table [join [list reference $name flat] \t]
    return [at_mean_arrival $clock]
  }
  set top_means [dict map {corner values} $top_times {expr {[tcl::mathop::+ {*}$values] / [llength $values]}}]

  set ranked {}
  foreach pin [dict keys $top_pins] {
    set rising [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
    if {![dict exists $rising $name]} {
      continue
    }
    set off 0
    dict for {corner time} [dict get $rising $name] {
      set off [expr {max($off, abs($time - [dict get $top_means $corner]))}]
    }
    lappend ranked [list $off [sta::get_full_name $pin] $pin]
  }
  if {![llength $ranked]} {
    error "top_mean_arrival: $name reaches every register of the top inverted"
  }
  lassign [lindex [lsort -real -index 0 [lsort -index 1 $ranked]] 0] off label pin
  foreach corner [dict keys $top_means] {
    puts $::table [join [list reference $name $label [expr {[dict get $top_means $corner] * 1e12}] \
      [expr {[dict get $means $corner] * 1e12}] [expr {$off * 1e12}]] \t]
  }
  return [list -clock $name -reference_pin $pin]
}

source $::env(CHECK_SCRIPTS)/load_design.tcl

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

# Scan paths end at a scan input or a scan output port, and partition
# endpoints lie below a partition instance
proc path_class {end} {
  set pin [$end pin]
  set name [get_full_name $pin]
  if {[get_property $pin is_port]} {
    set kind [expr {[string match scan_out* $name] ? "scan" : "data"}]
    return [list $kind top]
  }
  set kind [expr {[get_property $pin lib_pin_name] eq "SI" ? "scan" : "data"}]
  set level [expr {[regexp {^u_port[0-9]+/} $name] ? "partition" : "top"}]
  return [list $kind $level]
}

# ============================================================================
# Registers without a clock
# ============================================================================

# A register that no clock reaches drops out of every check, so each one
# is listed
set unclocked 0
foreach pin [all_registers -clock_pins] {
  set arrival [get_property $pin arrival_max_rise]
  if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
    incr unclocked
    if {$unclocked <= 20} {
      puts $table [join [list unclocked [get_full_name $pin]] \t]
    }
  }
}
puts $table [join [list registers [llength [all_registers -clock_pins]] $unclocked] \t]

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
    puts $table [join [list failing $label [clock_of $end] [expr {[$end slack] * 1e12}] [get_full_name [$end pin]] \
      {*}[path_class $end]] \t]
  }
}

puts $table end
close $table
