.. ============================================================================
.. fhc_top_thirteenth.rst
.. Clean build of commit 746faf2, final stage of commit 7ecaf62
.. ============================================================================

=========================================================================
Run record: clean build of commit 746faf2 (final stage of commit 7ecaf62)
=========================================================================

This build lays out both levels from an empty build folder on a new
machine. The partition runs on 14 threads (``make port-views
FLOW_THREADS=14``), the top on 12 (``make top-route FLOW_THREADS=12``, then
``make top-final FLOW_THREADS=12``). The runs started from a working tree
that held the changes of commit 746faf2 in an earlier form; the flow's
stage stamps, which hash each stage's inputs, equal those of commit
746faf2 for every stage up to detailed route, so no stage ran on inputs
other than that commit's. The final stage ran first at commit 746faf2 and
was stopped (section 5); it runs again at commit 7ecaf62, which changes
only ``flow/fhc_top/eco_clock.tcl``.
Commit 746faf2 changes only the top's final stage: it adds clock-pin
edits for the registers on port paths and for the setup misses that the
flavour swaps leave (``flow/fhc_top/eco_clock.tcl``), and rounds of hold
buffers. The procedure that places the edits lies in
``flow/fhc_top/eco_session.tcl``, which the clock-tree and route stages
source too, without calling it. Its aim is the three items on which the
top's recorded sign-off run of the clean build of commit 7111eff failed
(run record "Clean build of commit 7111eff", sections 6 and 7).

1 Run times
===========

The table gives the wall time of each stage, from the dates of its logs.

========================== =========== ==========
Stage                      Time        Threads
========================== =========== ==========
Partition, synthesis       2 min       14
Partition, placement       6 min       14
Partition, clock tree      3 min       14
Partition, global route    3 min       14
Partition, detailed route  23 min      14
Partition, final and views 6 min       14
Top synthesis              5 min       12
Top floorplan              2 min       12
Top placement              14 min      12
Top clock tree             25 min      12
Top global route           1 h 27 min  12
Top detailed route         58 min      12
========================== =========== ==========

2 Partition sign-off
====================

``signoff run signoff/fhc_port.toml -j 3 --record`` on this build's
partition, beside the top's placement, clock tree and global route, gave
the figures of the clean builds of commits f9d2186 and 7111eff, so
``runs/signoff.csv`` is unchanged:

.. code-block:: text

   SIGNOFF PASS fhc_port: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

Setup +26.444 ps at SS, hold +6.841 ps at FF, 11.503 mW.

3 Top to detailed route
=======================

The top's stages repeat those of the clean build of commit 7111eff in
every figure read: synthesis gave the same 96,954 cells, the clock tree
buffered the same 263 leaf groups and reached the top's registers by
652 ps, the route stage's hold trim took the same 1,632 surplus hold
buffers off, and the first iteration of detailed route left the same
30,234 violations. Detailed route ended with no violation after seven
iterations, as there:

.. code-block:: text

   [INFO FLW-0070] 263 crowded, spread or far leaf groups given a buffer of their own
   [INFO FLW-0064] partition clock pins reached by 284 ps, their registers by 548 ps, top registers by 652 ps
   [INFO FLW-0173] 1632 surplus hold buffers taken off
   [INFO DRT-0199]   Number of violations = 30234.

4 Clock-pin edits tried before the final stage
==============================================

``eco_clock.tcl`` was tried step by step on copies of this build's
clock-tree and global-route databases, with placement estimates standing
in for the extraction (a harness outside the repository). Its set of
registers on port paths has 93 registers of clk_core, the count that the
top's sign-off clock check of the clean build of commit 7111eff gave; a
first version that also counted paths from a port of one clock into a
register of another found 104. On the global-route database the plan
step delayed eight early clk_core port registers by one or two padding
cells; with the window narrowed to 20 ps for the trial it moved 15 late
clk_cfg port registers to sibling leaf nets, each 10 to 24 ps nearer the
mean, and the place step legalized the edits among locked cells and
routed 28 touched nets globally. The check step at FF, with the hold
buffers' 10 ps margin as its bound, took most delay cells off again,
since the flow leaves most registers 10 to 15 ps of hold; the bound is
3 ps (``ECO_CLOCK_HOLD_GUARD``), and the hold buffers that follow bring
the rest to their margin where setup lets them.

5 First final stage, stopped
============================

The final stage of commit 746faf2 made the same 429 flavour swaps as the
clean build of commit 7111eff. Its clock-edit plan at SS then judged the
port registers against their own mean (545.8 ps for clk_core) with late
arrivals, and so did not flag ``u_bfp.half_busy[1]``. It planned three
delay cells for ``u_cfg.memory_rdata[52]`` (-49.3 ps to +17.1 ps of setup)
and up to three for seven more of the memory window's read registers. The
check at FF then took all three off ``memory_rdata[52]``, whose scan
input read -23.1 ps of hold, and after the routed edits setup read -48.4
ps at SS. The stage was stopped in its hold-buffer round at about 08:40 UTC.

