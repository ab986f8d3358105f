#!/usr/bin/env python3
# ============================================================================
# xcheck.py
# Four-state Icarus check of control outputs after reset
# ============================================================================

"""Four-state check of control outputs after reset, in Icarus Verilog."""

import argparse
import json
import os
import pathlib
import re
import shutil
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent
FLOW_HOME = pathlib.Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
CELL_DIR = FLOW_HOME / "platforms" / "asap7" / "verilog" / "stdcell"
RUN_SECONDS = 100

LEVELS = {
    "top":  {"design": "design.json",          "bench": "tb/xcheck_top_tb.sv"},
    "port": {"design": "designs/fhc_port.json", "bench": "tb/xcheck_port_tb.sv"},
}

MEMORY_MODELS = ["tb/models/fakeram_256x64.v", "tb/models/fakeram_256x128.v",
                 "tb/models/fakeregfile_128x64.v"]

# The one line that vvp prints besides the bench's own
FINISH = re.compile(r"^\S+:\d+: \$finish called at \d+ \(\S+\)$")


# Exit status 1 for an unknown output, 2 for a check that cannot run
MISS = 1
CANNOT_RUN = 2


class Failure(Exception):
    def __init__(self, message, status=CANNOT_RUN):
        super().__init__(message)
        self.status = status


def fail(message, status=CANNOT_RUN):
    raise Failure(message, status)


# ----------------------------------------------------------------------------
# Run-time copies
# ----------------------------------------------------------------------------

def copy_rtl(out, patch):
    """RTL as committed, or a patched copy under the output folder."""
    if patch is None:
        return ROOT
    tree = out / "patched"
    if tree.exists():
        shutil.rmtree(tree)
    shutil.copytree(ROOT / "rtl", tree / "rtl")
    result = subprocess.run(["patch", "-p1", "-d", str(tree), "-i",
                             str(patch.resolve())],
                            capture_output=True, text=True)
    print(result.stdout.strip())
    if result.returncode != 0:
        fail(f"patch {patch} does not apply: {result.stderr.strip()}")
    return tree


def kit_cells(sources, out):
    """Kit cells that the RTL instantiates, from the kit's Verilog models.

    The timing blocks are dropped, because Icarus rejects some of their
    path forms, and the delayed copies of the inputs that the timing checks
    would drive are replaced by the inputs themselves.
    """
    text = "\n".join(path.read_text() for path in sources)
    names = sorted(set(re.findall(r"\b(\w+_ASAP7_75t_[RLS])\b", text)))
    if not names:
        return None
    library = {path: path.read_text() for path in sorted(CELL_DIR.glob("*.v"))}
    if not library:
        fail(f"no cell models in {CELL_DIR}")
    parts = ["`timescale 1ns/1ps"]
    primitives = set()
    for name in names:
        body = None
        for path, content in library.items():
            match = re.search(rf"^module {name} \(.*?^endmodule", content,
                              re.M | re.S)
            if match:
                body = match.group(0)
                source = content
                break
        if body is None:
            fail(f"cell {name} has no model in {CELL_DIR}")
        body = re.sub(r"^\s*specify.*?endspecify\s*$", "", body,
                      flags=re.M | re.S)
        body = re.sub(r"^\s*wire delayed_.*;\s*$", "", body, flags=re.M)
        body = re.sub(r"\bdelayed_(\w+)", r"\1", body)
        parts.append(body)
        for udp in re.findall(r"^\s*(altos_\w+)\s*\(", body, re.M):
            if udp in primitives:
                continue
            match = re.search(rf"^primitive {udp} \(.*?^endprimitive",
                              source, re.M | re.S)
            if not match:
                fail(f"primitive {udp} of cell {name} not found")
            parts.insert(1, match.group(0))
            primitives.add(udp)
    path = out / "cells.v"
    path.write_text("\n\n".join(parts) + "\n")
    print(f"xcheck: kit cells {', '.join(names)} from {CELL_DIR}")
    return path


