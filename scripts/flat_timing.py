# ============================================================================
# flat_timing.py
# Flat timing of the top with every partition copy
# ============================================================================

import os
import sys
from collections import defaultdict

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import check_common as common

MODES = ("func", "shift")
PHYSICAL = "TAPCELL* FILLER* DECAP*"


def netlist(arguments, out, level):
    given = getattr(arguments, f"{level}_netlist")
    database = getattr(arguments, f"{level}_db")
    if bool(given) == bool(database):
        raise common.CannotRun(f"give exactly one of --{level}-netlist and --{level}-db")
    if given:
        return common.require(given, f"{level} netlist")

    # A netlist written from a database stands in until the final one exists
    path = os.path.join(out, f"{level}.v")
    settings = {"CHECK_ODB": common.require(database, f"{level} database"), "CHECK_NETLIST": path,
                "CHECK_PHYSICAL": PHYSICAL}
    common.run_session("openroad", os.path.join(common.SCRIPTS, "write_netlist.tcl"), settings,
                       os.path.join(out, f"{level}_netlist.log"))
    return common.require(path, f"{level} netlist")


def parasitics(arguments, corner):
    if arguments.no_parasitics:
        if arguments.port_spef or arguments.top_spef:
            raise common.CannotRun("--no-parasitics together with a SPEF folder")
        return ""
    if not arguments.port_spef or not arguments.top_spef:
        raise common.CannotRun("give --port-spef and --top-spef, or --no-parasitics")
    port = common.require(os.path.join(arguments.port_spef, f"{corner}.spef"), "partition SPEF")
    top = common.require(os.path.join(arguments.top_spef, f"{corner}.spef"), "top SPEF")
    pairs = [top, "-"]
    for copy in range(8):
        pairs += [port, f"u_port{copy}"]
    return " ".join(pairs)


