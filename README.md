# Uplink eigen-domain fronthaul compressor

`fhc_top` compresses the uplink of one 100 MHz carrier received on 32
antennas of a 5G radio unit. Eight source-synchronous sample ports (400 MHz
DDR, four antennas each) feed eight hardened port partitions (`fhc_port`),
which cross the samples into the 1.0 GHz core clock and project every
resource element onto eight eigen-streams. The top sums the partial
projections, codes each resource block in block floating point onto a
64-bit AXI4-Stream, accumulates 32 x 32 covariances for eight subbands and
runs a CORDIC Jacobi engine for each subband's eight dominant eigenvectors.
It is implemented in ASAP7 with OpenROAD-flow-scripts, with 22 SRAMs.

![Placed port partition](runs/fhc_port_place.png)

The design is **not signed off**. The status below is that of commit
`STATUS_COMMIT`.

## Targets and results

| Target | Limit | Result | Run |
|---|---|---|---|
| Core cycles per RE at the output | at most 10.9 | 10.01 | bench `workload`, signoff `--only bench` |
| Port pins to a PRB's last beat | at most 72 cycles | 55.5 | bench `workload` (port 0 and port 7 last) |
| Jacobi sweep of one subband | at most 50,000 cycles | 45,380 (copy, sort and output included) | bench `sweep` |
| Bench runs on RTL | all pass | 12 of 12 | signoff `--only bench` |
| fhc_port cells at first synthesis | plan 30,000 | 36,353 (all cells, Yosys with ABC) | flow `port-synth` |
| fhc_top cells at first synthesis | plan 18,000, size check 54,000 | 86,736 (open) | flow `top-synth` |
| fhc_port setup WNS at placement, SS | -50 ps or better | +35 ps clk_core, +163 ps clk_rx | flow `port-place` |
| fhc_port utilization | 58% | 55.8% at placement | `scripts/check_floorplan.py` |
| fhc_top setup WNS at placement, SS | -50 ps or better | not yet placed | |
| Mutants, coverage, gate simulation | signoff bars | not yet passing (see below) | |
| Clock tree, routing, GDS, DRC, LVS, IR drop, idle ratio, lane report | requirements | not run | |

## What is closed and what is open

Closed: the specification, interface and design review (doc/), the
bit-accurate reference model with its case generator (model/,
tests/cases/), the full RTL of both levels, the self-checking testbench
with twelve runs, and placement of the port partition at 1.0 GHz.

Open, each with its reason:

- The top level has 86,736 cells at its first synthesis against 18,000
  planned. The Jacobi engine alone is about 37,000 cells, because its
  rotation pipeline carries three 16-stage CORDICs with one micro-rotation
  per cycle (two 20-bit adders in series miss 1.0 ns at the slow corner).
  The covariance unit is about 17,700 cells. Neither is padded, and a
  smaller engine needs a different rotation datapath.
- The mutant check does not yet start: the RTL as Yosys reads it fails the
  `workload` run on the mantissa field of the second beat.
- The clock tree stage of the partition stops in hold repair of scan shift
  paths between the core and rx clocks.
- Scan shift simulation, flat timing, the lane report, the idle ratio,
  SLVT share and IR drop have no run yet.

## Use

| Command | What it does |
|---|---|
| `make ci` | model tests, `signoff run --only lock,design,bench,mutants`, the partition through global placement with the floorplan check and its bad-input probe, and `signoff run --early` on both levels |
| `make cases` | regenerates tests/cases/ from the reference model |
| `make port-place`, `make top-synth` | layout flow stages, under build/flow/ |
| `make signoff` | every level to GDS and the full sign-off run |

The test command is `make ci`. The project needs the installed `signoff`
command (the project's sign-off), OpenROAD-flow-scripts in `$FLOW_HOME`,
Yosys, Verilator, OpenROAD, KLayout and Python 3 with NumPy and pytest.
