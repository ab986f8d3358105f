.. ============================================================================
.. fhc_top_twelfth.rst
.. Clean build of commit 7111eff
.. ============================================================================

==============================================================
Run record: clean build of commit 7111eff
==============================================================

This build lays out the top with the lockstep rule of commit ea0ce03
(Specification, section 2.3) and the clock-tree leaf rule of commit
7111eff (run record "Clean build of commit f9d2186", section 7). It runs
in a fresh clone whose build folder holds only the partition's stages,
stamps and views from the clean build of commit f9d2186. The partition's
sources are unchanged since, so none of its stages runs again. The top
runs from synthesis on 10 threads: ``make top-place FLOW_THREADS=10`` at
commit ea0ce03, then ``make top-route FLOW_THREADS=10`` at commit
7111eff, whose only change to a flow input is ``flow/fhc_top/cts.tcl``,
an input of the clock-tree stage. The partition's recorded sign-off run
(``-j 4``), the bench and model runs of the same hours shared the
machine's 15 cores.

1 Run times
===========

The table gives the wall time of each stage.

========================== =========== ==========
Stage                      Time        Threads
========================== =========== ==========
Top synthesis              5 min       10
Top floorplan              2 min       10
Top placement              15 min      10
Top clock tree             30 min      10
Top global route           1 h 34 min  10
Top detailed route         1 h 28 min  10
Top final stage            34 min      10
Top final report and GDS   9 min       10
========================== =========== ==========

Synthesis gave 96,954 cells (69,480 um2), 45 more than the RTL of commit
f9d2186.

The first ``make signoff`` in the clone, after detailed route, started the
partition's synthesis again, because ORFS found the clone's partition SDC
newer than the partition's results, and it was stopped within a minute.
The canonicalized RTL that it had rewritten differed from the old one only
in the build path of its source attributes, and the clock-period file and
the ABC constraints not at all. All three were restored from the clean
build of commit f9d2186 with their dates, and the clone's constraints and
flow scripts were dated back to before the partition's results. Commit
a147568 makes the flow date such unchanged files back itself. ORFS then
found the partition up to date and the top at its final stage, and ``make
signoff FLOW_THREADS=10 SIGNOFF_JOBS=10`` started again at 17:07 UTC at
commit a147568.

2 Partition sign-off
====================

``signoff run signoff/fhc_port.toml -j 4 --record`` on the clone's
partition, which is that of the clean build of commit f9d2186, ran from
13:34 to 13:59 UTC beside the top's clock tree and gave the same figures
as in that build, so ``runs/signoff.csv`` is unchanged:

.. code-block:: text

   SIGNOFF PASS fhc_port: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

Setup +26.444 ps at SS, hold +6.841 ps at FF, 11.503 mW.

3 Clock tree
============

The clock-tree stage took 29.5 minutes. The leaf rule gave 263 leaf
groups a buffer of their own, against 173 in the build of commit f9d2186,
and the top's registers are reached 26 ps later:

.. code-block:: text

   [INFO FLW-0070] 263 crowded, spread or far leaf groups given a buffer of their own
   [INFO FLW-0064] partition clock pins reached by 284 ps, their registers by 548 ps, top registers by 652 ps

The resizer's setup repair after the tree ended at -151.8 ps on two
endpoints, led by ``s_axil_rdata[8]$_DFF_P_/SI``, against -11.8 ps on one
in the build of commit f9d2186. The flow's sessions leave the scan enable
free, so they time scan-in pins on the core clock, which the sign-off's
modes do not. The hold repair ended at +15.0 ps, and the hold trim took
1,150 surplus buffers off, with a worst hold of 10.4 ps after it (shift
mode, FF).

4 Global route
==============

The route stage's clock window ran three rounds on global-route wires:

.. code-block:: text

   slow: insertion 657.0 ps, skew 140.5 ps now; 657.0 and 140.5 ps estimated
   fast: insertion 420.6 ps, skew 91.1 ps now; 420.6 and 91.3 ps estimated

The build of commit f9d2186 ended its window at 679.3 ps and 148.4 ps at
SS.

Global route ended with no overflow (9.24% of the capacity, 1,251,416 um
of wire) and the stage took 1 h 34 min. The resizer's setup repair, in
its session with both corners and the scan enable free, ended at -90.8 ps
on three endpoints led by ``s_axil_rdata[8]$_DFF_P_/SI``, a scan-in pin.
Its hold repair stopped at -78.1 ps on ``s_axil_rdata[26]$_DFF_P_/D``
(``RSZ-0064``), a clk_cfg register. With both corners loaded, a divided
clock takes the slow corner's latency up to its divider at the fast
corner too, so that session reads hold misses that one corner alone does
not. The hold trim's sessions, one corner and one mode each, read the
worst hold after the trim at +12.3 ps (func, FF) and took 1,632 surplus
hold buffers off:

.. code-block:: text

   [INFO FLW-0170] func mode, fast corner: 2328 of 11462 hold buffers can come off, 16 put back, worst hold 12.3 ps
   [INFO FLW-0170] shift mode, fast corner: 1632 of 2328 hold buffers can come off, 0 put back, worst hold 14.8 ps

