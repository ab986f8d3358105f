.. ============================================================================
.. fhc_top_clock_window.rst
.. Core clock window set again on the top's global route
.. ============================================================================

==============================================================
Run record: core clock window on the global route
==============================================================

``make check-clocks`` has missed on every build of the top: on the clean
build of commit bcd096a the core clock read 676.3 ps of insertion and
153.8 ps of skew at SS and 118.2 ps of skew at FF across the hierarchy,
against 600 ps and 100 ps. This record traces the cause on that build's
global route and gives the change, which is committed with it and was run
through the top's clock-tree and global-route stages. It has not been
detailed-routed or extracted.

1 Cause
=======

On the global route of the clean build of commit bcd096a, loaded from its
``5_1_grt.odb`` and timed with ``estimate_parasitics -global_routing`` and
the counting of ``make check-clocks`` (each partition register at its
pin's arrival plus its own latency from the routed partition's database
and extraction), one corner a session:

================================= ================== ==================
Figure                            SS                 FF
================================= ================== ==================
top's own registers (14,460)      572.7 to 695.7 ps  353.4 to 459.8 ps
partition clock pins              340.8 to 354.1 ps  245.8 to 257.9 ps
partition registers               596.8 to 647.1 ps  404.0 to 447.2 ps
insertion across the hierarchy    695.7 ps           459.8 ps
skew across the hierarchy         123.0 ps           106.4 ps
================================= ================== ==================

The partitions alone missed insertion, behind a trunk of six BUFx16f
stages and one padding buffer at its head. The top's own registers spread
by 123 ps because the tree stage pads on placement wires, and global-route
wires read 12 to 45 ps slower on the top's branches; far Jacobi clock
gates hang from one leaf buffer that drives 253 um (104 ps at SS), and the
falling-edge lockup latch ``scan_lockup_0`` reads 76 ps after its rising
edge, since its 13 LVT padding buffers fall slower than they rise. From SS
to FF a padding buffer scales by 0.59 and the partition registers by 0.69,
so heavily padded branches come out early at FF.

2 Change
========

- Partition trunk (``flow/fhc_top/cts.tcl``, ``clock_tree.tcl``): BUFx12f
  stages, and the last node drives its pair of partition pins itself. On
  the bcd096a global route, edited by hand, this brought the pins from 341
  to 354 ps down to 313 to 325 ps at SS. BUFx12f reached the pins 10 ps
  sooner than BUFx16f, and BUFx6f, BUFx10, BUFx12, BUFx24 and BUFx8 were
  11 to 37 ps later.
- Padding set again on the global route (``flow/fhc_top/clock_window.tcl``,
  ``clock_arrivals.tcl`` and ``clock_window.py``, sourced by
  ``route_repair.tcl`` before its repairs). Sessions with one corner
  loaded time the top on its global route and the partition registers on
  the routed partition. Each node of the core tree keeps its padding
  unless the registers below it leave a window of 60 ps ending at 590 ps
  at SS, or of 90 ps ending at 416 ps at FF, and then takes the least
  change that brings them back. Three rounds are made, each timed again.
  The falling-edge latch moves to the net above its leaf's padding and
  gets pads of its own.
- ``input_loads`` and ``clock_input`` move from ``cts.tcl`` into
  ``clock_tree.tcl``, which both stages source. The register loop of
  ``clock_arrivals.tcl`` repeats that of ``scripts/clock_report.tcl``
  (``make check-clocks``), so that the check does not run the flow's code.

3 Trial through the clock tree and global route
===============================================

The top's clock-tree and global-route stages (``do-4_1_cts``, ``do-cts``
and ``do-5_1_grt`` of the flow, 2 threads) ran with these scripts on the
placement and the partition of the clean build of commit bcd096a, in a
scratch folder. The first global route stopped after the window's third
round with EST-0104, which the placement estimate of commit f2a41e4
clears (run record "Clean build of commit f2a41e4", section 1); the
stage was run again with that commit.

The clock-tree stage gave:

.. code-block:: text

   [INFO FLW-0064] partition clock pins reached by 284 ps, their registers by 548 ps, top registers by 609 ps
   [INFO FLW-0065] core tree: 1154 padding buffers to 609 ps, latest sink now 613 ps

and the global-route stage (figures in ps):

.. code-block:: text

   [INFO FLW-0182] clock window, round 1:
   slow: insertion 670.6 ps, skew 101.1 ps now; 594.6 and 68.5 ps estimated
   fast: insertion 446.5 ps, skew 92.1 ps now; 396.6 and 68.7 ps estimated
   59 pads off, 14 on, 0 on falling-edge registers
   [INFO FLW-0182] clock window, round 2:
   slow: insertion 600.0 ps, skew 78.4 ps now; 600.0 and 70.0 ps estimated
   fast: insertion 404.2 ps, skew 91.6 ps now; 400.6 and 88.0 ps estimated
   15 pads off, 12 on, 1 on falling-edge registers
   [INFO FLW-0182] clock window, round 3:
   slow: insertion 599.2 ps, skew 70.1 ps now; 599.2 and 64.4 ps estimated
   fast: insertion 400.6 ps, skew 76.6 ps now; 400.6 and 76.6 ps estimated
   1 pads off, 3 on, 0 on falling-edge registers
   [INFO RSZ-0094] Found 658 endpoints with setup violations.
       final |       0 |     494 |      317 |      0 |    72 |    +0.0% |    0.000 |    -6899.6 |        0.0 |      0 | u_jacobi.u_rotate.g_givens\[11\].u_step_q.y_in\[17\]$_DFF_P_/D
   [INFO RSZ-0032] Inserted 1417 hold buffers.
   [INFO FLW-0177] 150 shift-mode hold buffers added
   [INFO FLW-0173] 1435 surplus hold buffers taken off

The stage took 2 h 5 min on 2 threads, 69 minutes of it in the setup and
hold repair. Its database, timed afterwards in the same way as section 1:

================================= ================== ==================
Figure                            SS                 FF
================================= ================== ==================
top's own registers               532.8 to 596.9 ps  323.7 to 393.4 ps
partition registers               534.3 to 583.5 ps  357.8 to 400.3 ps
partition clock pins              278.4 to 290.5 ps  199.7 to 211.1 ps
insertion across the hierarchy    596.9 ps           400.3 ps
skew across the hierarchy         64.1 ps            76.6 ps
================================= ================== ==================

Both corners are within 600 ps and 100 ps on global-route wires. The
margin of insertion at SS is 3.1 ps, and the detailed route and the
extraction may move it either way: on the sixth pass the tree's stages
read 4 to 6 ps faster once routed than on placement wires. The resizer's
setup repair ended at 0.0 ps in the stage's two-corner view. The clean
build of commit f2a41e4, on its own placement and without this change,
ended its repair at -10.9 ps.

4 Not run
=========

The detailed route, the final stage, ``make check-clocks`` on extracted
wires and the sign-off were not run with this change. The next clean
``make signoff`` builds it.
