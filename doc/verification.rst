.. ============================================================================
.. verification.rst
.. Test plan of the top-level testbench
.. ============================================================================

=====================================================
Uplink Eigen-Domain Fronthaul Compressor: Test Plan
=====================================================

1 Testbench
===========

The testbench ``fhc_tb`` holds one ``fhc_top`` as ``dut`` and reaches it only
through its ports. It is written from the specification and the interface
description, and it is built with Verilator (``--binary --timing``). Each
run is selected by ``+test=NAME`` and takes the core clock period from
``+period_ns``. A run passes when its last line is ``BENCH PASS``. Every
error prints ``BENCH FAIL`` with the time and the cause, and a watchdog ends
a run that hangs.

The clocks are driven as listed below. The forwarded clocks differ by a few
picoseconds, so each crossing into the core clock sees a slowly moving
phase. Data on every lane changes a quarter period before each edge, so
each bit-time is centred on its edge.

============== ================= ============ =============================
Clock          Period            Phase        Source
============== ================= ============ =============================
clk_core       ``+period_ns``    0            testbench
fe0_clk        2.503 ns          0 ps         testbench
fe1_clk        2.498 ns          1,130 ps     testbench
fe2_clk        2.501 ns          370 ps       testbench
fe3_clk        2.496 ns          1,890 ps     testbench
fe4_clk        2.504 ns          760 ps       testbench
fe5_clk        2.499 ns          2,210 ps     testbench
fe6_clk        2.502 ns          1,490 ps     testbench
fe7_clk        2.497 ns          540 ps       testbench
scan_clk       10 ns or held     0            testbench, scan_mode and
               low                              scan_en held 0
============== ================= ============ =============================

``scan_clk`` toggles in the runs ``reset_port`` and ``late_port``, so that a
clock root that does not ignore it with ``scan_mode`` = 0 corrupts their
traffic. The other runs hold it low to save simulation time.

A port sends one line of its stimulus per cycle of its own clock. Idle
lines absorb the drift between its clock and the nominal 2.5 ns, so every
line leaves within half a cycle of its nominal slot and the offsets between
ports stay as the stimulus sets them. Vectors are never stretched.

The AXI4-Lite master runs on clk_cfg as ``cfg_phase`` shows it. It samples
the slave's outputs half a core cycle before each clk_cfg rising edge and
changes its own outputs on the core edge where clk_cfg falls, so no input
changes on a clk_cfg rising edge. One access is in flight at a time.

The AXI4-Stream sink sets ``m_axis_tready`` and samples the beat on the
falling core edge. The framer is ready except where a run holds
``tready`` low.

2 Stimulus and expected results
===============================

2.1 Cases from the reference model
----------------------------------

Most runs play a case written by the case generator of the reference model
into ``tests/cases/NAME``. A case gives the register writes, the active
basis where it sends traffic, one line per rx cycle for each port, timed
events and the expected beats, counters and memory contents. The bench
loads the basis through the memory window into pair 0 (only the rows of
the subbands that the carrier uses), performs the register writes, then
plays the ports and the events from rx cycle 0.

A case that starts the Jacobi engine in its setup also gives the
working-matrix and eigenvector banks after the pass (memories 9 to 16). The
bench reads the words that hold the diagonal of the working matrix, which
are the eigenvalues, and where the run asks for it every word of the
eigenvector banks, and compares them with the model bit for bit. A setup
write of ``CMD.cov_clear`` is followed by polling ``STATUS`` bit 18 until
the clear has ended.

A case can also start passes by events during its traffic. The bench then
waits after the traffic until the engine is idle, requires
``IRQ_STATUS.jacobi_done``, and compares the shadow rows of the last pass.
When a basis swap meets the pass, the case gives its rows in ``pass.hex``
instead, because the swap decides which pair holds which subband. The
bench then finds each subband whole in one of the two pairs, as section
4.4 describes.

A case that is not written by ``model/make_cases.py`` has its own generator
beside it in its folder, which imports the model and the case generator.
The ``about.txt`` of every case names the script that wrote it.

The beats are compared in order, or record by record when a case says that
the set of records depends on the pipeline timing. In that mode each record
must equal the next expected record with the same symbol, PRB and stream,
and the records that never arrive must form whole PRBs. Their number must
equal ``DROP_COUNT``, except across a core reset, which may cut records.

2.2 Tagged traffic
------------------

The runs that are not tied to a case generate their own traffic. Antenna 0
of port p sends twice the RE index plus one as I and twice (16 t + p) as Q,
where t is a symbol tag from 1 to 15. The other antennas carry random
samples. Basis pair 0 routes antenna 0 of port s alone to stream s with
weight 0.5, and pair 1 routes it to stream 7 - s. With ``SCALE.out_shift``
at its reset value of 4, each record then carries the port's values
unscaled with exponent 0.

Each record is checked without a model. Every RE of a stream either carries
its RE index and the tag of the symbol, or is zero because the port is not
present. A stream that turns zero stays zero for the rest of the symbol.
All streams of a symbol carry the same tag and use the same basis pair, and
no tag is sent twice in a row. Recovery after a disturbance is shown by a
later symbol in which every stream is present in every RE.

3 Checks in every run
=====================

The following checks run in every run, beside the run's own.

===================================== ===========================================================
Check                                 Rule
===================================== ===========================================================
Record frame                          tlast on the fourth beat of each record and on no other,
                                      tdest equal to the header's stream on every beat, tuser the
                                      same on every beat, tuser[0] only on stream 0 of PRB 0,
                                      reserved header and exponent bits zero
Stream handshake                      a beat and its sidebands hold until accepted, tvalid is
                                      never withdrawn except by a core reset, and tvalid is low
                                      from the third core edge of a core reset on
Config clock phase                    cfg_phase toggles every core cycle, and no registered
                                      AXI4-Lite output (bvalid, bresp, rvalid, rresp, rdata, irq)
                                      changes in a core cycle in which clk_cfg does not rise
Config reset                          no AXI4-Lite ready or valid is high from the fourth core
                                      edge of a config reset on
AXI4-Lite responses                   every response OKAY, no response before its address and data
Counters after traffic                DROP_COUNT, TAP_SKIP_COUNT, LATE_COUNT, MISMATCH_COUNT and
                                      PORT_ERR as the case gives them, and IRQ_STATUS bits 0 to 5
                                      set exactly where the matching counter is not zero
===================================== ===========================================================

4 Runs
======

The twelve runs are listed below with what they drive, what they check and
the design review item that each covers. Items that no run covers are named
in section 8.

============== ======================================================== ===================================================== ===========
Run            Stimulus                                                 Checks                                                Review
============== ======================================================== ===================================================== ===========
workload       case: all ports at the burst rate, two symbols of 16     every beat in order; FIGURE re_cycles, latency_cycles R1, R2, R3,
               PRBs, port 0 last in symbol 0 and port 7 last in symbol  with port 0 and with port 7 as the last port; no tap  S1
               1; covariance taps every 64 REs, as in normal operation  skipped
sweep          case: covariance of subband 5 written through the        shadow basis rows, eigenvalues and every eigenvector  R4, S4
               window, one sweep; then, without a reset, case           word against the model; a second
               ``sweep_sparse``: covariance of subband 6 with zero      ``CMD.jacobi_start`` ignored; window accesses to the
               rows and columns, seven users on seven antennas and a    shadow basis, a working bank and an eigenvector bank
               two-antenna block whose new diagonal entry saturates,    refused during the pass; at most 50,000 cycles per
               one sweep                                                sweep; FIGURE sweep_cycles. Second pass: shadow
                                                                        basis rows and eigenvalues against the model, with
                                                                        rotations skipped and a rank order unlike the index
                                                                        order
idle           case: every port idle, clocks running, CTRL.enable set   no beat, no port present, counters zero; FIGURE
                                                                        idle_start_ns and idle_end_ns bound the power window
reset_port     case: port 3 reset while idle and again mid-burst;       every beat in order, port absent until its next       R5, S5
               scan_clk running                                         symbol start but one
reset_core     case: core reset mid-burst                               records by key, records missing only around the       R5
                                                                        reset, symbol count restarts
reset_cfg      tagged traffic, config reset of 150 cycles early in a    nothing accepted during the reset; the first access   R5
               symbol, an access on the first clk_cfg cycle after it    after it completes; register reset values; SRAM
                                                                        contents kept; all ports back after re-enabling
reset_min      tagged traffic from a random start; each reset alone at  register reset values after the reset from a random   R5
               100 ns, all three together, the port 5 reset swept 1 ns  state; a window access refused during the core reset
               at a time across 14 ns of one vector's crossing, the     and the SRAM contents kept; every port back within
               core reset swept across 8 ns of the same crossing        3,000 cycles after every reset; no overflow or
                                                                        mismatch counted
backpressure   case: tready low for 40, 100 and 300 cycles              records by key, PRBs dropped whole, DROP_COUNT equal  R6
                                                                        to the missing PRBs, the last record delivered
backlog        case: port 7 pauses, the lockstep stalls and drains at   every beat in order, TAP_SKIP_COUNT 1, LATE_COUNT 1,  R10
               8 cycles per RE, one tap skipped                         covariance against the model
late_port      case: port 6 starts later than LOCK.timeout, port 2      every beat in order, LATE_COUNT 1, symbol strobe      S2
               within it; a symbol strobe; scan_clk running; then case  renumbering. In ``rejoin`` every beat in order,
               ``rejoin``: a symbol one vector short at port 3, and     LATE_COUNT 0 and MISMATCH_COUNT 1. In
               port 2 reset between symbols and then ahead of the       ``stray_flag`` and ``stray_flag_last`` every beat in
               other ports; then cases ``stray_flag`` and               order, MISMATCH_COUNT 1, LATE_COUNT 0 and no
               ``stray_flag_last``: port 3 flags a vector late in       overflow. In ``early_port`` every beat in order and
               symbol 3, among the other ports and after them; then     LATE_COUNT 0. In ``exempt_taken`` every beat in
               case ``early_port``: port 6 sends every symbol 75 to     order, LATE_COUNT 0 and no overflow. In
               95 ns early and is reset between symbols; then case      ``exempt_bound`` every beat in order and LATE_COUNT
               ``exempt_taken``: port 5 reset between symbols, then a   1. In ``reset_short_gap`` every beat in order and
               lone flagged vector and its symbol sent while the        LATE_COUNT 0. In ``stray_flag_short_gap`` every beat
               start waits for port 1; then case ``exempt_bound``:      in order, MISMATCH_COUNT 1, LATE_COUNT 1 and no
               port 2 reset between symbols and then 75 ns ahead of     overflow. In ``lone_flag_late`` every beat in order,
               the other ports for one symbol; then case                LATE_COUNT 1 and no overflow. In ``left_out_window``
               ``reset_short_gap``: port 2 reset early in its symbol,   every beat in order, LATE_COUNT 0 and no overflow. In
               with symbol starts 140 to 145 ns apart; then case        ``leading_port_reset`` every beat in order, port 6
               ``stray_flag_short_gap``: port 3 flags a vector late in  present from symbol 5, LATE_COUNT 0 and no overflow.
               a symbol 110 ns before the next starts; then case        In ``stray_flag_lagging`` every beat in order, port 4
               ``lone_flag_late``: as ``exempt_taken``, but port 5's    present from symbol 5, MISMATCH_COUNT 1, LATE_COUNT 1
               symbol comes after the start; then case                  and no overflow. In ``reenable_lagging`` and
               ``left_out_window``: port 6 reset between symbols,       ``core_reset_lagging`` every beat in order,
               left out of the next start while exempt, and its next    every port present from the second symbol after
               flag more than LOCK.timeout after that start; then       the enable or the reset, LATE_COUNT 0 and no
               case ``leading_port_reset``: port 6 35 to 65 ns ahead    overflow
               of the other ports, symbol starts 140 to 145 ns apart,
               and port 6 reset early in its symbol 3; then case
               ``stray_flag_lagging``: port 4 95 ns behind the other
               ports, symbol starts 247.5 ns apart, and port 4 flags
               RE 10 of symbol 3; then case ``reenable_lagging``:
               port 7 87.5 ns behind the others, CTRL.enable cleared
               during symbol 4 and set again after symbol 6; then
               case ``core_reset_lagging``: port 1 60 ns behind
               the others, after a core reset while idle
