# ============================================================================
# func.sdc
# Compressor top constraints, functional mode
# ============================================================================

# ============================================================================
# Clocks
# ============================================================================

create_clock -name clk_core -period 1000 [get_ports clk_core]
set_clock_uncertainty -setup 30 [get_clocks clk_core]
set_clock_uncertainty -hold  8  [get_clocks clk_core]

# clk_cfg is defined on the root selector after the divider register, since
# a generated clock on the divider's own output stops the clock tree builder
set cfg_root [get_pins -of_objects [get_cells *u_cfg_clock_mux.u_mux] -filter "direction == output"]
create_generated_clock -name clk_cfg -source [get_ports clk_core] -divide_by 2 $cfg_root
set_clock_uncertainty -setup 50 [get_clocks clk_cfg]
set_clock_uncertainty -hold  8  [get_clocks clk_cfg]

foreach port {0 1 2 3 4 5 6 7} {
  create_clock -name clk_fe$port -period 2500 [get_ports fe${port}_clk]
  set_clock_uncertainty -setup 50 [get_clocks clk_fe$port]
  set_clock_uncertainty -hold  8  [get_clocks clk_fe$port]
}

# Scan mode is off in operation, so every clock root passes its own clock
set_case_analysis 0 [get_ports scan_mode]
# Scan enable is off in operation, so only functional paths are timed here
set_case_analysis 0 [get_ports scan_en]

# ============================================================================
# Derates, drivers and loads
# ============================================================================

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM views are typical only, so their derate is doubled. Their
# setup and hold values are raised too, never lowered.
set sram_cells [get_lib_cells {*/fakeram_256x64 */fakeram_256x128 */fakeregfile_128x64}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late  1.10 -cell_delay -cell_check $sram_cells

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl

# ============================================================================
# Front-end ports (clk_fe0 to clk_fe7, south edge)
# ============================================================================

# Centred DDR, timed at the pins: data is valid 310 ps before and after each
# edge of the 1250 ps bit
foreach port {0 1 2 3 4 5 6 7} {
  set lanes [get_ports "fe${port}_data[*] fe${port}_frame"]
  set_input_delay -clock clk_fe$port -max 940 $lanes
  set_input_delay -clock clk_fe$port -min 310 $lanes
  set_input_delay -clock clk_fe$port -clock_fall -max 940 -add_delay $lanes
  set_input_delay -clock clk_fe$port -clock_fall -min 310 -add_delay $lanes
}

# ============================================================================
# AXI4-Stream master, symbol strobe and config phase (clk_core)
# ============================================================================

set core_outside [at_mean_arrival clk_core]
set_input_delay  {*}$core_outside -max 400 [get_ports m_axis_tready]
set_input_delay  {*}$core_outside -min 0   [get_ports m_axis_tready]
set_output_delay {*}$core_outside -max 400 [get_ports {m_axis_tdata[*] m_axis_tvalid m_axis_tlast m_axis_tdest[*] m_axis_tuser[*]}]
set_output_delay {*}$core_outside -min 0   [get_ports {m_axis_tdata[*] m_axis_tvalid m_axis_tlast m_axis_tdest[*] m_axis_tuser[*]}]

set_input_delay  {*}$core_outside -max 450 [get_ports sym_strobe]
set_input_delay  {*}$core_outside -min 0   [get_ports sym_strobe]

# cfg_phase is sampled by the AXI4-Lite master's logic on clk_core, which
# gets half the cycle
set_output_delay {*}$core_outside -max 500 [get_ports cfg_phase]
set_output_delay {*}$core_outside -min 0   [get_ports cfg_phase]

# ============================================================================
# AXI4-Lite slave and interrupt (clk_cfg)
# ============================================================================

set cfg_outside [at_mean_arrival clk_cfg]
set axil_inputs [get_ports s_axil_* -filter "direction == input"]
set axil_outputs [get_ports {s_axil_* irq} -filter "direction == output"]
set_input_delay  {*}$cfg_outside -max 1000 $axil_inputs
set_input_delay  {*}$cfg_outside -min 0    $axil_inputs
set_output_delay {*}$cfg_outside -max 1000 $axil_outputs
set_output_delay {*}$cfg_outside -min 0    $axil_outputs

# ============================================================================
# Scan pins (clk_core and clk_fe0 to clk_fe7)
# ============================================================================

# Scan data moves only in shift mode. The pins get 100 ps outside, and the
# wire to the far partition takes the 300 ps that the partition leaves for it.
set core_chains {0 1 2 3}
foreach port {0 1 2 3 4 5 6 7} {
  lappend core_chains [expr {4 * $port + 4}] [expr {4 * $port + 5}]
}
set core_scan_inputs [get_ports [concat scan_en [lmap chain $core_chains {format {scan_in[%d]} $chain}]]]
set core_scan_outputs [get_ports [lmap chain $core_chains {format {scan_out[%d]} $chain}]]
set_input_delay  {*}$core_outside -max 100 $core_scan_inputs
set_input_delay  {*}$core_outside -min 0   $core_scan_inputs
set_output_delay {*}$core_outside -max 100 $core_scan_outputs
set_output_delay {*}$core_outside -min 0   $core_scan_outputs

# Chains 2 and 3 of a partition start and end on its rx flops, so its view
# ties their pins to rx_clk. Their top pins are timed on that clock. Timed
# on clk_core, they would be a crossing counted from the top's register
# arrival, which the 1 ns bound cannot hold over the wire to the far
# partitions, although no data crosses there in this mode.
foreach port {0 1 2 3 4 5 6 7} {
  set rx_outside [at_mean_arrival clk_fe$port]
  set rx_chains [list [expr {4 * $port + 6}] [expr {4 * $port + 7}]]
  set rx_scan_inputs [get_ports [lmap chain $rx_chains {format {scan_in[%d]} $chain}]]
  set rx_scan_outputs [get_ports [lmap chain $rx_chains {format {scan_out[%d]} $chain}]]
  set_input_delay  {*}$rx_outside -max 100 $rx_scan_inputs
  set_input_delay  {*}$rx_outside -min 0   $rx_scan_inputs
  set_output_delay {*}$rx_outside -max 100 $rx_scan_outputs
  set_output_delay {*}$rx_outside -min 0   $rx_scan_outputs
}

# ============================================================================
# Resets and crossings
# ============================================================================

set async_resets [get_ports {rst_core_n rst_cfg_n fe*_rst_n}]
# The resets are asynchronous and reach only reset synchronizers, whose
# release is bounded to one core cycle
set_max_delay 1000 -ignore_clock_latency -from $async_resets
# The synchronizers take a reset at any time, so it has no hold check
set_false_path -hold -from $async_resets

# The forwarded clocks meet clk_core only inside the partitions, whose own
# constraints bound those crossings, so the top has no path between them
