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

# Modes
[[mode]]
name = "func"
sdc  = ["constraints/fhc_port/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/fhc_port/shift.sdc"]

# Asynchronous inputs and crossings
[[crossing]]
scheme = "reset"
from   = ["rx_rst_n"]
modes  = ["func"]
reason = "port reset from the front-end die, asserted asynchronously"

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
