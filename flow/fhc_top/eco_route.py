# ============================================================================
# eco_route.py
# Detailed route of the hold buffers' nets alone
# ============================================================================

# Run by final_eco.tcl after the remove step of eco_trim.tcl and the place
# step of eco_buffer.tcl. Every
# routed signal net that the buffers did not touch is held for the length
# of the detailed route: its wire is detached and its shapes stand in as
# special wiring, which the router treats as fixed. The router then visits
# the touched nets only. On a routed top whose wires were all open to it,
# the first pass reworked the whole die, grew to 30 GB and left 824
# spacing markers far from the edits.

import os
import re
import sys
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

attempt = int(os.environ.get("ECO_ROUTE_ROUND", "1"))
tries = int(os.environ["ECO_ROUTE_TRIES"])
checking = os.environ.get("ECO_ROUTE_PHASE", "route") == "check"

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


def widen_guides(net):
    """Guides grown by one GCell on every side, within the die."""
    grid = block.getGCellGrid()
    step_x = grid.getGridPatternX(0)[2]
    step_y = grid.getGridPatternY(0)[2]
    die = block.getDieArea()
    guides = []
    for guide in net.getGuides():
        box = guide.getBox()
        grown = odb.Rect(max(die.xMin(), box.xMin() - step_x), max(die.yMin(), box.yMin() - step_y),
                         min(die.xMax(), box.xMax() + step_x), min(die.yMax(), box.yMax() + step_y))
        guides.append((guide.getLayer(), guide.getViaLayer(), grown, guide.isCongested(), guide.isJumper(),
                       guide.isConnectedToTerm()))
        box.thisown = True
    net.clearGuides()
    for layer, via_layer, box, congested, jumper, term in guides:
        guide = odb.dbGuide.create(net, layer, via_layer, box, congested)
        guide.setIsJumper(jumper)
        guide.setIsConnectedToTerm(term)


def tcl(command):
    """A Tcl command of the session, whose error is raised here."""
    design.evalTclString(f"set ::eco_status [catch {{{command}}} ::eco_message]")
    if design.evalTclString("set ::eco_status") != "0":
        raise RuntimeError(design.evalTclString("set ::eco_message"))


def markers_of(path):
    """Markers of a checker or router report: each its type and nets."""
    found = []
    if not os.path.exists(path):
        raise RuntimeError(f"no report {path}")
    with open(path) as report:
        for line in report:
            if line.startswith("violation type:"):
                found.append((line.split(":", 1)[1].strip(), []))
            elif line.strip().startswith("srcs:") and found:
                for source in line.split()[1:]:
                    kind, _, name = source.rpartition(":")
                    if kind in ("", "net"):
                        found[-1][1].append(name)
    return found


def next_session(phase, round_number, nets):
    """The database written aside and the script run again in a new session."""
    partial = os.environ["ECO_OUT"] + ".partial"
    design.writeDb(partial)
    listing = partial + f".{phase}.nets"
    with open(listing, "w") as out:
        out.write("\n".join(sorted(nets)) + "\n")
    environment = dict(os.environ, ECO_DB=partial, ECO_NETS=listing, ECO_ROUTE_ROUND=str(round_number),
                       ECO_ROUTE_PHASE=phase)
    executable = os.environ["OPENROAD_EXE"]
    os.execve(executable, [executable, "-exit", "-no_init", "-no_splash", "-threads",
                           os.environ.get("NUM_CORES", "1"), "-python", os.path.abspath(__file__)], environment)


def finish():
    """Fill, supply connections and the routed database."""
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
    partial = os.environ["ECO_OUT"] + ".partial"
    for leftover in [partial] + [f"{partial}.{phase}.nets" for phase in ("route", "check")]:
        if os.path.exists(leftover):
            os.remove(leftover)


