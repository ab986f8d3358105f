# ============================================================================
# open_gates.py
# Bad idle input: every clock gate of the partition bypassed
# ============================================================================
#
# Run with: openroad -python tests/cases/idle_ratio_probe/open_gates.py IN OUT

import sys

import odb

database = odb.dbDatabase.create()
odb.read_db(database, sys.argv[1])
block = database.getChip().getBlock()

# The loads of each gate move to the gate's own clock input
for gate in block.getInsts():
    if not gate.getMaster().getName().startswith("ICG"):
        continue
    clock = gate.findITerm("CLK").getNet()
    for load in list(gate.findITerm("GCLK").getNet().getITerms()):
        if load.getInst() != gate:
            load.disconnect()
            load.connect(clock)

odb.write_db(database, sys.argv[2])
