# ============================================================================
# vt_share.py
# Share of SLVT cells per level
# ============================================================================
#
# Run with: openroad -python scripts/vt_share.py --port-db DB --top-db DB --out DIR

import os
import re
import sys

import odb

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import check_common as common

SLVT_MAX_PCT = 28.0
PHYSICAL = ("FILLER", "DECAP", "TAPCELL")
FLAVORS = {"SL": "SLVT", "L": "LVT", "R": "RVT"}


def count(path, what):
    database = odb.dbDatabase.create()
    try:
        odb.read_db(database, common.require(path, what))
    except Exception as error:
        raise common.CannotRun(f"{path}: {error}")
    if database.getChip() is None or database.getChip().getBlock() is None:
        raise common.CannotRun(f"{path} holds no block")
    counts = {flavor: 0 for flavor in FLAVORS.values()}
    copies = 0
    for inst in database.getChip().getBlock().getInsts():
        name = inst.getMaster().getName()
        if inst.getMaster().isBlock():
            copies += name == "fhc_port"
            continue
        if name.startswith(PHYSICAL):
            continue
        found = re.search(r"_ASAP7_75t_(SL|L|R)$", name)
        if found is None:
            raise common.CannotRun(f"{path}: cell {name} of no known flavor")
        counts[FLAVORS[found.group(1)]] += 1
    return counts, copies


def body():
    parser = common.parser("SLVT share per level")
    parser.add_argument("--port-db", required=True)
    parser.add_argument("--top-db", required=True)
    arguments = parser.parse_args()
    out = os.path.abspath(arguments.out)
    os.makedirs(out, exist_ok=True)

    # Taps, fill and decap have no function and are not counted
    port, _ = count(arguments.port_db, "partition database")
    top, copies = count(arguments.top_db, "top database")
    if copies != 8:
        raise common.CannotRun(f"{arguments.top_db} holds {copies} partitions, not 8")
    hierarchy = {flavor: top[flavor] + copies * port[flavor] for flavor in port}

    rows = []
    misses = []
    for level, counts in (("fhc_port", port), ("fhc_top own", top), ("hierarchy", hierarchy)):
        total = sum(counts.values())
        if total == 0:
            raise common.CannotRun(f"{level} has no standard cells")
        share = 100.0 * counts["SLVT"] / total
        rows.append([level, total, counts["SLVT"], counts["LVT"], counts["RVT"], f"{share:.1f}"])
        if level != "hierarchy" and share > SLVT_MAX_PCT:
            misses.append(f"{level}: SLVT {share:.1f}% of cells, limit {SLVT_MAX_PCT:.0f}%")

    text = (f"SLVT share, partition {arguments.port_db}, top {arguments.top_db}\n"
            f"Limit {SLVT_MAX_PCT:.0f}% of cells per level; the hierarchy, not judged, counts the partition {copies} times\n\n"
            + common.table(["level", "cells", "slvt", "lvt", "rvt", "slvt_pct"], rows))
    return common.verdict("vt_share", out, text, misses)


common.main("vt_share", body)
