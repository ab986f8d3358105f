.. ============================================================================
.. fhc_top_clock.rst
.. Top clock tree by design and routing
.. ============================================================================

==============================================
Run record: top clock tree by design and route
==============================================

1 Clock tree
============

The first top tree (run record "Top level from clock tree to GDS") came
from the tree builder with the partitions' and SRAMs' clock pins on its
macro tree. It reached the partition pins at 378 to 404 ps and padded the
top's registers up to 1,011 ps. The paths showed three causes. The tree
builder reached each root gate through an H-tree of five or more buffers,
even for a gate 60 um from the mux. It padded the whole register tree by
about 200 ps to match the partitions' view latency. And legalization moved
the core clock mux 30 um away from the pin, which cost about 40 ps.

The hooks now build the tree in parts (``flow/fhc_top/cts_setup.tcl``,
``cts.tcl`` and ``clock_tree.tcl``):

- The core clock mux and every clock gate are SLVT cells, and the mux is
  fixed on the first row below the ``clk_core`` pin.
- The SRAM and partition clock pins are taken off the net before the tree
  builder runs.
- The eight partition pins are fed by a hand-built H-tree along a line
  6 um above the partition row, straight from the mux.
- The builder's root buffers are replaced by one BUFx24 root buffer with a
  chain of BUFx16f every 130 um at most to each root gate and to the
  register tree.
- Every branch is padded, top down in two rounds, to the latest sink. A
  partition counts at its pin arrival plus the slow view's internal
  latency (277 ps).
- The clk_cfg divider's tap is chosen so that the latest config register
  lands at the same target.

The figures below are the hooks' own reports at the slow corner with
placement wires, for the run of the RTL of commit d1cc465 with the flow of
commit a7542b4 (``make top-route FLOW_THREADS=8``):

.. code-block:: text

   [INFO FLW-0064] partition clock pins reached by 309 ps, their registers by 586 ps, top registers by 651 ps
   [INFO FLW-0065] core tree: 878 padding buffers to 651 ps, latest sink now 655 ps
   [INFO FLW-0066] clk_core registers: 14072 sinks, late arrival 85 to 663 ps
   [INFO FLW-0066] clk_cfg registers: 316 sinks, late arrival 640 to 661 ps
   [INFO FLW-0066] partition clock pins: 8 sinks, late arrival 369 to 383 ps
   [INFO FLW-0066] SRAM clock pins: 31 sinks, late arrival 634 to 658 ps

=================================== ============ ============ ========
Figure (SS, placement wires)        First tree   This run     Limit
=================================== ============ ============ ========
partition clock pins                378-404 ps   369-383 ps
partition registers (pin + view)    816-842 ps   646-660 ps
top registers, latest               1,011 ps     663 ps       600 ps
SRAM clock pins                     up to 1,011  634-658 ps
=================================== ============ ============ ========

On the placed database of commit 6f22ee0 the same hooks reached 601 ps.
Here the top's own register tree is the latest branch at 651 ps before
padding, so every other branch is padded up to it, and the insertion
misses its limit by 63 ps. The register tree is the part to shorten next:
its chains cross the whole die from the centre.

2 Repair after the tree
=======================

The repair after the tree is far from closed. Setup started at -459.7 ps
on the enable of a clock gate that the tree builder had cloned and placed
far from its enable logic, and ended at -62.0 ps over 535 endpoints. The
functional hold repair found 3,857 endpoints, inserted 175 buffers and
stopped (``RSZ-0064``) at -166.4 ps, on scan inputs: the hold fixes were
refused where setup was already negative. The divider flop, clocked at
85 ps by design, feeds a scan hop into a register clocked near 650 ps.

The shift-mode repair started at -853.3 ps over 878 endpoints. Four
buffers on shared input nets took its TNS from -587,381 to -6,418 ps, and
it stopped at -742.1 ps (``u_seq.timer_expired``). In shift mode
``scan_clk`` enters the clk_cfg tree at its mux, after the divider, so the
config registers are clocked about 450 ps before the core registers, and
paths between the two trees miss hold by that much. Balancing the shift
branch of the config mux against the divider path is the fix that would
remove most of them.

3 Global route
==============

Global routing of this clock-tree database found no overflow (9.8% of the
capacity used), but the repair that follows it started from -1,051 ps
over 3,410 endpoints and was stopped. A scratch session on the same
database (global route, then ``report_checks`` with global-route
parasitics) read a worst setup slack of -2,533 ps. The worst clk_core path
runs from ``u_cfg.memory_select_q[2]`` (clk_cfg) to a basis SRAM's address
through about 50 hold buffers in a row:

.. code-block:: text

   654.3 ^ u_cfg.memory_select_q[2]$_SDFFE_PN0P_/CLK
   725.8 v u_cfg.memory_select_q[2]$_SDFFE_PN0P_/QN
   765.7 v hold43163/Y (BUFx2_ASAP7_75t_R)
   ...
  3016.4 ^ hold33803/Y (BUFx2_ASAP7_75t_R)

The chains come from the shift-mode hold repair. In shift mode the
clk_cfg registers are clocked about 450 ps before the core registers, so
the window paths between the two trees missed hold by that much, and the
repair delayed their data, which the functional mode then pays for in
setup. The divider output also drives the config clock mux through an
``INVx1`` with a 520 ps slew at global route. The fixes for the next run
are a delay on the scan-clock branch of the config clock mux that levels
the two trees in shift mode, so that no data path needs delay, and a
stronger driver behind the divider. The top's detailed route, GDS and
sign-off wait for them.

4 Far registers, gate drive and the divider's wire
==================================================

The flow of commit 1365157 (config tree padded to the core goal, shift
branch of the config selector levelled) was run from placement on a new
machine, first with the partition's views from its clock-tree database and
then with its routed views (``make top-cts`` and ``make top-route
FLOW_THREADS=8``). A scratch session traced every register's clock path
before the padding. The latest sinks were not a slow trunk:

.. code-block:: text

   SINK 647.7 bas_wr_b[94]  :: clkbuf_root (91) > u_jacobi.u_gate.u_icg (174) > ... >
        clkbuf_leaf_6_u_jacobi.clk_gated (331) > wire26334 (395) > clone_1__166381_ ICGx1 (480) >
        clkbuf_0_clonenet_1__086130_ (541) > clkbuf_4_15_0_clonenet_1__086130_ (575) > max_length26331 (599)
   SINK 588.4 u_port0 (pin plus view latency)

The tree builder clones a synthesized clock gate with a large fanout and
places the clone among its registers. One register of that group stood at
x = 229 um, 150 um from the rest, and was reached through a long-wire
buffer, and the clone itself, an ICGx1, took 100 ps over its 72 um wire
to its tree root. Only 174 registers of 14,073 came after the partitions'
588 ps, but the padding took every other branch up to them. The hook now:

- moves each register that stands more than 40 um from its clock driver
  to the nearest leaf of the same tree that clocks it no later, or, if it
  is still far and later than the partitions' registers, to a chain of its
  own from its gate (113 registers moved);
- moves each ICGx1 whose output wire runs more than 20 um to ICGx3 (one
  gate).

The functional hold at FF had a cause of its own. The divider's inverter
drove the config selector over a 130 um wire, and at FF the inverter took
46 ps and the selector 105 ps, which the core tree's buffers do not
match, since wire delay does not scale with the corner. The config
registers came 245 ps after the core registers at FF while level with
them at SS, and the hold repair stopped at -145.8 ps on
``s_axil_rdata[8]`` with setup in the way. The inverter now drives the
selector through a buffer chain, and the divider's tap is the one nearest
the divider among those within one padding delay of the goal.

The table gives the hooks' reports at SS with placement wires, and the
repair after the tree, for the same placement.

=================================== ============== ============== ========
Figure (SS, placement wires)        Commit 1365157 Commit 1a52d30 Limit
=================================== ============== ============== ========
top registers before padding        648 ps         572 ps
padding target                      648 ps         588 ps
clk_core registers, latest          652 ps         588 ps         600 ps
clk_cfg registers                   662-697 ps     557-582 ps
partition registers (pin + view)    618-649 ps     586-589 ps
SRAM clock pins                     622-646 ps     563-588 ps
setup after the repair              +0.017 ps      -27.7 ps (1)
functional hold after the repair    -145.8 ps      +10.0 ps
shift-mode hold after the repair    +10.0 ps       +10.0 ps
=================================== ============== ============== ========

(1) One endpoint, ``clone_1__166381_/ENA``, the enable of the cloned gate.
The first column used the partition's views from its clock-tree database
(295 ps internal latency), the second its routed views (279 ps). The
functional hold repair of the second run inserted 4,872 buffers (0.4% of
the area), since no setup stood in its way.

Global routing of the second run found no overflow (M2 at 18.5%), and the
repair after it ended setup at +0.042 ps. The earlier database, from the
same placement but the old hooks, ended setup at -37.9 ps there and was
stopped in its hold repair at -190.9 ps.

5 Detailed route and extracted timing
=====================================

