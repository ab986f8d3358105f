# ============================================================================
# lane_report.py
# Capture slack, spread and insertion of all 136 lanes
# ============================================================================

import os
import re
import sys
from collections import defaultdict

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import check_common as common

SLACK_MIN_PS = 50.0
SPREAD_MAX_PS = 40.0
INSERTION_MAX_PS = 200.0
HALF_PERIOD_PS = 1250.0
PORTS = range(8)
LANES = [f"rx_data[{lane}]" for lane in range(16)] + ["rx_frame"]


def window(path, pattern):
    # The outside window of the lanes as the constraints set it
    with open(common.require(path, "constraints")) as handle:
        text = handle.read()
    found = {side: re.search(pattern.format(side=side), text) for side in ("max", "min")}
    if not all(found.values()):
        raise common.CannotRun(f"no lane input delay in {path}")
    return {side: float(match.group(1)) for side, match in found.items()}


def body():
    parser = common.parser("Capture slack, spread and insertion of every lane")
    common.level_arguments(parser, "SS.spef and FF.spef")
    common.report_arguments(parser)
    arguments = parser.parse_args()
    out = os.path.abspath(arguments.out)
    os.makedirs(out, exist_ok=True)

    port_db = common.require(arguments.port_db, "partition database")
    top_db = common.require(arguments.top_db, "top database")
    port_sdc = os.path.join(common.ROOT, "constraints/fhc_port/func.sdc")
    top_sdc = os.path.join(common.ROOT, "constraints/fhc_top/func.sdc")
    inner = window(port_sdc, r"set_input_delay (?:-clock clk_rx|\{{\*\}}\$rx_outside) -{side} (\d+) \$rx_lanes")
    outer = window(top_sdc, r"set_input_delay -clock clk_fe\$port -{side} (\d+) \$lanes")

    # ========================================================================
    # Sessions, one corner each
    # ========================================================================

    partition = {}
    wires = {}
    for corner in common.CORNERS:
        libraries = common.kit_libraries(corner)
        settings = {"CHECK_LIBS": " ".join(libraries), "CHECK_ODB": port_db, "CHECK_SDC": port_sdc,
                    "CHECK_TABLE": os.path.join(out, f"partition_{corner}.tsv")}
        settings.update(common.level_parasitics(arguments, "port", corner))
        common.run_session("openroad", os.path.join(common.SCRIPTS, "lane_report.tcl"), settings,
                           os.path.join(out, f"partition_{corner}.log"))
        partition[corner] = common.read_table(settings["CHECK_TABLE"])

        libraries += common.sram_libraries() + [common.partition_library(corner, arguments.port_results)]
        settings = {"CHECK_LIBS": " ".join(libraries), "CHECK_ODB": top_db, "CHECK_SDC": top_sdc,
                    "CHECK_TABLE": os.path.join(out, f"top_{corner}.tsv")}
        settings.update(common.level_parasitics(arguments, "top", corner))
        common.run_session("openroad", os.path.join(common.SCRIPTS, "lane_wires.tcl"), settings,
                           os.path.join(out, f"top_{corner}.log"))
        wires[corner] = common.read_table(settings["CHECK_TABLE"])

    # ========================================================================
    # Partition paths
    # ========================================================================

    # capture[corner][lane][check][edge] = (slack, clock latency, data delay)
    capture = {}
    for corner, rows in partition.items():
        if not rows or rows[0][0] != "lanes" or int(rows[0][1]) != len(LANES):
            raise common.CannotRun(f"partition at {corner} does not have the {len(LANES)} lane pins")
        paths = defaultdict(dict)
        for row in rows[1:]:
            if row[0] != "path" or len(row) != 9:
                raise common.CannotRun(f"unread line in the partition table: {row}")
            _, lane, check, edge, register, slack, latency, delay, pin = row
            key = (check, edge)
            if key in paths[lane]:
                raise common.CannotRun(f"{lane} reaches more than one {edge} register: {register}")
            # The constraints may count the window from a register's clock
            # arrival rather than from the clock pin, so the slack is moved
            # back to the pin by the data's offset there. The launch edge is
            # one of the forwarded clock's edges, every half period.
            offset = (float(pin) - inner[check] + HALF_PERIOD_PS / 2) % HALF_PERIOD_PS - HALF_PERIOD_PS / 2
            slack = float(slack) + (offset if check == "max" else -offset)
            paths[lane][key] = (slack, float(latency), float(delay))
        for lane in LANES:
            if set(paths[lane]) != {(check, edge) for check in ("max", "min") for edge in ("rise", "fall")}:
                raise common.CannotRun(f"{lane} at {corner} lacks a rise or fall capture path: {sorted(paths[lane])}")
        capture[corner] = paths

    # ========================================================================
    # Top wires
    # ========================================================================

    # clock[corner][port] = (late, early); data[corner][port][lane] = {check: delay}
    clock = {}
    data = {}
    for corner, rows in wires.items():
        clock[corner] = {}
        data[corner] = defaultdict(lambda: defaultdict(dict))
        for row in rows:
            if row[0] == "clock" and len(row) == 4:
                clock[corner][int(row[1])] = (float(row[2]), float(row[3]))
            elif row[0] == "lane" and len(row) == 5:
                lane = re.sub(r"^fe\d_(data|frame)", r"rx_\1", row[2])
                data[corner][int(row[1])][lane][row[3]] = float(row[4])
            else:
                raise common.CannotRun(f"unread line in the top table: {row}")
        for port in PORTS:
            if port not in clock[corner]:
                raise common.CannotRun(f"no clock arrival at u_port{port} at {corner}")
            for lane in LANES:
                if set(data[corner][port][lane]) != {"max", "min"}:
                    raise common.CannotRun(f"no wire from fe{port} to u_port{port}/{lane} at {corner}")

    # ========================================================================
    # Lanes at the top pins
    # ========================================================================

    # The partition is timed with the window narrowed by the top's share, so
    # each lane's slack at the pins gains what the top's wires leave unused.
    # Arrivals count from the forwarded clock's edge at its top pin and from
    # the lane's data at its own top pin.
    setup_share = inner["max"] - outer["max"]
    hold_share = outer["min"] - inner["min"]
    detail = []
    summary = []
    misses = []
    worst = {}
    for corner in common.CORNERS:
        for port in PORTS:
            clock_late, clock_early = clock[corner][port]
            setups, holds, insertions = [], [], []
            offsets = defaultdict(list)
            for lane in LANES:
                paths = capture[corner][lane]
                wire = data[corner][port][lane]
                for edge in ("rise", "fall"):
                    late = paths[("max", edge)]
                    early = paths[("min", edge)]
                    setup = late[0] + setup_share - (wire["max"] - clock_early)
                    hold = early[0] + hold_share + (wire["min"] - clock_late)
                    clock_arrival = clock_early + late[1]
                    data_arrival = wire["max"] + late[2]
                    offsets[("setup", edge)].append(clock_arrival - data_arrival)
                    offsets[("hold", edge)].append(clock_late + early[1] - wire["min"] - early[2])
                    setups.append(setup)
                    holds.append(hold)
                    insertions.append(clock_late + early[1])
                    detail.append([f"fe{port}", lane, corner, edge]
                                  + [common.picoseconds(value) for value in
                                     (clock_arrival, data_arrival, clock_arrival - data_arrival, setup, hold)])
                    if setup < SLACK_MIN_PS:
                        misses.append(f"fe{port} {lane} {edge} {corner}: setup slack {setup:.1f} ps, "
                                      f"limit {SLACK_MIN_PS:.0f}")
                    if hold < SLACK_MIN_PS:
                        misses.append(f"fe{port} {lane} {edge} {corner}: hold slack {hold:.1f} ps, "
                                      f"limit {SLACK_MIN_PS:.0f}")
            spread = max(max(values) - min(values) for values in offsets.values())
            insertion = max(insertions)
            summary.append([f"fe{port}", corner] + [common.picoseconds(value) for value in
                                                     (min(setups), min(holds), spread, insertion)])
            for name, value, pick in (("setup", min(setups), min), ("hold", min(holds), min),
                                      ("spread", spread, max), ("insertion", insertion, max)):
                worst[(name, corner)] = pick(worst.get((name, corner), value), value)
            if spread > SPREAD_MAX_PS:
                misses.append(f"fe{port} {corner}: clock-minus-data spread {spread:.1f} ps, limit {SPREAD_MAX_PS:.0f}")
            if insertion > INSERTION_MAX_PS:
                misses.append(f"fe{port} {corner}: forwarded-clock insertion {insertion:.1f} ps, "
                              f"limit {INSERTION_MAX_PS:.0f}")

    # ========================================================================
    # Tables
    # ========================================================================

    source = common.parasitics_source(arguments)
    worst_rows = [[name, f"{'at least' if name in ('setup', 'hold') else 'at most'} {limit:.0f}"]
                  + [common.picoseconds(worst[(name, corner)]) for corner in common.CORNERS]
                  for name, limit in (("setup", SLACK_MIN_PS), ("hold", SLACK_MIN_PS),
                                      ("spread", SPREAD_MAX_PS), ("insertion", INSERTION_MAX_PS))]
    text = (f"Lane capture from the top pins, {source}\n\n"
            "Worst figures of the 136 lanes, in ps:\n\n"
            + common.table(["figure", "limit"] + [f"{corner.lower()}_ps" for corner in common.CORNERS],
                           worst_rows)
            + "\n\nEach port, worst lane and edge. The spread is that of clock minus data across the port's\n"
            "17 lanes, on the setup and the hold side of each edge. The insertion is the forwarded clock's\n"
            "late arrival at the capture flops.\n\n"
            + common.table(["port", "corner", "setup_ps", "hold_ps", "spread_ps", "insertion_ps"], summary))
    lanes_text = ("Each lane and capture edge. Clock is the capture clock's arrival at the flop in the setup\n"
                  "check, from the forwarded clock's edge at its top pin, and data the late data arrival there,\n"
                  "from the lane's top pin. Slack is that of the capture edge.\n\n"
                  + common.table(["port", "lane", "corner", "edge", "clock_ps", "data_ps", "clock_minus_data_ps",
                                  "setup_ps", "hold_ps"], detail))
    status = common.verdict("lane_report", out, text, misses, detail=lanes_text)
    if arguments.report:
        common.write_report(arguments.report, "lane_report", "lane-report", arguments.run,
                            os.path.join(out, "lane_report.txt"))
    return status


common.main("lane_report", body)
