.. ============================================================================
.. fhc_top_tenth.rst
.. Clean make signoff of commit 6a6a6fe
.. ============================================================================

==============================================================
Run record: clean build of commit 6a6a6fe
==============================================================

``make signoff FLOW_THREADS=12 SIGNOFF_JOBS=10`` was run in a fresh clone
with an empty build folder. It is the first build of the top's RTL as
repaired at commit 4689d68 (``top_seq`` and ``top_cfg``). The partition's
RTL, the constraints and the flow are those of commit ca9d695, whose
build was lost in the top's detailed route (run record "Clean build of
commit ca9d695").

The partition's stages ran on the clone at commit b0aa4c3, whose partition
sources are those of commit 6a6a6fe. The clone was brought to commit
6a6a6fe before the top's synthesis and to commit 36bb763 after the
partition's sign-off run. These later commits change only the bench, the
model, the checks and the documents, so no flow stage was started again.

1 Run times
===========

The machine has 15 cores and 47 GB, and is about 1.6 times faster per
core than that of the clean build of commit ca9d695.

========================== =========== ==========
Stage                      Time        Threads
========================== =========== ==========
Partition, synthesis to    53 min      12
views
Top synthesis              4 min       12
Top floorplan              2 min       12
Top placement              17 min      12
Top clock tree             25 min      12
Top global route           1 h 32 min  12
Top detailed route         2 h 2 min   12
Top final stage            43 min      12, failed
========================== =========== ==========

2 Partition
===========

The partition has the figures of the builds of commits f2a41e4 and
ca9d695, but for its power, which rests on the bench's activity. The
recorded sign-off run of ``make signoff``:

.. code-block:: text

   SIGNOFF PASS fhc_port: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   figures: ... synth_cells=36940 die_area_um2=9751.1 ... cell_area_um2=5345.4 ... power_mw=11.503 period_ns=1 setup_slack_ns=0.026444 hold_slack_ns=0.006841 ...

``signoff run signoff/fhc_port.toml --release`` on the same partition:

.. code-block:: text

   SIGNOFF PASS fhc_port: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

``make port-clocks`` gives the figures of those builds to the digit:

.. code-block:: text

   core insertion                         293.2       350     met
   core skew                               36.0        80     met
   lane clock insertion                   146.5       200     met
   lane clock-minus-data spread            15.1        40     met
   lane setup and hold slack               79.0        50     met

at SS, and 189.4, 30.5, 79.3, 8.6 and 145.3 ps at FF.

3 Clock tree
============

.. code-block:: text

   [INFO FLW-0064] partition clock pins reached by 284 ps, their registers by 548 ps, top registers by 614 ps
   [INFO FLW-0065] core tree: 1084 padding buffers to 614 ps, latest sink now 618 ps
   [INFO FLW-0065] config tree: 22 padding buffers to 601 ps, latest sink now 602 ps
   [INFO FLW-0065] scan partition tree: 3 padding buffers to 791 ps, latest sink now 780 ps
   [INFO FLW-0136] scan clock: top registers by 832 ps, their mean 758 ps, partition registers by 778 to 780 ps (lead 54 ps), view latency 325 ps, 0 root and 0 pin padding buffers
   [INFO RSZ-0046] Found 5156 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 8440 hold buffers.
   [INFO FLW-0177] 414 shift-mode hold buffers added
   [INFO FLW-0170] func mode, fast corner: 1695 of 8854 hold buffers can come off, 2 put back, worst hold 9.4 ps
   [INFO FLW-0173] 1018 surplus hold buffers taken off

The hold repair began at -352.4 ps on ``u_cfg.cfg_reset_n``, whose data
comes from the early-clocked divider, and spent most of its 6,070
iterations on endpoints within the 15 ps margin. A read-only session on
``4_cts.odb`` (a scratch script that follows each ``hold*`` cell to its
loads) counted 7,836 hold cells, all ``BUFx2_ASAP7_75t_R``, whose loads
are 3,333 scan inputs (``SI``), 807 ``D`` pins and logic inputs; by unit,
1,662 lie in ``u_jacobi``, 741 in ``u_seq``, 484 in ``u_cov``, 450 in
``u_cfg``, 418 in ``u_sum``, 217 in ``u_bfp`` and 2,570 on cells whose
names carry no unit. The build of commit ca9d695 had 8,329 hold cells
after its global route.

