.. ============================================================================
.. fhc_top_final.rst
.. Top final stage and first sign-off
.. ============================================================================

=================================================
Run record: top final stage and first sign-off
=================================================

1 Hold with both corners loaded
===============================

The routed top of the flow of commit 1a52d30 read -62.9 ps of functional
hold in the final stage's ECO report, which loads both corners. A scratch
session with one corner loaded and the wires extracted with the kit's
rules (``extract_parasitics``) read it again:

====================== ============ ============ ====================
Session                Setup (ps)   Hold (ps)    Hold endpoints < 0
====================== ============ ============ ====================
slow and fast loaded   -63.4        -62.9        389 buffered
slow alone             -63.4        +3.6         0
fast alone             +175.0       -6.5         3
====================== ============ ============ ====================

The hold misses of the two-corner session were in the config domain. With
both corners loaded, the divided clock clk_cfg takes the slow corner's
latency up to its divider at the fast corner too, so the fast-corner hold
of every path captured on clk_cfg was some 60 ps worse than at the fast
corner alone. The three real misses were a scan input
(``rb_window_rdata[13]/SI``, -6.5 ps) and two functional inputs within
0.6 ps of zero. The 389 buffers of the earlier ECO answered mostly the
false ones, and their route crashed (run record "Top clock tree by design
and route", section 5).

The setup miss is real. Its worst path ends at an SRAM write-data pin,
where a NAND2x1 of RVT drives a 236 ps wire load after a BUFx24.

2 Flavour-swap ECO
==================

The kit's R, L and SL flavours of each of its 212 cells have the same
size, pins and metal in the LEF, and differ only in the threshold-voltage
layers of their obstructions (compared for every cell). A swap between
flavours therefore needs no routing, and the final ECO now makes only
such swaps (``flow/fhc_top/final_eco.tcl``, ``eco_vt.tcl``). Each step
runs in an OpenROAD session of its own with one corner loaded and the
mode's sign-off SDC (scan_en left free in shift mode):

1. extraction of the routed wires, in a session that writes no database;
2. setup at the slow corner: ``repair_timing -sequence vt_swap`` to a
   15 ps margin, every other kind of move left out;
3. hold at the fast and then the slow corner, functional and shift mode:
   each endpoint under 10 ps gets slower flavours on its worst path, from
   the endpoint backwards and the launching register last;
4. a guard at the slow corner undoes each hold swap that leaves its cell's
   setup slack under 30 ps.

The final stage's hook applies the 467 swaps that stand and writes
``6_1_fill.odb``. It ran on the routed top of commit 1a52d30 with the flow
of commit 6967dcd, in 10 minutes.
The table gives the worst slack that each step's session reads after its
swaps, in its own mode and corner:

============================ ============ ================== ======
Step                         Setup (ps)   Hold (ps)          Swaps
============================ ============ ================== ======
before, slow and fast        -63.4 (SS)   +3.6 (SS), -6.5 FF -
setup, slow                  +15.1        +3.6               130
hold, functional, fast       -            +4.7               284
hold, shift, fast            -            -61.4              58
hold, functional, slow       -7.8         +19.2              0
hold, shift, slow            -            -82.6              0
guard, slow (5 undone)       +11.3        +19.2              337
============================ ============ ================== ======

The shift-mode misses that remain lie on paths with no cell left to slow
down: the ``s_axil_*`` inputs reach the config registers through RVT hold
buffers only (section 4).

3 Patches and the written database
==================================

The first ECO of this kind (commit f37e7bf) extracted the wires in the
session that then wrote ``6_1_fill.odb``. ``extract_parasitics`` drops the
router's patches from the wires it reads, so the written top lost its
178,000 patches. Sign-off's routing check then found some 6,600 markers,
6,610 of them corner spacing on M3 to M6, and its LVS check found 17 wire
ends on M2 missing from the GDS. In that database the router's 3 nm end
stubs, which have no end extension, were written as the last point of a
longer path, and the GDS writer joined them into a path that ends without
extension (``Joining path ... because of short-edged begin or end
segments``, 62 times in the merge log). With extraction in a session of
its own (commit 6967dcd) the written DEF carries the patches and keeps
each stub as a path of its own, and the merge log has no such warning:

.. code-block:: text

   - _009303_ ...
     + ROUTED M1 ( 703845 124245 ) VIA12 ( 703953 * ) VIA23 ( * 124083 ) VIA23 ( 703380 * )
     ( 703377 * 0 )                                   (commit f37e7bf)
   - _009303_ ...
     + ROUTED M2 ( 703377 124083 0 ) ( 703380 * )     (commit 6967dcd)

4 First sign-off run
====================

``signoff run signoff/fhc_top.toml`` without ``drc`` on the final top of
commit f37e7bf. Functional setup and hold passed at every corner; the
causes of the other misses were read from its reports:

- Shift-mode hold, 60 endpoints, -87.1 ps at SS. Every one is an
  ``s_axil_*`` input into a config register. The shift mode times these
  inputs from the scan clock's mean register arrival, and the config
  registers are clocked about 90 ps after it, since the clock tree pads
  the scan clock's way into the config selector until the latest config
  register meets the latest core register. The flow's shift-mode hold
  repair left these paths alone: it keeps clk_cfg defined on the selector
  (set apart from the other clocks), so the scan clock never reaches the
  config registers there. A scratch run of the tree stage with clk_cfg
  deleted for the shift repair (flow of commit 3e92565 so changed) crashed
  in the next timing update (``ORD-2018 Pin is not ITerm or BTerm``, in
  ``enqueueRefPinInputDelays``): the functional constraints' input delays
  counted from a reference pin outlive their clock. The fix has to pad
  the config registers to the scan clock's mean arrival rather than its
  latest, or give the repair input delays of its own.
- Signal slew, 40 pins at SS. The worst two nets are constant in both
  modes: the scan enable of the cloned clock gate ``clone_1__166381_``,
  driven by a BUFx16f 470 um away (1.27 ns), and the config clock
  selector's select inverter, an INVx1 134 um from the selector
  (0.55 ns). The flow's repair does not work on nets that case analysis
  holds constant. The other 38 pins are up to 26 ps over.
- Clock slew at TT, 102 of 14,389 register clock pins over 60 ps (177 ps
  worst) on leaf nets that the far-register step lengthened.
- ``rtl``: synthesis names the flops of unpacked register arrays as two
  rows of the flattened array (``u_sum.arrival_i[0][0..95]`` and
  ``[1][0..95]``) rather than by element, so the check pairs bits of
  different elements (52 'differ', 1,816 RTL registers without a
  partner). ``equiv`` proves the final netlist equal to the synthesized
  one, and the bench passes on the final netlist.
- ``structure`` flagged the OKAY response fields (constant) and the low
  address bits (unread); both are as the interface specifies and are
  allowed with their reasons. ``crossings`` stopped at the partitions'
  ``rx_rst_n`` pins; the partition's own run checks that crossing, and
  the top now names it.
- IR drop with the bump feed points: 4.63% on VDD at the RB buffer SRAM on
  the east edge, 3.48% on VSS, against 2.0% (design review R8).
- Cells: 87,379 against the size check's 54,000.

5 Sign-off of commit 6967dcd
============================

``signoff run signoff/fhc_top.toml --record``, in full, on the top built
with the flow of commit 6967dcd (51 minutes at 12 jobs; DRC on 422 of the
die's 2,106 windows). The verdict was SIGNOFF OPEN: 24 checks pass, and
each of the six that miss is on the pending list.

=============== ======== ====================================================
Check           Verdict  Figure
=============== ======== ====================================================
slack           open     functional setup +11.3 ps (SS), hold +4.7 ps (FF);
                         shift hold -82.2 ps (SS), -62.5 ps (FF), 60 inputs
clocks          open     clock slew 177 ps at TT against 60 ps, 102 pins
electrical      open     40 pins over 0.32 ns at SS, worst 1.27 ns
ir              open     4.63% on VDD, 3.48% on VSS against 2.0%
size            open     87,379 cells against 54,000
rtl             open     1,357 of 13,647 registers read as differing
routing         pass     0 markers (6 items)
drc             pass     3 items
lvs             pass     7 items, GDS wires equal to the database
equiv, gatesim  pass     final netlist equal to synthesis; 24 bench runs
crossings       pass     4 items
power           pass     247.3 mW at the workload
=============== ======== ====================================================

The shift-mode misses are the ``s_axil_*`` paths of section 4, now at
-82.2 ps; the ECO's shift step took the rest of the shift-mode endpoints
under 10 ps back over the margin where a cell could be slowed.

6 Own checks
============

The own checks ran on the final databases with the sign-off runs'
parasitics (``make scripts-check``):

============= ====================================================== ======
Check         Figure                                                 Result
============= ====================================================== ======
lanes         setup 96.0 ps (SS), hold 301.2 ps (FF); spread 55.2 to miss
              64.8 ps on ports 0 to 5 at SS, up to 42.0 ps at FF
clocks        hierarchy insertion 644.6 ps, skew 298.1 ps (SS) and   miss
              232.7 ps (FF); partition 312.0 ps and 44.0 ps
utilization   partition 59.2%, top 51.9%, channels 10.8 um           miss
SLVT share    partition 16.5%, top 11.1%                             pass
idle ratio    5.8% over the hierarchy                                pass
flat timing   functional: setup +11.3 ps (SS), hold +5.3 ps (FF);    miss
              shift hold -564.1 ps (SS), -378.0 ps (FF)
============= ====================================================== ======

Scan shift passed through all 36 chains of the final top and the four of
the partition, and the floorplan checks passed at both levels. The idle
and flat-timing probes ran for the first time on these databases, and
each check failed on its bad copy as it should (``make probe-idle``:
status 1, idle power over the limit with every clock gate of the
partition bypassed; ``make probe-flat``: status 2, a missing SPEF corner).

The first flat run read 1,120 functional hold misses at clk_core and lane
setup misses of -234 ps. Each was a path between a port's clk_feN and
clk_core inside a partition, which the partition's own constraints bound
by ``set_max_delay -ignore_clock_latency`` with no hold check; the flat
session read only the top's constraints. The flat script now applies the
same bounds between each clk_feN and clk_core, which meet only inside the
partitions, and the functional mode meets at both corners.

The shift-mode misses of the flat run are of another kind. Of the 642
endpoints at SS, 631 are data pins of top registers fed from the
partitions (``u_sum.arrival_i`` and ``arrival_q``, the covariance
transport's hop words) and from config inputs; a shift cycle does not use
them, but a capture cycle on scan_clk would. Seven ``scan_out`` ports
(-0.3 to -221.6 ps), three clock-gate enables (down to -176.6 ps) and one
scan input (``u_cfg.clear_counts_pulse/SI``, -81.6 ps) are shift paths.
The sign-off times each partition through its functional timing view,
whose clock latency is the core tree's, and so does not see them; in the
flat session the partitions' registers are clocked by scan_clk earlier
than the view states. The clock paths of these endpoints were not traced
further in this run.

7 Stamps and reruns
===================

The routed top predates commit 15b4c61, which changed the tree script
without changing its result. A scratch run of the tree stage with the
current scripts on the same placement wrote the same database
(``sha1sum .odb [0:20)`` 6b3c1a2087c22ae2fa46 in both logs), so the
stage's stamp was renewed rather than the top routed again. The
partition's final stage was run again, since commit b7f954c had changed
its ECO script after its last run. Its views came out byte for byte the
same, and its full sign-off run passed again (SIGNOFF PASS, 27 checks).

8 Route of an ECO with the patches kept
=======================================

A scratch session tried the buffer ECO's route again on the final top of
commit 6967dcd, whose patches are intact: eight BUFx2 buffers at the
input buffers of ``s_axil_*`` ports, the touched nets' wires destroyed,
an incremental global route (14 s) and ``detailed_route`` on 10 threads.
Iteration 0 kept the existing wires: 29 violations at 10%, against 89,388
in the crashed ECO whose database had lost its patches. The first attempt
stopped after 13 minutes on a pin that the ECO had not touched:

.. code-block:: text

   [ERROR DRT-1231] Pin u_jacobi.diagonal_q\[0\]$_DFF_P_/SE does not have access point

With that pin's net (a scan-enable branch) stripped of its wires as well,
the second attempt passed the point and ended iteration 0 with 824
violations after 27 minutes (29,065 in the top's first route).
Iteration 1 visits the whole die again and had run for over 20 minutes
when the session was stopped, so whether such a route converges, and in
how long, is not known.

9 Not checked
=============

- The sign-off's DRC ran on 422 of the die's 2,106 windows, as the
  command draws them.
- No capture mode is defined, so capture cycles on scan_clk are timed
  only by the flat run's data-pin checks in shift mode (section 6).
- The clock paths of the flat run's shift-mode misses were not traced.
- The final stage's ECO changes no wire; the route of inserted buffers
  was tried in a scratch session only (section 8).
- ``make handoff`` and ``make top-views`` were not run (see the README).
