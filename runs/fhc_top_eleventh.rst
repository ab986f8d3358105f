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
Top global route           2 h 10 min  12
Top detailed route         1 h 51 min  12
Top final stage            53 min      12
Top final report and GDS   18 min      12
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

3 Global route and the clock window
===================================

Global route ended with no overflow (9.13% of the capacity used). The
clock window's three rounds brought the insertion at SS down from 733.6
to 679.3 ps, with the skew at 148.4 ps:

.. code-block:: text

   [INFO FLW-0182] clock window, round 1:
   slow: insertion 733.6 ps, skew 159.1 ps now; 657.2 and 135.5 ps estimated
   fast: insertion 470.6 ps, skew 109.0 ps now; 452.4 and 125.8 ps estimated
   [INFO FLW-0182] clock window, round 2:
   slow: insertion 696.8 ps, skew 165.2 ps now; 696.8 and 165.2 ps estimated
   [INFO FLW-0182] clock window, round 3:
   slow: insertion 679.3 ps, skew 148.4 ps now; 679.3 and 148.4 ps estimated
   fast: insertion 457.4 ps, skew 124.7 ps now; 457.4 and 127.9 ps estimated

The stage's repairs then gave:

.. code-block:: text

   [INFO RSZ-0094] Found 1483 endpoints with setup violations.
       final |       0 |     545 |      306 |      0 |    62 |    +0.0% |    0.019 |    -6998.8 |        0.0 |      0 | u_jacobi.u_rotate.g_phase\[15\].u_step.x_in\[16\]$_DFF_P_/D
   [INFO RSZ-0046] Found 1388 endpoints with hold violations.
           0 |       0 |       0 |            0 |    +0.0% | -147.166 | -18419.668 | s_axil_rdata[16]$_DFF_P_/D
       final |       0 |     793 |            0 |    +0.2% |  15.002 |   0.000 | u_seq.u_basis_a0.u_macro/wd_in[61]
   [INFO FLW-0177] 170 shift-mode hold buffers added
   [INFO FLW-0170] func mode, fast corner: 2136 of 10602 hold buffers can come off, 11 put back, worst hold 6.8 ps
   [INFO FLW-0173] 1792 surplus hold buffers taken off

As in the build of commit 6a6a6fe, the hold repair began on the hops from
``read_value_held`` to ``s_axil_rdata`` and took most of its time there
(4,665 s for the repair, 2 h 1 min for the stage's repair hook).
``scripts/utilization.py`` on ``5_1_grt.odb`` reads 52.8% (15,906 um2 of
top cells), as before.

4 Detailed route
================

Detailed route ended with no violation after seven iterations:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 29426.
   [INFO DRT-0199]   Number of violations = 3253.
   [INFO DRT-0199]   Number of violations = 2012.
   [INFO DRT-0199]   Number of violations = 23.
   [INFO DRT-0199]   Number of violations = 3.
   [INFO DRT-0199]   Number of violations = 3.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-0198] Complete detail routing.