# ----------------------------------------------------------------------------
# One level
# ----------------------------------------------------------------------------

def run_level(level, out, tree):
    setup = LEVELS[level]
    design = json.loads((ROOT / setup["design"]).read_text())
    folder = out / level
    folder.mkdir(parents=True, exist_ok=True)

    sources = [tree / name for name in design["files"]]
    missing = [str(path) for path in sources if not path.exists()]
    if missing:
        fail(f"{level}: missing sources {', '.join(missing)}")
    cells = kit_cells(sources, folder)
    models = [ROOT / name for name in MEMORY_MODELS] if level == "top" else []
    bench = ROOT / setup["bench"]
    top = bench.stem

    image = folder / "xcheck.vvp"
    command = (["iverilog", "-g2012", "-o", str(image), "-s", top]
               + [str(path) for path in models]
               + ([str(cells)] if cells else [])
               + [str(path) for path in sources] + [str(bench)])
    (folder / "compile.cmd").write_text(" ".join(command) + "\n")
    result = subprocess.run(command, capture_output=True, text=True)
    (folder / "compile.log").write_text(result.stdout + result.stderr)
    if result.returncode != 0:
        errors = [line for line in (result.stdout + result.stderr).splitlines()
                  if "error" in line or "syntax" in line]
        for line in errors[:20]:
            print(f"  {line}")
        fail(f"{level}: Icarus rejects the sources ({len(errors)} errors), "
             f"see {folder / 'compile.log'}")

    try:
        result = subprocess.run(["vvp", "-n", str(image)], capture_output=True,
                                text=True, timeout=RUN_SECONDS, cwd=folder)
    except subprocess.TimeoutExpired:
        fail(f"{level}: simulation still running after {RUN_SECONDS} s")
    (folder / "run.log").write_text(result.stdout + result.stderr)
    if result.returncode != 0:
        fail(f"{level}: vvp ended with status {result.returncode}")

    passed = []
    unknown = []
    unread = []
    for line in (result.stdout + result.stderr).splitlines():
        if line.startswith("XCHECK PASS"):
            passed.append(line)
        elif line.startswith("XCHECK FAIL"):
            unknown.append(line)
        elif not FINISH.match(line):
            unread.append(f"unexpected output: {line}")
    for line in passed + unknown + unread:
        print(f"  {line}")
    if unread or len(passed) + len(unknown) == 0:
        fail(f"{level}: output not understood, see {folder / 'run.log'}")
    if unknown or len(passed) != 1:
        fail(f"{level}: see {folder / 'run.log'}", MISS)
    print(f"xcheck: {level} passed")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--level", choices=["top", "port", "all"], default="all")
    parser.add_argument("--patch", type=pathlib.Path,
                        help="patch (-p1) applied to a run-time copy of rtl/")
    parser.add_argument("--out", type=pathlib.Path,
                        default=ROOT / "build" / "verif" / "xcheck")
    args = parser.parse_args()

    # Every level runs, and the worst status is returned
    status = 0
    try:
        if shutil.which("iverilog") is None or shutil.which("vvp") is None:
            fail("Icarus Verilog (iverilog, vvp) is not installed")
        version = subprocess.run(["iverilog", "-V"], capture_output=True, text=True)
        print(f"xcheck: {version.stdout.splitlines()[0] if version.stdout else 'iverilog'}")
        args.out = args.out.resolve()
        args.out.mkdir(parents=True, exist_ok=True)
        tree = copy_rtl(args.out, args.patch)
    except Failure as failure:
        print(f"xcheck: FAIL: {failure}")
        sys.exit(failure.status)
    levels = ["port", "top"] if args.level == "all" else [args.level]
    for level in levels:
        try:
            run_level(level, args.out, tree)
        except Failure as failure:
            print(f"xcheck: FAIL: {failure}")
            status = max(status, failure.status)
    print("xcheck: PASS" if status == 0 else f"xcheck: FAIL, status {status}")
    sys.exit(status)


if __name__ == "__main__":
    main()
