# ============================================================================
# shift.sdc
# Compressor top constraints, scan shift mode
# ============================================================================

# ============================================================================
# Clocks
# ============================================================================

create_clock -name clk_scan -period 10000 [get_ports scan_clk]
set_clock_uncertainty -setup 50 [get_clocks clk_scan]
set_clock_uncertainty -hold  8  [get_clocks clk_scan]

# Scan mode puts scan_clk on every clock root of both levels
set_case_analysis 1 [get_ports scan_mode]
# Scan enable selects the scan inputs of every flip-flop and opens every clock gate
set_case_analysis 1 [get_ports scan_en]

# Each partition clocks its rx flip-flops from scan_clk through its own
# clock mux in shift mode, so the forwarded clocks are unused and held low
set_case_analysis 0 [get_ports {fe*_clk}]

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
# Scan and data pins (clk_scan)
# ============================================================================

# Scan wires reach the far partition, whose own budget assumes 3 ns outside,
# so the top's pins get 2 ns
set scan_outside [at_mean_arrival clk_scan]
set shift_inputs [get_ports {fe*_data[*] fe*_frame m_axis_tready s_axil_* sym_strobe scan_in[*]} -filter "direction == input"]
set shift_outputs [all_outputs]
set_input_delay  {*}$scan_outside -max 2000 $shift_inputs
set_input_delay  {*}$scan_outside -min 0    $shift_inputs
set_output_delay {*}$scan_outside -max 2000 $shift_outputs
set_output_delay {*}$scan_outside -min 0    $shift_outputs

# ============================================================================
# Resets
# ============================================================================

set async_resets [get_ports {rst_core_n rst_cfg_n fe*_rst_n}]
# The resets are asynchronous and reach only reset synchronizers
set_max_delay 1000 -ignore_clock_latency -from $async_resets
# The synchronizers take a reset at any time, so it has no hold check
set_false_path -hold -from $async_resets
