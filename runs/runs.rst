.. ============================================================================
.. runs.rst
.. Table of flow and sign-off runs
.. ============================================================================

=============
Runs
=============

1 Layout runs
=============

Each row is one run of the layout flow, at the slow corner (SS, 0.63 V,
100 C) with 5% derates and the specified uncertainties. Slack at placement
uses ideal clocks; after the clock tree it uses the built tree. Overflow
and DRC are given once the run reaches global and detailed routing.

======== =========== ================ ========== ========== ========= ======== ====== ===========
Level    Commit      Stage reached    WNS (ps)   TNS (ps)   Hold (ps) Overflow DRC    Area (um2)
======== =========== ================ ========== ========== ========= ======== ====== ===========
fhc_port 1bf1a79     detailed place   +35.3      0          -1.4      -        -      4,670 synth
fhc_port 0e2dd3e     clock tree       +1.3       0          met       -        -      5,245
fhc_top  0e2dd3e     synthesis        -          -          -         -        -      25,312 synth
fhc_top  0e2dd3e     global place     -370.2     -63,997    -109.7    -        -      102,321 fp
fhc_top  ef0ee58     detailed place   -117.8     -6,889     -109.5    -        -      -
fhc_top  1003a1f (1) global route     -486       -551,806   -213 (FF) 0        -      103,831 pl
fhc_top  0d941d6 (2) detailed place   -36.4      -439       -109.6    -        -      103,907
fhc_top  731f9f8     detailed place   -54.7      -2,157     -109.6    -        -      104,140
fhc_port 731f9f8     detailed place   +20.2      0          -0.4      -        -      5,028
fhc_port 731f9f8     clock tree       +15.2      0          met       -        -      5,225
fhc_port 731f9f8     global route     +1.0       0          met       0        -      5,260
fhc_port 731f9f8     detailed route   -          -          -         -        13,426 -
fhc_top  24544f5     detailed place   -84.1      -1,428     -38.2     -        -      -
fhc_top  6f22ee0     detailed place   -39.1      -1,311     -38.3     -        -      104,333
fhc_top  2537f80     detailed place   -77.0      -1,785     -36.6     -        -      104,330
fhc_top  d1cc465     detailed place   -23.7      -468       -36.6     -        -      103,961
fhc_port 24544f5     detailed route   +26.2 (3)  0          +4.0 (FF) 0        0      5,297
fhc_port b4607ee     detailed place   +20.8      0          -0.4      -        -      -
fhc_top  d1cc465 (4) clock tree       -62.0      -          -166.4    -        -      -
fhc_port 1365157 (5) detailed route   +20.2      0          +5.8 (FF) 0        0      5,318
fhc_top  1365157 (6) clock tree       +0.0       -7,430     -145.8    -        -      -
fhc_top  1365157 (6) global route     -37.9      -7,807     -190.9    0        -      -
fhc_top  1a52d30     clock tree       -27.7      -6,980     +10.0     -        -      -
fhc_top  1a52d30     global route     +0.0       -7,142     +10.0     0        -      -
fhc_top  1a52d30 (7) detailed route   -63.4      -2,097     -62.9     0        0      105,410
fhc_top  1a52d30 (8) detailed route   -63.4      -1,835     -6.5 (FF) 0        0      105,410
fhc_top  6967dcd (9) sign-off         +11.3      0          +4.7 (FF) -        0      -
fhc_top  6e265ef     global route     -30.0      -40        +10.0     0        -      -
fhc_top  6e265ef     sign-off         +15.0      0          -2.4 (FF) -        0      -
fhc_top  caefaa6     global route     -28.5      -39        +9.2      0        -      -
fhc_top  caefaa6     sign-off         +7.5       0          -12.2(FF) -        0      -
fhc_port 33b2052     route (10)       +15.3      -          -         0        0      -
fhc_port 0883d6d     sign-off (11)    +6.8       0          +8.3 (FF) -        0      5,345
fhc_top  3fa129b     clock tree (12)  +0.9       -6,849     +15.0     -        -      -
fhc_top  3fa129b     global rt. (12)  +0.0       -6,965     +15.0     0        -      -
fhc_top  3fa129b     sign-off (12)    +0.2       0          -7.2 (FF) -        0      -
fhc_top  500f55c     clock tr. (15)   +0.2       -6,841     -158.2    -        -      -
fhc_top  500f55c     global rt. (13)  -16.4      -157       -36.6(FF) 0        -      -
fhc_top  627a9e5     final (14)       +13.6      0          +4.4 (FF) -        0      -
fhc_top  627a9e5     sign-off         -8.9       -8.9       met (FF)  -        -       -
fhc_port bcd096a     sign-off (16)    +27.3      0          +7.4 (FF) -        0      5,341
fhc_top  bcd096a     clock tree (17)  -166.9     -1,413     +11.4(FF) -        -      -
fhc_top  bcd096a     global rt. (18)  -5.8       -          +15.0     0        -      -
fhc_top  bcd096a     final (19)       +11.1      0          +6.1 (FF) -        0      -
fhc_port f2a41e4     sign-off (20)    +26.4      0          +6.8 (FF) -        0      5,345
fhc_top  f2a41e4     clock tree (21)  -          -          +11.7(FF) -        -      -
fhc_top  f2a41e4     global rt. (22)  -10.9      -          +10.6(FF) 0        -      -
fhc_top  f2a41e4     detailed rt.(23) -          -          -         0        lost   -
fhc_port ca9d695     sign-off (24)    +26.4      0          +6.8 (FF) -        0      5,345
fhc_top  ca9d695     global rt. (25)  +0.1       -          +11.9(FF) 0        -      -
fhc_top  ca9d695     detailed rt.(26) -          -          -         0        lost   -
fhc_port 6a6a6fe     sign-off (27)    +26.4      0          +6.8 (FF) -        0      5,345
fhc_top  6a6a6fe     clock tree (28)  -18.0      -18.0      +9.4 (FF) -        -      -
fhc_top  6a6a6fe     global rt. (29)  +0.1       -          +14.2(FF) 0        -      -
fhc_top  6a6a6fe     detailed rt.(30) -          -          -         0        0      -
fhc_top  6a6a6fe     final (31)       -          -          -         -        4      -
fhc_top  f9d2186     clock tree (32)  -11.8      -11.8      +11.7(FF) -        -      -
fhc_top  f9d2186     global rt. (33)  +0.0       -          +6.8 (FF) 0        -      -
fhc_top  f9d2186     detailed rt.(34) -          -          -         0        0      -
fhc_top  f9d2186     final (35)       +15.0      0          +5.2 (FF) -        0      -
fhc_top  f9d2186     sign-off (36)    met        -          met (FF)  -        -      -
fhc_port 7111eff     sign-off (37)    +26.4      0          +6.8 (FF) -        0      5,345
fhc_top  7111eff     clock tree (38)  -151.8     -252.3     +10.4(FF) -        -      -
fhc_top  7111eff     global rt. (39)  -90.8      -170.3     +12.3(FF) 0        -      -
fhc_top  7111eff     detailed rt.(40) +56.3      0          -         0        0      -
fhc_top  7111eff     final (41)       -49.3      -200.3     -0.1 (FF) -        0      -
fhc_port a147568     sign-off (42)    +26.4      0          +6.8 (FF) -        0      5,345
fhc_port 746faf2     sign-off (43)    +26.4      0          +6.8 (FF) -        0      5,345
fhc_top  746faf2     detailed rt.(44) -          -          -         0        0      -
fhc_top  7ecaf62     final (45)       -29.6      -29.6      +9.4 (FF) -        0      -
fhc_top  d639e2c     global rt.(46)   -40.5      -97.2      -         0        -      -
fhc_top  d639e2c     detailed rt.(47) -          -          -         0        0      -
fhc_top  4c72d07     final (48)       +15.2      0          +6.3 (FF) -        0      -
fhc_top  c227dc9     sign-off (49)    +15.2      0          +6.3      -        0      15,500
fhc_port d4a8839     sign-off (50)    +26.4      0          +6.8 (FF) -        0      5,345
fhc_top  0dc31c0     global rt. (51)  -71.1      -          -         0        -      -
======== =========== ================ ========== ========== ========= ======== ====== ===========

