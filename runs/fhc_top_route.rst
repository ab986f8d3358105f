.. ============================================================================
.. fhc_top_route.rst
.. Top level from clock tree to GDS
.. ============================================================================

============================================
Run record: top level from clock tree to GDS
============================================

1 Result
========

The top was taken from detailed placement through the clock tree and
global routing with its own hooks (``flow/fhc_top``), on the floorplan with
the eight-row port buffer strip under the partitions. The placement is that
of the RTL before commit ``1003a1f`` and of the partition views from its
clock-tree database (core clock insertion 390 to 438 ps in
``fhc_port_slow.lib``). Every stage ran on four threads, with its own work
folder, through the ORFS steps ``do-4_1_cts``, ``do-5_1_grt`` and
``do-5_2_route``.

The clock tree and global routing completed: 0 overflow, 1.33 m of wire.
Detailed routing stopped in its first pass at the SRAM pins, which lay off
the M4 track grid, so the run has no routed database, no GDS and no
sign-off run of the routed top. The partition had no routed views or GDS
during the run either.

2 Clock tree
============

2.1 SRAM clock pins
-------------------

Left on the clock nets, the tree builder would put the 31 SRAM clock pins
on its macro tree, ahead of the registers that serve them. The pins are
taken off their nets before the tree is built, and each macro then gets a
clock buffer of its own beside its clock pin. The buffer is driven from the
tree of the macro's own clock net (gated for the covariance banks and the
RB buffer, ungated for the Jacobi banks and the bases), from the net that
feeds the leaf buffer nearest to the pin. The flow prints each choice:

.. code-block:: text

   [INFO FLW-0040] 31 SRAM clock pins held off the tree
   [INFO FLW-0042] u_cov.u_cov_bank0.u_macro on clknet_sram_1, beside leaf clkbuf_leaf_78_u_cov.gclk_regs
   [INFO FLW-0042] u_jacobi.g_memory\[0\].u_memory.u_macro on clknet_sram_10, beside leaf clkbuf_leaf_71_core_clock_regs

The macros came out about 130 ps later than the mean register at the slow
corner (table below). That helps their read paths and costs hold at their
inputs. The next run should take the buffer's input one level higher.

2.2 Config clock divider
------------------------

clk_cfg reaches its registers through the divider flop, an inverter, the
root selector and a tree of its own. With the divider clocked as a leaf,
its registers came 738 ps after the core registers, so every path between
the two clocks failed by about that much. The divider is now clocked
through a buffer of its own from the tap of the core tree that levels the
two means, chosen on measured arrivals:

.. code-block:: text

   [INFO FLW-0044] clk_cfg registers 738 ps after clk_core, divider u_cfg.divider$_SDFF_PP0_ clocked at 933
   [INFO FLW-0045] round 1: tap clknet_0_core_clock at 156 ps, clk_cfg registers 13 ps after clk_core

The tap is chosen at the slow corner. At the fast corner the config
registers come about 100 ps before the core registers, because the path
through the divider scales less than the buffer chains of the core tree,
and that leaves hold misses from clk_cfg into clk_core at the fast corner.

2.3 Insertion and skew
----------------------

The figures below were read from the clock-tree database with placement
estimates, one corner per session, as late arrival at the clock pins.

=================================== ============= ============ ============
Sinks                               Slow (ps)     Fast (ps)    Limit (ps)
=================================== ============= ============ ============
clk_core sinks, mean (13,608)       836           527
top registers, 1st to 99th pct      770 to 934    not read
clk_cfg registers, mean (314)       799           427
partition core_clk pins (8)         378 to 404    237 to 271
SRAM clock pins (31)                891 to 1,011  563 to 672
insertion, latest sink              1,011         672          600
=================================== ============= ============ ============

The partitions' registers follow at the pin arrival plus the view's 390 to
438 ps, about 770 to 840 ps at the slow corner, which the top's registers
are balanced to. Insertion therefore misses the 600 ps limit by far. Of it,
the partition's own tree takes 438 ps, the clock pin and the root selector
(an AO22 that drives the whole trunk) 104 ps, and the trunk from there to
the partition pins about 300 ps.
The top's gated branches (one root gate per unit and 111 gates inferred by
synthesis below them) are then padded with delay buffers up to that
arrival. The top's registers spread from 770 to 934 ps between the 1st and
the 99th percentile, so the spread across the hierarchy is about 175 ps
against 100 ps.

3 Scan enable
=============

Global routing of the first attempt spent over ten minutes in its overflow
passes on one net:

.. code-block:: text

   [WARNING GRT-0281] Net scan_en has a large fanout of 14005 terminals.

The functional constraints hold ``scan_en`` at 0, and the resizer buffers
no net under case analysis, so ``scan_en`` drove every scan flop from its
pin. That also fails the slew limit in shift mode. A new hook of the
placement stage (``resize_setup.tcl``) lifts the case on ``scan_en`` and
``scan_mode`` while the resizer runs. This run was already placed, so the
same commands were applied once to its clock-tree database (705 buffers in
14 nets), and global routing was started again from there.

4 Routing
=========

Global routing (``SKIP_INCREMENTAL_REPAIR = 1``, to reach detailed routing
within the session) finished without overflow on M2 to M7:

