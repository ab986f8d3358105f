# ============================================================================
# swap_slvt.py
# Bad flavor input: every other cell swapped to SLVT
# ============================================================================
#
# Run with: openroad -python tests/cases/vt_share_probe/swap_slvt.py IN OUT

import re
import sys

import odb

database = odb.dbDatabase.create()
odb.read_db(database, sys.argv[1])
block = database.getChip().getBlock()

for index, inst in enumerate(block.getInsts()):
    name = inst.getMaster().getName()
    if index % 2 or not re.search(r"_ASAP7_75t_[LR]$", name) or name.startswith(("TAPCELL", "FILLER", "DECAP")):
        continue
    master = database.findMaster(re.sub(r"_[LR]$", "_SL", name))
    if master is not None:
        inst.swapMaster(master)

odb.write_db(database, sys.argv[2])