# Check of the routed wires. The router checks the touched nets' new wires
# against the held nets as special wiring, and there it misses the corner
# rule: on the fifth-pass top its route ended with no violation, and the
# sign-off's routing check and the deck then found 23 corner-spacing
# markers between held nets and the hold buffers' nets (run record "Top
# fifth pass", section 6). So, once the router reports no violation, a new
# session reads the result with every wire as a plain wire and runs the
# router's own checker around the touched nets. A marker between two nets that names
# a touched net counts: its held net is given to the router, or, between
# touched nets alone, both are routed again from nothing, and the route
# runs again. Markers that name no touched net lie in wires that the ECO
# left as the detailed route made them, and are not judged here.
if checking:
    tcl(f"set_thread_count {os.environ.get('NUM_CORES', '1')}")
    # The checker reads the whole die in about 15 minutes, so it reads the
    # boxes around the touched nets' wires alone, merged where they meet
    reach = 2 * block.getDbUnitsPerMicron()
    boxes = []
    for name in sorted(touched):
        net = block.findNet(name)
        if net is None or net.getWire() is None:
            continue
        paths = odb.dbWirePathItr()
        paths.begin(net.getWire())
        path = odb.dbWirePath()
        item = odb.dbWirePathShape()
        box = None
        while paths.getNextPath(path):
            while paths.getNextShape(item):
                shape = item.shape
                edges = (shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax())
                box = edges if box is None else (min(box[0], edges[0]), min(box[1], edges[1]),
                                                 max(box[2], edges[2]), max(box[3], edges[3]))
        if box is not None:
            boxes.append([box[0] - reach, box[1] - reach, box[2] + reach, box[3] + reach])
    merged = True
    while merged:
        merged = False
        joined = []
        for box in boxes:
            for other in joined:
                if box[0] <= other[2] and other[0] <= box[2] and box[1] <= other[3] and other[1] <= box[3]:
                    other[:] = [min(box[0], other[0]), min(box[1], other[1]), max(box[2], other[2]),
                                max(box[3], other[3])]
                    merged = True
                    break
            else:
                joined.append(box)
        boxes = joined
    if not boxes:
        raise RuntimeError("no wire on any touched net to check")
    report = os.path.join(os.environ["REPORTS_DIR"], f"6_1_eco_route_check_{attempt}.rpt")
    markers = []
    for index, box in enumerate(boxes):
        part = f"{report}.{index}"
        tcl(f"drt::check_drc -box {{{' '.join(str(edge) for edge in box)}}} -output_file {part}")
        markers.extend(markers_of(part))
        os.remove(part)
    with open(report, "w") as out:
        for kind, nets in markers:
            out.write(f"violation type: {kind}\n\tsrcs: {' '.join('net:' + name for name in nets)}\n")
    print(f"[INFO FLW-0155] {len(boxes)} boxes around {len(touched)} touched nets checked"
          f" ({time.time() - started:.0f} s)", flush=True)
    counted = [(kind, nets) for kind, nets in markers if len(set(nets)) >= 2 and set(nets) & touched]
    freed = sorted({name for _, nets in counted for name in nets if name not in touched})
    rerouted = sorted({name for _, nets in counted if set(nets) <= touched for name in nets})
    kinds = sorted({kind for kind, _ in counted})
    print(f"[INFO FLW-0154] check {attempt}: {len(markers)} markers in the boxes, {len(counted)} between a touched net"
          f" and another ({', '.join(kinds) or 'none'}), {len(freed)} held nets among them"
          f" ({time.time() - started:.0f} s)", flush=True)
    if not counted:
        print(f"[INFO FLW-0151] ECO detailed route ended clean after {attempt} runs"
              f" ({time.time() - started:.0f} s)", flush=True)
        finish()
        # The session ends here; the route below is for the route phase
        sys.stdout.flush()
        os._exit(0)
    if attempt >= tries:
        raise RuntimeError(f"ECO route check left {len(counted)} markers on touched nets after {attempt} runs ({report})")
    for name in rerouted:
        net = block.findNet(name)
        if net is None:
            continue
        if net.getWire() is not None:
            odb.dbWire_destroy(net.getWire())
        widen_guides(net)
    print(f"[WARNING FLW-0148] {len(freed)} held nets given to the router: {' '.join(freed[:20])}", flush=True)
    if rerouted:
        print(f"[WARNING FLW-0149] {len(rerouted)} touched nets routed again from nothing: {' '.join(rerouted[:20])}",
              flush=True)
    next_session("route", attempt + 1, touched | set(freed))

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
# is routed again from nothing: their wires are removed for the next run.
# Their guides also grow by one GCell on every side, because on the same
# guides the router repeats the same route. The M6 guide of net17346 lay
# in a GCell row filled by the VDD and VSS straps, and each of three runs
# from nothing left the same four V5 markers (run record "Clean build of
# commit 6a6a6fe", section 6).
rerouted = sorted(name for name in names if name in touched and name not in held and block.findNet(name) is not None)
if markers and not freed and rerouted and attempt < tries:
    for name in rerouted:
        net = block.findNet(name)
        if net.getWire() is not None:
            odb.dbWire_destroy(net.getWire())
        widen_guides(net)
    print(f"[WARNING FLW-0149] {len(rerouted)} open nets routed again from nothing: {' '.join(rerouted[:20])}", flush=True)
if markers and (freed or rerouted) and attempt < tries:
    print(f"[WARNING FLW-0148] {len(freed)} held nets given to the router: {' '.join(freed[:20])}", flush=True)
    next_session("route", attempt + 1, touched | set(freed))

print(f"[INFO FLW-0147] route {attempt} ended with {markers} violations ({time.time() - started:.0f} s)", flush=True)
if markers or unrouted:
    raise RuntimeError(f"ECO detailed route left {markers} violations ({drc}) and {len(unrouted)} nets without a wire")

# Clean by the router's count: the check runs in a session of its own
next_session("check", attempt, touched)
