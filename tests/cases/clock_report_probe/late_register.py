# ============================================================================
# late_register.py
# Bad clock input: one core register clocked through ten buffers
# ============================================================================
#
# Run with: openroad -python tests/cases/clock_report_probe/late_register.py IN OUT

import sys

import odb

database = odb.dbDatabase.create()
odb.read_db(database, sys.argv[1])
block = database.getChip().getBlock()
buffer = database.findMaster("BUFx2_ASAP7_75t_R")

register = block.findInst("st_align$_DFF_P_")
clock_pin = register.findITerm("CLK")
driver = clock_pin.getNet()
clock_pin.disconnect()
x, y = register.getLocation()
for stage in range(10):
    cell = odb.dbInst_create(block, buffer, f"probe_clock_{stage}")
    cell.setLocation(x, y)
    cell.setPlacementStatus("PLACED")
    cell.findITerm("A").connect(driver)
    driver = odb.dbNet_create(block, f"probe_clock_{stage}")
    cell.findITerm("Y").connect(driver)
clock_pin.connect(driver)

odb.write_db(database, sys.argv[2])
