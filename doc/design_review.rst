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
run (``+test=NAME``) or flow run that covers it. Where that run does not
exist yet, the table says so. Items R1 to R10 come from
the first review of the plan, and items S1 to S6 from a second one.

.. list-table::
   :header-rows: 1
   :widths: 4 8 30 30 28

   * - #
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - R1
     - high
     - One RB read port gives 2 sums a cycle, a beat of mantissas needs 3.6. The last beat comes 76 to 85 cycles after the last RE, against 72.
     - REs 8 to 11 in late-RE registers, REs 0 to 7 in the RB buffer (Specification 2.6).
     - ``workload``: FIGURE latency_cycles with port 0 and with port 7 last
   * - R2
     - high
     - 28-byte records straddle beats, so one beat carries two streams under one tdest.
     - 32-byte records of 4 beats, tlast per record, tdest the stream (Specification 2.6).
     - every run: each beat's data, tdest and tlast against the model
   * - R3
     - high
     - The ready gather from partition 7 takes about 11 registered hops against 2 budgeted.
     - Per-vector reports queued in the sequencer (S1), so no ready gather remains; the report wires span the row in one cycle.
     - ``workload`` latency; placed timing of the st_* report paths at SS
   * - R4
     - high
     - A full working matrix updated by rows leaves mirrored columns stale; writing mirrors makes a sweep 60,016 cycles.
     - Upper triangle stored, banks (i + j) mod 4 and (k + j) mod 4, one-entry skew register when p = q mod 4 (Specification 3.4, 3.5).
     - ``sweep``: eigenvectors against the model, FIGURE sweep_cycles
   * - R5
     - high
     - A port reset alone mid-burst clears the write pointer under the read side's synchronizer; a core reset alone lets the write side accept.
     - FIFO reset as a unit by both resets; a port rejoins only at a symbol start (Specification 2.3, 5.3).
     - ``reset_port``, ``reset_core``, ``reset_min``
   * - R6
     - high
     - tready low for 100 cycles lets PRB n + 2 overwrite PRB n before it is read.
     - Busy flags on each RB half and the late-RE registers; a PRB that finds them busy is dropped whole and counted (Specification 2.7).
     - ``backpressure``: tready low 40, 100 and 300 cycles
   * - R7
     - medium
     - cfg_phase timed with AXI4-Lite has no slack; a one-cycle core event is missed by clk_cfg; a one-cfg-cycle command acts twice.
     - cfg_phase a clk_core output; core events held until cleared; config commands act once in the marked core cycle (Specification 5.1).
     - ``regs``
   * - R8
     - high
     - Nine 2.5 mW SRAMs side by side draw 7.5 mW per bump cell: about 5% drop against the top's 2.0%.
     - SRAMs spaced so that no 50 x 50 um bump cell carries more than 6 mW; feed points along the M9 straps under each bump pad.
     - partition IR drop against its 1.0% share: 0.28% on VDD and 0.30% on VSS in the partition's full ``signoff run`` (run record "Port partition, clean route and sign-off", section 7); top-level IR drop with the bump feed points as sources (2.0%): 1.46% on VDD and 1.76% on VSS in the top's full ``signoff run`` of the flow of commit 6e265ef, after 4.63% and 3.48% with the first grid (run record "Top second pass, grid, lanes and scan controls", sections 1 and 6); the same figures on the top of the flow of commit caefaa6 (run record "Top third pass", section 4)
   * - R9
     - medium
     - A root clock gate's enable register on the trunk is 300 ps early: skew over 80 ps.
     - Enable register on an ungated branch balanced to the leaves (Specification 5.2).
     - partition skew report, gating checks at both corners: ``make port-clocks`` on the routed partition (skew 44.0 ps at SS) and the clock-gating slack items of the partition's full ``signoff run`` at SS and FF, which pass (run record "Port partition, clean route and sign-off")
   * - R10
     - medium
     - After a stall a tap every 32 REs comes every 256 cycles, less than the 268-cycle update.
     - Decimation 64 to 1,024 REs; a tap during an update is skipped and counted (Specification 3.1, 3.2).
     - ``backlog``: covariance against the model with a skipped tap
   * - S1
     - high
     - The start, broadcast and FIFO-status loop takes 12 cycles per RE against 10.9, so the backlog of a burst reaches about 546 vectors.
     - Each partition reports every new vector once; the sequencer queues the reports and issues a start without waiting for the pop (2.2, 2.3).
     - ``workload``: FIGURE re_cycles
   * - S2
     - high
     - A port whose symbol start reaches its FIFO head a few cycles after the others' can never join: it disagrees at RE 1 or 2 in every symbol.
     - After a reset or an error a port's first symbol start only makes it EXPECTED; the lockstep then waits for it up to ``LOCK.timeout`` (2.3).
     - ``late_port``
   * - S3
     - high
     - The 16-bit running average with a floor shift never rises from zero for a weak signal (100 LSB at k = 8) and is biased downwards.
     - A k-bit dither from two LFSRs, specified for the model, added before the shift (3.2).
     - ``cov``: k = 8, weak steady signal, covariance against the model
   * - S4
     - high
     - Rotations gather power: with one strong user on all antennas, a_00 reaches 40,000 after the first rotation and overflows 16 bits.
     - The copy shifts the matrix so that its trace is below 16,384 (3.4).
     - ``sweep``: strongly correlated covariance against the model
   * - S5
     - high
     - A port reset during idle clears the write pointer while the read pointer, behind a closed root gate, keeps its value: 23 entries in a 16-entry FIFO.
     - Every reset that clears logic behind a clock gate opens the gate until that logic is cleared (5.2).
     - ``reset_port``: a port reset while the port is idle, then traffic
   * - S6
     - medium
     - The Jacobi copy and a covariance update collide in the single-port covariance banks.
     - A copy starts only when no update runs, and a tap during the copy is skipped and counted (3.4).
     - ``cov``: a Jacobi pass starts 160 cycles before a tap, which is skipped and counted, and a second pass waits for an update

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