Detailed routing of the clock-tree database of the flow of commit 1a52d30
converged in eight iterations on 8 threads (1 h 48 min, 30 GB peak):

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 29065.   (iteration 0)
   [INFO DRT-0199]   Number of violations = 3180.
   [INFO DRT-0199]   Number of violations = 1883.
   [INFO DRT-0199]   Number of violations = 42.
   ...
   [INFO DRT-0199]   Number of violations = 0.      (iteration 7, stubborn tiles)

The final stage's hold ECO extracts the routed database before it acts.
Its first run read:

.. code-block:: text

   [INFO FLW-0091] func mode before the ECO:
   worst slack min -62.9
   worst slack max -63.4
   [INFO FLW-0091] shift mode before the ECO:
   worst slack min -641.0

The shift figure was the phantom clk_cfg pair again: the ECO's shift
overlay, unlike the flow's shift repair, kept clk_cfg defined on the
config selector, and the ECO drew 16-buffer chains on 611 endpoints. The
run was stopped. With clk_cfg set apart (commit b7f954c)
the shift mode reads +2.4 ps of hold and +106.1 ps of setup, and the ECO
buffers 389 functional endpoints. Its detailed route then starts again
from every net (89,388 violations at 10% of iteration 0) and, after 40
minutes, stopped on a broken net and crashed:

.. code-block:: text

   INSTTERM: (INST/CELL/TERM/NET) _162603_ AOI21x1_ASAP7_75t_R Y _018096_
   Error: checkConnectivity break, net fe4_data[4]
   Command terminated by signal 11

The final stage therefore fails at the top, and the top has no GDS and no
sign-off run yet. The ECO's route after removing the touched nets' wires
is not usable at this size; the hold margin has to be met before the
detailed route instead, by a repair on wires closer to the extracted ones,
or the ECO nets have to be routed without a full detailed route.

A scratch session extracted the routed database (``extract_parasitics``
with the kit's rules) and timed it with the flow's constraints. The worst
setup paths end at SRAM inputs and at the config read-back registers:

.. code-block:: text

   u_cov.u_cov_bank4.u_macro/wd_in[62] (fakeram_256x64)  1409.2 1472.6  -63.4 (VIOLATED)
   u_cfg.memory_rdata[40]$_SDFFE_PN0P_/D                 1418.8 1479.0  -60.2 (VIOLATED)
   u_seq.u_basis_a0.u_macro/addr_in[2] (fakeram_256x128) 1338.0 1388.5  -50.5 (VIOLATED)
   tns max -2096.77
   tns min -331.88

The own checks ran on the same extraction (``make check-clocks`` and
``make check-lanes`` with ``TOP_DB`` on the routed database and
``TOP_PARASITICS`` on the scratch SPEF). The table gives their figures
beside the flow's placement estimates.

=========================================== ================ ============== ========
Figure (SS unless named)                    Placement wires  Routed, RCX    Limit
=========================================== ================ ============== ========
top registers                               up to 588 ps     489-611 ps
two registers on an inner u_cov net         not read         347, 385 ps
partition clock pins                        307-310 ps       313-333 ps
partition registers (pin + own SPEF)        586-589 (view)   581-645 ps
insertion across the hierarchy              588 ps           644.6 ps       600 ps
skew across the hierarchy                   not read         298.1 ps       100 ps
skew across the hierarchy, FF               not read         232.7 ps       100 ps
lane setup slack at the pins, worst port    77.4 ps (est.)   96.0 ps        50 ps
lane hold slack at the pins, worst port     352.7 ps (est.)  301.2 ps (FF)  50 ps
lane clock-minus-data spread, ports 0 to 5  6.9 ps (est.)    55.2-64.8 ps   40 ps
lane clock-minus-data spread, ports 6 and 7 6.9 ps (est.)    6.8, 14.2 ps   40 ps
=========================================== ================ ============== ========

Three causes are seen in these figures. The partition's slow view gives
279 ps of internal latency, but its own extraction puts its latest
register at 312 ps, so the top padded to a partition 33 ps earlier than
it is. Routed wires spread the top registers over 122 ps where the
placement estimate had them within a few picoseconds of the target, and
two registers that the tree builder hung on an inner net of the
covariance tree are not reached by the padding. And each top lane has a
BUFx2 port buffer about 100 um from its pins; on ports 0 to 5 their
routed wires differ by up to 65 ps between lanes, while on ports 6 and 7
the lanes stay within 14 ps. The fixes for the next run are a view
latency taken from the partition's latest register, a second padding
round on extracted or global-route wires, a buffer of their own for the
inner-net registers, and lane inputs that reach the partition pins
without a top port buffer, or with one at the pin.
