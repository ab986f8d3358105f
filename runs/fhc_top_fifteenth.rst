.. ============================================================================
.. fhc_top_fifteenth.rst
.. Clean build of commit 0dc31c0, final stage of commit d4a8839
.. ============================================================================

==========================================================================
Run record: clean build of commit 0dc31c0 (final stage of commit d4a8839)
==========================================================================

Commit 0dc31c0 mends the lockstep in ``top_seq`` twice (Specification,
section 2.3): where no start came since the core reset or since
``CTRL.enable`` was last 0, the first discard of a flagged vector takes
the place of the last start, and the late window of a left-out port ends
at half the greater of the last two start spacings. Commit d4a8839 mends
the cause of the flat shift-mode hold misses at FF of the top layout of
commit d639e2c (section 3). Both levels are built from an empty build
folder on a new machine: the partition on 14 threads (``make port-views
FLOW_THREADS=14``), the top on 12 (``make top-route FLOW_THREADS=12``,
then ``make top-final FLOW_THREADS=12``). The partition's RTL and scripts
are those of commit 746faf2.

1 Run times
===========

The table gives the wall time of each stage, from the dates of its logs.
The partition's detailed route shared the machine with bench runs and
took more than twice the 23 minutes of the clean build of commit 746faf2.

========================== =========== ==========
Stage                      Time        Threads
========================== =========== ==========
Partition, synthesis       5 min       14
Partition, placement       12 min      14
Partition, clock tree      4 min       14
Partition, global route    7 min       14
Partition, detailed route  56 min      14
Partition, final and views 11 min      14
Top synthesis              8 min       12
Top floorplan              3 min       12
Top placement              16 min      12
Top clock tree             40 min      12
Top global route           1 h 58 min  12
========================== =========== ==========

2 Partition sign-off
====================

``signoff run signoff/fhc_port.toml -j 3 --record`` at commit d4a8839,
beside the top's global route, gave the figures of the clean builds of
commits 746faf2, f9d2186 and 7111eff, so ``runs/signoff.csv`` is
unchanged:

.. code-block:: text

   SIGNOFF PASS fhc_port: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

Setup +26.444 ps at SS, hold +6.841 ps at FF, 11.503 mW.

3 Cause of the flat shift-mode hold misses
==========================================

The top layout of commit d639e2c missed flat shift-mode hold at FF by
24.6 ps on 161 partition endpoints, while the top's own final stage read
every shift-mode path at +6.3 ps or more (run record "Top layout of
commit d639e2c", section 6). Two faults of the partition's views make
that gap.

First, every session of the top reads the partitions' functional views,
in shift mode too. Their arcs count from ``core_clk`` and ``rx_clk``,
while in shift mode a partition clocks its registers from ``scan_clk``
through its own clock muxes. The top's shift sessions therefore timed the
paths into a partition against the arrival at its ``core_clk`` pin, and
the lane inputs not at all, since ``rx_clk`` is held at 0 in shift mode.
The sign-off reads only the functional views, so it does not time these
paths either. The shift views, which time every pin from ``scan_clk``,
were read only for the partition's clock latency by the top's scan tree.

Second, ``write_timing_model`` leaves the derates out of its setup and
hold arcs. A session of the routed partition alone at FF, in shift mode
with scan enable free as the view is written, timed each input from the
pin with no outside delay and no driving cell. Its hold requirement,
against the shift view's value at the same pin:

======================== ============== ============== ==========
Input                    Partition (ps) View (ps)      Gap (ps)
======================== ============== ============== ==========
``bc_wdata[3]``          80.6           63.3           17.4
``bc_start``             83.8           66.7           17.1
``rx_frame``             75.7           71.5           4.3
all 78 inputs, mean      -              -              13.9
======================== ============== ============== ==========

The gap is the 5% derate of the clock and data delays inside the
partition (211 ps of clock and 134 ps of data for ``bc_start``). The
functional fast view has the same gap on ``bc_*``, 14.3 to 15.8 ps.

Commit d4a8839 raises each check value of the shift views by the
derates' share of the input's worst path, measured in the view's own
session with and without the derates. The three shift views were written
again on this build's partition with it (``FLW-0205``: hold raised by up
to 17.4 ps at FF, 22.4 ps at TT and 30.6 ps at SS), and the corrected
fast view equals the partition's own timing on all 78 inputs within
0.001 ps. The clock-tree latency in the views (325.3 ps at SS) is
unchanged. The top's final stage now runs its shift-mode ECO sessions on
the shift views. The stages before it still read the functional views in
shift mode. The functional views keep their gap, since a change to the
slow view starts the top's synthesis again.

The clock-tree stage of this build read the slow shift view before it
was written again; it reads only the latency, which the raise leaves as it
was. A session on the top's clock-tree database with the shift views and
placement estimates read every partition pin at +48.0 ps of shift-mode
hold at FF or more (``u_port6/bc_wdata[47]``), with the lane inputs at
+65.2 ps and the scan inputs at +53.0 ps.

4 Top to detailed route
=======================

Synthesis of the RTL of commit 0dc31c0 gives 100,211 cells in the
synthesis log. The clock tree buffers 225 leaf groups and reaches the
top's registers by 619 ps, and its hold trim takes 1,046 surplus hold
buffers off:

.. code-block:: text

   [INFO FLW-0070] 225 crowded, spread or far leaf groups given a buffer of their own
   [INFO FLW-0064] partition clock pins reached by 283 ps, their registers by 548 ps, top registers by 619 ps
   [INFO FLW-0065] scan partition tree: 4 padding buffers to 829 ps, latest sink now 805 ps
   [INFO FLW-0173] 1046 surplus hold buffers taken off

At global route the resizer's two-corner setup repair ends at -71.1 ps
on the scan input of ``u_cfg.irq_clear_pulse[3]``, which it times on the
core clock (-40.5 ps in the layout of commit d639e2c), and its shift-mode
repair adds 304 hold buffers. Global route has no overflow (9.16% of the
capacity, 1.2405e6 um), and the stage's hold trim takes 1,387 surplus hold
buffers off. Detailed route started at 19:44 UTC. Its first iteration
ended with 30,012 violations after about 75 minutes (30,234 in the clean
build of commit 746faf2, where it took a fraction of that time), and the
second had reached 40% with 21,670 violations at 21:29 UTC, so the route
could not end within the session and its result is not known.

5 What was not run
==================

The top's final stage, its sign-off run and the project's checks on it
(flat timing, clock window, utilization, idle ratio, scan shift) were not
run on this build by the time of this record, so the flat shift-mode hold
at FF with the mend of section 3 is not yet measured. The last finished
top layout stays that of commit d639e2c.
