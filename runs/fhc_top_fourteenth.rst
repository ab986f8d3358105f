.. ============================================================================
.. fhc_top_fourteenth.rst
.. Top layout of commit d639e2c, final stage of commit 4c72d07
.. ============================================================================

========================================================================
Run record: top layout of commit d639e2c (final stage of commit 4c72d07)
========================================================================

Commit d639e2c changes the lockstep's late rule in ``top_seq``: the window
in which a port that a start left out is late also ends once half the
cycles between that start and the one before it have passed. The top is
laid out anew from synthesis with that RTL, on the partition of the clean
build of commit 746faf2, whose RTL and scripts are unchanged, so its
stage stamps keep every partition result. The top runs on 12 threads
(``make top-route FLOW_THREADS=12``, then ``make top-final
FLOW_THREADS=12``). Its scripts up to detailed route are those of commit
746faf2. The final stage runs at commit 4c72d07, which moves the register
that launches a setup miss at a clock gate's enable up its own clock
buffers (run record "Clean build of commit 746faf2", section 7).

1 Run times
===========

The table gives the wall time of each stage, from the dates of its
results.

========================== =========== ==========
Stage                      Time        Threads
========================== =========== ==========
Top synthesis              4 min       12
Top floorplan              2 min       12
Top placement              11 min      12
Top clock tree             25 min      12
Top global route           1 h 22 min  12
Top detailed route         1 h 30 min  12
Top final stage and GDS    1 h 14 min  12
========================== =========== ==========

2 Partition sign-off
====================

``signoff run signoff/fhc_port.toml -j 3 --record`` at commit d639e2c, on
the partition of the clean build of commit 746faf2, beside the top's
clock tree and global route, gave the figures of that build again, so
``runs/signoff.csv`` is unchanged:

.. code-block:: text

   SIGNOFF PASS fhc_port: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

Setup +26.444 ps at SS, hold +6.841 ps at FF, 11.503 mW.

3 Top to detailed route
=======================

Synthesis gives 97,388 cells, against 96,954 for the RTL of commit
746faf2. The clock tree buffers 222 leaf groups and reaches the top's
registers by 633 ps (263 groups and 652 ps in the clean build of commit
746faf2), and the clock-tree stage's hold trim takes 1,223 surplus hold
buffers off:

.. code-block:: text

   [INFO FLW-0070] 222 crowded, spread or far leaf groups given a buffer of their own
   [INFO FLW-0064] partition clock pins reached by 284 ps, their registers by 548 ps, top registers by 633 ps
   [INFO FLW-0173] 1223 surplus hold buffers taken off

Global route ends with no overflow (9.17% of the capacity used) and
1,243,323 um of wire. The route stage's repair adds 85 shift-mode hold
buffers and its trim takes 1,636 surplus hold buffers off; the resizer's
two-corner view then reads setup -40.5 ps on scan-in pins, which it times
on the core clock (-90.8 ps in the clean build of commit 746faf2).
Detailed route ends with no violation after seven iterations (30,003
after the first), in 89 minutes against 58 in the clean build of commit
746faf2, with no other run beside it.

4 Final stage
=============

Setup at SS after detailed route reads -81.0 ps on 181 endpoints; 134
flavour swaps bring it to +15.2 ps, and 361 swaps are made in all. The
clock-edit plan finds every port register within 40 ps of its clock's
mean and no setup miss, so it makes no edit, and the clock-pin moves of
commit 4c72d07 are not exercised in this build:

.. code-block:: text

   [INFO FLW-0114] after 134 setup swaps, func mode, corner slow:
   worst slack max 15.2
   [INFO FLW-0192] before the clock edits, func mode, corner slow, clk_core: 93 port registers, budget mean 481.4 ps, farthest -34.6 ps at cfg_phase$_SDFF_PP0_/CLK
   [INFO FLW-0192] before the clock edits, func mode, corner slow, clk_cfg: 96 port registers, budget mean 501.6 ps, farthest +27.2 ps at u_cfg.write_data[30]$_DFF_P_/CLK

