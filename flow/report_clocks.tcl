# ============================================================================
# report_clocks.tcl
# Clock insertion, skew and lane capture at one corner
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl

# The routed partition with its extracted parasitics, or another database
# with estimated wires
if {[info exists ::env(REPORT_DB)] && $::env(REPORT_DB) ne ""} {
  set stage [file tail $::env(REPORT_DB)]
  read_db $::env(REPORT_DB)
} else {
  set stage 6_final
  read_db $::env(RESULTS_DIR)/6_final.odb
}
set ::clock_tree_built 1
read_sdc $::env(PROJECT_DIR)/constraints/$::env(DESIGN_NAME)/func.sdc
source $::env(SET_RC_TCL)
if {$stage eq "6_final"} {
  read_spef $::env(RESULTS_DIR)/6_final.spef
} else {
  estimate_parasitics -placement
}
set corner $::env(CORNERS)

# ============================================================================
# Limits
# ============================================================================

# Clock limits of the partition in ps, from the specification
set limits [dict create \
  core_insertion 350 \
  core_skew      80 \
  lane_insertion 200 \
  lane_spread    40 \
  lane_slack     50]
if {[info exists ::env(CLOCK_LIMITS)]} {
  source $::env(CLOCK_LIMITS)
}

set misses {}
proc judge {name value limit above} {
  global misses
  if {$above ? $value > $limit : $value < $limit} {
    lappend misses [format "%s %.1f ps against %s" $name $value $limit]
    return MISS
  }
  return met
}

# ============================================================================
# Register clock arrivals
# ============================================================================

# A falling-edge register is counted from the falling edge of its clock
set falling {}
foreach clock [all_clocks] {
  foreach cell [all_registers -cells -fall_clock $clock] {
    dict set falling [get_full_name $cell] 1
  }
}

proc clock_arrival {pin clock} {
  global falling
  if {[dict exists $falling [get_full_name [get_cells -of_objects $pin]]]} {
    return [expr {[get_property $pin arrival_max_fall] - [get_property $clock period] / 2.0}]
  }
  return [get_property $pin arrival_max_rise]
}

proc arrivals {clock} {
  set values {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    set value [clock_arrival $pin $clock]
    if {$value ne "" && $value > -1e9 && $value < 1e9} {
      lappend values $value
    }
  }
  return $values
}

set report [open $::env(REPORTS_DIR)/clocks_$corner.txt w]
puts $report "Clock arrivals at the registers, $stage, corner $corner (ps)"
puts $report [format "%-10s %9s %9s %9s %9s %9s" clock registers min mean max skew]
set core_values [arrivals [get_clocks clk_core]]
set rx_values [arrivals [get_clocks clk_rx]]
foreach {name values} [list clk_core $core_values clk_rx $rx_values] {
  if {![llength $values]} {
    utl::error FLW 70 "no register of $name has a clock arrival"
  }
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  puts $report [format "%-10s %9d %9.1f %9.1f %9.1f %9.1f" $name [llength $values] $low $mean $high [expr {$high - $low}]]
  dict set figures $name [list $low $mean $high]
}

# ============================================================================
# Lane capture
# ============================================================================

# Clock-minus-data is the capture flop's clock arrival less the data's
# delay from the pin, for each lane and edge
puts $report ""
puts $report [format "%-12s %-5s %9s %9s %11s %9s %9s" lane edge clock data clock-data setup hold]
set lane_clock {}
set lane_offsets {}
set lane_slacks {}
set lane_row {}
set clock_pins {}
foreach pin [all_registers -clock [get_clocks clk_rx] -clock_pins] {
  dict set clock_pins [get_full_name [get_cells -of_objects $pin]] $pin
}
set lane_ports [lmap port [get_ports {rx_data[*] rx_frame}] {get_full_name $port}]

# Path ends are read out before any other timing query, which would
# invalidate them
set lane_paths {}
foreach port [lsort -dictionary $lane_ports] {
  foreach check {max min} {
    foreach path [find_timing_paths -from [get_ports $port] -path_delay $check -group_path_count 10 -endpoint_path_count 1] {
      set points [get_property $path points]
      set data [expr {[get_property [lindex $points end] arrival] - [get_property [lindex $points 0] arrival]}]
      set flop [get_full_name [get_cells -of_objects [get_property $path endpoint]]]
      lappend lane_paths [list $port $check $flop $data [get_property $path slack]]
    }
  }
}

foreach entry $lane_paths {
  lassign $entry port check flop data slack
  if {![dict exists $clock_pins $flop]} {
    continue
  }
  set edge [expr {[dict exists $falling $flop] ? "fall" : "rise"}]
  set key "$port $edge"
  set kind [expr {$check eq "max" ? "setup" : "hold"}]
  if {[dict exists $lane_row $key $kind] && [dict get $lane_row $key $kind] <= $slack} {
    continue
  }
  dict set lane_row $key clock [clock_arrival [dict get $clock_pins $flop] [get_clocks clk_rx]]
  dict set lane_row $key data_$check $data
  dict set lane_row $key $kind $slack
}
dict for {key row} $lane_row {
  lassign $key port edge
  if {![dict exists $row setup] || ![dict exists $row hold]} {
    utl::error FLW 73 "lane $port, $edge edge, has no timed capture path"
  }
  set clock [dict get $row clock]
  set data [dict get $row data_max]
  set setup [dict get $row setup]
  set hold [dict get $row hold]
  lappend lane_clock $clock
  lappend lane_offsets [expr {$clock - $data}]
  lappend lane_slacks $setup $hold
  puts $report [format "%-12s %-5s %9.1f %9.1f %11.1f %9.1f %9.1f" $port $edge $clock $data [expr {$clock - $data}] $setup $hold]
}
if {[llength $lane_offsets] != 34} {
  utl::error FLW 71 "[llength $lane_offsets] lane captures found, expected 34"
}

# ============================================================================
# Verdict
# ============================================================================

lassign [dict get $figures clk_core] core_low core_mean core_high
set lane_spread [expr {[tcl::mathfunc::max {*}$lane_offsets] - [tcl::mathfunc::min {*}$lane_offsets]}]
puts $report ""
puts $report [format "%-34s %9s %9s %7s" item value limit verdict]
foreach {name value limit above} [list \
    "core insertion" $core_high [dict get $limits core_insertion] 1 \
    "core skew" [expr {$core_high - $core_low}] [dict get $limits core_skew] 1 \
    "lane clock insertion" [tcl::mathfunc::max {*}$lane_clock] [dict get $limits lane_insertion] 1 \
    "lane clock-minus-data spread" $lane_spread [dict get $limits lane_spread] 1 \
    "lane setup and hold slack" [tcl::mathfunc::min {*}$lane_slacks] [dict get $limits lane_slack] 0] {
  puts $report [format "%-34s %9.1f %9s %7s" $name $value $limit [judge $name $value $limit $above]]
}
close $report
puts [exec cat $::env(REPORTS_DIR)/clocks_$corner.txt]

if {[llength $misses]} {
  utl::error FLW 72 "clock targets missed at $corner: [join $misses {, }]"
}
