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

![Final top level, flow of commit 6e265ef: eight partitions on the south edge, SRAMs and top logic in the north band](runs/fhc_top_final.png)

The routed partition (flow of commit 1365157, signed off) is in [runs/fhc_port_final.png](runs/fhc_port_final.png).

The design is **not signed off**. The partition signs off (SIGNOFF PASS
on its database of commit 1365157). The top is built to GDS with the flow
of commit 6e265ef and has had a second full sign-off run: functional setup
is met, and routing, LVS, DRC, IR drop with the bump feed points,
equivalence, gate-level simulation, crossings and power pass. It misses
shift-mode hold on the config inputs (-31 to -40 ps), functional hold by
2.4 ps at FF, signal and clock slew, the port-buffer rule on the lane
ports, the size check and the RTL match, and its
clock insertion and skew across the hierarchy miss their limits. The RTL
is frozen at commit d1cc465. The status below is that of the commit that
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
| fhc_port full sign-off | SIGNOFF PASS | **SIGNOFF PASS**: 27 checks, setup +20.2 ps (SS), hold +5.8 ps (FF), 0 router violations, DRC and LVS pass, IR drop 0.28% and 0.30% against its 1% share | `signoff run signoff/fhc_port.toml`, partition built with the flow of commit 1365157 and its final stage run again with the ECO script of commit b7f954c (same views); run record "Top final stage and first sign-off", section 7 |
| Partition core clock insertion and skew | 350 ps, 80 ps | 312.0 ps, 44.0 ps (SS); 200.0 ps, 35.4 ps (FF) | `make port-clocks` on the same database |
| Forwarded-clock insertion, lane spread | 200 ps, 40 ps | partition: 92.7 ps, 6.8 ps (SS), 56.1 ps, 8.1 ps (FF); from the top pins: 98.7 ps, spread 51.9 to 58.3 ps on ports 0 to 6 at SS (open), 10.4 ps on port 7 | `make port-clocks`; `make check-lanes` on the final top with the sign-off run's parasitics, flow of commit caefaa6 |
| Lane setup and hold slack, 136 lanes | 50 ps each | at the top pins: setup 91.5 ps (SS), hold 326.0 ps (SS), every port; in the partition's own window 22.2 ps at SS (open) | `make check-lanes`, same run; `make port-clocks` |
| Top clock insertion across the hierarchy | 600 ps | 626.1 ps at SS (open) | `make check-clocks` on the final top with the sign-off run's parasitics, flow of commit caefaa6 |
| Top clock skew across the hierarchy | 100 ps | 120.4 ps at SS, 110.1 ps at FF: open | same |
| fhc_top timing at global route | met | setup -28.5 ps on 2 endpoints, hold +9.2 ps (flow's repair on global-route wires), 0 overflow | `make top-final`, flow of commit caefaa6 |
| fhc_top routing | clean | 0 router violations (2 h 8 min on 8 threads) | `make top-final`, flow of commit caefaa6 |
| fhc_top timing at sign-off | met | setup +7.5 ps (SS); hold -12.2 ps (FF) and -3.2 ps (TT) on one scan hop in both modes, 2 endpoints: open | full sign-off run below; the final stage's flavour-swap ECO took setup from -57.6 ps |
| fhc_top full sign-off | SIGNOFF PASS | **SIGNOFF FAIL**: 23 checks pass, among them routing, DRC, LVS, equivalence, gate-level simulation, crossings, power (248 mW) and levels; `grid` and `ir` failed on 272 supply pins of the lane port buffers left on no net; with the final stage of commit 3f1ff9b both pass (`--only grid,ir`); open: slack, clocks, electrical, size and RTL match, each in signoff/pending | `signoff run signoff/fhc_top.toml --record` on the top built with the flow of commit caefaa6; run record "Top third pass", section 4 |
| Flat timing, both levels | met | functional: setup +7.5 ps (SS), hold -12.2 ps (FF, the same 2 endpoints as the sign-off); shift hold -538.2 ps (SS) on 475 endpoints: open | `make check-flat` with the sign-off run's netlists and parasitics, flow of commit caefaa6 |
| Scan shift through every chain | all pass | 36 of 36 chains at the top, 4 of 4 in the partition | `scripts/scan_shift.sh` on the final top of the flow of commit caefaa6 and the partition database of commit 1365157 |
| fhc_port cells at synthesis | plan 30,000, size check 90,000 | 36,473 | signoff `size` |
| fhc_top cells | plan 18,000, size check 54,000 | 87,379 in the size check (94,653 at synthesis): open | signoff `size`, same run |
| SLVT share | at most 28% | partition 16.5%, top 10.7% | `make check-vt` on the final databases, flow of commit caefaa6 |
| Utilization | 58% and 52% | partition 59.2% (open), top 52.1%; channels 10.8 um | `make check-util`, same databases |
| Idle ratio | at most 15% | 5.9% | `make check-idle` on the same databases with the sign-off runs' parasitics, flow of commit caefaa6 |
| IR drop, partition | 1% share | 0.28% (VDD), 0.30% (VSS), fed over the M5 pins | partition sign-off run |
| IR drop, top, fed at the bumps | 2.0% | 1.46% (VDD), 1.76% (VSS) | `signoff run --only grid,ir` on the top of the flow of commit caefaa6 with the final stage of commit 3f1ff9b (design review R8); 4.63% and 3.48% before the grid and bump change |
| CI | passes in a fresh clone | `.ci/run` passed in 23 minutes with an empty HOME | commit caefaa6; later commits change the final stage's hook, documents and sign-off lists only |

## What is closed and what is open

Closed: the specification, interface, integration notes and design review
(doc/), the bit-accurate reference model with its case generator, the full
RTL of both levels (frozen), the self-checking testbench with twelve runs,
coverage, the mutant bar with every survivor answered, the four-state
check, scan at both levels with balanced chains, the partition from RTL to
a signed-off GDS, and the top from RTL to a GDS that passes routing, DRC,
LVS, equivalence and gate-level simulation in its full sign-off run.

Open, each with its reason (run record "Top third pass" gives the causes
and the figures of the latest run):

- Hold misses by 12.2 ps at FF and 3.2 ps at TT on one scan hop of the
  covariance unit (`u_cov.lfsr[0][31]` to `u_cov.front_address[7]`), in
  both modes. The final stage's flavour swaps cannot mend it.
- Signal slew at 21 pins (worst 0.408 ns), on placement buffers that drive
  220 to 250 um of wire, and clock slew at 2 register clock pins (112.4 ps
  against 60 ps).
- The lane port buffers now meet the port-buffer rule, but the partitions
  have no rows below them, so the buffers stand north of the partition row
  and the lane spread is 52 to 58 ps on ports 0 to 6 against 40 ps.
- In the full run, `grid` and `ir` failed on the 272 supply pins of those
  buffers, which `global_connect` skipped because the buffers are held
  from the resizer. The final stage now connects them, and both checks
  passed on the new final database (`--only grid,ir`); the other checks
  were not run again on it.
- Clock insertion across the hierarchy is 626.1 ps against 600 and skew
  120.4 ps against 100 (SS).
- The `rtl` check pairs registers by name, and synthesis names the flops
  of unpacked register arrays by merged words rather than by element, so
  1,358 registers read as differing. A `memory_map` ahead of `synth` names
  every element; it needs new layouts of both levels. The final netlist is
  proved equal to the synthesized one and passes the bench.
- The top has 87,379 cells in the size check against 54,000 (18,000
  planned). The Jacobi engine's three 16-stage CORDICs and the covariance
  unit account for most of it. Nothing is padded or cut.
- The partition's final utilization is 59.2% against 58%: the clock tree
  and hold buffers add 1.2 points over the floorplan.
- In the partition's own constraints the lane window counts from the rx
  registers' mean clock arrival, as the sign-off reads port budgets, about
  124 ps after the lane capture flops, and `make port-clocks` reads 22.2 ps
  of lane setup slack at SS there.
- Flat timing of both levels (`make check-flat`) misses shift-mode hold.
  The partitions' `scan_clk` pins are fed through a chain of placement
  buffers (28 ps at `u_port0`, 523 ps at `u_port5`), and their views have
  no scan clock, so seven `scan_out` ports miss by up to 241 ps where the
  sign-off sees no path. The D pins that also miss are timed only because
  the scan flop's hold arc on D has no condition on SE. The flat check
  takes its shift reference from a partition register, not the sign-off's
  top register, which is a weakness of the check.
- `flow/fhc_top/eco_vt.tcl` and the partition's ECO (`flow/final_eco.tcl`)
  are separate scripts; folding them reruns the partition's final stage.
- Two mutants of 30 and two of 20 control survive at each level; each is
  argued as equivalent or power-only in Verification, section 9.
- signoff/pending lists every sign-off check that misses, with its figure.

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
| `make handoff` | from the final databases and sign-off runs of both levels, without building: GDS, LEF, Liberty at SS, TT and FF, netlists with and without power pins, SPEF and both modes' SDC into build/handoff/, with a MANIFEST |

`make signoff` was not run as one target in this state. On the top of the
flow of commit caefaa6, `make top-final`, the top's full sign-off run,
`make top-views`, `check-lanes`, `check-clocks`, `check-util`, `check-vt`,
`check-flat`, `check-idle`, the scan shift and the floorplan check were
run. The final stage was then run again with the supply connection that
`flow/fhc_top/final_eco.tcl` now makes, and only `grid` and `ir` were run
on its database. `make handoff` was not run. Each call of a final
stage merges the GDS again (the flow's merge always runs), after which a
level's sign-off run has to be repeated on the new GDS.

The test command is `make ci`. The project needs the installed `signoff`
command (the project's sign-off), OpenROAD-flow-scripts in `$FLOW_HOME`,
Yosys, Verilator, Icarus Verilog, OpenROAD, KLayout and Python 3 with
NumPy and pytest.