The hold buffers' 147 nets route clean in five ECO route runs, and the
first round leaves no hold miss after its route, so no second round
runs. The final report of the routed hold buffers reads as follows.

============= ========== ========== ==========
Mode, corner  Setup (ps) Hold (ps)  Misses
============= ========== ========== ==========
func, SS      +15.2      +10.7      0
func, FF      +183.8     +8.0       0
shift, SS     +532.2     +10.7      0
shift, FF     +717.0     +6.3       0
============= ========== ========== ==========

The stage ends with its GDS at 20:06 UTC.

5 Top sign-off
==============

``signoff run signoff/fhc_top.toml -j 12 --record`` started on this layout
at 20:06 UTC, at commit d4b10b4, whose ``signoff/pending`` still held the
row of setup at SS from the build of commit 746faf2. Its slack check
passed every timing item and failed only on that row:

.. code-block:: text

   FAIL  slack        48 of 49 items passed, 828 s
           fail pending/setup/func/SS: nothing fails under the pending row fhc_top:slack:setup/func/SS: remove the row

Lock, size, placement, design, bench, structure, coverage, grid, equiv,
crossings, electrical, parasitics, corners and LVS passed. The run was
stopped at 20:27, during its gate-level bench, and the row removed, so
that one recorded run gives the verdict on this layout.

The recorded run started again at 20:26 at commit c227dc9, with the row
removed, on 14 jobs, and ended at 21:30:

.. code-block:: text

   PASS  slack        48 of 48 items passed, 657 s
   PASS  clocks       13 of 13 items passed, 1285 s
   PASS  drc          3 of 3 items passed, 3036 s
   SIGNOFF PASS fhc_top: 30 passed; not applicable: frozen, antenna, rebuilt, record

The table compares the items of the sign-off run of the clean build of
commit 746faf2 with this run.

================================= ================== ==================
Item                              Commit 7ecaf62     Commit c227dc9
================================= ================== ==================
Setup, worst over modes, corners  -29.6 ps           +15.2 ps
Hold, worst over modes, corners   +3.2 ps            +6.3 ps
Power                             248.65 mW          248.82 mW
Wire length                       1,066,000 um       1,056,800 um
Checks passed                     28                 30
================================= ================== ==================

The mutant check caught 27 of 30 and 18 of 20, with the survivors that
Verification, section 9.3 argues. The DRC deck ran on 422 of the die's
2,106 windows, as in every earlier run. The project's own checks other
than utilization, the SLVT share and the clock window were not run on
this layout.

6 Project checks
================

``make check-util`` reads the top at 52.8% (15,947 um2 of top cells)
against the band of 48.0 to 52.5%, and ``make check-vt`` passes (top
11.3%, hierarchy 14.4%). ``make check-clocks``, with the sign-off runs'
parasitics, finds the hierarchy's insertion within 600 ps and its skew
over 100 ps at SS:

.. code-block:: text

   hierarchy      clk_core+clk_cfg      SS  37823         584.6    118.7           top registers and 8 partitions
   hierarchy      clk_core+clk_cfg      FF  37823         404.8     98.9           top registers and 8 partitions
   MISS hierarchy clk_core+clk_cfg SS: skew 118.7 ps, limit 100

``make check-flat``, with both sign-off runs' netlists and parasitics,
meets the functional mode at SS and FF (setup +15.2 ps, hold +7.6 ps) and
the shift mode at SS, but misses shift-mode hold at FF on partition
endpoints:

.. code-block:: text

   shift      FF   hold  clk_scan  data  partition   -24.6  -1324.8      157
   shift      FF   hold  clk_scan  scan  partition   -15.3    -33.7        4
   MISS shift FF hold clk_scan: WNS -24.6 ps, TNS -1358.5 ps on 161 endpoints

The clean build of commit f9d2186 missed there by 0.9 ps on one top
endpoint. The top's own sign-off times the partitions through their views
and passes. The cause was not traced, and the idle ratio, lanes and scan
shift were not run on this layout.
