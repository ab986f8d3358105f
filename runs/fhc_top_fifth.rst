.. ============================================================================
.. fhc_top_fifth.rst
.. Top fifth pass: strip rows, clock tree, hold-buffer ECO
.. ============================================================================

==============================================================
Run record: top fifth pass
==============================================================

The top was built again from synthesis with the flow of commit 627a9e5
(the route step of its final stage was mended twice on the way, section
5), against the partition views written from the routed partition of the
flow of commit 1958780. Each change below was traced from the sign-off run of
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

5 Final stage
=============

The final stage swapped flavours for setup at SS and for hold at FF in
both modes, kept the hold swaps that left their cells' setup slack at 30 ps
or more, and then placed and routed hold buffers. Its sessions, each with
one corner loaded and the stage's own extraction, read:

============================== ==================== ==================
Step                           Setup, SS            Hold, FF
============================== ==================== ==================
Routed database                -86.9 ps             -50.9 ps (func), -72.1 ps (shift)
193 setup swaps                +15.3 ps             unchanged
515 hold swaps (469 kept)      +15.3 ps             -50.5 ps (func), -68.7 ps (shift)
Hold buffers planned           +15.3 ps             +5.0 ps on 38 ends (func), -2.0 ps on 150 ends (shift)
Buffers routed, extracted      +13.6 ps             +4.4 ps (func), -10.1 ps on 6 ends (shift)
============================== ==================== ==================

The buffer route held 110,886 nets as fixed shapes and left 555 open:

.. code-block:: text

   [INFO FLW-0147] route 1: 15 violations, 12 held nets among them (242 s)
   [WARNING FLW-0148] 12 held nets given to the router: _011739_ _078021_ ... u_seq.basis_addr\[28\]
   [INFO FLW-0147] route 2: 0 violations, 0 held nets among them (395 s)

Two faults of the new route step were found on this build and fixed in
the script. First, the marker names were compared without their escaped
brackets, so ``u_seq.basis_addr[28]``, a held net, was never given back,
and its short with a buffer net stood through three runs. Second, the
final stage erases the route stage's ``FILL_CELLS``, and the session
stopped after a clean route. The second run of the route and the steps
after it (extraction and the four reports) were then run once by hand
with the committed scripts, from the first run's saved database
(``6_1_fill.odb.partial``), and the stage stamp was written for the
committed scripts, so that ``make top-final`` went on to the final report
and the GDS. A build from a clean checkout runs the same steps in one
stage.

The guard session read -1,071.3 ps of setup at SS with its 469 hold swaps
standing, the same kind of figure as in the fourth pass. The next
session, which loads the same swaps afresh, read +15.3 ps, so the
guard's figure is again a figure of its own session. It was not traced.

6 Sign-off
==========

The full sign-off run on the final database
(``signoff run signoff/fhc_top.toml -j 12 --record``):

