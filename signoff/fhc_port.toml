# ============================================================================
# fhc_port.toml
# Sign-off configuration of the port partition
# ============================================================================
include = "signoff/fhc_port.limits.toml"
design  = "designs/fhc_port.json"

[files]
synth = "build/flow/results/asap7/fhc_port/base/1_synth.v"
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