regs           register accesses, then tagged traffic with alignment    reset values, field widths, byte strobes, unmapped    R7
               errors, a stray symbol start, a late port, 300 cycles of and read-only addresses; window round trip on a
               backpressure, an overflow and basis swaps; then four     covariance bank, every working and eigenvector bank
               symbols of 2 PRBs with a tap each, in which port 2       and the RB buffer; memory 22 refused, and the refused
               pauses 360 rx cycles under a 4,095-cycle time-out while  bit kept by a write of 0 to MEM_CMD; refusal of the
               the other ports send one vector every 40 rx cycles from  active basis and of the RB buffer during traffic;
               RE 14 on, and ``CMD.cov_clear`` while the tap of symbol  four single-cycle alignment errors counted exactly;
               2 is processed; then CARRIER written during a symbol     two swap requests merged and acting once, a third
               after CTRL.enable is cleared, and during the last        acting once; RW1C bit by bit; irq against IRQ_ENABLE;
               symbol of a burst                                        ``CMD.clear_counts``; exactly one overflow in
                                                                        ``PORT_ERR`` of every port but port 2; covariance
                                                                        busy after the clear command and zero after the
                                                                        clear; each symbol met by a CARRIER write sent with
                                                                        the PRB count it started with, and the next with the
                                                                        new one
cov            case: weak steady signal, k = 8, 15 taps into one        covariance against the model after the dithered       S3, S6
               subband; a Jacobi pass over it with no sweeps started    updates, with the tap that met the copy left out;
               160 cycles before the tap of RE 128 in symbol 1, and     TAP_SKIP_COUNT 1; shadow rows of the last pass
               another started during the update of the last tap; then  against the model, from the covariance after the last
               a swap request, and CTRL.enable cleared 1,100 cycles     update, in the pair that is shadow after the swap.
               after the last tap; then case ``swap_pass``: a pass over In ``swap_pass`` every beat in order, and the rows
               all subbands with no sweeps and a swap request while it  of each subband whole in one pair, the subbands
               writes the rows of subband 2, over traffic               written before the swap first
============== ======================================================== ===================================================== ===========

Item R2 is covered by every run that sends records, since each record is
checked against the model or against the tag rules. The run ``reset_min``
starts from the simulator's random initial state
(``+verilator+rand+reset+2``), so its plusargs carry that option.

The run ``cov`` covers review item S6 with its expected TAP_SKIP_COUNT and
its covariance check. A copy of one subband takes 311 core cycles in
simulation of the RTL, so the start command, given 160 cycles before the
tap, leaves about 150 cycles of margin on either side of it. The tap after
it comes 640 cycles later and finds the banks idle. The last pass starts
about 100 cycles after the last tap, while its update runs, and its copy
must wait. Its write to the shadow basis is then held by the pending swap
for about 800 cycles, until the case clears CTRL.enable. The check of S6 is
seen to fail on a copy of the RTL in which a tap that meets a copy is
skipped but not counted
(``tests/cases/copy_skip_probe/tap_skip_uncounted.patch``). Planted by the
sign-off faults check with ``fails = "bench:run/test=cov"``, it stops the
run with ``TAP_SKIP_COUNT 0, expected 1``.

The case ``mismatch`` (port 4 sends a symbol start mid-symbol, stray frame
bits on ports 2 and 5) runs with ``+test=mismatch`` in the same way. It is
kept outside the twelve runs of the sign-off configuration, which take the
case ``cov`` instead, because review item S3 needs it.

The checks of sections 4.1 to 4.4 take the runs ``late_port``, ``regs`` and
``cov`` from 14, 30 and 26 us of simulated time to 67, 35 and 64 us. Those
of sections 4.1, 4.3 and 4.4 were seen to fail on the RTL of commit
b0aa4c3 and the first four cases of section 4.2 on the RTL of commit
5933b6b, which precede the rules that they check, with the lines given in
each section. The cases ``reset_short_gap``, ``stray_flag_short_gap`` and
``lone_flag_late`` of section 4.2 were seen to fail on the RTL of commit
6153004, and the case ``leading_port_reset`` on the RTL of commit 0b5121d.
The cases ``exempt_bound`` and ``left_out_window`` were seen to fail on
mutated copies of the RTL instead. The cases ``stray_flag_lagging``,
``reenable_lagging`` and ``core_reset_lagging`` were seen to fail on the
RTL of commit fe3cedf.

4.1 Ports that rejoin after a discarded flag
--------------------------------------------

A port that has discarded a flagged vector is not waited for at the next
symbol start (Specification, section 2.3). The case ``rejoin``, written by
``tests/cases/rejoin/make_case.py``, is played in the run ``late_port``
after its own case, without a reset, with ``LOCK.timeout`` = 64 and
symbols of 2 PRBs. It holds two instances of the rule. Port 3 sends symbol
1 with 23 vectors. Symbols 0 to 4 leave only 12 idle rx cycles between
them, so its flag of symbol 2 reaches the lockstep at RE 23 of symbol 1
within the time-out, and the mismatch discards it. Symbol 2 then starts
without waiting for port 3, which joins at symbol 3. Port 2 is reset for
150 ns between symbols 4 and 5 and then sends each symbol 3 to 9 rx
cycles before the first of the other ports. It discards its flag of
symbol 5 while no symbol is active and none is pending, is not waited
for, and joins at symbol 6. The bench compares every beat with the model
and requires LATE_COUNT 0 and MISMATCH_COUNT 1.

The reference model (``model/lockstep.py``) follows the same rule, and
three tests in ``model/test_model.py`` hold it to the two instances and to
the end of the exemption, which comes once the lesser of ``LOCK.timeout``
and the cycles from the last symbol start to the discard has passed after
the discard (section 4.2). Every other case, regenerated with the changed
model by its own generator, came out unchanged.

On the RTL of commit b0aa4c3 port 3 is timed out at the start of symbol 2
and is still absent from symbol 3, and port 2 is timed out at every start
from symbol 5 on. The run ends as follows. Each instance fails alone as
well, with LATE_COUNT 1 for port 3 and 3 for port 2.

.. code-block:: text

   BENCH FAIL at 15008.000 ns: beat 192 (symbol 3 PRB 0 stream 0): got user 1 dest 0 last 0 data 1b7fb40300030000, expected user 1 dest 0 last 0 data 4f275b0200030000
   [17564.500 ns] DROP_COUNT 0, TAP_SKIP_COUNT 0, LATE_COUNT 4, MISMATCH_COUNT 1, IRQ_STATUS 0x06
   BENCH FAIL: 192 errors in test late_port

4.2 End of the exemption
------------------------

The exemption of section 4.1 ends at the next symbol start, or once the
lesser of ``LOCK.timeout`` and the time from the last symbol start to the
discard has passed after the discard. Where no start came since the core
reset or since ``CTRL.enable`` was last 0, the first discard of a flagged
vector takes the place of the last start. A start takes an exempt port
whose flagged vector is at its head. A start that leaves out an exempt
port without one counts the port late if its flag reaches its head while
the symbol runs, within ``LOCK.timeout`` cycles of the start and before
half the greater of the last two start spacings has passed
(Specification, section 2.3). Thirteen cases check the rule. Each is
written by the ``make_case.py`` in its own folder and played in the run
``late_port`` after the case ``rejoin``, and the bench applies no reset
between the cases. Each sets ``CARRIER``, ``SCALE``, ``COV`` and ``LOCK`` in its setup
and pulses ``sym_strobe`` before its first symbol, so that its symbols are
numbered from 0. The case ``core_reset_lagging`` instead resets the core
while the ports are idle, which also clears the symbol count. The bench
compares every beat with the model and requires the counts below,
DROP_COUNT 0 and PORT_ERR 0 for every port. DROP_COUNT is not checked in
any case that follows a core reset, so it goes unchecked in
``core_reset_lagging``.

The thirteen cases are listed below, with ``CARRIER.prbs`` and
``LOCK.timeout``.

======================== ==== ======== ===================================================== ========================================
Case                     PRBs Time-out Stimulus                                              Expected
======================== ==== ======== ===================================================== ========================================
``stray_flag``           2    64       seven symbols 1.24 us apart, every port within 15 ns  port 3 absent from RE 17 to the end of
                                       of the others, port 3 flags RE 17 of symbol 3         symbol 3 and present from symbol 4,
                                                                                             MISMATCH_COUNT 1, LATE_COUNT 0
``stray_flag_last``      2    64       as ``stray_flag``, but port 3 comes 5 to 30 ns after  port 3 absent from RE 21 to the end of
                                       the last of the others and flags RE 21                symbol 3 and present from symbol 4,
                                                                                             MISMATCH_COUNT 1, LATE_COUNT 0
``early_port``           1    150      seven symbols 1.32 us apart, port 6 75 to 95 ns       port 6 absent from symbol 4 and present
                                       ahead of the others and reset for 150 ns between      from symbol 5, MISMATCH_COUNT 0,
                                       symbols 3 and 4                                       LATE_COUNT 0
``exempt_taken``         2    150      five symbols 800 ns apart, port 1 70 ns after port 0, port 5 present in every symbol,
                                       port 5 reset for 150 ns between symbols 1 and 2, then MISMATCH_COUNT 0, LATE_COUNT 0
                                       a lone flagged vector 15 ns and its symbol 35 ns
                                       after port 0's flag of symbol 2
``exempt_bound``         2    64       four symbols 800 ns apart, every port in the same rx  port 2 absent from symbols 1 and 2 and
                                       cycle, port 2 reset for 150 ns between symbols 0 and  present from symbol 3, MISMATCH_COUNT 0,
                                       1 and then 75 ns ahead of the others in symbol 1      LATE_COUNT 1
                                       only
``reset_short_gap``      1    150      ten symbols 140 to 145 ns apart, port 2 10 to 20 ns   port 2 absent from symbols 3 and 4 and
                                       after the others, port 2 reset for 100 ns from 5 ns   present from symbol 5, each symbol made
                                       into its symbol 3                                     of one symbol of every port in it,
                                                                                             MISMATCH_COUNT 0, LATE_COUNT 0
``stray_flag_short_gap`` 2    150      seven symbols 270 ns apart, port 3 5 to 20 ns after   port 3 absent from RE 16 of symbol 3 to
                                       the others, port 3 flags RE 16 of symbol 3            the end of symbol 4 and present from
                                                                                             symbol 5, MISMATCH_COUNT 1, LATE_COUNT 1
