.. ============================================================================
.. fhc_top_sixth.rst
.. Top sixth pass: both levels from synthesis, trimmed hold buffers
.. ============================================================================

==============================================================
Run record: top sixth pass
==============================================================

Both levels were built again from synthesis. The partition was built with
the flow of commit f0e93e0 (register names kept through synthesis, two
delay cells on the lane capture branch), and the top with the flow of
commit c0b360c, against the views written from the routed partition. Each
change to the top was traced from the sign-off run of the fifth pass (run
record "Top fifth pass", section 6).

1 Causes and changes
====================

Register names. Synthesis folded the angle unit's zero-loading first
stage into a constant and recoded the stages after it, so 169 registers
differed from the RTL. Those flops are now held through generic synthesis
(``SYNTH_CONSTANT_FLOPS``, ``SYNTH_KEEP_FLOPS``). The top's netlist keeps
all 368 ``stage_angle`` flops under their RTL names.

Far clock gates. The gate of ``u_jacobi.write_copy_held`` stood 240 um from
its leaf, behind two long-wire buffers that the tree builder inserted, and
its registers read 72.8 ps of clock slew at TT. A gate more than 40 um from
its clock driver now moves to a near leaf of its own tree, or gets a trunk
chain of its own. A first run also chained the three root gates on the
root's own chains, which put every register behind them 36 ps later. It
was stopped in the clock-tree stage, and root gates are left alone.

Shift-mode hold after global route. Shift-mode hold was repaired only after
the tree, on placement wires, and read -57.0 ps on 434 endpoints at global
route in the fifth pass. The repair now runs again after global route, and
it counts the outputs that shift mode times, whose hold (-12.3 ps on 34
``s_axil_rdata`` pins) no step repaired.

Strobe pin. ``sym_strobe`` entered beside the clock, 340 um from its only
register, and missed setup by 8.9 ps. Its pin now lies between the fifth
and sixth Jacobi SRAMs, above that register.

ECO route check. The router checked the hold buffers' wires against the
held nets as special wiring and missed the corner rule there (23 markers
in the routing check, 21 in the deck). A route that the router finds clean
is now read again in a new session with every wire plain, and the router's
own checker runs around the touched nets. A held net in a marker with a
touched net is given back to the router, and the route runs again. On a
copy of the fifth-pass final database the check found 14 such markers,
then 14, then 2, then none, in four rounds of about 16 minutes each on
four threads (the second round came from a fault in the first version of
the check, which compared net names without their escapes).

Surplus hold buffers. See section 3: the flow's hold repair, with both
corners loaded, put 15 hold buffers on the ``sym_strobe`` path. The final
stage now takes the flow's hold buffers off a path below the setup margin,
one by one, while the fast corner keeps the hold margin in both modes, and
routes their nets again (``eco_trim.tcl``). On the fifth-pass final
database with the sign-off's parasitics it found four such endpoints and
took two buffers off.

2 Partition
===========

The partition was built from synthesis on eight threads. Detailed routing
took 35 minutes and ended with no violation. The full sign-off run passed:

.. code-block:: text

   SIGNOFF PASS fhc_port: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

``make port-clocks`` reads the lane window from the rx registers' mean
arrival in the partition's own constraints. The following table gives the
partition's figures before and after the capture delay.

============================== ================== ==================
Figure                         flow of 1958780    flow of f0e93e0
============================== ================== ==================
Setup slack, SS                +8.95 ps           +27.3 ps
Hold slack, FF                 +8.26 ps           +7.4 ps
Lane setup and hold slack, SS  8.1 ps             77.4 ps
Lane setup and hold slack, FF  not read           147.4 ps
Lane spread, SS and FF         not read           13.7 and 9.4 ps
Lane clock insertion, SS       not read           155.4 ps
Core insertion and skew, SS    292.2, 35.6 ps     293.0, 37.1 ps
============================== ================== ==================

3 Clock tree and global route
=============================

Placement took 17 minutes. The clock-tree stage gave:

