.. ============================================================================
.. fhc_top_third.rst
.. Top third pass: lane buffers, clock leaves, repair margins
.. ============================================================================

==============================================================
Run record: top third pass
==============================================================

The top was built again from its clock tree (placement of commit 6e265ef,
partition views unchanged) with the changes below, each traced from the
sign-off run of commit 6e265ef (run record "Top second pass, grid, lanes
and scan controls", section 6).

1 Causes and changes
====================

Clock slew. The sign-off read 232.7 ps of clock slew at TT on
``u_cov.rdata_select[2]`` and 62 to 71 ps on 13 more register clock pins.
A session on the routed database with the sign-off's TT figures per pin
gave two causes:

- ``u_cov.rdata_select[2]`` sat on ``clknet_3_6_0_u_cov.gclk_regs``, a
  branch net of the tree with 12 loads spread over 247 um (half
  perimeter) on one BUFx12. No leaf net lay within the far-register
  step's 50 um, so the register stayed there. The global router routes a
  clock net that reaches a register clock pin as a signal net, from M2,
  and only the tree's inner nets from M4 (the platform's lowest clock
  layer). The route guides of this net held 97 um on M2 and 96 um on M3,
  where the wire resistance is 46 and 36 ohm/um against M5's 19, which
  the tree builder assumed. Its far loads, two SRAM clock buffers and
  three padding buffers, read 0.33 to 0.355 ns of slew at SS, above the
  electrical limit of 0.32 ns.
- Eight leaf nets of the tree builder: 23 or 24 registers spread over 40
  to 63 um on one BUFx12, or 4 to 7 registers over 70 to 140 um (57 to
  71 ps at TT).

The far-register step now gives a register on a branch net with no leaf
in reach a BUFx12 of its own beside it, so the branch becomes an inner net
of the tree again. A new step cuts each leaf net of more than 16
registers, or spread over more than 60 um, in two along its longer side;
the far half gets a buffer of the driver's cell at its centre, driven from
the driver's input, and the padding after it evens the arrivals. In the
new tree this took 1 register and 47 leaf nets.

Signal slew. 69 pins at SS were over 0.32 ns once routed and extracted,
most by under 30 ps; the worst, 0.545 ns, was a placement buffer driving
225 um of wire to one load. The flow's repairs aimed at the limit itself
on estimated wires. Repair now aims 20% inside the slew and capacitance
limits (SLEW_MARGIN and CAP_MARGIN of 20); after global route it mended
162 nets with 273 buffers.

Lane port buffers. The sign-off's port-buffer rule reads a partition pin
as logic, so the 136 lane ports, which drove their partition pins
directly, failed it. Each lane's placement buffer now moves into the strip
between its port and its partition pin, at the pin's x, and is held from
the resizer so that the lanes of one port stay alike.

Hold. The config inputs' delay chains are sized to 90 ps of shift-mode
hold at placement (25 ps before), which holds the 60 ps that the routed
scan-clock wire into the config selector added, and 30 ps more; these
inputs keep 576 ps of functional setup slack at SS. The flow's hold repair
aims 15 ps past zero (10 before), since six functional endpoints read
-2.4 ps at FF with 10.

2 Register names of unpacked arrays
===================================

The ``rtl`` check of the last sign-off run read 1,356 registers as
differing. The synthesis script's own log and the check's ``points.txt``
give the cause. The slang frontend reads each unpacked register array as
a memory (``memory width 24 size 8 \arrival_i`` in
``1_1_yosys_canonicalize.rtlil``). Inside ``synth``, ``memory_share`` and
``opt_mem_widen`` merge its eight constant-address write ports into two
96-bit words, and ``memory_map`` then names the flops of four elements as
one word:

.. code-block:: text

   \u_sum.arrival_i[1][0]$_DFF_P_ ( ... .D(\ps_i[96] ) ... )
   differs registers u_sum.arrival_i[1][0]
   only in the final netlist: u_sum.arrival_i[0][24]
   only in the RTL: u_sum.arrival_i[4][0]

