.. ============================================================================
.. integration.rst
.. Notes for placing the compressor in the chip
.. ============================================================================

=========================================================
Uplink Eigen-Domain Fronthaul Compressor: Integration
=========================================================

1 Macro
=======

The chip carries two copies of ``fhc_top``, one per carrier. Each is a hard
macro that contains the eight port partitions (``fhc_port``, hardened once)
and the 22 SRAMs. The macro has one supply and one power domain, and no
part of it can be switched off.

Figures marked with a build below come from its databases and change with
every new layout. Unless marked otherwise they are those of the clean build
of commit f9d2186 (run record "Clean build of commit f9d2186"), the last
build whose top reached its final database and its checks. The top's RTL
has changed since only in the lockstep rule of commit ea0ce03, which
changes no pin, clock or timing budget. The top of the clean build of
commit 7111eff, with that rule, misses setup at its final stage (section
10 and run record "Clean build of commit 7111eff").

2 Views
=======

``make handoff`` writes the views of both levels into ``build/handoff/``
from the final databases and the sign-off runs as they stand, and rebuilds
nothing. The partition's views are included because the top's GDS and
netlists instantiate it. ``MANIFEST`` in the same folder lists every file
with its size, its checksum and what it rests on. The views are listed
below, where LEVEL is ``fhc_top`` or ``fhc_port``.

============================ ===================================================================
File                         Content
============================ ===================================================================
LEVEL.gds                    layout, merged once by the final stage; the top's holds the
                             partition's layout, and the SRAMs are the kit's placeholder macros
                             without layout
LEVEL.lef                    abstract with pins, obstructions and supply pins
LEVEL_SS.lib                 timing view at SS (0.63 V, 100 C), from the routed level with SPEF
LEVEL_TT.lib, LEVEL_FF.lib   timing views at TT and FF, written likewise
LEVEL.v                      final netlist without power pins
LEVEL.pg.v                   final netlist with power pins
LEVEL_SS.spef                extracted parasitics of the sign-off run, also as _TT and _FF
LEVEL_func.sdc               functional constraints, as the sign-off reads them
LEVEL_shift.sdc              scan shift constraints, as the sign-off reads them
============================ ===================================================================

Each timing view is written in a session with its corner alone, since
with several corners loaded the fast view takes the slow delays. The kit's
extraction rules hold a single RC corner, so the three SPEF files of a
level are one extraction. The SDC files are written from a timing session
on the final database, so that the port budgets, which the project's
constraints count from the registers' mean clock arrival, stand as plain
values against a named register clock pin.

The top's timing views rest on the partition's timing view, which is an
abstract, and on the SRAMs' Liberty, which has a typical corner only
(section 9). Their figures are therefore estimates.

3 Placement and pins
====================

The macro is 777.6 x 270.0 um (specification, section 9.2) and is placed in R0, with
its south edge facing the front-end die. Signals inside use M1 to M7, and
M8 and M9 carry its power grid only. The chip routes no signal over the
macro.

The pins lie on the sides below, in the order given. The sides are fixed
by the floorplan scripts (specification, section 9.2).

===== ============================================================= ======================================
Side  Pins                                                          Order
===== ============================================================= ======================================
south ``feN_clk``, ``feN_rst_n``, ``feN_frame``, ``feN_data[15:0]`` port 0 at the west, lanes of each port
                                                                    in the front-end die's lane order,
                                                                    each under its partition
east  ``m_axis_*``                                                  towards the eCPRI framer
north ``clk_core``, ``rst_core_n``, ``rst_cfg_n``                   centre
north ``s_axil_*``, ``irq``                                         west of the clock
north ``cfg_phase``                                                 east of the clock
north ``sym_strobe``                                                between the fifth and sixth Jacobi
                                                                    SRAMs, about 670 um from the west
west  ``scan_clk``, ``scan_en``, ``scan_mode``, ``scan_in[35:0]``,
      ``scan_out[35:0]``
===== ============================================================= ======================================

