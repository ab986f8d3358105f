# ============================================================================
# scan_shift.py
# Scan chain trace and shift result check
# ============================================================================
#
# Run by scripts/scan_shift.sh in two steps:
#   python3 scripts/scan_shift.py trace --level LEVEL --netlist NETLIST --library MODELS ... --out DIR
#   python3 scripts/scan_shift.py check --out DIR
# Exit status 1 on any failure, 2 when it cannot run.

import argparse
import json
import os
import re
import sys

TOKEN = re.compile(
    r"\s*(?:(\\\S+)"
    r"|([A-Za-z_][A-Za-z0-9_$]*)"
    r"|(\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_]+|\d+)"
    r"|(\S))"
)
DIRECTIONS = ("input", "output", "inout")
GUARD_CYCLES = 64


def fail_to_run(text):
    print(f"scan shift cannot run: {text}")
    sys.exit(2)


# ============================================================================
# Verilog netlist reader
# ============================================================================

class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.direction = {}
        self.width = {}
        self.instances = []
        self.assigns = []


def tokens_of(path):
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    text = re.sub(r"`[^\n]*", " ", text)
    result = []
    for escaped, name, number, mark in TOKEN.findall(text):
        if escaped:
            result.append(("id", escaped[1:]))
        elif name:
            result.append(("id", name))
        elif number:
            result.append(("num", number))
        elif mark:
            result.append(("mark", mark))
    return result