``lone_flag_late``       2    150      as ``exempt_taken`` with four symbols, but port 5     port 5 absent from symbol 2 and present
                                       sends its symbol 2 90 ns after port 0's flag, 20 ns   from symbol 3, MISMATCH_COUNT 0,
                                       after port 1's                                        LATE_COUNT 1
``left_out_window``      2    100      seven symbols 270 ns apart but 500 ns between symbols port 6 absent from symbol 4 and present
                                       3 and 4, port 6 60 ns ahead of the others and reset   from symbol 5, MISMATCH_COUNT 0,
                                       for 100 ns between symbols 3 and 4                    LATE_COUNT 0
``leading_port_reset``   1    150      ten symbols 140 to 145 ns apart, port 6 35 to 65 ns   port 6 absent from symbols 3 and 4 and
                                       ahead of the others, port 6 reset for 105 ns from     present from symbol 5, each symbol made
                                       5 ns into its symbol 3                                of one symbol of every port in it,
                                                                                             MISMATCH_COUNT 0, LATE_COUNT 0
``stray_flag_lagging``   1    121      eight symbols 247.5 ns apart, port 4 95 ns after the  port 4 absent from RE 10 of symbol 3 to
                                       others, port 4 flags RE 10 of symbol 3                the end of symbol 4 and present from
                                                                                             symbol 5, each symbol made of one symbol
                                                                                             of every port in it, MISMATCH_COUNT 1,
                                                                                             LATE_COUNT 1
``reenable_lagging``     1    150      twelve symbols 220 ns apart, port 7 87.5 ns after the every port absent from symbols 5 to 7
                                       others, CTRL.enable written 0 during symbol 4 and 1   and present from symbol 8, each symbol
                                       50 ns after port 7's flag of symbol 6                 made of one symbol of every port in it,
                                                                                             MISMATCH_COUNT 0, LATE_COUNT 0
``core_reset_lagging``   1    150      six symbols 200 ns apart, port 1 60 ns after the      every port absent from symbol 0 and
                                       others, a core reset of 100 ns before symbol 0        present from symbol 1, each symbol made
                                                                                             of one symbol of every port in it,
                                                                                             MISMATCH_COUNT 0, LATE_COUNT 0
======================== ==== ======== ===================================================== ========================================

In the two ``stray_flag`` cases the mismatch leaves fewer than
``CARRIER.prbs`` x 6 = 12 vectors of port 3's symbol 3 to discard, and the
next start comes about 1 us later, long after ``LOCK.timeout``. Port 3 must
then be waited for at the start of symbol 4 like any other EXPECTED port.
In ``stray_flag`` its flag reaches its head before the flags of three other
ports, and in ``stray_flag_last`` after all of them.

In ``early_port`` port 6 discards its flag of symbol 4 as an ABSENT port,
and the flags of the other ports follow 75 to 95 ns later, within
``LOCK.timeout``. The start of symbol 4 must neither wait for port 6 nor
count it late. From symbol 5 on port 6 is waited for and its flag starts
the time-out for the other seven ports. The lead and the spread of the
other ports must together stay below ``LOCK.timeout``, as for a PRESENT
port, and the case keeps the lead at 75 to 95 ns, so that the model's
timing trials with drifting port clocks give one outcome. Leads above
about 100 ns do not.

In ``exempt_taken`` port 5 discards the lone flagged vector that it sends
after its reset, so it is exempt from the start of symbol 2. Its flag of
symbol 2 reaches its head after the flags of ports 0, 2, 3, 4, 6 and 7,
while the start waits for port 1. The start must take port 5 as well,
although it does not wait for it. Had its flag come before all the others,
it would have ended the exemption, and the start would take port 5
whichever way it treats exempt ports. The flag is therefore sent 35 ns
after port 0's and 35 ns before port 1's. In 1,000 timing trials of the
model with drifting port clocks, a flag sent anywhere from 25 to 50 ns
after port 0's gave the same outcome, with port 5 still exempt at the
start.

In ``exempt_bound`` port 2 discards its flag of symbol 1 as an ABSENT
port 75 ns before the other ports' flags arrive. Unlike in
``early_port``, the lead is longer than ``LOCK.timeout``, so the exemption
has ended by then. The start of symbol 1 must wait for port 2, which has
no flagged vector at its head, until the time-out, and count it late.
Port 2 then discards its flag of symbol 2 and joins at symbol 3. This is
the only case in which the end of the exemption after exactly
``LOCK.timeout`` cycles decides the outcome. An exemption that lasts 16
cycles longer still covers port 2 when the flags arrive, so the start
goes without waiting for it, and port 2 joins at symbol 2.

The lead must therefore stay between 64 and 80 cycles. In 1,000 timing
trials of the model with drifting port clocks, leads of 72.5 and 75 ns
gave LATE_COUNT 1 every time and a lead of 70 ns in 998 of them. The
trials spread the report latencies much wider than the RTL does. On the
bench, with the lead changed in steps of one rx cycle, the RTL counts
port 2 late from a lead of 67.5 ns on and the mutated copy described
below from 82.5 ns on. The case's lead of 75 ns lies three rx cycles
inside each bound.

Port 2 is the early port because the mutant of section 9.8 sits in port
2's copy of the comparison. Each port has its own exemption timer and
comparison, and the case checks only that of port 2. The same mutant in
another port's copy would survive it. A case that checks every port needs
two symbols per port, since a second early port in the same symbol delays
the start by the time-out and so hides a longer exemption.

In ``reset_short_gap`` the reset cuts port 2's flagged vector of symbol
3, and port 2 discards its flag of symbol 4 10 to 20 cycles after the
start of that symbol. The next start follows about 140 cycles later,
within ``LOCK.timeout`` of the discard. The exemption lasts only as long
as the discard lies from the last start, so the start of symbol 5 must
wait for port 2 and take it with its own symbol 5. Port 2 sends zero
samples in the last two REs of symbol 2, because with the longest report
latencies of the model's timing trials the reset can reach those vectors
before they are reported.

The bench compares the beats with the model, so a model that sums a
port's previous symbol would pass a lockstep that does the same. The case
generator therefore also checks the model's result. Where a case tags the
symbols that it sends, every symbol that the model starts must take RE k
from vector k of one and the same tagged symbol at every port in it, in
the nominal run and in each timing trial (``check_whole_symbols`` in
``model/make_cases.py``). The last eight cases of the table tag their
symbols. With the model of commit 6153004 the generator of
``reset_short_gap`` stops with ``started symbol 6 mixes front-end symbols
[5, 6]``.

In ``stray_flag_short_gap`` the mismatch comes about 160 cycles after the
start of symbol 3 and about 110 cycles before the start of symbol 4, so
port 3 is still exempt at that start, which leaves it out. Its flag of
symbol 4 follows 20 ns after the other ports' flags, while the symbol
runs, and port 3 must be counted late and discard the symbol rather than
hold its flag at the head of its FIFO. The lag of port 3 in symbol 4 is
kept at 20 ns because at 7.5 ns its flag reached its head before the
start in 444 of 1,000 timing trials of the model, and the start then took
it.

In ``lone_flag_late`` port 5 discards the lone flagged vector that it sends
after its reset 15 ns after port 0's flag of symbol 2, while the start
waits for port 1, so it is exempt at that start. Its own flag of symbol 2
comes 20 ns after port 1's, after the start, so port 5 must be counted
late, miss symbol 2 and take part from symbol 3, without an overflow.

In ``left_out_window`` port 6 discards its flag of symbol 4 as an ABSENT
port about 440 cycles after the start of symbol 3, so it is exempt for
``LOCK.timeout`` cycles. The other ports' flags follow about 60 cycles
later, and the start of symbol 4 leaves port 6 out. Port 6's flag of
symbol 5 reaches its head about 210 cycles after that start, while symbol
4 still runs, about 20 cycles before its last RE. This is more than
``LOCK.timeout`` cycles after the start, so port 6 must not be counted
late. Its flag waits at its head, and the start of symbol 5 takes it.
Port 6 is reset 50 ns after the other ports' symbol 3 ends, because its
vectors of that symbol wait in its FIFO until then. The longer gap
between symbols 3 and 4 leaves room for the reset before port 6's symbol 4.

In ``leading_port_reset`` port 6 sends every symbol 35 to 65 ns ahead of
the other ports, and its reset comes 5 ns into its symbol 3. Port 6's last
vectors of symbol 2 then still wait in its FIFO for the other ports, and
the reset clears them. The RE at which port 6 leaves symbol 2 depends on
the report latencies, so port 6 sends zero samples from RE 5 of that
symbol. Port 6 discards its flag of symbol 4 as an ABSENT port about 100
cycles after the start of symbol 3, so it is exempt for as long, and the
start of symbol 4 leaves it out about 45 cycles later. Port 6's flag of
symbol 5 reaches its head about 95 cycles after that start, while symbol 4
still runs and within ``LOCK.timeout``, but after half the 145 cycles
between the starts of symbols 3 and 4. That flag lies nearer to the start
of symbol 5, so port 6 must not be counted late. Its flag waits at its
head, and the start of symbol 5 takes it. In ``left_out_window`` half the
spacing of the two starts is about 250 cycles, so ``LOCK.timeout`` bounds
the time in which port 6 can be late there. In ``leading_port_reset`` half
the spacing bounds it.

In ``stray_flag_lagging`` port 4 follows the other ports by 95 ns, so each
start waits for it. Port 4 flags RE 10 of symbol 3, and the mismatch,
about 100 cycles after the start of symbol 3, keeps it exempt for as long.
The start of symbol 4 therefore goes without port 4, about 157 cycles
after that of symbol 3, early by port 4's lag. Port 4's flag of symbol 4
reaches its head about 90 cycles after that start. Half the last spacing
ends the late window at 78 cycles, before that flag, which then waits at
port 4's head until the time-out starts a symbol with port 4 alone. Half
the greater spacing, the 248 cycles between the starts of symbols 2 and 3,
is bounded by ``LOCK.timeout`` = 121 and covers the flag, so port 4 must
be counted late, discard symbol 4 and take part from symbol 5.

In ``reenable_lagging`` port 7 follows the other ports by 87.5 ns.
``CTRL.enable`` is cleared while symbol 4 runs and set again after port
7's flag of symbol 6, so every port discards its flag of symbol 7 as an
ABSENT port. The first of these discards takes the place of the last
start, and port 7's discard about 87 cycles later is exempt for as long.
That exemption ends before the other ports' flags of symbol 8 arrive, so
the start of symbol 8 must wait for port 7. Every port sends zero samples
from RE 2 of symbol 4, because the RE at which the cleared enable takes
effect depends on the register and report latencies. The enable is set
again 50 ns after port 7's flag of symbol 6. At 20 ns the flag was
reported after the write in 7 of 16 timing trials of the model, which
then discarded that flag as well and started a symbol with port 7 alone.
``CMD.clear_counts`` comes 50 ns before the write of 1, and nothing is
counted before it, so ``IRQ_STATUS`` still agrees with the counters.

