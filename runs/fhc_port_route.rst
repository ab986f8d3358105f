.. ============================================================================
.. fhc_port_route.rst
.. Clock trees, routing and sign-off of the port partition
.. ============================================================================

=================================================
Run record: port partition from placement to GDS
=================================================

1 Clock trees
=============

The first clock tree of the partition (``make port-cts`` before this work)
met setup at +1.3 ps, but its core insertion was far above the 350 ps
limit. Read at the slow corner on the placed database, the ungated root
branch ended at 482 ps and the gated leaves at 452 to 472 ps:

.. code-block:: text

    1  7.73  39.89  23.82   23.82 ^ core_clk (in)
    2  7.76  69.67  67.00   90.82 ^ u_ctrl.u_core_clock_mux.u_mux/Y (AO22x2_ASAP7_75t_R)
    1  1.54  14.05  46.67  137.49 ^ clkbuf_0_core_root/Y (BUFx12_ASAP7_75t_L)
    1  2.13  11.43  25.15  162.64 ^ clkbuf_1_0__f_core_root/Y (BUFx12_ASAP7_75t_L)
    2  8.73  72.07  46.88  209.52 ^ u_ctrl.u_root_gate.u_icg/GCLK (ICGx2_ASAP7_75t_R)
    ...
   11 11.94  21.89  35.30  451.79 ^ clkbuf_2_1__f_u_weights.shadow_gen[5].u_gate.gclk/Y

Three causes were found in the paths and the layout. The placer had pulled
both clock muxes toward the scan pins at the west end, 35 um from the core
clock pin and 50 um from the forwarded clock pin. The muxes and clock gates
are the wrappers' RVT cells, each about a third slower than SLVT. The tree
builder put two buffers between the core mux and the root gate even with
the gate beside it, and then padded the ungated branch with eleven delay
buffers to match the two levels of gates below it, one more than needed.

The forwarded clock had a worse fault. The tree builder balanced the lane
capture flops against the sixteen gated FIFO entries, which put the capture
clock at 341 ps against the 200 ps limit. The capture row hook also read
the pin position wrongly (``getFirstPinLocation`` returns a status first),
so the 34 capture flops stood packed at the west end of their row, and
the port buffers of the lanes were placed up to 49 um from their pins.

The fixes are in the flow's own hooks. Before the tree
(``flow/cts_setup.tcl``) every clock root and clock gate is moved to the
SLVT cell of the same function, each root mux is placed on its clock pin
and the root gate beside it. After the tree (``flow/cts.tcl``) the capture
flops are taken off the tree onto one buffer from the forwarded clock's
root, the buffers in front of the root gate are removed, and each chain of
delay buffers is shortened while its registers' mean arrival stays above
the clock's mean. The capture row hook now reads the pin box, and a new
hook (``flow/fhc_port/lane_buffers.tcl``) places each lane's port buffer
under its capture flops before detailed placement. The tree is built from
BUFx12 in SLVT.

The table below compares the two trees at the slow corner on the placed
database (estimated wires, ``flow/report_clocks.tcl`` on ``4_cts.odb``).

================================== ========== ========= ========
Figure                             First tree This run  Limit
================================== ========== ========= ========
core insertion, latest register    482 ps     331 ps    350 ps
core skew                          30 ps      35 ps     80 ps
lane capture clock insertion       341 ps     98 ps     200 ps
lane clock-minus-data spread       not read   7.6 ps    40 ps
setup slack after repair           +1.3 ps    +15.2 ps  0
hold buffers after the tree        590        436
================================== ========== ========= ========

Scan needs no lockup latch. The chains never cross between the core and
forwarded clock trees. The gated branches of the core clock are not
counted as separate trees, because every gate is open in shift mode
(``scan_en`` drives its test enable) and the tree builder balances them
with the ungated branch, which the skew figure above includes. Chain hops
between gated branches therefore see at most the 35 ps of skew, which the
hold repair covers.

2 Routing
=========

Global routing (``make port-route``) found no overflow. Most wire lies on
M2 and M3 (41% and 45% of their capacity), and M4 and M5 stay below 12%.
Repair with global-route parasitics then left the figures below at the
slow corner:

.. code-block:: text

   [INFO GRT-0096] Final congestion report:
   M2              227214         93353           41.09%             0 /  0 /  0
   M3              326389        146724           44.95%             0 /  0 /  0
   Total          1043966        283594           27.17%             0 /  0 /  0
   [INFO RSZ-0040] Inserted 6 buffers.
   [INFO RSZ-0032] Inserted 61 hold buffers.
   worst slack max 1.03

Detailed routing is far slower than planned. On 4 threads of the shared
machine its first iteration took 56 minutes and left 13,426 violations,
almost all on M2 and M3, and the second iteration ran at half that speed.
The first run was stopped 10 minutes into its second iteration, since it
could not end within the session. A second run, capped at two iterations
(``make port-route DETAILED_ROUTE_END_ITERATION=1
SKIP_ANTENNA_REPAIR_POST_DRT=1``), ended with the process that had started
it, 8 minutes into its second iteration. A third run, capped at the first
iteration (``DETAILED_ROUTE_END_ITERATION=0``), is meant to give a routed
database, GDS and views, however dirty. The first iteration gave the same
count in each run:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 13426.
   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5
   Recheck             13   2975      0   1959      0    387      0     27
   Short                0   1065     33    281      6     57      4     14
   eolKeepOut           0   4077      0    410      0    137      0      3

