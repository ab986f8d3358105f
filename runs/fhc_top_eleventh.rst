.. ============================================================================
.. fhc_top_eleventh.rst
.. Clean build of commit f9d2186
.. ============================================================================

==============================================================
Run record: clean build of commit f9d2186
==============================================================

This build lays out the top with the lockstep rule of commit f9d2186
(Specification, section 2.3). It runs in the clone of the clean build of
commit 6a6a6fe, whose partition sources are unchanged since, so the
partition's stages and views stand and its stage stamps start nothing
again. The clone was brought to commit f9d2186 and ``make top-route
FLOW_THREADS=12`` ran the top from synthesis. ``make signoff
FLOW_THREADS=12 SIGNOFF_JOBS=10`` then runs the final stage, both
sign-off runs and ``make checks`` on the clone at the commit that it has
then, which carries the mended ECO route of commit 173edb0 and changes no
other flow input of the top. The bench, model and mutant runs of the same
hours shared the machine's 15 cores.

1 Run times
===========

The table gives the wall time of each stage.

========================== =========== ==========
Stage                      Time        Threads
========================== =========== ==========
Top synthesis              6 min       12
Top floorplan              3 min       12
Top placement              30 min      12
Top clock tree             39 min      12
========================== =========== ==========

2 Clock tree
============

.. code-block:: text

   [INFO FLW-0064] partition clock pins reached by 283 ps, their registers by 548 ps, top registers by 626 ps
   [INFO FLW-0065] core tree: 1406 padding buffers to 626 ps, latest sink now 630 ps
   [INFO FLW-0065] config tree: 33 padding buffers to 613 ps, latest sink now 608 ps
   [INFO FLW-0136] scan clock: top registers by 870 ps, their mean 791 ps, partition registers by 804 to 805 ps (lead 54 ps), view latency 325 ps, 0 root and 0 pin padding buffers
   [INFO RSZ-0046] Found 5689 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 7448 hold buffers.
   [INFO FLW-0177] 104 shift-mode hold buffers added
   [INFO FLW-0173] 1039 surplus hold buffers taken off

The top's registers are reached 12 ps later than in the build of commit
6a6a6fe (626 against 614 ps). The setup repair of the stage ended at
-11.8 ps on one endpoint, the scan input of ``u_cfg.irq_enable_q[0]``.