(1) RTL before the time-out change of commit 1003a1f, with the clock tree
and SRAM clock hooks of commit 731f9f8; its detailed route stopped on SRAM
pins off the track grid (run record "Top level from clock tree to GDS").
(3) Sign-off's extracted slack (run record "Port partition, clean route
and sign-off"). (4) Flow of commit a7542b4; figures after the flow's
repair with placement wires (run record "Top clock tree by design and
route").
(5) Sign-off's extracted slack, setup at SS and hold at FF (run record
"Port partition, clean route and sign-off", section 7). (6) Partition
views from its clock-tree database; the global-route run was stopped in its
hold repair (run record "Top clock tree by design and route", section 4).
The TNS column of the top's repair is the resizer's start-point TNS, while
its worst slack is the endpoint figure. (7) Extracted with the kit's RCX
rules in the final stage's ECO report (slack) and a scratch session (TNS),
before the hold ECO (run record "Top clock tree by design and route",
section 5).
(8) The same database with one corner loaded in each session (run record
"Top final stage and first sign-off", section 1). (9) The routed database
of row (8) after the final stage's flavour-swap ECO, in the full sign-off
run; functional mode, setup at SS and hold at FF. Shift-mode hold misses
by 82.2 ps at SS on 60 config inputs (run record "Top final stage and
first sign-off", sections 2 and 5).
(10) Capture branch delayed by two cells (run record "Top fourth pass",
section 2); the figure is the lane setup slack of ``make port-clocks``.
(11) Built with the pin-timed lane window, signed off with the committed
mean-referenced one (same run record, sections 2 and 3). (12) With the
clock-tree changes of the commit of that run record; setup and hold are
the resizer's figures after repair (section 4).
(13) One corner loaded in each session, with global-route wires (run
record "Top fifth pass", section 3). (14) After the final stage's swaps
and routed hold buffers, in its own sessions with its own extraction
(same run record, section 5). (15) The resizer's figures with both
corners loaded, whose hold figure comes from the divided clock's mixed
latency (same run record, section 3).
(16) Clean ``make signoff`` of commit bcd096a (run record "Clean build
of commit bcd096a"); the partition's recorded sign-off run. (17) One corner
loaded in each session, with placement wires (same run record, section 3).
(18) The resizer's figures after its repairs, both corners loaded (same
run record, section 4). (19) In the final stage's own sessions and
extraction (same run record, section 5).
(20) Clean ``make signoff`` started at commit 9fe410f and moved to
commit f2a41e4 in its top global route (run record "Clean build of commit
f2a41e4"); the partition's recorded sign-off run. (21) The hold trim's
worst hold after the tree, one corner and mode loaded in each session
(same run record, section 4). (22) The resizer's setup figure after its
repairs with both corners loaded, and the trim's worst hold (section 5).
(23) 1,854 violations at 90% of the third iteration when the machine
holding the build was shut down; the build was lost (section 5).
(24) Clean ``make signoff`` of commit ca9d695 (run record "Clean build
of commit ca9d695"); the partition's recorded sign-off run. (25) The
resizer's setup figure after its repairs and the hold trim's worst hold
(same run record, section 4). (26) 7,789 violations at 90% of the second
iteration when the session ended; the build was lost. (27) Clean ``make
signoff`` of the repaired top RTL (run record "Clean build of commit
6a6a6fe"); the partition's recorded sign-off run. (28) The resizer's
figures after its setup repair (end-point TNS) and the hold trim's worst
hold (same run record, section 3). (29) The same after global route
(section 4). (30) No violation after seven iterations (section 5).
(31) The hold-buffer ECO route left four V5 cut-spacing markers on one
net, and the stage stopped (section 6). (32) Clean build of the lockstep rule
of commit f9d2186 on the partition of the build of commit 6a6a6fe (run
record "Clean build of commit f9d2186"); the resizer's figures after its
setup repair (end-point TNS) and the hold trim's worst hold (section 2). (33) The resizer's setup figure after its repairs
and the hold trim's worst hold (section 3). (34) No violation after seven iterations
(section 4). (35) After the hold-buffer ECO and its route, clean in the
third round; hold +5.6 ps (func) and +5.2 ps (shift) at FF (section 5).
(36) The recorded sign-off run passed 24 checks, slack with all 48
items, and failed its clock check on 13 clock pins at TT; it was stopped
before routing and DRC ended (sections 6 and 7). (37) The same partition
in the clean build of commit 7111eff; the same figures (run record
"Clean build of commit 7111eff", section 2). (38) The resizer's setup
figures after its repair, led by a scan-in pin that the flow's sessions
time on the core clock (end-point TNS), and the hold trim's worst hold
(same run record, section 3). (39) The same after global route, with 0
overflow (section 4). (40) No violation after seven iterations; setup
from a session of its own with OpenRCX parasitics at SS (section 5).
(41) After 429 flavour swaps and the hold-buffer ECO route, clean in three
runs; setup at SS misses on the memory window's read data, and shift-mode
hold at FF by 0.05 ps on one endpoint (section 6). (42) The same partition,
recorded again by ``make signoff`` in the same clone. (43) Clean build of
commit 746faf2 on a new machine, partition on 14 threads; the
partition's recorded sign-off run (run record "Clean build of commit
746faf2", section 2). (44) The top on 12 threads, with the figures of the
build of commit 7111eff at every stage read (clock tree, global route with
1,251,416 um of wire and no overflow, 1,632 surplus hold buffers off, and
no violation after seven detailed-route iterations in 58 minutes; same run
record, section 3). (45) The final stage of commit 7ecaf62 on that build:
clock-pin edits, hold buffers in two rounds, ECO routes clean; setup at SS
misses on one clock gate's enable (same run record, section 6).
(46) Top layout of commit d639e2c on the partition of the clean build of
commit 746faf2: the resizer's two-corner view after global route, led by
scan-in pins that it times on the core clock, with 0 overflow (run record
"Top layout of commit d639e2c", section 3). (47) No violation after seven
iterations (same section). (48) Final stage of commit 4c72d07: 361
flavour swaps, no clock edit, one round of hold buffers routed clean in
five runs; the stage's report of the routed hold buffers (section 4).
(49) The recorded sign-off run of that layout, SIGNOFF PASS (section 5).
(50) Clean build on a new machine (run record "Clean build of commit
0dc31c0", section 2). (51) The top of that build: the resizer's two-corner
view after global route, led by the scan input of
``u_cfg.irq_clear_pulse[3]``, which it times on the core clock, with 0
overflow (same run record, section 4).
(2) RTL of commit 0d941d6 with the flow hooks of commit 1003a1f and the
taller die (run record "Top placement: lockstep and windows"). The
partition's detailed route is the first iteration only (run record "Port
partition from placement to GDS").

The top's detailed placement failed on 70 port buffers at the south pins
(run record "First top-level placement"). Its area is cells, SRAMs and partitions
at the floorplan (52%).

The first clock-tree run of the partition stopped in hold repair
(``RSZ-0060 Max buffer count reached`` after 7,508 hold buffers), on scan
shift paths between the core and rx clocks that the functional mode timed
as synchronous. The clock crossings are now bounded by
``set_max_delay -ignore_clock_latency`` with ``set_false_path -hold`` in
both directions, and the second run repaired 590 hold endpoints and ended
at +1.3 ps.

2 Sign-off runs
===============

The rows below are runs of ``signoff run`` with ``--only`` or ``--early``.

================= =========== ============================= =====================================================
Level             Commit      Checks                        Result
================= =========== ============================= =====================================================
fhc_top           1bf1a79     bench                         8 of 12 runs pass (run record "First bench runs on RTL")
fhc_top           26daa53     bench, mutants                bench passes; netlist read fails (run record "RTL read by Yosys fails the bench")
fhc_top           0e2dd3e     bench, mutants                bench passes; mutants 22 of 30, 73% against 85%
fhc_top           0f14417     bench, mutants                bench passes; mutants 26 of 30 and 18 of 20 control, pass
fhc_port          0e2dd3e     lock, design, bench           pass (through the top's bench, every copy)
fhc_port          500f87b     early on the placed database  pass: lock, placement, constrained, exceptions, sdc
fhc_top           1003a1f     mutants                       26 of 30 and 18 of 20 control, pass
fhc_top           0406ab9     CI: coverage, mutants         lines 99.2%, branches 98.6%; mutants 86.7% and 90.0%
fhc_port          0406ab9     CI: coverage                  lines 98.8%, branches 97.8%
fhc_port          731f9f8     size, coverage, mutants,      pass, on the globally routed netlist
                              structure, crossings, equiv,
                              rtl, gatesim
fhc_top           731f9f8     early on the synthesized      pass with the partition's views (lock, constrained,
                              netlist                       exceptions, sdc)
fhc_top           6f22ee0     coverage, mutants             lines 99.5%, branches 99.1%; mutants 86.7% and 90.0%
fhc_top           2537f80     mutants (new bench runs)      93.3% and 95.0%; four survivors argued (Verification 9)
fhc_port          24544f5     full run (flow database)      20 pass; slack open (shift hold -5.0 ps at FF)
fhc_top, fhc_port a7542b4     CI rehearsal                  pass in 37 minutes, empty HOME
fhc_port          1365157     full run (flow database)      SIGNOFF PASS, 26 checks (run record "Port partition, clean route and sign-off", section 7)
fhc_top, fhc_port b2995a4     CI rehearsal                  pass in 17 minutes, empty HOME
fhc_port          c7ad1d0     full run (final stage again)  SIGNOFF PASS, 27 checks, same figures
fhc_top           f37e7bf     full run without drc          FAIL: 10 pass; routing, LVS, slack, clocks,
                                                            electrical, IR, size, rtl, structure and
                                                            crossings miss (run record "Top final stage and
                                                            first sign-off", section 4)
fhc_top           6967dcd     full run, ``--record``        SIGNOFF OPEN: 24 pass; slack, clocks, electrical,
                                                            IR, size and rtl open (section 5 of the same)
fhc_top, fhc_port 692f377     CI rehearsal                  pass in 21 minutes, empty HOME
fhc_top           6e265ef     full run, ``--record``        SIGNOFF FAIL: 23 pass; ir (stale pending row) and
                                                            levels fail; slack, clocks, electrical, size and
                                                            rtl open (run record "Top second pass, grid,
                                                            lanes and scan controls", section 6)
fhc_top, fhc_port 6e265ef     CI rehearsal                  pass in 19 minutes, empty HOME
fhc_top           caefaa6     full run, ``--record``        SIGNOFF FAIL: 23 pass; grid and ir fail (lane
                                                            buffers' supply pins on no net); slack, clocks,
                                                            electrical, size and rtl open (run record "Top
                                                            third pass", section 4)
fhc_top, fhc_port caefaa6     CI rehearsal                  pass in 23 minutes, empty HOME
fhc_top           3f1ff9b     grid, ir (final stage again)  pass: drop 1.46% (VDD) and 1.76% (VSS)
fhc_port          0883d6d     full run, ``--record``        SIGNOFF FAIL: 26 pass; lock fails on the pin-timed
                                                            lane window (run record "Top fourth pass", section 2)
fhc_port          0883d6d     full run, ``--record``,       SIGNOFF PASS, 27 checks (same run record, section 3)
                              mean-referenced lanes
fhc_top, fhc_port 1958780     CI rehearsal                  pass in 24 minutes, empty HOME
fhc_top           0a52140     full run, ``--record``        SIGNOFF FAIL: 24 pass; routing (8 shorts) and ir
                                                            fail; rtl, slack, clocks and electrical open (run
                                                            record "Top fourth pass", section 5)
fhc_top           0a52140     grid, ir (new bump file)      ir fails: VDD 2.036%
fhc_port          1958780     full run, ``--record``        SIGNOFF PASS, 27 checks, on the partition built again
                                                            from synthesis with the committed constraints:
                                                            setup +8.95 ps (SS), hold +8.26 ps (FF)
fhc_top           627a9e5     full run, ``--record``        SIGNOFF FAIL: 23 pass; drc (21 corner markers among
                                                            the hold-buffer ECO's wires) fails, electrical and ir
                                                            fail on stale pending rows only; routing, slack,
                                                            clocks and rtl open (run record "Top fifth pass",
                                                            section 6)
fhc_top, fhc_port f0e93e0     CI rehearsal                  pass in 20 minutes, empty HOME
fhc_port          bb8062d     full run, ``--record``        SIGNOFF PASS, 27 checks, on the partition built again
                              (flow of f0e93e0 for the      from synthesis with the capture delay: setup +27.3 ps
                              partition)                    (SS), hold +7.4 ps (FF); ``make port-clocks`` meets
                                                            every lane target (77.4 ps slack at SS)
fhc_top, fhc_port c0b360c     CI rehearsal                  pass in 21 minutes, empty HOME
fhc_top           c0b360c     full run, ``--record``        SIGNOFF FAIL: 25 pass; electrical fails (2 pins of
                                                            slew); clocks open; rtl, routing and slack pass every
                                                            item and fail on stale pending rows only (run record
                                                            "Top sixth pass", section 6)
fhc_top, fhc_port bcd096a     CI rehearsal                  pass in 21 minutes, empty HOME
fhc_port          bcd096a     full run, ``--record``, clean ERROR: routing (a session of its check ended by
                              ``make signoff``              the out-of-memory killer); 26 pass (run record
                                                            "Clean build of commit bcd096a", section 6)
fhc_port          bcd096a     the same, again               SIGNOFF PASS, 27 checks: setup +27.3 ps (SS), hold
                                                            +7.4 ps (FF)
fhc_port          362d99d     full run on the partition     SIGNOFF PASS, 27 checks, lock not compared (scratch
                              built with the capture mux    clone); same run record, section 7
fhc_top           bcd096a     full run, ``--record``, clean ended by the out-of-memory killer after 30 minutes:
                              ``make signoff``              20 pass; electrical and clocks pass every item and
                                                            fail on stale pending rows only (same run record,
                                                            section 6)
fhc_top, fhc_port 362d99d     CI rehearsal                  pass in 21 minutes, empty HOME
fhc_port          f2a41e4     full run, ``--record``, clean SIGNOFF PASS, 27 checks: setup +26.4 ps (SS), hold
                              ``make signoff``              +6.8 ps (FF), power 11.505 mW (run record "Clean
                                                            build of commit f2a41e4", section 3)
fhc_port          f2a41e4     full run, ``--release``       SIGNOFF PASS, 28 checks, on the same partition
fhc_top           f2a41e4     none                          the build was lost in the top's detailed route
fhc_port          ca9d695     full run, ``--record``, clean SIGNOFF PASS, 27 checks, the same figures as at
                              ``make signoff``              f2a41e4 (run record "Clean build of commit ca9d695",
                                                            section 2)
fhc_port          ca9d695     full run, ``--release``       SIGNOFF PASS, 28 checks, on the same partition
fhc_top, fhc_port ecf6d9a     CI rehearsal                  pass in 48 minutes, empty HOME, at a lower priority
                                                            beside the top's clock-tree and global-route stages
fhc_top           ac46a75     lock, design, bench,          pass: 23 of 23 bench items, lines 99.4%, branches
                              coverage, mutants             99.0%, mutants 28 of 30 and 19 of 20 (Verification,
                                                            section 9.8)
fhc_port          36bb763     lock, design, bench, coverage pass: 5 of 5 bench items
fhc_port          6a6a6fe     full run, ``--record``, clean SIGNOFF PASS, 27 checks: setup +26.4 ps (SS), hold
                              ``make signoff``              +6.8 ps (FF), power 11.503 mW (run record "Clean
                                                            build of commit 6a6a6fe", section 2)
fhc_port          6a6a6fe     full run, ``--release``       SIGNOFF PASS, 28 checks, on the same partition
fhc_top, fhc_port 36bb763     CI rehearsal                  pass in 23 minutes, empty HOME and an empty
                                                            environment but PATH, beside the top's clock tree
fhc_top           6d171a2     lock, design, bench,          pass: 23 of 23 bench items, lines 99.4%, branches
                              coverage, mutants             99.0%, mutants 27 of 30 and 18 of 20; mutant 5 of
                                                            the new exemption comparison survives
                                                            (Verification, section 9.8)
fhc_top           4d3de54     lock, design, bench,          pass: 23 of 23 bench items, lines 99.5%, branches
                              coverage, mutants             99.1%, mutants 28 of 30 and 18 of 20 (same section)
fhc_top, fhc_port 15f3270     CI rehearsal                  pass in 29 minutes, empty HOME and an empty
                                                            environment but PATH, beside the top's global route
fhc_top           f9d2186     full run, ``--record``, clean stopped before its verdict: 24 checks passed, slack
                              ``make signoff``              48 of 48; clocks failed on 13 clock pins at 63.2 ps
                                                            of slew at TT against 60 (run record "Clean build of
                                                            commit f9d2186", sections 6 and 7)
fhc_port          7111eff     full run, ``--record``        SIGNOFF PASS, 27 checks, the figures of the build of
                                                            commit f9d2186 (run record "Clean build of commit
                                                            7111eff", section 2)
fhc_top           42dec93     lock, design, bench,          pass: 23 of 23 bench items, lines 99.5%, branches
                              coverage, mutants             99.1%, mutants 27 of 30 and 18 of 20 (Verification,
                                                            sections 9.3 and 9.8)
fhc_top, fhc_port 1eda36b     CI rehearsal                  pass in 26 minutes, empty HOME and an empty
                                                            environment but PATH, beside the top's global route
fhc_top           7111eff     full run, ``--record``, clean not ended when last read: 22 checks passed; slack
                              ``make signoff``              46 of 48 (setup SS -49.3 ps, hold shift FF -0.05 ps);
                                                            clocks 12 of 13 (port skew 50.9 ps against 50) (run
                                                            record "Clean build of commit 7111eff", section 7)
fhc_port          746faf2     full run, ``--record``, clean SIGNOFF PASS, 27 checks, the same figures (run
                              build on a new machine        record "Clean build of commit 746faf2", section 2)
fhc_top           7ecaf62     full run, ``--record``, on    SIGNOFF FAIL, 28 checks passed; slack 47 of 48 (setup
                              the same build                SS -29.6 ps on one clock gate's enable); hold and
                                                            port skew met (same run record, section 7)
fhc_port          d639e2c     full run, ``--record``, on    SIGNOFF PASS, 27 checks, the same figures (run
                              the partition of the build of record "Top layout of commit d639e2c", section 2)
                              commit 746faf2
fhc_top           d639e2c     full run, ``--record``,       stopped after 15 checks, all passed but slack, which
                              final stage of commit 4c72d07 failed only on a pending row with nothing under it
                                                            (run record "Top layout of commit d639e2c", section 5)
fhc_top           c227dc9     full run, ``--record``, same  SIGNOFF PASS, 30 checks, setup +15.2 ps, hold +6.3 ps,
                              layout                        248.82 mW (same run record, section 5)
fhc_port          d4a8839     full run, ``--record``, clean SIGNOFF PASS, 27 checks, the same figures (run
                              build on a new machine        record "Clean build of commit 0dc31c0", section 2)
================= =========== ============================= =====================================================