.. code-block:: text

   [INFO FLW-0153] 10 far clock gates moved, 10 of them on chains of their own
   [INFO FLW-0064] partition clock pins reached by 309 ps, their registers by 573 ps, top registers by 609 ps
   [INFO FLW-0065] core tree: 1103 padding buffers to 609 ps, latest sink now 614 ps
   [INFO FLW-0136] scan clock: top registers by 836 ps, their mean 756 ps, partition registers by 841 to 844 ps, view latency 332 ps, 0 root padding buffers
   [INFO RSZ-0046] Found 5593 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 7280 hold buffers.

The top registers' latest arrival rose from 570 to 609 ps, and with it the
padding, from 596 to 1,103 buffers. The functional hold repair, which
runs with both corners loaded, inserted 7,280 buffers, against 982 in the
fifth pass. Neither cause was traced in this build.

Global route took 33 minutes and ended with no overflow (9.00% of the
capacity used). The shift-mode repair after it found 35 endpoints, the
worst at -26.4 ps, and added 25 buffers. Sessions with one corner loaded
and global-route wires read:

============================== ================== ==================
Figure                         fifth pass         sixth pass
============================== ================== ==================
Setup, SS                      -16.35 ps          -54.3 ps, 30 endpoints
Hold, FF, functional           -36.57 ps, 1       +15.0 ps
Hold, FF, shift                -56.98 ps, 434     -18.97 ps, 80
============================== ================== ==================

The worst setup path runs from ``sym_strobe`` through 15 hold buffers,
which the repairs after the tree and after global route inserted, to
``u_seq.strobe_q``. The fast corner alone reads +137.3 ps of hold on it,
so most of those buffers answer hold misses that only a session with both
corners loaded sees. The shift-mode misses are the data inputs of the
basis SRAM ``u_seq.u_basis_a1``.

4 Detailed route
================

Detailed routing ended with no violation in 1 h 44 min on 8 threads
(28,736 violations after the first iteration, as in the fifth pass).

5 Final stage
=============

The final stage took 45 minutes. Its sessions, each with one corner
loaded and the stage's own extraction, read:

============================== ==================== ==================
Step                           Setup, SS            Hold, FF
============================== ==================== ==================
Routed database                -85.8 ps             -15.9 ps (func), -10.8 ps (shift), after the hold swaps
187 setup swaps                +15.1 ps             unchanged
384 swaps kept after the guard +10.7 ps             as above
Hold buffers planned (31)      +10.7 ps             +5.7 ps (func), +5.5 ps (shift)
============================== ==================== ==================

The trim found no endpoint below the setup margin once the setup swaps
stood, so no hold buffer came off, and the ``sym_strobe`` path kept its 15
hold buffers, swapped to faster flavours. The buffer route opened 54 nets
and ended clean after two runs:

.. code-block:: text

   [INFO FLW-0154] check 1: 14 markers in the boxes, 1 between a touched net and another (Corner Spacing), 1 held nets among them (69 s)
   [WARNING FLW-0148] 1 held nets given to the router: net26898
   [INFO FLW-0147] route 2: 0 violations, 0 held nets among them (106 s)
   [INFO FLW-0154] check 2: 18 markers in the boxes, 0 between a touched net and another (none), 0 held nets among them (59 s)
   [INFO FLW-0151] ECO detailed route ended clean after 2 runs (59 s)

The stage ran with the final-stage scripts of commit c0b360c, which were
committed after the build was started and before the stage began, so its
stamp was written for them after the run.

6 Sign-off
==========

The full sign-off run on the final database
(``signoff run signoff/fhc_top.toml -j 12 --record``) read its pending
rows at its start, from the file of commit db9a92c:

