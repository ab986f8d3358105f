.. ============================================================================
.. fhc_top_seventh.rst
.. Clean make signoff of commit bcd096a
.. ============================================================================

==============================================================
Run record: clean build of commit bcd096a
==============================================================

``make signoff FLOW_THREADS=10 SIGNOFF_JOBS=10`` ran in a fresh clone of
commit bcd096a with an empty build folder: both levels from synthesis to
GDS, the full sign-off run of each with ``--record``, and ``make checks``.
The commit carries the two changes traced on the sixth pass and not built
there: the clock-tree stage also cuts a leaf whose registers lie on both
sides of a macro, and the slew repairs after global route lift the case
analysis on ``scan_en`` and ``scan_mode``.

1 Run times
===========

The following table gives each stage's time on 10 threads.

========================== ===========
Stage                      Time
========================== ===========
Partition, synthesis to    45 min
views (routing 23 min)
Top synthesis              4 min
Top placement              22 min
Top clock tree             16 min
Top global route           43 min
Top detailed route         1 h 33 min
Top final stage            45 min
========================== ===========

2 Partition
===========

The partition came out as on the sixth pass, built with the same flow.
Its final report reads a worst setup slack of 27.29 ps, and
``make port-clocks`` gives the same figures as before:

.. code-block:: text

   core insertion                         293.0       350     met
   lane clock insertion                   155.4       200     met
   lane clock-minus-data spread            13.7        40     met
   lane setup and hold slack               77.4        50     met

A sign-off run of the partition alongside the top's flow (without
``--record``) passed:

.. code-block:: text

   SIGNOFF PASS fhc_port: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

3 Clock tree and hold repair
============================

The clock-tree stage gave:

.. code-block:: text

   [INFO FLW-0070] 152 crowded, spread or far leaf groups given a buffer of their own
   [INFO FLW-0064] partition clock pins reached by 309 ps, their registers by 573 ps, top registers by 609 ps
   [INFO FLW-0065] core tree: 1153 padding buffers to 609 ps, latest sink now 613 ps
   [INFO RSZ-0046] Found 5591 endpoints with hold violations.
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   [INFO RSZ-0032] Inserted 951 hold buffers.
   [INFO FLW-0085] shift-mode input budgets from the early mean arrival, 471.4 ps
   [INFO RSZ-0046] Found 47 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 178 hold buffers.

RSZ-0032 counts only the repair's last pass. The database holds 8,056
hold buffers: 7,878 from the functional repair, whose iteration table
restarts six times (44, 773, 442, 787, 1246 and 3560 buffers before the
last 951), and 178 from the shift-mode repair. The sixth pass's record
compared 7,280 with 982 from the same message, so it compared last
passes, and no rise in the total was shown.

Sessions with one corner loaded and placement wires read the stage's
result as follows.

============================== ==================
View                           Worst slack
============================== ==================
Setup, SS, functional          -166.85 ps, 35 ends
Hold, FF, functional           +11.44 ps
Hold, FF, shift                -19.50 ps, 255 ends
Hold, SS, both modes           +12.40 ps
============================== ==================

The setup misses run from ``m_axis_tready`` through ten hold buffers of
the shift-mode repair into ``u_bfp``. That repair budgets its inputs with
one number, the fast corner's early register mean (471 ps), at both
corners, which is 171 to 251 ps pessimistic at SS, and with both corners
loaded the functional repair gives the ``clk_cfg`` crossings the divided
clock's latency of the slow corner. Sessions of one corner and one mode
let 848 of the 8,056 buffers go with every view's worst hold unchanged,
and setup at SS then reads -7.41 ps. That trim is now the last step of the
clock-tree stage (commit ee6a50d, judged on a copy of this database, not
yet built through routing).

4 Global and detailed route
===========================

Global route ended with no overflow (9.04% of the capacity used). Its
setup repair took the two-corner view from 888 failing endpoints to one
(-5.75 ps, ``s_axil_rdata[11]`` scan input), and its hold repair added
829 buffers:

