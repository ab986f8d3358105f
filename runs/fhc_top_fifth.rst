.. ============================================================================
.. fhc_top_fifth.rst
.. Top fifth pass: strip rows, clock tree, hold-buffer ECO
.. ============================================================================

==============================================================
Run record: top fifth pass
==============================================================

The top was built again from synthesis with the flow of commit 2188765,
against the partition views written from the routed partition of the flow
of commit 1958780. Each change below was traced from the sign-off run of
the fourth pass (run record "Top fourth pass", section 5).

1 Causes and changes
====================

Supply shorts. The strip under the partitions had eight rows, and the
followpin rails of the highest one lay on the partitions' lower edge, half
inside their abstract obstruction (8 shorts on M2). The highest row
position now stays empty (``strip.tcl``), and the floorplan reports 56
strip rows in place of 64.

Leaf balance. The final-stage balance of the clock leaves by flavour
swaps moved leaves later than its estimate and slowed their edges, so
hierarchy insertion and skew grew to 659.6 and 151.5 ps. It is removed.

IR drop. The 14.3 mV spot lay on the top row under ``u_cov.u_cov_bank4``,
where the core M5 straps end about 2.5 um short of the SRAM, so that row
is fed only from the straps beside the macro. About 430 uW of clock cells
stood within 13 x 6.5 um there: the root buffer, the first stages of the
root chains and 83 padding buffers. The core clock mux, and with it the
root, is now held 5 um below the SRAM, every clock buffer that would land
closer than 5 um under an SRAM moves down to that distance, and a buffer
that drives a single buffer or gate passes its padding down to that load,
so that padding stands at the far end of its chain.

Branch slew. Each SRAM clock buffer was tapped from the input net of the
nearest leaf, wherever that net was driven, and seven u_cov SRAMs hung on
one branch net whose driver stood up to 170 um east of them (0.406 ns at
SS). The tap is now chosen by where its net is driven, and a tap driven
more than 65 um away, or a leaf group cut off more than 65 um from its
input's driver, gets a buffer chain of its own.

Clock slew. The seven clock pins over 60 ps at TT sat on one leaf of 11
registers spread over 34 um, with its driver 53 um from the farthest. A
leaf is now also cut when a register stands more than 40 um from its
driver, and a lone far register gets its own buffer.

Hold buffers. The final stage's buffer ECO is on. It routes only the nets
of the new buffers, with every other routed net held as fixed shapes, and
gives back to the router a held net that it names in a marker
(``eco_route.py``). On a copy of the fourth-pass top, 199 buffers routed
to no violation in 16 minutes.

2 Clock tree
============

Placement took 17 minutes. The clock-tree stage (``4_1_cts.log``) gave:

.. code-block:: text

   [INFO FLW-0070] 80 crowded, spread or far leaf groups given a buffer of their own
   [INFO FLW-0064] partition clock pins reached by 309 ps, their registers by 573 ps, top registers by 570 ps
   [INFO FLW-0065] core tree: 596 padding buffers to 573 ps, latest sink now 575 ps
   [INFO FLW-0136] scan clock: top registers by 802 ps, their mean 719 ps, partition registers by 789 to 823 ps, view latency 334 ps, 0 root padding buffers

Of the 22 SRAM clock buffers, those whose tap is driven more than 65 um
away (up to 187 um for ``u_cov.u_cov_bank0``) got chains. The scan clock
reaches ``u_port5`` to ``u_port7`` about 30 ps later than the other five
partitions, so the partition registers spread over 34 ps in shift mode.

3 Global route
==============

Global routing ended with no overflow (9.19% of the capacity used). The
repair added 516 buffers in 285 nets under the wire-length bound and
ended at +0.051 ps of setup in the flow's own session with both corners
loaded, whose hold figure (-44.3 ps on ``s_axil_rdata[7]``) comes from the
divided clock's mixed latency: the same endpoint class reads +108.8 ps at
FF alone. Sessions with one corner loaded and global-route wires read:

============================== ================== ==================
Figure                         fourth pass        fifth pass
============================== ================== ==================
Setup, SS                      not read           -16.35 ps, SRAM data
Hold, FF, functional           not read           -36.57 ps, 1 endpoint
Hold, FF, shift                -45.96 ps, 498     -56.98 ps, 434
============================== ================== ==================

The shift-mode misses are D pins of core registers fed from config
registers (``u_jacobi.window_wdata``), whose clock leaves the config tree
about 200 ps ahead of the core leaf at FF.

4 Detailed route
================

Detailed routing ended with no violation in 1 h 34 min on 8 threads.
