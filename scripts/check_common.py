# ============================================================================
# check_common.py
# Libraries, sessions and tables common to the layout checks
# ============================================================================

import argparse
import os
import re
import subprocess
import sys
import traceback

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
SCRIPTS = os.path.join(ROOT, "scripts")
FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
KIT = os.path.join(FLOW_HOME, "platforms", "asap7")
THREADS = 4
SESSION_SECONDS = 1800

PORT_RESULTS = os.path.join(ROOT, "build/flow/results/asap7/fhc_port/base")
SRAMS = ("fakeram_256x64", "fakeram_256x128", "fakeregfile_128x64")
CORNERS = ("SS", "FF")


class CannotRun(Exception):
    pass


# ============================================================================
# Arguments and inputs
# ============================================================================

def parser(description):
    arguments = argparse.ArgumentParser(description=description)
    arguments.add_argument("--out", required=True, help="folder for the table and the session logs")
    return arguments


def level_arguments(command_line, corners):
    # Each level's database with its SPEF folder, or placement estimates
    for level, name in (("port", "partition"), ("top", "top")):
        command_line.add_argument(f"--{level}-db", required=True, help=f"database of the {name}")
        command_line.add_argument(f"--{level}-parasitics", help=f"folder with {corners} of the {name}")
        command_line.add_argument(f"--{level}-estimate", action="store_true", help="placement estimates, no SPEF")
    command_line.add_argument("--port-results", default=PORT_RESULTS, help="folder of the partition's timing views")


def level_parasitics(arguments, level, corner):
    folder = getattr(arguments, f"{level}_parasitics")
    if folder and getattr(arguments, f"{level}_estimate"):
        raise CannotRun(f"give --{level}-parasitics or --{level}-estimate, not both")
    if folder:
        return {"CHECK_SPEF": f"{require(os.path.join(folder, corner + '.spef'), 'SPEF')} -"}
    if getattr(arguments, f"{level}_estimate"):
        return {"CHECK_ESTIMATE": 1}
    raise CannotRun(f"give --{level}-parasitics or --{level}-estimate")


def shown_path(path):
    inside = os.path.relpath(os.path.abspath(path), ROOT)
    return path if inside.startswith("..") else inside


def parasitics_source(arguments):
    return ", ".join(f"{name} {shown_path(getattr(arguments, level + '_db'))} with "
                     + (f"the SPEF of {shown_path(getattr(arguments, level + '_parasitics'))}"
                        if getattr(arguments, level + "_parasitics") else "placement estimates")
                     for level, name in (("port", "partition"), ("top", "top")))


def require(path, what):
    if not path or not os.path.isfile(path) or os.path.getsize(path) == 0:
        raise CannotRun(f"{what} {path or '(not given)'} is missing or empty")
    return os.path.abspath(path)


# ============================================================================
# Libraries
# ============================================================================

def kit_libraries(corner):
    folder = os.path.join(KIT, "lib", "NLDM")
    names = []
    for vt in ("R", "L", "SL"):
        names += [f"asap7sc7p5t_AO_{vt}VT_{corner}_nldm_211120.lib.gz",
                  f"asap7sc7p5t_INVBUF_{vt}VT_{corner}_nldm_220122.lib.gz",
                  f"asap7sc7p5t_OA_{vt}VT_{corner}_nldm_211120.lib.gz",
                  f"asap7sc7p5t_SIMPLE_{vt}VT_{corner}_nldm_211120.lib.gz",
                  f"asap7sc7p5t_SEQ_{vt}VT_{corner}_nldm_220123.lib"]
    paths = []
    for name in names:
        path = require(os.path.join(folder, name), "kit library")
        if "_SEQ_" in name:
            path = clock_gate_copy(path)
        paths.append(path)
    return paths


def clock_gate_copy(path):
    # The kit's ICG arcs carry a condition on ENA and SE, and OpenSTA then
    # passes no rising edge where either is held at 1 (scan shift). A
    # run-time copy without the condition keeps those registers timed.
    folder = os.path.join(ROOT, "build", "scripts", "liberty")
    os.makedirs(folder, exist_ok=True)
    copy = os.path.join(folder, os.path.basename(path))
    if not os.path.isfile(copy) or os.path.getmtime(copy) < os.path.getmtime(path):
        with open(path) as handle:
            text = handle.read()
        text, count = re.subn(r'when : "\(ENA\) \+ \(!ENA \* SE\)";', "", text)
        if count == 0:
            raise CannotRun(f"{path} has no clock gate condition to remove")
        part = f"{copy}.{os.getpid()}"
        with open(part, "w") as handle:
            handle.write(text)
        os.replace(part, copy)
    return copy


def sram_libraries():
    return [require(os.path.join(KIT, "lib", "NLDM", f"{name}.lib"), "SRAM library") for name in SRAMS]