``core_reset_lagging`` checks the same rule after a core reset, with port
1 60 ns behind the other ports and starts 200 ns apart. Every port
discards its flag of symbol 0 after the reset, port 1 about 60 cycles
after the first, so its exemption ends about 75 cycles before the other
ports' flags of symbol 1 arrive, and the start of symbol 1 must wait for
it. The ports send their lone flagged
vectors before the reset, so a core reset that left the count of cycles
standing also fails the case. A copy of the current model whose core
reset keeps the last start counts port 1 late for symbol 1.

The four cases from ``reset_short_gap`` to ``left_out_window`` each gave
one outcome in 1,000 timing trials of the model, and so did
``leading_port_reset``, in which port 6 left symbol 2 after 6 to 10 REs,
and each of the last three cases of the table.

Four tests in ``model/test_model.py`` hold the model to the situations of
the first four cases in shorter scenarios. They fail on the model of
commit 5933b6b. A fifth, ``test_early_port_beyond_lock_timeout_is_timed_out``,
does the same for ``exempt_bound`` with a lead of 72 cycles. It fails on a
copy of the model whose exemption lasts 80 cycles under a time-out of 64,
and the other tests pass on that copy. Three more tests cover
``reset_short_gap``, ``stray_flag_short_gap`` and ``lone_flag_late`` and
fail on the model of commit 6153004:
``test_exemption_ends_as_long_after_the_discard_as_the_last_start``,
``test_exempt_port_left_out_by_a_start_is_late_for_it`` and
``test_lone_flag_after_reset_then_flag_after_start_is_late``. The first
also fails on a copy of the current model whose exemption always lasts
``LOCK.timeout`` cycles, and the other two on a copy whose starts mark no
exempt port. A ninth,
``test_left_out_port_flag_beyond_lock_timeout_is_not_late``, covers
``left_out_window``. It fails on a copy of the current model that counts
a port left out by a start late whenever its flag reaches its head while
the symbol runs, and the other tests pass on that copy. A tenth,
``test_left_out_port_flag_beyond_half_the_start_spacing_is_not_late``,
covers ``leading_port_reset`` with starts 143 cycles apart and a lead of 46
cycles. It fails on the model of commit 0b5121d, which counts port 6 late
for symbols 4 to 8, and the other tests pass on that model. Three more
cover the last three cases of the table in shorter scenarios:
``test_lagging_port_left_out_after_a_stray_flag_is_late``,
``test_lagging_port_after_enable_returns_is_waited_for`` and
``test_lagging_port_after_a_core_reset_is_waited_for``. Each fails on the
model of commit fe3cedf, and the other tests pass on that model. The last
also fails on the copy of the current model whose core reset keeps the
last start.

On the RTL of commit 5933b6b, which ends the exemption after
``CARRIER.prbs`` x 6 discarded vectors and takes no exempt port at a start,
port 3 is still exempt at the start of symbol 4 in both ``stray_flag``
cases. That start goes without it, and its flag of symbol 4 waits at the
head of its FIFO while the symbol runs, until the FIFO overflows. Port 3
then misses symbols 4 and 5, and PORT_ERR 3 counts two overflows. In
``early_port`` the exemption of port 6 ends after 6 discarded vectors,
about 60 ns after its flag, and port 6 is timed out at the starts of
symbols 4, 5 and 6. In ``exempt_taken`` the start of symbol 2 leaves out
port 5, as described below. The run ends as follows. The bench prints only
the first 40 failures, which are beats of ``stray_flag``, and the four
counter lines are those of the four cases in turn. The first three cases
fail alone as well, the ``stray_flag`` cases with ``PORT_ERR 3 reads
0x00000002, expected 0x00000000`` and ``early_port`` with ``LATE_COUNT 3,
expected 0``.

.. code-block:: text

   BENCH FAIL at 23642.000 ns: beat 256 (symbol 4 PRB 0 stream 0): got user 1 dest 0 last 0 data d699ee0300040000, expected user 1 dest 0 last 0 data 1fe27c0300040000
   BENCH FAIL at 23642.000 ns: beat 257 (symbol 4 PRB 0 stream 0): got user 1 dest 0 last 0 data 3d3221233089a8b5, expected user 1 dest 0 last 0 data 4a08c305fc1bfeb7
   [26752.500 ns] DROP_COUNT 0, TAP_SKIP_COUNT 0, LATE_COUNT 0, MISMATCH_COUNT 1, IRQ_STATUS 0x0c
   [35444.500 ns] DROP_COUNT 0, TAP_SKIP_COUNT 0, LATE_COUNT 0, MISMATCH_COUNT 1, IRQ_STATUS 0x0c
   [44722.500 ns] DROP_COUNT 0, TAP_SKIP_COUNT 0, LATE_COUNT 3, MISMATCH_COUNT 0, IRQ_STATUS 0x02
   [49220.500 ns] DROP_COUNT 0, TAP_SKIP_COUNT 0, LATE_COUNT 0, MISMATCH_COUNT 0, IRQ_STATUS 0x08
   BENCH FAIL: 451 errors in test late_port

Every case before ``exempt_taken`` passes on the RTL of commit 7346271
with the start taking waiting ports only (``waiting`` in place of
``member`` in ``issue_start`` at a symbol start). In ``exempt_taken`` that
start of symbol 2 leaves port 5 in EXPECTED with its flag at the head of
its FIFO. The FIFO overflows, and port 5 misses symbols 2 and 3, so all 128
beats of those symbols differ. The last of the 129 failures, beyond the 40
that the bench prints, is ``PORT_ERR 5 reads 0x00000002, expected
0x00000000``. The run ends as follows.

.. code-block:: text

   BENCH FAIL at 46871.000 ns: beat 128 (symbol 2 PRB 0 stream 0): got user 1 dest 0 last 0 data 2cf2190600020000, expected user 1 dest 0 last 0 data f05be10200020000
   BENCH FAIL at 46871.000 ns: beat 129 (symbol 2 PRB 0 stream 0): got user 1 dest 0 last 0 data c4762dff8a9e8fa7, expected user 1 dest 0 last 0 data b1f1b74342d77c48
   [49098.500 ns] DROP_COUNT 0, TAP_SKIP_COUNT 0, LATE_COUNT 0, MISMATCH_COUNT 0, IRQ_STATUS 0x08
   BENCH FAIL: 129 errors in test late_port

The case ``exempt_bound`` was checked on a copy of the RTL of commit
f9d2186 in which ``defer_over`` in ``top_seq`` compares the exemption
timer of every port with ``lock_timeout | 12'd16``. This ends the
exemption after 80 cycles under a time-out of 64, as mutant 5 of section
9.8 does for port 2. Every case before ``exempt_bound`` passes on that
copy. In ``exempt_bound`` port 2 takes part in symbol 2, so the beats of
that symbol differ, and LATE_COUNT reads 0 against the expected 1. The run
ends as follows.

.. code-block:: text

   BENCH FAIL at 51406.000 ns: beat 128 (symbol 2 PRB 0 stream 0): got user 1 dest 0 last 0 data 941fe40000020000, expected user 1 dest 0 last 0 data 00ca700200020000
   BENCH FAIL at 51406.000 ns: beat 129 (symbol 2 PRB 0 stream 0): got user 1 dest 0 last 0 data 9062065b1c992cdf, expected user 1 dest 0 last 0 data 002d2b95b784ae7e
   [52834.500 ns] DROP_COUNT 0, TAP_SKIP_COUNT 0, LATE_COUNT 0, MISMATCH_COUNT 0, IRQ_STATUS 0x00
   BENCH FAIL: 61 errors in test late_port

The RTL of commit 6153004 keeps every exemption for ``LOCK.timeout`` cycles
after the discard and counts no port late for a start that left it out.
Every case before ``reset_short_gap`` passes on it. In ``reset_short_gap``
the start of symbol 5 leaves out port 2, and the start of symbol 6 takes
port 2's symbol 5 with the other ports' symbol 6. The beats of symbols 5 to
9 differ, port 2 then starts an eleventh symbol alone, and LATE_COUNT reads
7. In the other two cases the port that the start leaves out holds its flag
at its head until its FIFO overflows, and it misses two symbols. Port 3
misses symbols 4 and 5 of ``stray_flag_short_gap`` and port 5 symbols 2 and
3 of ``lone_flag_late``. Each port counts two overflows in its PORT_ERR,
and LATE_COUNT reads 0. Each of the three cases fails alone as well. The
run ends as follows, with beats of ``reset_short_gap`` among the first 40
failures and the three counter lines of the three cases.

.. code-block:: text

   BENCH FAIL at 54150.000 ns: beat 160 (symbol 5 PRB 0 stream 0): got user 1 dest 0 last 0 data b89c6c0400050000, expected user 1 dest 0 last 0 data a7e5bc0200050000
   BENCH FAIL at 54150.000 ns: beat 161 (symbol 5 PRB 0 stream 0): got user 1 dest 0 last 0 data 1e4937664ae6cb59, expected user 1 dest 0 last 0 data 27f7e0663ffa3ad2
   [55470.500 ns] DROP_COUNT 0, TAP_SKIP_COUNT 0, LATE_COUNT 7, MISMATCH_COUNT 0, IRQ_STATUS 0x02
   [58326.500 ns] DROP_COUNT 0, TAP_SKIP_COUNT 0, LATE_COUNT 0, MISMATCH_COUNT 1, IRQ_STATUS 0x0c
   [62026.500 ns] DROP_COUNT 0, TAP_SKIP_COUNT 0, LATE_COUNT 0, MISMATCH_COUNT 0, IRQ_STATUS 0x08
   BENCH FAIL: 294 errors in test late_port

The case ``left_out_window`` was checked on a copy of the current RTL in
which ``window_over`` in ``top_seq`` is tied to 0, so that a port left out
by a start is counted late whenever its flag reaches its head while the
symbol runs. Every case before ``left_out_window`` passes on that copy. In
``left_out_window`` port 6 is counted late when its flag of symbol 5
arrives, discards it and is left out of the start of symbol 5 in the same
way, so it misses symbols 4 to 6. The beats of symbols 5 and 6 differ, and
LATE_COUNT reads 2 against the expected 0. The run ends as follows.

.. code-block:: text

   BENCH FAIL at 64045.000 ns: beat 320 (symbol 5 PRB 0 stream 0): got user 1 dest 0 last 0 data ffe7fb0000050000, expected user 1 dest 0 last 0 data 03f1fa0000050000
   BENCH FAIL at 64045.000 ns: beat 321 (symbol 5 PRB 0 stream 0): got user 1 dest 0 last 0 data 0a09fbff005fefd7, expected user 1 dest 0 last 0 data 0804007e811fa018
   [64944.500 ns] DROP_COUNT 0, TAP_SKIP_COUNT 0, LATE_COUNT 2, MISMATCH_COUNT 0, IRQ_STATUS 0x02
   BENCH FAIL: 129 errors in test late_port

The RTL of commit 0b5121d counts a left-out port late for any flag within
``LOCK.timeout`` cycles of the start, however close the start before it.
Every case before ``leading_port_reset`` passes on it. In
``leading_port_reset`` port 6 is counted late when its flag of symbol 5
arrives, discards that symbol and is left out of the start of symbol 5 in
the same way, five times in all. The first 40 failures, which the bench
prints, are beats of symbols 5 and 6, and LATE_COUNT reads 5 against the
expected 0. The run ends as follows.

