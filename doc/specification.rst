.. ============================================================================
.. specification.rst
.. Design specification of the fronthaul compressor
.. ============================================================================

==========================================================
Uplink Eigen-Domain Fronthaul Compressor: Specification
==========================================================

1 Design
========

The block compresses the uplink of one 100 MHz carrier received on 32
antennas. A radio unit carries two blocks, one per carrier. Frequency-domain
samples arrive from the front-end die on eight source-synchronous ports of
four antennas each. Every resource element (RE) is projected onto eight
eigen-streams, the partial projections of the eight ports are summed, and
each resource block (PRB, 12 REs) of each stream is coded in block floating
point (BFP) and sent on a 64-bit AXI4-Stream to the eCPRI framer. A decimated
tap of the samples feeds a covariance accumulator for eight subbands, and a
Jacobi engine turns each subband's covariance into its eight dominant
eigenvectors, which become the next set of projection weights.

The carrier has 273 PRBs (3,276 REs) per symbol at 28,000 symbols per
second, so one RE arrives every 10.9 ns. A port carries one 128-bit vector
of four antennas (16-bit I and Q each) in 8 bit-times of its 16 lanes, that
is one vector every 10 ns at 400 MHz DDR. The front-end sends the vectors of
a symbol back to back and then idles for the cyclic prefix. This burst is
the design case for every buffer.

The block is built in two levels. The partition ``fhc_port`` is hardened
once and placed eight times (``u_port0`` to ``u_port7``) with no parameter
override. The top ``fhc_top`` holds the partitions, all 22 SRAMs and the
shared logic.

2 Sample path
=============

2.1 Port lanes
--------------

Each port has 16 data lanes (``feN_data[15:0]``), a frame lane
(``feN_frame``) and a forwarded clock (``feN_clk``), DDR and centred. Every
edge of the forwarded clock carries one bit-time on every lane. A vector
occupies 8 consecutive bit-times, and its bit-time 0 is carried on a rising
edge. Bit-time t carries one 16-bit sample on the 16 data lanes (lane l is
bit l of the sample). The samples follow in the order below.

======== ==================
Bit-time Sample
======== ==================
0        antenna 0, I
1        antenna 0, Q
2        antenna 1, I
3        antenna 1, Q
4        antenna 2, I
5        antenna 2, Q
6        antenna 3, I
7        antenna 3, Q
======== ==================

The frame lane is 1 in bit-time 0 of every vector, and in bit-time 1 it
carries the symbol-start flag (1 on the first vector of a symbol). It is 0
in bit-times 2 to 7 and while the port is idle. Antenna a of port p is array
antenna 4p + a. Samples are two's complement.

A frame bit of 1 on a falling edge other than bit-time 1 is an alignment
error: the vector being assembled is discarded and the receiver waits for
the next frame bit on a rising edge. A frame bit on a rising edge always
starts a vector. If it comes before the 8 bit-times of the current vector
have passed, that vector is discarded and one alignment error is counted.
At most one error is counted per rx cycle (``PORT_ERR``). An alignment
error alone does not change the port's lockstep state: the port is then one
vector short, and the time-out or a mismatch removes it.

2.2 Port FIFO and reports
-------------------------

The receiver writes each complete vector with its symbol-start flag into a
16-entry FIFO with Gray-coded pointers. A vector that finds the FIFO full is
discarded and counted as an overflow. The read side runs on the core clock.
The read pointer reaches the write side through a two-stage synchronizer,
so an entry that a pop frees at a core edge can take the vector written at
the third rising rx edge after it, 5 to 7.5 core cycles later.

The partition reports every vector that becomes readable exactly once, on
``st_new`` with its flag on ``st_sof``, at most one report per core cycle.
The sequencer keeps its own count and flag queue of the vectors of each
port, so it never waits for a partition's FIFO status to come back after a
pop. This breaks the loop of start, broadcast and status that would
otherwise take 12 cycles per RE.

2.3 Lockstep
------------

All partitions run in lockstep on the core clock. For each port the
sequencer ``top_seq`` keeps one of three states.

========= ===========================================================================
State     Behaviour
========= ===========================================================================
ABSENT    After any reset, a mismatch, a time-out or an overflow. Every vector of
          the port is popped and discarded as soon as it is reported. When a
          discarded vector carries the symbol-start flag, the port becomes EXPECTED.
EXPECTED  Vectors without the flag are popped and discarded. A vector with the flag
          stays at the head and waits for the next symbol start of the lockstep.
PRESENT   The port contributes to every RE of the current symbol.
========= ===========================================================================

A port therefore discards the first symbol that it sends after a reset or
an error, and takes part from the following symbol on.

Between symbols, the lockstep starts a symbol when every PRESENT and
EXPECTED port has a vector with the flag at its head. It also starts when
``LOCK.timeout`` cycles have passed since the first such vector appeared at
any port's head; ports that are still without one then become ABSENT and
are counted as late (``LATE_COUNT``). Every port with a flagged head becomes
PRESENT, and RE 0 starts. A PRESENT port whose head carries no flag blocks
the start in the same way until the time-out. A symbol start, and the first
RE of every subband, also wait until that subband's weights are loaded
(section 3.6).

Within a symbol, RE k + 1 starts no earlier than 8 cycles after RE k
(``COMPLEX_MULTS`` = 4), and only when every PRESENT port has a reported
vector that is not yet used. A PRESENT port whose vector carries the flag at
RE k > 0 leaves the lockstep (mismatch, ``MISMATCH_COUNT``), and its vector
is discarded, which makes it EXPECTED. A PRESENT port that keeps the
lockstep waiting for ``LOCK.timeout`` cycles becomes ABSENT and is counted
as late. An overflow reported by a port makes it ABSENT at once. A symbol,
once started, always runs to RE ``CARRIER.prbs`` x 12 - 1. When no port is
PRESENT the remaining REs issue without waiting, and contribute zero. The
sequencer takes both ``CARRIER`` fields in every core cycle in which no
symbol is active and none starts, and holds them while a symbol runs, so a
symbol's PRB count and subbands are those of ``CARRIER`` one core cycle
before its start, and a write during a symbol applies from the next start.

A port that is not PRESENT contributes zero to every stream, to the
covariance tap and to the sums. ``CTRL.enable`` = 0 holds every port ABSENT
and starts no symbol.

A port that discards a flagged vector, as ABSENT or by a mismatch, is
EXPECTED and is not waited for at the next symbol start, because that flag
belonged to it. The exemption pairs the discarded flag with the nearer
start. It ends at the next start, or once the lesser of ``LOCK.timeout``
and the number of cycles from the last symbol start to the discard has
passed after the discard, whichever comes first. Where no start came since
the core reset or since ``CTRL.enable`` was last 0, the first discard of a
flagged vector takes the place of the last start: it is exempt for
``LOCK.timeout`` cycles, and later discards and the next start count their
cycles from it. While no symbol is active and no start is pending, the
exemption ends for every port in the cycle in which one of the exempt
ports has its next flagged vector at its head, so that this port does not
start a symbol alone. An exempt port is not waited for, but a
start takes it, as every other port with a flagged head. A start that
leaves out an exempt port without a flagged head marks it. If that port's
next flagged vector reaches its head while the symbol runs, within
``LOCK.timeout`` cycles of the start and before half the greater of the
last two start spacings has passed, the port is late for that start. It
becomes ABSENT and is counted in ``LATE_COUNT``, so it discards the symbol
and takes part from the next. A flagged vector that comes later lies nearer
to the next start, which the port waits for. The greater spacing is taken
because a start that does not wait for an exempt port comes early by that
port's lag. At the first start since the core reset or since
``CTRL.enable`` was last 0 only one spacing counts. Where the count of
cycles has reached 4095, ``LOCK.timeout`` alone applies.

