.. ============================================================================
.. mutant_netlist_read.rst
.. RTL as read by Yosys against the bench
.. ============================================================================

=============================================
Run record: RTL read by Yosys fails the bench
=============================================

1 Result
========

The mutant check simulates the RTL as Yosys reads it. With no mutant on,
run ``workload`` failed there although it passed on the RTL itself
(``signoff run signoff/fhc_top.toml --only bench,mutants``, commit
``26daa53``):

.. code-block:: text

   error run: with no mutant on, run test=workload of fhc_tb does not pass on
   the RTL as Yosys reads it: BENCH FAIL at 19202.000 ns: beat 1 (symbol 0
   PRB 0 stream 0): got ... data 0000000000000ed8, expected ... data
   9c3d010d8d237ed8

2 Causes and fixes
==================

The RB buffer read-out in ``top_bfp`` wrote a 64-bit word into a 256-bit
record register through a part-select with a variable start. Yosys turns
that into a shifted copy with a negative start index, which Verilator
reads as zero for every word but the first. The write now uses one
constant slice per word.

The next attempt failed in ``reset_min``: after all resets together the
config registers held their old values. The config reset was released on
the core edge on which clk_cfg first rose again, a zero-delay race in
simulation and a hold race in silicon. The release now waits for a core
edge on which clk_cfg falls, after at least one rising edge in reset.

3 Figures
=========

========================================== =========== ===========
Stage                                      Before      After
========================================== =========== ===========
netlist runs with no mutant on             failed      see runs.rst
bench runs on RTL                          12 of 12    12 of 12
========================================== =========== ===========
