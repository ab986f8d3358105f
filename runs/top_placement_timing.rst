.. ============================================================================
.. top_placement_timing.rst
.. Record of the top's placement runs for timing
.. ============================================================================

=====================================
Top placement: lockstep and windows
=====================================

1 Starting point
================

The top's first legal detailed placement (RTL of commit ef0ee58, front-end
nets held free of buffers) gave a clk_core WNS of -117.8 ps over 172
failing endpoints at the slow corner with ideal clocks. The paths fell into
four groups, read from ``report_checks`` and a list of every failing
endpoint:

.. code-block:: text

   -117.8  u_seq.queue_read[1][17] -> u_seq.next_symbol[7]
    -93.8  rb_window_ack           -> u_cfg.memory_rdata[53]
    -68.2  u_jacobi.theta_dirs[3]  -> u_jacobi.u_rotate.g_givens[3].u_step_i.y_in[12]
    -68.1  u_cov.operand_b[0][43]  -> u_cov.partial_high[1][53]

The lockstep path read the symbol-start flag at the head of each port's
report queue through a 16-way multiplexer, reduced it over the eight ports,
and then drove the symbol number's incrementer through three buffers on a
230 um wire. The memory window's acknowledgement from the RB buffer at the
east end selected 128 bits of read data in the config unit at the west
end. Each Givens direction bit fanned out to 80 adder inputs through a
multiplexer on the tag. A separate path from ``fe7_rst_n`` missed its 1 ns
maximum delay by 108 ps, because the held front-end net could not be
buffered (2.2 ns slew at the synchronizer).

2 Changes
=========

The RTL changes keep every function and cycle count seen at the ports:

- ``top_seq``: the head flag of each report queue is a register, updated
  from the entry after the head on a pop and from the incoming report when
  the queue is empty. The time-out compare is made a cycle ahead for both
  next values of the timer, and the symbol number after next is kept in a
  register, so the symbol-start decision only selects registered values.
- ``top_cfg``: the window acknowledgements and refusals are registered on
  arrival (one more core cycle per window access, inside the AXI4-Lite
  write response). ``CTRL.enable`` is taken once more on the core clock and
  reaches the sequencer and the RB buffer in the same cycle.
- ``jacobi_rotate``: each Givens direction bit is read one stage early and
  registered.

A duplicated operand register in ``top_cov`` was tried and dropped, since
Yosys merges equal registers (a test module showed it with and without a
keep attribute). The path improved by itself once the lockstep logic no
longer pulled the placement.

The floorplan lifts the partitions by eight rows (2.16 um), which hold the
port buffers of the south pins, and no net is held free of buffers.

3 Results
=========

Each run is a full synthesis and placement of the top at 4 threads, with
the partition's views from its clock-tree database.

=========== ================================= ========== ========== ========== =========
Run         RTL                               WNS (ps)   TNS (ps)   Failing    Hold (ps)
=========== ================================= ========== ========== ========== =========
1:42 UTC    commit ef0ee58                    -117.8     -6,889     172        -109.5
04:55 UTC   head flag, windows, Givens        -198.1     -4,610     92         -109.6
05:58 UTC   and time-out compare, symbol      -61.5      -3,650     120        -109.4
07:13 UTC   and enable in top_cfg, taller die -116.7     -3,114     151        -109.7
08:03 UTC   commit 0d941d6                    -36.4      -439       41         -109.6
08:39 UTC   commit 731f9f8, committed flow    -54.7      -2,157     105        -109.6
=========== ================================= ========== ========== ========== =========

The fourth run took the enable once more on the core clock in ``top_cfg``.
That register was placed between the sequencer and the RB buffer at the
east end, and its path into the symbol-start decision became the worst
(-116.7 ps). Each unit that reads the enable or a config shift now
registers it itself (commit 0d941d6). The copies in the sequencer and the
RB buffer differ in their reset stage, so synthesis keeps them apart. The
same runs took the die from 256.5 to 266.76 um in height, for the
utilization target of 52% (section 9.2 of the specification): the fourth
and fifth runs place at 51%.

