#!/usr/bin/env python3
# ============================================================================
# cfg_compare.py
# Cycle comparison of the config unit's RTL and netlist
# ============================================================================

"""Cycle comparison of top_cfg's AXI4-Lite outputs, RTL against netlist."""

import argparse
import os
import pathlib
import re
import shutil
import subprocess
import sys
import time

import cell_models

ROOT = pathlib.Path(__file__).resolve().parent.parent

FLOW_HOME = pathlib.Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
LIBERTY_DIR = FLOW_HOME / "platforms" / "asap7" / "lib" / "NLDM"
SEQUENTIAL = "asap7sc7p5t_SEQ_RVT_TT_nldm_220123.lib"
COMBINATIONAL = ["asap7sc7p5t_SIMPLE_RVT_TT_nldm_211120.lib.gz",
                 "asap7sc7p5t_INVBUF_RVT_TT_nldm_220122.lib.gz",
                 "asap7sc7p5t_AO_RVT_TT_nldm_211120.lib.gz",
                 "asap7sc7p5t_OA_RVT_TT_nldm_211120.lib.gz"]

SOURCES = ["rtl/cell_clock_mux.sv", "rtl/cell_reset_sync.sv", "rtl/top_cfg.sv"]
BENCH = ROOT / "tb" / "cfg_compare_tb.sv"
TOP = "top_cfg"
NETLIST_TOP = "top_cfg_netlist"
CLOCK_MUX = r"\u_cfg_clock_mux.u_mux"

# Clock to output of every netlist flop but the divider's, in ns
LAUNCH_NS = 0.010

SYNTH_SECONDS = 300
COMPILE_SECONDS = 60
RUN_SECONDS = 120
SHOWN_LINES = 24

# The races that the stimulus must reach, as the bench names them
CASES = ["window write done on a clk_cfg rising edge",
         "window write done on a clk_cfg falling edge",
         "window read done on a clk_cfg rising edge",
         "window read done on a clk_cfg falling edge",
         "STATUS changed at its read",
         "LATE_COUNT changed at its read",
         "MEM_RDATA changed at its read",
         "IRQ_STATUS changed on a clk_cfg rising edge"]

FINISH = re.compile(r"^\S+:\d+: \$finish called at \d+ \(\S+\)$")
END = re.compile(r"^CFG_COMPARE END (\d+) cycles compared, (\d+) differ$")

# Exit status 1 for a difference, 2 for a check that cannot run
DIFFERENCE = 1
CANNOT_RUN = 2


class Failure(Exception):
    def __init__(self, message, status=CANNOT_RUN):
        super().__init__(message)
        self.status = status


def fail(message, status=CANNOT_RUN):
    raise Failure(message, status)


def run(command, log, seconds, what, cwd=None):
    try:
        result = subprocess.run(command, capture_output=True, text=True,
                                timeout=seconds, cwd=cwd)
    except subprocess.TimeoutExpired:
        fail(f"{what} still running after {seconds} s")
    log.write_text(result.stdout + result.stderr)
    if result.returncode != 0:
        errors = [line for line in (result.stdout + result.stderr).splitlines()
                  if "error" in line.lower()]
        for line in errors[:20]:
            print(f"  {line}")
        fail(f"{what} ended with status {result.returncode}, see {log}")
    return result.stdout + result.stderr


# ----------------------------------------------------------------------------
# Tools and sources
# ----------------------------------------------------------------------------

def check_tools():
    for tool in ("yosys", "iverilog", "vvp"):
        if shutil.which(tool) is None:
            fail(f"{tool} is not installed")
    result = subprocess.run(["yosys", "-p", "help read_slang"],
                            capture_output=True, text=True)
    if result.returncode != 0:
        fail("this Yosys has no read_slang")
    version = subprocess.run(["iverilog", "-V"], capture_output=True, text=True)
    print(f"cfg_compare: {version.stdout.splitlines()[0] if version.stdout else 'iverilog'}")


def copy_rtl(out, patch):
    """RTL as it stands, or a patched copy under the output folder."""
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


def libraries():
    paths = [LIBERTY_DIR / name for name in [SEQUENTIAL] + COMBINATIONAL]
    for path in paths:
        if not path.is_file():
            fail(f"kit library {path} is missing")
    return paths


# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------

