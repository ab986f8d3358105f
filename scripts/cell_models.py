# ============================================================================
# cell_models.py
# Zero-delay Verilog models of kit cells from Liberty
# ============================================================================

import gzip
import re

# The kit's own Verilog models are built on primitives that Verilator cannot
# read, so cycle models are written from the Liberty functions instead. They
# carry no timing, so the activity that they give is free of glitches.


def liberty_text(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        return handle.read()


def expression(function):
    text = function.replace("!", "~").replace("*", "&").replace("+", "|")
    if "'" in text:
        raise ValueError(f"postfix negation in {function}")
    return re.sub(r"\b([01])\b", r"1'b\1", text)


def group(text, start):
    # Body of the brace group that opens at or after start
    opening = text.index("{", start)
    depth = 0
    for index in range(opening, len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return text[opening + 1:index]
    raise ValueError("unbalanced group")


def attribute(body, name):
    found = re.search(rf"\b{name}\s*:\s*\"?([^\";]*)\"?\s*;", body)
    return found.group(1).strip() if found else None


def cell_model(name, body):
    pins = []
    for found in re.finditer(r"\bpin\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)", body):
        pin_body = group(body, found.end())
        direction = attribute(pin_body, "direction")
        if direction in ("input", "output"):
            pins.append((found.group(1), direction, attribute(pin_body, "function"),
                         attribute(pin_body, "state_function")))
    if not any(direction == "output" for _, direction, _, _ in pins):
        return None

    lines = [f"module {name}(" + ", ".join(
        f"{'output wire' if direction == 'output' else 'input wire'} {pin}" for pin, direction, _, _ in pins) + ");"]

    # Storage of flops, latches and clock gates
    storage = re.search(r"\b(ff|latch)\s*\(\s*([A-Za-z0-9_]+)\s*,\s*([A-Za-z0-9_]+)\s*\)", body)
    if storage:
        kind, state, inverse = storage.groups()
        store = group(body, storage.end())
        lines.append(f"  reg {state};")
        lines.append(f"  wire {inverse} = ~{state};")
        clear = attribute(store, "clear")
        preset = attribute(store, "preset")
        if kind == "ff":
            clock = attribute(store, "clocked_on")
            edge = "negedge" if clock.startswith("!") else "posedge"
            clock = clock.lstrip("!")
            events = [f"{edge} {clock}"]
            branches = []
            for condition, value in ((clear, "1'b0"), (preset, "1'b1")):
                if condition:
                    signal = condition.lstrip("!")
                    events.append(f"{'negedge' if condition.startswith('!') else 'posedge'} {signal}")
                    branches.append(f"if ({expression(condition)}) {state} <= {value};")
            branches.append(f"{state} <= {expression(attribute(store, 'next_state'))};")
            lines.append(f"  always @({' or '.join(events)})")
            lines.append("    " + "\n    else ".join(branches))
        else:
            lines.append("  always_latch")
            lines.append(f"    if ({expression(attribute(store, 'enable'))}) {state} = "
                         f"{expression(attribute(store, 'data_in'))};")
    elif "statetable" in body:
        # Clock gate with its latch open while the clock is low
        if attribute(body, "clock_gating_integrated_cell") != "latch_posedge_precontrol":
            raise ValueError(f"{name}: statetable of an unknown kind")
        lines.append("  reg IQ;")
        lines.append("  always_latch")
        lines.append("    if (!CLK) IQ = ENA | SE;")

    for pin, direction, function, state_function in pins:
        if direction != "output":
            continue
        function = function or state_function
        if not function:
            raise ValueError(f"{name}/{pin} has no function")
        lines.append(f"  assign {pin} = {expression(function)};")
    lines.append("endmodule")
    return "\n".join(lines)


def write_models(libraries, path, netlists):
    # Only the cells that the netlists use, since every other model would
    # stand as a top of its own in the simulation
    used = set()
    for netlist in netlists:
        with open(netlist) as handle:
            used.update(re.findall(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+\S+\s*\(", handle.read(), re.M))
    models = {}
    for library in libraries:
        text = liberty_text(library)
        for found in re.finditer(r"\bcell\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)", text):
            name = found.group(1)
            if name in models or name not in used:
                continue
            model = cell_model(name, group(text, found.end()))
            if model:
                models[name] = model
    with open(path, "w") as handle:
        handle.write("\n\n".join(models[name] for name in sorted(models)) + "\n")
    return len(models)
