.. ============================================================================
.. fhc_top_ninth.rst
.. Clean make signoff of commit ca9d695
.. ============================================================================

==============================================================
Run record: clean build of commit ca9d695
==============================================================

``make signoff FLOW_THREADS=13 SIGNOFF_JOBS=10`` was started in a fresh
clone of commit ca9d695 with an empty build folder. It is the first build
through routing of the core clock window on the global route (run record
"Core clock window on the global route") and of the hold changes of
commits ee6a50d, 362d99d and d87b43d, whose last build was lost (run
record "Clean build of commit f2a41e4").

1 Run times
===========

The stages ran on a machine of the same size (15 cores, 47 GB) that is
slower per core: the partition took 1 h 23 min here against 47 min in the
build of commit f2a41e4, with the same thread count and the same
results.

========================== =========== ==========
Stage                      Time        Threads
========================== =========== ==========
Partition, synthesis to    1 h 23 min  13
views
Top synthesis              8 min       13
Top placement              30 min      13
Top clock tree             41 min      13
Top global route           2 h 7 min   13
Top detailed route         running     13
========================== =========== ==========

The partition's recorded sign-off run, a ``--release`` run of the same
partition, ``make port-clocks`` and a CI rehearsal ran beside the top's
stages, the last three at a lower priority.

2 Partition
===========

The partition is the same as in the build of commit f2a41e4, to the
figure. ``make port-clocks``:

.. code-block:: text

   core insertion                         293.2       350     met
   core skew                               36.0        80     met
   lane clock insertion                   146.5       200     met
   lane clock-minus-data spread            15.1        40     met
   lane setup and hold slack               79.0        50     met

at SS, and 189.4, 30.5, 79.3, 8.6 and 145.3 ps at FF. The recorded
sign-off run of ``make signoff``:

.. code-block:: text

   SIGNOFF PASS fhc_port: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   figures: ... synth_cells=36940 die_area_um2=9751.1 ... cell_area_um2=5345.4 ... power_mw=11.505 period_ns=1 setup_slack_ns=0.026444 hold_slack_ns=0.006841 ...

and ``signoff run signoff/fhc_port.toml --release`` on the same
partition:

.. code-block:: text

   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS fhc_port: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

3 Clock tree
============

.. code-block:: text

   [INFO FLW-0064] partition clock pins reached by 284 ps, their registers by 548 ps, top registers by 607 ps
   [INFO FLW-0065] core tree: 1103 padding buffers to 607 ps, latest sink now 610 ps
   [INFO FLW-0065] config tree: 24 padding buffers to 593 ps, latest sink now 591 ps
   [INFO FLW-0065] scan partition tree: 3 padding buffers to 790 ps, latest sink now 780 ps
   [INFO FLW-0136] scan clock: top registers by 830 ps, their mean 755 ps, partition registers by 778 to 780 ps (lead 54 ps), view latency 325 ps, 0 root and 0 pin padding buffers
   [INFO RSZ-0032] Inserted 421 hold buffers.
   [INFO FLW-0177] 115 shift-mode hold buffers added
   [INFO FLW-0173] 881 surplus hold buffers taken off

4 Global route and the clock window
===================================

Global route ended with no overflow (9.06% of the capacity used). The
clock window's three rounds read (figures in ps; "now" is the state before
the round's changes, "estimated" after them):

.. code-block:: text

   [INFO FLW-0182] clock window, round 1:
   slow: insertion 667.7 ps, skew 84.1 ps now; 589.8 and 62.0 ps estimated
   fast: insertion 448.4 ps, skew 92.6 ps now; 394.8 and 68.7 ps estimated
   45 pads off, 10 on, 0 on falling-edge registers
   [INFO FLW-0182] clock window, round 2:
   slow: insertion 601.7 ps, skew 65.2 ps now; 589.6 and 58.1 ps estimated
   fast: insertion 402.4 ps, skew 82.8 ps now; 402.4 and 82.8 ps estimated
   13 pads off, 16 on, 0 on falling-edge registers
   [INFO FLW-0182] clock window, round 3:
   slow: insertion 602.6 ps, skew 75.5 ps now; 589.5 and 59.5 ps estimated
   fast: insertion 402.4 ps, skew 83.2 ps now; 402.4 and 83.2 ps estimated
   5 pads off, 3 on, 0 on falling-edge registers

The stage's repairs then gave, in its two-corner session and in the
trim's sessions with one corner and one mode loaded:

.. code-block:: text

   [INFO RSZ-0094] Found 865 endpoints with setup violations.
       final |       0 |     586 |      309 |      0 |    81 |    +0.0% |    0.055 |    -6975.9 |        0.0 |      0 | u_cov.partial_low\[1\]\[71\]$_DFF_P_/D
   [INFO RSZ-0046] Found 1616 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 2329 hold buffers.
   [INFO FLW-0177] 29 shift-mode hold buffers added
   [INFO FLW-0170] func mode, fast corner: 1423 of 9671 hold buffers can come off, 8 put back, worst hold 11.9 ps
   [INFO FLW-0170] shift mode, fast corner: 1342 of 1423 hold buffers can come off, 0 put back, worst hold 14.4 ps
   [INFO FLW-0170] func mode, slow corner: 1342 of 1342 hold buffers can come off, 0 put back, worst hold 18.5 ps
   [INFO FLW-0170] shift mode, slow corner: 1342 of 1342 hold buffers can come off, 0 put back, worst hold 18.5 ps
   [INFO FLW-0173] 1342 surplus hold buffers taken off
   [INFO FLW-0095] post_repair_timing_slew: 0 nets held from the wire-length bound

