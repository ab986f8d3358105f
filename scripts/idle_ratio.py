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
from collections import defaultdict

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import check_common as common

RATIO_MAX_PCT = 15.0
RUNS = {"workload": ("load_start_ns", "load_end_ns"), "idle": ("idle_start_ns", "idle_end_ns")}
BENCH_SECONDS = 600

# ============================================================================
# Activity bench
# ============================================================================

# Behavioural models of the three kit cells that the RTL instantiates by
# name. Verilator cannot read the kit's primitive-based models.
CELL_MODELS = """\
module AO22x2_ASAP7_75t_R(output wire Y, input wire A1, input wire A2, input wire B1, input wire B2);
  assign Y = (A1 & A2) | (B1 & B2);
endmodule

module INVx1_ASAP7_75t_R(output wire Y, input wire A);
  assign Y = ~A;
endmodule

module ICGx2_ASAP7_75t_R(output wire GCLK, input wire CLK, input wire ENA, input wire SE);
  logic enabled;
  always_latch begin
    if (!CLK)
      enabled = ENA | SE;
  end
  assign GCLK = CLK & enabled;
endmodule
"""

# The bench stays its own top, and this second top records its activity
# from time 0 to the time given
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


# Verilator 5.046 stops with an internal error (V3Localize) when it traces
# signals that the bench's tasks drive. Tracing is therefore off in the
# bench, and so in every module inlined into the top, and the top's units are
# kept apart to be traced. top_cfg, whose ports the bench drives, stays
# untraced and takes its activity by propagation.
TRACED_UNITS = ("top_seq", "top_sum", "top_cov", "top_jacobi", "top_bfp")
TRACE_CONFIG = ('`verilator_config\ntracing_off -file "*/tb/fhc_tb.sv"\n'
                + "".join(f'no_inline -module "{unit}"\n' for unit in TRACED_UNITS))


def build_bench(folder):
    with open(os.path.join(common.ROOT, "design.json")) as handle:
        design = json.load(handle)
    sources = [os.path.join(common.ROOT, name) for name in design["files"] + design["bench"]["files"]]
    for source in sources:
        common.require(source, "source")
    os.makedirs(folder, exist_ok=True)
    generated = {"cells.sv": CELL_MODELS, "activity_window.sv": WINDOW_TOP, "trace.vlt": TRACE_CONFIG}
    for name, text in generated.items():
        with open(os.path.join(folder, name), "w") as handle:
            handle.write(text)
    files = ([os.path.join(folder, "trace.vlt"), os.path.join(folder, "cells.sv")] + sources
             + [os.path.join(folder, "activity_window.sv")])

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

    command = ["verilator", "--binary", "--timing", "--timescale", "1ns/1ps", "--trace-saif",
               "--trace-max-array", "64", "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-UNOPTFLAT",
               "-Wno-MODDUP", "-Wno-TIMESCALEMOD", "-Wno-ZERODLY", "--x-initial", "unique",
               "--x-assign", "unique", "-j", str(common.THREADS), "--Mdir", os.path.join(folder, "obj"),
               "-o", "activity", "-MAKEFLAGS", "OPT_FAST=-O1", "-MAKEFLAGS", "OPT_GLOBAL=-O1",
               "-Wno-MULTITOP", "-I" + os.path.join(common.ROOT, "tb"), "-I" + os.path.join(common.ROOT, "rtl")]
    command += files
    with open(os.path.join(folder, "build.log"), "w") as log:
        log.write(" ".join(command) + "\n")
        log.flush()
        status = subprocess.run(command, cwd=common.ROOT, stdout=log, stderr=subprocess.STDOUT).returncode
    if status != 0 or not os.path.isfile(binary):
        raise common.CannotRun(f"the activity bench did not build, see {folder}/build.log")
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


# ============================================================================
# Activity windows
# ============================================================================

def figures(text, test):
    if "BENCH PASS" not in text or "BENCH FAIL" in text:
        raise common.CannotRun(f"bench run {test} did not pass, so its activity is not used")
    start, end = RUNS[test]
    found = {name: re.search(rf"^FIGURE {name} (\d+)", text, re.M) for name in (start, end)}
    if not all(found.values()):
        raise common.CannotRun(f"bench run {test} printed no {start} and {end}")
    return int(found[start].group(1)), int(found[end].group(1))


