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

![Routed top level of the layout of commit d639e2c: eight partitions on the south edge, the SRAMs and the top's cells in the north band, signal wires coloured by metal layer](runs/fhc_top_small.png)

The same picture at full width is
[runs/fhc_top_final.png](runs/fhc_top_final.png) (run record "Top
layout of commit d639e2c"), both made by `make pictures`. Both leave out
the power grid, and the wires on M1 to M3 are drawn under the cells.

The routed partition of the clean build of commit 746faf2, on which that
top stands, is in [runs/fhc_port_final.png](runs/fhc_port_final.png).

The design is **not signed off**. Both levels give SIGNOFF PASS in their
recorded runs on the top layout of commit d639e2c and its partition, but
that layout was not made by one clean `make signoff`, and four of the
project's own checks stand open in `signoff/pending`. The RTL of commit
0dc31c0 mends the lockstep again, and commit d4a8839 mends the cause of
the flat shift-mode hold misses. The clean build that carries both has
signed off its partition again and routed its top globally with no
overflow (run record "Clean build of commit 0dc31c0"). Its detailed route
did not finish, and its final stage, sign-off and the project's checks
were not run, so the layout of these commits is not finished. The last
finished top layout is that of commit d639e2c, and every top layout
figure below is from it. The status
below is that of the commit that last changed this file.

- The top's RTL was repaired at commit 4689d68 (`top_seq` and `top_cfg`;
  the partition's RTL is unchanged), and the lockstep's exemption of a
  port that discarded its flag was mended again at commits f9d2186,
  ea0ce03 and d639e2c. The exemption pairs the discarded flag with the
  nearer start. It ends at the next start, or after the lesser of
  `LOCK.timeout` and the cycles from the last start to the discard. A
  start takes an exempt port whose flag is at its head, and an exempt port
  that a start leaves out is late for it when its flag follows while the
  symbol runs, within `LOCK.timeout` cycles and before half the greater of
  the last two start spacings (commit 0dc31c0). Where no start came since
  the core reset or since `CTRL.enable` was last 0, the first discard of a
  flagged vector takes the place of the last start (commit 0dc31c0). `CARRIER` is
  held for each symbol, a basis swap takes effect only between the
  subbands of a Jacobi pass, and the config unit reads core values from
  registers that change only where clk_cfg falls. Each rule has a bench
  check that fails on the RTL before its mend (Verification, sections 4.1
  to 4.4 and 10).
- The top of commit d639e2c was laid out anew from synthesis, on the
  partition of the clean build of commit 746faf2, whose RTL and scripts
  are unchanged, with the final stage of commit 4c72d07. Global route has
  no overflow, detailed route no violation after seven iterations, and
  the final stage's report of its routed hold buffers meets setup and
  hold at SS and FF in both modes (setup +15.2 ps at SS, hold +6.3 ps at
  FF in shift mode and +8.0 ps in functional mode). Its clock-edit plan
  found nothing to edit (run record "Top layout of commit d639e2c",
  sections 3 and 4). Its recorded sign-off run at commit c227dc9 gives
  **SIGNOFF PASS** with 30 checks: setup +15.2 ps at SS, hold +6.3 ps,
  248.8 mW, port budgets and skew, DRC, LVS, IR drop, equivalence, the
  gate-level bench and mutants among them. A first run, stopped after 15
  checks, had failed its slack check only because nothing failed under
  the pending row of setup at SS, and that row is removed (same run
  record, section 5). The partition's recorded sign-off
  run at commit d639e2c gives SIGNOFF PASS with 27 checks and the same
  figures as before (setup +26.4 ps, hold +6.8 ps, 11.503 mW).
- The recorded sign-off run of the clean build of commit 746faf2, with
  the final stage of commit 7ecaf62, fails on one item: setup at SS by
  29.6 ps on one endpoint, the enable
  of the clock gate `clone_1__170731_` from `u_seq.pass_in_subband`. The
  gate is clocked near the tree's root, 261 ps before its launch register.
  The run passes 28 checks, DRC, LVS, IR drop and mutants among them. The
  final stage's clock-pin edits met the two other items on which the
  build of commit 7111eff failed: shift-mode hold at FF, and the port skew
  of `u_bfp.half_busy[1]`, now +21.9 ps from the port budgets' mean (run
  record "Clean build of commit 746faf2", sections 6 and 7). The final
  stage now also moves the register that launches such a miss up its own
  clock buffers. On a copy of that build's final database this brings the
  gate's enable to +20.0 ps at SS and leaves the paths of the two moved
  registers at -7.2 and -5.7 ps of hold at FF, for the hold buffers that
  follow to mend. The layout of commit d639e2c did not need it, so no
  flow has yet made such a move.
- The clean build of commit f9d2186 routed its top with no violation,
  and its final stage met setup and hold at SS and FF in both modes after
  its hold-buffer ECO route ended clean in the third round. Its partition
  signed off again (SIGNOFF PASS, 27 checks). The top's recorded sign-off
  run passed 24 checks, slack with all 48 items, LVS, IR drop and mutants
  among them, and failed its clock check. Thirteen clock pins read up to
  63.2 ps of slew at TT against 60 ps, on one leaf routed round an SRAM
  that stood between the leaf's registers and its driver. The run was
  stopped before routing and DRC ended, so it has no verdict. Commit
  7111eff buffers such leaves in the clock tree (run record "Clean build of
  commit f9d2186", sections 6 and 7). That build's RTL is not the current
  one, so it was not mended by ECO.
- The clean build of commit 6a6a6fe signed off its partition (SIGNOFF
  PASS, 27 checks recorded, setup +26.4 ps, hold +6.8 ps, and 28 with
  `--release`) and routed its top with no violation, but its final stage
  stopped: the ECO route of its hold buffers left four V5 cut-spacing
  markers on one net, whose guide lay under the power straps (run record
  "Clean build of commit 6a6a6fe", sections 6 and 8).
- The project's own checks last read a finished top in the clean build
  of commit f9d2186 (run record "Clean build of commit f9d2186", section
  8), and were not run on the later layouts. Rows of the table below that
  name an older build were not measured again.

## Targets and results

The figures below come from the runs named beside them. Flow figures are at
the slow corner (SS, 0.63 V, 100 C) with 5% derates and the specified
uncertainties. Figures that rest on placement estimates, an abstract or
the SRAMs' typical-only view are estimates.

| Target | Limit | Result | Run |
|---|---|---|---|
| Core cycles per RE at the output | at most 10.9 | 10.01 | bench `workload`, `signoff run signoff/fhc_top.toml --only lock,design,bench,coverage,mutants` on commit 959177a (RTL of commit 0dc31c0) |
| Port pins to a PRB's last beat | at most 72 cycles | 56.8 (budget 58, Specification 6.1) | same run |
| Jacobi sweep of one subband | at most 50,000 cycles | 45,390 (copy, sort and output included) | same run |
| Bench runs on RTL, both levels | all pass | 12 of 12 (23 items at the top, 5 at the partition) | same run; `signoff run signoff/fhc_port.toml --only lock,design,bench,coverage`, commit 36bb763 |
| Coverage, lines and branches | at least 90% | top 99.5% and 99.1%, partition 98.8% and 97.8% | same runs; partition figures from its sign-off run of the clean build of commit f2a41e4 |
| Mutants | 85% of 30, 70% of 20 control | top 93.3% and 90.0% (28 of 30 and 18 of 20), partition 93.3% and 90.0% | top: run above (Verification, sections 9.3 and 9.8); partition: `--only mutants` on the bench of commit e4eeb6c |
| RTL against netlist at the config boundary | no difference | 1,132 core cycles, 0 differ; its probe differs in 619 | `make cfg-compare` (Verification, section 10), commit ac46a75 |
| No control output unknown after reset | none | none at either level | `make xcheck`, in CI |
| fhc_port full sign-off | SIGNOFF PASS | **SIGNOFF PASS**: 27 checks, setup +26.4 ps (SS), hold +6.8 ps (FF), power 11.503 mW, rtl and equivalence pass, 0 router violations, DRC and LVS pass; `--release` on the same partition: SIGNOFF PASS, 28 checks | `signoff run signoff/fhc_port.toml --record` in the clean `make signoff` of commit f9d2186 (run record "Clean build of commit f9d2186", section 5), again with the same figures at commit d4a8839 in the clean build of commit 0dc31c0 (run record "Clean build of commit 0dc31c0", section 2), and `--release` on the same partition in the clean build of commit 6a6a6fe |
| Partition core clock insertion and skew | 350 ps, 80 ps | 293.0 ps, 37.1 ps (SS); 189.2 ps, 31.1 ps (FF) | `make port-clocks` on the partition of the clean build of commit bcd096a |
| Forwarded-clock insertion, lane spread | 200 ps, 40 ps | from the top pins: 186.5 ps, spread 6.9 ps (SS); 101.5 ps, 6.9 ps (FF), every port | `make check-lanes` on the final top of the clean build of commit bcd096a, with its sign-off run's parasitics |
| Lane setup and hold slack, 136 lanes | 50 ps each | at the top pins: setup 335.2 ps, hold 135.5 ps (SS); 300.6 and 209.8 ps (FF), every lane; in the partition's own window, which counts from the rx registers' mean arrival: 77.4 ps (SS) and 147.4 ps (FF) | `make check-lanes`, same build; `make port-clocks` on its partition |
| Top clock insertion across the hierarchy | 600 ps | 584.6 ps at SS, 404.8 ps at FF (passes; 631.8 ps in the clean build of commit f9d2186) | `make check-clocks` on the final databases of the top layout of commit d639e2c, with its sign-off runs' parasitics (run record "Top layout of commit d639e2c", section 6) |
| Top clock skew across the hierarchy | 100 ps | 118.7 ps at SS (open), 98.9 ps at FF (161.1 and 142.5 ps in the clean build of commit f9d2186) | same |
| fhc_top timing at global route | met | 0 overflow (9.17% of the capacity); the resizer's two-corner view reads setup -40.5 ps on scan-in pins, which it times on the core clock (-90.8 ps in the build of commit 746faf2) | top layout of commit d639e2c; run record "Top layout of commit d639e2c", section 3 |
| fhc_top routing | clean | 0 router violations after 7 iterations (1 h 30 min on 12 threads); the final stage's hold buffers (147 nets) routed clean in the fifth ECO route run | same layout; same run record, sections 3 and 4 |
| fhc_top timing at sign-off | met | met: slack 48 of 48 items, setup +15.2 ps at SS, hold +6.3 ps, every port budget and skew item; the build of commit 746faf2 missed setup at SS by 29.6 ps on one clock gate's enable | recorded sign-off run of the top layout of commit d639e2c at commit c227dc9; run record "Top layout of commit d639e2c", section 5 |
| fhc_top full sign-off | SIGNOFF PASS | **SIGNOFF PASS**: 30 checks, 97,358 cells at synthesis, 248.8 mW, DRC, LVS, IR drop, rtl, equivalence and mutants pass; the runs of the clean builds of commits 746faf2, 7111eff and f9d2186 failed | `signoff run signoff/fhc_top.toml --record`, same run |
| Flat timing, both levels | met | functional: met at SS and FF (setup +15.2 ps, hold +7.6 ps); shift: met at SS, hold at FF misses by 24.6 ps on 161 partition endpoints (-1,358.5 ps in all), open; the clean build of commit f9d2186 missed by 0.9 ps on one top endpoint | `make check-flat` with the sign-off runs' netlists and parasitics, top layout of commit d639e2c (run record "Top layout of commit d639e2c", section 6) |
| Scan shift through every chain | all pass | 36 of 36 chains at the top (its own 14,609 flops in 4 chains of 3,650 to 3,653, and the partitions' 32), 4 of 4 in the partition (1,113 to 1,448 flops) | `scripts/scan_shift.sh` as `make checks` runs it, on the final databases of the clean build of commit f9d2186; the floorplan check passes on both (464 and 193 items) |
| fhc_port cells at synthesis | plan 30,000, ceiling 60,000 | 36,940 | signoff `size`, run above |
| fhc_top cells | corrected plan 90,000, ceiling 180,000 | 95,591 at synthesis (size check passes) | signoff `size`, same run |
| SLVT share | at most 28% | partition 15.5%, top 11.3%, hierarchy 14.4% | `make check-vt` on the final databases of the top layout of commit d639e2c |
| Utilization | 58% and 52% | partition 57.8% (passes), top 52.8% against a band of 48.0 to 52.5% (open; 15,947 um2 of top cells) | `make check-util`, same databases |
| Idle ratio | at most 15% | 17.4% for the block (partitions 6.1%, top's own cells 62.7%), bench activity on the final netlists: open (17.1% in the clean build of commit bcd096a) | `make check-idle` on the sign-off runs' netlists and parasitics of the clean build of commit f9d2186 (run record "Clean build of commit f9d2186", section 8) |
| IR drop, partition | 1% share | 0.28% (VDD), 0.30% (VSS), fed over the M5 pins | partition sign-off run |
| IR drop, top, fed at the bumps | 2.0% | 1.52% (10.6 mV, VSS) | recorded sign-off run of the clean build of commit f9d2186 |
| CI | passes in a fresh clone | `.ci/run` passed in 26 minutes with an empty HOME and an environment of PATH alone, beside the top's global route | commit 1eda36b |

## What is closed and what is open

Closed: the specification, interface, integration notes and design review
(doc/), the bit-accurate reference model with its case generator, the full
RTL of both levels, the self-checking testbench with twelve runs,
coverage, the mutant bar with every survivor answered, the four-state
check, scan at both levels with balanced chains, and the partition from
RTL to a signed-off GDS, with every register element named as in the RTL
(its `rtl` check passes).

Closed on the clean build of commit bcd096a (run record "Clean build of
commit bcd096a"): the partition signs off from a clean checkout with its
lane window met in its own constraints (77.4 ps at SS against 50); the
top's signal slew and clock slew pass every pin in its sign-off run (the
config selector's inverter is repaired with the case lifted, and a leaf
across a macro is cut); the top is routed with no violation and its final
stage meets setup and hold at SS and FF in both modes; every lane passes
from the top pins at both corners (spread 6.9 ps), and the SLVT share
passes.

Closed on the clean build of commit f9d2186 (run record "Clean build of
commit f9d2186"): the flat shift-mode hold misses on partition endpoints
(-57.5 ps on 136 in the build of commit bcd096a) are gone with the shift
clock of commit 362d99d; the surplus hold buffers come off after the tree
and after global route (1,792 there) and the shift mode is repaired on its
own constraints (commits ee6a50d and d87b43d); the top's final stage meets
setup and hold at SS and FF in both modes, its hold-buffer ECO route ends
clean, and scan shift, the floorplan check, every lane and the SLVT share
pass on its final databases.

Open, each with its reason and, where a check fails, its row in
signoff/pending:

- The design's sign-off as the requirements define it: one clean `make
  signoff` with SIGNOFF PASS at both levels and the project's checks
  passing. Both levels pass their recorded sign-off runs on the top layout
  of commit d639e2c and the partition of the clean build of commit
  746faf2, but the top was built on that partition by hand, not in one
  clean run, and the clock window, flat timing, utilization and idle
  checks stand open below.
- The final stage's move of a launch register up its clock buffers
  (commit 4c72d07) was tried only on a copy of the final database of the
  clean build of commit 746faf2; the layout of commit d639e2c needed no
  clock edit, so no flow has made such a move yet.
- Hierarchy clock skew (`make check-clocks`: 118.7 ps at SS against 100
  in the top layout of commit d639e2c, where insertion passes at 584.6 ps
  and skew at FF at 98.9 ps; 631.8 ps and 161.1 ps at SS in the build of
  commit f9d2186, which the rest of this item describes). The top's registers arrive from about 498 ps (first
  percentile) to 631.8 ps at SS. The latest 168 (`bas_wr_a`, `bas_wr_b`)
  hang below a far clock gate whose chain began deep in another gate's
  tree, with no padding to take off, and 30 clk_cfg registers follow an
  ICGx1 that drives five split buffers. Without both groups the spread
  would be about 127 ps at SS, the rest coming from the difference between
  global-route and routed clock delay. `flow/fhc_top/clock_gates.patch`
  mends the two groups for a later clock-tree run. It applies with `git
  apply` to the scripts of commit 9f77f1b and still to those of commit
  4c72d07, and no build has used it, so it stays outside the flow and CI
  (run record "Clean build of commit f9d2186", section 9).
- Flat shift-mode hold at FF misses by 24.6 ps on 161 partition
  endpoints in the top layout of commit d639e2c (`make check-flat`, 157
  data and 4 scan endpoints), against 0.9 ps on one top endpoint in the
  build of commit f9d2186. The cause is traced: the top's shift-mode
  sessions read the partitions' functional views, which time their pins
  from core_clk and rx_clk, while in shift mode the partitions clock their
  registers from scan_clk, and the views leave the 5% derates out of their
  check arcs (17.4 ps of hold at FF in the shift view). Commit d4a8839
  raises the shift views' check arcs by the derates' share and has the top's
  final-stage ECO read the shift views in shift mode. The layout that
  carries it has not finished, so the row stays in `signoff/pending`. The
  sign-off reads only the functional views and does not time these paths,
  so the flat check stands in for it.
- The partitions' functional views have the same derate gap: their hold
  arcs at FF on `bc_*` read 14 to 16 ps under the partition's own timing,
  so the top's flow and the sign-off read hold into the partitions that
  much better than flat timing does. Raising them changes the view that
  the top's synthesis reads, and no layout has used such views yet. Flat
  timing of the layout of commit d639e2c met functional hold at FF by
  +7.6 ps, and the flat check stands in.
- Top utilization is 52.8% against 52% (band to 52.5%), with 15,947 um2 of
  top cells in the top layout of commit d639e2c (15,909 um2 in the build
  of commit f9d2186), about 550 um2 over the band.
- The idle ratio is 17.4% against 15% in the clean build of commit
  f9d2186 (17.1% in that of commit bcd096a, 16.9% on the sixth pass).
  The partitions idle at 6.1% of their load, but the top's own cells idle
  at 15.1 mW against 24.1 mW. On the global route of the build of commit
  ca9d695, where they idled at 14.5 mW, 6.65 mW was 471 toggling SLVT
  BUFx12 clock buffers, 1.23 mW padding and 4.84 mW registers. Smaller
  RVT clock buffers put the top's registers over the 600 ps insertion
  limit (1,098 and 693 ps at the clock tree; run record "Clean build of
  commit ca9d695", section 5).
- The final stage of the build of commit 6a6a6fe stopped on four V5
  cut-spacing markers of one net in the hold-buffer ECO route. The net's
  guide lay in the GCell row of the M6 power straps, and a net routed again
  from nothing kept it. Such a net now gets wider guides, and the loop may
  take twelve rounds (commit 173edb0). In the final stage of the build of
  commit f9d2186 the loop ended clean in its third round, and no net there
  was routed again from nothing, so the wider guides are not yet proven in
  a flow.
- The exemption pairs a discarded flag with the nearer start, so a port
  whose flags lag the other ports' by more than half the spacing of symbol
  starts is paired with the wrong start. With one-PRB symbols 200 to 250
  cycles apart and a port 125 to 140 cycles behind after a reset, the
  model leaves that port out of the next start, its flag comes after that
  symbol has ended and is not late, and the later symbols mix two
  front-end symbols (Verification, section 4.2). The interface excludes
  that input (Interface, section 2), and no case checks it.
- The case that checks the end of the exemption after exactly
  `LOCK.timeout` cycles does so for port 2 only; each port has its own
  comparison (Verification, section 4.2). Each of the other exemption
  cases also checks one port's copy of the per-port logic, and only the
  case `reset_short_gap` tells the two bounds of the exemption apart.
  The case `stray_flag_lagging` puts a left-out port's flag between half
  the last start spacing and half the greater one, and fails on a late
  window that ends at a quarter of the greater spacing (Verification,
  section 4.2).
- If `CTRL.enable` returns to 1 after the other ports' flags of a symbol
  and before a lagging port's flag of the same symbol, the lagging port's
  discard is the first one, the other ports are exempt when its next flag
  arrives, and it starts a symbol alone while the others contribute zero.
  This follows Specification 2.3 and joins no two front-end symbols, but
  gives a near-empty output symbol. It was seen in the model and the RTL
  with the enable written 10 ns before the lagging port's flag, and no
  case checks it.
- Release 1.0 has not been made, since the design has not signed off.
- The integration notes (doc/integration.rst) give the figures of the
  clean build of commit f9d2186. The later layouts' figures have not been
  read into them.
- The final stage's guard session reads a setup figure of its own
  (-1,776.6 ps in the build of commit 7111eff), which the stage's other
  sessions on the same swaps do not, and the clock-edit plan's worst setup
  read -1,557.2 ps after its launch-register moves on a copy of the build
  of commit 746faf2, where a new session with the same edits found every
  endpoint met. Neither was traced.
- `flow/fhc_top/eco_vt.tcl` and the partition's ECO (`flow/final_eco.tcl`)
  are separate scripts; folding them reruns the partition's final stage.
- Two mutants of 30 and two of 20 control survive at the top, and two
  of each at the partition; each is argued as equivalent or power-only in
  Verification, section 9.

RTL: the last change is that of commit 0dc31c0, the lockstep's exemption
after a reset or after `CTRL.enable` returns to 1, and its late window,
which ends at half the greater of the last two start spacings
(Specification, section 2.3). The partition's
RTL is unchanged since commit d1cc465.

## Use

| Command | What it does |
|---|---|
| `make ci` | model tests, the four-state check and its probe, the config unit's RTL-against-netlist check and its probe, `signoff run --only lock,design,bench,coverage,mutants` (top) and `--only lock,design,bench,coverage` (partition), the partition through placement with the floorplan check and its bad-input probe, the partition's views, the top's synthesis, and `signoff run --early` on both levels |
| `make cases` | regenerates tests/cases/ from the reference model |
| `make cfg-compare` | the config unit's RTL beside its netlist, every AXI4-Lite output compared on every core cycle, and the probe that must differ |
| `make port-place`, `port-cts`, `port-route`, `port-final`, `port-views` | partition flow stages and its views, under build/flow/ |
| `make top-synth`, `top-place`, `top-cts`, `top-route`, `top-final`, `top-views` | top flow stages and its views |
| `make signoff` | both levels to GDS, the full sign-off run of each, and `make checks` |
| `make checks` | the project's own checks on the final databases: lanes, clocks, utilization, SLVT share, idle ratio, flat timing, scan shift, floorplan, four-state and the config unit against its netlist |
| `make lane-report`, `make idle-report` | the lane capture report and the idle figure from the final databases, written to runs/lane_report.txt and runs/idle_ratio.txt (name the run with `REPORT_RUN=...`); each fails as its check does |
| `make pictures` | layout pictures of the final databases into runs/: the top at 1600 and 600 pixels wide and the partition, with cells by class and signal wires by metal layer |
| `make handoff` | from the final databases and sign-off runs of both levels, without building: GDS, LEF, Liberty at SS, TT and FF, netlists with and without power pins, SPEF and both modes' SDC into build/handoff/, with a MANIFEST |

`make signoff FLOW_THREADS=13 SIGNOFF_JOBS=10` runs in a fresh clone
with an empty build folder; it builds both levels from synthesis to GDS,
runs the partition's recorded sign-off beside the top's flow, then the
top's, and then `make checks`. On the 15-core machine of the clean
build of commit ca9d695 the partition took 1 h 23 min and the top 3 h 31
min from synthesis to the end of global route; detailed route of the
top peaks at about 31 GB, so no second top run should share the machine
with it. The last layout that reached the top's final database is the
top layout of commit d639e2c, built by `make top-route` and `make
top-final` on the partition of the clean build of commit 746faf2; its
sign-off runs, `make check-util`, `make check-vt`, `make check-clocks`,
`make check-flat` and `make pictures` were run by hand on it, and the
rest of `make checks` was not run on it.

The test command is `make ci`. The project needs the installed `signoff`
command (the project's sign-off), OpenROAD-flow-scripts in `$FLOW_HOME`,
Yosys, Verilator, Icarus Verilog, OpenROAD, KLayout and Python 3 with
NumPy and pytest.