2.4 Broadcast chain and partial sums
------------------------------------

``top_seq`` issues each RE start, discard and subband swap on a registered
broadcast chain with one stage per partition, so that partition p acts p
cycles after partition 0. The partition pins and their timing are given in
section 7.

The sequencer sends ``bc_start``, ``bc_swap`` and ``bc_tap`` only to
PRESENT ports. On ``bc_start`` the partition pops its FIFO head into the
sample register. On ``bc_drop`` it pops the head and discards it. The two
are never asserted together. A partition that gets no start sends no
partial sums and no tap words, and the top counts it as zero.

The projection of RE k gives, for each stream s, the partial sum of the
port's four antennas. Weights w[a][s] are complex 12-bit (Q1.11, I and Q
two's complement). The partial sum is the conjugate-weighted sum below,
with integer arithmetic and a floor shift of 7:

.. code-block:: text

   pr[s] = sum over a = 0..3 of ( w_i[a][s] * x_i[a] + w_q[a][s] * x_q[a] )
   pq[s] = sum over a = 0..3 of ( w_i[a][s] * x_q[a] - w_q[a][s] * x_i[a] )
   ps_i[s] = pr[s] >>> 7         (24 bits, two's complement, never overflows)
   ps_q[s] = pq[s] >>> 7

With ``COMPLEX_MULTS`` = 4 the partition computes one stream per cycle, in
stream order 0 to 7, and presents it on ``ps_i`` and ``ps_q`` with
``ps_valid``. The top adds the partial sums of the eight partitions along a
registered sum chain, stage p adding partition p's output to the running sum
from stage p - 1 in the same cycle. The sum leaving stage 7 is 27 bits.

2.5 Scaling and block floating point
------------------------------------

``top_bfp`` scales each sum by ``SCALE.out_shift`` and saturates it to
16 bits:

.. code-block:: text

   v = sat16( sum >>> SCALE.out_shift )     sat16 clamps to -32768 .. 32767

A saturation in a PRB sets ``m_axis_tuser[1]`` on every beat of that
stream's record of that PRB.

For each stream of each PRB the 24 values (12 REs, I and Q) share one
exponent e, the smallest of 0 to 7 for which every value v satisfies
-256 <= (v >>> e) <= 255. Each mantissa is v >>> e, 9 bits two's
complement.

2.6 Records on AXI4-Stream
--------------------------

Each PRB is sent as eight records, one per stream in stream order, each of
4 beats of 64 bits. Byte n of a beat is ``m_axis_tdata[8n+7:8n]``, and byte
n of the record is byte n mod 8 of beat n div 8. The record's bytes are
given below.

========== ==================================================================
Bytes      Content
========== ==================================================================
0 to 3     header, a 32-bit little-endian word: bits 8:0 PRB number, bits 11:9
           stream, bits 15:12 zero, bits 23:16 symbol number, bits 31:24 zero
4          exponent e in bits 3:0, bits 7:4 zero
5 to 31    24 mantissas as one 216-bit little-endian field. Mantissa n takes
           field bits 9n + 8 to 9n. Mantissa 2r is RE r's I, 2r + 1 its Q.
========== ==================================================================

Every beat of a record carries the stream on ``m_axis_tdest[2:0]``. The last
beat has ``m_axis_tlast``. ``m_axis_tuser[0]`` is 1 on every beat of the
first record (stream 0) of PRB 0 of a symbol. ``m_axis_tuser[1]`` is the
saturation flag of section 2.5. The symbol number counts the symbols that
the lockstep starts, modulo 256. A ``sym_strobe`` pulse sampled at core
edge t numbers 0 the first symbol whose start is decided after edge t (the
RE start decision of section 6.1).

The record of stream s can leave as soon as stream s of RE 11 has been
scaled, because its exponent is then final. REs 0 to 7 of a PRB are held in
the RB buffer, in one of its two halves, and REs 8 to 11 in the late-RE
registers, so that the read-out keeps pace with the beats.

2.7 Backpressure and drops
--------------------------

The framer may hold ``m_axis_tready`` low. Each RB half and the late-RE
registers are busy from their first write until the last beat that reads
them has been accepted. A PRB whose RE 0 finds its RB half busy, or whose
RE 8 finds the late-RE registers busy, is dropped whole: none of its records
is sent, the storage that it had written is freed, and ``DROP_COUNT`` counts
it. An RB half is freed when beat 2 of the PRB's last record is accepted,
and the late-RE registers when beat 3 is. RE 0 and RE 8 are checked in the
cycle in which stream 0 of that RE leaves the scale and saturate register
(section 6.1). A free in the cycle of the check still counts as busy. The two halves alternate per PRB. No record ever
mixes two PRBs, and ``m_axis_tvalid`` is never withdrawn
before its beat is accepted, except by a core reset.

3 Covariance and eigen-solver
=============================

3.1 Subbands and tap
--------------------

PRB n of a symbol belongs to subband min(n div ``CARRIER.subband_prbs``, 7).
With the default 34 PRBs per subband, subbands 0 to 6 hold 34 PRBs and
subband 7 holds 35. Within a symbol, RE k is tapped when k mod D = 0, with
the decimation D = 2^(6 + ``COV.decimation``) (64 to 1,024 REs). Each
partition sends the four samples of the tapped RE to the top in four words,
read from its sample register, which holds the vector for the 8 cycles of
the RE.

3.2 Covariance update
---------------------

The covariance R of each subband is kept as its upper triangle with the
diagonal, 528 complex entries of 16-bit I and Q. Entry (i, j), i <= j, has
index e(i, j) = 32 i - i (i - 1) / 2 + (j - i). A tap x of the subband is
first reduced to 12 bits per part (x12 = x >>> 4). Each entry then moves
towards the tap's outer product with the averaging shift k =
``COV.shift``:

.. code-block:: text

   P_i = sat16( (x12_i[i] * x12_i[j] + x12_q[i] * x12_q[j]) >>> 8 )
   P_q = sat16( (x12_q[i] * x12_i[j] - x12_i[i] * x12_q[j]) >>> 8 )
   R_i <- R_i + ((P_i - R_i + d_i) >>> k)
   R_q <- R_q + ((P_q - R_q + d_q) >>> k)

The dither d is a pseudo-random k-bit value. Without it, the floor shift
would round every small step towards minus infinity: with k = 8 a steady
entry of 100 LSB would never rise from zero, and weak users would be lost.
With a uniform dither the expected update is exact. The result always lies
between R and P, so it never overflows.

Two lanes update two entries per cycle, lane 0 the even entry index and
lane 1 the odd one. Each lane has a 16-bit Galois LFSR, stepped as
``s = (s >> 1) ^ (0xB400 if s & 1 else 0)``, with the seeds 0xACE1 (lane 0)
and 0x1D0F (lane 1) after a core reset. For each entry the lane steps its
LFSR and takes d_i = s mod 2^k, then steps it again and takes d_q = s mod
2^k. Entries are processed in index order, one update after the other, so
the model and the design draw the same values. The LFSRs step for every
entry, the diagonal included. A skipped tap does not step them.

An update reads and writes the 264 words of its subband in 268 cycles. It
starts a fixed 40 cycles after the tap, when the words of every partition
have been gathered. A tap that arrives while a gather, an update, a clear or
a Jacobi copy runs is skipped and counted (``TAP_SKIP_COUNT``). A tap is
judged 5 core cycles after its RE start decision (section 6.1), 3 cycles
after partition 0 takes the start. Taps are
taken and counted only with ``CTRL.cov_enable`` = 1. A tap with no PRESENT
port moves the covariance towards zero. ``CMD.cov_clear`` writes zero to
every address of the nine banks, which takes 256 core cycles. When requests arrive together while the
banks are idle, the tap is served first, then the clear, then the copy.

3.3 Covariance storage
----------------------

Two entries share a 64-bit word: entry 2m in bits 31:0 and entry 2m + 1 in
bits 63:32, each as I in the low 16 bits and Q in the high 16 bits. Word m
of subband b is global word G = 264 b + m, held in bank G mod 9 at address
G div 9. A read and the write-back four cycles later never share a bank.

Words written through the AXI4-Lite window must hold a legal covariance:
every part within -32,768 to 32,767, and each subband's matrix positive
semi-definite. The overflow argument of section 3.4 holds only then.

3.4 Jacobi engine
-----------------

The Jacobi engine works on one subband at a time, for each subband whose
bit is set in ``JACOBI.subbands``, in subband order. For each it copies the
covariance into the working matrix, sets the eigenvector matrix to the
identity, runs ``JACOBI.sweeps`` cyclic-by-row sweeps of 496 rotations
(pivots (p, q), p < q, in the order (0,1), (0,2), ..., (0,31), (1,2), ...,
(30,31)), sorts the diagonal, and writes the eight columns of the largest
eigenvalues to the shadow basis. A copy starts only when no covariance
update runs, and a tap that arrives during the copy is skipped. A copy
takes about 311 core cycles. With ``JACOBI.sweeps`` = 0 no rotation is
made, the eigenvectors stay the identity, and the weights written are 2,047
(1.0 saturated).

The copy first reads the 32 diagonal entries and forms their sum T. The
whole matrix is then shifted right by the smallest s (0 to 7) for which
(T >>> s) < 16,384, so that the trace fits a 16-bit part with a guard bit.
Because the covariance is positive semi-definite, no entry of the rotated
matrix then exceeds its trace, and no rotation overflows. The eigenvectors
do not depend on s.

The arithmetic of a rotation (angle CORDICs, the rotation CORDIC, gain
correction and rounding) is given exactly in section 3.5, together with the
word map of the working matrix and the eigenvector banks.

A pass over the selected subbands ends with ``IRQ.jacobi_done``. When
``CTRL.auto_swap`` is set, the pass then requests a basis swap (section
3.6). ``CTRL.jacobi_loop`` starts the next pass at once. While a swap is
pending, a pass finishes writing the 32 rows of the subband that it is in,
and the first row of each further subband, the first of the pass included,
waits until the swap has taken effect (section 3.6).

3.5 Jacobi arithmetic
---------------------

Every rotation is computed in integers, and the reference model gives the
same bits as the engine. The rounding rules below are part of the function:
a design that rounds differently is wrong even where its results are closer
to the exact eigenvectors.

3.5.1 Formats
~~~~~~~~~~~~~

The formats are listed below. All values are two's complement.

=========================== ======== ==============================================
Quantity                    Bits     Format
=========================== ======== ==============================================
working-matrix part (I, Q)  16       integer, the shifted covariance
eigenvector part (I, Q)     16       Q1.14, 1.0 = 16,384
rotation datapath           20       entry LSB / 4 (two guard bits, G = 2)
angle datapath              22       entry LSB / 4
angle                       23       units of pi / 2^22
basis weight part (I, Q)    12       Q1.11
=========================== ======== ==============================================

3.5.2 Micro-rotation and gain
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

All CORDICs of the engine use the same micro-rotation. Step i (0 to 15) in
direction d (+1 turns counter-clockwise, -1 clockwise) maps (x, y) to

.. code-block:: text

   x' = x - d * sr(y, i)
   y' = y + d * sr(x, i)
   sr(v, 0) = v,   sr(v, i) = (v + 2^(i-1)) >>> i   for i >= 1

Both outputs use the old x and y. ``sr`` rounds half up, which costs no
adder because the bit shifted out last is the adder's carry-in. A CORDIC
always runs the 16 steps in order, so its gain is K = 1.6467602578.

The gain is removed by one constant, C = 636,751 = round(2^20 / K). Two
corrections are used:

.. code-block:: text

   g(v)   = (v * C + 2^19) >>> 20                        inside a rotation
   g16(v) = sat16( (v * C + 2^21) >>> 22 )               back to 16 bits

where sat16 clamps to -32,768 to 32,767. The constant is
2^19 + 2^17 - 2^14 - 2^11 - 2^8 + 2^6 + 2^4 - 1, so each correction is
eight shifted terms. Its error (2.3e-7) moves an eigenvector norm by less
than 0.2 LSB of a 12-bit weight over eight sweeps.

The arctangent table holds atan(2^-i) in units of pi / 2^22, rounded to
the nearest integer.

===== ========= ===== ========= ===== ========= ===== =========
i     A(i)      i     A(i)      i     A(i)      i     A(i)
===== ========= ===== ========= ===== ========= ===== =========
0     1,048,576 4     83,335    8     5,215     12    326
1     619,011   5     41,708    9     2,608     13    163
2     327,068   6     20,859    10    1,304     14    81
3     166,025   7     10,430    11    652       15    41
===== ========= ===== ========= ===== ========= ===== =========

3.5.3 Angles of a rotation
~~~~~~~~~~~~~~~~~~~~~~~~~~

For pivot (p, q) the engine reads a = I(a_pp), b = I(a_qq) and
z = a_pq = zi + j zq. The Q parts of diagonal entries are ignored.

If zi = 0 and zq = 0, the rotation is skipped: nothing is written and the
next pivot follows. Otherwise the steps below are taken.

1. Fold. The phase of z is taken on its right half-plane image. If zi < 0,
   then (x, y) = (-zi, -zq) and f = 1, else (x, y) = (zi, zq) and f = 0.
2. Phase. A vectoring CORDIC runs on (4x, 4y). At step i it takes
   d_i = -1 if y >= 0, else +1, and applies the micro-rotation. The 16
   directions d_0 to d_15 are the phase directions. The final x gives
   r = g(x), the magnitude of z in units of LSB / 4.
3. Real pivot. t = r if f = 0, else -r. After the phase rotation the 2 x 2
   problem is [[a, t], [t, b]].
4. Double angle. With e = b - a, the vectoring input is (4e, 2t) if
   e >= 0, else (-4e, -2t). The same vectoring CORDIC runs on it, and its
   angle is psi = sum over i of (-d_i) A(i). The final x gives
   rho = g(x), the eigenvalue spread in units of LSB / 4.
5. Half angle. Starting from z_0 = psi, at step i the direction is
   c_i = +1 if z_i >= 0, else -1, and z_(i+1) = z_i - 2 c_i A(i). The
   directions c_0 to c_15 are the theta directions, and theta is the sum of
   c_i atan(2^-i).
6. Diagonal. With h = 4 (a + b), the smaller new value is
   lo = (h - rho + 4) >>> 3 and the larger is hi = a + b - lo, so that the
   trace is kept exactly. If e >= 0, a_pp takes lo and a_qq takes hi,
   otherwise a_pp takes hi and a_qq takes lo. Both are saturated to
   16 bits, and a_pq becomes 0.

When f = 1, the rotation applied is diag(1, -e^(-j phi)) times the real
rotation by theta, which differs from the unfolded one only in the sign of
eigenvector column q. Because theta is at most pi / 4 in magnitude, the larger new diagonal
value goes to the position of the larger of a and b.

The angle datapath is 22 bits. The vectoring inputs above need at most 20
bits, and the CORDIC gain adds one, so no step overflows for any 16-bit
input.

3.5.4 Rotation of an element pair
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each pair is an element x of row or column p and the element y at the
same position k in row or column q, both as stored. The working matrix
holds only i <= j, so the stored element of position (k, p) is a_kp for
k < p and a_pk, its conjugate, for k > p. The rotation of a pair is:

1. The four parts are multiplied by 4 (20-bit datapath).
2. Phase rotation. y is rotated by the 16 phase directions, each
   multiplied by the phase sign of the table below. The I part is the
   CORDIC x and the Q part its y. The result is w = g(y) for each part.
3. Givens rotation. The pair (I(x), I(w)) is rotated by the 16 theta
   directions, and the pair (Q(x), Q(w)) by the theta directions multiplied
   by the Q sign below. Each pair's first part is the CORDIC x.
4. Output. The new elements are g16 of each of the four parts, the first
   of each pair giving the new x and the second the new y.

The signs depend on where position k lies, because the conjugated
elements must leave the rotation again as conjugates. They are listed
below.

=================== ================ ================ ========== ======
Position            x (stored)       y (stored)       Phase sign Q sign
=================== ================ ================ ========== ======
k < p               a_kp             a_kq             +1         +1
p < k < q           a_pk             a_kq             +1         -1
k > q               a_pk             a_qk             -1         +1
eigenvector row k   e_kp             e_kq             +1         +1
=================== ================ ================ ========== ======

The 20-bit rotation datapath holds every intermediate value for any
16-bit input, so only the final g16 saturates.

A rotation changes the 30 element pairs of rows p and q (k not p, q) and
the 32 pairs of eigenvector columns p and q, and writes the three pivot
entries of step 6. The result does not depend on the order in which the
pairs are processed.

3.5.5 Sort and basis output
~~~~~~~~~~~~~~~~~~~~~~~~~~~

After the last sweep the eigenvalues are the I parts of the 32 diagonal
entries. They are ranked in descending order, and equal values are ranked
by lower index first. Stream s takes the eigenvector column of rank s.
Each part of each element e of that column is rounded to a 12-bit weight,
w = sat12((e + 4) >>> 3), where sat12 clamps to -2,048 to 2,047. With
``JACOBI.sweeps`` = 0 the columns are those of the identity, ranked by the
copied diagonal.

Every rotation rounds the rows it changes to 16 bits, and this rounding,
not the CORDIC, limits the accuracy. With the trace near 16,384, the
model's weights for an eigenvalue at 4% of the trace lie within about 2%
of full scale of the exact eigenvector, and for an eigenvalue at 1% within
about 7%. Eigenvalues near the noise floor are not resolved.

3.5.6 Working-memory word maps
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The working matrix and the eigenvectors use the same map. Element (i, j)
is held in one half of a 64-bit word as shown below.

========= ======================================
Field     Value
========= ======================================
bank      (i + j) mod 4
address   4 i + (j div 8), 7 bits
half      (j div 4) mod 2, 0 for bits 31:0
part I    bits 15:0 of the half
part Q    bits 31:16 of the half
========= ======================================

For the working matrix, (i, j) is an entry with i <= j, and the halves
with i > j are never read or written. For the eigenvectors, i is the
antenna k and j the column, so that every half of every word is used. The
window shows these words as they are, in memory numbers 9 to 12 (working
banks 0 to 3) and 13 to 16 (eigenvector banks 0 to 3).

The copy reads covariance word m of the subband, entries 2m and 2m + 1,
and writes each to its own position. It shifts both parts arithmetically
right by the shift s of section 3.4. When the two entries of one word fall
into one bank, the copy leaves a one-cycle gap in its reads to write them
one after the other.

3.6 Basis and weights
---------------------

The basis SRAMs hold, for each subband b and array antenna k, row 32 b + k.
Macro A of a pair holds streams 0 to 3 and macro B streams 4 to 7; weight
j of a macro (stream 4 x macro + j) occupies bits 24 j + 23 to 24 j, as
I in the low 12 bits and Q in the high 12 bits. Bits 127:96 are zero. One
pair is active and the other shadow.

The output of a Jacobi pass for subband b is, for stream s, the column of
the s-th largest eigenvalue, each element rounded to 12 bits:
w = sat12((e + 4) >>> 3) for the 16-bit eigenvector element e (Q1.14).

``top_seq`` loads the weights of the next subband into every partition's
shadow weight registers while the current subband runs, and a swap on the
broadcast chain makes them active at the first RE of the new subband. A
load reads the 32 rows of the subband from the active basis pair and sends
128 beats of two weights. A load takes 130 core cycles, and one more for
each window access to the active pair during it. The weights of subband 0
are loaded during the last subband of the previous symbol, or between
symbols.

A basis swap request (``CMD.swap`` or the end of a Jacobi pass with
``CTRL.auto_swap``) is held pending and takes effect when the next load of
subband 0 begins, so a whole symbol always uses one basis. A request during
a load therefore waits for the next subband-0 load. A second request while
one is pending is merged with it. A swap takes effect only while no Jacobi
pass is inside a subband (between its first and its 32nd row write); a
subband-0 load that begins inside one leaves the swap pending for the next
subband-0 load. The 32 rows of each subband from one pass therefore land
in one pair.

After a core reset the active pair is pair 0, and every partition's weights
are zero until the first load. Subband 0 is loaded again between symbols
after a core reset, after a window write to the active pair, and for a
pending swap while ``CTRL.enable`` = 0.

4 Memories
==========

Every SRAM sits behind a wrapper that maps onto a kit macro. The two-clock
macros run both ports on the core clock and are used as one-read, one-write
register files. Their Liberty views are typical only, so timing derates
them by 10%.

============================= ============ ===== ========================================
Use                           Macro        Count Wrapper
============================= ============ ===== ========================================
covariance, 8 subbands        256 x 64     9     ``sram_sp_256x64``
working matrix                128 x 64     4     ``sram_2c_128x64``
eigenvectors                  128 x 64     4     ``sram_2c_128x64``
active and shadow basis       256 x 128    4     ``sram_sp_256x128``
RB buffer                     128 x 64     1     ``sram_2c_128x64``
============================= ============ ===== ========================================

The wrappers have the ports below. Read data appears on the cycle after the
read. A single-port macro either reads or writes in a cycle. A two-clock
macro's write mask selects bits.

================ ============================================================
Wrapper          Ports
================ ============================================================
sram_sp_256x64   clk, ce, we, addr[7:0], wdata[63:0], rdata[63:0]
sram_sp_256x128  clk, ce, we, addr[7:0], wdata[127:0], rdata[127:0]
sram_2c_128x64   clk, ren, raddr[6:0], rdata[63:0], wen, waddr[6:0],
                 wmask[63:0], wdata[63:0]
================ ============================================================

An AXI4-Lite window reads and writes every SRAM while the unit that owns it
is idle (section 8).

5 Clocks, modes and resets
==========================

5.1 Clocks
----------

The clocks are listed below with their SDC names. The modes are ``func``
and ``shift``.

=========================== =========== ======== ==========================================
Clock                       Port        Period   Notes
=========================== =========== ======== ==========================================
clk_core                    clk_core    1.0 ns   chip PLL
clk_cfg                     none        2.0 ns   core divided by two at the top, synchronous
clk_fe0 to clk_fe7          feN_clk     2.5 ns   forwarded, DDR, asynchronous; clk_rx inside
clk_scan                    scan_clk    10 ns    shift mode only
=========================== =========== ======== ==========================================

The divider is a flip-flop on clk_core. ``cfg_phase`` is a copy of it, a
clk_core output, so that logic outside can tell the phase of clk_cfg. It is
1 in the core cycle in which clk_cfg rises. clk_cfg and clk_core are timed
together with no crossing logic. An event from the core side is held until
the config side clears it, and a command from the config side acts once,
in the core cycle that the divider marks. The core-side values that clk_cfg
registers read (the memory window's completion, ``IRQ_STATUS`` and the
read data of every register) pass through registers that change only on
core edges where clk_cfg falls. A clk_cfg register therefore never meets a
change of such an input at its own edge, and takes it as it stood after
the core edge two cycles before. ``irq`` follows a change of
``IRQ_STATUS`` on the second or third core edge, a read returns the
registers as they stood two core edges before the clk_cfg edge at which
``s_axil_rvalid`` rises, and a window access's response comes on the first
clk_cfg rising edge at least two core cycles after the access completes.

The config reset is synchronized on clk_core, so the divider keeps running
through a core reset. The divider stops only while both resets are
asserted, four core cycles after both are, with ``cfg_phase`` at 0. The
config registers leave reset two core cycles after it restarts.

Each level muxes ``scan_clk`` into each of its clock roots under
``scan_mode``.

5.2 Clock gates
---------------

Each partition has one clock gate at its core-clock entry, and the top has
one each for ``top_cov``, ``top_jacobi`` and ``top_bfp``. A gate's enable
register is clocked from an ungated branch balanced to the leaves. Every
reset that clears logic behind a gate also opens the gate until that logic
is cleared. Otherwise a port reset during idle would clear the FIFO's write
pointer and leave its read pointer, behind a closed gate, uncleared.

5.3 Resets
----------

Each domain has its own active-low reset, asserted asynchronously and
released through a synchronizer. The table below gives what each does alone
and its minimum length, with every clock running.

=========== ======= ==============================================================
Reset       Minimum Effect when asserted alone
=========== ======= ==============================================================
rst_core_n  100 ns  Clears the core domain: lockstep (every port ABSENT), sums,
                    RB buffer state, records in progress (``m_axis_tvalid``
                    falls with the reset pin), covariance update, Jacobi engine
                    (aborted), basis select (pair 0), weights (zero) and every
                    port FIFO. The config registers and the contents of the
                    SRAMs are kept. AXI4-Lite accesses to SRAMs are refused
                    while it lasts. ``STATUS`` bit 21 rises about 10 core
                    cycles after ``rst_core_n`` falls.
rst_cfg_n   100 ns  Clears the config registers to their reset values and the
                    AXI4-Lite interface. The AXI4-Lite ready and valid
                    outputs and ``irq`` are low from the second core edge
                    after the reset pin falls, even while clk_cfg is stopped,
                    so the port accepts nothing while it lasts. They rise
                    again two clk_cfg edges after the config registers leave
                    reset.
                    The core domain keeps running with the register values now
                    at reset (``CTRL.enable`` = 0).
feN_rst_n   100 ns  Clears port N's receiver and FIFO as a unit, both pointers.
                    The port is ABSENT until its next symbol start, which it
                    discards, and rejoins at the one after.
=========== ======= ==============================================================

The core reset is synchronized once and then distributed as a registered
synchronous reset of nine stages. Stage p drives partition p's
``core_rst_n``, and each top unit takes the stage next to it, the register
side last. Counters and ``IRQ_STATUS`` are cleared only by the config
reset. The first symbol after a core reset is number 0.

A port FIFO is reset as a unit by its rx reset and by the core reset, each
synchronized into the other side, so that neither pointer is cleared alone
and no vector is accepted while either side is in reset. Reset synchronizers
use flip-flops with asynchronous reset, which stay out of the scan chains.
Every other flip-flop has a synchronous reset or none, since the kit's scan
flip-flop has no asynchronous reset.

6 Budgets
=========

6.1 Latency
-----------

The latency is counted from the last bit of a PRB's last RE at the pins of
the last port to deliver it, to the core clock edge at which that PRB's last
beat is accepted, with the framer ready. The requirement is 72 core cycles.
Because every RE start reaches partition p exactly p cycles after partition
0, and the sums are complete only after stage 7, the count is the same
whichever port delivers last. The steps of the implemented pipeline are
given below.

===================================================================== ======
Step                                                                  Cycles
===================================================================== ======
capture of bit-time 7 and FIFO write at the next rising rx edge        2
write pointer synchronizer, two stages                                 2
report register ``st_new`` at the partition pins                       1
report arrival register in the top                                     1
report queue update in ``top_seq``                                     1
RE start decision into the broadcast head register                    1
broadcast head register into stage 0                                   1
broadcast chain to partition 7                                         7
partition input register, sample register, two multiplier stages,     5
output register (stream 0 at the pins)
partial-sum arrival register and sum stage 7                           2
scale and saturate register                                            1
exponent register of stream 0                                          1
beat register, first beat of record 0                                  1
remaining 31 beats, and acceptance of the last                         32
total (margin 14)                                                      58
===================================================================== ======

The first three steps depend on the phase of the forwarded clock against
the core clock and are counted at their worst phase. From bc_start at
partition 0 to the acceptance of the last beat the count is 49 cycles,
which the unit simulation of the sum chain and ``top_bfp`` reproduces.

The budget holds when the last RE is started as soon as its vectors are
reported. After a backlog the 8-cycle RE interval, not the report, sets the
start of the last RE, and the latency from the pins grows by the backlog.

6.2 Jacobi sweep
----------------

A sweep of one subband must take at most 50,000 cycles, so that eight
sweeps of every subband fit a 10 ms frame.

The engine overlaps two rotations. While rotation n applies, the angles of
rotation n + 1 are computed, and rotation n + 1 starts its apply in the
cycle after both are done. The element pairs of a rotation flow through a
pipeline of 40 stages, one pair per cycle, and each pair is written 41
cycles after it is read. Every CORDIC stage and the angle unit perform one
micro-rotation per cycle, because two 20-bit adders in series do not fit
the 1.0 ns cycle at the slow corner.

Each rotation processes its working-matrix pairs first, starting at
position k = (q + 1) mod 32 and continuing in cyclic order. Pivot (29, 31)
starts at k = 30 and pivot (0, 31) at k = 1. The eigenvector pairs follow
in order k = 0 to 31. The first pair is then the one that holds the next
pivot's off-diagonal entry whenever the rotation changes it, and the three
new pivot entries are written in the first three cycles of the apply. The
pivot reads of the next rotation start 40 cycles after the apply starts, so
that their third read, a_pq, follows the write of the first pair. If a
rotation is skipped, the next pivot is read once every working-matrix
write in flight has ended.

When p and q are equal mod 4, both elements of a pair lie in one bank. The
q element is then read one pair ahead and written one pair behind, through
a one-entry register on each side, which delays the first pair by one
cycle.

The cycles of one rotation in the steady state are given below.

=============================================== ===========================
Step                                            Cycles
=============================================== ===========================
apply start to the next rotation's pivot reads  40 (41 if p = q mod 4)
pivot reads (a_pp, a_qq, a_pq)                  3
angle: capture and fold                         2
angle: phase vectoring                          16
angle: gain of r                                3
angle: double-angle setup                       1
angle: double-angle vectoring                   16
angle: half-angle directions, two per cycle     8
hand-over to the apply                          1
total per rotation                              90 (91 if p = q mod 4)
=============================================== ===========================

The gain of rho and the new diagonal are computed during the half-angle
steps, and the 62 pair reads of the apply end within the 90 cycles. With
112 of the 496 pivots at p = q mod 4, a sweep takes
384 x 90 + 112 x 91 = 44,752 cycles, 10% below the limit. The first
rotation of a subband waits 49 cycles for its angles, and the last one
ends with its apply and the pipeline drain. A skipped rotation (a_pq = 0)
takes 6 cycles, so later sweeps are shorter.

The testbench run ``sweep`` measures the cycles of a pass over one subband
with one sweep, copy, sort and output included (``FIGURE sweep_cycles``).

6.3 Size
--------

The cells of every unit at synthesis are given below against the first
estimate. Each unit is synthesized with the settings of the flow (ASAP7
cells, the flow's ABC script at a 1,000 ps target) and with its boundary
kept, and the count is of standard cells, SRAMs and partitions excluded.
Because logic is mapped within each boundary and not across it, the units
add up to 1.7% less than the flat synthesis of the partition and 3.7% more
than that of the top. The flip-flop counts are the same in both.

============ ===================== ======== ========= ==========
Level        Unit                  Estimate Synthesis Flip-flops
============ ===================== ======== ========= ==========
fhc_port     port_rx                  1,500       305        134
fhc_port     port_fifo                5,000     6,853      2,142
fhc_port     port_weights             6,500     3,709      1,536
fhc_port     port_proj               15,000    25,048      1,215
fhc_port     port_tap, port_ctrl      2,000       403        101
fhc_port     fhc_port (own cells)                   8          0
fhc_port     sum of the units        30,000    36,326      5,128
fhc_port     flat synthesis                    36,940      5,128
fhc_top      top_seq                  1,500     7,425      1,483
fhc_top      top_sum                  2,000     6,356        937
fhc_top      top_bfp                  5,000     8,193      1,895
fhc_top      top_cov                  3,500    23,268      2,498
fhc_top      top_jacobi               5,000    48,244      6,463
fhc_top      top_cfg                  1,000     5,640      1,101
fhc_top      fhc_top (own cells)                   24          9
fhc_top      sum of the units        18,000    99,150     14,386
fhc_top      flat synthesis                    95,591     14,386
============ ===================== ======== ========= ==========

The partition is 23% above its estimate. Most of the difference is in
``port_proj``, whose four complex multipliers take about 6,000 cells each,
because every 16 x 12 product is formed as two 16 x 6 halves and summed in
the next stage to fit the 1.0 ns cycle.

The top is five times its first estimate, and the Jacobi engine and the
covariance unit take 71,512 of its cells against 8,500 planned. The first
estimate of the Jacobi engine assumed one angle CORDIC of three
micro-rotations per cycle, used in turn for the phase and the double
angle, and one pipelined rotation CORDIC. Two 20-bit adders in series do
not fit the 1.0 ns cycle at the slow corner (section 6.2), so every CORDIC
of the engine makes one micro-rotation per stage, and the engine holds
three CORDICs of 16 registered stages:

* the vectoring CORDIC of the angle unit, 22 bits wide, which serves the
  phase and the double angle of every pivot (section 3.5.3)
* the phase rotation of the q element of a pair, on its I and Q parts
  (section 3.5.4)
* the Givens rotation, which turns the pair of I parts and the pair of Q
  parts in the same stage (section 3.5.4)

A stage has one adder for x and one for y. The vectoring stage adds a third
for the angle and a Givens stage has four, 144 adders of 20 to 23 bits in
all. The rotation pipeline carries one element pair per cycle through its 40
stages, with six gain corrections, and delays the x element alongside the
phase rotation. In a synthesis that also keeps these boundaries, the
rotation pipeline has 28,816 cells (3,879 flip-flops), the angle unit 12,267
cells (1,461 flip-flops) and the rest of the engine 10,684 cells, which
covers the sequence, the copy with its trace shift, the identity fill, the
pair addresses, the write-back to the eight banks and the sort.

The first estimate of ``top_cov`` covered the two MAC lanes and the update
of section 3.2. The unit also carries the tap words of the eight partitions
to the middle of the row in registered hops and gathers them into 32
registers of 24 bits, from which each lane selects its two operands. Each
lane forms its four 12 x 12 products as eight halves in one stage and
their sums in the next, and then adds the dither of its LFSR and shifts the
difference by k. Each of the nine banks has its own address, data and
enable, selected among the update's read and write-back, the copy to the
Jacobi engine, the clear and the window, and the division of a word number
by 9 (section 3.3) is made by a multiplication, once for the update and
once for the copy.

The other four units of the top take 27,614 cells against 9,500 planned,
5,416 of them flip-flops. ``top_seq`` holds the report queues of the eight
ports, the basis loads and the broadcast chain, ``top_sum`` the eight adder
stages of the 27-bit I and Q sums with their arrival registers, ``top_bfp``
the late-RE registers, the exponent search and the packer, and ``top_cfg``
the register file, the counters and the memory window.

The planned size of the top is corrected to 90,000 cells. The cell
ceilings of the sign-off are twice the planned sizes, 60,000 per partition
and 180,000 at the top. Nothing is padded to reach these sizes or cut to
meet them.

``COMPLEX_MULTS`` stays at 4, the value nearest to the first estimate that
keeps up with a port. A port delivers one vector every 10 cycles during a
burst. At 4 the 32 products of an RE take 8 cycles, so the FIFO does not
fill during a burst. At 3 they take 11 cycles, and the 3,276 REs of a symbol
take 36,036 cycles, more than the symbol period of 35,714 cycles, so the
port would fall behind the carrier itself. A schedule that spreads three REs
over 32 cycles would keep the average, but each burst of 32,760 cycles would
still leave 3,276 x (1 - 30/32), about 205 vectors, unread. The FIFO would
then have to hold about 210 vectors of 128 bits instead of 16, that is
26,880 flip-flops against the 6,000 cells of the multiplier that it saves.
At 5 the partition would carry a fifth multiplier that the port rate does
not need.

7 Partition pins
================

Every partition pin is registered on both sides of the boundary. The
broadcast inputs act in the cycle after they are registered at the pin.

====================== ===== ====== ===========================================================
Pin                    Dir   Edge   Function
====================== ===== ====== ===========================================================
rx_clk                 in    south  forwarded clock (clk_rx)
rx_rst_n               in    south  rx reset, asynchronous, active low
rx_frame               in    south  frame lane
rx_data[15:0]          in    south  data lanes
core_clk               in    north  core clock
core_rst_n             in    north  core reset, synchronous to core_clk, active low
bc_start               in    north  RE start: pop the head and project it (zero if none)
bc_drop                in    north  pop the head and discard it
bc_swap                in    north  with bc_start: make the shadow weights active first
bc_tap                 in    north  with bc_start: capture the sample vector for the tap
bc_wvalid              in    north  weight beat valid
bc_waddr[3:0]          in    north  weight beat address: antenna (3:2), stream pair (1:0)
bc_wdata[47:0]         in    north  two weights: stream 2 x pair in 23:0, the next in 47:24
ps_valid               out   north  partial sum valid
ps_i[23:0], ps_q[23:0] out   north  partial sum of one stream, streams in order
tap_valid              out   north  tap word valid
tap_sel[1:0]           out   north  antenna of the tap word
tap_word[31:0]         out   north  tap sample, I in 15:0, Q in 31:16
st_new                 out   north  one vector became readable
st_sof                 out   north  its symbol-start flag
st_ovf                 out   north  a vector was lost to a full FIFO
st_align               out   north  an alignment error occurred
scan_clk               in    north  scan clock
scan_en, scan_mode     in    north  scan controls
scan_in[3:0]           in    north  scan chain inputs
scan_out[3:0]          out   north  scan chain outputs
====================== ===== ====== ===========================================================

8 Registers
===========

The register map, with reset values and the outcome of every collision on
one address or resource, is given in the interface description.

9 Floorplan
===========

9.1 Partition
-------------

The partition is a hard macro of 86.4 x 112.86 um (9,751 um2) with a core
of 84.24 x 110.70 um (9,325 um2). Its synthesis gives about 4,730 um2 of
cells once every register element keeps its own flip-flop, and the scan
flip-flops add about 370 um2. The clock tree and the hold buffers added
1.2 points of utilization over placement in the build of commit caefaa6,
on a core 3.24 um lower, so the final database is expected at about 57.6%,
below the utilization target of 58%.

The forwarded-clock pins and the 17 lane pins lie on the south edge in lane
order, and every other pin on the north edge. The capture flip-flops of the
lanes stand in one row along the south edge, so that the forwarded clock
and each lane reach them over the same short distance. Signals route on M1
to M5. The power grid has M1 and M2 rails and M5 straps, and the M5 straps
are the macro's supply pins.

9.2 Top
-------

The top die is 777.6 x 270.0 um (209,952 um2), an outline of 2.9 to 1,
with its core (773.28 x 265.68 um, 205,445 um2) inset by 2.16 um. The width is set by
the partition row. The height is set by the utilization target: the
partitions, the SRAMs and about 15,000 um2 of the top's own cells after the
clock tree and repair fill 52% of the core. The main sizes are given below.

=============================== ==================== ===============================================
Item                            Size                 Derivation
=============================== ==================== ===============================================
Partition row                   766.8 um             8 x 86.4 um and 7 channels of 10.8 um
Channel                         10.8 um              at most 12 um, held free of cells by blockages
Port-buffer strip               2.16 um (8 rows)     7 rows under the partition row for the buffers of its lane, clock and reset pins
North band                      150.66 um            core height less the strip and the partition row
SRAM area                       14,466 um2           9 x 702, 4 x 1,404 and 9 x 281 um2
Macro area                      92,474 um2           SRAMs and 8 x 9,751 um2 of partitions
=============================== ==================== ===============================================

The partitions stand in a row on the south edge, ``u_port0`` at the west.
Each top port of a front-end lane lies on the south edge directly under the
partition pin that it drives. Its port buffer stands in the strip between
the two, at the pin's x. The forwarded clock's pin gets the same buffer
in the same row, so that the top delays clock and data alike. The strip's
rows and taps are laid after the tapcell step, which cuts every row within
2 um of a macro. The highest of the eight row positions stays empty,
because its supply rails would lie on the partitions' lower edge inside
their abstract obstruction. The 144 buffers are created and fixed there at the
floorplan, before placement, so that no later step moves or sizes them. The north band holds the SRAMs along the north edge and the top logic
between them and the partitions. The SRAMs are arranged west to east in
data-flow order: the four basis macros, the nine covariance macros centred
on the die, the eight Jacobi macros, and the RB buffer at the east end.
Their pins, all on one edge, face the logic in the gap beside each macro.
The pitches keep every 50 x 50 um window of the band below 6 mW of macro
power, taking 2.5 mW for a 256x64 or 128x64 macro and 4 mW for a 256x128
macro. The worst window carries 5.0 mW.

The AXI4-Stream pins lie on the east edge beside the band, and the scan
pins on the west edge. On the north edge the clock and resets are at the
centre, the AXI4-Lite pins and the interrupt to their west, and the strobe
and ``cfg_phase`` to their east.

9.3 Power grid
--------------

The top grid runs from the M1 and M2 rails through straps on M5 to M9, and
M8 and M9 carry power only. On M8 and M9 the straps are 1.8 um wide and
stand in VDD and VSS pairs every 5.8 um, the widest and closest that the
design rules allow (2 um at most, 1 um apart beside a wide strap). Each
bump pad (16 um wide, VDD and VSS each on a 50 um pitch) then covers two
or more M9 straps of its own net and feeds them along its width. The
partitions' M5 pins are reached from the M6 straps, and each SRAM is
crossed by M5 straps that reach its M4 supply bars. The IR-drop limit of
3% is shared as 1.0% in a partition and 2.0% at the top.

The drop analysis feeds the grid at the bumps. The bump array is centred
on the die with as many rows and columns as keep every pad inside it: six
rows 50 um apart from y = 8.38 um, and along each row VDD and VSS
alternately every 25 um from x = 13.8 um (VDD first). Each 16 um pad
feeds every M9 strap of its net below it, at points 4 um apart. The top
row of bumps lies over the SRAMs of the north edge.

9.4 Measured targets
--------------------

The targets of the requirements that the sign-off command does not
measure are measured by the project's own scripts, as defined below.

=========================== ======================================================================
Target                      Definition
=========================== ======================================================================
Utilization                 Standard cells with taps (fill and decap excluded) over the core, and
                            at the top SRAMs and partitions as well. The final database must lie
                            between 4 points below the target and half a point above it.
Channel                     The gap between neighbouring partitions over their shared height,
                            at most 12 um, with no instance in it.
SLVT share                  SLVT standard cells over all standard cells of a level, taps, fill and
                            decap excluded, at most 28% at each level.
Lane capture                For each of the 136 lanes (17 a port, both edges), setup and hold
                            slack at the capture register of at least 50 ps at both corners.
Lane spread                 Clock arrival minus data arrival at the capture registers, per port,
                            per edge and per check, spread at most 40 ps.
Forwarded-clock insertion   From the top's ``feN_clk`` pin to each of the 34 capture registers
                            of the partition, at most 200 ps. The rest of the rx tree is reported.
Core skew and insertion     Late arrivals of clk_core and clk_cfg at the registers from the
                            ``clk_core`` pin, within a partition (80 and 350 ps) and across the
                            hierarchy (100 and 600 ps). SRAM clock pins are reported.
Idle ratio                  Standard-cell power of the whole block (top and eight partitions) over
                            the window ``idle`` of the bench, against the window of ``workload``,
                            at most 15%. The top's own cells and each partition are reported.
=========================== ======================================================================

9.5 Scan
--------

Every flip-flop but those of the reset synchronizers is a mux-D scan
flip-flop. The kit's scan flip-flop has only an inverting output, so a
chain inverts once for each flip-flop on it. Each partition has four chains
and the top four, on ``scan_in[35:0]`` and ``scan_out[35:0]`` (chains 0 to
3 at the top, 4 + 4N to 7 + 4N in partition N). The chains are stitched by
location after global placement. In a partition the chains are grouped by
clock, so that no chain crosses between the core and forwarded clock trees
and no lockup latch is needed there. Chains 2 and 3 of a partition are its
rx chains. At the top the clk_cfg registers join the clk_core order, and
the four chains are cut to within one flip-flop of each other. The one
crossing between the two trees passes through a lockup latch
(``scan_lockup_0``), transparent while its clock is low and clocked from
the clock net of the flip-flop before it. The gated branches of the core
clock count as one tree, because every clock gate is open in shift mode and
the tree is balanced across them. A hop between flip-flops behind two different
clock gates carries the skew between the gates' branches, which is known
only once the clock is routed, so each such hop at the top gets two RVT
buffers (about 21 ps at FF) when the chains are stitched.

In shift mode ``scan_mode`` and ``scan_en`` are 1, the resets are inactive,
and ``scan_clk`` clocks every register through the clock muxes at the
clock roots. Scan data is applied after a rising edge of ``scan_clk`` and
read before the next one. A chain's length in cycles is its flip-flop
count, less one where it starts with falling-edge flip-flops (the rx
chains of a partition).

9.6 Clock trees
---------------

In the partition, each clock mux is placed on its clock pin with the root
clock gate beside it, and the clock roots and gates are SLVT cells. The
enable registers of the root gates are on an ungated branch balanced to
the leaves. The 34 capture flip-flops of the lanes are driven by one buffer,
apart from the rest of the rx tree, so that the lanes are matched to it.
That buffer has a clock mux of its own, a copy of the forwarded clock's
root mux on the same inputs, placed beside it. Two RVT delay cells on the
copy's ``rx_clk`` input bring the capture flip-flops to about 150 ps after
the ``rx_clk`` pin at SS, the latest that keeps the forwarded clock within
its 200 ps bound once the top's strip buffer and wires add about 30 ps. The
rest of the rx tree, behind the FIFO's clock gates, arrives about 75 ps
later. In shift mode the copy passes ``scan_clk`` without the delay cells,
so the capture flip-flops are the first registers of the scan clock, about
200 ps ahead of the latest at SS. The partition's lane window
counts from the rx registers' mean arrival, as the sign-off reads a
partition's port budgets, and the delay gives that window its setup
margin. The sign-off lists the capture flip-flops as registers clocked
apart. The shift-mode hold repair after the tree leaves the lane wires
alone, because it counts every input from one number, the scan clock's
early mean arrival at FF, which lies about 100 ps ahead of the slow
corner's mean, and its buffers would take the margin back. The sign-off
still times the capture flip-flops' D pins in shift mode, since the scan
flip-flop's Liberty has a hold check on D without a condition, and they
meet it from the mean arrival at each corner. Hold from the capture
flip-flops to the deserializer is repaired with buffers.

At the top, the core clock mux stands on the first row below the
``clk_core`` pin at the north centre. The SRAM and partition clock pins are
taken off the tree before it is built. A trunk laid out as an H-tree along
the partition row feeds the eight partition clock pins from the mux, within
a few ps of each other. Its stages are BUFx12f, which reached the pins
sooner on global-route wires than larger or smaller buffers, and its last
node drives a pair of pins itself. Each root clock gate and the register tree have
their own chain of large buffers from one root buffer, and every branch is
then padded up to the partitions' register arrival, which is the pin
arrival plus the partition's internal latency from its slow view. Each SRAM
gets its own clock buffer 5 um from its clock pin, on the tree of the
nearest register leaf. A register that the tree builder left on a branch
net, or more than 40 um from its leaf buffer, moves to the nearest leaf net
of its tree within 50 um that has fewer than 24 loads. A register on a
branch net with no such leaf gets a leaf buffer of its own, since the
router takes a net that reaches a register as a signal net from M2. A leaf
net of more than 16 registers, or spread over more than 60 um, is cut in
two, the far half on a buffer of its own at the same level. The clk_cfg
divider is clocked from the point of the core tree that brings the latest
clk_cfg register level with the core registers at the slow corner, so the
divider itself is clocked early by design.

The core clock's insertion of 600 ps across the hierarchy is shared as
300 ps inside a partition, from ``core_clk`` to its registers at SS, and
300 ps for the top's trunk from ``clk_core`` to the partition pins. The
top's own registers are balanced to the partitions' registers. The
padding cells are LVT buffers, and the tree is padded on placement
estimates, which put a leaf up to about 30 ps away from its extracted
arrival. In the final stage every leaf of top registers is therefore moved
toward the partitions' mean register arrival, on the extracted wires, by
swapping its buffer and the padding chain in front of it, which serves it
alone, to a slower or a faster flavour. A swap changes no cell outline or
pin, so no wire is routed again.

Global-route wires read 12 to 45 ps slower than the placement estimate on
the top's branches, so the padding is set again on the global route, before
its repairs. Sessions with one corner loaded time the top on its global
route and each partition register on the routed partition's own
extraction, counted at its pin's arrival plus its own latency. Each node
of the core tree keeps the padding in front of it unless the registers
below it leave a window of 60 ps ending at 590 ps at SS, or of 90 ps ending
at 416 ps at FF; it then takes the least change of padding that brings
them back, the upper end first. Three rounds are made, each timed again,
since a chain that comes off leaves its node on the slower slew of the net
above. A falling-edge register, whose padding buffers fall slower than
they rise, moves to the net above its leaf's padding and gets pads of its
own up to the window's upper end at SS.

In shift mode ``scan_clk`` enters the config tree at its selector, and the
selector's scan input is padded until the latest config register meets the
latest core register. The config registers then capture the AXI4-Lite
inputs up to about 100 ps after the scan clock's mean register arrival,
from which shift mode times those inputs, so each AXI4-Lite input has a
chain of buffers behind its port buffer, sized for 90 ps of hold slack at
both corners with placement wires. The routed scan-clock wire into the
selector takes about 60 ps of that. Functional setup on these inputs had
576 ps to spare at SS before the longer chains.

Because ``scan_clk`` is no clock in the functional mode, placement repair
buffers it as a signal, and those buffers are removed in the clock-tree
stage. The core mux and the config selector then take ``scan_clk`` over one
chain of trunk buffers from its port buffer at the west edge. The eight
partition ``scan_clk`` pins get an H-tree of their own, 12 um above the
partition row and 6 um above the core trunk. A partition's registers are
counted at the pin's arrival plus the partition's internal latency of
``scan_clk`` from its slow shift view, and they are padded to two padding
steps (54 ps) ahead of the latest top register in shift mode at the slow
corner. A partition pin that the tree's padding leaves more than half a
step behind the latest partition then gets padding of its own, since the
boundary window at FF is about one step wide. Padded to the latest top
register, as the core trunk is in the
functional mode, the lane capture flip-flops and the broadcast inputs
missed hold from the top at FF in flat timing, because their data leave
the top's ports and registers ahead of its latest register. Padded to the
top registers' mean arrival, the partition outputs missed hold into the
top. The sign-off reads each partition through one timing view a corner,
whose clock in shift mode is the core tree's, so only flat timing sees
these paths. Where the partitions come out later than the top, the muxes'
chain is padded instead. The partition writes its shift views
from its shift-mode constraints, one corner per session, beside its
functional views.