It peaked at 31.7 GB (the stage log's peak memory). ``make signoff``
started on the routed top at commit 986085d, with the final stage and the
partition's recorded sign-off run side by side.

5 Final stage
=============

The flavour swaps ran as before (333 swaps applied, no hold buffer taken
off by the trim). Hold misses of 14 endpoints at FF in each mode then got
buffers, and the ECO route of their nets, with the guides and the twelve
rounds of commit 173edb0, ended clean in its third round:

.. code-block:: text

   [INFO FLW-0150] 113151 nets held with 2101074 shapes, 64 nets open to the router (53 s)
   [INFO FLW-0147] route 1: 7 violations, 5 held nets among them (229 s)
   [INFO FLW-0147] route 2: 0 violations, 0 held nets among them (254 s)
   [INFO FLW-0154] check 2: 6 markers in the boxes, 2 between a touched net and another (Corner Spacing), 2 held nets among them (68 s)
   [INFO FLW-0147] route 3: 0 violations, 0 held nets among them (169 s)
   [INFO FLW-0154] check 3: 4 markers in the boxes, 0 between a touched net and another (none), 0 held nets among them (77 s)
   [INFO FLW-0151] ECO detailed route ended clean after 3 runs (77 s)

No net was routed again from nothing, so the grown guides were not used
in this build. The stage's own sessions and extraction read, after the
routed hold buffers:

========== ====== ============= ============
Mode       Corner Setup (ps)    Hold (ps)
========== ====== ============= ============
functional SS     +15.0         +19.2
functional FF     +239.4        +5.6
shift      FF     +692.8        +5.2
========== ====== ============= ============

The partition's recorded sign-off run beside the stage ended with SIGNOFF
PASS (27 checks passed), with the figures of the build of commit 6a6a6fe
to the digit (setup +26.444 ps, hold +6.841 ps, 11.503 mW).

6 Top sign-off run
==================

``signoff run signoff/fhc_top.toml -j 10 --record`` started on the final
top at 10:29 UTC. It was stopped with the machine's other runs after
11:29 UTC, before routing, antenna, DRC and the remaining checks had
ended, and it gave no verdict. Every check that had ended passed but one:
lock, size, design, bench (23 items), placement, structure, crossings,
coverage, equivalence, parasitics, electrical, slack (48 of 48 items,
both modes at SS, TT and FF), corners, grid, power, gate-level
simulation, exceptions, constrained, sdc, rtl, LVS, IR drop, macros and
mutants, 24 checks. The clock check fails on the slew of 13 clock pins at
TT:

.. code-block:: text

   FAIL  clocks       11 of 13 items passed, 1746 s
           fail slew/func/TT: 63.234 ps (at most 60), u_jacobi.write_q_held[28]$_DFF_P_/CLK; 13 of 14617 pins over
           fail slew/shift/TT: 63.234 ps (at most 60), u_jacobi.write_q_held[28]$_DFF_P_/CLK; 13 of 14617 pins over

7 Clock slew at TT
==================

The 13 pins are the clock pins of ``u_jacobi.write_q_held[19]`` to
``[28]`` and ``write_copy_held[19]`` to ``[27]``, all on the leaf
``clknet_3_2_0__088430_`` below the clock gate of those registers. Their
slews read 60.07 to 63.23 ps at TT, 63.1 to 65.9 ps at SS and 60.3 to 63.8
ps at FF in the sign-off run's timing, and no other clock pin comes
within 5 ps of the limit at TT (the next is 52.55 ps). The registers span
7.5 um, 23.5 to 28.7 um west of their BUFx12 driver, with the SRAM
``u_jacobi.g_memory[1]`` between them. The net runs round the SRAM's south
end on 71.9 um of wire (M3 42.9 um, M4 22.7 um, M2 6.3 um), which adds
about 48 ps of slew to the driver's 14.9 ps, so the three corners read
nearly alike. The net is the same in the clock-tree, global-route and
final databases. The leaf rule of ``flow/fhc_top/cts.tcl`` passed it: 13
registers against 16, a spread of 7.5 um against 60, a reach of 28.7 um
against 40, and its macro test looked only at the registers' own spread.

Commit 7111eff counts the driver in that macro test. A leaf across a
macro from its driver moves whole to a buffer of the driver's cell beside
its registers, a near half or a lone register across a macro gets a
buffer of its own, and leaves left without registers lose their dummy
loads so that their drivers are pruned. The rule alone, run on a copy of
this build's clock-tree database, cut 30 leaves, 24 cells fewer in all.
After a global route of the whole top with the platform's layer RC, the
register clock pins over 60 ps at TT fell from 37 to 0 (worst 31.8 ps),
and the 13 pins from 82 to 85 ps to 14.0 to 14.2 ps. Placement estimates
read those pins at 27 to 28 ps before the change, since they do not see
the detour, so the rule is geometric.

No ECO was made on this build. The lockstep rule changed again at
commit ea0ce03, so the top is laid out anew, with this clock-tree rule,
in the clean build of commit 7111eff (run record of that name).

8 Own checks on the final databases
===================================

``make check-flat``, ``check-clocks`` and ``check-util`` ran on this
build's final databases in its clone, with both sign-off runs' netlists and
parasitics. The top's sign-off run had written its parasitics before it
was stopped.

Flat timing meets setup and hold in the functional mode at SS and FF
(setup +15.0 ps at SS, hold +5.6 ps at FF), and shift-mode setup and hold
at SS. Shift-mode hold at FF misses on one top endpoint by 0.9 ps:

.. code-block:: text

   shift      FF   hold  clk_scan  data    top    -0.9    -0.9        1
   MISS shift FF hold clk_scan: WNS -0.9 ps, TNS -0.9 ps on 1 endpoints

The endpoint is ``u_sum.arrival_i[4][19]$_DFF_P_/D``. The misses on
partition endpoints that the clean build of commit bcd096a had in shift
mode (-57.5 ps at SS on 136 and -53.5 ps at FF on 138) are gone, since the
shift clock of this build's partitions carries no capture delay (commit
362d99d).