A session of its own on the saved database, with a global route of its
own, the functional constraints and the slow corner, read a worst setup
slack of -163.5 ps on the enable of the clock gate ``clone_1__170731_``.
That gate clocks the 196 registers ``u_seq.jacobi_write_a``, ``_b`` and
``_row`` in the west of the die, 360 um from the logic of its enable,
``u_seq.bas_wr_accept``, and the tree reaches it at 261 ps. Every other
clock-gate enable read +11.8 ps or more. The same session on the global
route of the build of commit f9d2186 read a worst setup slack of -87.8 ps
and a worst enable slack of -26.2 ps, where the routed and extracted
database of that build read +5.2 ps and every enable at +161.9 ps or
more, so these sessions read far below the routed result. The enable is
judged again on this build's routed database (section 5).

5 Detailed route
================

Detailed route ended with no violation after seven iterations (30,234,
3,724, 2,041, 46, 3, 3 and 0), with 1,065,914 um of wire, in 1 h 28 min
and a peak of 30.7 GB. The same session as in section 4, on the routed
database with parasitics extracted by OpenRCX from the platform's rules,
the functional constraints and the slow corner, reads a worst setup slack
of +56.3 ps with no failing endpoint. Every clock-gate enable reads +81.7
ps or more, and ``clone_1__170731_`` is not among the fifteen worst. The
same session read +5.2 ps on the route of the build of commit f9d2186.

6 Final stage
=============

``make signoff`` ran the final stage in 33.5 minutes, the final report in
9 minutes and the GDS merge in 19 seconds. Its sessions, one corner and
one mode each on the stage's own extraction after the density fill, gave
the figures below. The setup swaps at SS could not close setup this time.

.. code-block:: text

   [INFO FLW-0114] before the setup swaps, func mode, corner slow:
   worst slack max -142.1
   tns max -6843.9
   [INFO FLW-0114] after 234 setup swaps, func mode, corner slow:
   worst slack max -49.3
   tns max -200.3

The worst endpoint is ``u_cfg.memory_rdata[52]$_SDFFE_PN0P_/D``, a
register of the memory window's read data. In the build of commit
f9d2186 the same session read -112.0 ps before 138 swaps and +15.0 ps
after them, and the memory window's read data led there too at global
route. With 118 hold swaps and hold buffers on 26 endpoints in the
functional mode and 33 in shift mode, all within 10 ps of hold, the ECO
route ended clean after three runs. After it, hold reads +10.0 ps (func,
FF) and +10.7 ps (func, SS), and shift-mode hold at FF misses on one
endpoint by 0.05 ps (``u_cfg.read_value_held[8]$_SDFF_PN0_/D``), whose
buffer was planned at +10 ps before its route.

========================= ================== ==================
Figure                    Build of f9d2186   Build of 7111eff
========================= ================== ==================
flavour swaps             333                429
setup, func, SS           +15.0 ps           -49.3 ps
hold, func, FF            +5.6 ps            +10.0 ps
hold, shift, FF           +5.2 ps            -0.05 ps
hold-buffer endpoints     14 a mode          26 and 33
ECO route                 clean in 3 runs    clean in 3 runs
========================= ================== ==================

The setup miss needs a repair of the memory window's read paths on the
routed database, which the final stage does not make: its setup step only
swaps flavours. ``make signoff`` went on to the top's recorded sign-off
run.

7 Top sign-off run
==================

``signoff run signoff/fhc_top.toml -j 10 --record`` started at 17:53 UTC
in ``make signoff``. By 18:05 it had passed lock, size, design, bench,
structure, grid, coverage, equivalence, crossings, parasitics, electrical,
corners and LVS, and its slack check failed on the two misses of the
final stage:

.. code-block:: text

   FAIL  slack        46 of 48 items passed, 646 s
           fail setup/func/SS: -0.049306 ns (at least 0), u_cfg.rb_ack_q$_SDFF_PN0_/QN to u_cfg.memory_rdata[52]$_SDFFE_PN0P_/D; 8 of 32519 endpoints miss, by 0.2003 ns in all
           fail hold/shift/FF: -4.7e-05 ns (at least 0), u_cfg.window_wdata[104]$_SDFFE_PN0P_/QN to u_cfg.read_value_held[8]$_SDFF_PN0_/D; 1 of 32351 endpoints miss, by 4.7e-05 ns in all

The failing setup paths run from ``u_cfg.rb_ack_q``, clocked at 510.7 ps,
to the registers ``u_cfg.memory_rdata``, clocked at 426.1 ps. The capture
clock arrives 84.6 ps before the launch clock, and the 927 ps of data path
are mostly buffers on wires across the die. A later clock on those
capture registers, or a repair of the data path on the routed database,
is the next step; either must keep the paths from ``memory_rdata`` to the
AXI4-Lite read data met.

By 18:26 UTC power, gate-level simulation, macros, rtl, IR drop,
exceptions, constrained and sdc had passed as well. The clock check now
passes its slew items at TT, and fails one port-skew item by 0.9 ps:

.. code-block:: text

   FAIL  clocks       12 of 13 items passed, 1813 s
           fail port_skew/func/SS/clk_core: 0.050872 ns (at most 0.05), u_bfp.half_busy[1]$_SDFF_PN0_/CLK at 0.5288, mean 0.4779; 1 of 93 port registers over

The run had not ended when this record was last written, so the top has
no verdict.
