.. ============================================================================
.. interface.rst
.. Ports and registers of the fronthaul compressor
.. ============================================================================

=====================================================
Uplink Eigen-Domain Fronthaul Compressor: Interface
=====================================================

1 Ports
=======

The ports of ``fhc_top`` are listed below by interface. N is 0 to 7. The
formats on the front-end lanes and the record format on AXI4-Stream are
defined in the specification, sections 2.1 and 2.6.

======================== ===== ========= ======= =================================================
Port                     Dir   Clock     Edge    Function
======================== ===== ========= ======= =================================================
clk_core                 in    -         north   core clock, 1.0 GHz
rst_core_n               in    async     north   core reset, active low
rst_cfg_n                in    async     north   config reset, active low
cfg_phase                out   clk_core  north   1 in the core cycle in which clk_cfg rises
sym_strobe               in    clk_core  north   one-cycle pulse: the next symbol is number 0
feN_clk                  in    -         south   forwarded clock of port N, 400 MHz DDR
feN_rst_n                in    async     south   reset of port N, active low
feN_frame                in    feN_clk   south   frame lane
feN_data[15:0]           in    feN_clk   south   data lanes
m_axis_tdata[63:0]       out   clk_core  east    record beat
m_axis_tvalid            out   clk_core  east    beat valid
m_axis_tready            in    clk_core  east    framer ready
m_axis_tlast             out   clk_core  east    last beat of a record
m_axis_tdest[2:0]        out   clk_core  east    stream of the record
m_axis_tuser[1:0]        out   clk_core  east    0: symbol start, 1: saturation in the record
s_axil_awaddr[11:0]      in    clk_cfg   north   AXI4-Lite write address
s_axil_awvalid           in    clk_cfg   north
s_axil_awready           out   clk_cfg   north
s_axil_wdata[31:0]       in    clk_cfg   north
s_axil_wstrb[3:0]        in    clk_cfg   north
s_axil_wvalid            in    clk_cfg   north
s_axil_wready            out   clk_cfg   north
s_axil_bresp[1:0]        out   clk_cfg   north
s_axil_bvalid            out   clk_cfg   north
s_axil_bready            in    clk_cfg   north
s_axil_araddr[11:0]      in    clk_cfg   north
s_axil_arvalid           in    clk_cfg   north
s_axil_arready           out   clk_cfg   north
s_axil_rdata[31:0]       out   clk_cfg   north
s_axil_rresp[1:0]        out   clk_cfg   north
s_axil_rvalid            out   clk_cfg   north
s_axil_rready            in    clk_cfg   north
irq                      out   clk_cfg   north   any enabled bit of IRQ_STATUS
scan_clk                 in    -         west    scan clock, shift mode
scan_en                  in    -         west    scan shift enable
scan_mode                in    -         west    scan clock select
scan_in[35:0]            in    clk_scan  west    chain inputs: 0 to 3 top, 4 + 4N to 7 + 4N port N
scan_out[35:0]           out   clk_scan  west    chain outputs, numbered as scan_in
======================== ===== ========= ======= =================================================

1.1 AXI4-Stream
---------------

The master follows AXI4-Stream. Once ``m_axis_tvalid`` is asserted, the
beat and its sidebands stay unchanged until ``m_axis_tready`` is sampled
high. Only a core reset withdraws a beat.

1.2 AXI4-Lite
-------------

The slave has one transaction in flight per direction. A write needs both
its address and its data, which may arrive in either order. Byte lanes
follow ``s_axil_wstrb``. Every response is OKAY. Reads of unmapped
addresses return zero, and writes to them or to read-only registers have no
effect. A write takes effect in the core cycle that the divider marks after
the write is accepted, before its response. ``CTRL.enable`` reaches the
sequencer and the RB buffer one core cycle later, in both at once. A read
returns the registers as they stood two core edges before the clk_cfg edge
at which ``s_axil_rvalid`` rises, and ``irq`` follows a change of
``IRQ_STATUS`` on the second or third core edge (Specification, section
5.1).