Every input is timed as driven by a ``BUFx4_ASAP7_75t_R`` and every output
with a load of 5 fF. A driver of the chip that is weaker, or a longer
wire, uses up the budget of its interface in section 5.

4 Clocks
========

The macro has the clocks below. The modes are ``func`` and ``shift``.

=========================== =========== ======== ================================================
Clock                       Pin         Period   Source
=========================== =========== ======== ================================================
clk_core                    clk_core    1.0 ns   chip PLL
clk_cfg                     none        2.0 ns   clk_core divided by two inside the macro
clk_fe0 to clk_fe7          feN_clk     2.5 ns   forwarded by the front-end die with its lanes,
                                                 400 MHz DDR, asynchronous to the others
clk_scan                    scan_clk    10 ns    tester, shift mode only
=========================== =========== ======== ================================================

The chip delivers ``clk_core`` with its own insertion delay to the pin.
Inside, the core clock reaches the registers of both levels within 631.8 ps
of the pin at SS, with a skew of 161.1 ps at SS and 142.5 ps at FF
(``make check-clocks`` with the sign-off runs' parasitics, build of commit
f9d2186). The specification's limits are 600 ps and 100 ps, and both are
open (section 10). On the global route of the same build the clock
window's own timing reads 679.3 ps and 148.4 ps at SS.

``clk_cfg`` is made by a flip-flop on ``clk_core`` at the top and serves the
configuration registers and AXI4-Lite. ``cfg_phase`` is a ``clk_core``
output that is 1 in the core cycle in which ``clk_cfg`` rises. Logic
outside that drives or samples AXI4-Lite on ``clk_core`` must act in the
cycles that ``cfg_phase`` marks, or run on a clock divided from the same
``clk_core`` in that phase. The divider keeps running through a core reset
and stops only while both the core and the config reset are asserted.

In shift mode ``scan_mode`` puts ``scan_clk`` on every clock root of both
levels. The forwarded clocks are then unused and must be held low.

5 Port timing
=============

5.1 Front-end lanes
-------------------

Each port has 16 data lanes and a frame lane, double data rate and centred
on its forwarded clock. At the pins the data must be valid 310 ps before
and 310 ps after each edge of the 1,250 ps bit, as the front-end die and
the package deliver it. The constraints state this as an input delay of
940 ps (late) and 310 ps (early) on both edges of ``clk_feN``. Of that
window the top's wires to the partition pins take 10 ps, and the
partition is timed on the rest.

The lane report (``make lane-report``, ``runs/lane_report.txt``) gives, for
each of the 136 lanes, each capture edge and both corners, the clock and
data arrival at the capture flop, the setup and hold slack and the clock
minus data, and for each port the spread and the forwarded-clock
insertion. Its worst figures from the top pins are given below (``make
check-lanes``, build of commit f9d2186). Every lane passes at both
corners.

============================= =========== =========== ===============
Figure                        SS          FF          Limit
============================= =========== =========== ===============
setup slack                   330.2 ps    297.6 ps    at least 50 ps
hold slack                    143.2 ps    215.1 ps    at least 50 ps
clock-minus-data spread       6.0 ps      5.9 ps      at most 40 ps
forwarded-clock insertion     179.0 ps    96.3 ps     at most 200 ps
============================= =========== =========== ===============

In the partition's own window, which counts from the rx registers' mean
clock arrival, the worst lane slack is 79.0 ps at SS and 145.3 ps at FF
(``make port-clocks``, build of commit 6a6a6fe).

5.2 Core and configuration interfaces
-------------------------------------

The functional budgets outside the macro are listed below, as late input
and output delays and the early value of both. They count from the clock
arrival of the register nearest the mean clock arrival inside the macro,
which the SDC names as the reference pin of each delay.

