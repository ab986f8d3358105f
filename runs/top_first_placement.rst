.. ============================================================================
.. top_first_placement.rst
.. First placement of the top level
.. ============================================================================

======================================
Run record: first top-level placement
======================================

1 Result
========

The top was synthesized with the partition's views and placed on the
planned floorplan (``make top-place``, RTL of commit ``0e2dd3e``):
eight partitions on the south edge, 22 SRAMs on the north edge, 52%
utilization at the floorplan. Global placement converged, and timing
repair after it left the figures below at the slow corner with ideal
clocks. Detailed placement then failed:

.. code-block:: text

   [INFO DPL-0034] Detailed placement failed on the following 70 instances:
   [INFO DPL-0035]  wire25858
   [INFO DPL-0035]  input364
   [ERROR DPL-0036] Detailed placement failed.

The 70 cells are port buffers and wire repeaters that the flow places at
the front-end pins on the south edge. There the partitions stand flush with
the core edge and the channels between them are blocked, so these cells
have no legal site. The flow must leave the front-end pins unbuffered
(they drive a partition pin directly above) or keep a row free for them.

2 Worst paths
=============

The worst setup paths after repair, read from the placed database with
estimated wires, are listed below.

=================================================== ========= ============================================
Path                                                Slack     Cause and fix
=================================================== ========= ============================================
``u_cfg.cfg_ready`` to ``s_axil_wready``            -370 ps   a clk_core register on a clk_cfg output with
                                                              a 1.0 ns budget. Fixed in commit 8192079:
                                                              the ready flag is a clk_cfg register.
covariance bank 0 to Jacobi working bank 1          -287 ps   the copy path crosses from the middle of the
                                                              block to its east end. Fixed in commit
                                                              b2f47e4: the copy data is registered at the
                                                              engine's input.
Jacobi write data into eigenvector banks 4 to 7     -234 ps   write multiplexer and wire into the macro
                                                              pins. Open: needs a register ahead of the
                                                              macros and a recount of the rotation timing.
``u_jacobi.trace``                                  -181 ps   the trace adder behind the copy read. Covered
                                                              by the copy register above.
``u_port7/st_new`` to ``u_seq.new_q[7]``            +273 ps   the report wire across the row in one cycle
                                                              (design review R3).
=================================================== ========= ============================================

The hold paths from the partitions' outputs into the sum chain (-110 ps at
the fast corner with ideal clocks) wait for the clock tree.

3 Not checked
=============

The run did not reach clock tree synthesis or routing. Timing was read
with ideal clocks and placement-estimated wires only.