4 Global route and the clock window
===================================

Global route ended with no overflow (9.26% of the capacity used). The
clock window's three rounds did not bring the insertion down this time:

.. code-block:: text

   [INFO FLW-0182] clock window, round 1:
   slow: insertion 669.6 ps, skew 81.4 ps now; 653.2 and 125.9 ps estimated
   fast: insertion 467.1 ps, skew 108.5 ps now; 450.6 and 121.9 ps estimated
   85 pads off, 6 on, 0 on falling-edge registers
   [INFO FLW-0182] clock window, round 2:
   slow: insertion 660.4 ps, skew 124.9 ps now; 660.4 and 125.3 ps estimated
   fast: insertion 454.4 ps, skew 120.0 ps now; 454.4 and 128.4 ps estimated
   5 pads off, 10 on, 0 on falling-edge registers
   [INFO FLW-0182] clock window, round 3:
   slow: insertion 660.4 ps, skew 133.6 ps now; 660.4 and 124.9 ps estimated
   fast: insertion 454.4 ps, skew 126.8 ps now; 454.4 and 126.8 ps estimated
   1 pads off, 3 on, 0 on falling-edge registers

The latest sinks at SS in the window's own timing (``top_slow.tsv`` of
its last round) are the registers that drive ``bas_wr_a`` and
``bas_wr_b``, the Jacobi engine's row of weights, at 660.4 ps. They were
placed at the west edge (x = 71 um for ``bas_wr_a[32]``) beside the
basis SRAMs that they write, and their clock comes from the Jacobi gate at
x = 525 um through its tree, a wire chain and a gate that synthesis cloned
for them (``clone_1__171873_``, at x = 147 um). No pad lies on that path,
so the window can only take pads off the other sinks, which widens the
skew. In the build of commit ca9d695 the window's estimate was 589.5 ps.
Where the placer put these registers in that build is not known, since
its databases are lost.

The stage's repairs then gave:

.. code-block:: text

   [INFO RSZ-0094] Found 580 endpoints with setup violations.
       final |       0 |     299 |      113 |      0 |    14 |    +0.0% |    0.117 |    -6893.3 |        0.0 |      0 | u_seq.g_stage\[0\].swap_d\[0\]$_SDFF_PN0_/D
   [INFO RSZ-0046] Found 1682 endpoints with hold violations.
       0 |       0 |       0 |            0 |    +0.0% | -140.461 | -10123.146 | s_axil_rdata[12]$_DFF_P_/D
   final |       0 |    1759 |            0 |    +0.2% |  15.003 |   0.000 | u_jacobi.u_rotate.u_gain_i.high_plus[18]$_DFF_P_/SI
   [INFO RSZ-0032] Inserted 1759 hold buffers.
   [INFO FLW-0177] 64 shift-mode hold buffers added
   [INFO FLW-0170] func mode, fast corner: 1873 of 10475 hold buffers can come off, 11 put back, worst hold 14.2 ps
   [INFO FLW-0170] shift mode, slow corner: 1499 of 1499 hold buffers can come off, 0 put back, worst hold 18.9 ps

The worst hold misses at the start of the repair were the 32 paths from
``read_value_held`` (clk_core) to ``s_axil_rdata`` (clk_cfg), added by the
repair of the config unit at commit 4689d68. Each is a single register to
register hop, and at FF the clk_cfg registers trail the core registers,
as the clock-tree script notes for the divider's selector. The hold repair
took 3,259 s. At the clock tree the same path read +9.2 ps at FF on placement
wires with one hold buffer (a scratch timing session on ``4_cts.odb``).
After the trim 8,976 hold buffers stand.

``scripts/utilization.py`` on ``5_1_grt.odb``:

.. code-block:: text

   fhc_top   205445  15932  14466       78009             52.8  48.0 to 52.5
   MISS fhc_top: utilization 52.8%, target 52% (from 48.0 to 52.5)

5 Detailed route
================