class Reader:
    def __init__(self, path):
        self.path = path
        self.tokens = tokens_of(path)
        self.position = 0

    def peek(self, offset=0):
        index = self.position + offset
        return self.tokens[index] if index < len(self.tokens) else ("end", "")

    def take(self):
        token = self.peek()
        self.position += 1
        return token

    def expect(self, value):
        token = self.take()
        if token[1] != value:
            fail_to_run(f"{self.path}: expected '{value}', found '{token[1]}' (token {self.position})")
        return token

    def skip_statement(self):
        depth = 0
        while True:
            if depth == 0 and self.peek()[1] == "endmodule":
                return
            kind, value = self.take()
            if kind == "end":
                return
            if value in "([{":
                depth += 1
            elif value in ")]}":
                depth -= 1
            elif value == ";" and depth == 0:
                return

    def skip_group(self):
        depth = 0
        while True:
            kind, value = self.take()
            if kind == "end":
                return
            if value == "(":
                depth += 1
            elif value == ")":
                depth -= 1
                if depth == 0:
                    return

    def range_of(self):
        if self.peek()[1] != "[":
            return None
        self.take()
        msb = int(self.take()[1])
        self.expect(":")
        lsb = int(self.take()[1])
        self.expect("]")
        return msb, lsb

    def declaration(self, module, direction):
        # input [msb:lsb] a, b ;  also inside an ANSI header
        while self.peek()[1] in ("wire", "reg", "logic", "signed", "tri"):
            self.take()
        bits = self.range_of()
        while True:
            kind, name = self.take()
            if kind != "id":
                fail_to_run(f"{self.path}: bad declaration near '{name}'")
            if direction:
                module.direction[name] = direction
                if name not in module.ports:
                    module.ports.append(name)
            module.width[name] = bits
            if self.peek()[1] != ",":
                return
            if self.peek(1)[1] in DIRECTIONS:
                return
            self.take()

    def expression(self, module):
        # Bits of a connection, most significant first
        kind, value = self.take()
        if value == "{":
            bits = []
            while True:
                bits.extend(self.expression(module))
                separator = self.take()[1]
                if separator == "}":
                    return bits
                if separator != ",":
                    fail_to_run(f"{self.path}: bad concatenation near '{separator}'")
        if kind == "num":
            found = re.match(r"(\d*)'[sS]?([bBhHdDoO])([0-9a-fA-FxXzZ_]+)", value)
            if not found:
                return [f"const:{value}"]
            width = int(found.group(1) or 32)
            digits = found.group(3).replace("_", "")
            if found.group(2) in "bB":
                binary = digits.rjust(width, "0")[-width:]
            else:
                binary = format(int(digits, {"h": 16, "H": 16, "d": 10, "D": 10, "o": 8, "O": 8}[found.group(2)]), "b").rjust(width, "0")[-width:]
            return [f"const:{bit}" for bit in binary]
        if kind != "id":
            fail_to_run(f"{self.path}: bad connection near '{value}'")
        if self.peek()[1] == "[":
            self.take()
            msb = int(self.take()[1])
            if self.peek()[1] == ":":
                self.take()
                lsb = int(self.take()[1])
                self.expect("]")
                step = -1 if msb >= lsb else 1
                return [f"{value}[{index}]" for index in range(msb, lsb + step, step)]
            self.expect("]")
            return [f"{value}[{msb}]"]
        bits = module.width.get(value)
        if bits:
            msb, lsb = bits
            step = -1 if msb >= lsb else 1
            return [f"{value}[{index}]" for index in range(msb, lsb + step, step)]
        return [value]

    def instance(self, module, master):
        name = self.take()[1]
        self.expect("(")
        pins = {}
        while self.peek()[1] != ")":
            self.expect(".")
            pin = self.take()[1]
            self.expect("(")
            bits = [] if self.peek()[1] == ")" else self.expression(module)
            self.expect(")")
            pins[pin] = bits
            if self.peek()[1] == ",":
                self.take()
        self.expect(")")
        self.expect(";")
        module.instances.append((name, master, pins))

    def modules(self, body=True):
        found = {}
        while self.peek()[0] != "end":
            kind, value = self.take()
            if value != "module":
                continue
            module = Module(self.take()[1])
            if self.peek()[1] == "#":
                self.take()
                self.skip_group()
            if self.peek()[1] == "(":
                self.take()
                while self.peek()[1] != ")":
                    if self.peek()[1] in DIRECTIONS:
                        self.declaration(module, self.take()[1])
                    else:
                        port = self.take()[1]
                        if port not in module.ports:
                            module.ports.append(port)
                    if self.peek()[1] == ",":
                        self.take()
                self.take()
            self.expect(";")
            while True:
                kind, value = self.peek()
                if kind == "end":
                    fail_to_run(f"{self.path}: module {module.name} has no end")
                if value == "endmodule":
                    self.take()
                    break
                if value in DIRECTIONS:
                    self.take()
                    self.declaration(module, value)
                    self.expect(";")
                elif not body:
                    self.skip_statement()
                elif value in ("wire", "reg", "logic", "supply0", "supply1"):
                    self.take()
                    self.declaration(module, None)
                    self.expect(";")
                elif value == "assign":
                    self.take()
                    target = self.expression(module)
                    self.expect("=")
                    source = self.expression(module)
                    self.expect(";")
                    module.assigns.append((target, source))
                elif kind == "id" and self.peek(1)[0] == "id" and self.peek(2)[1] == "(":
                    self.take()
                    self.instance(module, value)
                else:
                    self.skip_statement()
            found[module.name] = module
        return found


def pin_bits(library, master, pin, count):
    """Names of a pin's bits, most significant first"""
    module = library.get(master)
    bits = module.width.get(pin) if module else None
    if count == 1 and not bits:
        return [pin]
    if not bits:
        return [f"{pin}[{index}]" for index in range(count - 1, -1, -1)]
    msb, lsb = bits
    step = -1 if msb >= lsb else 1
    return [f"{pin}[{index}]" for index in range(msb, lsb + step, step)]


def port_bits(module, port):
    bits = module.width.get(port)
    if not bits:
        return [port]
    msb, lsb = bits
    step = -1 if msb >= lsb else 1
    return [f"{port}[{index}]" for index in range(msb, lsb + step, step)]


# ============================================================================
# Connectivity
# ============================================================================

