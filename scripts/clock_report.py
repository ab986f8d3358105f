# ============================================================================
# clock_report.py
# Clock insertion and skew per clock, level and corner
# ============================================================================

import os
import re
import sys
from collections import defaultdict

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import check_common as common

# Limits in ps: (insertion, skew); None where the requirements set none
# The forwarded clock's limit binds at the lane capture registers. The rest
# of its tree, behind them, is reported only.
PARTITION_LIMITS = {"clk_core": (350.0, 80.0), "clk_rx": None, "clk_rx capture": (200.0, None)}
HIERARCHY_LIMITS = {"clk_core": (600.0, 100.0), "clk_fe": (200.0, None)}


def session(arguments, out, level, corner, database, libraries, sdc):
    settings = {"CHECK_LIBS": " ".join(libraries), "CHECK_ODB": database, "CHECK_SDC": sdc,
                "CHECK_TABLE": os.path.join(out, f"{level}_{corner}.tsv")}
    settings.update(common.level_parasitics(arguments, "port" if level == "partition" else "top", corner))
    common.run_session("openroad", os.path.join(common.SCRIPTS, "clock_report.tcl"), settings,
                       os.path.join(out, f"{level}_{corner}.log"))
    sinks = defaultdict(list)
    pins = {}
    enables = set()
    captures = set()
    sources = set()
    for row in common.read_table(settings["CHECK_TABLE"]):
        if row[0] == "sink" and len(row) == 8:
            if row[5] == "cell" and not row[4].startswith("ICG"):
                sinks[row[1]].append((float(row[6]), float(row[7]), row[3]))
        elif row[0] == "pin" and len(row) == 8:
            pins[row[3]] = (row[1], row[4], float(row[6]), float(row[7]))
        elif row[0] == "enable" and len(row) == 3:
            enables.add(row[2])
        elif row[0] == "capture" and len(row) == 2:
            captures.add(row[1])
        elif row[0] == "source" and len(row) == 3:
            sources.add(row[2])
        else:
            raise common.CannotRun(f"unread line in {settings['CHECK_TABLE']}: {row}")
    sinks["clk_rx capture"] = [value for value in sinks["clk_rx"] if value[2].rsplit("/", 1)[0] in captures]

    # The registers that make a generated clock, and those on their clock
    # net, are reported apart from the clock's sinks
    apart = [value for clock in sinks for value in sinks[clock]
             if value[2].rsplit("/", 1)[0] in sources]
    for clock in list(sinks):
        sinks[clock] = [value for value in sinks[clock] if value not in apart]
    sinks["clock sources"] = apart
    return sinks, pins, enables


def spread(values):
    late = [value[0] for value in values]
    early = [value[1] for value in values]
    return max(late), max(max(late) - min(late), max(early) - min(early))


def judge(rows, misses, level, clock, corner, values, limits, note=""):
    insertion, skew = spread(values)
    rows.append([level, clock, corner, len(values), common.picoseconds(insertion), common.picoseconds(skew), note])
    if limits is None:
        return
    insertion_max, skew_max = limits
    if insertion_max is not None and insertion > insertion_max:
        misses.append(f"{level} {clock} {corner}: insertion {insertion:.1f} ps, limit {insertion_max:.0f}")
    if skew_max is not None and skew > skew_max:
        misses.append(f"{level} {clock} {corner}: skew {skew:.1f} ps, limit {skew_max:.0f}")


def body():
    parser = common.parser("Clock insertion and skew per level")
    common.level_arguments(parser, "SS.spef and FF.spef")
    arguments = parser.parse_args()
    out = os.path.abspath(arguments.out)
    os.makedirs(out, exist_ok=True)
    port_db = common.require(arguments.port_db, "partition database")
    top_db = common.require(arguments.top_db, "top database")

    rows = []
    misses = []
    for corner in common.CORNERS:
        libraries = common.kit_libraries(corner)
        inner, _, enables = session(arguments, out, "partition", corner, port_db, libraries,
                                    os.path.join(common.ROOT, "constraints/fhc_port/func.sdc"))
        top_libraries = libraries + common.sram_libraries() + [common.partition_library(corner, arguments.port_results)]
        outer, pins, _ = session(arguments, out, "top", corner, top_db, top_libraries,
                                 os.path.join(common.ROOT, "constraints/fhc_top/func.sdc"))

        # ====================================================================
        # Partition
        # ====================================================================

        for clock, limits in PARTITION_LIMITS.items():
            if not inner.get(clock):
                raise common.CannotRun(f"no register of {clock} in the partition at {corner}")
            if clock == "clk_rx capture" and len(inner[clock]) != 34:
                raise common.CannotRun(f"{len(inner[clock])} lane capture registers, not 34, at {corner}")
            enable_count = sum(1 for value in inner[clock] if value[2].rsplit("/", 1)[0] in enables)
            note = f"{enable_count} gate enable registers included" if clock == "clk_core" else ""
            judge(rows, misses, "fhc_port", clock, corner, inner[clock], limits, note)

        # ====================================================================
        # Top and hierarchy
        # ====================================================================

        # A partition register's arrival is its clock pin's arrival at the
        # top plus its latency inside the partition. clk_cfg is the core clock
        # divided on the same tree, so its registers count with the core's.
        for name in ("clk_core", "clk_cfg"):
            if not outer.get(name):
                raise common.CannotRun(f"no register of {name} at the top at {corner}")
            judge(rows, misses, "fhc_top own", name, corner, outer[name], None)
        if outer["clock sources"]:
            judge(rows, misses, "fhc_top own", "clock sources", corner, outer["clock sources"], None,
                  "registers that make clk_cfg, not judged")
        hierarchy = list(outer["clk_core"]) + list(outer["clk_cfg"])
        for port in range(8):
            core_pin = pins.get(f"u_port{port}/core_clk")
            rx_pin = pins.get(f"u_port{port}/rx_clk")
            if core_pin is None or rx_pin is None:
                raise common.CannotRun(f"no clock arrival at u_port{port} at {corner}")
            hierarchy += [(core_pin[2] + late, core_pin[3] + early, f"u_port{port}/{pin}")
                          for late, early, pin in inner["clk_core"]]
            rx = [(rx_pin[2] + late, rx_pin[3] + early, pin) for late, early, pin in inner["clk_rx capture"]]
            judge(rows, misses, f"u_port{port}", f"clk_fe{port}", corner, rx, HIERARCHY_LIMITS["clk_fe"],
                  "top pin to capture registers")
        judge(rows, misses, "hierarchy", "clk_core+clk_cfg", corner, hierarchy, HIERARCHY_LIMITS["clk_core"],
              "top registers and 8 partitions")
        srams = [(late, early, pin) for pin, (clock, master, late, early) in pins.items()
                 if master in common.SRAMS]
        if srams:
            judge(rows, misses, "fhc_top SRAMs", "clk_core", corner, srams, None, "clock pins, not judged")

    source = common.parasitics_source(arguments)
    text = (f"Clock insertion and skew, {source}\n"
            "Skew is the larger spread of late and of early arrivals, each at one derate\n\n"
            + common.table(["level", "clock", "corner", "sinks", "insertion_ps", "skew_ps", "note"], rows))
    return common.verdict("clock_report", out, text, misses)


common.main("clock_report", body)
