# ============================================================================
# eco_route.py
# Detailed route of the hold buffers' nets alone
# ============================================================================

# Run by final_eco.tcl after the place step of eco_buffer.tcl. Every
# routed signal net that the buffers did not touch is held for the length
# of the detailed route: its wire is detached and its shapes stand in as
# special wiring, which the router treats as fixed. The router then visits
# the touched nets only. On a routed top whose wires were all open to it,
# the first pass reworked the whole die, grew to 30 GB and left 824
# spacing markers far from the edits.

import os
import re
import time

import odb
from openroad import Design, Tech

tech = Tech()
design = Design(tech)
design.readDb(os.environ["ECO_DB"])
block = design.getBlock()
started = time.time()

with open(os.environ["ECO_NETS"]) as names:
    touched = {line.strip() for line in names if line.strip()}

# Raw opcode of a patch in a wire's encoding
RECT = 14


def patches(wire):
    """Patch rectangles of a wire, which the path iterator leaves out."""
    raw = [(wire.getOpcode(i) & 0x1F, wire.getData(i)) for i in range(wire.length())]
    deltas = [
        [raw[i][1], raw[i + 1][1], raw[i + 2][1], raw[i + 3][1]]
        for i in range(len(raw))
        if raw[i][0] == RECT
    ]
    found = []
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    layer = None
    x = y = 0
    while True:
        opcode = decoder.next()
        if opcode == odb.dbWireDecoder.END_DECODE:
            break
        if opcode in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT):
            layer = decoder.getLayer()
        elif opcode == odb.dbWireDecoder.POINT:
            x, y = decoder.getPoint()
        elif opcode == odb.dbWireDecoder.POINT_EXT:
            x, y = decoder.getPoint_ext()[:2]
        elif opcode == odb.dbWireDecoder.TECH_VIA:
            layer = decoder.getTechVia().getTopLayer()
        elif opcode == odb.dbWireDecoder.VIA:
            layer = decoder.getVia().getTopLayer()
        elif opcode == odb.dbWireDecoder.RECT:
            dx1, dy1, dx2, dy2 = deltas[len(found)]
            found.append((layer, x + dx1, y + dy1, x + dx2, y + dy2))
    if len(found) != len(deltas):
        raise RuntimeError(f"{wire.getNet().getName()}: {len(found)} patches decoded, {len(deltas)} encoded")
    return found


def hold(net):
    """Wire detached, shapes copied to a special wire, net made special."""
    wire = net.getWire()
    swire = odb.dbSWire_create(net, "ROUTED")
    count = 0
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    item = odb.dbWirePathShape()
    while paths.getNextPath(path):
        while paths.getNextShape(item):
            shape = item.shape
            if shape.isVia():
                x, y = shape.getViaXY()
                via = shape.getTechVia()
                if via is None:
                    via = shape.getVia()
                odb.dbSBox_create(swire, via, x, y, "NONE")
            else:
                odb.dbSBox_create(swire, shape.getTechLayer(), shape.xMin(), shape.yMin(),
                                  shape.xMax(), shape.yMax(), "NONE")
            count += 1
    for layer, x1, y1, x2, y2 in patches(wire):
        odb.dbSBox_create(swire, layer, min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2), "NONE")
        count += 1
    # The router reads the guides of special nets too (DRT-0218), so they
    # are kept aside and given back afterwards
    guides = []
    for guide in net.getGuides():
        box = guide.getBox()
        guides.append((guide.getLayer(), guide.getViaLayer(), (box.xMin(), box.yMin(), box.xMax(), box.yMax()),
                       guide.isCongested(), guide.isJumper(), guide.isConnectedToTerm()))
        box.thisown = True
    net.clearGuides()
    wire.detach()
    net.setSpecial()
    return (wire, swire, guides), count


def release(net, kept):
    wire, swire, guides = kept
    odb.dbSWire_destroy(swire)
    net.clearSpecial()
    if net.getWire() is not None:
        odb.dbWire_destroy(net.getWire())
    wire.attach(net)
    for layer, via_layer, box, congested, jumper, term in guides:
        guide = odb.dbGuide.create(net, layer, via_layer, odb.Rect(*box), congested)
        guide.setIsJumper(jumper)
        guide.setIsConnectedToTerm(term)


# Held nets
held = {}
shapes = 0
for net in block.getNets():
    if net.isSpecial() or net.getSigType() in ("POWER", "GROUND") or net.getName() in touched:
        continue
    if net.getWire() is None:
        continue
    kept, count = hold(net)
    held[net.getName()] = (net, kept)
    shapes += count

# Access points of the earlier route are dropped, as a session read from
# DEF would have none: with them the router crashed in writing its own
# (io::Writer::updateDbAccessPoints)
for inst in block.getInsts():
    for iterm in inst.getITerms():
        iterm.clearPrefAccessPoints()
for point in list(block.getAccessPoints()):
    odb.dbAccessPoint.destroy(point)

open_nets = [name for name in touched if block.findNet(name) is not None]
print(f"[INFO FLW-0150] {len(held)} nets held with {shapes} shapes, {len(open_nets)} nets open to the router"
      f" ({time.time() - started:.0f} s)", flush=True)