class Netlist:
    def __init__(self, module, library):
        self.module = module
        self.library = library
        self.alias = {}
        self.drivers = {}
        self.pins = {}
        for target, source in module.assigns:
            for left, right in zip(target, source):
                left, right = self.find(left), self.find(right)
                if left != right:
                    self.alias[left] = right
        missing = set()
        for name, master, pins in module.instances:
            model = library.get(master)
            if model is None:
                missing.add(master)
                continue
            connection = {}
            for pin, bits in pins.items():
                for bit_name, net in zip(pin_bits(library, master, pin, len(bits)), bits):
                    net = self.find(net)
                    connection[bit_name] = net
                    base = bit_name.split("[")[0]
                    if model.direction.get(base) == "output":
                        self.drivers.setdefault(net, []).append((name, bit_name))
            self.pins[name] = (master, connection)
        if missing:
            fail_to_run(f"no model for {', '.join(sorted(missing))}")
        for port in module.ports:
            if module.direction.get(port) == "input":
                for bit_name in port_bits(module, port):
                    self.drivers.setdefault(self.find(bit_name), []).append(("", bit_name))

    def find(self, net):
        while net in self.alias:
            net = self.alias[net]
        return net


# ============================================================================
# Chain trace
# ============================================================================

def element_kind(master, pin):
    if re.match(r"SDFH", master) and pin == "QN":
        return "rise", "SI", True
    if re.match(r"SDFL", master) and pin == "QN":
        return "fall", "SI", True
    if re.match(r"DLL", master) and pin == "Q":
        return "open_low", "D", False
    if re.match(r"DHL", master) and pin == "Q":
        return "open_high", "D", False
    if re.match(r"(BUF|HB)", master):
        return "wire", "A", False
    if re.match(r"INV", master):
        return "wire", "A", True
    return None, None, None


def trace_chain(netlist, index, partition):
    """Walk back from scan_out[index] to scan_in[index]"""
    elements = []
    inverted = False
    net = netlist.find(f"scan_out[{index}]")
    seen = set()
    while True:
        if net.startswith("const:"):
            return elements, inverted, f"tied to {net[6:]}"
        if net in seen:
            return elements, inverted, f"loops at net {net}"
        seen.add(net)
        drivers = netlist.drivers.get(net, [])
        if not drivers:
            return elements, inverted, f"net {net} has no driver"
        if len(drivers) > 1:
            return elements, inverted, f"net {net} has {len(drivers)} drivers"
        instance, pin = drivers[0]
        if instance == "":
            if pin == f"scan_in[{index}]":
                elements.reverse()
                return elements, inverted, None
            return elements, inverted, f"reaches input {pin}"
        master, connection = netlist.pins[instance]
        if partition and master == partition["module"]:
            found = re.match(r"scan_out\[(\d+)\]$", pin)
            if not found:
                return elements, inverted, f"passes through {instance}/{pin}"
            chain = partition["chains"][int(found.group(1))]
            if chain["error"]:
                return elements, inverted, f"passes through broken chain {chain['index']} of {instance}"
            elements.append({"kind": "block", "name": f"{instance}/{pin}", "lag": chain["lag"], "length": chain["length"]})
            inverted ^= chain["inverted"]
            net = connection.get(f"scan_in[{found.group(1)}]", "const:open")
            continue
        kind, input_pin, inverting = element_kind(master, pin)
        if kind is None:
            return elements, inverted, f"passes through {master} {instance}/{pin}"
        if kind != "wire":
            elements.append({"kind": kind, "name": instance})
        inverted ^= inverting
        net = connection.get(input_pin, "const:open")


