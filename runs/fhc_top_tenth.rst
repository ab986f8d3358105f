.. ============================================================================
.. fhc_top_tenth.rst
.. Clean make signoff of commit 6a6a6fe
.. ============================================================================

==============================================================
Run record: clean build of commit 6a6a6fe
==============================================================

``make signoff FLOW_THREADS=12 SIGNOFF_JOBS=10`` was run in a fresh clone
with an empty build folder. It is the first build of the top's RTL as
repaired at commit 4689d68 (``top_seq`` and ``top_cfg``). The partition's
RTL, the constraints and the flow are those of commit ca9d695, whose
build was lost in the top's detailed route (run record "Clean build of
commit ca9d695").

The partition's stages ran on the clone at commit b0aa4c3, whose partition
sources are those of commit 6a6a6fe. The clone was brought to commit
6a6a6fe before the top's synthesis and to commit 36bb763 after the
partition's sign-off run. These later commits change only the bench, the
model, the checks and the documents, so no flow stage was started again.

1 Run times
===========

The machine has 15 cores and 47 GB, and is about 1.6 times faster per
core than that of the clean build of commit ca9d695.

========================== =========== ==========
Stage                      Time        Threads
========================== =========== ==========
Partition, synthesis to    53 min      12
views
Top synthesis              4 min       12
Top floorplan              2 min       12
Top placement              17 min      12
Top clock tree             25 min      12
Top global route           running     12
========================== =========== ==========

2 Partition
===========

The partition has the figures of the builds of commits f2a41e4 and
ca9d695, but for its power, which rests on the bench's activity. The
recorded sign-off run of ``make signoff``:

.. code-block:: text

   SIGNOFF PASS fhc_port: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   figures: ... synth_cells=36940 die_area_um2=9751.1 ... cell_area_um2=5345.4 ... power_mw=11.503 period_ns=1 setup_slack_ns=0.026444 hold_slack_ns=0.006841 ...

``signoff run signoff/fhc_port.toml --release`` on the same partition:

.. code-block:: text

   SIGNOFF PASS fhc_port: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

``make port-clocks`` gives the figures of those builds to the digit:

.. code-block:: text

   core insertion                         293.2       350     met
   core skew                               36.0        80     met
   lane clock insertion                   146.5       200     met
   lane clock-minus-data spread            15.1        40     met
   lane setup and hold slack               79.0        50     met

at SS, and 189.4, 30.5, 79.3, 8.6 and 145.3 ps at FF.

3 Clock tree
============

.. code-block:: text

   [INFO FLW-0064] partition clock pins reached by 284 ps, their registers by 548 ps, top registers by 614 ps
   [INFO FLW-0065] core tree: 1084 padding buffers to 614 ps, latest sink now 618 ps
   [INFO FLW-0065] config tree: 22 padding buffers to 601 ps, latest sink now 602 ps
   [INFO FLW-0065] scan partition tree: 3 padding buffers to 791 ps, latest sink now 780 ps
   [INFO FLW-0136] scan clock: top registers by 832 ps, their mean 758 ps, partition registers by 778 to 780 ps (lead 54 ps), view latency 325 ps, 0 root and 0 pin padding buffers
   [INFO RSZ-0046] Found 5156 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 8440 hold buffers.
   [INFO FLW-0177] 414 shift-mode hold buffers added
   [INFO FLW-0170] func mode, fast corner: 1695 of 8854 hold buffers can come off, 2 put back, worst hold 9.4 ps
   [INFO FLW-0173] 1018 surplus hold buffers taken off

The hold repair began at -352.4 ps on ``u_cfg.cfg_reset_n``, whose data
comes from the early-clocked divider, and spent most of its 6,070
iterations on endpoints within the 15 ps margin. A read-only session on
``4_cts.odb`` (a scratch script that follows each ``hold*`` cell to its
loads) counted 7,836 hold cells, all ``BUFx2_ASAP7_75t_R``, whose loads
are 3,333 scan inputs (``SI``), 807 ``D`` pins and logic inputs; by unit,
1,662 lie in ``u_jacobi``, 741 in ``u_seq``, 484 in ``u_cov``, 450 in
``u_cfg``, 418 in ``u_sum``, 217 in ``u_bfp`` and 2,570 on cells whose
names carry no unit. The build of commit ca9d695 had 8,329 hold cells
after its global route.