=========================== ======== ========== ========== ===================
Pins                        Clock    Input      Output     Early, both
=========================== ======== ========== ========== ===================
m_axis_tready               clk_core 400 ps                0 ps
m_axis_t* outputs           clk_core            400 ps     0 ps
sym_strobe                  clk_core 450 ps                0 ps
cfg_phase                   clk_core            500 ps     0 ps
s_axil_* inputs             clk_cfg  1,000 ps              0 ps
s_axil_* outputs, irq       clk_cfg             1,000 ps   0 ps
scan_en, scan_in (core)     clk_core 100 ps                0 ps
scan_out (core)             clk_core            100 ps     0 ps
scan_in, scan_out (rx)      clk_feN  100 ps     100 ps     0 ps
=========================== ======== ========== ========== ===================

The AXI4-Stream master is adjacent to the eCPRI framer, so each side of
that interface has 400 ps of the 1 ns cycle. AXI4-Lite has half of the
2 ns ``clk_cfg`` cycle on each side. ``cfg_phase`` leaves half a core
cycle to the logic that samples it. The scan chains of the core clock are
``scan_in`` and ``scan_out`` 0 to 3 and 4 + 4N and 5 + 4N; those of the
forwarded clocks are 6 + 4N and 7 + 4N, whose flip-flops are clocked by
``feN_clk`` in functional mode.

In shift mode every data pin (lanes, AXI4-Stream, AXI4-Lite, strobe and
``scan_in``) has an input delay of 2,000 ps and every output an output
delay of 2,000 ps against ``clk_scan``, with no early margin.

The resets are asynchronous. They reach only reset synchronizers, within
1,000 ps of the pin, and have no hold check.

6 Resets
========

Each clock domain has its own active-low reset, asserted asynchronously and
released through a synchronizer inside. The resets, their minimum lengths
with every clock running and their effects are listed below.

=========== ======= ===============================================================
Reset       Minimum Effect when asserted alone
=========== ======= ===============================================================
rst_core_n  100 ns  Clears the core domain and every port FIFO. The config
                    registers and the SRAM contents are kept.
rst_cfg_n   100 ns  Clears the config registers and the AXI4-Lite interface. The
                    AXI4-Lite ready and valid outputs and ``irq`` are low from the
                    second core edge after the pin falls.
feN_rst_n   100 ns  Clears port N's receiver and FIFO. The port is absent until its
                    next symbol start, which it discards.
=========== ======= ===============================================================

At power-up the resets are asserted together, each for at least its
minimum length with every clock running. Each reset may also be asserted
alone at any time. While both ``rst_core_n`` and ``rst_cfg_n`` are
asserted the ``clk_cfg`` divider stops, and the config registers leave
reset two core cycles after it restarts. AXI4-Lite accepts a transfer from
two ``clk_cfg`` edges after the config registers leave reset. Inside, the
core reset is distributed as a registered synchronous reset of nine
stages. The full behaviour of each reset is given in the specification,
section 5.3.

7 Scan
======

Every flip-flop of both levels but those of the reset synchronizers is a
mux-D scan flip-flop. There are 36 chains on ``scan_in[35:0]`` and
``scan_out[35:0]``: chains 0 to 3 in the top's own logic, and chains
4 + 4N to 7 + 4N in partition N. In shift mode ``scan_mode`` and
``scan_en`` are held at 1, the resets are inactive, and ``scan_clk`` runs
at up to 100 MHz. Scan data is applied after a rising edge of
``scan_clk`` and read before the next one. The kit's scan flip-flop has an
inverting output only, so data leaves a chain inverted once for each
flip-flop on it.

The chains and their lengths in flip-flops are listed below (build of
commit f9d2186, ``scripts/scan_shift.sh`` as ``make checks`` runs it). Chains 6 + 4N and 7 + 4N are the rx chains of partition N. The
first of them starts with the 17 falling-edge capture flip-flops, so its
length in shift cycles is one less than its flip-flop count.

================== =============== ===================== ==========================================
Chains             Flip-flops      Clock in function     Lockup latches
================== =============== ===================== ==========================================
0 to 3             3,650 to 3,653  clk_core, clk_cfg     one on chain 1 and one on chain 3, of
                                                         which one (``scan_lockup_0``) joins the
                                                         trees and one
                                                         (``scan_lockup_divider_0``) follows the
                                                         divider
