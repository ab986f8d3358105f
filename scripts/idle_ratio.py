# ============================================================================
# idle_ratio.py
# Standard-cell power of the idle run over the workload run
# ============================================================================

import hashlib
import json
import os
import re
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import cell_models
import check_common as common

RATIO_MAX_PCT = 15.0
ANNOTATED_MIN_PCT = 95.0
RUNS = {"workload": ("load_start_ns", "load_end_ns"), "idle": ("idle_start_ns", "idle_end_ns")}
BENCH_SECONDS = 1200
SCOPE = ("fhc_tb", "dut", "cells")
COPIES = [f"u_port{copy}" for copy in range(8)]

# ============================================================================
# Gate-level bench
# ============================================================================

# The bench stays its own top, and this second top records the activity of
# the netlist from time 0 to the time given
WINDOW_TOP = """\
`timescale 1ns/1ps
module activity_window;
  string file_name;
  real   to_ns;

  initial begin
    if ($value$plusargs("saif=%s", file_name) && $value$plusargs("to_ns=%f", to_ns)) begin
      $dumpfile(file_name);
      $dumpvars(0, fhc_tb.dut);
      #(to_ns);
      $dumpflush;
      $finish;
    end
  end
endmodule
"""

# The power session takes each record as a pin of the instance that holds
# it, so the netlists are traced and the bench is not. Verilator traces
# nothing below an untraced instance that it inlines, so the top netlist is
# renamed and kept as an instance of its own under a wrapper named fhc_top.
TRACE_CONFIG = """\
`verilator_config
tracing_off -file "*/tb/fhc_tb.sv"
no_inline -module "fhc_top_cells"
"""

# Verilator 5.046 stops with an internal error (V3Localize) when a signal
# that the bench's tasks drive reaches a port of an instance that is kept
# apart. The AXI4-Lite inputs therefore pass through an exclusive OR with a
# public zero, which Verilator cannot fold into the port.
AXIL_MASK = "axil_mask"


def top_wrapper(netlist, folder):
    with open(netlist) as handle:
        text = handle.read()
    header = re.match(r"\s*module fhc_top\s*\((.*?)\);", text, re.S)
    if not header:
        raise common.CannotRun(f"{netlist} does not begin with module fhc_top")
    body = text[header.end():]
    declarations = []
    for found in re.finditer(r"^\s*(input|output|inout|wire)\s*(\[[^\]]*\])?\s*([^;\s]+)\s*;", body, re.M):
        if found.group(1) == "wire":
            break
        declarations.append(found.groups())
    names = [name.strip() for name in header.group(1).split(",")]
    if sorted(names) != sorted(name for _, _, name in declarations):
        raise common.CannotRun(f"{netlist}: the port list and its declarations differ")

    cells = os.path.join(folder, "fhc_top_cells.v")
    with open(cells, "w") as handle:
        handle.write(re.sub(r"^\s*module fhc_top\b", "module fhc_top_cells", text, count=1))

    lines = [f"module fhc_top ({', '.join(names)});"]
    lines += [f"  {kind} {width or ''} {name};" for kind, width, name in declarations]
    lines += [f"  logic {AXIL_MASK} /*verilator public_flat_rw*/;", f"  initial {AXIL_MASK} = 1'b0;"]
    connections = []
    for kind, width, name in declarations:
        if kind == "input" and name.startswith("s_axil_"):
            lines.append(f"  wire {width or ''} {name}_masked = {name} ^ {{$bits({name}){{{AXIL_MASK}}}}};")
            connections.append(f"    .{name}({name}_masked)")
        else:
            connections.append(f"    .{name}({name})")
    lines += ["", "  fhc_top_cells cells (", ",\n".join(connections), "  );", "endmodule", ""]
    wrapper = os.path.join(folder, "fhc_top_wrapper.sv")
    with open(wrapper, "w") as handle:
        handle.write("\n".join(lines))
    return [cells, wrapper]


