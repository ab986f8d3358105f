# ============================================================================
# clock_window.py
# Padding changes that set the core clock window
# ============================================================================

# Run by clock_window.tcl on the tables of clock_arrivals.tcl. Each node of
# the core tree (a tree buffer or gate) keeps the padding chain in front of
# it unless its branch leaves the window of a corner, and then takes the
# least change that brings it back, top down. A window runs from its target
# less its width up to its target, in late arrival, for the top's registers
# and every partition register (pin plus its own latency). Pads come off by
# moving the node's input up the chain, and come on in front of it.

import collections
import os
import statistics
import sys

CORNERS = ("slow", "fast")
KEYS = [(corner, early) for corner in CORNERS for early in (False, True)]
EDGES = ("rise", "fall")
CORE_MUX = "u_cfg.u_core_clock_mux.u_mux"
CFG_MUX = "u_cfg.u_cfg_clock_mux.u_mux"
MOST_PADS = 25
# A falling-edge register's pads are SLVT BUFx2, about 0.69 of the LVT pad's
# delay at SS in the kit's tables (21.6 against 31.2 ps), for a finer step
FALL_PAD_CELL = "BUFx2_ASAP7_75t_SL"
FALL_PAD_SHARE = 0.69


def is_pad(name):
    return name.startswith("clkpad_") and not name.startswith("clkpad_shift")


def db_name(name):
    return name.replace("[", "\\[").replace("]", "\\]")


def read_table(path):
    rows = [line.rstrip("\n").split("\t") for line in open(path) if line.strip()]
    if not rows or rows[-1] != ["end"]:
        sys.exit(f"clock_window: {path} is incomplete")
    return rows[:-1]


# ============================================================================
# Tree and sinks
# ============================================================================

class Tree:
    def __init__(self, folder):
        self.arrival = {}
        self.master = {}
        self.driver = {}
        self.input_net = {}
        self.output_net = {}
        self.loads = collections.defaultdict(set)
        self.sinks = {}
        self.sources = set()
        self.partitions = {}
        for corner in CORNERS:
            for row in read_table(os.path.join(folder, f"top_{corner}.tsv")):
                if row[0] == "clock":
                    net, inst, pin, master, io = row[1:6]
                    self.arrival[(corner, inst, pin)] = [float(value) for value in row[6:10]]
                    self.master[inst] = master
                    if io == "OUTPUT":
                        self.driver[net] = inst
                        self.output_net[inst] = net
                    else:
                        self.loads[net].add(inst)
                        if pin in ("A", "CLK", "core_clk") or inst not in self.input_net:
                            self.input_net[inst] = (net, pin)
                elif row[0] == "sink" and row[1] in ("clk_core", "clk_cfg"):
                    entry = self.sinks.setdefault((db_name(row[3]), row[2]), {})
                    entry[(corner, False)], entry[(corner, True)] = float(row[4]), float(row[5])
                elif row[0] == "source":
                    self.sources.add(db_name(row[1]))
                elif row[0] == "partition":
                    self.partitions.setdefault(row[1], {})[corner] = (float(row[2]), float(row[3]))
        self.internal = {}
        for corner in CORNERS:
            late, early = [], []
            for row in read_table(os.path.join(folder, f"partition_{corner}.tsv")):
                if row[0] == "sink" and row[1] == "clk_core":
                    late.append(float(row[4]))
                    early.append(float(row[5]))
            self.internal[corner] = (min(late), max(late), min(early), max(early))

        # The divider register clocks the config selector, so the config
        # tree hangs below the divider's clock buffer
        self.parent = {}
        for inst, (net, pin) in self.input_net.items():
            if net in self.driver and self.driver[net] != inst:
                self.parent[inst] = self.driver[net]
        for source in self.sources:
            if self.master.get(source, "").startswith(("SDF", "DFF")) and self.input_net.get(CFG_MUX):
                self.parent[CFG_MUX] = source
        self.children = collections.defaultdict(list)
        for child, parent in self.parent.items():
            self.children[parent].append(child)

        # Padding chains, each counted on the node behind it
        self.chain = {}
        self.node_parent = {}
        for inst in self.master:
            if is_pad(inst) or inst not in self.parent:
                continue
            pads = []
            up = self.parent[inst]
            while up is not None and is_pad(up):
                pads.append(up)
                up = self.parent.get(up)
            self.chain[inst] = pads[::-1]
            self.node_parent[inst] = up
        self.node_children = collections.defaultdict(list)
        for inst, up in self.node_parent.items():
            if up is not None:
                self.node_children[up].append(inst)
        self.measure_pads()

    def value(self, corner, inst, pin, edge, early):
        return self.arrival[(corner, inst, pin)][EDGES.index(edge) * 2 + (1 if early else 0)]

    def input_pin(self, inst):
        return self.input_net[inst][1]

    def output_pin(self, inst):
        return "GCLK" if self.master[inst].startswith("ICG") else "Y"

    def measure_pads(self):
        self.pad = {}
        for corner, early in KEYS:
            for edge in EDGES:
                delays = [self.value(corner, inst, "A", edge, early) - self.value(corner, self.parent[inst], "A", edge, early)
                          for inst in self.master if is_pad(inst) and is_pad(self.parent.get(inst, ""))]
                self.pad[(corner, early, edge)] = statistics.median(delays)

    def prefix(self, node, count, corner, edge, early):
        # Delay from the chain's top net to its count-th pad, or to the node
        pads = self.chain.get(node, [])
        if not pads or count == 0:
            return 0.0
        top = self.value(corner, pads[0], "A", edge, early)
        if count >= len(pads):
            return self.value(corner, node, self.input_pin(node), edge, early) - top
        return self.value(corner, pads[count], "A", edge, early) - top

    def chain_value(self, node, count, corner, edge, early):
        current = len(self.chain.get(node, []))
        if count <= current:
            return self.prefix(node, count, corner, edge, early)
        return self.prefix(node, current, corner, edge, early) + (count - current) * self.pad[(corner, early, edge)]

    def path(self, inst):
        nodes = []
        while inst is not None and inst != CORE_MUX:
            nodes.append(inst)
            inst = self.node_parent.get(inst)
        return nodes[::-1]

    def paddable(self, node):
        return self.master.get(node, "").startswith(("BUF", "ICG")) and not is_pad(node)


