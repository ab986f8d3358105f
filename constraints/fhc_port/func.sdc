# ============================================================================
# func.sdc
# Port partition constraints, functional mode
# ============================================================================

# ============================================================================
# Clocks
# ============================================================================

create_clock -name clk_core -period 1000 [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks clk_core]
set_clock_uncertainty -hold  8  [get_clocks clk_core]

create_clock -name clk_rx -period 2500 [get_ports rx_clk]
set_clock_uncertainty -setup 50 [get_clocks clk_rx]
set_clock_uncertainty -hold  8  [get_clocks clk_rx]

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

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl

# ============================================================================
# Port lanes (clk_rx, south edge)
# ============================================================================

# The top keeps data valid 310 ps either side of each edge at its pins. Its
# wires up to these pins are straight and matched, and 10 ps of that window
# is given to them, which leaves 300 ps here.
# The window counts from the mean clock arrival of the rx registers, as
# the sign-off reads a partition's port budgets. The capture flops sit on
# their own branch behind two delay cells, about 150 ps after the pin and
# about 75 ps ahead of that mean at SS, which the setup side of the window
# absorbs.
set rx_outside [at_mean_arrival clk_rx]
set rx_lanes [get_ports {rx_data[*] rx_frame}]
set_input_delay {*}$rx_outside -max 950 $rx_lanes
set_input_delay {*}$rx_outside -min 300 $rx_lanes
set_input_delay {*}$rx_outside -clock_fall -max 950 -add_delay $rx_lanes
set_input_delay {*}$rx_outside -clock_fall -min 300 -add_delay $rx_lanes

# ============================================================================
# North pins (clk_core)
# ============================================================================

# Both sides of every north pin are clk_core registers. Of the 1000 ps cycle
# 30 ps is setup uncertainty. The top's side (its register, up to 100 ps of
# skew across the hierarchy and one wire of at most a partition pitch) gets
# 500 ps, and the 470 ps left are the partition's, from pin to register or
# from register to pin.
set core_outside [at_mean_arrival clk_core]
set north_inputs [get_ports {core_rst_n bc_*}]
set north_outputs [get_ports {ps_* tap_* st_*}]
set_input_delay  {*}$core_outside -max 500 $north_inputs
set_input_delay  {*}$core_outside -min 0   $north_inputs
set_output_delay {*}$core_outside -max 500 $north_outputs
set_output_delay {*}$core_outside -min 0   $north_outputs

# ============================================================================
# Scan pins (clk_core)
# ============================================================================

# Scan data moves only in shift mode, but the chains stay timed here. The
# top feeds these pins from its west edge without a register, so it takes
# 300 ps and the partition's chain ends get the rest.
set_input_delay  {*}$core_outside -max 300 [get_ports {scan_en scan_in[*]}]
set_input_delay  {*}$core_outside -min 0   [get_ports {scan_en scan_in[*]}]
set_output_delay {*}$core_outside -max 300 [get_ports {scan_out[*]}]
set_output_delay {*}$core_outside -min 0   [get_ports {scan_out[*]}]

# ============================================================================
# Crossings
# ============================================================================

# rx_rst_n is asynchronous and reaches only reset synchronizers, whose
# release is bounded to one core cycle
set_max_delay 1000 -ignore_clock_latency -from [get_ports rx_rst_n]
# The synchronizers take the reset at any time, so it has no hold check
set_false_path -hold -from [get_ports rx_rst_n]

# clk_rx and clk_core are asynchronous. Every path between them ends in a
# synchronizer or is qualified by one, and is bounded to one core cycle.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk_rx] -to [get_clocks clk_core]
# Same bound from the core side (read pointer, reset handshake)
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_rx]
# Hold between the asynchronous clocks is meaningless, the synchronizers take any arrival
set_false_path -hold -from [get_clocks clk_rx] -to [get_clocks clk_core]
# Same for the core-to-rx direction
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_rx]
