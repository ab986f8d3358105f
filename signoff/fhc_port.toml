# ============================================================================
# fhc_port.toml
# Sign-off configuration of the port partition
# ============================================================================
include = "signoff/fhc_port.limits.toml"
design  = "designs/fhc_port.json"

[files]
synth = "build/flow/results/asap7/fhc_port/base/1_2_yosys.v"
odb   = "build/flow/results/asap7/fhc_port/base/6_final.odb"
gds   = "build/flow/results/asap7/fhc_port/base/6_final.gds"

# The workload run adds directed checks after its traffic, so power is
# taken over the load window that the run prints
[power]
workload = "test=workload"
from_ns  = "load_start_ns"
to_ns    = "load_end_ns"

# Modes
[[mode]]
name = "func"
sdc  = ["constraints/fhc_port/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/fhc_port/shift.sdc"]

# Scan flops and chains, stitched in the layout
[[inserted]]
hold   = { scan_en = 0, scan_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the layout swaps every flop for a mux-D scan flop and stitches four chains from scan_in to scan_out, which the RTL ties low"

# Asynchronous inputs and crossings
[[crossing]]
scheme = "reset"
from   = ["rx_rst_n"]
modes  = ["func"]
reason = "port reset from the front-end die, asserted asynchronously"

[[crossing]]
scheme = "synchroniser"
from   = ["u_fifo.read_gray", "u_fifo.read_count[4]", "u_fifo.u_write_sync.d", "u_fifo.align_gray", "u_fifo.align_count[2]", "u_fifo.overflow_gray", "u_fifo.overflow_count[2]"]
reason = "Gray-coded FIFO pointers and event counts, each through a two-stage synchronizer; synthesis shares the top bit of a count with the top bit of its Gray code"

[[crossing]]
scheme = "reset"
from   = ["u_fifo.core_ready"]
modes  = ["func"]
reason = "the core side's ready flag clears the rx side through a reset synchronizer, so that the FIFO is reset as a unit"

[[crossing]]
scheme = "qualified"
from   = ["u_fifo.entry_gen[*].word"]
to     = ["sample", "st_sof"]
reason = "FIFO words, written on clk_rx and read on clk_core only at entries below the synchronized write pointer"

[[crossing]]
scheme = "other"
from   = ["*"]
to     = ["scan_out"]
reason = "the last flops of the two clk_rx chains drive scan_out, which moves only in shift mode, where scan_clk drives both trees"

# Port budgets of the partition, derived in the constraints from the top's
# pin windows and from the split of one core cycle across the boundary
[[timing.port]]
name       = "rx_data*"
modes      = ["func"]
input_ns   = [0.300, 0.950]
both_edges = true

[[timing.port]]
name       = "rx_frame"
modes      = ["func"]
input_ns   = [0.300, 0.950]
both_edges = true

# The 34 lane capture flops, named by synthesis after the FIFO word and the
# deserializer registers that they merged with. Brackets are matched by
# wildcards, since the names carry them escaped or plain.
[[timing.offset]]
name   = ["u_fifo.vector*96]*", "u_fifo.vector*97]*", "u_fifo.vector*98]*", "u_fifo.vector*99]*", "u_fifo.vector*100]*", "u_fifo.vector*101]*",
          "u_fifo.vector*102]*", "u_fifo.vector*103]*", "u_fifo.vector*104]*", "u_fifo.vector*105]*", "u_fifo.vector*106]*", "u_fifo.vector*107]*",
          "u_fifo.vector*108]*", "u_fifo.vector*109]*", "u_fifo.vector*110]*", "u_fifo.vector*111]*", "u_fifo.vector*112]*", "u_fifo.vector*113]*",
          "u_fifo.vector*114]*", "u_fifo.vector*115]*", "u_fifo.vector*116]*", "u_fifo.vector*117]*", "u_fifo.vector*118]*", "u_fifo.vector*119]*",
          "u_fifo.vector*120]*", "u_fifo.vector*121]*", "u_fifo.vector*122]*", "u_fifo.vector*123]*", "u_fifo.vector*124]*", "u_fifo.vector*125]*",
          "u_fifo.vector*126]*", "u_fifo.vector*127]*", "u_rx.capture_fall*16]*", "u_rx.pair_gen*0].u_gate.enable*"]
reason = "the lane capture flops sample the pins on a branch of their own, behind a copy of the forwarded clock's root mux with two delay cells on its rx_clk input, about 150 ps after the pin at SS, so that every lane sees the same short clock and data wires and the forwarded clock stays inside its 200 ps bound with the top's strip buffer; the rest of the rx tree, through the FIFO's clock gates, arrives about 75 ps later"

[[timing.port]]
name      = "bc_*"
modes     = ["func"]
input_ns  = [0.0, 0.500]

[[timing.port]]
name      = "core_rst_n"
modes     = ["func"]
input_ns  = [0.0, 0.500]

[[timing.port]]
name      = "ps_*"
modes     = ["func"]
output_ns = [0.0, 0.500]

[[timing.port]]
name      = "tap_*"
modes     = ["func"]
output_ns = [0.0, 0.500]

[[timing.port]]
name      = "st_*"
modes     = ["func"]
output_ns = [0.0, 0.500]

[[timing.port]]
name      = "scan_*"
modes     = ["func"]
input_ns  = [0.0, 0.300]
output_ns = [0.0, 0.300]

[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 3.0]
output_ns = [0.0, 3.0]