The check reads the RTL without that sharing, as ``arrival_i[0..7][0..23]``
(``top_sum.sv``, line 68). Of the 384 arrival flops, 48 carried another
element's name and 288 names that the RTL lacks. The 1,304 other registers
in the list are unmatched because a register of their input cone has no
partner, and the 144 SRAM inputs of ``u_rb_buffer`` are muxed by such a
register (``late_busy``, merged into ``u_bfp.context_valid``).

A ``memory_map`` right after ``hierarchy`` in ``flow/synth.tcl`` maps the
arrays to flops before ``synth`` can widen them. A scratch synthesis of the
top with it renamed 2,234 flops, all from arrays; 12,915 of 14,386 flop
names are then RTL names (10,726 before), every arrival flop carries the
name of the element it captures, and the top grows from 94,683 to 95,621
cells (+0.2% area). The script is shared, so the partition is synthesised
again too, with unchanged flop names and 36,940 cells (36,473 before). The
change needs a new synthesis and layout of both levels, so it is not in
this run. The check was not run on such a netlist, and gate-level
simulation of it was not run either.

3 Shift-mode paths that only flat timing sees
=============================================

``make check-flat`` on the sign-off databases of commit 6e265ef read
shift-mode hold down to -546.6 ps at SS (541 endpoints) and -367.9 ps at
FF (653). Separate timing sessions on the same netlists and parasitics
sorted the SS endpoints as follows.

====================================== ================ ===================================================
Endpoints                              Slack SS / FF    Cause
====================================== ================ ===================================================
530 D pins of SDFHx1, 3 ICG ENA pins   down to -546.6   hold arcs without a condition on SE, with SE at 1
``scan_out[4]`` to ``[7]``             -241 / -144      ``u_port0`` chains, partition scan clock early
``scan_out[8]`` to ``[10]``            -82 / -55        ``u_port1`` chains, same cause
``u_cfg.clear_counts_pulse`` SI        -120 / -73       reference register of the check (below)
====================================== ================ ===================================================

The scan clock reaches each partition's ``scan_clk`` pin through a chain
of placement buffers rather than a tree, at 28 ps at ``u_port0``, 115 ps
at ``u_port1`` and 523 ps at ``u_port5`` (SS), while the top's registers
are clocked at 850 to 1,030 ps. The partition views are written in
functional mode, so their ``scan_clk`` pin has no clock and no arcs. The
sign-off therefore launches the partition chains' outputs from
``core_clk`` through the top's core tree (+243 ps on ``scan_out[4]``), or
leaves the rx-tree ones unconstrained. The misses on ``scan_out[4]`` to
``[10]`` are real.

The D pins are timed in shift mode by the sign-off as well, and its open
shift-mode hold item is that set (AXI4-Lite inputs into config D pins).
They would become real paths in a capture cycle clocked by ``scan_clk``.

The flat check takes the shift mode's reference arrival in a plain
``sta`` session, where ``at_mean_arrival`` averages the registers of both
levels and picks a partition register. Against the sign-off's reference
register (a top register at 867 ps at SS and 541 ps at FF) the SI path
passes (+52 ps), but ``scan_out[4]`` to ``[15]`` fail, down to -413 ps at
SS, and ``scan_out[18]`` by 4 ps at FF. This is a weakness of the flat
check, and it stays listed until the check takes the sign-off's reference.

The fix has three parts, none of them in this run: a balanced branch of
the scan clock to the eight partition ``scan_clk`` pins, delay buffers
behind the partitions' ``scan_out`` pins sized from flat arrivals (about
48 HB4xp67 cells against the sign-off's reference), and a partition view
written with the scan clock live, so that the top's own repair and the
sign-off see these paths.