def expected_lag(elements):
    """Cycles from the bit applied in one cycle to the sample that shows it"""
    # Time in half periods of scan_clk: rising edges at even values, falling
    # edges at odd ones, and the bit applied just after edge 0
    ready = 0.25
    for element in elements:
        kind = element["kind"]
        if kind == "rise":
            ready = 2 * (int(ready // 2) + 1)
        elif kind == "fall":
            ready = 2 * int((ready - 1) // 2) + 3
        elif kind in ("open_low", "open_high"):
            # A latch passes data at once in its open phase, else when it opens
            open_phase = 1 if kind == "open_low" else 0
            if int(ready) % 2 != open_phase:
                ready = int(ready) + 1
        elif kind == "block":
            # The partition model shifts on rising edges only
            ready = 2 * (int(ready // 2) + element["lag"])

    # The bench samples 9 ns into each 10 ns cycle
    lag = 0
    while 2 * lag + 1.8 < ready:
        lag += 1
    return lag


def trace(arguments):
    library = {}
    for path in arguments.library:
        library.update(Reader(path).modules(body=False))
    design = Reader(arguments.netlist).modules()
    if arguments.level not in design:
        fail_to_run(f"{arguments.netlist} holds no module {arguments.level}")
    top = design[arguments.level]

    partition = None
    instances = list(top.instances)
    if arguments.partition_chains:
        with open(arguments.partition_chains) as handle:
            partition = json.load(handle)
        model = Reader(arguments.partition_netlist).modules().get(partition["level"])
        if model is None:
            fail_to_run(f"{arguments.partition_netlist} holds no module {partition['level']}")
        partition["module"] = partition["level"]
        library[partition["level"]] = model
        instances += model.instances

    # Clock gates get the bench's model, and cells with no pins, such as
    # taps and fillers, an empty one
    extra = []
    for name, master, pins in instances:
        if master in library:
            continue
        library[master] = Module(master)
        if master.startswith("ICG"):
            library[master].direction = {"GCLK": "output", "ENA": "input", "SE": "input", "CLK": "input"}
            library[master].ports = ["GCLK", "ENA", "SE", "CLK"]
            extra.append(f"module {master} (GCLK, ENA, SE, CLK);\n"
                         f"  output GCLK;\n  input ENA, SE, CLK;\n"
                         f"  scan_icg u_model (.clk(CLK), .enable(ENA), .test_enable(SE), .gclk(GCLK));\n"
                         f"endmodule\n")
        elif not pins:
            extra.append(f"module {master};\nendmodule\n")
        else:
            del library[master]

    netlist = Netlist(top, library)
    count = len(port_bits(top, "scan_in"))
    if count != len(port_bits(top, "scan_out")) or count < 1:
        fail_to_run("scan_in and scan_out differ in width or are missing")

    chains = []
    owner = {}
    for index in range(count):
        elements, inverted, error = trace_chain(netlist, index, partition)
        flops = [element for element in elements if element["kind"] in ("rise", "fall")]
        blocks = [element for element in elements if element["kind"] == "block"]
        length = len(flops) + sum(block["length"] for block in blocks)
        chain = {
            "index": index,
            "error": error,
            "length": length,
            "own_flops": len(flops),
            "falling": sum(1 for element in flops if element["kind"] == "fall"),
            "latches": sum(1 for element in elements if element["kind"].startswith("open")),
            "blocks": [block["name"] for block in blocks],
            "inverted": inverted,
            "lag": None if error else expected_lag(elements),
            "order": [element["name"] for element in elements] if not error else [],
        }
        for element in flops:
            owner.setdefault(element["name"], []).append(index)
        chains.append(chain)

    # Every scan flop on exactly one chain
    scan_flops = [name for name, master, pins in top.instances if re.match(r"SDF[HL]", master)]
    lost = [name for name in scan_flops if name not in owner]
    shared = [name for name, where in owner.items() if len(where) > 1]
    problems = []
    if lost:
        problems.append(f"{len(lost)} scan flops on no chain, e.g. {lost[0]}")
    if shared:
        problems.append(f"{len(shared)} scan flops on more than one chain, e.g. {shared[0]}")
    if partition:
        for name, master, pins in top.instances:
            if master != partition["module"]:
                continue
            for chain in partition["chains"]:
                uses = sum(f"{name}/scan_out[{chain['index']}]" in entry["blocks"] for entry in chains)
                if uses != 1:
                    problems.append(f"chain {chain['index']} of {name} is on {uses} top chains")

    intact = [chain["lag"] for chain in chains if chain["lag"] is not None]
    longest = max(intact) if intact else max(1, len(scan_flops) // count)
    result = {
        "level": arguments.level,
        "source": arguments.source or arguments.netlist,
        "scan_flops": len(scan_flops),
        "problems": problems,
        "cycles": 2 * longest + GUARD_CYCLES,
        "chains": chains,
    }
    os.makedirs(arguments.out, exist_ok=True)
    with open(os.path.join(arguments.out, "chains.json"), "w") as handle:
        json.dump(result, handle, indent=1)
    with open(os.path.join(arguments.out, "extra_cells.v"), "w") as handle:
        handle.write("".join(extra))
    write_bench(arguments.out, top, result)
    if partition:
        write_block_model(arguments.out, library[partition["level"]], partition)

    for chain in chains:
        state = chain["error"] or "traced"
        print(f"chain {chain['index']:2d}: {chain['length']:5d} flops, lag {chain['lag']}, "
              f"{'inverting' if chain['inverted'] else 'non-inverting'}, {state}")
    for problem in problems:
        print(f"trace: {problem}")
    broken = [chain for chain in chains if chain["error"]]
    sys.exit(1 if broken or problems else 0)


# ============================================================================
# Bench hookup and block model
# ============================================================================

def write_bench(out, top, result):
    size = [
        f"localparam int CHAINS = {len(result['chains'])};",
        f"localparam int CYCLES = {result['cycles']};",
    ]
    with open(os.path.join(out, "scan_size.svh"), "w") as handle:
        handle.write("\n".join(size) + "\n")
    lines = [f"{top.name} dut ("]
    scan_ports = {"scan_clk", "scan_en", "scan_mode", "scan_in", "scan_out"}
    connections = []
    for port in top.ports:
        if port in scan_ports:
            connections.append(f"  .{port} ({port})")
        elif top.direction.get(port) == "input":
            # Resets held inactive, every other input low
            value = "'1" if port.endswith("_n") else "'0"
            connections.append(f"  .{port} ({value})")
        else:
            connections.append(f"  .{port} ()")
    lines.append(",\n".join(connections))
    lines.append(");")
    with open(os.path.join(out, "scan_dut.svh"), "w") as handle:
        handle.write("\n".join(lines) + "\n")


def write_block_model(out, model, partition):
    header = []
    for port in model.ports:
        bits = model.width.get(port)
        width = f" [{bits[0]}:{bits[1]}]" if bits else ""
        header.append(f"  {model.direction[port]} logic{width} {port}")
    lines = [f"module {model.name} (", ",\n".join(header), ");", ""]
    for port in model.ports:
        if model.direction[port] == "output" and port != "scan_out":
            lines.append(f"  assign {port} = 'x;")
    lines.append("")
    for chain in partition["chains"]:
        if chain["error"]:
            lines.append(f"  assign scan_out[{chain['index']}] = 'x;")
            continue
        lines.append(f"  scan_chain_model #(.LAG({chain['lag']}), .INVERT({int(chain['inverted'])})) u_chain{chain['index']} (")
        lines.append("    .scan_clk  (scan_clk),")
        lines.append("    .scan_en   (scan_en),")
        lines.append("    .scan_mode (scan_mode),")
        lines.append(f"    .data_in   (scan_in[{chain['index']}]),")
        lines.append(f"    .data_out  (scan_out[{chain['index']}])")
        lines.append("  );")
    lines.append("")
    lines.append("endmodule")
    with open(os.path.join(out, "block_model.sv"), "w") as handle:
        handle.write("\n".join(lines) + "\n")


# ============================================================================
# Result check
# ============================================================================

def follows(source, target, lag, inverted):
    # Sample lag + k must be bit k, for every k the run covers
    flip = str.maketrans("01", "10")
    expected = source[:len(source) - lag]
    if inverted:
        expected = expected.translate(flip)
    return target[lag:] == expected


def check(arguments):
    with open(os.path.join(arguments.out, "chains.json")) as handle:
        result = json.load(handle)
    path = os.path.join(arguments.out, "shift.log")
    if not os.path.exists(path):
        fail_to_run(f"{path} is missing")
    count = len(result["chains"])
    inputs = ["" for _ in range(count)]
    outputs = ["" for _ in range(count)]
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if len(fields) != 2 or len(fields[0]) != count or len(fields[1]) != count:
                fail_to_run(f"{path} line {number} is not a sample: {line.strip()}")
            for index in range(count):
                inputs[index] += fields[0][count - 1 - index]
                outputs[index] += fields[1][count - 1 - index].lower().replace("z", "x")
    if len(inputs[0]) != result["cycles"]:
        fail_to_run(f"{path} has {len(inputs[0])} samples of {result['cycles']}")

    failures = list(result["problems"])
    rows = []
    for chain in result["chains"]:
        index = chain["index"]
        source, target = inputs[index], outputs[index]
        lag = chain["lag"]
        measured = None
        for trial in range(len(source) - GUARD_CYCLES + 1):
            for inverted in (False, True):
                if follows(source, target, trial, inverted):
                    measured = (trial, inverted)
                    break
            if measured:
                break
        problems = []
        if chain["error"]:
            problems.append(f"trace: {chain['error']}")
        if measured is None:
            unknown = target.find("x", lag or 0)
            if unknown >= 0:
                problems.append(f"simulation: unknown at scan_out[{index}] in cycle {unknown}, after the flush")
            else:
                problems.append(f"simulation: scan_in[{index}] does not reach scan_out[{index}]")
        elif lag is not None and measured != (lag, chain["inverted"]):
            problems.append(f"simulation: data arrives after {measured[0]} cycles{', inverted' if measured[1] else ''}, "
                            f"expected {lag}{', inverted' if chain['inverted'] else ''}")
        verdict = "; ".join(problems) or "pass"
        failures += [f"chain {index}: {problem}" for problem in problems]
        shown = "none" if measured is None else f"{measured[0]}{' inv' if measured[1] else ''}"
        rows.append(f"{index:5d}  {chain['length']:6d}  {chain['falling']:7d}  {chain['latches']:7d}  "
                    f"{str(lag):>8s}  {shown:>9s}  {verdict}")

    lengths = [chain["length"] for chain in result["chains"]]
    report = [
        f"Scan shift of {result['level']} from {result['source']}",
        f"{result['scan_flops']} scan flops in the netlist, {len(lengths)} chains, "
        f"{result['cycles']} shift cycles",
        f"Chain length from {min(lengths)} to {max(lengths)} flops",
        "",
        "chain  length  falling  latches  expected   measured  result",
        *rows,
        "",
    ]
    report += [f"FAIL {failure}" for failure in failures]
    report.append("SCAN SHIFT FAIL" if failures else "SCAN SHIFT PASS")
    with open(os.path.join(arguments.out, "result.rpt"), "w") as handle:
        handle.write("\n".join(report) + "\n")
    print("\n".join(report))
    sys.exit(1 if failures else 0)


# ============================================================================
# Command line
# ============================================================================

parser = argparse.ArgumentParser()
commands = parser.add_subparsers(dest="command", required=True)
trace_command = commands.add_parser("trace")
trace_command.add_argument("--level", required=True)
trace_command.add_argument("--netlist", required=True)
trace_command.add_argument("--library", action="append", default=[])
trace_command.add_argument("--partition-chains")
trace_command.add_argument("--partition-netlist")
trace_command.add_argument("--source")
trace_command.add_argument("--out", required=True)
check_command = commands.add_parser("check")
check_command.add_argument("--out", required=True)
arguments = parser.parse_args()
if arguments.command == "trace":
    trace(arguments)
else:
    check(arguments)
