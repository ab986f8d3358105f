.. ============================================================================
.. bench_first_rtl.rst
.. First testbench runs on the full RTL
.. ============================================================================

=====================================
Run record: first bench runs on RTL
=====================================

1 Result
========

The first run of the twelve testbench runs on the integrated RTL
(``signoff run signoff/fhc_top.toml --only bench``, commit ``1bf1a79``)
passed eight runs and failed four. The failing lines were these:

.. code-block:: text

   fail run/test=sweep: BENCH FAIL at 59516.500 ns: shadow row 160 macro 0:
        got e85ea00df09d01c093fe9170, expected f0aea70cd0a203e06eff2175
   fail run/test=reset_cfg: s_axil_awready, wready and arready high during
        the config reset
   fail run/test=reset_core: m_axis_tvalid high 10 core cycles into the core
        reset
   fail run/test=reset_min: port 5 never rejoins after its reset

2 Causes and fixes
==================

``reset_min`` showed a fault of the specification. A port that is reset
while its timing matches the other ports discards its symbol start just
before the others' start is made. It then waited in EXPECTED with no flag,
timed out and became ABSENT again, in every symbol. The lockstep no longer
waits for a port that discards its flag while a start is pending
(Specification, section 2.3), and the model's lockstep follows the same
rule.

``reset_cfg`` and ``reset_core`` showed that the ports accepted or offered
transfers while the logic behind them was in reset. The AXI4-Lite ready
outputs now fall with the reset synchronizer's output, and
``m_axis_tvalid`` is gated by the core reset synchronizer ahead of the
nine-stage reset pipeline.

``sweep`` failed on the case, not the design. The generator wrote three
diagonal entries above 32,767 into the 16-bit covariance words, so the
engine read them wrapped. The case's covariance is now scaled so that its
largest diagonal entry is 32,767, and the specification states that window
writes must hold a legal covariance (section 3.3).

3 Figures
=========

The figures before and after are given below.

=================== ================= =================
Figure              Commit 1bf1a79    Commit 26daa53
=================== ================= =================
runs passed         8 of 12           12 of 12
re_cycles           10.01             10.01
latency_cycles      55.5              55.5
sweep_cycles        45,320 (failed)   45,380
=================== ================= =================

Not checked in these runs: scan, gate-level simulation and the
exact-cycle collisions of the interface description, section 3.
