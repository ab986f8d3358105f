# ============================================================================
# corner_missing.py
# Bad parasitics input: a SPEF folder without its fast corner
# ============================================================================
#
# Run with: python3 tests/cases/flat_timing_probe/corner_missing.py SOURCE OUT

import os
import shutil
import sys

source, out = sys.argv[1], sys.argv[2]
os.makedirs(out, exist_ok=True)
for name in os.listdir(out):
    os.remove(os.path.join(out, name))

# Only the slow corner is kept, as after an extraction that stopped early
if os.path.isfile(os.path.join(source, "SS.spef")):
    shutil.copy(os.path.join(source, "SS.spef"), out)
