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
basis, one line per rx cycle for each port, timed events and the expected
beats, counters and memory contents. The bench loads the basis through the
memory window into pair 0 (only the rows of the subbands that the carrier
uses), performs the register writes, then plays the ports and the events
from rx cycle 0.

A case that runs the Jacobi engine also gives the working-matrix and
eigenvector banks after the pass (memories 9 to 16). The bench reads the
words that hold the diagonal of the working matrix, which are the
eigenvalues, and where the run asks for it every word of the eigenvector
banks, and compares them with the model bit for bit. A setup write of
``CMD.cov_clear`` is followed by polling ``STATUS`` bit 18 until the clear
has ended.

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
in section 6.

============== ======================================================== ===================================================== ===========
Run            Stimulus                                                 Checks                                                Review
============== ======================================================== ===================================================== ===========
workload       case: all ports at the burst rate, two symbols of 16     every beat in order; FIGURE re_cycles, latency_cycles R1, R2,
               PRBs, port 0 last in symbol 0 and port 7 last in         with port 0 and with port 7 as the last port          R3, S1
               symbol 1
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
               within it; a symbol strobe; scan_clk running             renumbering
regs           register accesses, then tagged traffic with alignment    reset values, field widths, byte strobes, unmapped    R7
               errors, a stray symbol start, a late port, 300 cycles    and read-only addresses; window round trip on a
               of backpressure, an overflow and basis swaps; then       covariance bank, every working and eigenvector bank
               four symbols of 2 PRBs with a tap each, in which port 2  and the RB buffer; refusal of the active basis and
               pauses 360 rx cycles under a 4,095-cycle time-out        of the RB buffer during traffic; four single-cycle
               while the other ports send one vector every 40 rx        alignment errors counted exactly; two swap requests
               cycles from RE 14 on, and ``CMD.cov_clear`` while the    merged and acting once, a third acting once; RW1C bit
               tap of symbol 2 is processed                             by bit; irq against IRQ_ENABLE;
                                                                        ``CMD.clear_counts``; exactly one overflow in
                                                                        ``PORT_ERR`` of every port but port 2; covariance
                                                                        busy after the clear command and zero after the
                                                                        clear
cov            case: weak steady signal, k = 8, 15 taps into one        covariance against the model after the dithered       S3
               subband                                                  updates
============== ======================================================== ===================================================== ===========

Item R2 is covered by every run that sends records, since each record is
checked against the model or against the tag rules. The run ``reset_min``
starts from the simulator's random initial state
(``+verilator+rand+reset+2``), so its plusargs carry that option.

The case ``mismatch`` (port 4 sends a symbol start mid-symbol, stray frame
bits on ports 2 and 5) runs with ``+test=mismatch`` in the same way. It is
kept outside the twelve runs of the sign-off configuration, which take the
case ``cov`` instead, because review item S3 needs it.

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

6 Limits
========

The following are not checked by the testbench: a write of 1 to an
IRQ_STATUS bit in the cycle its event occurs, ``CMD.clear_counts`` in the
cycle a counter counts, a tap during a Jacobi copy (review item S6), a copy
requested while an update runs, the off-diagonal words of the working
matrix after a pass, the eigenvectors of the second pass of ``sweep``, the
cycle count of a pass beyond the 50,000-cycle limit per sweep, scan shift,
and the timing of ``irq`` within one clk_cfg cycle of the write that
enables it. Review items R8 and R9 are covered by the physical sign-off,
not by simulation.

The saturating block of the case ``sweep_sparse`` (antennas 0 and 12, with
a_12,12 = -30,000) is not positive semi-definite, so it lies outside the
legal covariance of Specification, section 3.3. It is the only input that
reaches the 16-bit saturation of a new diagonal entry (section 3.5.3, step
6) with the trace below 16,384, and it is kept apart from the other
antennas, whose matrix is legal.
