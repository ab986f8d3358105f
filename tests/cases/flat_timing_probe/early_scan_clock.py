# ============================================================================
# early_scan_clock.py
# Bad scan clock input: partition 5 taken off the scan tree
# ============================================================================
#
# Run with: openroad -python tests/cases/flat_timing_probe/early_scan_clock.py IN OUT

import sys

import odb

database = odb.dbDatabase.create()
odb.read_db(database, sys.argv[1])
block = database.getChip().getBlock()

# The pin moves to the port buffer's output, ahead of the whole tree, as
# the placement repair had left it at u_port0
port_net = block.findBTerm("scan_clk").getNet()
port_buffer = [iterm for iterm in port_net.getITerms() if iterm.isInputSignal()][0].getInst()
root = port_buffer.getFirstOutput().getNet()
pin = block.findInst("u_port5").findITerm("scan_clk")
if pin.getNet().getId() == root.getId():
    sys.exit("u_port5/scan_clk is already on the scan clock root")
# The tree's nets are held from the resizer, and odb changes no held net
pin.getNet().setDoNotTouch(False)
root.setDoNotTouch(False)
pin.disconnect()
pin.connect(root)

odb.write_db(database, sys.argv[2])