2 Registers
===========

The registers are 32 bits wide at the byte addresses below. Fields not
listed read as zero.

========= ================ ====== ============ ==============================================================
Address   Name             Access Reset        Fields
========= ================ ====== ============ ==============================================================
0x000     ID               RO     0x46484301   block identifier
0x004     CTRL             RW     0x0          0 enable, 1 cov_enable, 2 auto_swap, 3 jacobi_loop
0x008     CARRIER          RW     0x00220111   8:0 prbs (273), 24:16 subband_prbs (34), each 1 to 511
0x00C     SCALE            RW     0x4          3:0 out_shift
0x010     COV              RW     0x6          3:0 shift (k), 10:8 decimation (D = 2^(6 + value), 0 to 4)
0x014     LOCK             RW     0x40         11:0 timeout in core cycles (64), 3 to 150
0x018     JACOBI           RW     0x8FF        7:0 subbands, 11:8 sweeps (8)
0x01C     CMD              WO     -            0 swap, 1 jacobi_start, 2 cov_clear, 3 clear_counts.
                                               Reads as 0.
0x020     STATUS           RO     -            7:0 present, 15:8 expected, 16 symbol active,
                                               17 jacobi busy, 18 covariance busy, 19 swap pending,
                                               20 active basis pair, 21 core in reset
0x024     IRQ_STATUS       RW1C   0x0          0 drop, 1 late, 2 mismatch, 3 overflow, 4 align,
                                               5 tap_skip, 6 jacobi_done
0x028     IRQ_ENABLE       RW     0x0          as IRQ_STATUS
0x030     DROP_COUNT       RO     0x0          15:0 PRBs dropped under backpressure
0x034     TAP_SKIP_COUNT   RO     0x0          15:0 taps skipped
0x038     LATE_COUNT       RO     0x0          15:0 ports made ABSENT by the time-out, or as late for a
                                               start that left them out while exempt (Specification 2.3)
0x03C     MISMATCH_COUNT   RO     0x0          15:0 ports made ABSENT by a symbol-start mismatch
0x040+4N  PORT_ERR N       RO     0x0          15:0 overflows, 31:16 alignment errors of port N
0x100     MEM_SEL          RW     0x0          4:0 memory (table below)
0x104     MEM_ADDR         RW     0x0          7:0 word address
0x108+4i  MEM_WDATA i      RW     0x0          write data bits 32 i + 31 to 32 i, i = 0 to 3
0x118+4i  MEM_RDATA i      RO     0x0          read data, as MEM_WDATA
0x128     MEM_CMD          RW     0x0          write: 0 read, 1 write, both bits a write.
                                               read: 0 busy, 1 refused
========= ================ ====== ============ ==============================================================

Counters saturate at 0xFFFF. ``CMD.clear_counts`` clears every counter
and ``PORT_ERR``.

``LOCK.timeout`` must lie from 3 to 150. REs are due every 8 core cycles
and vectors arrive every 10, so a smaller value removes every PRESENT port
at RE 1. A FIFO of 16 vectors fills in about 150 cycles, less 10 for each
vector already queued, so with a larger value the other ports overflow and
leave while one port is waited for. Any two ports' symbol starts must lie
less than half the spacing of successive symbol starts apart.

2.1 Memory window
-----------------

The memory numbers of ``MEM_SEL`` are given below. A macro narrower than
128 bits uses the low bits of ``MEM_WDATA`` and ``MEM_RDATA``, and its read
sets the other ``MEM_RDATA`` bits to 0. A 128-word memory ignores
``MEM_ADDR`` bit 7.

====== ================================== ===========================================
Number Memory                             Accessible while
====== ================================== ===========================================
0-8    covariance bank 0 to 8             ``CTRL.cov_enable`` = 0 and Jacobi idle,
                                          and no update or clear runs
