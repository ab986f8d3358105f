# ============================================================================
# cts_scan.tcl
# Port buffers and shift-mode hold repair after the tree
# ============================================================================

# Procedures for the levels' POST_CTS_TCL hooks. ORFS sources a hook inside
# a procedure, so the ones shared between hooks are global.

# ============================================================================
# Port buffers
# ============================================================================

# Every port that switches needs a buffer between its pin and the logic.
# buffer_ports at placement leaves out the ports under case analysis and the
# nets that the scan hooks join to their ports after it. Each port whose net
# still reaches logic other than a single buffer gets one here, beside its
# pin. Clock ports feed their root muxes directly and are left out.
proc ::buffer_bare_ports {block master_name skip_ports} {
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    utl::error FLW 80 "no buffer cell $master_name"
  }
  set added {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set net [$bterm getNet]
    if {$name in $skip_ports || $net eq "NULL" || [$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    set iterms [$net getITerms]
    if {![llength $iterms] || [llength [$net getBTerms]] != 1} {
      continue
    }
    set io [$bterm getIoType]
    if {$io eq "INPUT"} {
      if {[llength $iterms] == 1 && [string match BUF* [[[[lindex $iterms 0] getInst] getMaster] getName]]
          && [[lindex $iterms 0] isInputSignal]} {
        continue
      }
    } elseif {$io eq "OUTPUT"} {
      if {[llength $iterms] == 1 && [string match BUF* [[[[lindex $iterms 0] getInst] getMaster] getName]]
          && [[lindex $iterms 0] isOutputSignal]} {
        continue
      }
    } else {
      continue
    }
    set index [llength $added]
    set buffer [odb::dbInst_create $block $master port_buffer_$index]
    set inner [odb::dbNet_create $block port_net_$index]
    foreach iterm $iterms {
      $iterm disconnect
      $iterm connect $inner
    }
    if {$io eq "INPUT"} {
      [$buffer findITerm A] connect $net
      [$buffer findITerm Y] connect $inner
    } else {
      [$buffer findITerm A] connect $inner
      [$buffer findITerm Y] connect $net
    }
    # Beside the pin; detailed placement makes it legal
    set box [$bterm getBBox]
    set core [$block getCoreArea]
    set x [expr {min(max([$box xMin], [$core xMin]), [$core xMax] - [$master getWidth])}]
    set y [expr {min(max([$box yMin], [$core yMin]), [$core yMax] - [$master getHeight])}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    lappend added $name
  }
  utl::info FLW 81 "[llength $added] port buffers added: [join $added {, }]"
  return $added
}

# ============================================================================
# Shift-mode hold
# ============================================================================

# The flow's constraints are the functional mode's, where the chains'
# hops are not timed and the paths between the core and rx trees are
# crossings without a hold check. In shift mode scan_clk drives both trees,
# so those paths get a hold check of their own. The shift mode's clock and
# case analysis are set for one hold repair and taken away again, so that
# the constraints written by the flow stay the functional ones. The
# parasitics are the placement's after the tree and the global route's
# after it. Outputs that shift mode times, if any are named, get their
# hold budget from the same arrival.
proc ::repair_shift_hold {scan_clock_port margin shift_inputs {shift_outputs {}} {parasitics -placement}} {
  # Scan mode puts scan_clk on the roots. Scan enable is left free rather
  # than held at 1: OpenSTA passes no rising edge through an ICG whose SE
  # is held at 1, so every register behind a clock gate was left unclocked
  # in this repair, and a gated weight register's scan input missed hold
  # at sign-off. The flip-flops' scan and data inputs are both timed then.
  set_case_analysis 1 [get_ports scan_mode]
  unset_case_analysis [get_ports scan_en]
  create_clock -name clk_scan_repair -period 10000 [get_ports $scan_clock_port]
  set_clock_uncertainty -hold 8 [get_clocks clk_scan_repair]
  set_propagated_clock [get_clocks clk_scan_repair]
  estimate_parasitics $parasitics

  # The inputs that shift mode times get their hold budget on the scan
  # clock, counted from its register arrival as in the shift mode's own
  # constraints. There the budget's reference pin gives a hold check its
  # early arrival; here the budget is a plain number, since OpenSTA cannot
  # unset a delay with a reference pin: the mean of the registers' early
  # arrivals at the fastest corner, gated registers included. The
  # midpoint mean of the ungated registers, used before, lay about 16 ps
  # later on the partition.
  set inputs [get_ports $shift_inputs -filter "direction == input"]
  set early {}
  foreach pin [all_registers -clock clk_scan_repair -clock_pins] {
    set master [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getMaster]
    if {[$master isBlock] || [string match ICG* [$master getName]]} {
      continue
    }
    set arrival [get_property $pin arrival_min_rise]
    if {[string is double -strict $arrival] && abs($arrival) < 1e6} {
      lappend early $arrival
    }
  }
  if {![llength $early]} {
    utl::error FLW 84 "no register arrival of the scan clock for the shift-mode hold budget"
  }
  set earliest [expr {[tcl::mathop::+ {*}$early] / [llength $early]}]
  utl::info FLW 85 [format "shift-mode input budgets from the early mean arrival, %.1f ps" $earliest]
  set_input_delay -clock clk_scan_repair -min $earliest -add_delay $inputs
  # An output's budget counts from the port's ideal edge, so the arrival
  # is taken off it: data must leave after the registers' early mean
  set outputs [expr {[llength $shift_outputs] ? [get_ports $shift_outputs -filter "direction == output"] : {}}]
  if {[llength $outputs]} {
    set_output_delay -clock clk_scan_repair -min [expr {-$earliest}] -add_delay $outputs
  }
  utl::info FLW 82 "shift-mode hold before repair:"
  report_worst_slack -min -digits 1
  repair_timing -hold -hold_margin $margin -max_buffer_percent 40
  utl::info FLW 83 "shift-mode hold after repair:"
  report_worst_slack -min -digits 1
  unset_input_delay -clock [get_clocks clk_scan_repair] $inputs
  if {[llength $outputs]} {
    unset_output_delay -clock [get_clocks clk_scan_repair] $outputs
  }
  delete_clock [get_clocks clk_scan_repair]
  set_case_analysis 0 [get_ports {scan_mode scan_en}]
  estimate_parasitics $parasitics
}
