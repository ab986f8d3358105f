# Port partition: limits from the specification
kind = "block"
kit = "asap7"
cells = 60000                  # ceiling: twice the planned 30,000

[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "M5"

[timing]
max_delay_ns = 1.0

[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "clk_rx"
modes = ["func"]
period_ns = 2.5
uncertainty_ns = [0.008, 0.050]

[[timing.clock]]
name = "clk_scan"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.050]

# Drivers and loads at the partition's pins, every mode
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# Outline at RTL freeze: the partition's cells at 58%
[[goal]]
figure = "die_area_um2"
max = 9800
