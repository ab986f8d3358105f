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

![Top level after global placement: eight partitions on the south edge, SRAMs on the north edge](runs/fhc_top_place.png)

The design is **not signed off**. The status below is that of the
commit that last changed this file.

## Targets and results

The figures below come from the runs named beside them. Flow figures are at
the slow corner (SS, 0.63 V, 100 C) with 5% derates, the specified
uncertainties and ideal clocks unless stated.

| Target | Limit | Result | Run |
|---|---|---|---|
| Core cycles per RE at the output | at most 10.9 | 10.01 | bench `workload` (signoff `--only bench`, commit b2f47e4) |
| Port pins to a PRB's last beat | at most 72 cycles | 55.5 | bench `workload`, port 0 and port 7 last |
| Jacobi sweep of one subband | at most 50,000 cycles | 45,382 (copy, sort and output included) | bench `sweep` |
| Bench runs on RTL, both levels | all pass | 12 of 12 (the partition through the top's bench) | signoff `--only lock,design,bench` |
| Mutants | 85% of 30, 70% of 20 control | 26 of 30, 18 of 20 | signoff `--only bench,mutants`, commit 0f14417 |
| fhc_port cells at first synthesis | plan 30,000 | 36,353 (all cells) | flow `port-synth` |
| fhc_top cells at first synthesis | plan 18,000, size check 54,000 | 86,736 (all cells, partitions and SRAMs excluded): open | flow `top-synth` |
| fhc_port setup WNS, placement | -50 ps or better | +35 ps clk_core, +163 ps clk_rx | flow `port-place` |
| fhc_port setup WNS, clock tree | -50 ps or better | +1.3 ps after repair, 590 hold buffers | flow `port-cts` |
| fhc_port utilization | 58% | 55.6% at placement | `scripts/check_floorplan.py` |
| fhc_port early sign-off | pass | lock, placement, constrained, exceptions, sdc pass | signoff `--early` on the placed database |
| fhc_top early sign-off | pass | lock, constrained, exceptions, sdc pass | signoff `--early` on the synthesized netlist, commit c193f41 |
| fhc_top setup WNS, global placement | -50 ps or better | -370 ps (two worst paths fixed in RTL since, next -234 ps): open | flow `top-place`, RTL of commit 0e2dd3e |
| fhc_top detailed placement | legal | failed on 70 port buffers: open | flow `top-place` |
| Ready path of design review R3 | met at 1.0 GHz | +273 ps (u_port7 st_new to top_seq) | top placement |
| Clock trees, routing, GDS, DRC, LVS, IR drop, idle ratio, lane report, SLVT share, scan shift, flat timing, coverage, gate simulation | requirements | not run | |

## What is closed and what is open

Closed: the specification, interface and design review (doc/), the
bit-accurate reference model with its case generator (model/,
tests/cases/), the full RTL of both levels, the self-checking testbench
with twelve runs and the mutant bar, and placement and clock tree of the
port partition at 1.0 GHz.

Open, each with its reason:

- The top level has 86,736 cells at its first synthesis against 18,000
  planned, which also fails the size check's 54,000. The Jacobi engine
  alone is about 37,000 cells, because its rotation pipeline carries three
  16-stage CORDICs with one micro-rotation per cycle (two 20-bit adders in
  series miss 1.0 ns at the slow corner). The covariance unit is about
  17,700 cells. Neither is padded, and a smaller engine needs a different
  rotation datapath.
- Top placement: detailed placement fails on the port buffers at the south
  pins, and the Jacobi engine's write paths into its eigenvector banks miss
  by up to 234 ps. The run record "First top-level placement" in runs/
  gives the paths and their fixes.
- Four mutants survive, each explained in doc/verification.rst. A tap
  during a Jacobi copy (design review S6) has no directed run yet.
- The bench's twelve runs take 30 to 44 s of simulation depending on the
  load of the machine, against the 40 s that the sign-off command asks for.
- Nothing beyond placement has been run, so none of the requirements'
  sign-off checks has a result yet.

## Use

| Command | What it does |
|---|---|
| `make ci` | model tests, `signoff run --only lock,design,bench,mutants` (top) and `--only lock,design,bench` (partition), the partition through placement with the floorplan check and its bad-input probe, the partition's views, the top's synthesis, and `signoff run --early` on both levels |
| `make cases` | regenerates tests/cases/ from the reference model |
| `make port-place`, `make top-synth` | layout flow stages, under build/flow/ |
| `make signoff` | every level to GDS and the full sign-off run |

The test command is `make ci`. The project needs the installed `signoff`
command (the project's sign-off), OpenROAD-flow-scripts in `$FLOW_HOME`,
Yosys, Verilator, OpenROAD, KLayout and Python 3 with NumPy and pytest.
