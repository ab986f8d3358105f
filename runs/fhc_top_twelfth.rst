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