def read_saif(path):
    # {(instance path, net): (T1, TC)} and the duration, in the file's unit
    if not os.path.isfile(path):
        raise common.CannotRun(f"{path} was not written")
    with open(path) as handle:
        tokens = re.findall(r"\(|\)|[^\s()]+", handle.read())
    nets = {}
    scope = []
    kinds = []
    duration = None
    index = 0
    while index < len(tokens):
        token = tokens[index]
        if token == "(":
            kind = tokens[index + 1]
            if kind == "INSTANCE":
                scope.append(tokens[index + 2].replace("\\", ""))
                kinds.append("INSTANCE")
                index += 3
                continue
            if kind == "DURATION":
                duration = int(tokens[index + 2])
            if kinds and kinds[-1] == "NET" and kind not in ("NET", "INSTANCE"):
                # (name (T0 a) (T1 b) ... (TC c))
                name = kind.replace("\\", "")
                values = {}
                cursor = index + 2
                while tokens[cursor] == "(":
                    values[tokens[cursor + 1]] = int(tokens[cursor + 2])
                    cursor += 4
                nets[(tuple(scope), name)] = (values.get("T1", 0), values.get("TC", 0))
                index = cursor + 1
                continue
            kinds.append(kind)
            index += 2
            continue
        if token == ")":
            if kinds.pop() == "INSTANCE":
                scope.pop()
        index += 1
    if duration is None or not nets:
        raise common.CannotRun(f"{path} holds no duration or no nets")
    return nets, duration


def window_activity(binary, folder, test, start, end):
    counts = []
    for label, stop in (("start", start), ("end", end)):
        saif = os.path.join(folder, f"{test}_{label}.saif")
        if os.path.isfile(saif):
            os.remove(saif)
        text = run_bench(binary, folder, test, [f"+saif={saif}", f"+to_ns={stop}"], f"{test}_{label}.log")
        counts.append(read_saif(saif))

    # The recorded run must follow the plain one, which it does only if it
    # reaches the window at the same time
    if not re.search(rf"^FIGURE {RUNS[test][0]} {start}$", text, re.M):
        raise common.CannotRun(f"{test}: the recorded run did not reach its window at {start} ns")
    (before, first), (after, last) = counts
    if last - first != (end - start) * 1000:
        raise common.CannotRun(f"{test}: recorded {last - first} ps, expected {(end - start) * 1000}")
    window = {}
    for key, (high, toggles) in after.items():
        high_before, toggles_before = before.get(key, (0, 0))
        window[key] = (high - high_before, toggles - toggles_before)
    return window, last - first


def top_ports(window):
    # The top's own signals are not traced, so its inputs take the activity
    # of the partition pins that they reach unchanged
    aliases = {}
    for (instances, net), counts in window.items():
        if len(instances) == 3 and instances[:2] == ("fhc_tb", "dut") and instances[2].startswith("u_port"):
            port = instances[2][len("u_port"):]
            found = re.fullmatch(r"rx_(data\[\d+\]|frame|clk|rst_n)", net)
            if found:
                aliases[(("fhc_tb", "dut"), f"fe{port}_{found.group(1)}")] = counts
            elif port == "0" and net in ("scan_en", "scan_mode"):
                aliases[(("fhc_tb", "dut"), net)] = counts
    return aliases


def activity_file(path, window, duration, scope, skip):
    # Records for the power session: input ports, outputs of the kit cells
    # that the RTL names, and register bits by their RTL name. Activity is
    # in transitions per core clock cycle of 1000 ps.
    records = []
    arrays = defaultdict(list)
    for (instances, net), (high, toggles) in sorted(window.items()):
        if instances[:len(scope)] != scope:
            continue
        inner = instances[len(scope):]
        if inner and inner[0] in skip:
            continue
        activity = toggles * 1000.0 / duration
        duty = high / duration
        records.append(f"{{{'.'.join(inner) or '-'} {net} {activity:.6g} {duty:.6g}}}")
        element = re.fullmatch(r"(.*?)(\[\d+\]){2,}", net)
        if element:
            arrays[(".".join(inner) or "-", element.group(1))].append((activity, duty))

    # Synthesis renumbers the bits of an unpacked array in an order that is
    # not known here, so each of its bits takes the array's mean activity
    means = []
    for (instances, name), values in sorted(arrays.items()):
        activity = sum(value[0] for value in values) / len(values)
        duty = sum(value[1] for value in values) / len(values)
        means.append(f"{{{instances} {name} {activity:.6g} {duty:.6g}}}")
    with open(path, "w") as handle:
        handle.write("set ::activity_records {\n" + "\n".join(records) + "\n}\n")
        handle.write("set ::activity_arrays {\n" + "\n".join(means) + "\n}\n")
    return len(records)


# ============================================================================
# Power
# ============================================================================

def power(arguments, out, level, database, libraries, sets):
    settings = {"CHECK_LIBS": " ".join(libraries), "CHECK_ODB": database,
                "CHECK_SDC": os.path.join(common.ROOT, f"constraints/{level}/func.sdc"),
                "CHECK_ACTIVITY": " ".join(f"{label} {path}" for label, path in sets),
                "CHECK_TABLE": os.path.join(out, f"{level}_power.tsv")}
    settings.update(common.level_parasitics(arguments, "port" if level == "fhc_port" else "top", "TT"))
    common.run_session("openroad", os.path.join(common.SCRIPTS, "idle_ratio.tcl"), settings,
                       os.path.join(out, f"{level}_power.log"))
    results = {}
    for row in common.read_table(settings["CHECK_TABLE"]):
        # power, label, registers, four named counts and the design's groups
        if row[0] != "power" or len(row) != 11 + 24:
            raise common.CannotRun(f"unread line in {settings['CHECK_TABLE']}: {row[:4]}")
        values = [float(value) for value in row[11:]]
        # Groups of four (internal, switching, leakage, total): the design,
        # then sequential, combinational, clock, macro and pad
        total, macro, pad = values[3], values[19], values[23]
        results[row[1]] = {"registers": int(row[2]), "annotated": int(row[4]) + int(row[6]),
                           "ports": int(row[8]), "pins": int(row[10]), "cells_mw": (total - macro - pad) * 1e3}
    if set(results) != {label for label, _ in sets}:
        raise common.CannotRun(f"{level}: power missing for {sorted({label for label, _ in sets} - set(results))}")
    return results


