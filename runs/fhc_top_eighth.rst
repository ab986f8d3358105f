.. ============================================================================
.. fhc_top_eighth.rst
.. Clean make signoff of commit 9fe410f, moved to commit f2a41e4, lost in
.. the top's detailed route
.. ============================================================================

==============================================================
Run record: clean build of commit f2a41e4
==============================================================

This build did not finish. Its machine was shut down during the top's
detailed route, and the build folder, its logs and its databases were
lost with it (section 5). The partition's figures and its two sign-off
runs below stand as run records of that build; the top has no final
database from it. The next clean build is that of commit ca9d695 (run
record "Clean build of commit ca9d695").

``make signoff FLOW_THREADS=11 SIGNOFF_JOBS=10`` was started in a fresh
clone of commit 9fe410f with an empty build folder. That commit carries
the changes of the clean build of commit bcd096a that had not been built
through routing: the surplus hold-buffer trim after the tree (ee6a50d),
the partition's capture delay kept out of its shift clock (362d99d), and
the shift-mode repair on its own constraints with a second trim after
global route (d87b43d).

The run was stopped in the top's global-route stage, since that stage
would have stopped with EST-0104 (section 1). The fix (commit f2a41e4)
changes only ``flow/fhc_top/route_repair.tcl``. The same clone was moved
to f2a41e4 with ``git pull`` and ``make signoff FLOW_THREADS=13
SIGNOFF_JOBS=10`` was started again in it, on the same build folder. The
stage stamps, which hash each stage's scripts and its section of the
level's ``config.mk``, kept the partition and the top's stages up to the
clock tree, whose inputs are the same at both commits, and removed the
top's results from global route on. Every result below therefore comes
from the flow of commit f2a41e4 and from one checkout that started with
an empty build folder.

1 The first run's global route, stopped
=======================================

The clock-window trial of section 7, run on the scripts of 9fe410f in a
scratch folder, stopped after the window's third round:

.. code-block:: text

   [INFO FLW-0183] clock window, round 3: 4 changes
   [ERROR EST-0104] inconsistent parasitics state
   Error: global_route.tcl, 121 EST-0104

A session on a copy of the global route of the clean build of commit
bcd096a reproduced it in a few minutes: inside
``global_route -start_incremental`` and ``-end_incremental``, one clock
pin was moved through ODB to the net above its padding buffer, then
``estimate_parasitics -global_routing`` and ``repair_design`` were run.
``repair_design`` stopped with EST-0104 when the pin was moved and put
back on its own net, when a pad was added, and when a pad was removed.
The route stage's hold trim and shift-mode repair edit through ODB in the
same way, and its last slew repair (``repair_wires
post_repair_timing_slew``) comes after them, so the clean run would have
stopped there about 20 minutes later. The clean run was therefore
stopped at its setup repair.

With ``estimate_parasitics -placement`` before the global-route estimate
the same three edits repaired with no error, and ``route_changes`` now
does this after every incremental route (commit f2a41e4).

2 Run times
===========

The following table gives each stage's time.

========================== =========== ==========
Stage                      Time        Threads
========================== =========== ==========
Partition, synthesis to    47 min      11
views
Top synthesis              4 min       11
Top placement              17 min      11
Top clock tree             21 min      11
Top global route           1 h 10 min  13
Top detailed route         lost        13
Top final stage            not run     13
========================== =========== ==========

3 Partition
===========

``make port-clocks`` on the routed partition:

.. code-block:: text

   core insertion                         293.2       350     met
   core skew                               36.0        80     met
   lane clock insertion                   146.5       200     met
   lane clock-minus-data spread            15.1        40     met
   lane setup and hold slack               79.0        50     met

at SS, and 189.4, 30.5, 79.3, 8.6 and 145.3 ps at FF. The partition's
recorded sign-off run (beside the top's global route, after the restart)
passed:

.. code-block:: text

   SIGNOFF PASS fhc_port: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   figures: ... setup_slack_ns=0.026444 hold_slack_ns=0.006841 ... power_mw=11.505 ...

The same partition's ``signoff run signoff/fhc_port.toml --release``
passed:

.. code-block:: text

   SIGNOFF PASS fhc_port: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

4 Clock tree and hold repair
============================

The clock-tree stage gave:

.. code-block:: text

   [INFO FLW-0064] partition clock pins reached by 309 ps, their registers by 573 ps, top registers by 607 ps
   [INFO FLW-0065] core tree: 1102 padding buffers to 607 ps, latest sink now 610 ps
   [INFO FLW-0136] scan clock: top registers by 830 ps, their mean 755 ps, partition registers by 783 to 786 ps (lead 54 ps), view latency 325 ps, 0 root and 0 pin padding buffers
   [INFO RSZ-0032] Inserted 421 hold buffers.
   [INFO FLW-0177] 115 shift-mode hold buffers added
   [INFO FLW-0170] func mode, fast corner: 1094 of 8203 hold buffers can come off, 0 put back, worst hold 11.7 ps
   [INFO FLW-0170] func mode, slow corner: 880 of 894 hold buffers can come off, 0 put back, worst hold 14.0 ps
   [INFO FLW-0173] 880 surplus hold buffers taken off

RSZ-0032 counts only the repair's last pass; 8,203 hold buffers stood
in the design before the trim, and 880 came off.

5 Global and detailed route
===========================

Global route ended with no overflow (9.07% of the capacity used). Its
repairs, in the stage's two-corner session, gave:

.. code-block:: text

   [INFO RSZ-0094] Found 972 endpoints with setup violations.
       final |       0 |     596 |      275 |      0 |    65 |    +0.0% |  -10.861 |    -7172.0 |      -10.9 |      1 | s_axil_rdata\[11\]$_SDFF_PN0_/SI
   [INFO RSZ-0046] Found 1117 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 1172 hold buffers.
   [INFO FLW-0177] 29 shift-mode hold buffers added
   [INFO FLW-0170] func mode, fast corner: 1267 of 9031 hold buffers can come off, 7 put back, worst hold 10.6 ps
   [INFO FLW-0170] shift mode, fast corner: 1054 of 1267 hold buffers can come off, 0 put back, worst hold 13.7 ps
   [INFO FLW-0170] func mode, slow corner: 1039 of 1054 hold buffers can come off, 0 put back, worst hold 15.0 ps
   [INFO FLW-0170] shift mode, slow corner: 1039 of 1039 hold buffers can come off, 0 put back, worst hold 15.0 ps
   [INFO FLW-0173] 1039 surplus hold buffers taken off
   [INFO FLW-0095] post_repair_timing_slew: 0 nets held from the wire-length bound

The setup and hold repair took 41 of the stage's 70 minutes. The slew
repair after the trim ran through, where the first run would have
stopped (section 1).

Detailed route started 1 h 34 min after the global route had. Its
log read:

.. code-block:: text

   iteration 0: 29,556 violations
   iteration 1: 3,350 violations
   iteration 2, at 90%: about 1,854 violations

with a peak of 31 GB resident. Those lines were read off the log while
the route ran; the log itself is lost. The machine was shut down about
1 h 31 min into the detailed route, and the build folder went with it,
so whether the route converged was never read.

6 Final stage and sign-off
==========================

Not run for the top. The partition's two sign-off runs of section 3 are
the only sign-off results of this build.
