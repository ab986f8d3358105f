.. ============================================================================
.. fhc_top_twelfth.rst
.. Clean build of commit 7111eff
.. ============================================================================

==============================================================
Run record: clean build of commit 7111eff
==============================================================

This build lays out the top with the lockstep rule of commit ea0ce03
(Specification, section 2.3) and the clock-tree leaf rule of commit
7111eff (run record "Clean build of commit f9d2186", section 7). It runs
in a fresh clone whose build folder holds only the partition's stages,
stamps and views from the clean build of commit f9d2186. The partition's
sources are unchanged since, so none of its stages runs again. The top
runs from synthesis on 10 threads: ``make top-place FLOW_THREADS=10`` at
commit ea0ce03, then ``make top-route FLOW_THREADS=10`` at commit
7111eff, whose only change to a flow input is ``flow/fhc_top/cts.tcl``,
an input of the clock-tree stage. The partition's recorded sign-off run
(``-j 4``), the bench and model runs of the same hours shared the
machine's 15 cores.

1 Run times
===========

The table gives the wall time of each stage.

========================== =========== ==========
Stage                      Time        Threads
========================== =========== ==========
Top synthesis              5 min       10
Top floorplan              2 min       10
Top placement              15 min      10
Top clock tree             30 min      10
========================== =========== ==========

Synthesis gave 96,954 cells (69,480 um2), 45 more than the RTL of commit
f9d2186.

2 Partition sign-off
====================

``signoff run signoff/fhc_port.toml -j 4 --record`` on the clone's
partition, which is that of the clean build of commit f9d2186, ran from
13:34 to 13:59 UTC beside the top's clock tree and gave the same figures
as in that build, so ``runs/signoff.csv`` is unchanged:

.. code-block:: text

   SIGNOFF PASS fhc_port: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

Setup +26.444 ps at SS, hold +6.841 ps at FF, 11.503 mW.

3 Clock tree
============

The clock-tree stage took 29.5 minutes. The leaf rule gave 263 leaf
groups a buffer of their own, against 173 in the build of commit f9d2186,
and the top's registers are reached 26 ps later:

.. code-block:: text

   [INFO FLW-0070] 263 crowded, spread or far leaf groups given a buffer of their own
   [INFO FLW-0064] partition clock pins reached by 284 ps, their registers by 548 ps, top registers by 652 ps

The resizer's setup repair after the tree ended at -151.8 ps on two
endpoints, led by ``s_axil_rdata[8]$_DFF_P_/SI``, against -11.8 ps on one
in the build of commit f9d2186. The flow's sessions leave the scan enable
free, so they time scan-in pins on the core clock, which the sign-off's
modes do not. The hold repair ended at +15.0 ps, and the hold trim took
1,150 surplus buffers off, with a worst hold of 10.4 ps after it (shift
mode, FF).

4 Global route
==============

The route stage's clock window ran three rounds on global-route wires:

.. code-block:: text

   slow: insertion 657.0 ps, skew 140.5 ps now; 657.0 and 140.5 ps estimated
   fast: insertion 420.6 ps, skew 91.1 ps now; 420.6 and 91.3 ps estimated

The build of commit f9d2186 ended its window at 679.3 ps and 148.4 ps at
SS.