.. code-block:: text

   BENCH FAIL at 66314.000 ns: beat 160 (symbol 5 PRB 0 stream 0): got user 1 dest 0 last 0 data 36a16b0500050000, expected user 1 dest 0 last 0 data 8c9fd90300050000
   BENCH FAIL at 66314.000 ns: beat 161 (symbol 5 PRB 0 stream 0): got user 1 dest 0 last 0 data 8482b13094a93bca, expected user 1 dest 0 last 0 data 978fe8faaf61cd50
   [67388.500 ns] DROP_COUNT 0, TAP_SKIP_COUNT 0, LATE_COUNT 5, MISMATCH_COUNT 0, IRQ_STATUS 0x02
   BENCH FAIL: 156 errors in test late_port

The RTL of commit fe3cedf ends the late window at half the last start
spacing alone. After a core reset it exempts every port for
``LOCK.timeout`` cycles after its discard, and while ``CTRL.enable`` is 0
it keeps counting cycles from the last start, which has the same effect
once the enable returns. Every
case before ``stray_flag_lagging`` passes on it. In ``stray_flag_lagging``
port 4 is not counted late for symbol 4, its flag of symbol 4 waits at its
head, and the time-out then starts symbols 5 to 8 with port 4 alone and
counts the other seven ports late at each, so LATE_COUNT reads 28. In
``reenable_lagging`` the start of symbol 8 leaves port 7 out and counts it
late, and in ``core_reset_lagging`` the start of symbol 1 does the same
with port 1, so each reads LATE_COUNT 1 and the beats of that symbol
differ. Each of the three cases fails alone as well, with 106, 29 and 29
errors. The run ends as follows, with beats of ``stray_flag_lagging``
among the first 40 failures and the counter lines of the three cases.

.. code-block:: text

   BENCH FAIL at 69194.000 ns: beat 160 (symbol 5 PRB 0 stream 0): got user 1 dest 0 last 0 data 54ae8d0500050000, expected user 1 dest 0 last 0 data 8493b00300050000
   BENCH FAIL at 69194.000 ns: beat 161 (symbol 5 PRB 0 stream 0): got user 1 dest 0 last 0 data 29b6308972dce370, expected user 1 dest 0 last 0 data 1649e8737ae05097
   [70424.500 ns] DROP_COUNT 0, TAP_SKIP_COUNT 0, LATE_COUNT 28, MISMATCH_COUNT 1, IRQ_STATUS 0x06
   [74040.500 ns] DROP_COUNT 0, TAP_SKIP_COUNT 0, LATE_COUNT 1, MISMATCH_COUNT 0, IRQ_STATUS 0x02
   [76314.500 ns] DROP_COUNT 0, TAP_SKIP_COUNT 0, LATE_COUNT 1, MISMATCH_COUNT 0, IRQ_STATUS 0x02
   BENCH FAIL: 164 errors in test late_port

On the current RTL the run ``late_port`` passes with all thirteen cases
and ends at 76 us of simulated time. In ``signoff run
signoff/fhc_top.toml -j 3 --only bench`` on the shared machine, at a load
of about 15, it took 12.6 s, and the twelve runs 74 s together. These
times are not comparable with the figures measured at lower load above.

The rule has a limit that no case checks. The exemption pairs a discarded
flag with the nearer start, so a port whose flags lag the other ports'
flags by more than half the spacing of symbol starts is paired with the
wrong start. The interface excludes that input (Interface, section 2). The model was run on the stimulus of ``reset_short_gap`` with
eight symbols 200 to 250 cycles apart and port 2 lagging 125 to 140 cycles,
under ``CARRIER.prbs`` = 1 and ``LOCK.timeout`` = 150. In one such run port
2 discards its flag of symbol 4 124 cycles after the start of symbol 4 and
116 cycles before the start of symbol 5, so that start leaves it out. Its
flag of symbol 5 comes 24 cycles after that symbol has ended and is not
late. The starts of symbols 6 and 7 then take port 2's symbols 5 and 6 with
the other ports' symbols 6 and 7. Port 2 starts a ninth symbol alone with
its symbol 7, and the other seven ports are counted late (LATE_COUNT 7). Of
200 random draws of the spacings and lags in those ranges, 197 gave this
outcome and 3 gave whole symbols.

The cases have three further limits. Each case checks one port's copy of
the per-port logic, so a fault in another port's copy survives it. Only
``reset_short_gap`` needs the exemption to end before ``LOCK.timeout``
cycles have passed. A model whose exemption always lasts ``LOCK.timeout``
cycles changes the outcome of no other case. One whose exemption always
lasts as long as the discard lies from the last start changes only
``exempt_bound``, the one case that needs the exemption to end at exactly
``LOCK.timeout``. In ``stray_flag_lagging`` the flag of the left-out port
comes about 90 cycles after the start, between half the last spacing (78
cycles) and half the greater one (124). A model that counts such a port
late only within a quarter of the greater spacing stops the generator of
``stray_flag_lagging`` with ``started symbol 5 mixes front-end symbols [4,
5]`` and leaves ``leading_port_reset``, ``reenable_lagging`` and
``core_reset_lagging`` unchanged; the other cases were not run on it. With
a model that counts the port late within the whole greater spacing, the
generator of ``leading_port_reset`` stops with ``started symbol 6 mixes
front-end symbols [6, 7]``, the three newest cases come out unchanged, and
so did every older case under the same fault in the model of commit
d639e2c.

4.3 CARRIER written during a symbol
-----------------------------------

The sequencer takes ``CARRIER`` only between symbols, so a write during a
symbol applies from the next symbol start (Interface, section 3). The run
``regs`` ends its traffic with two bursts of tagged traffic with
``CARRIER.subband_prbs`` = 6. In the first, of 4 PRBs, the bench clears
``CTRL.enable`` in PRB 2 of symbol 1 and then writes ``CARRIER.prbs`` = 9,
which would take the running symbol into subband 1, whose weights it has
not loaded. ``STATUS`` bit 16 must still read 1 after the write and must
fall within 200 register reads, and the symbol must send exactly its 4
PRBs. In the second burst, of 9 PRBs, ``CARRIER.prbs`` = 4 is written in
PRB 3 of the last symbol with ``CTRL.enable`` set, and both symbols after
the one in which the ports join must arrive whole with every port present.
LATE_COUNT and MISMATCH_COUNT must stay 0.

On the RTL of commit b0aa4c3 symbol 1 of the first burst runs past its last
PRB and is still active 200 reads later, and no later symbol is sent. The run ends as
follows. With the first write moved between symbols, the second alone
fails on that RTL with 1 complete symbol of 9 PRBs, because the last
symbol then ends after PRB 3.

.. code-block:: text

   BENCH FAIL at 29983.000 ns: symbol 22 PRB 4 stream 0: PRB beyond the carrier
   BENCH FAIL at 30884.500 ns: symbol still active 200 reads after CARRIER.prbs was raised during it
   BENCH FAIL at 34619.500 ns: 0 complete symbols of 9 PRBs after the CARRIER writes, expected 2
   BENCH FAIL: 24 errors in test regs

4.4 Basis swap during a Jacobi pass
-----------------------------------

A swap takes effect only between two subbands of a Jacobi pass, so the 32
rows of each subband from one pass land in one pair (Specification,
sections 3.4 and 3.6). The case ``swap_pass``, written by
``tests/cases/swap_pass/make_case.py``, is played in the run ``cov`` after
its own case, without a reset. It carries two symbols of 40 PRBs in
subbands of 5, so that every symbol loads all eight subbands, and the
ports send zero samples, so that no record depends on the basis that a
symbol uses. Its setup clears the covariance, writes eight diagonal
entries of each subband, and writes a mark (weights of -2,048) into rows 0
and 31 of every subband in both pairs. A pass over all eight subbands with
no sweeps starts at rx cycle 200 of the case, ``CMD.swap`` follows 2,025 ns
later, and ``CTRL.enable`` is cleared after the last symbol. In
simulation of the RTL a subband of the pass takes 736 cycles, of which
372 lie between its first and its last row write, and the request arrives
at about row 16 of subband 2.

With no sweeps the pass writes the identity columns ranked by the copied
diagonal, weights of 0 and 2,047 only, which the model gives in
``pass.hex``. The bench reads rows 0 and 31 of each subband in both pairs
and takes the pair in which both match as the subband's own. A subband
that the swap splits keeps the mark of row 0 in one pair and of row 31 in
the other, so it matches in neither. The subbands in the pair that is
active after the swap must come first in pass order, each side of the
swap must hold at least one subband, and the other 30 rows of every
subband are compared in its own pair.

On the RTL of commit b0aa4c3 the swap took effect at the next subband-0
load, after row 15 of subband 2, and the run ends as follows.

.. code-block:: text

   BENCH FAIL at 43156.500 ns: subband 2: rows 0 and 31 of the pass found in no single pair
   BENCH FAIL: 1 errors in test cov

The check depends on the timing of the pass. If the pass changes by more
than about 180 cycles, the request leaves the row writes of subband 2 and
no longer provokes a split, while the check still passes on correct RTL.
The window reads of the check take 22 us of the run's simulated time.

5 Figures
=========

The runs print the figures below on lines of the form ``FIGURE name value``.

================== ======== ====================================================================
Figure             Run      Definition
================== ======== ====================================================================
re_cycles          workload core cycles per RE at the output, from the last beat of PRB 0 to the
                            last beat of the last PRB of a symbol, worst symbol
latency_cycles     workload core cycles from the falling edge carrying bit-time 7 of a PRB's
                            last RE at the last port to deliver it, to the acceptance of that
                            PRB's last beat, on the last PRB of each symbol, worst symbol
sweep_cycles       sweep    core cycles from the response to ``CMD.jacobi_start`` until
                            ``IRQ_STATUS.jacobi_done`` is read set, per sweep, copy, sort and
                            write-out included
load_start_ns      workload start of the traffic, for the power window
load_end_ns        workload last expected beat
idle_start_ns      idle     start of the idle period
idle_end_ns        idle     end of the idle period
================== ======== ====================================================================

6 Coverage
==========

Line and branch coverage are measured by the sign-off coverage check, at
the top over the twelve runs and at the partition over the run
``workload``. That is the only run of the partition's bench, which is the
top's testbench with ``u_port0`` as the instance. The figures below come
from ``signoff run signoff/fhc_top.toml --only coverage`` and ``signoff run
signoff/fhc_port.toml --only coverage`` on the sources of this revision.
The limit is 90% of each.

========== ======================= ======================= =========================
Level      Lines                   Branches                Runs
========== ======================= ======================= =========================
fhc_top    99.4% (1,972 of 1,983)  99.2% (853 of 860)      the twelve runs
fhc_port   98.8% (166 of 168)      97.8% (45 of 46)        ``workload``
========== ======================= ======================= =========================

Two exclusions stand in the top's sign-off configuration. They are listed
below with their reason.

============ ================================ ======================================================
Module       Point                            Reason
============ ================================ ======================================================
jacobi_angle ``default`` of both state cases  the state register is reset and takes only the seven
                                              listed codes
top_cov      ``default`` of the state case    the state register is reset and takes only the five
                                              listed codes
============ ================================ ======================================================