def build_bench(folder, top_netlist, port_netlist):
    os.makedirs(folder, exist_ok=True)
    netlists = [common.require(top_netlist, "netlist"), common.require(port_netlist, "netlist")]
    cell_models.write_models(common.kit_libraries("TT"), os.path.join(folder, "cells.sv"), netlists)
    sources = top_wrapper(netlists[0], folder) + [netlists[1]]

    # The bench with its SRAM models and the package that it imports
    with open(os.path.join(common.ROOT, "design.json")) as handle:
        design = json.load(handle)
    bench = [name for name in design["files"] if name.endswith("_pkg.sv")] + design["bench"]["files"]
    sources += [common.require(os.path.join(common.ROOT, name), "source") for name in bench]
    for name, text in (("activity_window.sv", WINDOW_TOP), ("trace.vlt", TRACE_CONFIG)):
        with open(os.path.join(folder, name), "w") as handle:
            handle.write(text)
    files = [os.path.join(folder, name) for name in ("trace.vlt", "cells.sv")] + sources \
        + [os.path.join(folder, "activity_window.sv")]

    digest = hashlib.sha256()
    for path in files:
        with open(path, "rb") as handle:
            digest.update(handle.read())
    binary = os.path.join(folder, "obj", "activity")
    stamp = os.path.join(folder, "sources.sha256")
    if os.path.isfile(binary) and os.path.isfile(stamp):
        with open(stamp) as handle:
            if handle.read() == digest.hexdigest():
                return binary

    # Synthesis names most cells and nets with a leading underscore, which
    # Verilator leaves out of the recording unless told otherwise
    command = ["verilator", "--binary", "--timing", "--timescale", "1ns/1ps", "--trace-saif", "--trace-underscore",
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-UNOPTFLAT", "-Wno-MODDUP", "-Wno-TIMESCALEMOD",
               "-Wno-ZERODLY", "-Wno-MULTITOP", "--x-initial", "unique", "--x-assign", "unique",
               "-j", str(common.THREADS), "--output-split-cfuncs", "1000", "--Mdir", os.path.join(folder, "obj"),
               "-o", "activity", "-MAKEFLAGS", "OPT_FAST=-O1", "-MAKEFLAGS", "OPT_GLOBAL=-O1",
               "-I" + os.path.join(common.ROOT, "tb"), "-I" + os.path.join(common.ROOT, "rtl")] + files
    with open(os.path.join(folder, "build.log"), "w") as log:
        log.write(" ".join(command) + "\n")
        log.flush()
        status = subprocess.run(command, cwd=common.ROOT, stdout=log, stderr=subprocess.STDOUT).returncode
    if status != 0 or not os.path.isfile(binary):
        raise common.CannotRun(f"the gate-level bench did not build, see {folder}/build.log")
    with open(stamp, "w") as handle:
        handle.write(digest.hexdigest())
    return binary


def run_bench(binary, folder, test, extra, log_name):
    log = os.path.join(folder, log_name)
    command = [binary, "+verilator+seed+1", f"+test={test}", "+period_ns=1"] + extra
    with open(log, "w") as handle:
        handle.write(" ".join(command) + "\n")
        handle.flush()
        try:
            subprocess.run(command, cwd=common.ROOT, stdout=handle, stderr=subprocess.STDOUT,
                           timeout=BENCH_SECONDS)
        except subprocess.TimeoutExpired:
            raise common.CannotRun(f"bench run {test} timed out, see {log}")
    with open(log) as handle:
        return handle.read()


def figures(text, test):
    if "BENCH PASS" not in text or "BENCH FAIL" in text:
        raise common.CannotRun(f"bench run {test} did not pass on the netlists, so its activity is not used")
    start, end = RUNS[test]
    found = {name: re.search(rf"^FIGURE {name} (\d+)", text, re.M) for name in (start, end)}
    if not all(found.values()):
        raise common.CannotRun(f"bench run {test} printed no {start} and {end}")
    return int(found[start].group(1)), int(found[end].group(1))


# ============================================================================
# SAIF
# ============================================================================

