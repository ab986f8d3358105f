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

![Top level after detailed placement: eight partitions on the south edge, SRAMs on the north edge](runs/fhc_top_place.png)

The design is **not signed off**. Neither level has a clean routed
database yet. The partition has a routed database with router violations
and a first full sign-off run; the top has none. The status below is that
of the commit that last changed this file.

## Targets and results

The figures below come from the runs named beside them. Flow figures are at
the slow corner (SS, 0.63 V, 100 C) with 5% derates and the specified
uncertainties. Figures that rest on placement estimates, an abstract or
the SRAMs' typical-only view are estimates.

| Target | Limit | Result | Run |
|---|---|---|---|
| Core cycles per RE at the output | at most 10.9 | 10.01 | bench `workload`, signoff `--only lock,design,bench`, commit 0d941d6 |
| Port pins to a PRB's last beat | at most 72 cycles | 56.1 | bench `workload`, same run |
| Jacobi sweep of one subband | at most 50,000 cycles | 45,382 (copy, sort and output included) | bench `sweep`, same run |
| Bench runs on RTL, both levels | all pass | 12 of 12 (the partition through the top's bench) | same run; the runs take 44 to 50 s on a loaded machine against the 40 s that signoff asks for |
| Coverage, lines and branches | at least 90% | top 99.2% and 98.6%, partition 98.8% and 97.8% | signoff `--only coverage` in a CI rehearsal at commit 0406ab9 |
| Mutants | 85% of 30, 70% of 20 control | 86.7% and 90.0% | same CI rehearsal |
| No control output unknown after reset | none | none at either level | `make xcheck` (Icarus, four-state), commit 0d941d6 |
| Scan shift through every chain | all pass | 36 of 36 chains, partition 1448, 1447, 1114 and 1113 flops, top 3 x 4513 and 314 | `scripts/scan_shift.sh` on the placed databases |
| fhc_port cells at synthesis | plan 30,000, size check 90,000 | 36,473 | signoff `size` on the partition's global-route netlist |
| fhc_top cells at synthesis | plan 18,000, size check 54,000 | 93,770 (macros included): open | flow `top-synth`, commit 0d941d6 |
| fhc_top setup WNS, detailed placement | -50 ps or better | -54.7 ps (105 endpoints, TNS -2,157 ps), ideal clocks: open by 4.7 ps; the same RTL with the flow hooks of commit 1003a1f placed at -36.4 ps | `make top-report` at commit 731f9f8; run record "Top placement: lockstep and windows" |
| fhc_port setup WNS, detailed placement | -50 ps or better | +20.2 ps, ideal clocks | `make port-report` in the CI rehearsal of commit 731f9f8 |
| fhc_port setup WNS, clock tree and global route | met | +15.2 ps after the tree, +1.0 ps at global route | run record "Port partition from placement to GDS" |
| Partition core clock insertion and skew | 350 ps, 80 ps | 331 ps, 35 ps (estimate, placement wires) | `flow/report_clocks.tcl` on the partition's clock-tree database |
| Forwarded-clock insertion, lane spread | 200 ps, 40 ps | 114.7 ps from the top pin, 11.2 ps | `scripts/lane_report.py` (estimate) |
| Lane setup and hold slack, 136 lanes | 50 ps each | 291.6 ps and 189.8 ps at SS, 281.3 ps and 234.9 ps at FF | same (estimate) |
| Top clock insertion and skew across the hierarchy | 600 ps, 100 ps | 1,011 ps and about 175 ps: open | run record "Top level from clock tree to GDS" (RTL before commit 1003a1f) |
| SLVT share | at most 28% | partition 16.8%, top 8.4% | `scripts/vt_share.py` |
| Utilization | 58% and 52% | partition 58.1% after the tree, top 51% at placement | `scripts/utilization.py`, flow `top-place` |
| Channels | at most 12 um, no cells | 10.8 um, empty | `scripts/utilization.py` |
| Idle ratio | at most 15% | 4.1% for the whole block (estimate, placed databases); the top's own cells alone 21.9% | `scripts/idle_ratio.py` |
| fhc_port routing and GDS | clean | first detailed-route iteration only, 13,426 router violations; GDS, SPEF, netlist and views written: open | `make port-final port-views`, commit 2316c2b; run record "Port partition from placement to GDS" |
| fhc_port timing with extracted parasitics | met in both modes | func setup and hold met at SS, TT and FF; shift hold -45.6 ps (12 endpoints): open | first full `signoff run signoff/fhc_port.toml` on that database |
| fhc_port full sign-off | SIGNOFF PASS | 19 checks pass (among them bench, coverage, equiv, rtl, gatesim, crossings, clocks, power and ir); routing and lvs (the unfinished route), electrical (scan_en unbuffered), slack (shift hold) and sdc (lane input delays against the new capture clock) fail; drc and mutants had not ended when this was written: open | same run |
| CI | passes in a fresh clone | `.ci/run` passed in 34 minutes with an empty HOME | commit 731f9f8 |
| Top routing, GDS, DRC, LVS, IR drop, flat timing, full sign-off | requirements | not reached: open | see below |

## What is closed and what is open

Closed: the specification, interface, integration notes and design review
(doc/), the bit-accurate reference model with its case generator (model/,
tests/cases/), the full RTL of both levels, the self-checking testbench
with twelve runs, coverage and the mutant bar, the four-state check, the
scan shift simulation, and placement of the partition at 1.0 GHz within 5%
of the period. The partition's clock trees meet their limits on placement
wires.

Open, each with its reason:

- The top's placement with the committed flow misses the 5% criterion by
  4.7 ps: the symbol-start decision into the first broadcast stage at the
  west end (-54.7 ps) and the RB window acknowledgement into the window
  read data (-52.4 ps). The same RTL placed at -36.4 ps with the earlier
  flow hooks, so the margin is within the spread between placements; a
  register ahead of the broadcast chain is the fix that would not depend
  on it.

- The partition's detailed route is unfinished. Its first iteration leaves
  about 13,400 violations, mostly end-of-line and spacing on M2, because
  global routing fills M2 and M3 and leaves M4 and M5 almost empty. The
  run record "Port partition from placement to GDS" gives the layer split
  for the next run. Its first sign-off run also shows that the flow never
  buffers ``scan_en`` (held by case analysis during repair) and repairs
  hold in the functional mode only.
- The top has a clock tree and a global route (0 overflow) from an earlier
  RTL, but its detailed route stopped on SRAM pins off the M4 track grid
  (since fixed in the floorplan), and its clock insertion is 1,011 ps
  against 600 ps because the partitions' views carry about 438 ps and the
  trunk to the partition pins about 404 ps. The run record "Top level from
  clock tree to GDS" has the figures.
- signoff/pending lists every sign-off check that has no result or misses,
  with its figure. The bump feed points in `signoff/fhc_top.bumps.toml`
  were generated from the grid of the earlier, lower die and must be made
  again with `make top-bumps`.
- The top has 93,770 cells against 18,000 planned, which fails the size
  check. The Jacobi engine's three 16-stage CORDICs and the covariance
  unit account for most of it. Nothing is padded or cut.
- The top's four scan chains are 3 x 4513 and 314 flip-flops, because the
  chains are grouped by clock; `scripts/check_floorplan.py` calls them
  unbalanced.
- The top's own cells draw 21.9% of their workload power when idle,
  because 3,278 of its registers are on the ungated core clock. The limit
  holds for the block (4.1%).
- Four mutants of 30 and two of 20 control mutants survive, each explained
  in doc/verification.rst.
- The RTL is not frozen: the routing and sign-off runs that decide the
  last RTL changes have not been made.

## Use

| Command | What it does |
|---|---|
| `make ci` | model tests, the four-state check and its probe, `signoff run --only lock,design,bench,coverage,mutants` (top) and `--only lock,design,bench,coverage` (partition), the partition through placement with the floorplan check and its bad-input probe, the partition's views, the top's synthesis, and `signoff run --early` on both levels |
| `make cases` | regenerates tests/cases/ from the reference model |
| `make port-place`, `port-cts`, `port-route`, `port-final`, `port-views` | partition flow stages and its views, under build/flow/ |
| `make top-synth`, `top-place`, `top-cts`, `top-route`, `top-final`, `top-views` | top flow stages and its views |
| `make signoff` | both levels to GDS, the full sign-off run of each, and `make checks` |
| `make checks` | the project's own checks on the final databases: lanes, clocks, utilization, SLVT share, idle ratio, flat timing, scan shift, floorplan and four-state |
| `make handoff` | GDS, LEF, Liberty, netlists, SPEF and SDC into build/handoff/ |

`make signoff` and `make handoff` were not run to the end in this state,
since neither level routes clean yet.

The test command is `make ci`. The project needs the installed `signoff`
command (the project's sign-off), OpenROAD-flow-scripts in `$FLOW_HOME`,
Yosys, Verilator, Icarus Verilog, OpenROAD, KLayout and Python 3 with
NumPy and pytest.