.. code-block:: text

   Total         18743741       1988711           10.61%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 1329361 um
   [INFO GRT-0014] Routed nets: 112948

Detailed routing spent 15 minutes on pin access and then stopped in its
first pass, after 24 minutes and with 22 GB of peak memory:

.. code-block:: text

   Failed to find a path between pin u_seq.u_basis_a0.u_macro/rd_out[74] and source aps:
   ( 308 387 3 ) (Idx) / ( 7980 191724 ) (coords)
   [ERROR DRT-0255] Maze Route cannot find path of net u_seq.u_basis_a0.rdata\[18\] in worker of routeBox ( 7980 175560 ) ( 11970 179550 ).
   Error: detail_route.tcl, 54 DRT-0255

All 23 failures lie on the west edges of ``u_seq.u_basis_a0`` (x = 8.15 um)
and ``u_seq.u_basis_b0`` (x = 88.13 um), the pin edges of two basis
macros, for ``rd_out`` and ``wd_in`` pins. Those were the first worker
columns to meet an SRAM pin edge. Every SRAM pin is a 24 nm square on M4
inside the macro's full M1 to M4 obstruction, so it can be reached only
along its own M4 track. With the macros flush with the core's north edge
(y = 170.34 um for the basis macros), every pin centre lay 36 nm off the M4
track grid (origin 12 nm, pitch 48 nm), on all 22 macros.

To test this, a copy of the global-route database had the 22 macros and
the 18,096 M4-M5 vias of their grid lowered by 36 nm, and detailed routing
was started again on it. It passed the point of the first failure with no
DRT-0255 and went on routing:

.. code-block:: text

   [INFO DRT-0195] Start 0th optimization iteration.
       Completing 10% with 1388 violations.

The floorplan now lowers each macro onto the M4 track grid of its pins
(``track_offset`` in ``floorplan.tcl``). The floorplan stage of the
current configuration was run with it and left no SRAM pin off the track
grid. The corrected copy was still in its first routing pass at the end of
the session, so its outcome is not recorded here.

The ECO stage that was to repair the last misses on extracted wires was
written but never run, since no routed database exists. It was left out
of the flow.

5 Sign-off
==========

No whole sign-off run was possible. An early run (``signoff run
signoff/fhc_top.toml --early`` on the globally routed database) passed the
lock and the tap rule (111,367 cells). Its constraint checks stopped at
once, because the partition's views have no typical corner:

.. code-block:: text

   ERROR sdc          0 of 1 items passed, 11 s
           error run: a macro's lib has no entry for TT, typical or typical

A second early run, from a scratch copy of the configuration that gave the
slow view as the typical one, read the partition's arcs and found two
faults of the shift-mode constraints besides the stand-in's own derate
finding:

.. code-block:: text

   FAIL  constrained  17 of 19 items passed, 360 s
           fail input_delay/shift: 8 inputs have no set_input_delay: fe0_clk, fe1_clk, fe2_clk, fe3_clk, fe4_clk and 3 more
           fail clock/shift: 8 register clock pins have no clock: u_port0/rx_clk, u_port1/rx_clk, u_port2/rx_clk, u_port3/rx_clk, u_port4/rx_clk and 3 more

Each open item is listed in ``signoff/pending``.

6 Figures
=========

The figures before and after are given below, at the slow corner for
setup and the fast corner for hold.

Timing was read with the SDC of each stage. Clock-tree figures use
placement estimates, and global-route figures the global route's
parasitics.

=========================== ============ ============ ============ ============
Figure                      Tree, before After setup  After hold   Global route
                            repair       repair       repair
=========================== ============ ============ ============ ============
setup WNS, SS               -748 ps      -336 ps      -397 ps      -486 ps
setup TNS, SS               -77,016 ps   -2,907 ps    -152,635 ps  -551,806 ps
setup endpoints, SS         1,118        21           not counted  3,072
hold WNS, FF                not read     not read     -320 ps      -213 ps
hold endpoints, FF          not read     not read     3,116        1,160
clk_cfg after clk_core, SS  738 ps       13 ps        -37 ps       not read
scan_en fanout              14,005 pins  14,005 pins  14,005 pins  1 buffer
=========================== ============ ============ ============ ============

The first two columns are the repair's own figures, in the flow's session
with both corners loaded. The others were read in one session per corner,
and hold repair had stopped with misses left (RSZ-0064) after adding
612 buffers. The worst setup paths at every stage are the
scan inputs of the far partitions (``scan_in[35]`` to
``u_port7/scan_in[3]``), which the functional mode checks against the
partition's rx clock with the 1 ns crossing bound, counted from the core
registers' mean arrival of about 836 ps. They are a matter of the
constraints, not of repair. The worst hold paths start at the divider,
which now sits 680 ps ahead of the registers that it feeds as data.

7 Not checked
=============

Not run: detailed routing beyond its first pass, the ECO stage, the final
report, extraction, GDS, the drop analysis with the bump feed points, and
every sign-off check but lock and taps. Not checked: hold and setup in
shift mode, the partitions' own insertion from their routed views (the
views used here are from the partition's clock tree), and flat timing
across the hierarchy.