.. code-block:: text

   [INFO RSZ-0094] Found 888 endpoints with setup violations.
       final |       0 |     633 |      312 |      0 |    58 |    +0.0% |   -5.751 |    -7160.4 |       -5.8 |      1 | s_axil_rdata\[11\]$_SDFF_PN0_/SI
   [INFO RSZ-0046] Found 1044 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 829 hold buffers.

Detailed routing ended with no violation in 1 h 33 min on 10 threads
(28,765 violations after the first iteration, 30.6 GB peak).

5 Final stage
=============

The final stage's sessions, each with one corner loaded and the stage's
own extraction, read:

============================== ==================== ==================
Figure                         before the stage     after it
============================== ==================== ==================
Setup, SS                      -61.5 ps             +11.1 ps
Hold, FF, functional           -18.0 ps             +6.6 ps
Hold, FF, shift                -12.3 ps             +6.1 ps
============================== ==================== ==================

It changed the flavour of 424 cells in all (138 setup swaps at SS, and
151 functional and 140 shift-mode hold swaps at FF, some of them on the
same cells) and put hold buffers on 21 endpoints, whose 48 nets were
routed again:

.. code-block:: text

   [INFO FLW-0154] check 1: 40 markers in the boxes, 2 between a touched net and another (Corner Spacing), 2 held nets among them (65 s)
   [INFO FLW-0154] check 2: 38 markers in the boxes, 0 between a touched net and another (none), 0 held nets among them (66 s)
   [INFO FLW-0151] ECO detailed route ended clean after 2 runs (66 s)

The trim of the flow's hold buffers found no endpoint below the setup
margin with hold buffers on its path, and took none off.

6 Sign-off
==========

The partition's recorded sign-off run passed:

.. code-block:: text

   SIGNOFF PASS fhc_port: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

Its first recorded run had ended in an error of the routing check
(``openroad exited with -9``): the kernel's out-of-memory killer ended one
of its sessions, which a watcher of this build had marked to go first
under memory pressure. The run was started again with nothing changed.

The top's full sign-off run (``signoff run signoff/fhc_top.toml -j 12
--record``) was ended by the out-of-memory killer after 30 minutes, while
a second sign-off run and the project's checks ran beside it. By then it
had printed:

.. code-block:: text

   FAIL  electrical   13 of 14 items passed, 738 s
           fail pending/*: nothing fails under the pending row fhc_top:electrical: remove the row
   PASS  slack        48 of 48 items passed, 748 s
   FAIL  clocks       13 of 14 items passed, 1343 s
           fail pending/*: nothing fails under the pending row fhc_top:clocks: remove the row
   PASS  rtl          7 of 7 items passed, 1643 s

and passed lock, size, bench, placement, design, structure, coverage,
equiv, grid, parasitics, corners, crossings, gatesim, power, exceptions,
constrained, sdc and macros. The signal slew at the config clock
selector and the clock slew in the Jacobi SRAM band pass at every pin:
the repair after global route with the case lifted, and the leaf cut
across a macro, each did what was traced on the sixth pass. The two rows
are removed (commit cfab964), and the run was started again on the same
databases with those rows, beside the first, at six jobs.

The second run was still running when this record was written; its
verdict goes in the run table.

The project's own checks on this build (``make checks``, with the first
sign-off run's netlist and parasitics, which it had written before it was
ended) gave the following results.

================ ================================================ =======
Check            Result                                           Verdict
================ ================================================ =======
check-lanes      setup 335.2 ps, hold 135.5 ps, spread 6.9 ps,    pass
                 insertion 186.5 ps (SS)
check-clocks     insertion 676.3 ps, skew 153.8 ps (SS) and       miss
                 118.2 ps (FF)
check-util       partition 57.7%, top 52.7%                       miss
check-vt         SLVT 15.5% and 10.4%                             pass
check-idle       17.1% against 15%                                miss
check-flat       functional met at SS and FF; shift hold -57.5    miss
                 ps (SS, 136) and -53.5 ps (FF, 138), partition
                 endpoints only
scan shift       36 of 36 chains at the top, 4 of 4 in the         pass
                 partition
floorplan check  464 and 193 items                                pass
four-state       no control output unknown at either level; the   pass
                 probe fails as it must
================ ================================================ =======

7 Changes for the next build
============================

The following changes were judged on copies of this build's databases,
each in sessions of its own, and are committed. None has run through
routing.

Surplus hold buffers (commit ee6a50d). The last step of the top's
clock-tree stage takes off each hold buffer that sessions with one corner
and one mode loaded do not need, so that the hold margin holds on every
path through it. On a copy of this build's clock-tree database it took
848 of 8,056 buffers off in 3 minutes, every one-corner view kept its
worst hold, and setup at SS went from -166.85 to -7.41 ps.

Partition capture delay out of the shift clock (commit 362d99d). The
capture buffer of the lane flops gets a copy of the forwarded clock's root
mux on the same nets, and the two delay cells stand on the copy's
``rx_clk`` input, so that shift mode no longer delays the capture flops.
The partition was built with it from this build's placement through
routing (no violation) and its final stage, and its sign-off run in a
scratch clone passed (27 checks; the lock was not compared there, since
that clone has no locked files beside it). In shift mode its capture
flops arrive 83 ps earlier at SS and 45 ps earlier at FF, and its lanes
keep 79.0 ps of slack at SS in the functional mode. The top now pads the
partitions' scan clock two padding steps (54 ps at SS) ahead of its
latest register, and pads a partition pin that is left more than half a
step early. Flat timing at FF then has a window of about 21 ps for the
partitions' scan clock, between the lanes and broadcast inputs on one
side and the partition outputs on the other; it rests on an estimate and
is judged by ``make check-flat`` on the next build.

Shift-mode repair on its own constraints (commit d87b43d). The top's
shift-mode hold repair runs in a session of its own on the shift mode's
constraints, with both corners loaded, and the stage's session applies
its edits. The constraints count the ports from a register's arrival at
each corner. OpenSTA crashed in the next timing update whenever such a
delay was removed from a session (``delete_clock`` or
``unset_input_delay``), which is why the repair runs apart. On the
clock-tree database without the old repair's buffers it added 356
buffers, took shift-mode hold at FF from -185.25 ps to +13.12 ps (3
endpoints under the 15 ps margin), and left setup at SS at -12.86 ps on
the address inputs of ``u_basis_a0``, against -166.85 ps with the old
repair. The surplus-buffer trim also runs after the global route's
repairs, with the route loaded: on a copy of this build's global-route
database it took 1,701 of 9,537 buffers off and setup at SS went from
-37.57 to -16.94 ps, with every one-corner hold view kept above the
margin. The trim now checks each load of the joined net after a removal,
since a buffer driving a long wire took 64 ps off its endpoint against
41 ps of its own delay, and after global route it counts the whole delay
from the driver to the loads as lost.

The top's clock-tree stage was run with the scripts of these commits
(``make do-4_1_cts`` of the flow, on this build's placement, with this
build's partition views, in a scratch folder). The out-of-memory killer
ended its first try. The second ran through in 27 min:

.. code-block:: text

   [INFO FLW-0136] scan clock: top registers by 828 ps, their mean 756 ps, partition registers by 788 to 797 ps (lead 54 ps), view latency 332 ps, 0 root and 3 pin padding buffers
   [INFO RSZ-0032] Inserted 951 hold buffers.
   [INFO FLW-0177] 320 shift-mode hold buffers added
   [INFO FLW-0173] 767 surplus hold buffers taken off

Sessions with one corner loaded and placement wires read the stage's
result as follows.

============================== ================== ==================
View                           clean build        with the changes
============================== ================== ==================
Setup, SS, functional          -166.85 ps         -18.40 ps
Hold, FF, functional           +11.44 ps          +11.44 ps
Hold, FF, shift                -19.50 ps          +11.44 ps
============================== ================== ==================

The setup misses left are the address inputs of ``u_basis_a0``, behind
the shift-mode repair's buffers, for the repairs after global route and
the final stage.

Partition sign-off beside the top's flow (commit 1e48ddb). ``make
signoff`` starts the partition's sign-off run as soon as its views are
written, beside the top's flow.

