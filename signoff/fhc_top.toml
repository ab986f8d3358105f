# ============================================================================
# fhc_top.toml
# Sign-off configuration of the compressor top level
# ============================================================================
include  = ["signoff/fhc_top.limits.toml", "signoff/fhc_top.bumps.toml"]
design   = "design.json"
patience = 4

# Layout runs of the top and the partition
[vars]
results = "build/flow/results/asap7/fhc_top/base"
port    = "build/flow/results/asap7/fhc_port/base"

[files]
synth = "$results/1_2_yosys.v"
odb   = "$results/6_final.odb"
gds   = "$results/6_final.gds"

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
lef    = "$port/fhc_port.lef"
gds    = "$port/6_final.gds"
lib    = { slow = "$port/fhc_port_slow.lib", fast = "$port/fhc_port_fast.lib", typical = "$port/fhc_port_typical.lib" }

# Grid to the M9 bump straps, fed at the bumps (sources in the bump file)
[routing]
top_supply_layer = "M9"

# Activity for power
# The workload run adds directed checks after its traffic, so power is
# taken over the load window that the run prints
[power]
workload = "test=workload"
from_ns  = "load_start_ns"
to_ns    = "load_end_ns"

# Scan flops, chains and lockup latches, stitched in the layout
[[inserted]]
hold   = { scan_en = 0, scan_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the layout swaps every flop for a mux-D scan flop and stitches the top's four chains from scan_in[3:0] to scan_out[3:0], which the RTL leaves open and ties low"

[[allow]]
what   = "constant_output"
names  = ["s_axil_bresp[0]", "s_axil_bresp[1]", "s_axil_rresp[0]", "s_axil_rresp[1]"]
reason = "every AXI4-Lite response is OKAY (Interface, section 1.2), so both response fields are tied low"

[[allow]]
what   = "unread_input"
names  = ["s_axil_araddr[0]", "s_axil_araddr[1]", "s_axil_awaddr[0]", "s_axil_awaddr[1]"]
reason = "the registers are 32-bit words at word-aligned byte addresses and byte lanes follow s_axil_wstrb (Interface, sections 1.2 and 2), so the two low address bits select nothing"

[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "lockup latches where a top scan chain passes between the clk_cfg and clk_core trees, and after the clk_cfg divider, which is clocked from an early tap of the core tree; each holds the scan bit for half a cycle and feeds only a scan input"

# Asynchronous inputs and crossings
[[crossing]]
scheme = "other"
from   = ["fe*_rst_n"]
to     = ["u_port*.rx_rst_n"]
modes  = ["func"]
reason = "each port reset enters its partition at rx_rst_n and is released there by the partition's own reset synchronizer, which the partition's sign-off run checks as a reset crossing; the inside of a partition is not searched at the top"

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

# Coverage exclusions
[[coverage.exclude]]
module = "jacobi_angle"
text   = ["default: begin"]
reason = "the state register is reset and takes only the seven listed codes, so the default arm of both case statements on it is never reached"

[[coverage.exclude]]
module = "top_cov"
text   = ["default: state_next = IDLE;"]
reason = "the state register is reset and takes only the five listed codes, so the default arm is never reached"

# Planted faults: the directed run of the Jacobi copy must see a skipped
# tap that is not counted, and the four-state check an unreset output
[[fault]]
patch = "tests/cases/copy_skip_probe/tap_skip_uncounted.patch"
fails = "bench:run/test=cov"

[[fault]]
name    = "xcheck_probe"
patch   = "tests/cases/xcheck_probe/port_tap_no_reset.patch"
command = "scripts/xcheck.py --level port"
says    = "XCHECK FAIL"