def tcl(command):
    """A Tcl command of the session, whose error is raised here."""
    design.evalTclString(f"set ::eco_status [catch {{{command}}} ::eco_message]")
    if design.evalTclString("set ::eco_status") != "0":
        raise RuntimeError(design.evalTclString("set ::eco_message"))


def violations(path):
    """Markers of a router report and the nets named in them."""
    count = 0
    names = set()
    if os.path.exists(path):
        with open(path) as report:
            for line in report:
                if "violation type" in line:
                    count += 1
                elif line.strip().startswith("srcs:"):
                    for source in line.split()[1:]:
                        kind, _, name = source.rpartition(":")
                        if kind in ("", "net"):
                            names.add(name)
    return count, names


# Detailed route. A held net that the router names in a marker, or whose
# pin has no access point (DRT-1231), is given back to it and the route
# runs again in a new session on this one's result, since a second route
# in one session keeps the nets special that it first read so (DRT-0218).
# A Python session starts on one thread whatever -threads says.
tcl(f"set_thread_count {os.environ.get('NUM_CORES', '1')}")
drc = os.path.join(os.environ["REPORTS_DIR"], "6_1_eco_route_drc.rpt")
arguments = f"-output_drc {drc} -verbose 1 {os.environ.get('ECO_ROUTE_ARGS', '')}"
attempt = int(os.environ.get("ECO_ROUTE_ROUND", "1"))
tries = int(os.environ["ECO_ROUTE_TRIES"])
freed = []
names = set()
try:
    tcl(f"detailed_route {arguments}")
    markers, names = violations(drc)
    freed = sorted(name for name in names if name in held)
except RuntimeError as error:
    match = re.search(r"Pin (\S+) does not have access point", str(error))
    if not match:
        raise
    inst_name, _, term_name = match.group(1).replace("\\", "").rpartition("/")
    inst = block.findInst(inst_name)
    net = inst.findITerm(term_name).getNet() if inst is not None else None
    if net is None or net.getName() not in held:
        raise
    freed = [net.getName()]
    markers = -1
    print(f"[WARNING FLW-0141] no access point at {match.group(1)}", flush=True)
print(f"[INFO FLW-0147] route {attempt}: {markers} violations, {len(freed)} held nets among them"
      f" ({time.time() - started:.0f} s)", flush=True)

unrouted = [name for name in open_nets if block.findNet(name).getWire() is None]
for net, kept in held.values():
    release(net, kept)

# A marker between open nets alone that the router's own iterations left
# is routed again from nothing: their wires are removed for the next run
rerouted = sorted(name for name in names if name in touched and name not in held and block.findNet(name) is not None)
if markers and not freed and rerouted and attempt < tries:
    for name in rerouted:
        wire = block.findNet(name).getWire()
        if wire is not None:
            odb.dbWire_destroy(wire)
    print(f"[WARNING FLW-0149] {len(rerouted)} open nets routed again from nothing: {' '.join(rerouted[:20])}", flush=True)
if markers and (freed or rerouted) and attempt < tries:
    print(f"[WARNING FLW-0148] {len(freed)} held nets given to the router: {' '.join(freed[:20])}", flush=True)
    partial = os.environ["ECO_OUT"] + ".partial"
    nets = partial + ".nets"
    design.writeDb(partial)
    with open(nets, "w") as out:
        out.write("\n".join(sorted(touched | set(freed))) + "\n")
    environment = dict(os.environ, ECO_DB=partial, ECO_NETS=nets, ECO_ROUTE_ROUND=str(attempt + 1))
    executable = os.environ["OPENROAD_EXE"]
    os.execve(executable, [executable, "-exit", "-no_init", "-no_splash", "-threads",
                           os.environ.get("NUM_CORES", "1"), "-python", os.path.abspath(__file__)], environment)

print(f"[INFO FLW-0151] ECO detailed route ended with {markers} violations after {attempt} runs"
      f" ({time.time() - started:.0f} s)", flush=True)
if markers or unrouted:
    raise RuntimeError(f"ECO detailed route left {markers} violations ({drc}) and {len(unrouted)} nets without a wire")

# The final stage erases the route stage's FILL_CELLS, so the fill cells
# are the kit's filler and decap masters in every flavour loaded
fill = os.environ.get("FILL_CELLS", "").split() or sorted(
    master.getName()
    for library in design.getDb().getLibs()
    for master in library.getMasters()
    if re.match(r"(FILLER|DECAP)\w*_ASAP7_75t_(R|L|SL)$", master.getName()))
if not fill:
    raise RuntimeError("no fill cells found")
tcl(f"filler_placement {{{' '.join(fill)}}}")
tcl("check_placement")
tcl("global_connect")
design.writeDb(os.environ["ECO_OUT"])
for leftover in (os.environ["ECO_OUT"] + ".partial", os.environ["ECO_OUT"] + ".partial.nets"):
    if os.path.exists(leftover):
        os.remove(leftover)