.. code-block:: text

   FAIL  electrical   13 of 14 items passed, 813 s
           fail pending/*: nothing fails under the pending row fhc_top:electrical: remove the row
   OPEN  slack        45 of 48 items passed, 830 s
           fail setup/func/SS: -0.008895 ns (at least 0), sym_strobe to u_seq.strobe_q$_SDFF_PN0_/D; 1 of 32032 endpoints miss, by 0.008895 ns in all
           fail output_hold/shift/FF: -0.012336 ns (at least 0), s_axil_rdata[18]$_SDFF_PN0_/QN to s_axil_rdata[18]; 34 of 130 endpoints miss, by 0.2399 ns in a
           fail hold/shift/FF: -0.010106 ns (at least 0), jacobi_window_address[4]$_SDFFE_PN0P_/QN to u_seq.u_basis_a1.u_macro/addr_in[4]; 6 of 31864 endpoints 
   OPEN  clocks       11 of 13 items passed, 1408 s
           fail slew/func/TT: 72.751 ps (at most 60), u_jacobi.write_copy_held[0]$_DFF_P_/CLK; 42 of 14388 pins over
           fail slew/shift/TT: 72.751 ps (at most 60), u_jacobi.write_copy_held[0]$_DFF_P_/CLK; 42 of 14388 pins over
   FAIL  ir           2 of 3 items passed, 1643 s
           fail pending/*: nothing fails under the pending row fhc_top:ir: remove the row
   OPEN  rtl          5 of 6 items passed, 1725 s
           fail registers: 169 of 15101 registers' next states differ from the RTL: u_jacobi.u_angle.stage_angle[1][0], u_jacobi.u_angle.stage_angle[1][1], u_ja
   FAIL  drc          3 of 5 items passed, 3182 s
           fail rule/M2.S.6: 8 of 'Min. corner-to-corner spacing between two M2 : 20nm' at (721.18, 209.58) in fhc_top, (347.65, 246.61) ...
           fail rule/M3.S.6: 13 of 'Min. corner-to-corner spacing between two M3 : 20nm' at (346.92, 244.64) in fhc_top, (348.65, 248.30) ...
   OPEN  routing      5 of 7 items passed, 3680 s
           fail rules/Corner_Spacing/M2: 9 ...: _011920_ and eco_hold_119_net35304 at 317.688 236.961 um, ...
           fail rules/Corner_Spacing/M3: 14 ...: _004151_ and eco_hold_160_net35345 at 346.923 244.637 um, ...
   SIGNOFF FAIL fhc_top (not signed off): 23 passed; failed: ir, drc, electrical; open: rtl, routing, slack, clocks

The electrical and ir checks fail only on their pending rows, which no
longer cover a miss: every slew, capacitance and fanout item passes, and
the drop is 1.37% (VDD) and 1.52% (VSS) against 2.0%. Both rows are
removed. Functional hold at FF passes. The setup miss lies on the
``sym_strobe`` input path, whose port budget the final stage's sessions
read 22.5 ps better with their own extraction. The shift-mode misses are
the ones the buffer ECO left (6 endpoints) and output hold on
``s_axil_rdata``, which the ECO's sessions do not report.

The routing check finds no short: the strip change removed the 8 supply
shorts. It finds 23 corner-spacing violations (9 on M2, 14 on M3) between
held nets and the hold buffers' nets, and the deck 21 corner-to-corner
spacing markers (M2.S.6 8, M3.S.6 13) in the same places. The router did
not report them. Every one lies among the hold buffers that
the ECO placed (367 in all, about 50 of them within 6 um of the markers
near (347, 246) um), so they come from the ECO's route, which checked its
new wires against the held nets' shapes as special wiring. The fourth
pass, without the ECO, passed the deck. The ECO route needs the deck's
corner rule against held shapes, or a check of its own on the touched
region before it stands; neither is done.

The clock slew lies on one gated branch. The clock gate of
``u_jacobi.write_copy_held`` and ``write_q_held`` (``_168412_``) stands 240
um east of its leaf buffer, and the repair after global route buffered the
gate's input wire with ``wire25253`` and ``max_length25254``, so its 85
registers are clocked at 672 ps at SS, about 37 ps after every other
register, with 72.8 ps of slew at TT. The same registers set the
hierarchy's insertion and skew in ``make check-clocks`` (672.4 and 186.6
ps). The clock-tree stage should give a far gate a chain of its own, as it
now does for far SRAM taps and leaf groups. This was found after the run
and is not in the flow.

The project's own checks on this build:

================ ================================================ =======
Check            Result                                           Verdict
================ ================================================ =======
check-lanes      setup 256.7 ps, hold 214.5 ps, spread 12.0 ps,   pass
                 insertion 124.4 ps (SS)
check-clocks     insertion 672.4 ps, skew 186.6 ps (SS) and       miss
                 187.6 ps (FF)
check-util       partition 57.8%, top 52.6%                       miss
check-vt         SLVT 15.5% and 11.0%                             pass
scan shift       36 of 36 chains                                  pass
floorplan check  464 items                                        pass
check-flat       setup -8.9 ps (SS, 1 end), shift hold -27.0 ps   miss
                 on 223 partition and -11.1 ps on 39 top
                 endpoints (FF)
================ ================================================ =======

The table compares the run with the fourth pass.

============================= ================= =================
Figure                        fourth pass       fifth pass
============================= ================= =================
Supply shorts                 8                 none
Setup slack, SS               +0.18 ps          -8.9 ps, 1 end
Hold slack, FF (functional)   -7.2 ps, 7 ends   met
Hold slack, FF (shift)        -30.8 ps, 52 ends -10.1 ps, 6 ends
Output hold, FF (shift)       -24.3 ps, 31      -12.3 ps, 34
Signal slew over 0.32 ns, SS  6 pins            none
Clock slew over 60 ps, TT     7 pins, 64.3 ps   42 pins, 72.8 ps
IR drop, VDD                  2.036%            1.37%
rtl registers differing       171               169
Hierarchy insertion, skew     659.6, 151.5 ps   672.4, 186.6 ps
============================= ================= =================
