# ============================================================================
# fhc_top.toml
# Sign-off configuration of the compressor top level
# ============================================================================
include  = "signoff/fhc_top.limits.toml"
design   = "design.json"
patience = 4

[files]
synth = "build/flow/results/asap7/fhc_top/base/1_2_yosys.v"
odb   = "build/flow/results/asap7/fhc_top/base/6_final.odb"
gds   = "build/flow/results/asap7/fhc_top/base/6_final.gds"

# Modes
[[mode]]
name = "func"
sdc  = ["constraints/fhc_top/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/fhc_top/shift.sdc"]

# Macros
[[macro]]
name  = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

[[macro]]
name  = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

[[macro]]
name  = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.v"]

[[macro]]
name   = "fhc_port"
lef    = "build/flow/abstract/fhc_port.lef"
gds    = "build/flow/results/asap7/fhc_port/base/6_final.gds"
lib    = { slow = "build/flow/abstract/fhc_port_slow.lib", fast = "build/flow/abstract/fhc_port_fast.lib" }

# Activity for power
[power]
workload = "test=workload"

# Asynchronous inputs and crossings
[[crossing]]
scheme = "reset"
from   = ["rst_core_n", "rst_cfg_n", "fe*_rst_n"]
modes  = ["func"]
reason = "block resets, asserted asynchronously and released through synchronizers"

# Port budgets that the specification leaves to the implementation
[[timing.port]]
name      = "cfg_phase"
modes     = ["func"]
output_ns = [0.0, 0.500]

[[timing.port]]
name      = "irq"
modes     = ["func"]
output_ns = [0.0, 1.0]

[[timing.port]]
name      = "scan_*"
modes     = ["func"]
input_ns  = [0.0, 0.100]
output_ns = [0.0, 0.100]

[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 2.0]
output_ns = [0.0, 2.0]
