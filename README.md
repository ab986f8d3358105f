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

![Top level after detailed placement, commit d1cc465: eight partitions on the south edge, SRAMs on the north edge](runs/fhc_top_place.png)

The routed partition (commit 24544f5 flow, 0 router violations) is in [runs/fhc_port_final.png](runs/fhc_port_final.png).

The design is **not signed off**. The partition routes clean and passes
every sign-off check but one shift-mode hold endpoint (-6.9 ps at FF). The top is placed within 5% of the period,
has a clock tree built by design, and its global route has no
overflow, but its timing there is far off (below), so it was not
detailed-routed. The status below is that of the commit that last changed this
file.

## Targets and results

The figures below come from the runs named beside them. Flow figures are at
the slow corner (SS, 0.63 V, 100 C) with 5% derates and the specified
uncertainties. Figures that rest on placement estimates, an abstract or
the SRAMs' typical-only view are estimates.

| Target | Limit | Result | Run |
|---|---|---|---|
| Core cycles per RE at the output | at most 10.9 | 10.01 | bench `workload`, `signoff run --only lock,design,bench`, commit d1cc465 |
| Port pins to a PRB's last beat | at most 72 cycles | 57.1 (budget 58, Specification 6.1) | same run |
| Jacobi sweep of one subband | at most 50,000 cycles | 45,388 (copy, sort and output included) | same run |
| Bench runs on RTL, both levels | all pass | 12 of 12 (the partition through the top's bench), 39.9 s on the loaded machine | same run; partition through `signoff/fhc_port.toml` |
| Coverage, lines and branches | at least 90% | top 99.5% and 99.1%, partition 98.8% and 97.8% | CI rehearsal of commit a7542b4; partition in run record "Port partition, clean route and sign-off" |
| Mutants | 85% of 30, 70% of 20 control | top 93.3% and 90.0%, partition 93.3% and 90.0% (28 of 30 and 18 of 20 each) | `--only mutants` at both levels on the bench of commit e4eeb6c (Verification, section 9) |
| No control output unknown after reset | none | none at either level | `make xcheck`, commit d1cc465 |
| fhc_top setup WNS, detailed placement | -50 ps or better | -23.7 ps (33 endpoints), ideal clocks | `make top-report`, commit d1cc465; run record "Top placement: lockstep and windows", section 4 |
| fhc_port setup WNS, detailed placement | -50 ps or better | +20.8 ps | `flow/report_place.tcl` on the partition built with the flow of commit b4607ee |
| fhc_port routing, DRC, connectivity | clean | 0 router violations, 0 DRC violations, LVS (connectivity) pass | full `signoff run` on the partition built with the flow of commit 24544f5; run record "Port partition, clean route and sign-off" |
| fhc_port timing, extracted | met in both modes | func setup +23.0 ps (SS); shift hold -6.9 ps at FF on one endpoint (scan_in[1]): open | full `signoff run --record` on the partition rebuilt with the flow of commit a7542b4 |
| Partition core clock insertion and skew | 350 ps, 80 ps | 305.8 ps, 44.0 ps (routed, SS) | `make port-clocks`, same database |
| Forwarded-clock insertion, lane spread | 200 ps, 40 ps | 92.9 ps, 8.6 ps (routed, SS) | same |
| Lane setup and hold slack, 136 lanes | 50 ps each | 199.1 ps at SS, 234.6 ps at FF (worst of both) | same |
| Top clock insertion and skew across the hierarchy | 600 ps, 100 ps | 663 ps at SS, registers 646 to 663 ps but the divider flop at 85 ps by design (placement wires): open | run record "Top clock tree by design and route" |
| fhc_port full sign-off | SIGNOFF PASS | SIGNOFF OPEN: 25 checks pass (routing, drc, lvs, electrical, sdc, clocks, ir, power, equiv, rtl, gatesim, bench, coverage, mutants among them); slack open on that one endpoint | same run |
| Scan shift through every chain | all pass | 36 of 36 chains; top 3,567, 3,567, 3,567 and 3,566 flops with one lockup latch | `scripts/scan_shift.sh` on the stitched top placement |
| fhc_port cells at synthesis | plan 30,000, size check 90,000 | 36,473 | signoff `size` |
| fhc_top cells at synthesis | plan 18,000, size check 54,000 | about 94,000 (macros included): open | flow `top-synth` |
| SLVT share | at most 28% | partition 16.8%, top 8.4% | `scripts/vt_share.py` (earlier databases) |
| Utilization | 58% and 52% | partition 59.0% final, top 51% at placement | `scripts/check_floorplan.py`, flow `top-place` |
| IR drop, partition | requirements | 0.28% static, fed over the M5 pins | partition sign-off run |
| CI | passes in a fresh clone | `.ci/run` passed in 35 minutes with an empty HOME | commit e4eeb6c (later commits change records and docs only) |
| Top routing, GDS, DRC, LVS, IR drop with bumps, flat timing, full sign-off | requirements | not reached: open | see below |

## What is closed and what is open

Closed: the specification, interface, integration notes and design review
(doc/), the bit-accurate reference model with its case generator, the full
RTL of both levels, the self-checking testbench with twelve runs, coverage,
the mutant bar with every top survivor answered, the four-state check,
scan at both levels with balanced chains, placement of both levels within
5% of the period, and the partition's clock trees, clean route and GDS.

Open, each with its reason:

- The top's clock tree reaches its registers at 663 ps against 600 ps on
  placement wires, and its repair after the tree leaves setup at -62.0 ps,
  functional hold at -166.4 ps and shift-mode hold at -742.1 ps. In shift
  mode the config tree is clocked about 450 ps before the core tree,
  because ``scan_clk`` enters it after the divider. The run record "Top
  clock tree by design and route" gives the causes and the next fixes.
- The top's global route has no overflow, but setup there reads
  -2,533 ps: the shift-mode hold repair delayed clk_cfg-to-clk_core window
  paths by chains of about 50 buffers. The fix (a delay on the scan branch
  of the config clock mux, so that the two trees are level in shift mode)
  is named in the run record; the top's detailed route, GDS, full sign-off
  run, flat timing and the drop analysis with the bump feed points wait
  for it.
- The partition's last miss is one shift-mode hold endpoint (-6.9 ps at
  FF, scan_in[1] to a weight register's scan input). A hold buffer by ECO
  on the routed database is the fix.
- signoff/pending lists every sign-off check that has no result or misses,
  with its figure.
- The top has about 94,000 cells against 18,000 planned, which fails the
  size check. The Jacobi engine's three 16-stage CORDICs and the
  covariance unit account for most of it. Nothing is padded or cut.
- Two mutants of 30 and two of 20 control survive at each level; each is
  argued as equivalent or power-only in Verification, section 9.
- The RTL is not frozen: the top's clock and hold repair may still call
  for RTL changes (the divider's early clock).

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
since the top is not routed yet.

The test command is `make ci`. The project needs the installed `signoff`
command (the project's sign-off), OpenROAD-flow-scripts in `$FLOW_HOME`,
Yosys, Verilator, Icarus Verilog, OpenROAD, KLayout and Python 3 with
NumPy and pytest.
