# ============================================================================
# break_chain.py
# Bad scan input: one chain cut at a flop
# ============================================================================
#
# Run with: openroad -python tests/cases/scan_probe/break_chain.py IN OUT [si|se]
#
# The flop 100 places before scan_out[1] takes its scan input (si, the
# default) or its scan enable (se) from its own data input. The first cut is
# seen by the trace and the simulation, the second by the simulation only.
# The scan shift must then exit with status 1, not 0 and not 2:
#
#   openroad -python tests/cases/scan_probe/break_chain.py \
#     build/flow/results/asap7/fhc_port/base/3_place.odb build/scan_sim/probe.odb
#   SCAN_SIM_OUT=build/scan_sim/probe scripts/scan_shift.sh fhc_port build/scan_sim/probe.odb; test $? -eq 1

import sys

import odb

pin = sys.argv[3] if len(sys.argv) > 3 else "si"
database = odb.dbDatabase.create()
odb.read_db(database, sys.argv[1])
block = database.getChip().getBlock()

# Walk back along chain 1 through buffers, inverters and lockup latches
net = block.findBTerm("scan_out[1]").getNet()
flops = 0
while True:
    inst = net.getFirstOutput().getInst()
    if inst.getMaster().getName().startswith("SDF"):
        flops += 1
        if flops == 100:
            break
        net = inst.findITerm("SI").getNet()
    else:
        net = (inst.findITerm("A") or inst.findITerm("D")).getNet()

data = inst.findITerm("D").getNet()
cut = inst.findITerm(pin.upper())
cut.disconnect()
cut.connect(data)
print(f"break_chain: {inst.getName()} takes {pin.upper()} from its D net {data.getName()}")
odb.write_db(database, sys.argv[2])