# ============================================================================
# Falling-edge registers
# ============================================================================

# A register that samples on the falling edge, such as a scan lockup latch,
# reads its clock 60 to 80 ps after the rising-edge registers of its leaf at
# SS, since every padding buffer on the way falls slower than it rises. At
# FF the difference is about 13 ps, so on its leaf it set both the SS end
# and the FF start of the window. It moves to the net above its leaf's
# padding in one round, and in the next, once the padding above is set,
# gets pads of its own up to the window's upper end at SS.
def falling_edge_plan(tree, targets):
    rows = []
    registers = {sink for sink, edge in tree.sinks}
    step = tree.pad[("slow", False, "fall")] * FALL_PAD_SHARE
    for (sink, edge), values in tree.sinks.items():
        if edge != "fall" or sink in tree.sources or tree.chain.get(sink) or sink not in tree.node_parent:
            continue
        leaf = tree.node_parent[sink]
        net = tree.input_net[sink][0]
        if tree.loads[net] & registers - {sink}:
            tap = tree.node_parent.get(leaf)
            if tap is not None and tree.paddable(tap):
                rows.append(["retap", sink, tap])
            continue
        count = int((targets["slow"] - values[("slow", False)]) // step)
        rows += [["own", sink, FALL_PAD_CELL]] * max(0, count)
    return rows


# ============================================================================
# Window
# ============================================================================

class Window:
    def __init__(self, tree, moving=()):
        self.tree = tree
        # Sink values with every pad on their path taken out, min and max
        # per driver and edge
        self.base = {}
        for (sink, edge), values in tree.sinks.items():
            if sink in tree.sources or sink in moving or sink not in tree.node_parent:
                continue
            self.add_base((tree.node_parent[sink], edge), sink, {key: (values[key], values[key]) for key in KEYS}, edge)
        for name, pins in tree.partitions.items():
            values = {}
            for corner in CORNERS:
                low_late, high_late, low_early, high_early = tree.internal[corner]
                late, early = pins[corner]
                values[(corner, False)] = (late + low_late, late + high_late)
                values[(corner, True)] = (early + low_early, early + high_early)
            self.add_base((tree.node_parent[name], "rise"), name, values, "rise")
        self.below = collections.defaultdict(list)
        for key in self.base:
            self.below[key[0]].append(key)
        self.present = {}
        self.span_below(CORE_MUX, self.zero())

    def zero(self):
        return {(key, edge): 0.0 for key in KEYS for edge in EDGES}

    def add_base(self, key, sink, values, edge):
        # A sink's own pads stay in its base
        nodes = [node for node in self.tree.path(sink) if node != sink]
        shifted = {}
        for corner, early in KEYS:
            removed = sum(self.tree.prefix(node, len(self.tree.chain.get(node, [])), corner, edge, early) for node in nodes)
            low, high = values[(corner, early)]
            shifted[(corner, early)] = (low - removed, high - removed)
        if key not in self.base:
            self.base[key] = {k: list(v) for k, v in shifted.items()}
        else:
            for k, (low, high) in shifted.items():
                self.base[key][k][0] = min(self.base[key][k][0], low)
                self.base[key][k][1] = max(self.base[key][k][1], high)

    def moves(self, node, shift):
        # The shift that a node's present chain adds below it
        out = dict(shift)
        if self.tree.paddable(node) or self.tree.chain.get(node):
            for (key, edge) in shift:
                out[(key, edge)] += self.tree.prefix(node, len(self.tree.chain.get(node, [])), key[0], edge, key[1])
        return out

    def span_below(self, node, shift):
        span = {(key, edge): [1e9, -1e9] for key in KEYS for edge in EDGES}
        for group in self.below.get(node, []):
            for key in KEYS:
                span[(key, group[1])][0] = min(span[(key, group[1])][0], self.base[group][key][0] + shift[(key, group[1])])
                span[(key, group[1])][1] = max(span[(key, group[1])][1], self.base[group][key][1] + shift[(key, group[1])])
        for child in self.tree.node_children.get(node, []):
            below = self.span_below(child, self.moves(child, shift))
            for item in span:
                span[item][0] = min(span[item][0], below[item][0])
                span[item][1] = max(span[item][1], below[item][1])
        self.present[node] = span
        return span

    def run(self, targets, widths):
        self.counts = {}
        self.shift = {}
        self.visit(CORE_MUX, self.zero(), self.zero(), targets, widths)
        return self.evaluate()

    def visit(self, node, shift, present, targets, widths):
        # shift: what the new pads above add; present: what the pads above add now
        tree = self.tree
        self.shift[node] = shift
        for child in tree.node_children.get(node, []):
            if child not in self.present:
                continue
            current = len(tree.chain.get(child, []))
            best = current
            if tree.paddable(child):
                span = self.present[child]
                offset = {item: shift[item] - present[item] for item in shift}
                options = []
                for count in range(0, current + MOST_PADS):
                    over = under = 0.0
                    for corner in CORNERS:
                        for edge in EDGES:
                            low, high = span[((corner, False), edge)]
                            if high < -1e8:
                                continue
                            delta = offset[((corner, False), edge)] + tree.chain_value(child, count, corner, edge, False) \
                                - tree.chain_value(child, current, corner, edge, False)
                            over = max(over, high + delta - targets[corner])
                            under = max(under, targets[corner] - widths[corner] - low - delta)
                    options.append((over, under, abs(count - current), count))
                # The upper end first, then the lower one, then the least change
                inside = [option for option in options if option[0] <= 0 and option[1] <= 0]
                below_top = [option for option in options if option[0] <= 0]
                if inside:
                    best = min(inside, key=lambda option: option[2])[3]
                elif below_top:
                    best = min(below_top, key=lambda option: (option[1], option[2]))[3]
                else:
                    best = min(options, key=lambda option: option[0])[3]
            self.counts[child] = best
            new_shift, new_present = dict(shift), dict(present)
            if tree.paddable(child) or tree.chain.get(child):
                for (key, edge) in shift:
                    new_shift[(key, edge)] += tree.chain_value(child, best, key[0], edge, key[1])
                    new_present[(key, edge)] += tree.chain_value(child, current, key[0], edge, key[1])
            self.visit(child, new_shift, new_present, targets, widths)

    def evaluate(self):
        spans = {key: [1e9, -1e9] for key in KEYS}
        for (driver, edge), base in self.base.items():
            if driver not in self.shift:
                continue
            for key in KEYS:
                spans[key][0] = min(spans[key][0], base[key][0] + self.shift[driver][(key, edge)])
                spans[key][1] = max(spans[key][1], base[key][1] + self.shift[driver][(key, edge)])
        return {corner: (spans[(corner, False)][1],
                         max(spans[(corner, False)][1] - spans[(corner, False)][0],
                             spans[(corner, True)][1] - spans[(corner, True)][0]))
                for corner in CORNERS}


# ============================================================================
# Plan
# ============================================================================

folder = os.environ["WINDOW_DIR"]
targets = dict(zip(CORNERS, (float(value) for value in os.environ["WINDOW_TARGETS"].split())))
widths = dict(zip(CORNERS, (float(value) for value in os.environ["WINDOW_WIDTHS"].split())))
tree = Tree(folder)

# The partitions' registers come no earlier than with every pad on their
# trunk taken off, so the window reaches up to that where it is later than
# the target
for corner in CORNERS:
    for name, pins in tree.partitions.items():
        removed = sum(tree.prefix(node, len(tree.chain.get(node, [])), corner, "rise", False)
                      for node in tree.path(name) if node != name)
        targets[corner] = max(targets[corner], pins[corner][0] + tree.internal[corner][1] - removed)
rows = falling_edge_plan(tree, targets)
# A register that moves this round is placed by the next
window = Window(tree, {row[1] for row in rows if row[0] == "retap"})
before = window.run({corner: 1e6 for corner in CORNERS}, {corner: 2e6 for corner in CORNERS})
after = window.run(targets, widths)
for node, count in window.counts.items():
    current = len(tree.chain.get(node, []))
    if count != current:
        rows.append(["pad", node, str(current), str(count)] + tree.chain.get(node, []))
with open(os.environ["WINDOW_PLAN"], "w") as out:
    for row in rows:
        out.write("\t".join(row) + "\n")
for corner in CORNERS:
    print(f"{corner}: insertion {before[corner][0]:.1f} ps, skew {before[corner][1]:.1f} ps now; "
          f"{after[corner][0]:.1f} and {after[corner][1]:.1f} ps estimated")
removed = sum(int(row[2]) - int(row[3]) for row in rows if row[0] == "pad" and int(row[3]) < int(row[2]))
added = sum(int(row[3]) - int(row[2]) for row in rows if row[0] == "pad" and int(row[3]) > int(row[2]))
print(f"{removed} pads off, {added} on, {sum(1 for row in rows if row[0] == 'own')} on falling-edge registers")