Detailed route ended with no violation after seven iterations, with
1,068,329 um of wire:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 30557.
   [INFO DRT-0199]   Number of violations = 3344.
   [INFO DRT-0199]   Number of violations = 2003.
   [INFO DRT-0199]   Number of violations = 37.
   [INFO DRT-0199]   Number of violations = 1.
   [INFO DRT-0199]   Number of violations = 1.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-0198] Complete detail routing.

It peaked at about 30 GB of the machine's 47 GB, as ``free`` read it
during iterations 0 and 1.

6 Final stage
=============

The final stage's flavour swaps ran as in earlier builds (333 swaps
applied). Hold misses that no swap mended then got buffers, and the ECO
route of those buffers' nets (``flow/fhc_top/eco_route.py``) left four
violations after its five attempts, so the stage stopped with an error and
``make signoff`` ended before the top's sign-off run:

.. code-block:: text

   [INFO FLW-0147] route 1: 12 violations, 6 held nets among them (253 s)
   [INFO FLW-0147] route 2: 3 violations, 0 held nets among them (295 s)
   [INFO FLW-0147] route 3: 4 violations, 0 held nets among them (269 s)
   [INFO FLW-0147] route 4: 4 violations, 0 held nets among them (267 s)
   [INFO FLW-0147] route 5: 4 violations, 0 held nets among them (301 s)
   RuntimeError: ECO detailed route left 4 violations (.../6_1_eco_route_drc.rpt) and 0 nets without a wire

The four are ``Lef58CutSpacingTable`` markers on V5, all on one net
(``net17346``), at y = 262.6 um and x = 128.9 to 140.9 um, in the north
band above the basis SRAMs. Section 8 gives their cause.

7 Not run
=========

The top's sign-off run, ``make checks``, the lane and idle reports, the
pictures, the top's ``--release`` run and ``make handoff`` were not run
on this build, since it has no final database. The figures of the
integration notes are therefore still those of the build of commit
bcd096a.

8 Cause of the four V5 markers
==============================

The ECO route was run again, with the same script and settings, on
copies of the stage's databases (``6_1_fill.odb.partial``, the state at
the start of its fifth attempt). It left the same four markers.

``net17346`` joins ``place17347/Y`` (BUFx6f, at 151.9, 261.9 um) to the
new hold buffer ``eco_hold_7036091/A`` (at 125.7, 262.7 um). Between them
lies the basis SRAM ``u_seq.u_basis_b1.u_macro`` (x = 128.1 to 144.9 um),
which blocks M1 to M4, so the net must cross it on M6. Incremental global
route gave the net an M6 guide in the GCell row at y = 261.63 to 262.20
um, which holds the VSS and VDD M6 straps of the power grid. Of its nine
M6 tracks, seven lie under the straps and the other two are too close to
a strap of that width. The router left the guide for the row above and
changed between tracks 262.608 and 262.672 um once in every work area,
each time with an M5 jog of 64 nm and two VIA56 cuts 32 nm apart, where
the V5 spacing table asks for 34 nm:

.. code-block:: text

   PATH M5  pt [128.94, 262.608] pt [128.94, 262.672]   (VIA56 at both ends)
   PATH M6  pt [127.692, 262.608] pt [128.94, 262.608]
   PATH M6  pt [128.94, 262.672] pt [132.924, 262.672]

Both cuts of each pair belong to ``net17346``, so each marker names that
net alone. A net routed again from nothing keeps its guides, so the
router made the same route in attempts 3, 4 and 5. With the net's guides
grown by one GCell on every side, the same attempt routed it as one
straight M6 run on track 262.736 um with no violation.

The later check of that attempt, with every wire plain, found seven
corner-spacing markers between the new wires and held nets, which the
router does not see while the held nets are special wiring. Freeing those
nets and routing again moved the markers to their neighbours: a run of
the mended script from this state for five attempts ended with six such
markers. That run was continued from its fifth check with twelve rounds
allowed and with a check that also counted markers naming one net alone.
Its checks of rounds 6 and 8 found three and zero markers between two
nets, and it was stopped in round 9, which it spent on ten markers of one
net each (end-of-line and spacing markers of two rerouted nets, of the
kind that the check also finds on wires of the main route). The committed
check counts markers between two nets only, so it would have ended clean
after the eighth round. These runs were made in a scratch folder beside
the flow of the next build, so their times are not comparable with
section 6.
