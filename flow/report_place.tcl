# ============================================================================
# report_place.tcl
# Slack per clock at the slow corner after placement
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/3_place.odb
read_sdc $::env(PROJECT_DIR)/constraints/$::env(DESIGN_NAME)/func.sdc
source $::env(SET_RC_TCL)
estimate_parasitics -placement

# ============================================================================
# Setup and hold by clock
# ============================================================================

set report [open $::env(REPORTS_DIR)/place_slack.txt w]
puts $report [format "%-12s %-5s %10s %12s %10s" clock check wns_ps tns_ps endpoints]
foreach clock [all_clocks] {
  set name [get_name $clock]
  foreach {check scene} {max slow min fast} {
    set worst ""
    set total 0.0
    set failing 0
    foreach path [find_timing_paths -path_group $name -path_delay $check -scenes $scene \
        -group_path_count 100000 -endpoint_path_count 1 -slack_max 1e6] {
      set slack [get_property $path slack]
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
      }
      if {$slack < 0} {
        set total [expr {$total + $slack}]
        incr failing
      }
    }
    set label [expr {$check eq "max" ? "setup" : "hold"}]
    if {$worst eq ""} {
      puts $report [format "%-12s %-5s %10s %12s %10s" $name $label - - 0]
    } else {
      puts $report [format "%-12s %-5s %10.1f %12.1f %10d" $name $label $worst $total $failing]
    }
  }
}
close $report
puts [exec cat $::env(REPORTS_DIR)/place_slack.txt]

report_checks -path_delay max -scenes slow -group_path_count 5 -format end
report_checks -path_delay max -scenes slow -fields {fanout capacitance slew} > $::env(REPORTS_DIR)/place_worst_path.txt
check_setup -verbose
report_design_area
