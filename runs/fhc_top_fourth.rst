.. ============================================================================
.. fhc_top_fourth.rst
.. Top fourth pass: names, outline, lanes, scan clock, repair
.. ============================================================================

==============================================================
Run record: top fourth pass
==============================================================

Both levels were built again from synthesis with the changes below, each
traced from the sign-off run of the flow of commit caefaa6 (run record
"Top third pass", sections 3 and 4). The partition was built with the flow
of commit 0883d6d and the top with that of commit 3fa129b and the clock
changes of the commit of this record.

1 Causes and changes
====================

Register names. Synthesis merged the write ports of unpacked register
arrays into words, so the ``rtl`` check paired bits of different elements
(1,358 registers). A ``memory_map`` now runs ahead of ``synth`` at both
levels. The top has 95,621 cells at synthesis and the partition 36,940.

Partition outline. The partition ended at 59.2% against 58%. Twelve rows
more give a die of 86.4 x 112.86 um (9,751 um2, goal 9,800 um2), and the
top die grows to 777.6 x 270.0 um (209,952 um2, goal 212,000 um2), so the
north band keeps its height.

Lane strip. The kit's tapcell step cuts every row within 2 um of a macro,
and the 2.16 um strip under the partitions lost all of its rows. The lane
buffers that the clock-tree stage moved there were legalized north of the
partition row, and each lane ran 228 um up and back (frame lane about
50 ps late, spread 52 to 58 ps). The strip's rows and taps are now laid
after the tapcell step (``strip.tcl``), and 144 buffers, one for each lane
and forwarded clock, are created and fixed under the partition pins at the
floorplan (``lanes.tcl``). In a scratch build of the old netlist the lane
wire fell from 228 um to 4.5 um, and the eye at the partition pins moved
from 87 ps of setup and 395 ps of hold to 258 and 229 ps at SS.

Scan clock. ``scan_clk`` reached the partitions through placement buffers
(28 to 523 ps), and no view timed it. The top now builds its own padded
H-tree to the eight ``scan_clk`` pins (``scan_clock.tcl``), counted with the
partition's new shift-mode views.

Scan hop. The hold miss of the last run (-12.2 ps at FF, ``u_cov.lfsr[0][31]``
to ``u_cov.front_address[7]``) was a hop between two clock gates, 69 um
long, with +58.6 ps at the clock tree and -12.2 ps once routed, as the two
branches moved 77 ps apart. Each hop between two clock gates now gets two
RVT buffers when the chains are stitched.

Slew. The stock repair after global route removed placement buffers in
its setup pass after its slew pass, and two buffers then drove 290 um
(0.408 and 0.368 ns in sign-off). The repair now runs in the top's own
hook: a 200 um bound on one driver's wire, slew at a 30% margin, setup and
hold without buffer removal, and slew again. On the old global-route
database it left no pin over 320 ps.

Clock leaves. The old top's leaves spread from 517 to 613 ps once
extracted, against 548 to 590 ps estimated at the clock tree. The padding
cells are now LVT, and the final stage moves each leaf toward the
partitions' mean register arrival by flavour swaps of its buffer and its
own padding chain (``clock_balance.tcl``). A leaf net is also cut again
until no half is spread over 60 um, since a half of two registers 230 um
apart gave 112 ps of clock slew at TT.

GDS. ORFS merged the GDS on every call of its finish target. Each level's
GDS now has a file rule of its own.

2 Partition lane window
=======================

The partition's lane window counted from the rx registers' mean clock
arrival, about 124 ps after the capture flops, and read 22.2 ps of setup
slack against 50. A first build delayed the capture branch with two BUFx2
cells toward that mean, at most to 160 ps at SS (flow of commit 33b2052
with the bound lowered). ``make port-clocks`` on its routed partition:

.. code-block:: text

   clk_rx          2231     139.0     221.9     230.1      91.1
   rx_data[0]   rise      146.2     100.3        45.9      15.3     417.0
   rx_frame     rise      139.0      99.9        39.1       8.8     425.2
   lane clock-minus-data spread            45.6        40    MISS
   lane setup and hold slack                8.8        50    MISS

The later capture clock moved the lanes' shift-mode hold (the scan flop's
D arc, timed with ``scan_en`` free) by the same amount, and the shift-mode
repair put two or three hold buffers on every lane (``hold4850``,
``hold4728`` ahead of the port buffer, ``hold4729`` after it on the rising
flop). The data arrival rose from 48 to 100 ps, so setup gained nothing.
The delay was taken out again, and a second build (flow of commit
0883d6d) timed the lane window at the pins, against the forwarded clock's
edge, as at the top. ``make port-clocks`` then read a centred eye:

.. code-block:: text

   rx_data[0]   fall       94.0      54.7        39.3     248.2     219.8
   rx_data[0]   rise       89.2      48.6        40.6     252.9     242.8
   lane clock-minus-data spread             6.8        40     met
   lane setup and hold slack              219.8        50     met

The sign-off's lock check refused it, since a partition's port reference
is part of its locked budgets:

.. code-block:: text

   FAIL  lock         2 of 3 items passed, 0 s
           fail against: 1 files that are not locked set timing.port.against,
           which moves the locked budgets: signoff/fhc_port.toml

The window counts from the rx registers' mean arrival again, on the
layout of the second build, and the 34 capture flops stay listed under
``[[timing.offset]]`` as registers clocked apart. The sign-off passes, but
the lane setup slack in the partition's own window is back near the
22 ps of the last build, against the 50 ps target. The third attempt
named in signoff/pending (the capture branch delayed to the mean, with the
lanes' D-pin hold in shift mode set apart by a proved exception) was not
built.

3 Partition results
===================

The partition of the second build, with the committed constraints, in a
full sign-off run (``signoff run signoff/fhc_port.toml --record``):

.. code-block:: text

   PASS  clocks       10 of 10 items passed, 333 s
           note: 34 listed registers are not held to the mean arrival
   PASS  rtl          6 of 6 items passed, 723 s
   SIGNOFF PASS fhc_port: 27 passed

The table compares it with the partition of the flow of commit 1365157.

========================== ============= =============
Figure                     1365157       this build
========================== ============= =============
Die area                   9,471 um2     9,751 um2
Cells at synthesis         36,473        36,940
Cell area                  not recorded  5,344.5 um2
Utilization (cells/core)   59.2%         57.3%
Setup slack, SS            +20.2 ps      +6.8 ps
Hold slack, FF             +5.8 ps       +8.3 ps
Core insertion, skew (SS)  312.0, 44.0   292.2, 35.6
rtl check                  fail          pass
Sign-off                   PASS          PASS
========================== ============= =============

The core insertion and skew are ``make port-clocks`` figures of the
second build before the constraints went back to the mean reference; the
clock tree is the same. Utilization is the sign-off's cell area over its
core area; ``make check-util`` was not run on it.

4 Top results
=============

The top was built from synthesis with the partition's clock-tree views
of the first build for placement and its routed views of that build for
the clock tree; the second partition build changed its rx tree only, and
its routed views reach the top's final stage. The top's views were kept
at their dates, so that ORFS did not place the top again for a view whose
core clock latency was unchanged (264.5 ps max, 216.5 ps min at SS).

Clock tree (``4_1_cts.log``):

.. code-block:: text

   [INFO FLW-0064] partition clock pins reached by 308 ps, their registers by 573 ps, top registers by 551 ps
   [INFO FLW-0065] core tree: 669 padding buffers to 573 ps, latest sink now 576 ps
   [INFO FLW-0070] 61 crowded or spread leaf nets cut in two
   [INFO FLW-0136] scan clock: top registers by 798 ps, their mean 722 ps, partition registers by 785 to 787 ps, view latency 330 ps, 0 root padding buffers

Global route (``5_1_grt.log``): no overflow (9.1% of the capacity used),
setup repaired to +0.022 ps at the worst endpoint and hold to +15.0 ps, 578
buffers in 317 nets from the wire-length bound and 735 hold buffers. Five
pins stay over the 320 ps slew limit on global-route wires: four padding
buffers of the u_cov gated tree (``clkpad_496`` to ``clkpad_498`` and
``clkpad_191``, 409 to 442 ps), which hang on one branch net of 16 loads
spread over 200 um toward the SRAMs, and the SE pin of a clock gate on
``scan_en``, which both modes hold constant. One register
(``u_seq.jacobi_write_row[5]``) stands 111 um from its leaf buffer on a
branch net that the leaf cut does not reach.

Detailed routing ended with no violation in 1 h 55 min (29.9 GB peak).
The final stage ran the leaf balance for the first time
(``6_1_eco_clock_func_slow.log``):

.. code-block:: text

   [INFO FLW-0141] clock balance: target 556.0 ps (partition pins plus 241.0 ps), 1346 leaves from 492.8 to 589.4 ps, 1 left out
   [INFO FLW-0142] clock balance, round 3: 240 swaps, leaves from 508.6 to 584.9 ps
   [INFO FLW-0143] clock balance: 577 of 1346 leaves more than 15 ps from the target

The swaps narrowed the leaves from 96.6 to 76.3 ps, but 577 leaves stay
more than 15 ps from the target: a leaf's own chain moves it by too few
steps. The setup swaps then read +15.2 ps at SS. The hold swaps left
-7.2 ps (functional) and -30.8 ps (shift) at FF on extracted wires, and
the guard session, with its 451 standing hold swaps, read a worst setup
slack of -1,715.4 ps at SS (TNS -98,146 ps), against -58.1 ps in the last
hold session before it. The cause was not traced. 1,812 flavour swaps
stand in the final database, and a plain session on it (functional
constraints, SS, the final stage's own extracted SPEF) reads every setup
group met: +13.4 ps on clk_core (``u_seq.strobe_q``), +118.3 ps on
clk_cfg and +259.4 ps on the lanes at the top pins, so the guard's figure
is a figure of its own session.

5 Top sign-off
==============

The full sign-off run on the final database
(``signoff run signoff/fhc_top.toml -j 12 --record``):

.. code-block:: text

   FAIL  routing      5 of 6 items passed, 2468 s
           fail shorts: 8 shorts: VSS to the obstruction of u_port0 on M2 at 48.600 4.324 um, ...
   FAIL  ir           1 of 2 items passed, 1740 s
           fail drop/VDD: 2.0416 % (at most 2), 14.3 mV at clkbuf_root2_4 (389.664, 223.83)
   OPEN  slack        45 of 48 items passed, 625 s
           fail hold/shift/FF: -0.030831 ns (at least 0), jacobi_subbands[3]$_SDFFE_PN1P_/QN to u_jacobi.pending[3]$_DFF_P_/D; 52 of 31864 endpoints miss
   OPEN  clocks       11 of 13 items passed, 1298 s
           fail slew/func/TT: 64.275 ps (at most 60), u_seq.jacobi_write_b[1]$_DFF_P_/CLK; 7 of 14388 pins over
   OPEN  rtl          5 of 6 items passed, 1440 s
           fail registers: 171 of 15101 registers' next states differ from the RTL: u_jacobi.u_angle.stage_angle[1][0], ...
   SIGNOFF FAIL fhc_top (not signed off): 24 passed; failed: routing, ir; open: rtl, slack, clocks, electrical

The shorts lie on the lower edge of every partition: the strip's top row
puts its M2 supply rail on the edge, inside the partitions' abstract
obstruction. The drop first ran with the bump file of the previous die, 3.24 um
lower. With the bump file generated again from the new placement,
``--only grid,ir`` still reads 2.036% at the same buffer, so
the drop is real and lies among the core clock root's buffer chains at
the north centre; it was not traced further. The table compares the run with
the previous build's.

============================= ================= =================
Figure                        caefaa6           this build
============================= ================= =================
Setup slack, SS               +7.5 ps           +0.18 ps
Hold slack, FF (functional)   -12.2 ps, 2 ends  -7.2 ps, 7 ends
Hold slack, FF (shift)        -12.2 ps          -30.8 ps, 52 ends
Signal slew over 0.32 ns, SS  21 pins           6 pins
Clock slew over 60 ps, TT     2 pins, 112.4 ps  7 pins, 64.3 ps
rtl registers differing       1,358             171
Lane setup, hold (SS, pins)   91.5, 326.0 ps    255.0, 219.5 ps
Lane spread (SS)              51.9 to 58.3 ps   5.9 to 6.1 ps
Forwarded-clock insertion     98.7 ps           124.4 ps
Hierarchy insertion, skew     626.1, 120.4 ps   659.6, 151.5 ps
Power                         248 mW            245.4 mW
Router violations, shorts     0, 0              0, 8
============================= ================= =================

``make check-lanes`` passes on every lane at both corners (0 misses), and
``make check-clocks`` misses insertion and skew across the hierarchy. The
final-stage leaf balance moved the top's leaves later than their estimate
and its RVT leaf buffers add clock slew, so it made both figures worse.
check-flat, check-util, check-vt, the scan shift, the floorplan check and
the hand-off were not run on this build. The layout picture of this build
draws the top region as one flat fill and was not committed.
