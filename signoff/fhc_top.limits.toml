# Compressor top level: limits from the specification
kind = "block"
kit = "asap7"
cells = 180000                 # ceiling: twice the corrected 90,000 (frozen RTL, 94,653 cells)

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"

[power.macro_mw]
fakeram_256x64 = 2.5
fakeregfile_128x64 = 2.5
fakeram_256x128 = 4.0

[timing]
max_delay_ns = 1.0

# Clocks
[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "clk_cfg"
modes = ["func"]
period_ns = 2.0
uncertainty_ns = [0.008, 0.050]

[[timing.clock]]
name = "clk_fe*"
modes = ["func"]
period_ns = 2.5
uncertainty_ns = [0.008, 0.050]

[[timing.clock]]
name = "clk_scan"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.050]

# Front-end sample ports, centred DDR, timed at the pins
[[timing.port]]
name = "fe*_data*"
modes = ["func"]
input_ns = [0.310, 0.940]
both_edges = true
against = "pin"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "fe*_frame"
modes = ["func"]
input_ns = [0.310, 0.940]
both_edges = true
against = "pin"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# AXI4-Stream to the framer, core clock
[[timing.port]]
name = "m_axis_*"
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# AXI4-Lite, config clock
[[timing.port]]
name = "s_axil_*"
modes = ["func"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# Symbol strobe, core clock
[[timing.port]]
name = "sym_strobe"
modes = ["func"]
input_ns = [0.0, 0.450]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# Every other port and mode
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# Throughput, latency and eigen-solver bounds from the workload bench
[[goal]]
figure = "bench_re_cycles"
max = 10.9

[[goal]]
figure = "bench_latency_cycles"
max = 72

[[goal]]
figure = "bench_sweep_cycles"
max = 50000

# Outline at RTL freeze: partitions, SRAMs and the top's cells at 52%
[[goal]]
figure = "die_area_um2"
max = 212000
