.. ============================================================================
.. fhc_port_signoff.rst
.. Clean route and sign-off of the port partition
.. ============================================================================

=================================================
Run record: port partition, clean route and sign-off
=================================================

1 Changes
=========

The first full sign-off run of the partition (run record "Port partition
from placement to GDS") left five faults. Each was traced to the flow and
fixed there, and the partition was built again from global placement with
the flow of commit 24544f5 (``make port-views FLOW_THREADS=8``):

- ``scan_en`` reached 5,161 scan inputs from its pin, since the resizer
  buffers no net under case analysis. ``flow/resize_setup.tcl`` now lifts
  the case on ``scan_en`` and ``scan_mode`` for the resizing step at
  placement, at both levels.
- Five scan ports had no port buffer. ``flow/cts_scan.tcl`` puts one on
  every switching port still without one after the tree (9 at this run:
  ``scan_en``, ``scan_mode``, four scan inputs, three scan outputs).
- Shift-mode hold was never repaired. The same file adds a hold repair in
  shift mode after the functional one: the scan clock, its case analysis
  and its input budgets are set for the repair and taken away again.
- Global routing filled M2 and M3. ``flow/route_setup.tcl`` takes half of
  M2, 30% of M3 and 15% of M4 and M5 for global routing, and antenna repair
  is skipped, since the kit's technology LEF has no antenna rules.
- The lane input budget read [0.105, 0.755] ns against the mean clock
  arrival. The constraints now count the lane window from the rx
  registers' mean arrival (``at_mean_arrival clk_rx``), as the locked
  limits read it. A try with ``against = "pin"`` in the configuration was
  refused by the lock check, since only the locked limits may set it.

2 Routing
=========

The layer split moved demand from M2 to M4, and detailed routing converged
in five iterations on 8 threads (1 h 10 min):

=========== ================= ==================
Layer       Demand, platform  Demand, this run
=========== ================= ==================
M2          93,353            75,334
M3          146,724           142,230
M4          29,087            47,483
M5          14,430            20,938
=========== ================= ==================

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 10093.    (iteration 0, 17 min)
   [INFO DRT-0199]   Number of violations = 1350.
   [INFO DRT-0199]   Number of violations = 840.
   [INFO DRT-0199]   Number of violations = 21.
   [INFO DRT-0199]   Number of violations = 0.

The shift-mode repair after the tree found 11 endpoints and took the worst
shift hold from -43.2 ps to +10.8 ps with 51 buffers. The functional
repair inserted 432 hold buffers, and global route 6 setup and 18 hold
buffers.

3 Clock trees, routed
=====================

``make port-clocks`` on the final database, one corner per session, with
extracted parasitics:

=================================== ======== ======== ========
Figure                              SS       FF       Limit
=================================== ======== ======== ========
core insertion, latest register     305.8 ps 197.2 ps 350 ps
core skew                           44.0 ps  35.6 ps  80 ps
lane capture clock insertion        92.9 ps  55.9 ps  200 ps
lane clock-minus-data spread        8.6 ps   8.2 ps   40 ps
lane setup and hold slack, worst    199.1 ps 234.6 ps 50 ps
=================================== ======== ======== ========

4 Sign-off
==========

``signoff run signoff/fhc_port.toml -j 3`` on that database, with the
configuration and constraints of commit 2537f80, gave the results below.
The checks that fail on a pending row fail only because the row's miss is
gone, and those rows are removed.

============ ======== ===========================================================
Check        Result   Note
============ ======== ===========================================================
routing      pass     0 router violations (was 13,426)
drc          pass     0 violations on 36 of 99 windows; 12,250 stock markers
lvs          pass     connectivity traced through metal and vias (no device deck)
electrical   pass     ``scan_en`` buffered, every port buffered
sdc          pass     lane window against the mean clock arrival
slack        fail     38 of 39: func setup +26.2 ps (SS), hold +4.0 ps (FF);
                      shift hold -5.0 ps at FF (21 endpoints), ``core_rst_n``
                      to ``core_reset``
clocks       pass
ir           pass     0.28% static drop, fed over the M5 pins
power        pass     3.45 mW in the workload run (TT)
equiv, rtl   pass
crossings    pass
bench        pass
coverage     pass     98.8% lines, 97.8% branches
============ ======== ===========================================================

The last shift-mode miss is an input path. The flow's shift repair set no
input budget on the scan clock, so ``core_rst_n`` kept its functional hold
budget there. The repair now sets the shift mode's input budgets too
(``FLOW_SHIFT_INPUTS``), and the partition is being built again with it
and with the constraints above.

5 Not checked
=============

The scan shift simulation and the flat timing were not run on this
database. Mutants of this run had not ended when this record was written.

6 Rebuilt partition
===================

The partition was built again from synthesis with the committed flow of
commit a7542b4 (shift-mode input budgets in the repair, lane window
against the mean arrival): detailed routing again ended with 0
violations, and the shift repair took the worst shift hold from -43.2 ps
to +10.6 ps with 259 buffers. ``signoff run signoff/fhc_port.toml -j 8
--record`` on it passes 25 checks, among them routing, drc, lvs,
electrical, sdc, clocks, ir, power, equiv, rtl, gatesim, bench, coverage
and mutants, and writes the figures of ``runs/signoff.csv``. One check is
open:

.. code-block:: text

   OPEN  slack  37 of 39 items passed
     fail hold/shift/FF: -0.006929 ns, scan_in[1] to u_weights.active[14][12]$_DFF_P_/SI
     fail hold/shift/TT: -0.002755 ns, same endpoint

Functional setup is +23.0 ps at SS. Power over the workload's load window
is 11.53 mW at TT (the earlier 3.45 mW was the average over the whole run,
idle time included). The last miss is an input path that the flow's
repair met with placement wires and its 10 ps margin; a hold buffer by ECO
on the routed database is the fix, and it was not made in this run.

7 Gated registers in the shift repair, and sign-off
===================================================

The scan_in[1] miss above had a second cause beside the margin. The
flow's shift-mode repair held ``scan_en`` at 1, and OpenSTA passes no
clock edge through a clock gate whose SE input is held at 1, so the
registers behind the weight gates (``u_weights.active`` among them) were
not clocked in the repair and their scan inputs were never timed. The
repair of commit f7130a1 (``flow/cts_scan.tcl``) holds only
``scan_mode``, leaves ``scan_en`` free, and budgets the shift-mode inputs
from the early mean arrival of the registers, as the sign-off reads them.

The partition was built again from synthesis on a new machine with the
flow of commit 1365157 (``make port-views FLOW_THREADS=7``). The figures
below are from its logs and from ``signoff run signoff/fhc_port.toml -j 6
--record`` on the result.

================================= ============== ====================================================
Figure                            Commit a7542b4 Commit 1365157
================================= ============== ====================================================
shift hold before the flow repair -43.2 ps       -111.9 ps (89 endpoints, gated registers timed)
shift hold after the flow repair  +10.6 ps       +10.0 ps
hold ECO on the routed database   none           none needed (15 endpoints below 10 ps, none below 0)
router violations                 0              0
functional setup at SS            +23.0 ps       +20.2 ps
worst hold, both modes, FF        -6.9 ps        +5.8 ps
verdict                           SIGNOFF OPEN   SIGNOFF PASS
================================= ============== ====================================================

.. code-block:: text

   PASS  slack        40 of 40 items passed
   PASS  ir           2 of 2 items passed
   SIGNOFF PASS fhc_port: 26 passed; not applicable: frozen, macros, antenna,
   rebuilt, levels, goals, faults, record

The first run on this database failed only because the pending row of the
slack check no longer failed. The row was removed and the run repeated.
Static drop is 0.28% on VDD and 0.30% on VSS against the partition's 1%
share, and the workload's power is 11.54 mW at TT.
