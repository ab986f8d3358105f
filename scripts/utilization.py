# ============================================================================
# utilization.py
# Utilization per level and channels between partitions
# ============================================================================
#
# Run with: openroad -python scripts/utilization.py --port-db DB --top-db DB --out DIR

import os
import re
import sys

import odb

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import check_common as common

# The targets are whole percents, so a figure that rounds to the target meets
# it. Below it, the band of the floorplan check applies.
TARGETS = {"fhc_port": 58.0, "fhc_top": 52.0}
BAND = 4.0
ROUNDING = 0.5
CHANNEL_MAX_UM = 12.0
FILL = ("FILLER", "DECAP")


def load(path, what):
    database = odb.dbDatabase.create()
    try:
        odb.read_db(database, common.require(path, what))
    except Exception as error:
        raise common.CannotRun(f"{path}: {error}")
    chip = database.getChip()
    if chip is None or chip.getBlock() is None:
        raise common.CannotRun(f"{path} holds no block")
    return chip.getBlock()


def area(box, micron):
    if isinstance(box, odb.Rect):
        return box.dx() * box.dy() / micron / micron
    return box.getDX() * box.getDY() / micron / micron


def body():
    parser = common.parser("Utilization per level and partition channels")
    parser.add_argument("--port-db", required=True)
    parser.add_argument("--top-db", required=True)
    arguments = parser.parse_args()
    out = os.path.abspath(arguments.out)
    os.makedirs(out, exist_ok=True)

    # ========================================================================
    # Utilization
    # ========================================================================

    # Cells are every placed instance but fill and decap, taps included. At
    # the top the SRAMs and the partitions count as cells.
    rows = []
    misses = []
    blocks = {}
    for level, path in (("fhc_port", arguments.port_db), ("fhc_top", arguments.top_db)):
        block = load(path, f"{level} database")
        blocks[level] = block
        micron = block.getDbUnitsPerMicron()
        core = area(block.getCoreArea(), micron)
        if core <= 0:
            raise common.CannotRun(f"{path} has no core area")
        totals = {"cells": 0.0, "srams": 0.0, "partitions": 0.0}
        unplaced = 0
        for inst in block.getInsts():
            master = inst.getMaster()
            if master.getName().startswith(FILL):
                continue
            unplaced += not inst.isPlaced()
            if master.getName() in common.SRAMS:
                totals["srams"] += area(inst.getBBox(), micron)
            elif master.isBlock():
                totals["partitions"] += area(inst.getBBox(), micron)
            else:
                totals["cells"] += area(inst.getBBox(), micron)
        if unplaced:
            raise common.CannotRun(f"{path} has {unplaced} unplaced instances")
        used = sum(totals.values())
        utilization = 100.0 * used / core
        target = TARGETS[level]
        band = f"{target - BAND:.1f} to {target + ROUNDING:.1f}"
        rows.append([level, f"{core:.0f}", f"{totals['cells']:.0f}", f"{totals['srams']:.0f}",
                     f"{totals['partitions']:.0f}", f"{utilization:.1f}", band])
        if not target - BAND <= utilization < target + ROUNDING:
            misses.append(f"{level}: utilization {utilization:.1f}%, target {target:.0f}% (from {band})")
        if level == "fhc_top" and len([i for i in block.getInsts() if i.getMaster().getName() in common.SRAMS]) != 22:
            raise common.CannotRun(f"{path} does not hold the 22 SRAMs")

    # ========================================================================
    # Channels
    # ========================================================================

    # A channel is the gap between neighbouring partitions over their height.
    # No instance of any kind may overlap it.
    block = blocks["fhc_top"]
    micron = block.getDbUnitsPerMicron()
    ports = sorted((int(found.group(1)), inst) for inst in block.getInsts()
                   for found in [re.fullmatch(r"u_port(\d+)", inst.getName())] if found)
    if [port for port, _ in ports] != list(range(8)):
        raise common.CannotRun(f"{arguments.top_db} does not hold u_port0 to u_port7")
    channels = []
    boxes = sorted((inst.getBBox() for _, inst in ports), key=lambda box: box.xMin())
    for index, (left, right) in enumerate(zip(boxes, boxes[1:])):
        width = (right.xMin() - left.xMax()) / micron
        low = max(left.yMin(), right.yMin())
        high = min(left.yMax(), right.yMax())
        inside = [inst.getName() for inst in block.getInsts()
                  if not inst.getMaster().isBlock()
                  and inst.getBBox().xMax() > left.xMax() and inst.getBBox().xMin() < right.xMin()
                  and inst.getBBox().yMax() > low and inst.getBBox().yMin() < high]
        channels.append([f"{index} to {index + 1}", f"{left.xMax() / micron:.2f}", f"{width:.2f}", len(inside)])
        if not 0.0 <= width <= CHANNEL_MAX_UM:
            misses.append(f"channel {index} to {index + 1}: {width:.2f} um, limit 0 to {CHANNEL_MAX_UM:.0f}")
        if inside:
            misses.append(f"channel {index} to {index + 1}: {len(inside)} instances, e.g. {inside[:3]}")

    text = (f"Utilization, partition {arguments.port_db}, top {arguments.top_db}\n"
            "Areas in um2; cells, SRAMs and partitions over the core area\n\n"
            + common.table(["level", "core", "cells", "srams", "partitions", "utilization_pct", "target_pct"], rows)
            + f"\n\nChannels between partitions, at most {CHANNEL_MAX_UM:.0f} um and empty\n\n"
            + common.table(["partitions", "x_um", "width_um", "instances"], channels))
    return common.verdict("utilization", out, text, misses)


common.main("utilization", body)
