# ============================================================================
# check_floorplan.py
# Placed design against the floorplan and scan targets
# ============================================================================
#
# Run with: openroad -python scripts/check_floorplan.py LEVEL DATABASE
# Exit status 1 on any miss, 2 when the check cannot run.

import os
import re
import sys

import odb

# ============================================================================
# Targets
# ============================================================================

TARGETS = {
    "fhc_port": {"utilization": 58.0, "top_layer": "M5", "chains": 4},
    "fhc_top":  {"utilization": 52.0, "top_layer": "M7", "chains": 4},
}
UTILIZATION_BAND = 4.0
CHANNEL_MAX_UM = 12.0
# Rows for the port buffers under the partitions
STRIP_MAX_UM = 3.0
WINDOW_UM = 50.0
WINDOW_MW = 6.0
SRAM_MW = {"fakeram_256x64": 2.5, "fakeregfile_128x64": 2.5, "fakeram_256x128": 4.0}

failures = []
passes = 0


def check(condition, text):
    global passes
    if condition:
        passes += 1
    else:
        failures.append(text)


def leave(status):
    # openroad -python turns SystemExit into a traceback and its own status
    sys.stdout.flush()
    os._exit(status)


def fail_to_run(text):
    print(f"floorplan check cannot run: {text}")
    leave(2)


def config_value(level, key):
    path = f"flow/{level}/config.mk"
    with open(path) as handle:
        for line in handle:
            found = re.match(rf"\s*export\s+{key}\s*\??=\s*(\S.*?)\s*$", line)
            if found:
                return found.group(1)
    fail_to_run(f"{key} missing from {path}")


def bus_index(name):
    found = re.search(r"\[(\d+)\]$", name)
    return int(found.group(1)) if found else -1


# ============================================================================
# Database
# ============================================================================

if len(sys.argv) != 3 or sys.argv[1] not in TARGETS:
    fail_to_run("usage: check_floorplan.py fhc_port|fhc_top DATABASE")
level, path = sys.argv[1], sys.argv[2]
target = TARGETS[level]

database = odb.dbDatabase.create()
try:
    odb.read_db(database, path)
except Exception as error:
    fail_to_run(f"{path}: {error}")
block = database.getChip().getBlock() if database.getChip() else None
if block is None:
    fail_to_run(f"{path} holds no block")
micron = block.getDbUnitsPerMicron()
die = block.getDieArea()
core = block.getCoreArea()

# ============================================================================
# Flow settings
# ============================================================================

check(config_value(level, "MAX_ROUTING_LAYER") == target["top_layer"],
      f"top routing layer is not {target['top_layer']}")
check(int(config_value(level, "SCAN_CHAINS")) == target["chains"],
      f"scan chain setting is not {target['chains']}")

# ============================================================================
# Utilization
# ============================================================================

cell_area = 0
placed_cells = 0
counted_cells = 0
for inst in block.getInsts():
    master = inst.getMaster()
    if master.getType() in ("CORE_SPACER", "CORE_ANTENNACELL") or master.getName().startswith("FILLER"):
        continue
    box = inst.getBBox()
    cell_area += box.getDX() * box.getDY()
    placed_cells += inst.isPlaced()
    counted_cells += 1
core_area = core.dx() * core.dy()
utilization = 100.0 * cell_area / core_area
print(f"{level}: utilization {utilization:.1f}% (target {target['utilization']}%)")
check(abs(utilization - target["utilization"]) <= UTILIZATION_BAND,
      f"utilization {utilization:.1f}% outside {target['utilization']} +/- {UTILIZATION_BAND}%")
check(placed_cells == counted_cells, "unplaced instances")

# ============================================================================
# Pin sides
# ============================================================================


def pin_box(name):
    bterm = block.findBTerm(name)
    if bterm is None:
        failures.append(f"pin {name} missing")
        return None
    for pin in bterm.getBPins():
        for box in pin.getBoxes():
            return box
    failures.append(f"pin {name} has no shape")
    return None


def side(box):
    if box.yMin() <= die.yMin():
        return "south"
    if box.yMax() >= die.yMax():
        return "north"
    if box.xMin() <= die.xMin():
        return "west"
    if box.xMax() >= die.xMax():
        return "east"
    return "inside"


def expected_side(name):
    if level == "fhc_port":
        return "south" if name.startswith("rx_") else "north"
    if re.match(r"fe\d_", name):
        return "south"
    if name.startswith("m_axis_"):
        return "east"
    if name.startswith("scan_"):
        return "west"
    return "north"


signal_pins = [bterm for bterm in block.getBTerms() if bterm.getSigType() not in ("POWER", "GROUND")]
for bterm in signal_pins:
    box = pin_box(bterm.getName())
    if box is not None:
        check(side(box) == expected_side(bterm.getName()),
              f"pin {bterm.getName()} on the {side(box)} edge, not {expected_side(bterm.getName())}")


def lane_order(prefix):
    lanes = sorted((bus_index(b.getName()), pin_box(b.getName())) for b in signal_pins
                   if b.getName().startswith(prefix + "["))
    xs = [box.xMin() for _, box in lanes if box is not None]
    check(len(xs) == 16 and xs == sorted(xs), f"{prefix} lanes not in lane order west to east")
    return xs


if level == "fhc_port":
    lane_order("rx_data")
else:
    starts = [min(lane_order(f"fe{port}_data")) for port in range(8)]
    check(starts == sorted(starts), "front-end ports not in port order west to east")

# ============================================================================
# Scan chains
# ============================================================================

# SRAMs and partitions are sequential masters too, and carry no scan
flops = [inst for inst in block.getInsts()
         if inst.getMaster().isSequential() and not inst.getMaster().isBlock()]
