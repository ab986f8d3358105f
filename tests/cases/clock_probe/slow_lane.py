# ============================================================================
# slow_lane.py
# Bad clock input: one lane's capture clock delayed
# ============================================================================
#
# Run with: openroad -python tests/cases/clock_probe/slow_lane.py IN OUT
# then: make port-clocks REPORT_DB=OUT, which must fail on the lane spread.

import sys

import odb

database = odb.dbDatabase.create()
odb.read_db(database, sys.argv[1])
block = database.getChip().getBlock()

# Rise capture flop of lane 5, found behind the lane's port buffer
port_net = block.findBTerm("rx_data[5]").getNet()
buffer = port_net.getITerms()[0].getInst()
flops = [iterm.getInst() for iterm in buffer.findITerm("Y").getNet().getITerms()
         if iterm.getMTerm().getName() == "D"]
flop = [inst for inst in flops if inst.getMaster().getName().startswith("SDFH")][0]

# Four buffers in front of its clock pin, placed on the flop
clock_pin = flop.findITerm("CLK")
net = clock_pin.getNet()
clock_pin.disconnect()
master = database.findMaster("BUFx2_ASAP7_75t_R")
x, y = flop.getLocation()
for stage in range(4):
    inst = odb.dbInst_create(block, master, f"slow_lane_buffer_{stage}")
    inst.setLocation(x, y)
    inst.setPlacementStatus("PLACED")
    inst.findITerm("A").connect(net)
    net = odb.dbNet_create(block, f"slow_lane_clock_{stage}")
    inst.findITerm("Y").connect(net)
clock_pin.connect(net)
odb.write_db(database, sys.argv[2])
