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

![Routed top level of the fourth pass: eight partitions on the south edge, the SRAMs and the top's cells in the north band, signal wires coloured by metal layer](runs/fhc_top_small.png)

The same picture at full width is
[runs/fhc_top_final.png](runs/fhc_top_final.png) (run record "Top fourth
pass"). Both leave out the power grid, and the wires on M1 to M3 are drawn
under the cells.

The routed partition of the previous build (flow of commit 1365157) is in [runs/fhc_port_final.png](runs/fhc_port_final.png).

The design is **not signed off**. Both levels are being built again from
synthesis (run record "Top fourth pass"). The new partition signs off
(SIGNOFF PASS, 27 checks, partition built with the flow of commit 0883d6d
and signed off with the constraints of the commit that last changed this
file). The new top is routed and has had its full sign-off run (SIGNOFF FAIL, 24
checks pass): setup is met at SS (+0.18 ps), every lane passes at both
corners, and DRC, LVS, equivalence, gate-level simulation, crossings and
power pass. It fails routing on 8 supply shorts at the partitions' lower
edge and IR drop (VDD 2.036% against 2.0%), and
misses hold at FF, clock and signal slew, the rtl match (171 registers)
and, in the project's own check, clock insertion and skew across the
hierarchy (run record "Top fourth pass", section 5). The RTL is frozen at
commit d1cc465. The status below is that of the commit that last changed
this file.

## Targets and results

The figures below come from the runs named beside them. Flow figures are at
the slow corner (SS, 0.63 V, 100 C) with 5% derates and the specified
uncertainties. Figures that rest on placement estimates, an abstract or
the SRAMs' typical-only view are estimates.

| Target | Limit | Result | Run |
|---|---|---|---|
| Core cycles per RE at the output | at most 10.9 | 10.01 | bench `workload`, partition sign-off run below (RTL of commit d1cc465) |
| Port pins to a PRB's last beat | at most 72 cycles | 57.1 (budget 58, Specification 6.1) | same run |
| Jacobi sweep of one subband | at most 50,000 cycles | 45,388 (copy, sort and output included) | `signoff run --only lock,design,bench`, commit d1cc465 |
| Bench runs on RTL, both levels | all pass | 12 of 12 | CI rehearsal of commit b2995a4 |
| Coverage, lines and branches | at least 90% | top 99.5% and 99.1%, partition 98.8% and 97.8% | CI rehearsal of commit a7542b4; partition sign-off run below |
| Mutants | 85% of 30, 70% of 20 control | top 93.3% and 90.0%, partition 93.3% and 90.0% | `--only mutants` at both levels on the bench of commit e4eeb6c (Verification, section 9) |
| No control output unknown after reset | none | none at either level | `make xcheck`, in CI |
| fhc_port full sign-off | SIGNOFF PASS | **SIGNOFF PASS**: 27 checks, setup +6.8 ps (SS), hold +8.3 ps (FF), rtl and equivalence pass, 0 router violations, DRC and LVS pass | `signoff run signoff/fhc_port.toml --record` on the partition of the flow of commit 0883d6d with the committed constraints; run record "Top fourth pass", section 3 |
| Partition core clock insertion and skew | 350 ps, 80 ps | 292.2 ps, 35.6 ps (SS); 188.8 ps, 30.3 ps (FF) | `make port-clocks` on the partition of the flow of commit 0883d6d |
| Forwarded-clock insertion, lane spread | 200 ps, 40 ps | from the top pins: 124.4 ps, spread 5.9 to 6.1 ps (SS); 72.4 ps, 6.0 to 6.1 ps (FF), every port | `make check-lanes` on the final top of the fourth pass with the sign-off run's parasitics (flow of commit 3fa129b with the clock changes of commit 1958780) |
| Lane setup and hold slack, 136 lanes | 50 ps each | at the top pins: setup 255.0 ps, hold 219.5 ps (SS); 263.1 and 249.9 ps (FF), every lane; in the partition's own window, which counts from the rx registers' mean arrival, 8.1 ps at SS (open) | `make check-lanes`, same run; `make port-clocks` on the partition of the fourth pass |
| Top clock insertion across the hierarchy | 600 ps | 659.6 ps at SS (open; 626.1 ps on the previous build) | `make check-clocks`, same run |
| Top clock skew across the hierarchy | 100 ps | 151.5 ps at SS, 118.1 ps at FF: open | same |
| fhc_top timing at global route | met | setup +0.022 ps, hold +15.0 ps (the flow's repair on global-route wires), 0 overflow; 5 pins over the slew limit on estimated wires | `make top-final`, flow of commit 3fa129b with the clock changes of the commit that last changed this file |
| fhc_top routing | clean | 0 router violations (1 h 55 min on 8 threads); the sign-off finds 8 supply shorts on the partitions' lower edge (open) | `make top-final` and the sign-off run below |
| fhc_top timing at sign-off | met | setup +0.18 ps (SS); hold -7.2 ps (FF, 7 endpoints) functional, -30.8 ps (FF, 52 endpoints) and -24.3 ps on 31 outputs in shift mode: open | full sign-off run below |
| fhc_top full sign-off | SIGNOFF PASS | **SIGNOFF FAIL**: 24 checks pass, among them DRC, LVS, equivalence, gate-level simulation, crossings, power (245.4 mW), grid and levels; routing (8 shorts) and ir (2.04%) fail; slack, clocks, electrical and rtl (171 registers) open, each in signoff/pending | `signoff run signoff/fhc_top.toml --record` on the top of the fourth pass; run record "Top fourth pass", section 5 |
| Flat timing, both levels | met | functional: setup +7.5 ps (SS), hold -12.2 ps (FF, the same 2 endpoints as the sign-off); shift hold -538.2 ps (SS) on 475 endpoints: open | `make check-flat` with the sign-off run's netlists and parasitics, flow of commit caefaa6 |
| Scan shift through every chain | all pass | 36 of 36 chains at the top, 4 of 4 in the partition | `scripts/scan_shift.sh` on the final top of the flow of commit caefaa6 and the partition database of commit 1365157 |
| fhc_port cells at synthesis | plan 30,000, ceiling 60,000 | 36,940 | signoff `size`, run above |
| fhc_top cells | corrected plan 90,000, ceiling 180,000 | 95,591 at synthesis (size check passes) | signoff `size`, same run |
| SLVT share | at most 28% | partition 16.5%, top 10.7% | `make check-vt` on the final databases, flow of commit caefaa6 |
| Utilization | 58% and 52% | partition 57.3% (cell area over core area in the sign-off run above; `make check-util` not run), top 52% at placement; the previous build: partition 59.2%, top 52.1% | ORFS placement report, flow of commit 3fa129b |
| Idle ratio | at most 15% | 16.8% for the block (partitions 6.2%, top's own cells 61.7%), bench activity on the final netlists: open | `make idle-report` on the sign-off runs' netlists and parasitics, flow of commit caefaa6; runs/idle_ratio.txt |
| IR drop, partition | 1% share | 0.28% (VDD), 0.30% (VSS), fed over the M5 pins | partition sign-off run |
| IR drop, top, fed at the bumps | 2.0% | VDD 2.036% (open), VSS within the limit; 1.46% and 1.76% on the previous build | `signoff run --only grid,ir` on the top of the fourth pass with the bump file generated again for the 270 um die |
| CI | passes in a fresh clone | `.ci/run` passed in 24 minutes with an empty HOME | commit 1958780; later commits change the README and the run table only |

## What is closed and what is open

Closed: the specification, interface, integration notes and design review
(doc/), the bit-accurate reference model with its case generator, the full
RTL of both levels (frozen), the self-checking testbench with twelve runs,
coverage, the mutant bar with every survivor answered, the four-state
check, scan at both levels with balanced chains, and the partition from
RTL to a signed-off GDS on its new build, with every register element
named as in the RTL (its `rtl` check passes).

Changed in the new build and not yet judged on a routed top (run record
"Top fourth pass", section 1): rows and fixed buffers for the lanes and
forwarded clocks under the partitions, a scan-clock tree to the eight
partitions with shift-mode partition views, delay cells on every scan hop
between two clock gates, the repair after global route with a 200 um wire
bound, repeated leaf cuts of the clock tree, LVT padding cells with a
final-stage leaf balance by flavour swaps, and one GDS merge per level.

Open, each with its reason and with its row in signoff/pending:

- The top fails its sign-off run (run record "Top fourth pass", section
  5). The strip's top row puts its M2 supply rail on the partitions' lower
  edge, inside their abstract obstruction (8 shorts). Hold misses at FF by
  7.2 ps (functional) and 30.8 ps (shift). The final-stage clock-leaf
  balance swaps leaf buffers to RVT, which made the hierarchy's insertion
  and skew worse (659.6 and 151.5 ps) and added clock slew (7 pins up to
  64.3 ps at TT). Four padding buffers on one u_cov clock branch spread
  over 200 um read up to 0.406 ns of slew. 171 registers of the angle unit
  still differ in the rtl check.
- The partition's lane window counts from the rx registers' mean arrival,
  as the sign-off's lock requires of a partition's port budgets, about
  130 ps after the capture flops, so the lane setup slack in that window
  stays near 22 ps against the 50 ps target. Delaying the capture branch
  to the mean put hold buffers on every lane (8.8 ps), and the pin-timed
  window (219.8 ps) is refused by the lock check.
- The hold-buffer ECO on a routed top is scripted but held off, since its
  incremental route did not converge on a test copy.
- The idle ratio is 16.8% against 15%. With the bench's own activity on
  every cell of both final netlists (previous build), the eight partitions
  idle at 5.9 mW against 96.1 mW under load, but the top's own cells idle
  at 14.1 mW against 22.9 mW, mostly its clock tree and the registers on
  ungated branches. The zero-delay recording leaves out glitches, which
  add mainly to the workload. The earlier 5.9% took activity from the RTL
  registers and propagated it, which overstated the partitions' workload
  about three times.
- `make signoff` has not run from a clean checkout, and release 1.0 has
  not been made, since no top has signed off.
- `flow/fhc_top/eco_vt.tcl` and the partition's ECO (`flow/final_eco.tcl`)
  are separate scripts; folding them reruns the partition's final stage.
- Two mutants of 30 and two of 20 control survive at each level; each is
  argued as equivalent or power-only in Verification, section 9.

RTL freeze: the RTL is frozen at commit d1cc465, its last change. The
runs of this state called for no RTL change (the divider's early clock is
handled in the clock tree). A later RTL change needs a reason from a
report, a review or a failing test.

## Use

| Command | What it does |
|---|---|
| `make ci` | model tests, the four-state check and its probe, `signoff run --only lock,design,bench,coverage,mutants` (top) and `--only lock,design,bench,coverage` (partition), the partition through placement with the floorplan check and its bad-input probe, the partition's views, the top's synthesis, and `signoff run --early` on both levels |
| `make cases` | regenerates tests/cases/ from the reference model |
| `make port-place`, `port-cts`, `port-route`, `port-final`, `port-views` | partition flow stages and its views, under build/flow/ |
| `make top-synth`, `top-place`, `top-cts`, `top-route`, `top-final`, `top-views` | top flow stages and its views |
| `make signoff` | both levels to GDS, the full sign-off run of each, and `make checks` |
| `make checks` | the project's own checks on the final databases: lanes, clocks, utilization, SLVT share, idle ratio, flat timing, scan shift, floorplan and four-state |
| `make lane-report`, `make idle-report` | the lane capture report and the idle figure from the final databases, written to runs/lane_report.txt and runs/idle_ratio.txt (name the run with `REPORT_RUN=...`); each fails as its check does |
| `make pictures` | layout pictures of the final databases into runs/: the top at 1600 and 600 pixels wide and the partition, with cells by class and signal wires by metal layer |
| `make handoff` | from the final databases and sign-off runs of both levels, without building: GDS, LEF, Liberty at SS, TT and FF, netlists with and without power pins, SPEF and both modes' SDC into build/handoff/, with a MANIFEST |

`make signoff` was not run as one target in this state. In this state the
partition ran `make port-final`, `port-views`, `port-clocks` and its full
sign-off run, and the top ran `make top-final`, its full sign-off run,
`check-lanes`, `check-clocks` and `--only grid,ir` with a new bump file.
The idle check on gate-level activity and `make handoff` were run on the
databases of the previous build (flow of commit caefaa6). Each level's GDS
is now merged once, when its DEF or the partition GDS is newer.

The test command is `make ci`. The project needs the installed `signoff`
command (the project's sign-off), OpenROAD-flow-scripts in `$FLOW_HOME`,
Yosys, Verilator, Icarus Verilog, OpenROAD, KLayout and Python 3 with
NumPy and pytest.