The cause is the share of M2 that global routing hands out. The platform
reduces every layer from M2 to M5 by the same 25%, so global routing fills
M2 and M3 and leaves M4 and M5 almost empty, and the detailed router then
fights end-of-line rules on M2 next to the pins. A global route of the clock-tree
database with the capacity of M2 halved, M3 cut by 30% and M4 and M5 by 15%
(``set_global_routing_layer_adjustment`` in a scratch session) moved a
fifth of the M2 demand to M4 and kept overflow at zero:

=========== ================= ==================
Layer       Demand, platform  Demand, M2 halved
=========== ================= ==================
M2          93,353            74,915
M3          146,724           143,356
M4          29,087            45,915
M5          14,430            17,878
=========== ================= ==================

The next run should route with that split in the flow's global-route hook
and judge it by the first detailed-route iteration's count before a full
detailed route. Antenna repair is also worth skipping in the flow, since
the kit has no antenna rules and the empty repair took 8 minutes of global
routing.

The table below gives the partition's figures by stage (slow corner).

==================== ========= ======== ========= ======== ================ ==========
Stage                WNS (ps)  TNS (ps) Hold      Overflow Router DRC       Area (um2)
==================== ========= ======== ========= ======== ================ ==========
detailed placement   +20.2     0        -0.4      -        -                5,028
clock tree           +15.2     0        met       -        -                5,225
global route         +1.0      0        met       0        -                5,260
detailed route       -         -        -         -        13,426 (iter 0)  -
final, extracted     +23.4     0        +3.2      -        13,426           5,260
==================== ========= ======== ========= ======== ================ ==========

The third run reached the final stage (``make port-final``): fill,
extraction, GDS and the flow's final report, whose figures stand in the
last row (``6_finish.rpt``, both corners, ORFS's own extraction). The
routed views for the top were then written one corner per session
(``make port-views``: slow, fast and typical). The wires still carry the
13,426 violations of the first iteration, so every figure read from this
database is that of a dirty layout.

Slack at placement is read with ideal clocks (``make port-report``), the
later figures are the flow's own after repair, with a 10 ps hold margin.

3 Sign-off
==========

The checks that read only the netlist were run on the globally routed
database, whose netlist is the final one (``signoff run`` with ``--only
structure,crossings,gatesim,rtl,equiv`` on a copy of the configuration
that names ``5_1_grt.odb``), and coverage, mutants and size on the
synthesized netlist. All passed, crossings once the FIFO's synchronizers,
its reset handshake, its words and the scan outputs were listed:

============ ======== ===================================================
Check        Result   Note
============ ======== ===================================================
size         pass     36,473 cells synthesized
coverage     pass
mutants      pass
structure    pass
crossings    pass     7 of 7 items; the scan outputs are taken on reason
equiv        pass     compared with ``scan_en`` and ``scan_mode`` at 0
rtl          pass     576 of 15,484 points rest on random cycles
gatesim      pass
============ ======== ===================================================

The first full run (``signoff run signoff/fhc_port.toml``) was started on
the final database of the third run (section 2). The checks below had
ended when this record was written; drc, mutants and the project checks
had not:

============ ======== ============================================================
Check        Result   Note
============ ======== ============================================================
lock         pass
placement    pass     4 of 4 items
grid         pass     7 of 7 items
size         pass
structure    pass
design       pass
equiv        pass     compared with ``scan_en`` and ``scan_mode`` at 0
parasitics   pass     every loaded net annotated from the final layout
corners      pass     one set of RC rules serves the slow and the fast corner
crossings    pass     7 of 7 items
slack        fail     36 of 39 items: func setup and hold pass at SS, TT and FF;
                      shift hold -45.6 ps at SS, -44.2 ps at FF
electrical   fail     ``scan_en`` unbuffered on 5,161 pins (slew 153 ns), five
                      scan ports without a port buffer
lvs          open     560 shorts from the unfinished detailed route
routing      open     3 of 28 items, the router violations of section 2
clocks       pass     13 of 13 items
constrained  pass
exceptions   pass
sdc          fail     lane input delays [0.105, 0.755] ns against the mean clock
                      arrival of their registers, budget at most 0.3 and at least
                      0.95: the capture flops now lead the rest of the rx tree
power        pass
gatesim      pass
rtl          pass     576 of 15,484 points rest on random cycles
ir           pass     static, fed over the 16 M5 pin shapes of each supply
bench        pass
coverage     pass
============ ======== ============================================================

Two faults of the flow stand out. The flow holds ``scan_en`` and
``scan_mode`` by case analysis, so repair never buffers the scan-enable net,
which reaches every scan flip-flop from its pin (the top's flow lifts the
case analysis during resizing, ``flow/fhc_top/resize_setup.tcl``, and the
partition needs the same). Hold is repaired in the functional mode only,
so the paths that shift mode times on ``scan_clk`` alone, such as the
FIFO's alignment pointer into its synchronizer, keep their misses. Every
miss stands in the pending list with its figure.

4 Not checked
=============

Timing with extracted parasitics, the clock figures on the routed
partition (``make port-clocks``), the routed views and the layout picture
wait for the routed database. The scan shift simulation
(``scripts/scan_shift.sh``) passes on the placed, clock-tree and
globally routed databases. The clock figures of section 1 rest on
placement-estimated wires, and their fast-corner counterparts are a core
insertion of 215 ps, a skew of 32 ps, a lane clock of 59 ps and a lane
spread of 7.9 ps. The shift mode was not timed on its own.

The clock report fails as it should on a bad input. With four buffers put
in front of one lane's capture flop
(``tests/cases/clock_probe/slow_lane.py``), ``make port-clocks
REPORT_DB=...`` stops with::

   lane clock-minus-data spread           110.0        40    MISS
   [ERROR FLW-0072] clock targets missed at slow: lane clock-minus-data spread 110.0 ps against 40