def body():
    parser = common.parser("Standard-cell power of the idle run over the workload run")
    common.level_arguments(parser, "TT.spef")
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

    binary = build_bench(os.path.join(out, "bench"))
    windows = {}
    for test in RUNS:
        start, end = figures(run_bench(binary, out, test, [], f"{test}.log"), test)
        windows[test] = window_activity(binary, out, test, start, end) + ((start, end),)

    # ========================================================================
    # Activity sets
    # ========================================================================

    port_sets = []
    top_sets = []
    copies = [f"u_port{copy}" for copy in range(8)]
    for test, (window, duration, _) in windows.items():
        for copy in copies:
            path = os.path.join(out, f"{test}_{copy}.tcl")
            if activity_file(path, window, duration, ("fhc_tb", "dut", copy), ()) == 0:
                raise common.CannotRun(f"no activity of {copy} in the {test} window")
            port_sets.append((f"{test}:{copy}", path))
        path = os.path.join(out, f"{test}_top.tcl")
        activity_file(path, {**window, **top_ports(window)}, duration, ("fhc_tb", "dut"), set(copies))
        top_sets.append((f"{test}:top", path))

    # Power at the typical corner, as the sign-off power check takes it
    libraries = common.kit_libraries("TT")
    port = power(arguments, out, "fhc_port", port_db, libraries, port_sets)
    # The partition's slow view only completes the top's netlist here, since
    # the partitions' power comes from their own sessions
    top_libraries = libraries + common.sram_libraries() + [common.partition_library("SS", arguments.port_results)]
    top = power(arguments, out, "fhc_top", top_db, top_libraries, top_sets)

    # ========================================================================
    # Ratios
    # ========================================================================

    rows = []
    misses = []

    # The limit holds for the whole block; its parts are reported
    def judge(name, workload, idle, annotated, judged):
        ratio = 100.0 * idle / workload if workload > 0 else float("inf")
        rows.append([name, f"{workload:.3f}", f"{idle:.3f}", f"{ratio:.1f}", annotated,
                     "judged" if judged else "reported"])
        if judged and ratio > RATIO_MAX_PCT:
            misses.append(f"{name}: idle power {ratio:.1f}% of the workload's, limit {RATIO_MAX_PCT:.0f}%")

    for copy in copies:
        work = port[f"workload:{copy}"]
        idle = port[f"idle:{copy}"]
        judge(copy, work["cells_mw"], idle["cells_mw"], f"{work['annotated']} of {work['registers']}", False)
    judge("fhc_port, eight copies", sum(port[f"workload:{c}"]["cells_mw"] for c in copies),
          sum(port[f"idle:{c}"]["cells_mw"] for c in copies), "", False)
    work = top["workload:top"]
    idle = top["idle:top"]
    judge("fhc_top own", work["cells_mw"], idle["cells_mw"], f"{work['annotated']} of {work['registers']}", False)
    judge("hierarchy", work["cells_mw"] + sum(port[f"workload:{c}"]["cells_mw"] for c in copies),
          idle["cells_mw"] + sum(port[f"idle:{c}"]["cells_mw"] for c in copies), "", True)

    # Too few annotated registers would leave the figure to propagation alone
    for name, result in [(c, port[f"{t}:{c}"]) for c in copies for t in RUNS] + [("fhc_top", work), ("fhc_top", idle)]:
        if result["annotated"] < 0.8 * result["registers"]:
            raise common.CannotRun(f"{name}: only {result['annotated']} of {result['registers']} registers "
                                   "matched the RTL names")

    spans = ", ".join(f"{test} {start} to {end} ns" for test, (_, _, (start, end)) in windows.items())
    source = common.parasitics_source(arguments)
    text = (f"Idle ratio at TT, {source}\n"
            f"RTL activity of the bench windows ({spans}) on register outputs, input ports and the\n"
            "RTL's clock gates and muxes, propagated through the rest. Standard cells only, in mW.\n\n"
            + common.table(["level", "workload_mw", "idle_mw", "ratio_pct", "registers_annotated", "limit"], rows))
    status = common.verdict("idle_ratio", out, text, misses)
    if arguments.report:
        common.write_report(arguments.report, "idle_ratio", "idle-report", arguments.run,
                            os.path.join(out, "idle_ratio.txt"))
    return status


common.main("idle_ratio", body)