def synthesize(tree, out, liberty):
    sequential = liberty[0]
    combinational = liberty[1:]
    sources = [tree / name for name in SOURCES]
    missing = [str(path) for path in sources if not path.is_file()]
    if missing:
        fail(f"missing sources {', '.join(missing)}")
    netlist = out / "netlist.v"
    if netlist.exists():
        netlist.unlink()

    # Mapped as the flow maps the top, but to RVT cells only and without the
    # scan flops that the flow swaps in later
    dont_use = "-dont_use *x1p*_ASAP7* -dont_use *xp*_ASAP7*"

    # ABC crashes when its first library holds only inverters and buffers,
    # and keeps a merged library read that way in a cache in the temp
    # folder, so SIMPLE comes first and the cache is not used
    script = [
        "# Written by scripts/cfg_compare.py",
        "libcache -scl -disable",
        "read_liberty -lib " + " ".join(str(path) for path in liberty),
        "read_slang -D SYNTHESIS --compat=vcs --ignore-assertions --top "
        f"{TOP} " + " ".join(str(path) for path in sources),
        "setattr -unset init",
        f"hierarchy -check -top {TOP}",
        f"synth -top {TOP} -flatten",
        "clockgate -pos ICGx1_ASAP7_75t_R ENA:CLK:GCLK -tie_lo SE -min_net_size 8",
        "splitnets",
        "rename -wire t:*DFF*",
        f"dfflibmap -liberty {sequential} {dont_use} -dont_use SDF* -dont_use ICG*",
        "opt",
        "abc " + " ".join(f"-liberty {path}" for path in combinational) + f" {dont_use}",
        "opt_clean -purge",
        "hilomap -singleton -hicell TIEHIx1_ASAP7_75t_R H -locell TIELOx1_ASAP7_75t_R L",
        f"tee -o {out / 'synth_stat.txt'} stat " + " ".join(f"-liberty {path}" for path in liberty),
        "check -assert -mapped",
        f"rename {TOP} {NETLIST_TOP}",
        f"write_verilog -noattr -nohex -nodec {netlist}",
    ]
    (out / "synth.ys").write_text("\n".join(script) + "\n")
    run(["yosys", "-q", "-l", str(out / "synth.log"), str(out / "synth.ys")],
        out / "synth.stdout", SYNTH_SECONDS, "Yosys")
    if not netlist.is_file():
        fail(f"Yosys wrote no netlist, see {out / 'synth.log'}")
    return netlist


def instances(text):
    """Cell instances of a Yosys netlist: name, cell and pin connections."""
    found = {}
    pattern = re.compile(r"^\s*(\w+)\s+(\\\S+ |\S+)\s*\((.*?)\);", re.M | re.S)
    for match in pattern.finditer(text):
        pins = {pin: net.strip() for pin, net in
                re.findall(r"\.(\w+)\(([^()]*)\)", match.group(3))}
        found[match.group(2).strip()] = (match.group(1), pins)
    return found


def output_pins(models):
    pins = {}
    for match in re.finditer(r"^module (\w+)\((.*?)\);", models, re.M):
        pins[match.group(1)] = re.findall(r"output wire (\w+)", match.group(2))
    return pins


def clock_root(netlist_text, models):
    """The flop whose output, through one-input cells, is the clk_cfg mux input."""
    cells = instances(netlist_text)
    if CLOCK_MUX not in cells:
        fail(f"the netlist has no {CLOCK_MUX}")
    aliases = dict(re.findall(r"^\s*assign (\S+) = (\S+);", netlist_text, re.M))
    outputs = output_pins(models)
    sequential = {match.group(1) for match in
                  re.finditer(r"^module (\w+)\(.*?^endmodule", models, re.M | re.S)
                  if re.search(r"^\s*always @\(", match.group(0), re.M)}
    drivers = {}
    for name, (cell, pins) in cells.items():
        for pin in outputs.get(cell, []):
            if pin in pins:
                drivers[pins[pin]] = name
    net = cells[CLOCK_MUX][1].get("A1")
    for _ in range(8):
        net = aliases.get(net, net)
        if net not in drivers:
            fail(f"no cell drives {net}, the clk_cfg mux input")
        name = drivers[net]
        cell, pins = cells[name]
        if cell in sequential:
            return name, cell
        inputs = [value for pin, value in pins.items() if pin not in outputs[cell]]
        if len(inputs) != 1:
            fail(f"clk_cfg mux input comes from {cell} {name}, not from a flop")
        net = inputs[0]
    fail("clk_cfg mux input not traced to a flop")