On the top of commit caefaa6 the same check read -538.2 ps at SS (475
endpoints) and -364.7 ps at FF (663), with the same seven ``scan_out``
ports down to -242 ps, and functional hold at FF on the two endpoints
that the sign-off reports (-12.2 ps).

4 Results
=========

The top was built from its clock tree with the flow of commit caefaa6 and
went through the full sign-off run with ``--record``. Global routing had no
overflow and left setup at -28.5 ps on 2 endpoints (partition scan inputs)
and hold at +9.2 ps. Detailed routing ended with 0 violations after 2 h 8
min on 8 threads. The final stage's flavour swaps took setup from -57.6 to
+15.0 ps (184 swaps), and its hold swaps then left +7.5 ps. The sign-off
run ended in SIGNOFF FAIL: 23 checks pass, among them routing, DRC, LVS,
equivalence, gate-level simulation, crossings, power and levels.

The table compares the two sign-off runs and the project's own checks,
each on the sign-off run's parasitics.

============================== ====================== ======================
Figure                         commit 6e265ef         commit caefaa6
============================== ====================== ======================
Setup, func, SS                +15.0 ps               +7.5 ps
Hold, func, FF                 -2.4 ps (6 endpoints)  -12.2 ps (2 endpoints)
Hold, shift, SS / FF           -31.2 / -39.8 ps       met / -12.2 ps
Signal slew over 0.32 ns, SS   69 pins, 0.545 ns      21 pins, 0.408 ns
Clock slew at TT               14 pins, 232.7 ps      2 pins, 112.4 ps
Lane ports without a buffer    136                    0 (pass)
Lane spread, worst port, SS    6.9 ps                 58.3 ps
Lane setup and hold, SS        255.5, 226.8 ps        91.5, 326.0 ps
Hierarchy insertion, SS        634.8 ps               626.1 ps
Hierarchy skew, SS / FF        222.8 / 161.0 ps       120.4 / 110.1 ps
Utilization, top               51.9%                  52.1%
SLVT share, top                11.0%                  10.7%
Power                          155 mW                 248 mW
============================== ====================== ======================

What still misses, and why:

- ``grid`` and ``ir``: the 136 lane port buffers had their supply pins on
  no net (272 pins), since ``global_connect`` skips cells held from the
  resizer, and the drop analysis could not count their current. A scratch
  session on the final database confirmed it: 272 bare pins after
  ``global_connect``, none once the hold was lifted. The final stage now
  lifts the hold for one ``global_connect`` (``flow/fhc_top/final_eco.tcl``).
  With the final stage run again so (same swaps), ``signoff run --only
  grid,ir`` passed both: drop 1.46% on VDD and 1.76% on VSS against 2.0%.
  The other checks were not run again on that database.
- Lane spread: the partitions have no rows below them (none in the placed
  database), so the lane buffers moved to the pins' x were legalized on
  the first row north of the partition row (``input167`` at (148.6, 116.1)
  um for ``fe1_frame``), and each lane again runs up and back over the
  partition. The frame lane of ports 0 to 6 arrives about 50 ps after the
  data lanes. The fix is rows in the strip, or the buffers in the
  partition's own pin row.
- Signal slew: the 21 pins sit on placement buffers that drive 220 to 250
  um of wire (``place21751`` to ``place21749``, a BUFx24 driving 224 um to
  ``place22398``), which the repair after global route passed with its 20%
  margin. A wire-length bound in that repair is the next step.
- Hold: one scan hop, ``u_cov.lfsr[0][31]`` to the SI pin of
  ``u_cov.front_address[7]``, is -12.2 ps at FF in both modes, which the
  swap ECO left. A buffer ECO is the next step.
- Clock slew on two pins (``u_seq.jacobi_write_row[6]``, 112.4 ps) was
  not traced. Nor was the rise in power, nearly all of it in the macros
  (224.8 mW of 248).
- Hierarchy clock skew and insertion, the partition's utilization and
  lane window, the register names of ``rtl`` and the size check stay as
  listed in signoff/pending.