9-12   working matrix bank 0 to 3         Jacobi idle
13-16  eigenvector bank 0 to 3            Jacobi idle
17, 18 basis pair 0, macro A and B        the shadow pair while the Jacobi engine is idle,
                                          the active pair while ``CTRL.enable`` = 0 and no
                                          symbol is active
19, 20 basis pair 1, macro A and B        as pair 0
21     RB buffer                          ``CTRL.enable`` = 0 and no record pending
====== ================================== ===========================================

A write of 1 to ``MEM_CMD`` bit 0 or bit 1 starts one access at
``MEM_ADDR``. The access completes before the AXI4-Lite write response,
which comes on the first clk_cfg rising edge at least two core cycles after
the access completes, so ``MEM_CMD`` then reads busy = 0. If the memory is not accessible, the
memory number is 22 to 31, or the core domain is in reset, nothing is done
and the refused bit is set until the next command. A write of 0 to
``MEM_CMD`` starts nothing and leaves the refused bit as it is. A read
places the word in ``MEM_RDATA``.

Word 32 h + 4 s + r / 2 of the RB buffer (memory 21) holds REs r (bits
31:0, r even) and r + 1 (bits 63:32) of stream s in RB half h, each as the
scaled I in bits 15:0 and Q in bits 31:16 of its half. Words 64 to 127 are
unused.

3 Collisions
============

Requests that can meet on one address or resource are listed below with
their outcome.

================================================== ===============================================================
Case                                               Outcome
================================================== ===============================================================
Window write to the shadow basis while the Jacobi  Refused (``MEM_CMD`` refused bit), the Jacobi's data stands.
engine writes it
Window access while its engine starts              Cannot occur: the window access completes before the AXI4-Lite
                                                   response, and commands arrive through the same port.
Basis swap requested during a weight load          Held pending. It takes effect at the start of the next
                                                   subband-0 load, so the current symbol keeps one basis.
Second swap request while one is pending           Merged: one swap.
Basis swap requested during a Jacobi pass          Held pending. The pass finishes the subband that it is in,
                                                   and its next subband's first row write waits for the swap,
                                                   which takes effect at the next subband-0 load that begins
                                                   between two subbands of the pass. Each subband's rows of a
                                                   pass are in one pair.
``CMD.jacobi_start`` while the engine is busy      Ignored.
Tap while a covariance update runs                 Tap skipped and counted in ``TAP_SKIP_COUNT``.
Tap while a Jacobi copy runs                       Tap skipped and counted.
Jacobi copy requested while an update runs         The copy waits for the update to end.
``CMD.cov_clear`` while an update runs             The clear starts after the update. Taps during the clear are
                                                   skipped and counted.
``CMD.cov_clear`` while a clear runs               Merged with it. A command in the clear's last cycle starts a
                                                   second clear.
PRB finds its RB half or the late-RE registers     The PRB is dropped whole and counted in ``DROP_COUNT``.
busy
Write of 1 to an IRQ_STATUS bit in the cycle its   The bit stays set.
event occurs
``CMD.clear_counts`` in the cycle a counter counts The counter reads 1 afterwards.
Write to CARRIER, SCALE, COV or LOCK during a      Takes effect at once, except that ``SCALE.out_shift``,
symbol                                             ``COV.shift`` and ``LOCK.timeout`` apply from the following
                                                   core cycle, and CARRIER from the next symbol start: the
                                                   running symbol keeps the PRB count and subbands that it
                                                   started with.
Jacobi pass ends while ``CTRL.enable`` = 1 and no  The pass's swap stays pending, and its basis write waits,
symbol arrives                                     until a symbol's subband-0 load or ``CTRL.enable`` = 0.
Two ports' symbol starts far apart                 The later port becomes ABSENT after ``LOCK.timeout`` and is
                                                   counted as late.
================================================== ===============================================================
