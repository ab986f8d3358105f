# ============================================================================
# open_root_gate.py
# Bad idle input: the partition's root clock gate bypassed
# ============================================================================
#
# Run with: openroad -python tests/cases/idle_ratio_probe/open_root_gate.py IN OUT

import sys

import odb

database = odb.dbDatabase.create()
odb.read_db(database, sys.argv[1])
block = database.getChip().getBlock()

# The gate's loads move to its own clock input. It closes only once the
# pipeline has drained, so the bench still passes and only idle power grows.
gate = block.findInst("u_ctrl.u_root_gate.u_icg")
if gate is None:
    sys.exit("u_ctrl.u_root_gate.u_icg is not in the database")
clock = gate.findITerm("CLK").getNet()
for load in list(gate.findITerm("GCLK").getNet().getITerms()):
    if load.getInst() != gate:
        load.disconnect()
        load.connect(clock)

odb.write_db(database, sys.argv[2])