The branches that remain uncovered at the top are listed below. The
default arm of the pass sequence in ``top_jacobi`` is unreachable in the
same way as the excluded ones, but an exclusion by its text would also
take out the reachable default arm of the shared counter beside it, so it
is left in the count.

=============================================== ===========================================================
Branch                                          Why no run reaches it
=============================================== ===========================================================
top_cfg, counter at 0xFFFF                      it needs 65,535 events of one kind
top_cfg, core reset while a window access       the reset must fall within the few cycles in which an
waits for its unit                              access to a covariance bank waits
top_jacobi, pass sequence ``default``           unreachable, as above
top_jacobi, ``COPY_DIAGONAL`` without           unreachable: ``cov_rd_en`` equals ``copy_grant`` there,
``cov_rd_en``                                   and the grant holds until the copy ends
top_jacobi, ``PIVOT_HOLD``                      unreachable: the next angle ends 90 cycles after the apply
                                                starts, and the 62 or 63 pair reads of the apply end first
top_jacobi, weight below -2,048                 needs an eigenvector part below -16,392, which no case
                                                reaches
top_seq, lockstep timer at 4,095                needs a wait of 4,095 cycles with ``LOCK.timeout`` at 4,095
=============================================== ===========================================================

At the partition the branch of a frame bit on a falling edge outside
bit-time 1 (``port_rx``) is not reached by ``workload``. The run ``regs``
reaches it at the top.

7 Four-state check
==================

The script ``scripts/xcheck.py`` simulates the RTL in Icarus Verilog
(``iverilog -g2012``) with four-state values, once with the partition
alone (``tb/xcheck_port_tb.sv``) and once with the top
(``tb/xcheck_top_tb.sv``). Every reset is held for its minimum length of
100 ns with all clocks running and then released. The design is then held
idle for 400 core cycles. Control inputs are at their idle level, and the
data buses (lane data, AXI4-Lite address, data and strobes, weight beats,
scan inputs) are X, so that a control output which depends on them is
unknown as well. The control outputs below are checked on every falling
core edge of that period.

========== =========================================================================
Level      Control outputs
========== =========================================================================
fhc_port   ps_valid, tap_valid, tap_sel, st_new, st_sof, st_ovf, st_align, scan_out
fhc_top    cfg_phase, m_axis_tvalid, m_axis_tlast, m_axis_tdest, m_axis_tuser,
           s_axil_awready, s_axil_wready, s_axil_bvalid, s_axil_bresp,
           s_axil_arready, s_axil_rvalid, s_axil_rresp, irq, scan_out
========== =========================================================================

The kit cells that the RTL instantiates (the clock gate and the clock mux
gates) are taken from the kit's Verilog models into a run-time file under
``build/``, without their timing blocks, which Icarus rejects. The SRAMs
use the models in ``tb/models``. The script exits with status 1 when a
control output is X or Z. It exits with status 2, as a check that cannot
run, when Icarus is missing or rejects a source, when the simulation runs
past 100 s, or when it prints anything that the script does not read.

Both levels pass, the partition in under a second and the top in about two
seconds. Two faults that the check found in the top were fixed in the RTL.
``m_axis_tlast``, ``m_axis_tdest`` and ``m_axis_tuser`` came from registers
without a reset in ``top_bfp``, and now have one. The AXI4-Lite ready and
valid outputs and ``irq`` were unknown during a reset of both domains and
for three core cycles after it, because the clk_cfg divider has no defined
start and is held through such a reset, so the config side took its reset
only after the release. These outputs are now qualified by a reset
synchronizer on clk_cfg, whose asynchronous assert holds them low as soon
as the config reset is applied (Specification, section 5.3). Some
constructs of the RTL that Icarus 13.0 rejects (part-selects of a function
result, an enum from a conditional operator without a cast, a member of an
array of packed structures, array elements driven by a port) were rewritten
in equivalent forms.

The check is seen to fail on the partition with its tap sequencer's reset
removed (``tests/cases/xcheck_probe``):

.. code-block:: text

   scripts/xcheck.py --level port --patch tests/cases/xcheck_probe/port_tap_no_reset.patch

It reports ``tap_sel`` and ``tap_valid`` as X from the first cycle after
reset and exits with status 1.

8 Limits
========

The following are not checked by the testbench: a write of 1 to an
IRQ_STATUS bit in the cycle its event occurs, ``CMD.clear_counts`` in the
cycle a counter counts, the shadow rows of the first pass in ``cov``, which
the second pass overwrites, the off-diagonal words of the working matrix
after a pass, the eigenvectors of the second pass of ``sweep``, the cycle
count of a pass beyond the 50,000-cycle limit per sweep, scan shift, and
the timing of ``irq`` within one clk_cfg cycle of the write that enables
it. Review items R8 and R9 are covered by the physical sign-off, not by
simulation.

The saturating block of the case ``sweep_sparse`` (antennas 0 and 12, with
a_12,12 = -30,000) is not positive semi-definite, so it lies outside the
legal covariance of Specification, section 3.3. It is the only input that
reaches the 16-bit saturation of a new diagonal entry (section 3.5.3, step
6) with the trace below 16,384, and it is kept apart from the other
antennas, whose matrix is legal.

9 Mutants
=========

The sign-off mutants check draws 30 mutants over the whole RTL and 20 in
control logic, and runs the twelve runs on each. On the sources before the
additions of this section, ``signoff run signoff/fhc_top.toml -j 3 --only
coverage,mutants`` passed with the six survivors below. Two of them now
fail a run. The other four change no output under any legal input, which
the paragraphs after the table show.

======= =================================================== ==========================================
Mutant  Change                                              Outcome
======= =================================================== ==========================================
1       ``top_jacobi``: next value of ``after_skip``        caught by the case ``sweep_skip`` in the
        inverted in the pivot sequence                      run ``sweep``
5       ``jacobi_angle``: clamp of the smaller new          equivalent
        diagonal value to 32,767 gives 32,751 in ``new_qq``
6       ``cell_reset_sync``: first stage of the rx reset    equivalent
        synchronizer of port 1's FIFO stuck at 1
12      ``top_seq``: ``drain`` never counts down            caught by the RB buffer round trip at the
                                                            end of the run ``regs``
91      ``top_jacobi``: read enable of working bank 0       power only
        held high
106     ``top_jacobi``: q skew register loaded in every     equivalent
        cycle
======= =================================================== ==========================================

The failures below come from the bench built on the mutated netlist of the
sign-off check, with the mutant selected by ``+signoff_mutant=N``.

9.1 Pivot read after a skipped rotation
---------------------------------------

After a skipped rotation the next pivot must be read only when every
working-matrix write in flight has ended (Specification, section 6.2). With
mutant 1 the flag that selects this wait is wrong in every other cycle, so
the pivot after a skip is read as soon as the 40-cycle wait of the last
apply has passed. No case had a skip between two applied rotations in which
the second pivot's entry is written late in the first apply.

The case ``sweep_skip`` runs one sweep of subband 3 and is played in the
run ``sweep`` after ``sweep_sparse``, without a reset. Antennas 28, 29 and
31 form a block in which rotation (28, 31) is applied, (29, 30) is skipped
and (29, 31) then reads a_29,31. The apply of (28, 31) reads that entry as
its 29th pair and writes it 41 cycles later, about 20 cycles after the
mutant's pivot read. The generator ``tests/cases/sweep_skip/make_case.py``
builds the case from the reference model and asserts that a pivot read of
the old a_29,31 gives other eigenvalues. Antennas 3 and 14 form a second
block with a_14,14 = 32,000 and a_3,3 = -30,000, so that the new a_14,14
saturates at 32,767 and the new a_3,3 at -32,768. These are the clamps of
the q and p sides that ``sweep_sparse`` does not reach. Like the
saturating block of ``sweep_sparse``, this block is not positive
semi-definite.

On mutant 1 the run ends as follows. The eigenvalue a_29,29 reads 414,
the value that the generator's stale-read model gives, against 581.

.. code-block:: text

   BENCH FAIL at 93576.500 ns: shadow row 124 macro 0: got e8fad4e48193000574000000, expected e36b61dce235000574000000
   BENCH FAIL at 96076.500 ns: working bank 2 word 119: got 0000019effffffff, expected 0000024500000000 (mask ffffffff00000000)
   BENCH FAIL: 5 errors in test sweep

9.2 RB buffer window after traffic
----------------------------------

The RB buffer is open to the memory window when ``CTRL.enable`` = 0 and no
record is pending (Interface, section 2.1). Mutant 12 stops the counter
that keeps the output pipeline marked active for 48 cycles after the last
RE of a symbol, so after the first symbol the window refuses the RB
buffer for good. The run ``regs`` reached the RB buffer only before its
traffic. It now ends, after its last traffic has drained and
``CTRL.enable`` is clear, by writing two words of the RB buffer and reading
them back, and neither access may be refused. On mutant 12 the run ends
as follows.

.. code-block:: text

   BENCH FAIL at 28844.500 ns: window write to the RB buffer refused after traffic with CTRL.enable clear
   BENCH FAIL at 28916.500 ns: RB buffer word 37 reads 0000000000000000 after traffic, expected 15025a3cea07c3a5
   BENCH FAIL: 4 errors in test regs

9.3 Equivalent mutants
----------------------

Mutant 5 changes the clamp of ``sat16(lower)``, which ``new_qq`` takes when
e < 0. The smaller new value is lo = (4 (a + b) - rho + 4) >>> 3
(Specification, section 3.5.3, step 6). Because a and b are 16-bit parts
and rho, the output of a vectoring CORDIC started from a non-negative x,
is never negative, lo is at most (4 x 65,534 + 4) >>> 3 = 32,767. The
upper clamp of lo is therefore never taken. The lower clamp of lo and
both clamps of the larger value are reached by ``sweep_sparse`` and
``sweep_skip``.

Mutant 6 holds the first stage of one of the two rx-clock synchronizers
behind the rx-side reset of port 1's FIFO. That synchronizer follows
``fe1_rst_n`` alone. The other follows the core side's ready flag, which
``fe1_rst_n`` clears through a synchronizer on the core clock and which
rises again at least two core cycles after the reset pin rises. The rx
side leaves reset when both synchronizers have released, and the second
releases on the second rx edge after the ready flag rises, which is never
earlier than the second rx edge after the reset pin rises. The first
synchronizer therefore decides only the assertion, which its second
stage still takes asynchronously, and the release is unchanged whether
that synchronizer has two stages or one. A reset of the minimum 100 ns
spans many core cycles, so the ready flag always falls while the pin is
low.

Mutant 91 holds the read enable of working bank 0 high, so the bank reads
in every cycle at whatever address its read mux selects. Every user of a
Jacobi bank's read data takes it in the cycle after its own read: the
pivot reads, the element pairs, the q skew register, the sort, and the
memory window, which takes the word three cycles after its command. A
read in any other cycle changes the read data only where nothing samples
it, and it writes nothing. The mutant costs power and changes no output.

Mutant 106 loads the skew register of the q element in every cycle
instead of in the cycles that follow a q read. With p = q mod 4 the pair
sequence issues a p read only in a cycle that follows a q read, so the
pair that uses the register is formed in the cycle right after a load
that both designs make with the same data. The extra loads are overwritten
before any pair reads them.

