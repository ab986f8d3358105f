# ============================================================================
# route_repair.tcl
# Repair of the top after global route
# ============================================================================

# The stock repair after global route is skipped (SKIP_INCREMENTAL_REPAIR)
# and done here instead, with a bound on the wire of one driver and without
# buffer removal. The stock setup repair removed placement buffers that cut
# a long wire in two, and judged the joined wire against the slew limit
# itself on its estimate; no slew repair ran after it. In the flow of commit
# caefaa6 it removed place21750 and place22399, so place21751 and
# place22400 drove 290 um of global route each (0.324 and 0.290 ns at SS),
# which read 0.408 and 0.368 ns once extracted.
#
# The incremental global route can lay a repaired net on M2 (159 of the
# 175 um from wire36742 to place22398, 0.330 ns), so each repair of slew
# runs again on the new routes.

# The bound holds off nets on a partition or SRAM pin or on a port, whose
# budgets come from the partition views and the port constraints: four
# buffers on the 654 um wire from scan_in[29] to u_port6 took its setup
# slack from -35 to -134 ps. The slew repairs after it take every net.
proc repair_wires {label bound} {
  set held {}
  if {$bound} {
    foreach net [[ord::get_db_block] getNets] {
      if {[$net getSigType] ne "SIGNAL" || [$net isDoNotTouch]} continue
      set edge [expr {[llength [$net getBTerms]] > 0}]
      foreach iterm [$net getITerms] {
        if {[[$iterm getInst] isBlock]} {
          set edge 1
          break
        }
      }
      if {$edge} {
        $net setDoNotTouch 1
        lappend held $net
      }
    }
  }
  set bound_args [expr {$bound ? [list -max_wire_length $::env(ROUTE_MAX_WIRE_LENGTH)] : {}}]
  # The scan controls are constant in both modes, and the resizer skips a
  # constant net, so the slew repairs lift their case: the config clock
  # selector's inverter drove 98 um to its mux and read 0.355 ns of slew at
  # SS in the sixth pass's sign-off (run record "Top sixth pass", section 6)
  if {!$bound} {
    unset_case_analysis [get_ports {scan_en scan_mode}]
  }
  estimate_parasitics -global_routing
  repair_design {*}$bound_args -slew_margin $::env(ROUTE_SLEW_MARGIN) \
    -cap_margin $::env(CAP_MARGIN) -verbose
  if {!$bound} {
    set_case_analysis 0 [get_ports {scan_en scan_mode}]
  }
  foreach net $held {
    $net setDoNotTouch 0
  }
  utl::info FLW 95 "$label: [llength $held] nets held from the wire-length bound"
  route_changes $label
}

# The incremental global route sees edits made through ODB, as the
# sessions below return them, only once it is open. A net joined before
# -start_incremental kept its old route and read no wire (EST-0026), so
# such edits are made in the body.
#
# After any pin moved through ODB in the body, even one put back on its own
# net, the next repair_design stopped with EST-0104 (inconsistent
# parasitics state), though estimate_parasitics -global_routing ran before
# it; a placement estimate first clears that state, and the global-route
# estimate after it is the one that the repairs read.
proc route_changes {label {body {}}} {
  global_route -start_incremental
  uplevel 1 $body
  detailed_placement
  global_route -end_incremental \
    -congestion_report_file $::env(REPORTS_DIR)/congestion_$label.rpt
  estimate_parasitics -placement
  estimate_parasitics -global_routing
}

# Core clock window first, so that the repairs see the clocks as they
# will be routed. The tree stage pads every branch to its latest sink on
# placement wires, but on the global route of commit bcd096a the top's
# registers spread from 573 to 696 ps at SS, and the hierarchy's window
# read 123 ps of skew at SS and 106 ps at FF against 100.
source [file join [file dirname [info script]] clock_window.tcl]

# Wire length, slew and capacitance, then setup and hold
repair_wires post_wire_length 1
repair_wires post_repair_design 0
repair_timing_helper -skip_buffer_removal
route_changes post_repair_timing

# Shift-mode hold again on the global route's wires. Repaired only after
# the tree, with placement wires, shift-mode hold read -57.0 ps at FF on
# 434 endpoints at global route, and the final stage's buffers left 6 of
# them at -10.1 ps in sign-off (run record "Top fifth pass", sections 3
# and 6). The hold buffers that no corner and mode needs then come off, as
# after the tree.
source [file join [file dirname [info script]] hold_sessions.tcl]
route_changes post_shift_hold {repair_shift_hold_apart 5_1 global_routing}
route_changes post_hold_trim {trim_hold_buffers 5_1 global_routing}

repair_wires post_repair_timing_slew 0

check_placement -verbose
report_check_types -max_slew -max_capacitance -violators -digits 3