A session on a copy of that stage's database and extraction showed the
cause of the port-skew difference: ``mean_clock_arrival clk_core`` of the
constraints' library, the mean that the port budgets count from and which
takes every register of the clock, reads 477.9 ps, the sign-off's mean,
and ``half_busy[1]`` reads +50.9 ps from it with its arrival taken midway
between its early and late arrivals, the sign-off's figure. Commit 7ecaf62
judges port registers so and leaves scan inputs out of the FF check, since
the hold buffers mend scan hops. On the same copy its plan moves
``half_busy[0]`` and ``[1]`` to a sibling leaf net of the u_bfp gated
branch (+49.9 and +50.9 ps to +22.0 ps; the farthest port register then
reads +36.0 ps at SS) and delays four memory-window read registers
(``memory_rdata[52]`` -48.4 to +17.2 ps); its check at FF keeps every
edit, with the farthest port register at +40.1 ps there.

6 Final stage at commit 7ecaf62
===============================

The second final stage ran from 08:41 to 10:06 UTC. After the same 429
flavour swaps, its clock-edit plan at SS found the sign-off's figure for
the port register that had failed and moved it, with its neighbour, to a
sibling leaf net of its gated branch. It delayed eight memory-window read
registers, and it passed over the enable of a clock gate, which is no
register's data input:

.. code-block:: text

   [INFO FLW-0192] before the clock edits, func mode, corner slow, clk_core: 93 port registers, budget mean 477.9 ps, farthest +50.9 ps at u_bfp.half_busy[1]$_SDFF_PN0_/CLK
   [INFO FLW-0195] u_bfp.half_busy[1]$_SDFF_PN0_/CLK: +50.9 ps from the mean, moved to clknet_4_12_0_u_bfp.gclk_regs, now +21.9 ps
   [INFO FLW-0198] u_cfg.memory_rdata[52]$_SDFFE_PN0P_/D: setup slack -49.3 ps, 3 delay cells, now 17.1 ps
   [INFO FLW-0197] clone_1__170731_/ENA: setup slack -29.6 ps, not a register's data input of the top's
   [INFO FLW-0192] after the clock edits, func mode, corner slow, clk_core: 93 port registers, budget mean 477.9 ps, farthest +36.0 ps at m_axis_tdata[43]$_DFF_P_/CLK

The check at FF kept every edit. The edits' 137 nets routed clean in four
ECO route runs, the first round of hold buffers left one hold miss after
its route, and the second round, on 25 nets, left none. The final report
of the routed hold buffers reads hold +9.4 ps at FF and +10.7 ps at SS,
and setup -29.6 ps at SS on that one endpoint.

7 Top sign-off
==============

``signoff run signoff/fhc_top.toml -j 10 --record`` ran on this build from
10:06 to about 11:08 UTC, in a checkout of commit 7ecaf62 without the
project's lock folder beside it, so its lock item is not applicable. It
passed 28 checks and failed one item of slack:

.. code-block:: text

   FAIL  slack        47 of 48 items passed, 795 s
           fail setup/func/SS: -0.029583 ns (at least 0), u_seq.pass_in_subband$_SDFFE_PP0P_/QN to clone_1__170731_/ENA; 1 of 32519 endpoints miss, by 0.02958 ns in all
   PASS  clocks       13 of 13 items passed, 1466 s
   SIGNOFF FAIL fhc_top (not signed off): 28 passed; failed: slack; not applicable: lock, frozen, antenna, rebuilt, record

The table compares the three items of the build of commit 7111eff with
this run.

================================= ================== ==================
Item                              Commit 7111eff     Commit 7ecaf62
================================= ================== ==================
Setup, func, SS                   -49.3 ps, 8 ends   -29.6 ps, 1 end
Hold, shift, FF                   -0.05 ps, 1 end    met
Port skew, clk_core, SS           50.9 ps            met
================================= ================== ==================

The remaining miss is the enable of ``clone_1__170731_``, the clock gate of
the basis write registers, from ``u_seq.pass_in_subband``. The gate sits
near the root of the clock tree and is clocked at 246.6 ps, the launch
register behind two padding cells at 507.8 ps, so the path of 715 ps has
about 740 ps to run in. It already missed by the same 29.6 ps in the build
of commit 7111eff, where it was one of the 8 endpoints. The run's worst
hold slack over both modes and corners is +3.2 ps. DRC, LVS,
routing, IR drop and mutants passed; the run recorded its figures in
``runs/signoff.csv``.