def read_saif(path):
    # A tree of scopes, {"nets": {name: {field: count}}, "scopes": {name: tree}},
    # and the duration in the file's unit
    if not os.path.isfile(path):
        raise common.CannotRun(f"{path} was not written")
    with open(path) as handle:
        tokens = re.findall(r"\(|\)|[^\s()]+", handle.read())
    root = {"nets": {}, "scopes": {}}
    trail = [root]
    kinds = []
    duration = None
    index = 0
    while index < len(tokens):
        token = tokens[index]
        if token == "(":
            kind = tokens[index + 1]
            if kind == "INSTANCE":
                scope = {"nets": {}, "scopes": {}}
                trail[-1]["scopes"][tokens[index + 2].replace("\\", "")] = scope
                trail.append(scope)
                kinds.append(kind)
                index += 3
                continue
            if kind == "DURATION":
                duration = int(tokens[index + 2])
            if kinds and kinds[-1] == "NET" and kind not in ("NET", "INSTANCE"):
                values = {}
                cursor = index + 2
                while tokens[cursor] == "(":
                    values[tokens[cursor + 1]] = int(tokens[cursor + 2])
                    cursor += 4
                trail[-1]["nets"][kind.replace("\\", "")] = values
                index = cursor + 1
                continue
            kinds.append(kind)
            index += 2
            continue
        if token == ")" and kinds:
            if kinds.pop() == "INSTANCE":
                trail.pop()
        index += 1
    if duration is None or not root["scopes"]:
        raise common.CannotRun(f"{path} holds no duration or no scope")
    return root, duration


def difference(after, before):
    # Counts of the window between two recordings from time 0
    nets = {}
    for name, values in after["nets"].items():
        earlier = before["nets"].get(name, {}) if before else {}
        nets[name] = {field: count - earlier.get(field, 0) for field, count in values.items()}
    scopes = {name: difference(scope, before["scopes"].get(name) if before else None)
              for name, scope in after["scopes"].items()}
    return {"nets": nets, "scopes": scopes}


def find_scope(tree, path):
    for name in path:
        if name not in tree["scopes"]:
            raise common.CannotRun(f"scope {'/'.join(path)} is not in the recording")
        tree = tree["scopes"][name]
    return tree


def escaped(name):
    # The power session finds no instance whose dots or dollar signs are
    # escaped, although SAIF allows it, so only the rest are
    return re.sub(r"([^A-Za-z0-9_.$])", r"\\\1", name)


def write_saif(path, tree, scope_path, duration, pins_only={}):
    lines = ['(SAIFILE', '(SAIFVERSION "2.0")', '(DIRECTION "backward")', '(DIVIDER / )',
             '(TIMESCALE 1 ps)', f'(DURATION {duration})']
    count = 0

    def scope(name, node, depth):
        nonlocal count
        lines.append(f"{'  ' * depth}(INSTANCE {escaped(name)}")
        if node["nets"]:
            lines.append(f"{'  ' * depth}  (NET")
            for net, values in node["nets"].items():
                fields = " ".join(f"({field} {value})" for field, value in values.items())
                lines.append(f"{'  ' * depth}    ({escaped(net)} {fields})")
                count += 1
            lines.append(f"{'  ' * depth}  )")
        for child, inner in node["scopes"].items():
            if depth + 1 == len(scope_path) and child in pins_only:
                ports = pins_only[child]
                inner = {"nets": {net: values for net, values in inner["nets"].items()
                                  if re.sub(r"\[\d+\]$", "", net) in ports}, "scopes": {}}
            scope(child, inner, depth + 1)
        lines.append(f"{'  ' * depth})")

    # The instances above the scope carry no nets of their own
    def wrap(depth):
        if depth == len(scope_path) - 1:
            scope(scope_path[depth], tree, depth)
            return
        lines.append(f"{'  ' * depth}(INSTANCE {escaped(scope_path[depth])}")
        wrap(depth + 1)
        lines.append(f"{'  ' * depth})")

    wrap(0)
    lines.append(")")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    return count


