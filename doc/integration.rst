.. ============================================================================
.. integration.rst
.. Notes for placing the compressor in the chip
.. ============================================================================

=========================================================
Uplink Eigen-Domain Fronthaul Compressor: Integration
=========================================================

1 Views
=======

The chip carries two copies of ``fhc_top``, one per carrier. Each is
delivered as a hard macro with the views below, which ``make handoff``
builds from a clean checkout into ``build/handoff/``. The partition's
views are included because the top's GDS and netlist instantiate it.

================================ =========================================================
File                             Content
================================ =========================================================
fhc_top.gds, fhc_port.gds        layout, partitions and SRAM abstracts referenced by name
fhc_top.lef, fhc_port.lef        abstracts with pins, obstructions and supply pins
fhc_top_slow.lib                 timing model at SS, 0.63 V, 100 C
fhc_top_fast.lib                 timing model at FF
fhc_top.v, fhc_port.v            final netlists
fhc_top_slow.spef                parasitics at the slow corner (and fast likewise)
fhc_top_func.sdc                 functional mode constraints
fhc_top_shift.sdc                scan shift mode constraints
================================ =========================================================

Each Liberty view is written in a session with its corner alone, from
constraints without a driving cell on the clock ports. The SRAMs have a
typical view only, so every figure that depends on their timing is an
estimate at the other corners.

2 Placement in the chip
=======================

The macro is 777.6 x 266.76 um and is placed in R0, with its south edge
facing the front-end die. The front-end pins lie on the south edge in
the lane order of the front-end die, port 0 at the west. The AXI4-Stream
pins lie on the east edge, towards the eCPRI framer. AXI4-Lite, the
interrupt, the strobe, ``cfg_phase``, the core clock and the resets lie on
the north edge, and the scan pins on the west edge.

Signals inside the macro use M1 to M7, and M8 and M9 carry its power grid
only. The chip routes no signal over the macro.

3 Power
=======

The macro's supply pins are its M9 straps, 1.8 um wide in pairs every
5.8 um. The package bumps must lie over the macro with VDD and VSS each on
a 50 um pitch, at the positions and with pads at least 16 um wide that the
IR-drop analysis of the top assumes (specification, section 9.3). The
top's share of the 3% static IR-drop limit is 2.0%, and the partitions'
share is 1.0%, so the chip grid above the bumps must add nothing. There is
one supply, and no domain can be switched off.

4 Clocks and timing
===================

``clk_core`` enters at the north centre. The chip must deliver it with its
own insertion delay to the pin, and the macro's insertion from the pin to
its registers is given by the timing model. The forwarded clocks
``fe0_clk`` to ``fe7_clk`` and their lanes must reach the pins with the
data valid 310 ps before and after each clock edge, as the front-end die
sends them. The other port budgets are those of the specification, section
5 of the requirements, and stand in ``fhc_top_func.sdc``:

=========================== ================================================
Interface                   Budget outside the macro
=========================== ================================================
AXI4-Stream                 400 ps input and output delay on clk_core
AXI4-Lite, irq              1.0 ns of the 2.0 ns clk_cfg period
sym_strobe                  450 ps input delay on clk_core
cfg_phase                   a clk_core output, timed like AXI4-Stream
=========================== ================================================

The chip times the AXI4-Lite interface on ``clk_cfg``, which is
``clk_core`` divided by two inside the macro. ``cfg_phase`` is 1 in the
core cycle in which ``clk_cfg`` rises, so that logic outside can run on
``clk_core`` and sample the interface in the right phase.

5 Resets and scan
=================

The resets ``rst_core_n``, ``rst_cfg_n`` and ``feN_rst_n`` are
asynchronous, active low, and synchronized inside. Their minimum lengths
and their effects are given in the specification, section 5.3.

Scan has 36 chains on ``scan_in[35:0]`` and ``scan_out[35:0]``: chains 0
to 3 in the top's own logic, and chains 4 + 4N to 7 + 4N in partition N.
In shift mode ``scan_mode`` and ``scan_en`` are held at 1, and
``scan_clk`` runs at up to 100 MHz. The flip-flops have inverting outputs,
so data arrives at a chain's output inverted once per flip-flop.