def netlist_models(liberty, netlist, tree, out):
    """Cell models with a launch delay, the netlist copy that uses them, and its root."""
    zero_delay = out / "cells_zero_delay.v"
    count = cell_models.write_models([str(path) for path in liberty], str(zero_delay),
                                     [str(netlist), str(tree / "rtl" / "cell_clock_mux.sv")])
    text = zero_delay.read_text()
    zero_delay.write_text("// Written by scripts/cfg_compare.py with scripts/cell_models.py\n" + text)
    netlist_text = netlist.read_text()
    root_name, root_cell = clock_root(netlist_text, text)

    # Every flop launches LAUNCH_NS after its clock edge, and the divider flop
    # keeps a zero-delay copy of its model. The clk_cfg registers then take
    # their inputs as they stood before the edge, as the balanced clock trees
    # of the chip make them do, whatever order the simulator runs its events in.
    parts = ["// Written by scripts/cfg_compare.py from the kit's Liberty", "`timescale 1ns/1ps"]
    delayed = 0
    for match in re.finditer(r"^module (\w+)\(.*?^endmodule", text, re.M | re.S):
        name, body = match.group(1), match.group(0)
        if re.search(r"^\s*always @\(", body, re.M):
            parts.append(body.replace(" <= ", f" <= #{LAUNCH_NS} "))
            delayed += 1
            if name == root_cell:
                parts.append(body.replace(f"module {name}(", f"module {name}_clock_root(", 1))
        else:
            parts.append(body)
    if delayed == 0:
        fail("no flop models found")
    models = out / "cells.v"
    models.write_text("\n\n".join(parts) + "\n")

    pattern = rf"^(\s*){re.escape(root_cell)}(\s+{re.escape(root_name)}\s*\()"
    retyped, replaced = re.subn(pattern, rf"\g<1>{root_cell}_clock_root\g<2>",
                                netlist_text, count=1, flags=re.M)
    if replaced != 1:
        fail(f"clock root {root_name} not found again in the netlist")
    simulated = out / "netlist_sim.v"
    simulated.write_text(f"// Written by scripts/cfg_compare.py from netlist.v, "
                         f"{root_name} on the zero-delay model\n" + retyped)
    flops = len(re.findall(r"^\s*\w*DFF\w*\s", netlist_text, re.M))
    print(f"cfg_compare: {count} cell models, {flops} flops, clk_cfg divider flop {root_name}")
    return models, simulated


# ----------------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------------

def simulate(tree, out, models, netlist):
    image = out / "cfg_compare.vvp"
    command = (["iverilog", "-g2012", f"-Pcfg_compare_tb.LAUNCH_NS={LAUNCH_NS}",
                "-o", str(image), "-s", BENCH.stem, str(models), str(netlist)]
               + [str(tree / name) for name in SOURCES] + [str(BENCH)])
    (out / "compile.cmd").write_text(" ".join(command) + "\n")
    if image.exists():
        image.unlink()
    run(command, out / "compile.log", COMPILE_SECONDS, "Icarus")
    return run(["vvp", "-n", str(image)], out / "run.log", RUN_SECONDS,
               "the simulation", cwd=out)


def judge(output, out):
    differences = []
    cases = []
    errors = []
    unread = []
    ends = []
    for line in output.splitlines():
        if line.startswith("CFG_COMPARE DIFF "):
            differences.append(line)
        elif line.startswith("CFG_COMPARE CASE "):
            cases.append(line.removeprefix("CFG_COMPARE CASE "))
        elif line.startswith("CFG_COMPARE ERROR "):
            errors.append(line)
        elif END.match(line):
            ends.append(END.match(line))
        elif not FINISH.match(line):
            unread.append(line)
    for line in unread[:10]:
        print(f"  unexpected output: {line}")
    if unread or len(ends) != 1:
        fail(f"output not understood, see {out / 'run.log'}")
    compared, differing = int(ends[0].group(1)), int(ends[0].group(2))
    print(f"cfg_compare: {compared} core cycles compared, {differing} differ")
    if compared == 0:
        fail("no cycles compared")
    for line in differences[:SHOWN_LINES]:
        print(f"  {line}")
    if differing > 0 or differences:
        fail(f"RTL and netlist differ in {differing} core cycles, see {out / 'run.log'}",
             DIFFERENCE)
    for line in errors[:10]:
        print(f"  {line}")
    if errors:
        fail("the bench did not complete its accesses")
    missing = [case for case in CASES if case not in cases]
    for case in missing:
        print(f"  not reached: {case}")
    if missing:
        fail(f"{len(missing)} of {len(CASES)} cases not reached")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--patch", type=pathlib.Path,
                        help="patch (-p1) applied to a run-time copy of rtl/")
    parser.add_argument("--out", type=pathlib.Path,
                        default=ROOT / "build" / "verif" / "cfg_compare")
    args = parser.parse_args()

    try:
        check_tools()
        out = args.out.resolve()
        out.mkdir(parents=True, exist_ok=True)
        tree = copy_rtl(out, args.patch)
        liberty = libraries()

        start = time.monotonic()
        netlist = synthesize(tree, out, liberty)
        models, simulated = netlist_models(liberty, netlist, tree, out)
        synthesized = time.monotonic()
        output = simulate(tree, out, models, simulated)
        print(f"cfg_compare: synthesis {synthesized - start:.1f} s, "
              f"simulation {time.monotonic() - synthesized:.1f} s")
        judge(output, out)
    except Failure as failure:
        print(f"cfg_compare: FAIL: {failure}")
        print(f"cfg_compare: FAIL, status {failure.status}")
        sys.exit(failure.status)
    print("cfg_compare: PASS")
    sys.exit(0)


if __name__ == "__main__":
    main()