Mutant 12 of the draw on the RTL of commit ea0ce03 takes the core reset
out of the clear of ``deferred`` in ``top_seq``. The register is then
cleared in the second cycle of a core reset instead of the first. The
reset clears ``enable`` in its first cycle, and from the second cycle
every port is killed, since ``kill`` holds ``!enable``, which clears
``deferred``. Every register that reads ``deferred`` is held in reset
through those cycles, and a core reset lasts at least 100 ns, about 100
core cycles after its synchronizer, so every state at the release is the
same. The mutant changes no output.

Mutant 5 of the draw on the RTL of commit d639e2c inverts bit 10 of the
reset value of ``half_gap`` in ``top_seq``, the half spacing of the last
two symbol starts. That value is never read. Only a port that a start
left out can be late through the window that ``half_gap`` bounds, and
the start that marks it also loads ``half_gap``. Before the first start
after a reset no port is marked, and ``left_out``, which is reset, stays
clear whatever the window reads. The mutant changes no output.

9.4 Cost and result
-------------------

The case ``sweep_skip`` adds 8.3 us of simulated time to the run
``sweep`` (from 88 to 96 us), and the round trip adds under 1 us to
``regs``. All twelve runs pass on the unmutated RTL of commit 2537f80 with unchanged figures
(``signoff run signoff/fhc_top.toml -j 3 --only lock,design,bench``:
bench_re_cycles 10.01, bench_latency_cycles 57.1, bench_sweep_cycles
45,382). They took 35 s of simulation together on the shared machine, of
which ``sweep`` took 10.3 s. The bench check of the partition's
configuration (``signoff run signoff/fhc_port.toml -j 3 --only
lock,design,bench``) passes with the same figures.

After these additions, ``signoff run signoff/fhc_top.toml -j 3 --only
mutants`` caught 28 of the 30 mutants of the first draw and 19 of the 20
of the control draw, against the limits of 26 and 14. Mutants 1 and 12
were caught by ``sweep`` and ``regs``. Mutants 5, 6 and 91 survived, as
argued above. Mutant 106 was set aside by the check as a change of reads
that no output uses, and the control mutant drawn in its place (110) hung
the run ``cov``.

9.5 Partition
-------------

The partition's sign-off configuration runs only the run ``workload`` of
this testbench, with every copy of ``fhc_port`` carrying the mutant. Its
first full sign-off run (``signoff run signoff/fhc_port.toml -j 3``) passed
the bars with 4 survivors of the 30 mutants of the first draw and 6 of the
20 of the control draw, which are listed below. Six of them now fail the
run ``workload``. The other four change no output under the inputs that
the top can give the partition, which section 9.7 shows.

======= =================================================== ==========================================
Mutant  Change                                              Outcome
======= =================================================== ==========================================
5       ``cell_reset_sync``: first stage of the FIFO's      equivalent
        rx-reset synchronizer stuck at 1
7       ``port_tap``: ``sending`` stuck at 1 in ``busy``    power only
11      ``port_fifo``: the core side's ready flag no        caught by the case ``reset_flag``
        longer resets the rx side
15      ``port_fifo``: bit 0 of the Gray-coded alignment    caught by the case ``overflow_flag``
        count stuck at 0
90      ``port_fifo``: ``full`` stuck at 0                  caught by the case ``overflow_flag``
95      ``port_tap``: bit 1 of the next antenna stuck at    caught by the covariance words of the
        1, so the words are antennas 0 and 3                case ``workload_taps``
101     ``port_fifo``: a vector that finds the FIFO full    caught by the case ``overflow_flag``
        is stored
102     ``port_tap``: ``tap_valid`` stuck at 1 in ``busy``  power only
105     ``port_weights``: the core reset no longer clocks   equivalent
        shadow beat 6
106     ``port_tap``: bit 1 of the antenna count stuck at   caught by the covariance words of the
        0, so the tap never ends                            case ``workload_taps``
======= =================================================== ==========================================

9.6 Additions to the run workload
---------------------------------

Because the partition has no other run, the new checks follow the
workload's own traffic in the same run, after its figures are printed, so
the figures and the power window of ``workload`` are unchanged. They add
6 us of simulated time to the run (from 24 to 30 us). The three cases are
written from the reference model by ``tests/cases/overflow_flag/make_case.py``.

The tap words reach no output except through the covariance
(Specification, section 3.2). The run first reads back, with
``CTRL.cov_enable`` cleared, 21 words of the three subbands that the
workload taps, and compares them with the model. The case
``workload_taps`` lists, for each such subband and each port, the word
with an entry of antenna 4p + 1 or 4p + 2 that changes the most when the
taps lose those two antennas, and the generator checks that every listed
word changes. Mutant 95 sends only the words of antennas 0 and 3, and
mutant 106 sends antennas 0 and 1 without end. On mutant 95 the run fails
as follows.

.. code-block:: text

   BENCH FAIL at 23888.500 ns: covariance word 0 after the workload: got 0000000000000001, expected ffffffff00000001
   BENCH FAIL at 23926.500 ns: covariance word 18 after the workload: got 0000000000000000, expected 00000000ffff0000
   BENCH FAIL: 21 errors in test workload

The run then clears ``CTRL.enable``, the counters and ``IRQ_STATUS``, and
plays two cases on the workload's basis without a reset. A sym_strobe
pulse at their start makes their first symbol number 0. In
``overflow_flag`` port 2 stops after RE 7 of symbol 1 under a
``LOCK.timeout`` of 400, so the other FIFOs fill with REs 8 to 23, and the
vector that finds each of them full is the symbol start of symbol 2. A
vector lost to a full FIFO must be discarded and counted (Specification,
section 2.2), so each of these ports never sees that flag, discards symbol
3 and joins at symbol 4. Vectors 1 to 23 of symbol 2 follow 20 rx cycles
after the flag, so exactly one vector is lost per port. The beats are
compared in order with the model, and ``PORT_ERR`` must read one overflow
on every port but port 2. Mutant 101 stores the lost flag, so its ports
join at symbol 3. Mutant 90 counts nothing and writes every vector over
the unread ones, so REs 8 to 11 of symbol 1 already differ. One frame bit on a falling edge in the idle time before symbol 0
must count exactly one alignment error per port, which mutant 15 reports
as none, because a count of 1 and of 0 have the same Gray code with bit 0
held low. The earlier checks of alignment errors used four errors, whose
count reads correctly under that mutant. The runs on mutants 101 and 15
end as follows.

.. code-block:: text

   BENCH FAIL at 26267.000 ns: beat 128 (symbol 2 PRB 0 stream 0): got user 1 dest 0 last 0 data ac22280300020000, expected user 1 dest 0 last 0 data e367780700020000
   BENCH FAIL: 81 errors in test workload

   BENCH FAIL at 27152.500 ns: PORT_ERR 0 reads 0x00000001, expected 0x00010001
   BENCH FAIL: 8 errors in test workload

In ``reset_flag`` a core reset alone of 250 core cycles starts at RE 18 of
symbol 1 and ends about 50 rx cycles after the symbol-start vectors of
symbol 2. No port may accept a vector while either side of its FIFO is in
reset (Specification, section 5.3), so every port discards symbol 2,
discards the flag of symbol 3 and joins at symbol 4, which is numbered 0.
The records are compared by key, because the reset cuts symbol 1. Mutant
11 keeps the write side running through the core reset, and its FIFO
reports the flag of symbol 2 after the reset. The run ends as follows.

.. code-block:: text

   BENCH FAIL at 28701.000 ns: record symbol 0 PRB 0 stream 0 beat 0: got user 1 dest 0 last 0 data b3c25a0500000000, expected user 3 dest 0 last 0 data fe01000700000000
   BENCH FAIL: 88 errors in test workload

These failures come from the bench built on the mutated netlist of the
partition's sign-off check, with the mutant selected by
``+signoff_mutant=N``.

9.7 Equivalent and power-only mutants
-------------------------------------

Mutant 5 is mutant 6 of the top's draw (section 9.3) in all eight copies.
The argument there holds for every port. The rx side leaves reset only
when the synchronizer of the core side's ready flag releases, which is
never earlier than the second rx edge after the reset pin rises, so a
one-stage release of the rx-reset synchronizer changes nothing. It would
matter only for a port reset shorter than one core cycle, below the
minimum of 100 ns.

Mutants 7 and 102 hold ``busy`` of the tap high, so the enable register of
the partition's root clock gate is always set and the gated core clock
never stops. Every register behind the gate then takes a clock in cycles
in which the gate would be closed. In those cycles no start or weight
beat arrives, the valid bits of the projection and the tap are low, and
the registers that drive outputs load the values that they already hold
(zero for ``ps_i``, ``ps_q``, ``tap_sel`` and ``tap_word``). The multiplier
and weight operand registers change, but they are overwritten in the
cycle that a start opens the gate, before a valid bit reaches them. The
only other such cycle is the first cycle of a core reset, which clears a
cycle early what the rest of the reset clears anyway. The change costs
power with the ports idle and is visible only to the idle-ratio
measurement (Specification, section 9.4), not to a simulation at the
ports.

Mutant 105 keeps shadow beat 6 (antenna 1, streams 4 and 5) through a core
reset, and the reset copies it into the active set. The specification
makes the weights zero until the first load, but the top never uses them
before it. A port takes part only from a symbol start, a symbol start
waits until the weights of subband 0 are loaded, a load writes all 16
beats of every partition, and the first RE of every subband carries
``bc_swap``, which copies the whole shadow set into the active one. The
stale beat is therefore overwritten twice before any projection reads it.

9.8 Cost and result
-------------------

All twelve runs pass on the unmutated RTL with unchanged figures
(``signoff run signoff/fhc_top.toml -j 3 --only lock,design,bench``:
bench_re_cycles 10.01, bench_latency_cycles 57.1, bench_sweep_cycles
45,388), and so does the bench check of the partition's configuration
with the same figures. The runs simulate 337 us together, against 331 us
before. On the shared machine, at a load of about 18, their wall times
added up to 39.9 s, of which ``workload`` took 4.4 s and ``sweep`` 11.3 s.

The three patches below reproduce mutants 101, 11 and 95 in the RTL. Each
was applied to a copy of the RTL, and the run ``workload`` on that copy
failed with the lines of section 9.6.

======================================================== ================================================
Patch                                                    Mutant
======================================================== ================================================
``tests/cases/overflow_flag/fifo_store_when_full.patch`` 101, a vector that finds the FIFO full is stored
``tests/cases/reset_flag/fifo_rx_side_kept.patch``       11, the core reset leaves the rx side running
``tests/cases/workload_taps/tap_antennas_0_3.patch``     95, the tap sends antennas 0 and 3 only
======================================================== ================================================

After these additions, ``signoff run signoff/fhc_port.toml -j 3 --only
mutants`` caught 28 of the 30 mutants of the first draw and 18 of the 20
of the control draw, against the limits of 26 and 14. The survivors were
mutants 5, 7, 102 and 105, as argued in section 9.7.
``signoff run signoff/fhc_top.toml -j 3 --only mutants`` on the same
sources caught 28 of 30 and 18 of 20. Its survivors were mutants 5, 6, 91
and 106, which section 9.3 argues.