def body():
    parser = common.parser("Flat timing of both levels, every mode and corner")
    parser.add_argument("--port-netlist", help="final netlist of the partition")
    parser.add_argument("--port-db", help="database of the partition, when no final netlist exists")
    parser.add_argument("--top-netlist", help="final netlist of the top")
    parser.add_argument("--top-db", help="database of the top, when no final netlist exists")
    parser.add_argument("--port-spef", help="folder with SS.spef and FF.spef of the partition")
    parser.add_argument("--top-spef", help="folder with SS.spef and FF.spef of the top")
    parser.add_argument("--no-parasitics", action="store_true", help="time with no wire parasitics")
    arguments = parser.parse_args()
    out = os.path.abspath(arguments.out)
    os.makedirs(out, exist_ok=True)

    for corner in common.CORNERS:
        parasitics(arguments, corner)
    port = netlist(arguments, out, "port")
    top = netlist(arguments, out, "top")

    # ========================================================================
    # Sessions, one mode and corner each
    # ========================================================================

    rows = []
    class_rows = []
    reference_rows = []
    misses = []
    for mode in MODES:
        sdc = common.require(os.path.join(common.ROOT, f"constraints/fhc_top/{mode}.sdc"), "constraints")
        # The port budgets count from the top's registers, as in sign-off
        with open(sdc) as handle:
            text = handle.read()
        if "[at_mean_arrival " not in text:
            raise common.CannotRun(f"{sdc} sets no port budget from at_mean_arrival")
        top_sdc = os.path.join(out, f"{mode}.sdc")
        with open(top_sdc, "w") as handle:
            handle.write(text.replace("[at_mean_arrival ", "[top_mean_arrival "))
        for corner in common.CORNERS:
            libraries = common.kit_libraries(corner) + common.sram_libraries()
            settings = {"CHECK_LIBS": " ".join(libraries), "CHECK_NETLISTS": f"{port} {top}",
                        "CHECK_TOP": "fhc_top", "CHECK_SDC": top_sdc, "CHECK_SPEF": parasitics(arguments, corner),
                        "CHECK_TABLE": os.path.join(out, f"{mode}_{corner}.tsv")}
            common.run_session("sta", os.path.join(common.SCRIPTS, "flat_timing.tcl"), settings,
                               os.path.join(out, f"{mode}_{corner}.log"))
            clocks = set()
            worst = {}
            total = defaultdict(float)
            failing = defaultdict(int)
            classes = defaultdict(list)
            registers = None
            unclocked = []
            for row in common.read_table(settings["CHECK_TABLE"]):
                if row[0] == "clock" and len(row) == 2:
                    clocks.add(row[1])
                elif row[0] == "reference" and len(row) == 6:
                    reference_rows.append([mode, corner, row[1], row[2], common.picoseconds(float(row[3])),
                                           common.picoseconds(float(row[4])), common.picoseconds(float(row[5]))])
                elif row[0] == "reference" and len(row) == 3 and row[2] == "flat":
                    reference_rows.append([mode, corner, row[1], "flat, no top register", "", "", ""])
                elif row[0] == "unclocked" and len(row) == 2:
                    unclocked.append(row[1])
                elif row[0] == "registers" and len(row) == 3:
                    registers = (int(row[1]), int(row[2]))
                elif row[0] == "worst" and len(row) == 5:
                    key = (row[1], row[2])
                    worst[key] = min(float(row[3]), worst.get(key, float("inf")))
                elif row[0] == "failing" and len(row) == 7:
                    key = (row[1], row[2])
                    worst[key] = min(float(row[3]), worst.get(key, float("inf")))
                    total[key] += float(row[3])
                    failing[key] += 1
                    classes[(row[1], row[2], row[5], row[6])].append(float(row[3]))
                else:
                    raise common.CannotRun(f"unread line in {settings['CHECK_TABLE']}: {row}")
            if registers is None:
                raise common.CannotRun(f"no register count in {settings['CHECK_TABLE']}")
            if registers[1]:
                misses.append(f"{mode} {corner}: {registers[1]} of {registers[0]} registers have no clock, "
                              f"first {unclocked[0]}")
            for (check, clock, kind, level), slacks in sorted(classes.items()):
                class_rows.append([mode, corner, check, clock, kind, level, common.picoseconds(min(slacks)),
                                   common.picoseconds(sum(slacks)), len(slacks)])
            untimed = clocks - {clock for check, clock in worst if check == "setup"}
            if not clocks or untimed:
                raise common.CannotRun(f"no timed path of {sorted(untimed) or 'any clock'} in {mode} at {corner}")
            for check, clock in sorted(worst):
                rows.append([mode, corner, check, clock, common.picoseconds(worst[(check, clock)]),
                             common.picoseconds(total[(check, clock)]), failing[(check, clock)]])
                if worst[(check, clock)] < 0:
                    misses.append(f"{mode} {corner} {check} {clock}: WNS {worst[(check, clock)]:.1f} ps, "
                                  f"TNS {total[(check, clock)]:.1f} ps on {failing[(check, clock)]} endpoints")

    source = "no parasitics" if arguments.no_parasitics else f"SPEF from {arguments.top_spef} and {arguments.port_spef}"
    text = (f"Flat timing, partition {arguments.port_netlist or arguments.port_db}, "
            f"top {arguments.top_netlist or arguments.top_db}, {source}\n"
            "Slack by capture clock; unclocked rows are paths bounded by set_max_delay alone\n\n"
            + common.table(["mode", "corner", "check", "clock", "wns_ps", "tns_ps", "failing"], rows)
            + "\n\nPort budget reference: the top register nearest the top registers' mean arrival, "
            "against the mean over every register\n\n"
            + common.table(["mode", "corner", "clock", "reference", "top_mean_ps", "flat_mean_ps", "offset_ps"],
                           reference_rows)
            + "\n\nFailing endpoints by kind (scan input or scan output port, else data) and level\n\n"
            + (common.table(["mode", "corner", "check", "clock", "kind", "level", "wns_ps", "tns_ps", "failing"],
                            class_rows) if class_rows else "none"))
    return common.verdict("flat_timing", out, text, misses)


common.main("flat_timing", body)
