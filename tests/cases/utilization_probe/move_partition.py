# ============================================================================
# move_partition.py
# Bad channel input: partition 3 moved 15 um east
# ============================================================================
#
# Run with: openroad -python tests/cases/utilization_probe/move_partition.py IN OUT

import sys

import odb

database = odb.dbDatabase.create()
odb.read_db(database, sys.argv[1])
block = database.getChip().getBlock()

partition = block.findInst("u_port3")
x, y = partition.getLocation()
partition.setPlacementStatus("PLACED")
partition.setLocation(x + 15 * block.getDbUnitsPerMicron(), y)

odb.write_db(database, sys.argv[2])
