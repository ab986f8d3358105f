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

![Top level after detailed routing, flow of commit 1a52d30: eight partitions on the south edge, SRAMs and top logic in the north band](runs/fhc_top_route.png)

The routed partition (flow of commit 1365157, signed off) is in [runs/fhc_port_final.png](runs/fhc_port_final.png).

The design is **not signed off**. The partition signs off (SIGNOFF PASS,
flow of commit 1365157). The top is detailed-routed with 0 violations
(flow of commit 1a52d30), but extracted it misses setup by 63.4 ps and
hold by 62.9 ps, and its clock insertion (644.6 ps), skew (298.1 ps) and
lane spread (up to 64.8 ps) miss their limits. Its final stage
fails in the hold ECO's detailed route, so its GDS, full sign-off run,
flat timing and the drop analysis with the bump feed points are still
open. The RTL is frozen at commit d1cc465. The status below is
that of the commit that last changed this file.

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
| fhc_port full sign-off | SIGNOFF PASS | **SIGNOFF PASS**: 26 checks, setup +20.2 ps (SS), hold +5.8 ps (FF), 0 router violations, DRC and LVS pass, IR drop 0.28% and 0.30% against its 1% share | `signoff run signoff/fhc_port.toml --record`, partition built with the flow of commit 1365157; run record "Port partition, clean route and sign-off", section 7 |
| Partition core clock insertion and skew | 350 ps, 80 ps | 312.0 ps, 44.0 ps (SS); 200.0 ps, 35.4 ps (FF) | `make port-clocks` on the same database |
| Forwarded-clock insertion, lane spread | 200 ps, 40 ps | partition: 92.7 ps, 6.8 ps (SS), 56.1 ps, 8.1 ps (FF); from the top pins, routed: 98.7 ps, spread 55.2 to 64.8 ps on ports 0 to 5 (open), 6.8 and 14.2 ps on ports 6 and 7 | `make port-clocks`; `make check-lanes` on the routed top |
| Lane setup and hold slack, 136 lanes | 50 ps each | at the top pins, routed: setup 96.0 ps (SS), hold 301.2 ps (FF), worst port; in the partition's own window 22.2 ps at SS (open) | `make check-lanes` on the routed top with a scratch RCX extraction; `make port-clocks` |
| Top clock insertion across the hierarchy | 600 ps | 644.6 ps at SS routed (open); 588 ps with placement wires | `make check-clocks` on the routed top with a scratch RCX extraction; flow report of the clock-tree stage, flow of commit 1a52d30; run record "Top clock tree by design and route", sections 4 and 5 |
| Top clock skew across the hierarchy | 100 ps | 298.1 ps at SS, 232.7 ps at FF, routed: open | same |
| fhc_top timing at global route | met | setup +0.042 ps, hold +10.0 ps (flow's repair on global-route wires), 0 overflow | `make top-route`, flow of commit 1a52d30 |
| fhc_top routing | clean | 0 router violations after 8 iterations (1 h 48 min on 8 threads) | `make top-route`, flow of commit 1a52d30 |
| fhc_top timing, extracted | met | setup -63.4 ps (SRAM write data), hold -62.9 ps, functional; shift hold +2.4 ps: open | the final stage's ECO report on the routed database, flow of commit b7f954c |
| fhc_top hold ECO, GDS, full sign-off | SIGNOFF PASS | not reached: open | see below |
| Scan shift through every chain | all pass | 36 of 36 chains | `scripts/scan_shift.sh` on the stitched top placement |
| fhc_port cells at synthesis | plan 30,000, size check 90,000 | 36,473 | signoff `size` |
| fhc_top cells at synthesis | plan 18,000, size check 54,000 | about 94,000 (macros included): open | flow `top-synth` |
| SLVT share | at most 28% | partition 16.5%, top 11.0% | `make check-vt` on the partition's final and the top's global-route database |
| Utilization | 58% and 52% | partition 59.2% final (open), top 51.9% at global route | `make check-util`, same databases |
| Idle ratio | at most 15% | 5.9% (estimate) | `make check-idle` on the same databases, top with placement estimates |
| IR drop, partition | 1% share | 0.28% (VDD), 0.30% (VSS), fed over the M5 pins | partition sign-off run |
| CI | passes in a fresh clone | `.ci/run` passed in 17 minutes with an empty HOME | commits b2995a4 and 449fd94 (later commits change a top clock-tree script, which CI does not run, and documents) |

## What is closed and what is open

Closed: the specification, interface, integration notes and design review
(doc/), the bit-accurate reference model with its case generator, the full
RTL of both levels (frozen), the self-checking testbench with twelve runs,
coverage, the mutant bar with every survivor answered, the four-state
check, scan at both levels with balanced chains, and the partition from
RTL to a signed-off GDS.

Open, each with its reason:

- The top's hold ECO, GDS, full sign-off run, flat timing and the drop
  analysis with the bump feed points. The final stage's hold ECO routes
  again from every net, and at the top its detailed route crashed after
  40 minutes (`checkConnectivity break, net fe4_data[4]`, signal 11), so
  `make top-final` fails in this state.
- The routed top misses setup by 63.4 ps and hold by 62.9 ps (functional,
  extracted), its clock insertion across the hierarchy by 44.6 ps and its
  skew by 198 ps. The partition's view gives 33 ps less internal latency
  than its own extraction, and routed wires spread the top registers over
  122 ps where placement estimates had them level. The run record "Top
  clock tree by design and route", section 5, names the fixes.
- Lane spread from the top pins is 55 to 65 ps on ports 0 to 5 against
  40 ps: each top lane has a BUFx2 port buffer about 100 um from its pins,
  whose routed wires differ between lanes.
- The partition's final utilization is 59.2% against 58%: the clock tree
  and hold buffers add 1.2 points over the floorplan.
- In the partition's own constraints the lane window counts from the rx
  registers' mean clock arrival, as the sign-off reads port budgets, about
  124 ps after the lane capture flops, and `make port-clocks` reads 22.2 ps
  of lane setup slack at SS there. At the top pins the lane report reads
  77.4 ps (estimate). The top buffers each lane with a BUFx2 about 100 um
  from its pins, which costs some 115 ps against the forwarded clock.
- Two top registers (`u_cov.partial_high[1][10]` and
  `u_cov.rdata_select[2]`) arrive 150 to 180 ps before the other top
  registers in `make check-clocks` with placement estimates. The tree
  builder hangs them on an inner net of the covariance unit's tree, beside
  its branch buffers, and the padding, which delays branches at their
  buffers, does not reach them. A buffer of their own, padded like a
  branch, is the fix. The skew across the hierarchy is judged once the top
  has extracted wires.
- The top has about 94,000 cells against 18,000 planned, which fails the
  size check. The Jacobi engine's three 16-stage CORDICs and the
  covariance unit account for most of it. Nothing is padded or cut.
- Two mutants of 30 and two of 20 control survive at each level; each is
  argued as equivalent or power-only in Verification, section 9.
- signoff/pending lists every sign-off check that has no result or misses,
  with its figure.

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
| `make handoff` | GDS, LEF, Liberty, netlists, SPEF and SDC into build/handoff/ |

`make signoff` and `make handoff` were not run to the end in this state,
since the top has no GDS yet.

The test command is `make ci`. The project needs the installed `signoff`
command (the project's sign-off), OpenROAD-flow-scripts in `$FLOW_HOME`,
Yosys, Verilator, Icarus Verilog, OpenROAD, KLayout and Python 3 with
NumPy and pytest.
