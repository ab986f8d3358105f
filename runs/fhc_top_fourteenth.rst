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