On the RTL of commit 4689d68 with the bench of commit ac46a75,
``signoff run signoff/fhc_top.toml -j 4 --only
lock,design,bench,coverage,mutants`` passed: 23 of 23 bench items,
coverage 5 of 5, and 28 of 30 and 19 of 20 mutants caught. The survivors
were mutants 5, 6 and 91, as argued in section 9.3. The control draw set
mutant 105 aside by rule and drew another in its place. The bench figures
were bench_re_cycles 10.01, bench_latency_cycles 56.8 and
bench_sweep_cycles 45,390.

The RTL of commit f9d2186 changed the end of the exemption and added one
mutant site, which moves the first draw by one. The mutants that section
9.3 argues as 5 and 6 are therefore drawn as 6 and 7, while 91 and 106 of
the control draw keep their numbers. With the bench of commit 6d171a2,
``signoff run signoff/fhc_top.toml -j 4 --only
lock,design,bench,coverage,mutants`` passed, but a new mutant 5 survived.
It holds bit 4 of ``LOCK.timeout`` at 1 in the comparison that ends port
2's exemption (``defer_over`` in ``top_seq``), so the exemption lasts 80
cycles under a time-out of 64. No case checked the end of the exemption at
exactly ``LOCK.timeout``, and the case ``exempt_bound`` of section 4.2 was
added for it. The same run on the same RTL, with that case added, gave the
results below.

=================== ============ ========== ============ ============ ===================
Bench               Bench items  Coverage   First draw   Control draw Survivors
=================== ============ ========== ============ ============ ===================
commit 6d171a2      23 of 23     5 of 5     27 of 30     18 of 20     5, 6, 7, 91, 106
with exempt_bound   23 of 23     5 of 5     28 of 30     18 of 20     6, 7, 91, 106
=================== ============ ========== ============ ============ ===================

Mutant 5 now fails the run ``late_port`` with the lines of section 4.2,
and the four survivors are those of section 9.3. The bench figures were
unchanged (bench_re_cycles 10.01, bench_latency_cycles 56.8,
bench_sweep_cycles 45,390). The twelve runs took 47 s together on the
shared machine, against 46 s before, and the check notes that runs
over 40 s slow the gate and mutant checks.

The RTL of commit ea0ce03 adds mutant sites in ``top_seq``, so the draws
change again. With the bench of commit 42dec93, ``signoff run
signoff/fhc_top.toml -j 4 --only lock,design,bench,coverage,mutants``
passed: 23 of 23 bench items, coverage 5 of 5 (lines 99.5%, branches
99.1%), and 27 of 30 and 18 of 20 mutants caught. The survivors were
mutants 5, 6 and 12 of the first draw and 91 and 107 of the control draw.
Mutants 5, 6 and 91 are those of section 9.3, mutant 107 is the one that
section 9.3 argues as 106, and mutant 12 is argued there too. The bench
figures were unchanged (bench_re_cycles 10.01, bench_latency_cycles 56.8,
bench_sweep_cycles 45,390), and the twelve runs took 42 s together.

The RTL of commit d639e2c adds the half-spacing bound of the late window
in ``top_seq`` (section 4.2), and the draws change again. With the bench
of the same commit, ``signoff run signoff/fhc_top.toml -j 3 --only
lock,design,bench,coverage,mutants`` passed: 23 of 23 bench items,
coverage 5 of 5, and 27 of 30 and 18 of 20 mutants caught. The survivors
were mutants 5, 6 and 7 of the first draw and 91 and 107 of the control
draw. Mutant 5 is the reset value of ``half_gap`` that section 9.3
argues, mutants 6 and 7 are those that section 9.3 argues as 5 and 6, and
91 and 107 are those of section 9.3 (107 as 106). The bench figures were
unchanged (bench_re_cycles 10.01, bench_latency_cycles 56.8,
bench_sweep_cycles 45,390).

The RTL of commit 0dc31c0 changes the exemption after a reset or after
``CTRL.enable`` returns to 1, and the late window (section 4.2). With the
bench of the same commit, ``signoff run signoff/fhc_top.toml -j 3 --only
lock,design,bench,coverage,mutants`` passed: 23 of 23 bench items,
coverage 5 of 5, and 28 of 30 and 18 of 20 mutants caught. The survivors
were mutants 6 and 7 of the first draw, which section 9.3 argues as 5 and
6, and 91 and 107 of the control draw, which section 9.3 argues as 91 and
106. The bench figures were unchanged, and the twelve runs took 65 s
together on the machine shared with the layout flow.

With the nine cases of section 4.2 the run ``late_port`` simulates 65 us,
against 53 us, and the twelve runs simulate about 435 us together. On this
bench build, made with Verilator at -O1 outside the sign-off command and
run one at a time on the shared machine, the twelve runs took 29.4 s
together, of which ``late_port`` took 4.5 s. These times do not compare
directly with those that the sign-off command measured above.

10 Config unit against its netlist
==================================

The script ``scripts/cfg_compare.py`` compares the config unit
``top_cfg`` with a gate netlist of itself, cycle by cycle, in one
four-state simulation in Icarus Verilog (``iverilog -g2012``). The unit
holds the whole AXI4-Lite side, the clk_cfg divider and the core side of
the memory window, so it is simulated alone. Yosys reads it with
``read_slang`` and maps it as the flow maps the top, with clock gates,
to the RVT cells of the kit's typical Liberty files and without scan
flops. The cells are simulated on zero-delay models that
``scripts/cell_models.py`` writes from the Liberty functions. The RTL is
simulated as written, and its two clock mux cells use the same models.

In a zero-delay simulation clk_cfg rises a few events after the core edge
that makes it. Whether a clk_cfg register then sees the old or the new
value of a core register depends on the order in which the simulator
runs its events. In the chip the clk_cfg tree is balanced to the core
tree, and the hold check makes such a register take the value from
before the edge (Specification, section 5.1). The netlist is therefore
given a fixed order. Every flop model changes its output 10 ps after its
clock edge, except the divider flop that drives the clk_cfg mux, which
keeps a zero-delay model, and every input reaches the netlist 10 ps after
it reaches the RTL. Each register of the netlist, on either clock, then
takes its inputs as they stood before the edge. The zero-delay RTL takes
a core register's new value at a clk_cfg edge, so the two differ wherever
a clk_cfg register reads a core-side value that changes on a core edge
where clk_cfg rises.

The testbench ``tb/cfg_compare_tb.sv`` holds both instances and drives
them with the same stimulus. The AXI4-Lite master changes its outputs on
the core edge where clk_cfg falls and follows the RTL's handshakes. A
stub answers each window request after one to six core cycles with an
acknowledgement, the refusal and read data in one cycle. Both resets are
held for 100 ns and released, and the sequence then runs the following:

- register writes, some with the data or the response late, and reads of
  the registers written
- window writes and reads of basis pair 0, macro A (``MEM_SEL`` = 17,
  Interface, section 2.1), answered after one to four core cycles, and
  one write and one read refused by the unit
- reads of ``MEM_RDATA`` and ``MEM_CMD`` while a window read runs, and a
  write to memory number 23, which is refused at once
- reads of ``STATUS``, ``LATE_COUNT`` and ``DROP_COUNT`` while the status
  inputs change on every core edge and late and drop events arrive on
  every edge where clk_cfg rises, with a ``CMD.clear_counts`` among them
- single events on chosen edges of either kind during reads of
  ``LATE_COUNT`` and ``PORT_ERR`` 0
- jacobi_done, late, mismatch and drop events with ``IRQ_ENABLE`` set,
  and writes to ``IRQ_STATUS``

The outputs below are compared on every falling core edge from the
release of the resets to the end of the sequence, 1,132 core cycles.

============= ===================================================================
Group         Outputs
============= ===================================================================
AXI4-Lite     s_axil_awready, s_axil_wready, s_axil_bvalid, s_axil_bresp,
              s_axil_arready, s_axil_rvalid, s_axil_rresp, and s_axil_rdata
              while either instance has s_axil_rvalid set
Control       irq, cfg_phase
Window        window_cov_request, window_basis_request, window_rb_request,
              jacobi_window_enable, window_write, window_select, window_address
============= ===================================================================

The window outputs are compared once the config side is out of reset.
Before its first clk_cfg edge their registers are unknown, and the RTL's
if statements read such a value as false, so its ``window_select`` shows
0 where the netlist's is X. They are compared at all because the stub
answers the RTL's requests, and the netlist must make the same ones for
that stimulus to be fair.

The testbench also reports, from the RTL's own signals, which races the
sequence reached. A window write and a window read must each complete
with ``memory_done`` rising on a core edge where clk_cfg rises and on one
where it falls, ``STATUS``, ``LATE_COUNT`` and ``MEM_RDATA`` must each
change on the clk_cfg edge at which a read of them loads
``s_axil_rdata``, and ``IRQ_STATUS`` under ``IRQ_ENABLE`` must change on a
core edge where clk_cfg rises. All eight are reached.

The script exits with status 1 when any compared output differs, and
prints the first differences with their times. It exits with status 2,
as a check that cannot run, when Yosys or Icarus is missing or fails,
when Yosys has no ``read_slang``, when the divider flop is not found in
the netlist, when synthesis runs past 300 s or the simulation past
120 s, when the simulation prints a line that the script does not read,
when no cycle was compared, when an access gets no response, or when one
of the eight races was not reached.

The RTL passes with no difference. The check is seen to fail on
a copy of the RTL whose clk_cfg registers read ``memory_done``,
``irq_status`` and ``read_value`` directly rather than through the
registers held on edges where clk_cfg falls, which is the unit as it was
before that change (``tests/cases/cfg_compare_probe``):

.. code-block:: text

   scripts/cfg_compare.py --patch tests/cases/cfg_compare_probe/held_values_removed.patch

The first window write completes with ``memory_done`` rising at
385.5 ns, a core edge where clk_cfg rises. The RTL raises
``s_axil_bvalid`` on that edge and the netlist on the next clk_cfg rising
edge, 2 ns later, and the ready outputs differ from there on. The script
exits with status 1.

.. code-block:: text

   CFG_COMPARE DIFF at 386.000 ns: s_axil_bvalid rtl 00000001 netlist 00000000
   CFG_COMPARE DIFF at 387.000 ns: s_axil_bvalid rtl 00000001 netlist 00000000
   CFG_COMPARE DIFF at 388.000 ns: s_axil_awready rtl 00000001 netlist 00000000
   CFG_COMPARE DIFF at 388.000 ns: s_axil_wready rtl 00000001 netlist 00000000
   CFG_COMPARE DIFF at 388.000 ns: s_axil_bvalid rtl 00000000 netlist 00000001
   cfg_compare: FAIL: RTL and netlist differ in 619 core cycles

Because the master follows the RTL, the two instances stay apart after
the first difference. Each of the three held values was therefore also
taken out alone in a copy of the RTL, and each copy failed: the window
completion at 386 ns (``s_axil_bvalid``), ``IRQ_STATUS`` at 1,148 ns
(``irq``), and the read data at 810 ns for ``MEM_RDATA`` and at 990 ns
for ``STATUS`` (``s_axil_rdata``). These three copies are not kept as
probes.

``make cfg-compare`` runs the check and then the probe, which must end
with status 1. Together they took 16 to 20 s on the shared machine, of
which synthesis took about 7 s and the simulation about 1 s in each run. The
fixed order stands for balanced clock trees that meet hold. A clk_cfg
tree skewed past the hold margin is not represented, since the models
carry no timing, and is left to the hold checks of the sign-off.