def window_activity(binary, folder, test, start, end):
    jobs = {}
    with ThreadPoolExecutor(max_workers=2) as pool:
        for label, stop in (("start", start), ("end", end)):
            saif = os.path.join(folder, f"{test}_{label}.saif")
            if os.path.isfile(saif):
                os.remove(saif)
            jobs[label] = (saif, pool.submit(run_bench, binary, folder, test, [f"+saif={saif}", f"+to_ns={stop}"],
                                             f"{test}_{label}.log"))
    texts = {label: job.result() for label, (_, job) in jobs.items()}
    recordings = {label: read_saif(saif) for label, (saif, _) in jobs.items()}

    # The recorded run must follow the plain one, which it does only if it
    # reaches the window at the same time
    if not re.search(rf"^FIGURE {RUNS[test][0]} {start}$", texts["end"], re.M):
        raise common.CannotRun(f"{test}: the recorded run did not reach its window at {start} ns")
    (before, first), (after, last) = recordings["start"], recordings["end"]
    if last - first != (end - start) * 1000:
        raise common.CannotRun(f"{test}: recorded {last - first} ps, expected {(end - start) * 1000}")
    return difference(after, before), last - first


# ============================================================================
# Power
# ============================================================================

def power(arguments, out, level, database, libraries, sets):
    settings = {"CHECK_LIBS": " ".join(libraries), "CHECK_ODB": database,
                "CHECK_SDC": os.path.join(common.ROOT, f"constraints/{level}/func.sdc"),
                "CHECK_ACTIVITY": " ".join(f"{label} {scope} {path}" for label, scope, path in sets),
                "CHECK_TABLE": os.path.join(out, f"{level}_power.tsv")}
    settings.update(common.level_parasitics(arguments, "port" if level == "fhc_port" else "top", "TT"))
    common.run_session("openroad", os.path.join(common.SCRIPTS, "idle_ratio.tcl"), settings,
                       os.path.join(out, f"{level}_power.log"))
    results = {}
    for row in common.read_table(settings["CHECK_TABLE"]):
        # power, label, annotated and total pins, then the design's groups
        if row[0] != "power" or len(row) != 4 + 24:
            raise common.CannotRun(f"unread line in {settings['CHECK_TABLE']}: {row[:4]}")
        values = [float(value) for value in row[4:]]
        # Groups of four (internal, switching, leakage, total): the design,
        # then sequential, combinational, clock, macro and pad
        total, macro, pad = values[3], values[19], values[23]
        results[row[1]] = {"annotated": int(row[2]), "pins": int(row[3]), "cells_mw": (total - macro - pad) * 1e3}
    if set(results) != {label for label, _, _ in sets}:
        raise common.CannotRun(f"{level}: power missing for {sorted({label for label, _, _ in sets} - set(results))}")
    for label, result in results.items():
        if result["annotated"] < ANNOTATED_MIN_PCT / 100 * result["pins"]:
            raise common.CannotRun(f"{level} {label}: only {result['annotated']} of {result['pins']} driver pins "
                                   "took their activity from the recording")
    return results


