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
Top synthesis              7 min       12
Top placement              16 min      12
========================== =========== ==========

2 Partition
===========

The partition has the figures of the builds of commits f2a41e4 and
ca9d695, but for its power, which rests on the bench's activity. The
recorded sign-off run of ``make signoff``:

.. code-block:: text

   SIGNOFF PASS fhc_port: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   figures: ... synth_cells=36940 die_area_um2=9751.1 ... cell_area_um2=5345.4 ... power_mw=11.503 period_ns=1 setup_slack_ns=0.026444 hold_slack_ns=0.006841 ...