Setup repair ended at +0.055 ps, where the build of commit f2a41e4 ended
at -10.9 ps without the clock window. The hold repair put in 2,329
buffers against 1,172 in that build, and 8,329 hold buffers stand in the
design after the trim. The repair ran after the window's padding
changes; why it took about twice as many buffers as in that build was
not traced.

``scripts/utilization.py`` (the script of ``make check-util``) on this
``5_1_grt.odb``, before the final stage, read the same figure as the
final database of the clean build of commit bcd096a:

.. code-block:: text

   fhc_top   205445  15741  14466       78009             52.7  48.0 to 52.5
   MISS fhc_top: utilization 52.7%, target 52% (from 48.0 to 52.5)

The cells, SRAMs and partitions cover 108,216 um2, about 358 um2 over the
band's 52.5% of the 205,445 um2 core.

A read-only session on the same database (a scratch script that follows
each chain of ``hold*`` cells from its head to its loads) counted 8,329
hold cells in 5,862 chains, all but three of them ``BUFx2_ASAP7_75t_R``,
of 607.2 um2 together. Their 6,986 loads are 3,912 scan inputs
(``SI``), 692 ``D`` pins, and logic and SRAM inputs; by unit, 2,024 loads
lie in ``u_jacobi``, 672 in ``u_seq``, 552 in ``u_sum``, 527 in
``u_cov``, 444 in ``u_cfg``, 238 in ``u_bfp`` and 1,866 on cells whose
names carry no unit. The hold cells alone are larger than the 358 um2 by
which the top misses its utilization band.

5 Idle figure on the global route
=================================

``scripts/idle_ratio.py`` (the script of ``make check-idle``) was run on
the partition's final database and sign-off netlist and parasitics, and
on the top's ``5_1_grt.odb`` with placement estimates and a netlist
written from it by ``scripts/write_netlist.tcl``, beside the top's
detailed route:

.. code-block:: text

   fhc_port, eight copies       95.800    5.859        6.1         100.0  reported
   fhc_top, own cells           23.126   14.519       62.8          98.6  reported
   block                       118.925   20.379       17.1          98.6    judged
   MISS block: idle power 17.1% of the workload's, limit 15%

The figure is that of the final database of the clean build of commit
bcd096a (17.1%). The power session's own groups for the top's cells
under the idle activity read, in W:

.. code-block:: text

   Group                  Internal  Switching    Leakage      Total
   Sequential             4.79e-03   1.01e-05   4.07e-05   4.85e-03   6.8%
   Combinational          3.78e-05   8.44e-05   1.62e-04   2.84e-04   0.4%
   Clock                  5.94e-03   3.31e-03   1.30e-04   9.39e-03  13.2%

A scratch session with the same database, libraries and idle activity
summed each cell's power by class (``sta::instance_power``):

================================ ======= ============ ==============
Class                            Cells   Toggling     Idle power
================================ ======= ============ ==============
clock buffers ``BUFx12_..._SL``  1,784   471          6.654 mW
other clock buffers and          1,162   --           1.487 mW
inverters of the tree
padding buffers ``BUFx4_..._L``  1,107   445          1.226 mW
registers                        14,460  --           4.844 mW
hold buffers                     8,329   --           0.016 mW
================================ ======= ============ ==============

The tree's buffers are all ``BUFx12_ASAP7_75t_SL``, the only cell of
``CTS_BUF_LIST``, chosen so that the top's part of the insertion stays
small. Since the clock window pads the top's registers up to the
partitions' insertion, the speed of those buffers is given back in
padding. The 471 that toggle with every port idle take 14 uW each
against 2.75 uW for a padding buffer, and they make up 46% of the top's
idle power. The block meets 15% when the top's own idle power falls by
2.5 mW with the same workload power, or by somewhat less, since the
workload figure falls with it.

Two changes of the top's clock buffers were run through the clock-tree
stage (``do-4_1_cts`` and ``do-cts`` of the flow, 2 threads) on this
build's placement, in a scratch folder with a copy of the build:

================================= ================== ===================
Change                            Latest top         Padding buffers
                                  register (SS)
================================= ================== ===================
none (this build)                 607 ps             1,103 to 607 ps
``CTS_BUF_LIST`` of               1,098 ps           stopped
``BUFx4_ASAP7_75t_R``
``BUFx12_ASAP7_75t_SL`` tree with 693 ps             1,486 to 693 ps
``BUFx4_ASAP7_75t_R`` sink
cluster buffers
================================= ================== ===================

With RVT BUFx4 throughout, the top's registers came 1,098 ps after the
root, against 548 ps for the partitions' registers and a limit of
600 ps, so the run was stopped. With BUFx4 only as the sink cluster
buffer, TritonCTS made 953 buffers on the largest clock net where it
made 473, eight to a path where it put six or seven, and the latest top
register came at 693 ps,
also over the limit; that run was stopped in its setup repair, which
read -345.4 ps at SS on ``u_cfg.cfg_reset_n``, before the stage wrote
its database, so its power was not read. Neither change is in the
flow.

6 Detailed route
================

The detailed route started 4 h 51 min after the clean run did. Its log read
29,459 violations after iteration 0 (against 29,556 in the build of
commit f2a41e4) and 7,789 at 90% of iteration 1, about two hours in.
It was still running when this record was last changed, and will not
end before the session that started it does.
