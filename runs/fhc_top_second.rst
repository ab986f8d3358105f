.. ============================================================================
.. fhc_top_second.rst
.. Top second pass: grid, lanes, scan controls and clock leaves
.. ============================================================================

==============================================================
Run record: top second pass, grid, lanes and scan controls
==============================================================

1 IR drop at the bumps
======================

The top's first full sign-off run (commit 6967dcd) read 4.63% of static
drop on VDD and 3.48% on VSS with the bump feed points as sources, against
the top's 2.0% share. The drop map of that run, binned in 25 um squares,
put every square above 3.6% in the north band east of x = 550 um, and the
worst at the RB buffer SRAM in the north-east corner:

.. code-block:: text

   u_bfp.u_rb_buffer.u_macro,VDD,M1,765.2560,247.9200,0.667620
   clkbuf_sram_0,VDD,M1,758.4840,262.7100,0.670131

Two causes were found. The bump array started at (25, 25) um, so its last
row stood at y = 225 um and the top 42 um of the die, where the SRAMs of
the north edge stand, was fed along the M9 straps from that row. And the
M8 and M9 straps (1.6 um pairs every 10.8 and 12.5 um) carried that current
over tens of microns. The sign-off's own drop script was run again on the
same database, with the layer resistances and the feed points changed, to
size the fix before any layout was made. Scaling a layer's resistance
stands in for widening its straps; the vias were left as they are.

==== ====================================================== ============
Run  Change against the sign-off run                         VDD drop
==== ====================================================== ============
-    none (sign-off run of commit 6967dcd)                   4.63%
A    M8 and M9 at 40% and 32% of their resistance            2.60%
B    as A, V7 and V8 at 40% and 17%                          2.52%
C    M8 and M9 without resistance                            1.58%
D    as A, M6 and M7 at half                                 2.45%
E    bump array centred on the die, six rows                 2.84%
F    as E, M8 and M9 at half                                 2.22%
G    as E, M8 and M9 at 44% and 38%; VSS 1.92%               2.11%
==== ====================================================== ============

In runs F and G every cell above 2.0% stood on the top row, in the gaps
between the Jacobi engine's SRAMs, at the east end of rails whose last M5
strap stops 2 um short of the next macro. The SRAM clock buffers and their
padding stood there, one micron from each macro's clock pin.

The fix has three parts. The M8 and M9 straps are now 1.8 um wide in pairs
every 5.8 um, the widest and closest that the deck allows (2 um at most,
1 um apart beside a wide strap), which is about run G. The bump array is
centred on the die with six rows, so that its top row lies over the SRAMs
(specification, section 9.3). Each SRAM's clock buffer stands 5 um from the
macro and one row pitch lower. The M8 to M9 vias use a cut pitch of
0.228 um, so that the wider crossings hold about as many cuts as before.

2 Lane spread from the top pins
===============================

``make check-lanes`` read a clock-minus-data spread of 55 to 65 ps on
ports 0 to 5 at SS. The placer had put each lane's port buffer north of
the partition row, 116 um from the pin, so each lane ran up over the
partition and back down to the partition pin above its own top pin
(``fe0_data[3]``: pin at x = 33.6 um, buffer at (33.5, 116.1) um). The
partition buffers its lanes itself. The clock-tree hook now removes the
placement's port buffer of every lane and joins the lane's port to its
partition pin, and the later port-buffer step leaves the lanes out. The
sign-off's port-buffer rule takes a partition pin as it takes the
forwarded clocks' pins, which were already joined so.

3 Slew on nets held constant
============================

The worst slew of the first sign-off run, 1.27 ns at the SE pin of
``clone_1__166381_``, came from a clock gate that the tree builder copied
and placed 470 um from the scan-enable buffer that drives its SE pin. The
functional constraints hold ``scan_en`` and ``scan_mode`` at 0, and the
resizer does not repair a net under case analysis, so neither the
placement's repair nor any later one saw it; the config clock selector's
select inverter (0.55 ns) was the same case. The clock-tree hook now lifts
the case for one ``repair_design`` after the port buffers.

4 Shift-mode hold on the config inputs
======================================