def partition_library(corner, port_results):
    role = {"SS": "slow", "FF": "fast"}[corner]
    return require(os.path.join(port_results, f"fhc_port_{role}.lib"), "partition timing view")


# ============================================================================
# Sessions
# ============================================================================

def run_session(tool, script, settings, log):
    # Every session writes its table last and closes it with the word end, so
    # a crash or an early exit leaves a table that fails to read.
    environment = dict(os.environ)
    environment.update({key: str(value) for key, value in settings.items()})
    environment["CHECK_SCRIPTS"] = SCRIPTS
    environment["FLOW_HOME"] = FLOW_HOME
    if tool == "openroad":
        command = ["openroad", "-no_init", "-no_splash", "-exit", "-threads", str(THREADS), script]
    else:
        command = ["sta", "-no_init", "-no_splash", "-exit", "-threads", str(THREADS), script]
    with open(log, "w") as handle:
        handle.write("# " + " ".join(f"{key}={value}" for key, value in settings.items()) + "\n")
        handle.write("# " + " ".join(command) + "\n")
        handle.flush()
        try:
            status = subprocess.run(command, cwd=ROOT, env=environment, stdout=handle,
                                    stderr=subprocess.STDOUT, timeout=SESSION_SECONDS).returncode
        except subprocess.TimeoutExpired:
            raise CannotRun(f"{os.path.basename(script)} timed out, see {log}")
    if status != 0:
        raise CannotRun(f"{os.path.basename(script)} ended with status {status}, see {log}")
    with open(log) as handle:
        errors = [line.strip() for line in handle if re.match(r"\s*(\[ERROR|Error:)", line)]
    if errors:
        raise CannotRun(f"{os.path.basename(script)}: {errors[0]}, see {log}")


def read_table(path):
    if not os.path.isfile(path):
        raise CannotRun(f"session table {path} was not written")
    with open(path) as handle:
        rows = [line.rstrip("\n").split("\t") for line in handle if line.strip()]
    if not rows or rows[-1] != ["end"]:
        raise CannotRun(f"session table {path} is incomplete")
    return rows[:-1]


# ============================================================================
# Tables and verdict
# ============================================================================

def table(header, rows):
    cells = [header] + [[str(value) for value in row] for row in rows]
    widths = [max(len(row[column]) for row in cells) for column in range(len(header))]
    lines = []
    for index, row in enumerate(cells):
        lines.append("  ".join(value.ljust(width) if column == 0 else value.rjust(width)
                               for column, (value, width) in enumerate(zip(row, widths))).rstrip())
        if index == 0:
            lines.append("  ".join("-" * width for width in widths))
    return "\n".join(lines)


def verdict(name, out, text, misses, shown=20, detail=""):
    # The detail goes to the file only
    path = os.path.join(out, f"{name}.txt")
    closing = f"{name}: {'FAIL' if misses else 'PASS'}, {len(misses)} misses"
    with open(path, "w") as handle:
        handle.write("\n".join([text, ""] + [f"MISS {miss}" for miss in misses] + [closing]
                               + ([""] + [detail] if detail else [])) + "\n")
    lines = [text, ""] + [f"MISS {miss}" for miss in misses[:shown]]
    if len(misses) > shown:
        lines.append(f"... {len(misses) - shown} more in {path}")
    sys.stdout.write("\n".join(lines + [closing]) + "\n")
    return 1 if misses else 0


def report_arguments(command_line):
    command_line.add_argument("--report", help="copy of the result to commit, under runs/")
    command_line.add_argument("--run", help="the run whose databases are read, named in the report")


def write_report(path, script, target, run, result):
    # A committed copy of a result, marked as generated
    commit = subprocess.run(["git", "-C", ROOT, "describe", "--always", "--dirty= with local changes"],
                            capture_output=True, text=True).stdout.strip() or "unknown"
    with open(result) as handle:
        body = handle.read()
    header = (f"{os.path.basename(path)}\n"
              f"Generated by scripts/{script}.py (make {target}); edit the script, not this file.\n"
              f"Run: {run or 'not named'}. Scripts of commit {commit}.\n\n")
    os.makedirs(os.path.dirname(os.path.abspath(path)), exist_ok=True)
    with open(path, "w") as handle:
        handle.write(header + body)


def main(name, body):
    # Exit status 1 on a miss, 2 when the check cannot run
    try:
        status = body()
    except CannotRun as error:
        sys.stdout.write(f"{name} cannot run: {error}\n")
        status = 2
    except Exception:
        # openroad -python would print the trace and still exit with 0
        traceback.print_exc(file=sys.stdout)
        sys.stdout.write(f"{name} cannot run: the script failed\n")
        status = 2
    sys.stdout.flush()
    os._exit(status)


def picoseconds(value):
    return f"{value:.1f}"