def body():
    parser = common.parser("Standard-cell power of the idle run over the workload run")
    common.level_arguments(parser, "TT.spef")
    parser.add_argument("--port-netlist", required=True, help="Verilog netlist of the partition database")
    parser.add_argument("--top-netlist", required=True, help="Verilog netlist of the top database")
    common.report_arguments(parser)
    arguments = parser.parse_args()
    out = os.path.abspath(arguments.out)
    os.makedirs(out, exist_ok=True)
    port_db = common.require(arguments.port_db, "partition database")
    top_db = common.require(arguments.top_db, "top database")
    for level in ("port", "top"):
        common.level_parasitics(arguments, level, "TT")

    # ========================================================================
    # Bench runs and windows
    # ========================================================================

    binary = build_bench(os.path.join(out, "bench"), arguments.top_netlist, arguments.port_netlist)
    with open(arguments.port_netlist) as handle:
        header = re.search(r"^module fhc_port\s*\((.*?)\);", handle.read(), re.M | re.S)
    if not header:
        raise common.CannotRun(f"{arguments.port_netlist} holds no module fhc_port")
    port_pins = {name.strip() for name in header.group(1).split(",")}
    with ThreadPoolExecutor(max_workers=2) as pool:
        plain = {test: pool.submit(run_bench, binary, out, test, [], f"{test}.log") for test in RUNS}
    spans = {test: figures(job.result(), test) for test, job in plain.items()}
    windows = {test: window_activity(binary, out, test, *spans[test]) for test in RUNS}

    # ========================================================================
    # Activity sets
    # ========================================================================

    port_sets = []
    top_sets = []
    for test, (window, duration) in windows.items():
        dut = find_scope(window, SCOPE)
        for copy in COPIES:
            path = os.path.join(out, f"{test}_{copy}.saif")
            if write_saif(path, find_scope(dut, (copy,)), SCOPE + (copy,), duration) == 0:
                raise common.CannotRun(f"no activity of {copy} in the {test} window")
            port_sets.append((f"{test}:{copy}", "/".join(SCOPE + (copy,)), path))
        # The partitions' own records stay out of the top's set, all but the
        # pins, whose nets the top drives or loads
        path = os.path.join(out, f"{test}_top.saif")
        write_saif(path, dut, SCOPE, duration, pins_only={copy: port_pins for copy in COPIES})
        top_sets.append((f"{test}:top", "/".join(SCOPE), path))

    # Power at the typical corner, as the sign-off power check takes it. The
    # partition's slow view only completes the top's netlist here, since the
    # partitions' power comes from their own session.
    libraries = common.kit_libraries("TT")
    port = power(arguments, out, "fhc_port", port_db, libraries, port_sets)
    top_libraries = libraries + common.sram_libraries() + [common.partition_library("SS", arguments.port_results)]
    top = power(arguments, out, "fhc_top", top_db, top_libraries, top_sets)

    # ========================================================================
    # Ratios
    # ========================================================================

    rows = []
    misses = []

    # The limit holds for the block; its levels are reported
    def judge(name, workload, idle, recorded, judged):
        ratio = 100.0 * idle / workload if workload > 0 else float("inf")
        rows.append([name, f"{workload:.3f}", f"{idle:.3f}", f"{ratio:.1f}", recorded,
                     "judged" if judged else "reported"])
        if judged and ratio > RATIO_MAX_PCT:
            misses.append(f"{name}: idle power {ratio:.1f}% of the workload's, limit {RATIO_MAX_PCT:.0f}%")

    def recorded(results):
        return f"{min(100.0 * result['annotated'] / result['pins'] for result in results):.1f}"

    for copy in COPIES:
        work, idle = port[f"workload:{copy}"], port[f"idle:{copy}"]
        judge(f"fhc_port {copy}", work["cells_mw"], idle["cells_mw"], recorded([work, idle]), False)
    port_work = sum(port[f"workload:{copy}"]["cells_mw"] for copy in COPIES)
    port_idle = sum(port[f"idle:{copy}"]["cells_mw"] for copy in COPIES)
    judge("fhc_port, eight copies", port_work, port_idle, recorded(port.values()), False)
    work, idle = top["workload:top"], top["idle:top"]
    judge("fhc_top, own cells", work["cells_mw"], idle["cells_mw"], recorded([work, idle]), False)
    judge("block", port_work + work["cells_mw"], port_idle + idle["cells_mw"],
          recorded(list(port.values()) + [work, idle]), True)

    windows_text = ", ".join(f"{test} {start} to {end} ns" for test, (start, end) in spans.items())
    source = common.parasitics_source(arguments)
    text = (f"Idle ratio at TT, {source}\n"
            f"Netlists: {common.shown_path(arguments.port_netlist)}, {common.shown_path(arguments.top_netlist)}\n\n"
            "Activity is that of the testbench's own runs on the two netlists, recorded over the windows\n"
            f"that the runs print ({windows_text}).\n"
            "The column recorded_pct gives the share of connected standard-cell outputs whose toggle rate\n"
            "comes from the recording, the lowest of the rows' sets. The cell models carry no delay, so\n"
            "glitches are not counted. Standard cells only (SRAMs excluded), in mW. The idle run keeps\n"
            "every clock running and CTRL.enable set, with every port absent (TDD downlink).\n\n"
            + common.table(["level", "workload_mw", "idle_mw", "ratio_pct", "recorded_pct", "limit"], rows))
    status = common.verdict("idle_ratio", out, text, misses)
    if arguments.report:
        common.write_report(arguments.report, "idle_ratio", "idle-report", arguments.run,
                            os.path.join(out, "idle_ratio.txt"))
    return status


common.main("idle_ratio", body)