The 60 shift-mode hold misses (-82.2 ps at SS) were the AXI4-Lite inputs
into config registers, which shift mode times from the scan clock's mean
register arrival while the config tree in shift mode is padded to the
latest core register. The clock-tree hook measures these paths in its own
shift-mode session, where clk_cfg is deleted and the scan clock reaches
the config registers through the selector: for each corner, the input
delay is set to that corner's mean register arrival (the sign-off's
``mean_clock_arrival``), and the hold slack of each input is read. Each
input gets a chain of BUFx2 cells behind its port buffer, sized for 25 ps
at both corners, in up to three rounds.

5 Clock leaves
==============

The first sign-off run read 177 ps of clock slew at TT (limit 60 ps) on
102 register clock pins. A timing session on the sign-off database traced
them to six nets: four branch nets of the tree (``clknet_4_14_0__086131_``
with 41 loads on one BUFx12, 177 ps) onto which the far-register step had
moved registers, and two leaf nets with registers 40 to 60 um away. The
far-register step now moves a register only to a leaf net (one that feeds
no buffer or clock gate) within 50 um of its driver and with fewer than 24
loads. The two covariance registers that were 150 to 180 ps early sat on a
branch net of the tree builder; a register on a branch net now moves to
the nearest leaf of its tree as well. In the new run the step moved 109
registers (21 before), and the top's latest register before padding came
to 548 ps, under the partitions' 588 ps (572 ps before).

6 Results
=========

The top was built again from its floorplan with the flow of commit
6e265ef (partition views unchanged) and went through the full sign-off
run with ``--record``. Detailed routing ended with 0 violations after
1 h 52 min on 8 threads; global routing had no overflow. The final
stage's flavour swaps took setup from -43.8 to +15.0 ps (549 swaps). The
sign-off run ended in SIGNOFF FAIL: 23 checks pass, ``ir`` failed only
because its pending row had nothing left to cover, and ``levels`` failed
(below).

The table compares the two sign-off runs and the project's own checks,
each on the sign-off run's parasitics.

============================== ====================== ======================
Figure                         commit 6967dcd         commit 6e265ef
============================== ====================== ======================
IR drop, VDD and VSS           4.63%, 3.48%           1.46%, 1.76% (pass)
Lane spread, worst port, SS    64.8 ps                6.9 ps (pass)
Lane setup and hold, SS        96.0, 301.2 ps         255.5, 226.8 ps
Setup, func, SS                +11.3 ps               +15.0 ps
Hold, func, FF                 +4.7 ps                -2.4 ps (6 endpoints)
Hold, shift, SS / FF           -82.2 / -62.5 ps       -31.2 / -39.8 ps
Signal slew over 0.32 ns, SS   40 pins, 1.27 ns       69 pins, 0.545 ns
Clock slew at TT               102 pins, 177 ps       14 pins, 232.7 ps
Hierarchy insertion, SS        644.6 ps               634.8 ps
Hierarchy skew, SS / FF        298.1 / 232.7 ps       222.8 / 161.0 ps
Power                          247 mW                 155 mW
============================== ====================== ======================

What still misses, and why:

- Shift-mode hold on the config inputs. The delay chains were sized for
  25 ps with placement wires, but the routed wire from the scan clock's
  buffer into the config selector (``wire31967``, ``clkpad_shift_1``)
  added about 60 ps to the config registers' clock that the estimate did
  not have. The chains are BUFx2 of RVT, the slowest flavour, so the
  final swap ECO cannot add to them. The next step is a larger target or
  a buffer ECO with the routed parasitics.
- The lane ports now meet their partition pins without a buffer, and the
  sign-off's port-buffer rule counts a partition pin as logic (136
  ports). The forwarded clocks' ports pass the rule because they are
  clock ports. A buffer under each pin, in the port-buffer strip below
  the partition, would keep the lanes short and meet the rule.
- Signal slew: 69 pins at SS, most within 30 ps of 0.32 ns after routing,
  which the flow's repair judged on estimated wires; clock slew on 14
  pins, with ``u_cov.rdata_select[2]`` the worst. Neither was traced.
- ``levels``: the top's run found no run of the partition's own on the
  partition GDS that the top merged. The partition's full sign-off run
  was repeated on its unchanged database (SIGNOFF PASS, 27 checks), and
  ``signoff run --only levels`` on the top then passed.
- Flat timing, the idle ratio, the partition's own checks and the hand-off
  views were not run again on this database unless the README says so.
