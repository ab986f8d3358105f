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

![Routed top level of the sixth pass: eight partitions on the south edge, the SRAMs and the top's cells in the north band, signal wires coloured by metal layer](runs/fhc_top_small.png)

The same picture at full width is
[runs/fhc_top_final.png](runs/fhc_top_final.png) (run record "Top sixth
pass"). Both leave out the power grid, and the wires on M1 to M3 are drawn
under the cells.

The routed partition of the sixth pass is in [runs/fhc_port_final.png](runs/fhc_port_final.png).

The design is **not signed off**. Both levels were built a sixth time from
synthesis (run record "Top sixth pass"): the partition with the flow of
commit f0e93e0, which signs off (SIGNOFF PASS, 27 checks), and the top
with the flow of commit c0b360c. The top's full sign-off run is SIGNOFF
FAIL with 25 checks passed. Its timing is met in both modes at every
corner, and drc, LVS and routing pass. Electrical fails on two pins of the
config clock selector's input (0.3715 ns of slew against 0.32 at SS),
and clock slew is open on 20 register pins (77.3 ps against 60 at TT).
Three more checks (rtl, routing, slack) passed every item and failed only
on pending rows that the run found stale, which are removed here. The RTL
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
| fhc_port full sign-off | SIGNOFF PASS | **SIGNOFF PASS**: 27 checks, setup +27.3 ps (SS), hold +7.4 ps (FF), rtl and equivalence pass, 0 router violations, DRC and LVS pass | `signoff run signoff/fhc_port.toml --record` on the partition built again from synthesis with the flow of commit f0e93e0 (sixth pass); run table, runs/runs.rst |
| Partition core clock insertion and skew | 350 ps, 80 ps | 293.0 ps, 37.1 ps (SS); 189.2 ps, 31.1 ps (FF) | `make port-clocks` on the routed partition of the sixth pass |
| Forwarded-clock insertion, lane spread | 200 ps, 40 ps | from the top pins: 186.5 ps, spread 6.9 ps (SS); 101.5 ps, 6.9 ps (FF), every port | `make check-lanes` on the final top of the sixth pass with the sign-off run's parasitics (flow of commit c0b360c); runs/lane_report.txt |
| Lane setup and hold slack, 136 lanes | 50 ps each | at the top pins: setup 335.2 ps, hold 135.5 ps (SS); 300.6 and 209.8 ps (FF), every lane; in the partition's own window, which counts from the rx registers' mean arrival: 77.4 ps (SS) and 147.4 ps (FF) | `make check-lanes`, same run; `make port-clocks` on the partition of the sixth pass |
| Top clock insertion across the hierarchy | 600 ps | 671.7 ps at SS (open; 672.4 ps on the fifth pass) | `make check-clocks`, same run |
| Top clock skew across the hierarchy | 100 ps | 148.2 ps at SS, 115.5 ps at FF: open (186.6 and 187.6 ps on the fifth pass) | same |
| fhc_top timing at global route | met | 0 overflow (9.00% of the capacity); one corner loaded: setup -54.3 ps (SS, 30 endpoints, the worst through 15 hold buffers on the `sym_strobe` input), functional hold +15.0 ps (FF), shift hold -19.0 ps (FF, 80 endpoints) | `make top-grt`, flow of commit bb8062d with the root-gate change of c0b360c; run record "Top sixth pass", section 3 |
| fhc_top routing | clean | 0 router violations (1 h 44 min on 8 threads); the final stage's 31 hold buffers routed to 0 violations, and its check with every wire plain found one corner marker after the first run and none after the second | `make top-final`, flow of commit c0b360c; same run record, sections 4 and 5 |
| fhc_top timing at sign-off | met | **met** in both modes at SS, TT and FF: setup +10.7 ps (SS), hold +5.5 ps (FF, shift) and +5.7 ps (FF, func), every endpoint | full sign-off run below |
| fhc_top full sign-off | SIGNOFF PASS | **SIGNOFF FAIL**, 25 checks passed: electrical fails on 2 pins (slew 0.3715 ns against 0.32 at SS, the config clock selector's input); clocks open (clock slew 77.3 ps against 60 at TT on 20 register pins); rtl, routing and slack passed every item and failed only on their pending rows, which are removed; drc, LVS, equivalence, gate-level simulation, crossings, grid, IR and power pass | `signoff run signoff/fhc_top.toml --record` on the top of the sixth pass; run record "Top sixth pass", section 6 |
| Flat timing, both levels | met | functional: met at SS and FF (setup +10.7 ps, hold +5.7 ps); shift hold on partition endpoints only: -63.6 ps at SS (136) and -62.6 ps at FF (170), open (-27.0 ps on 223 on the fifth pass) | `make check-flat` with the sign-off runs' netlists and parasitics, sixth pass |
| Scan shift through every chain | all pass | 36 of 36 chains at the top (its own 14,454 flops in 4 chains of 3,612 to 3,614, and the partitions' 32), 4 of 4 in the partition (1,113 to 1,448 flops) | `scripts/scan_shift.sh` on the final databases of the sixth pass; the floorplan check passes on both (464 and 193 items) |
| fhc_port cells at synthesis | plan 30,000, ceiling 60,000 | 36,940 | signoff `size`, run above |
| fhc_top cells | corrected plan 90,000, ceiling 180,000 | 95,591 at synthesis (size check passes) | signoff `size`, same run |
| SLVT share | at most 28% | partition 15.5%, top 10.3%, hierarchy 14.1% | `make check-vt` on the final databases of the sixth pass |
| Utilization | 58% and 52% | partition 57.7% (passes), top 52.7% against a band of 48.0 to 52.5% (open) | `make check-util` on the final databases of the sixth pass |
| Idle ratio | at most 15% | 16.9% for the block (partitions 6.1%, top's own cells 62.1%), bench activity on the final netlists: open (16.5% on the fifth pass) | `make idle-report` on the sign-off runs' netlists and parasitics, sixth pass; runs/idle_ratio.txt |
| IR drop, partition | 1% share | 0.28% (VDD), 0.30% (VSS), fed over the M5 pins | partition sign-off run |
| IR drop, top, fed at the bumps | 2.0% | 1.52% (10.7 mV, worst net) | full sign-off run of the sixth pass, with the bump file of the 270 um die |
| CI | passes in a fresh clone | `.ci/run` passed in 21 minutes with an empty HOME | commit c0b360c |

## What is closed and what is open

Closed: the specification, interface, integration notes and design review
(doc/), the bit-accurate reference model with its case generator, the full
RTL of both levels (frozen), the self-checking testbench with twelve runs,
coverage, the mutant bar with every survivor answered, the four-state
check, scan at both levels with balanced chains, and the partition from
RTL to a signed-off GDS, with every register element named as in the RTL
(its `rtl` check passes).

Closed on the sixth pass (run record "Top sixth pass"): the partition
signs off again from synthesis with its lane window met in its own
constraints (77.4 ps at SS against 50); the top meets timing at sign-off
in both modes at every corner (its `sym_strobe` pin now lies above its
register, and shift-mode hold is repaired again after global route,
outputs included); both levels' registers match the RTL (`rtl` passes);
the final stage's ECO route is checked with every wire plain, and the top
passes drc and the routing check; every lane passes from the top pins at
both corners (spread 6.9 ps), every scan chain shifts, and the SLVT share
and the floorplan check pass.

Open, each with its reason and, where a check fails, its row in
signoff/pending:

- Top electrical: the config clock selector's inverter (INVx1) stands
  98 um from its mux on a net that case analysis holds constant, so the
  slew repair after global route skipped it (0.3715 ns at the mux input
  against 0.32 at SS). That repair now lifts the case for `scan_en` and
  `scan_mode`; the change is committed and not yet built.
- Top clock slew: 20 register pins behind the gate `_168765_` read 77.3
  ps at TT against 60 (42 pins at 72.8 ps on the fifth pass). Their leaf
  buffers stand in the channels of the Jacobi SRAM band, and a leaf there
  clocks registers in two channels, across an SRAM (81.8 ps at SS behind
  25 ps of wire). The clock-tree stage cut a leaf by its spread and reach,
  both within bounds here; it now also cuts a leaf across a macro, which
  is committed and has run through the clock-tree stage but is not yet
  routed.
- Hierarchy clock window (`make check-clocks`: insertion 671.7 ps and
  skew 148.2 ps at SS, 115.5 ps at FF, against 600 and 100). The partitions' registers
  alone reach about 620 ps at SS, and the top's registers, balanced on
  placement wires, spread by about 115 ps once routed. A balance on
  placement wires cannot close it (run record "Top sixth pass", section
  7); the padding must be set again on global-route wires at both
  corners. Three passes have tried (leaf cuts, SRAM taps, far gates).
- Flat shift-mode hold across the partition pins (`make check-flat`:
  -63.6 ps at SS on 136 and -62.6 ps at FF on 170 partition endpoints;
  functional timing is met flat at both corners). The top pads the partitions' scan clock past its latest register, while
  the partition's shift constraints count its inputs from its own
  register mean, and the partition's capture delay sits in its shift
  clock path too. The sign-off times a partition with one Liberty view
  for each corner in both modes (`[[macro]]` takes one `lib` a corner), so
  it sees neither class, and the flat check stands in for it (same run
  record, section 7).
- Hold over-repair: the flow's hold repair with both corners loaded put
  7,280 buffers in after the tree (982 on the fifth pass), partly because
  the fast corner takes the divided clock's source latency from the slow
  corner there. The proposed trim after the flow's repairs is not built.
- Top utilization is 52.7% against 52% (band to 52.5%), grown by that
  hold repair and by 1,103 padding buffers.
- The idle ratio is 16.9% against 15% (16.5% on the fifth pass). The
  partitions idle at 6.1% of their load, but the top's own cells idle at
  14.2 mW against 22.8 mW, mostly its clock tree, its padding buffers and
  the registers on ungated branches.
- `make signoff` has not run from a clean checkout, and release 1.0 has
  not been made, since no top has signed off.
- The final stage's guard session reads a setup figure of its own
  (-1,071.3 ps on the fifth pass), which a fresh session on the same swaps
  does not. It was not traced.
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

`make signoff` was not run as one target in this state. The partition ran
`make port-views` from synthesis, `make port-clocks` and its full sign-off
run. The top ran `make top-grt` and `make top-final` from synthesis (the
final stage's stamp was written after the run for the scripts of commit
c0b360c, with which the stage ran), its full sign-off run, `check-util`,
`check-vt`, `check-lanes`, `check-clocks`, the scan shift and floorplan
checks of both levels, `check-flat`, `make lane-report`, `make
idle-report`, `make pictures` and `make handoff` (24 views and a MANIFEST
in build/handoff).

The test command is `make ci`. The project needs the installed `signoff`
command (the project's sign-off), OpenROAD-flow-scripts in `$FLOW_HOME`,
Yosys, Verilator, Icarus Verilog, OpenROAD, KLayout and Python 3 with
NumPy and pytest.
