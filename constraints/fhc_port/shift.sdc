# ============================================================================
# shift.sdc
# Port partition constraints, scan shift mode
# ============================================================================

# ============================================================================
# Clocks
# ============================================================================

create_clock -name clk_scan -period 10000 [get_ports scan_clk]
set_clock_uncertainty -setup 50 [get_clocks clk_scan]
set_clock_uncertainty -hold  8  [get_clocks clk_scan]

# Scan mode puts scan_clk on both clock roots
set_case_analysis 1 [get_ports scan_mode]
# Scan enable selects the scan inputs of every flip-flop and opens every clock gate
set_case_analysis 1 [get_ports scan_en]

# ============================================================================
# Derates, drivers and loads
# ============================================================================

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl

# ============================================================================
# Scan and data pins (clk_scan)
# ============================================================================

# The top's scan wires cross the die, so they get 3 ns of the 10 ns cycle
set scan_outside [at_mean_arrival clk_scan]
set shift_inputs [get_ports {rx_data[*] rx_frame core_rst_n bc_* scan_in[*]}]
set shift_outputs [all_outputs]
set_input_delay  {*}$scan_outside -max 3000 $shift_inputs
set_input_delay  {*}$scan_outside -min 0    $shift_inputs
set_output_delay {*}$scan_outside -max 3000 $shift_outputs
set_output_delay {*}$scan_outside -min 0    $shift_outputs

# ============================================================================
# Resets
# ============================================================================

# rx_rst_n is asynchronous and reaches only reset synchronizers
set_max_delay 1000 -ignore_clock_latency -from [get_ports rx_rst_n]
# The synchronizers take the reset at any time, so it has no hold check
set_false_path -hold -from [get_ports rx_rst_n]