The hierarchy clock window misses as before. The top's own clk_core
registers set it:

.. code-block:: text

   fhc_top own            clk_core      SS  14300         631.8    161.1
   hierarchy      clk_core+clk_cfg      SS  37791         631.8    161.1           top registers and 8 partitions
   hierarchy      clk_core+clk_cfg      FF  37791         441.5    142.5           top registers and 8 partitions
   MISS hierarchy clk_core+clk_cfg SS: insertion 631.8 ps, limit 600
   MISS hierarchy clk_core+clk_cfg SS: skew 161.1 ps, limit 100
   MISS hierarchy clk_core+clk_cfg FF: skew 142.5 ps, limit 100

Utilization reads 52.8% (15,909 um2 of top cells) against the band of
48.0 to 52.5%. ``make check-idle`` reads an idle ratio of 17.4% against
15%, with the partitions at 6.1% and the top's own cells idling at 15.09
mW against 24.05 mW. The rows of ``signoff/pending`` carry these figures.
``make check-lanes``, ``check-vt``, ``scripts/scan_shift.sh`` at both
levels and ``scripts/check_floorplan.py`` at both levels pass on the same
databases.

9 Clock skew of the top's registers
===================================

The top's clk_core registers spread from about 498 ps (first percentile)
to 631.8 ps at SS in the routed top. The latest are the 168 registers
``bas_wr_a`` and ``bas_wr_b``, at 628.5 to 631.8 ps at SS and 438.2 to
441.5 ps at FF, 38 ps after every other register at SS. They hang below
``clone_2__170671_``, a copy of a clock gate under
``u_jacobi.u_gate.u_icg``. The table compares the routed path of
``bas_wr_a[71]`` with that of a median register, ``u_cov.slot[16][10]``,
from the sign-off run's SS parasitics.

========================= ============================ ============================
Point                     ``bas_wr_a[71]``             ``u_cov.slot[16][10]``
========================= ============================ ============================
root chain output         137.6 ps                     137.0 ps
first gate output         181.7 ps (``u_jacobi``)      200.0 ps (``u_cov``)
last gate clock pin       544.6 ps                     about 450 ps
register clock pin        631.8 ps, no padding         524.7 ps, 7 padding cells
wire delay on the path    157 ps                       23 ps
========================= ============================ ============================

The path runs 47 um east in the tree builder's gated tree of the
``u_jacobi`` gate and comes some 450 um back west over four wire buffers
of the builder's own net repair, with 30 to 36 ps of wire and 93 to 108 ps
of slew on each net. The far-gate rule of ``flow/fhc_top/cts.tcl`` then
began the gate's chain at one of those wire buffers, which the clock
reaches 325 ps after the ``u_jacobi`` gate. With no padding on the path,
neither the tree stage nor the clock window could take the delay back, and
these registers set the padding target of the tree. A second group
follows them: the ICGx1 ``_170684_`` is strengthened before the leaf cut,
which then hangs five split buffers and a chain 55 um away on its output.
It reads 255 ps of slew and 108 ps of delay at SS, and 30 of its 36
clk_cfg registers are clocked at 600 to 623 ps.

Without both groups the routed spread would be 126.8 ps at SS and 113.7
ps at FF. The rest comes from the clock window, which balances on
global-route delays: the routed arrival of a register differs from its
global-route arrival by -88 to +7 ps at SS. Branches of the tree
builder's buffers read 60 to 88 ps earlier once routed, branches of
padding cells 0 to 12 ps earlier, and nets over 100 um 8 to 15 ps later.
A uniform scaling of the layer resistance and capacitance did not remove
the difference.

``flow/fhc_top/clock_gates.patch`` chains a far gate from the first
buffer of its tree instead of its far driver, and strengthens the gates
after the leaf cut. On a copy of this build's clock-tree database, with
placement estimates, ``bas_wr`` moved from 630.0 to 516.1 ps at SS and the
slew of ``_170684_`` from 192.7 to 69.3 ps. It has not run in a flow, and
it is not applied in the clean build of commit 7111eff, which was under
way when the cause was found. Both changes only shorten paths that carry
no padding, so they cannot raise the insertion, but the spread would
still exceed 100 ps by the projection above.