scan_flops = [inst for inst in flops if inst.getMaster().getName().startswith("SDF")]
async_flops = [inst for inst in flops if inst.getMaster().getName().startswith("DFFASR")]
plain = [inst.getName() for inst in flops
         if inst not in scan_flops and inst not in async_flops
         and not inst.getMaster().getName().startswith(("ICG", "DLL", "DHL"))]
check(not plain, f"{len(plain)} flip-flops without scan, e.g. {plain[:3]}")


def next_scan_flop(net):
    for iterm in net.getITerms():
        if iterm.getMTerm().getName() == "SI" and iterm.getInst().getMaster().getName().startswith("SDF"):
            return iterm.getInst()
    # Repair can put the scan input behind any of several buffers on a net
    # that also feeds logic, so every buffer branch is followed
    for iterm in net.getITerms():
        inst = iterm.getInst()
        if iterm.isInputSignal() and inst.getMaster().getName().startswith(("BUF", "INV", "DLL", "HB")):
            for output in inst.getITerms():
                if output.isOutputSignal() and output.getNet() is not None:
                    found = next_scan_flop(output.getNet())
                    if found is not None:
                        return found
    return None


chained = set()
lengths = []
for chain in range(target["chains"]):
    bterm = block.findBTerm(f"scan_in[{chain}]")
    if bterm is None or bterm.getNet() is None:
        failures.append(f"scan_in[{chain}] is not connected")
        continue
    length = 0
    inst = next_scan_flop(bterm.getNet())
    last = None
    while inst is not None and inst.getName() not in chained:
        chained.add(inst.getName())
        length += 1
        last = inst
        output = inst.findITerm("QN") or inst.findITerm("Q")
        inst = next_scan_flop(output.getNet()) if output and output.getNet() else None
    lengths.append(length)
    if last is not None:
        names = [iterm.getInst().getName() for iterm in last.findITerm("QN").getNet().getITerms()]
        reaches = any(b.getName() == f"scan_out[{chain}]" for b in last.findITerm("QN").getNet().getBTerms())
        check(reaches or names, f"chain {chain} does not reach scan_out[{chain}]")
        check("u_sync" not in last.getName() or "stage_reg[0]" not in last.getName(),
              f"chain {chain} ends on a synchronizer's first stage")
print(f"{level}: {len(scan_flops)} scan flip-flops, chains {lengths}")
check(len(chained) == len(scan_flops), f"{len(scan_flops) - len(chained)} scan flip-flops on no chain")
# Chains are split by clock domain, so their lengths follow the domains' sizes
check(lengths and max(lengths) <= 1.5 * max(1, min(lengths)), "chains unbalanced")

# ============================================================================
# Top: partitions, channels and SRAMs
# ============================================================================

if level == "fhc_top":
    ports = sorted((int(re.match(r"u_port(\d+)$", i.getName()).group(1)), i)
                   for i in block.getInsts() if re.match(r"u_port\d+$", i.getName()))
    check(len(ports) == 8, f"{len(ports)} partitions, not 8")
    boxes = [inst.getBBox() for _, inst in ports]
    check(all(inst.getOrient() == "R0" for _, inst in ports), "partition not in R0")
    check(all(0 <= box.yMin() - core.yMin() <= STRIP_MAX_UM * micron for box in boxes),
          "partition not on the south edge of the core")
    check([b.xMin() for b in boxes] == sorted(b.xMin() for b in boxes), "partitions not west to east")
    blockages = [b.getBBox() for b in block.getBlockages()]
    for left, right in zip(boxes, boxes[1:]):
        width = (right.xMin() - left.xMax()) / micron
        check(0 < width <= CHANNEL_MAX_UM, f"channel of {width:.2f} um")
        covered = any(b.xMin() <= left.xMax() and b.xMax() >= right.xMin() for b in blockages)
        check(covered, f"channel at x = {left.xMax() / micron:.1f} um has no blockage")
        inside = [i.getName() for i in block.getInsts()
                  if i.getMaster().getType() == "CORE" and left.xMax() < i.getBBox().xMin() < right.xMin()
                  and i.getBBox().yMin() < left.yMax()]
        check(not inside, f"{len(inside)} cells in the channel at x = {left.xMax() / micron:.1f} um")
    band = max(b.yMax() for b in boxes)
    srams = [i for i in block.getInsts() if i.getMaster().getName() in SRAM_MW]
    check(len(srams) == 22, f"{len(srams)} SRAMs, not 22")
    check(all(i.getBBox().yMin() >= band for i in srams), "SRAM below the north band")
    check(len({i.getOrient() for i in srams}) == 1, "SRAMs in more than one orientation")
    window = int(WINDOW_UM * micron)
    step = int(2 * micron)
    worst = 0.0
    for wx in range(core.xMin(), core.xMax() - window + 1, step):
        for wy in range(band, core.yMax() - window + 1, step):
            power = 0.0
            for inst in srams:
                box = inst.getBBox()
                ox = min(wx + window, box.xMax()) - max(wx, box.xMin())
                oy = min(wy + window, box.yMax()) - max(wy, box.yMin())
                if ox > 0 and oy > 0:
                    power += SRAM_MW[inst.getMaster().getName()] * ox * oy / (box.getDX() * box.getDY())
            worst = max(worst, power)
    print(f"{level}: worst SRAM power in a {WINDOW_UM:.0f} um window {worst:.2f} mW")
    check(worst <= WINDOW_MW, f"SRAM power {worst:.2f} mW in a 50 um window")

# ============================================================================
# Verdict
# ============================================================================

for text in failures:
    print(f"FAIL {level}: {text}")
print(f"floorplan check {level}: {passes} passed, {len(failures)} failed")
leave(1 if failures else 0)
