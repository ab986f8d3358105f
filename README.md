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

![Routed top level of the fifth pass: eight partitions on the south edge, the SRAMs and the top's cells in the north band, signal wires coloured by metal layer](runs/fhc_top_small.png)

The same picture at full width is
[runs/fhc_top_final.png](runs/fhc_top_final.png) (run record "Top fifth
pass"). Both leave out the power grid, and the wires on M1 to M3 are drawn
under the cells.

The routed partition (flow of commit 1958780) is in [runs/fhc_port_final.png](runs/fhc_port_final.png).

The design is **not signed off**. The partition signs off (SIGNOFF PASS,
27 checks, on its build of the flow of commit 1958780). The top was built
a fifth time from synthesis with the flow of commit 627a9e5 (run record
"Top fifth pass"), and its full sign-off run had, when this commit was made, passed every check
but slack, clocks and rtl (open) and electrical and ir, which fail only on
their pending rows, now removed, and it fails DRC on 21 corner-to-corner
spacing markers among the hold-buffer ECO's wires, which the routing check
reads as 23 corner-spacing violations. The verdict is SIGNOFF FAIL, with
23 checks passed. The RTL is
frozen at commit d1cc465. The status below is that of the commit that
last changed this file.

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
| fhc_port full sign-off | SIGNOFF PASS | **SIGNOFF PASS**: 27 checks, setup +8.95 ps (SS), hold +8.26 ps (FF), rtl and equivalence pass, 0 router violations, DRC and LVS pass | `signoff run signoff/fhc_port.toml --record` on the partition built again from synthesis with the flow of commit 1958780; run table, runs/runs.rst |
| Partition core clock insertion and skew | 350 ps, 80 ps | 292.2 ps, 35.6 ps (SS); 188.8 ps, 30.3 ps (FF) | `make check-clocks` with the partition sign-off run's parasitics, flow of commit 1958780 |
| Forwarded-clock insertion, lane spread | 200 ps, 40 ps | from the top pins: 124.4 ps, spread 12.0 ps (SS); 72.4 ps, 4.1 ps (FF), every port | `make check-lanes` on the final top of the fifth pass with the sign-off run's parasitics (flow of commit 627a9e5) |
| Lane setup and hold slack, 136 lanes | 50 ps each | at the top pins: setup 256.7 ps, hold 214.5 ps (SS); 264.9 and 250.0 ps (FF), every lane; in the partition's own window, which counts from the rx registers' mean arrival, 8.1 ps at SS (open; 74.7 ps at global route with the capture delay committed for the next build) | `make check-lanes`, same run; `make port-clocks` on the partition of commit 1958780 |
| Top clock insertion across the hierarchy | 600 ps | 672.4 ps at SS (open; 659.6 ps on the fourth pass) | `make check-clocks`, same run |
| Top clock skew across the hierarchy | 100 ps | 186.6 ps at SS, 187.6 ps at FF: open (151.5 and 118.1 ps on the fourth pass) | same |
| fhc_top timing at global route | met | 0 overflow; the flow's repair with both corners loaded ended at setup +0.051 ps; one corner loaded: setup -16.35 ps (SS, SRAM data inputs), hold -36.6 ps (FF, 1 endpoint) and -57.0 ps in shift mode (434 endpoints) | `make top-final`, flow of commit 627a9e5; run record "Top fifth pass", section 3 |
| fhc_top routing | clean | 0 router violations (1 h 34 min on 8 threads); the hold-buffer ECO routed 555 nets to 0 violations in two runs | `make top-final`, same flow |
| fhc_top timing at sign-off | met | setup -8.9 ps (SS, 1 endpoint, the `sym_strobe` input); functional hold met at FF; in shift mode at FF, hold -10.1 ps on 6 endpoints and output hold -12.3 ps on 34 outputs: open | full sign-off run below |
| fhc_top full sign-off | SIGNOFF PASS | **SIGNOFF FAIL**: drc fails on 21 corner-to-corner spacing markers (M2.S.6, M3.S.6) among the hold-buffer ECO's wires; slack, clocks (42 clock pins up to 72.8 ps at TT) and rtl (169 registers) open; electrical and ir pass every item and fail only on their stale pending rows, now removed; LVS, equivalence, gate-level simulation, crossings, grid and power pass ; the routing check finds no short, but 23 corner-spacing violations at the same places (open) | `signoff run signoff/fhc_top.toml --record` on the top of the fifth pass; run record "Top fifth pass", section 6 |
| Flat timing, both levels | met | functional: setup -8.9 ps (SS, the sign-off's one endpoint), hold met; shift hold at FF -27.0 ps on 223 partition and -11.1 ps on 39 top endpoints: open (-538.2 ps on the flow of commit caefaa6) | `make check-flat` with the sign-off runs' netlists and parasitics, fifth pass |
| Scan shift through every chain | all pass | 36 of 36 chains at the top (1,113 to 3,595 flops), 4 of 4 in the partition | `scripts/scan_shift.sh` on the final top of the fifth pass and the partition of commit 1958780; the floorplan check passes on both (464 and 193 items) |
| fhc_port cells at synthesis | plan 30,000, ceiling 60,000 | 36,940 | signoff `size`, run above |
| fhc_top cells | corrected plan 90,000, ceiling 180,000 | 95,591 at synthesis (size check passes) | signoff `size`, same run |
| SLVT share | at most 28% | partition 15.5%, top 11.0%, hierarchy 14.3% | `make check-vt` on the final databases of the fifth pass |
| Utilization | 58% and 52% | partition 57.8% (passes), top 52.6% against a band of 48.0 to 52.5% (open) | `make check-util` on the final databases of the fifth pass |
| Idle ratio | at most 15% | 16.5% for the block (partitions 6.1%, top's own cells 61.3%), bench activity on the final netlists: open | `make idle-report` on the sign-off runs' netlists and parasitics, fifth pass; runs/idle_ratio.txt |
| IR drop, partition | 1% share | 0.28% (VDD), 0.30% (VSS), fed over the M5 pins | partition sign-off run |
| IR drop, top, fed at the bumps | 2.0% | VDD 1.37%, VSS 1.52% (2.036% VDD on the fourth pass) | full sign-off run of the fifth pass, with the bump file of the 270 um die |
| CI | passes in a fresh clone | `.ci/run` passed in 20 minutes with an empty HOME | commit f0e93e0 |

## What is closed and what is open

Closed: the specification, interface, integration notes and design review
(doc/), the bit-accurate reference model with its case generator, the full
RTL of both levels (frozen), the self-checking testbench with twelve runs,
coverage, the mutant bar with every survivor answered, the four-state
check, scan at both levels with balanced chains, and the partition from
RTL to a signed-off GDS, with every register element named as in the RTL
(its `rtl` check passes).

Closed on the fifth pass of the top (run record "Top fifth pass"): the
strip rows no longer put a supply rail on the partitions' lower edge (no
short), signal and clock-branch slew pass the electrical check, IR drop
passes at 1.37% (VDD) and 1.52% (VSS), functional hold at FF passes after
a hold-buffer ECO, every lane passes at both corners from the top pins,
every scan chain shifts, and the SLVT share and the floorplan check pass.

Open, each with its reason and with its row in signoff/pending:

- Top DRC: 21 corner-to-corner spacing markers (M2.S.6, M3.S.6) lie among
  the hold buffers of the final stage's ECO, whose route checked its new
  wires against the held nets' shapes as special wiring and reported none.
  The fourth pass, without the ECO, passed the deck. A DRC fail cannot be
  pending: the ECO route must respect the corner rule, or be checked by
  the deck on its region before it stands.
- Top timing at sign-off: setup misses by 8.9 ps at SS on one input path
  (`sym_strobe`), and in shift mode hold misses by 10.1 ps on 6 endpoints
  and output hold by 12.3 ps on 34 `s_axil_rdata` outputs at FF.
- Top clocks: the clock gate of `u_jacobi.write_copy_held` and
  `write_q_held` stands 240 um from its leaf buffer, and the repair after
  global route buffered that wire twice. Its 85 registers are clocked
  about 100 ps late with 72.8 ps of slew at TT (limit 60), which also sets
  the hierarchy's insertion and skew in the project's own check (672.4
  and 186.6 ps against 600 and 100). The clock-tree stage should chain or
  move a far gate.
- rtl: 171 registers of the angle unit differ. The cause is traced to
  synthesis, which folds the zero-loading `stage_angle[0]` flops into a
  constant. Synthesis now keeps them (commit f0e93e0), which a scratch
  synthesis confirmed, but no top has been built with it.
- The partition's lane window counts from the rx registers' mean arrival,
  as the sign-off's lock requires of a partition's port budgets, and reads
  8.1 ps of setup against 50 on the signed-off partition. A third attempt
  (two delay cells on the capture branch, the lane wires kept out of the
  shift-mode hold repair) reads 74.7 ps at global route in a scratch build
  and is committed for the next build. It has not been routed.
- Top utilization is 52.6% against 52% (band to 52.5%), grown by hold
  repair.
- The idle ratio is 16.5% against 15%. The eight partitions idle at
  5.9 mW against 95.8 mW under load, but the top's own cells idle at
  13.7 mW against 22.4 mW, mostly its clock tree and the registers on
  ungated branches.
- `make signoff` has not run from a clean checkout, and release 1.0 has
  not been made, since no top has signed off. The next build must start
  from synthesis at both levels, since the synthesis change and the
  partition's capture delay are committed.
- The final stage's guard session reads a setup figure of its own
  (-1,071.3 ps), which a fresh session on the same swaps does not (+15.3
  ps). It was not traced.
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

`make signoff` was not run as one target in this state. The partition's
database is that of the flow of commit 1958780, with `make port-views` and
its full sign-off run again in this state. The top ran `make top-place`,
`top-grt`, `top-route` and `top-final` (the last steps of the final
stage's route were run once by hand after two fixes of its script, run
record "Top fifth pass", section 5), its full sign-off run, `check-lanes`,
`check-clocks`, `check-util`, `check-vt`, `check-flat`, the scan shift and
floorplan checks of both levels, `make lane-report`, `make pictures` and
`make handoff` and `make idle-report`.

The test command is `make ci`. The project needs the installed `signoff`
command (the project's sign-off), OpenROAD-flow-scripts in `$FLOW_HOME`,
Yosys, Verilator, Icarus Verilog, OpenROAD, KLayout and Python 3 with
NumPy and pytest.
