.. ============================================================================
.. design_review.rst
.. Faults found in the plan and their cover
.. ============================================================================

==========================================================
Uplink Eigen-Domain Fronthaul Compressor: Design Review
==========================================================

1 Result
========

The plan was reviewed against the requirements by working concrete cases
through it. Each fault below was shown by a failing case. The table gives
the case, its severity, the fix now in the specification, and the testbench
run (``+test=NAME``) or flow run that covers it. Items R1 to R10 come from
the first review of the plan, and items S1 to S6 from a second one.

=== ======== ================================================= ================================================= ======================================
#   Severity Failing case                                      Fix                                               Covered by
=== ======== ================================================= ================================================= ======================================
R1  high     One RB read port gives 2 sums a cycle, a beat of   REs 8 to 11 in late-RE registers, REs 0 to 7 in    ``workload``: FIGURE latency_cycles
             mantissas needs 3.6. The last beat comes 76 to     the RB buffer (Specification 2.6).                 with port 0 and with port 7 last
             85 cycles after the last RE, against 72.
R2  high     28-byte records straddle beats, so one beat        32-byte records of 4 beats, tlast per record,      every run: each beat's data, tdest
             carries two streams under one tdest.               tdest the stream (Specification 2.6).              and tlast against the model
R3  high     The ready gather from partition 7 takes about 11   Per-vector reports queued in the sequencer        ``workload`` latency; placed timing
             registered hops against 2 budgeted.                (S1), so no ready gather remains; the report       of the st_* report paths at SS
                                                                wires span the row in one cycle.
R4  high     A full working matrix updated by rows leaves       Upper triangle stored, banks (i + j) mod 4 and     ``sweep``: eigenvectors against the
             mirrored columns stale; writing mirrors makes a    (k + j) mod 4, one-entry skew register when        model, FIGURE sweep_cycles
             sweep 60,016 cycles.                               p = q mod 4 (Specification 3.4, 3.5).
R5  high     A port reset alone mid-burst clears the write      FIFO reset as a unit by both resets; a port        ``reset_port``, ``reset_core``,
             pointer under the read side's synchronizer; a      rejoins only at a symbol start (Specification     ``reset_min``
             core reset alone lets the write side accept.       2.3, 5.3).
R6  high     tready low for 100 cycles lets PRB n + 2           Busy flags on each RB half and the late-RE         ``backpressure``: tready low 40, 100
             overwrite PRB n before it is read.                 registers; a PRB that finds them busy is dropped   and 300 cycles
                                                                whole and counted (Specification 2.7).
R7  medium   cfg_phase timed with AXI4-Lite has no slack; a     cfg_phase a clk_core output; core events held     ``regs``
             one-cycle core event is missed by clk_cfg; a       until cleared; config commands act once in the
             one-cfg-cycle command acts twice.                  marked core cycle (Specification 5.1).
R8  high     Nine 2.5 mW SRAMs side by side draw 7.5 mW per     SRAMs spaced so that no 50 x 50 um bump cell       top-level IR drop with the bump feed
             bump cell: about 5% drop against the top's 2.0%.   carries more than 6 mW; feed points along the M9   points as sources (2.0%), partition
                                                                straps under each bump pad.                       IR drop (1.0%)
R9  medium   A root clock gate's enable register on the trunk   Enable register on an ungated branch balanced to  partition skew report, gating checks
             is 300 ps early: skew over 80 ps.                  the leaves (Specification 5.2).                    at both corners
R10 medium   After a stall a tap every 32 REs comes every 256   Decimation 64 to 1,024 REs; a tap during an        ``backlog``: covariance against the
             cycles, less than the 268-cycle update.            update is skipped and counted (Specification      model with a skipped tap
                                                                3.1, 3.2).
S1  high     The start, broadcast and FIFO-status loop takes    Each partition reports every new vector once;      ``workload``: FIGURE re_cycles
             12 cycles per RE against 10.9, so the backlog      the sequencer queues the reports and issues a
             of a burst reaches about 546 vectors.              start without waiting for the pop (2.2, 2.3).
S2  high     A port whose symbol start reaches its FIFO head    After a reset or an error a port's first symbol    ``late_port``
             a few cycles after the others' can never join:     start only makes it EXPECTED; the lockstep then
             it disagrees at RE 1 or 2 in every symbol.         waits for it up to ``LOCK.timeout`` (2.3).
S3  high     The 16-bit running average with a floor shift      A k-bit dither from two LFSRs, specified for the   ``cov``: k = 8, weak steady signal,
             never rises from zero for a weak signal (100 LSB   model, added before the shift (3.2).               covariance against the model
             at k = 8) and is biased downwards.
S4  high     Rotations gather power: with one strong user on    The copy shifts the matrix so that its trace is    ``sweep``: strongly correlated
             all antennas, a_00 reaches 40,000 after the first  below 16,384 (3.4).                               covariance against the model
             rotation and overflows 16 bits.
S5  high     A port reset during idle clears the write pointer  Every reset that clears logic behind a clock       ``reset_port``: a port reset while
             while the read pointer, behind a closed root       gate opens the gate until that logic is cleared    the port is idle, then traffic
             gate, keeps its value: 23 entries in a 16-entry    (5.2).
             FIFO.
S6  medium   The Jacobi copy and a covariance update collide    A copy starts only when no update runs, and a      ``backlog``: taps during the copy
             in the single-port covariance banks.               tap during the copy is skipped and counted (3.4).  skipped and counted
=== ======== ================================================= ================================================= ======================================

2 Consistent items
==================

The review also found the following consistent: the RE and port rates, the
covariance banking and capacity, the basis row format and weight-load time,
the scan chain count, the partition and top areas against 58% and 52% with
the 3:1 outline, the pin counts, the lane timing window, the Jacobi cycle
total and the clock insertion split. Three CORDIC micro-rotations per cycle
are marginal at the slow corner, and the fallback of overlapping the next
angle with the current apply is kept. The ungated rx-side storage could
bring the idle ratio near its limit, so the FIFO storage is clocked only on
its write enable.