4 + 4N             1,448           clk_core              none
5 + 4N             1,447           clk_core              none
6 + 4N             1,114           clk_feN               none
7 + 4N             1,113           clk_feN               none
================== =============== ===================== ==========================================

A lockup latch is transparent while its clock is low and is clocked from
the clock net of the flip-flop before it. ``scan_lockup_0`` joins the two
clock trees of the top. ``scan_lockup_divider_0`` follows the ``clk_cfg``
divider, which is clocked early by design. Inside a partition the chains
are grouped by clock and need no latch.

8 Power
=======

The macro's supply pins are its M9 straps, 1.8 um wide, in VDD and VSS
pairs every 5.8 um. The bumps must lie over the macro at the positions
that the drop analysis assumes: six rows 50 um apart from y = 8.38 um and,
along each row, VDD and VSS alternately every 25 um from x = 13.8 um (VDD
first), each pad at least 16 um wide, so that VDD and VSS are each on a
50 um pitch. ``signoff/fhc_top.bumps.toml`` lists the feed points that
these pads give on the M9 straps.

The static IR-drop limit of 3% is shared between the levels, since their
drops add. Its shares and the drops measured are listed below.

=========== ======= =================== =============================================
Level       Share   Drop (VDD, VSS)     Run
=========== ======= =================== =============================================
fhc_port    1.0%    0.28%, 0.30%        partition's full sign-off run, build of
                                        commit 6a6a6fe
fhc_top     2.0%    1.37%, 1.52%        recorded sign-off run, build of commit
                                        f9d2186, fed at the bumps of the 270 um
                                        die
=========== ======= =================== =============================================

The chip's own grid above the bumps must therefore add no drop. The
block's standard-cell power with every port idle, against full load, is
given by ``make idle-report`` in ``runs/idle_ratio.txt``.

9 SRAM timing
=============

The SRAMs are the kit's macros, whose Liberty views have a typical corner
only. Every timing figure of the top at SS and FF uses those views with a
doubled derate on the SRAM cells (0.90 early and 1.10 late, setup and hold
checks raised, never lowered) in place of the 0.95 and 1.05 of the other
cells. Figures of paths through an SRAM are therefore estimates, and the
SRAMs' layout in the GDS is a placeholder.

10 Sign-off status
==================

The partition is signed off (SIGNOFF PASS, with ``--release`` in the build
of commit 6a6a6fe, and recorded again in the builds of commits f9d2186 and
7111eff, whose partition is the same). The top is not: no full sign-off
run of it has yet given a verdict. The build of commit f9d2186 passed 24
checks and failed the clock check on the slew of 13 clock pins at TT
(63.2 ps against 60) before its run was stopped. The build of commit
7111eff, which buffers such leaves in its clock tree, misses setup at SS
by 49.3 ps on eight read-data registers of the memory window and
shift-mode hold at FF by 0.05 ps on one endpoint, so its figures are not
yet those of a hand-off. The
open items below are the project's own checks, each listed in
``signoff/pending`` with its figure and cause.

========================== ======================================================================
Item                       State
========================== ======================================================================
top sign-off verdict       not yet given
core clock window          insertion 631.8 ps against 600 ps, skew 161.1 ps (SS) and 142.5 ps
                           (FF) against 100 ps (``make check-clocks``, build of commit f9d2186)
top utilization            52.8% against 52% (band 48.0 to 52.5%), build of commit f9d2186
idle ratio                 17.4% against 15% (``make check-idle``, build of commit f9d2186)
flat timing, shift mode    hold -0.9 ps at FF on one top endpoint (``make check-flat``, build
                           of commit f9d2186); functional timing is met flat at both corners
========================== ======================================================================

Every check passes at the partition. At the top, the build of commit
f9d2186 passed lock, size, design, bench, placement, structure, crossings,
coverage, equivalence, parasitics, electrical, slack (48 items, both modes
at SS, TT and FF), corners, grid, power, gate-level simulation,
exceptions, constrained, sdc, rtl, LVS, IR drop, macros and mutants, and
its routing and DRC were not judged.
