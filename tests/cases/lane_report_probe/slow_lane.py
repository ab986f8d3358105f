# ============================================================================
# slow_lane.py
# Bad lane input: six buffers in front of one lane
# ============================================================================
#
# Run with: openroad -python tests/cases/lane_report_probe/slow_lane.py IN OUT

import sys

import odb

database = odb.dbDatabase.create()
odb.read_db(database, sys.argv[1])
block = database.getChip().getBlock()
buffer = database.findMaster("BUFx2_ASAP7_75t_R")

# The chain sits at the pin, so only its cells add delay
pin = block.findBTerm("rx_data[5]")
x, y = pin.getFirstPinLocation()[1:]
loads = list(pin.getNet().getITerms())
driver = pin.getNet()
for stage in range(6):
    cell = odb.dbInst_create(block, buffer, f"probe_lane_{stage}")
    cell.setLocation(x, y + 1000)
    cell.setPlacementStatus("PLACED")
    cell.findITerm("A").connect(driver)
    driver = odb.dbNet_create(block, f"probe_lane_{stage}")
    cell.findITerm("Y").connect(driver)
for load in loads:
    load.disconnect()
    load.connect(driver)

odb.write_db(database, sys.argv[2])