.. code-block:: text

   FAIL  electrical   11 of 13 items passed, 709 s
           fail slew/func/SS: 2 pins over; worst u_cfg.u_cfg_clock_mux.u_mux/A2 0.3715 ns (at most 0.32), u_cfg.u_cfg_clock_mux.u_select_inv/Y 0.3554 ns (at most 0.32)
   FAIL  slack        48 of 49 items passed, 714 s
           fail pending/*: nothing fails under the pending row fhc_top:slack: remove the row
   OPEN  clocks       11 of 13 items passed, 1691 s
           fail slew/func/TT: 77.287 ps (at most 60), u_jacobi.write_q_held[5]$_DFF_P_/CLK; 20 of 14462 pins over
   FAIL  rtl          7 of 8 items passed, 1649 s
           fail pending/*: nothing fails under the pending row fhc_top:rtl: remove the row
   FAIL  routing      6 of 7 items passed, 2742 s
           fail pending/*: nothing fails under the pending row fhc_top:routing: remove the row
   PASS  drc          3 of 3 items passed, 3036 s
   SIGNOFF FAIL fhc_top (not signed off): 25 passed; failed: rtl, routing, slack, electrical; open: clocks

Timing is met in both modes at every corner (setup +10.7 ps at SS, hold
+5.5 ps at FF in shift mode), the registers match the RTL, and the
routing check and the deck find nothing. The rows of those three checks
are removed. The electrical miss lies on the config clock selector: its
INVx1 inverter stands 98 um from the mux, on a net that case analysis
holds constant, and the slew repair after global route skips a constant
net. The repair now lifts the case for ``scan_en`` and ``scan_mode``, as
the repair after the tree already does (committed after this run, not
built). The clock slew lies behind the gate ``_168765_``, which now has a
chain of its own. A session at SS with the sign-off's parasitics shows the
edge clean down to the last leaf buffer (33.5 ps at its output) and 81.8
ps at the far register pins, behind 25 ps of wire: the leaf
``clkbuf_3_5_0__087423_`` stands in one channel of the Jacobi SRAM band
and clocks registers in the channels 24 um west and 22 um east of it,
across the SRAMs ``g_memory[1]`` and ``g_memory[2]``. The leaf cut of the
clock-tree stage judges spread (46 um here) and reach (24 um), both within
its bounds, and not a macro between the registers.

The project's own checks on this build:

================ ================================================ =======
Check            Result                                           Verdict
================ ================================================ =======
check-lanes      setup 335.2 ps, hold 135.5 ps, spread 6.9 ps,    pass
                 insertion 186.5 ps (SS)
check-clocks     insertion 671.7 ps, skew 148.2 ps (SS) and       miss
                 115.5 ps (FF)
check-util       partition 57.7%, top 52.7%                       miss
check-vt         SLVT 15.5% and 10.3%                             pass
scan shift       36 of 36 chains                                  pass
floorplan check  464 and 193 items                                pass
check-flat       functional met at SS and FF; shift hold -63.6    miss
                 ps (SS, 136) and -62.6 ps (FF, 170), partition
                 endpoints only
================ ================================================ =======

The table compares the run with the fifth pass.

============================= ================= =================
Figure                        fifth pass        sixth pass
============================= ================= =================
Setup slack, SS               -8.9 ps, 1 end    +10.7 ps
Hold slack, FF (functional)   met               +5.7 ps
Hold slack, FF (shift)        -10.1 ps, 6 ends  +5.5 ps
Output hold, FF (shift)       -12.3 ps, 34      met
Corner markers (deck)         21                none
Registers differing (rtl)     169               none
Signal slew over 0.32 ns, SS  none              2 pins
Clock slew over 60 ps, TT     42 pins, 72.8 ps  20 pins, 77.3 ps
IR drop                       1.52% (VSS)       1.52%
Hierarchy insertion, skew     672.4, 186.6 ps   671.7, 148.2 ps
Lane spread, insertion (SS)   12.0, 124.4 ps    6.9, 186.5 ps
Power                         247.1 mW          247.6 mW
============================= ================= =================

The idle figure of this build is 16.9% against 15% (runs/idle_ratio.txt),
with the top's own cells at 62.1% of their load, and ``make handoff``
wrote the 24 views of both levels and their MANIFEST from the final
databases and the two sign-off runs.

7 Causes traced for the next pass
=================================

Three misses were traced on copies of this build's and the fifth pass's
databases, in sessions of their own. None of the changes below is in the
flow yet.

Hold over-repair. With both corners loaded, the fast corner's hold check
into a ``clk_cfg`` register takes the generated clock's source latency
from the slow corner: the path from ``clk_core`` through the divider to
the config selector reads 431.1 ps in place of 255.2 ps at FF, and the
8.3 ps of reconvergence credit between the two clocks is dropped. On
``5_1_grt.odb`` 73 endpoints (``s_axil_rdata``, ``jacobi_window_wdata``,
``u_cfg``) read 30 to 184 ps less hold slack than the fast corner alone
gives, for example ``s_axil_rdata[29]`` at +16.6 against +200.8 ps. The
error only ever adds buffers. The ``sym_strobe`` path is not such a case:
it read -14.6 ps at FF before repair, which takes about three buffers,
and the repairs after the tree and after global route gave it 15, for a
reason not found. The flow left 8,809 ``hold*`` cells where one session
at FF finds 5,257 endpoints below the 15 ps margin, and a repair in that
session alone needs 4,957 buffers but leaves 1,267 setup misses at SS.
The proposed change keeps the two-corner repair, which guards setup at
SS, and then takes off each hold buffer that sessions with one corner and
one mode loaded do not need.

Hierarchy clock window (``make check-clocks``). On the fifth pass with
the sign-off parasitics, the partitions' registers alone reach 620 ps at
SS (pins at 315 to 327 ps over a six-stage trunk whose last buffer drives
only the final 6 um, and 256 to 293 ps inside), while the tree stage
counts 573 ps from the view's latency. The top's own registers land
between 529 and 578 ps with placement wires and spread from 486 to 602 ps
once routed: each tree-builder stage reads 4 to 6 ps faster routed than
estimated, so the deep trees come out about 43 ps early, and leaves under
the tree builder's wide branch nets scatter (one net of 117 um: 14 ps
estimated, 66 ps routed). From SS to FF the partitions' registers scale
by 0.69 and the padded top branches by 0.61 to 0.66, so the window
reopens at FF. Wiring each partition pin from its last trunk node and
chaining every far gate read 586.6 and 57.7 ps (SS) and 81.2 ps of skew
(FF) after the tree with placement wires, and about 605, 121 and 126 ps
once the fifth pass's routing error per register is added. A balance on
placement wires cannot close the window; the padding must be set again on
global-route wires at both corners.

Flat shift-mode hold (``make check-flat``). In shift mode every partition
register is clocked through the top's scan tree into ``scan_clk``, while
the launching top registers take the top's core tree, and the two paths
share only the port buffer. The scan-clock stage pads the partitions'
registers past the latest top register, 55 to 70 ps after the top's
registers on average at FF, where the partition's shift constraints count
its inputs from its own register mean. The broadcast inputs miss by up to
25.8 ps, and the lane capture flops, whose branch now carries the two
delay cells, by up to 66.0 ps. The top's sign-off times a partition with
one Liberty view for each corner in both modes (``[[macro]]`` takes one
``lib`` a corner), so in shift mode it checks the lanes against
``rx_clk``, which that mode holds at 0, and ``bc_*`` against
``core_clk``; it does not see either class, and the flat check stands in.
A common arrival for the partitions' scan clock between 344.7 and 355.0
ps at FF closes both classes with the fifth-pass partition, but no single
arrival does with this partition, whose lanes need 324.4 ps or earlier
and whose outputs need 344.7 ps or later. The capture delay must then
stay out of the shift-mode clock path in the partition.

Clock slew. The clock-tree stage now also cuts a leaf whose registers lie
on both sides of a macro. Run through the clock-tree stage on this
build's placement, it cut 152 leaf groups in place of 76 and added 50
padding buffers to the core tree and 28 to the config tree. Its effect on
routed slew is not measured.
