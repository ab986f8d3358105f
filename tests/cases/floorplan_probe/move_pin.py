# ============================================================================
# move_pin.py
# Bad floorplan input: a lane pin moved to the north edge
# ============================================================================
#
# Run with: openroad -python tests/cases/floorplan_probe/move_pin.py IN OUT

import sys

import odb

database = odb.dbDatabase.create()
odb.read_db(database, sys.argv[1])
block = database.getChip().getBlock()
die = block.getDieArea()
for pin in block.findBTerm("rx_data[3]").getBPins():
    box = pin.getBoxes()[0]
    odb.dbBox_destroy(box)
    odb.dbBox_create(pin, block.getTech().findLayer("M5"), die.xMin() + 2000, die.yMax() - 600, die.xMin() + 2024, die.yMax())
odb.write_db(database, sys.argv[2])