The last run meets the criterion of -50 ps. Its worst paths are the
sequencer's enable into the symbol number (-36.4 ps, 3 endpoints), the
RB acknowledgement into the window read data (-33.4 ps, 28 endpoints) and
the Jacobi engine's run request into a covariance bank address (-14.6 ps).
The forwarded clocks meet their input budgets by 3.5 ps, and the clk_cfg
paths by 348.9 ps.

After the first change the time-out compare became the longest path
(``lock_timeout[0]`` to ``u_seq.next_symbol[7]``, -198.1 ps). After the
second the remaining paths were the window refusal into
``u_cfg.memory_rdata`` (-61.5 ps, 64 endpoints), ``ctrl_enable`` into the
broadcast stage of port 0 (-54.5 ps), and the config shifts into
``top_bfp`` and ``top_cov`` (-43.3 and -35.0 ps). The front-end reset now
meets its maximum delay. Hold is repaired at the clock tree. The design
area at detailed placement is 103,868 um2, 53% of the core of the first
die.

The last row is ``make top-report`` with the committed flow of commit
731f9f8, whose RTL equals that of 0d941d6. Its hooks add buffer trees on
``scan_en`` and ``scan_mode`` during resizing and put the SRAMs 36 nm lower
on the M4 track grid. The placement differs, and two groups miss the
criterion by up to 4.7 ps: the symbol-start decision into the first
broadcast stage (``u_seq.g_stage[0].tap_q[6]``, -54.7 ps), which stands at
the west end beside partition 0, and the RB acknowledgement into the
window read data (``u_cfg.memory_rdata[20]``, -52.4 ps). The criterion is
therefore met by one placement of this RTL and missed by the other. A
register between the decision and the broadcast chain would remove the
first path at the cost of one cycle of latency, and is left for the next
run.

4 Broadcast head and registered window fields
=============================================

Three RTL changes took the remaining path groups out of the placement.
Each keeps the function, and the bench figures stay within their goals:

- ``top_seq``: the issue decision is registered once ahead of broadcast
  stage 0 (the broadcast head), and the RE notice to ``top_sum``, the tap
  notice and the activity flag are delayed by the same cycle. The latency
  grows by one cycle to 57.1 (budget 58 of 72, Specification 6.1). The
  symbol number after next follows the symbol number every cycle instead
  of waiting for the start decision, since starts are at least one RE
  interval apart.
- ``top_cfg`` registers each unit's window read data with its
  acknowledgement, and ``top_cov`` takes the window request's fields
  (select, address, write and data) when the request arrives.
- ``top_cov`` registers the Jacobi engine's copy request on arrival, ahead
  of the division of the word number by 9, and the engine's read pipeline
  is one stage longer (sweep 45,388 cycles, six more).

Each row below is a full synthesis and placement with the committed flow
(``make top-report`` on 4 threads) and the partition's routed views:

=========== ============================================ ========== ========== ========
Commit      Worst path group                             WNS (ps)   TNS (ps)   Failing
=========== ============================================ ========== ========== ========
24544f5     config memory select into a covariance bank  -84.1      -1,428     55
6f22ee0     Jacobi rotation direction into a CORDIC step -39.1      -1,311     112
2537f80     Jacobi state into the copy address (÷9)      -77.0      -1,785     114
d1cc465     Jacobi busy into a covariance bank's data    -23.7      -468       33
=========== ============================================ ========== ========== ========

The runs show how far one path group moves between placements of nearly
the same netlist: the copy path read -21.9 ps at 24544f5 and -77.0 ps at
2537f80, whose only differences were the scan stitching and the scan
constraints. Each group that missed the criterion once was cut by a
register, so that the result no longer rests on one placement. At commit
d1cc465 the worst paths are the Jacobi engine's busy flag into a
covariance bank's write data (-23.7 ps) and the CORDIC direction bits
(-10.0 ps). Hold at placement is -36.6 ps with ideal clocks and is
repaired after the tree; clk_cfg meets setup by 302.5 ps and the
forwarded clocks by 39.5 ps. The design area is 103,961 um2, 51% of the
core.
