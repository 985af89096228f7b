#!/usr/bin/env python3
# ===========================================================================
# area_breakdown.py -- cells, area and power by unit and class
# ===========================================================================

import argparse
import csv
import os
import re
import sys
from collections import defaultdict

PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "ihp-sg13g2")
SRAM = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref", "sg13g2_sram")
CELL_LIBRARY = os.path.join(PLATFORM, "lib", "sg13g2_stdcell_slow_1p08V_125C.lib")
MACRO_LIBRARY = os.path.join(SRAM, "lib", "RM_IHPSG13_1P_1024x64_c2_bm_bist_slow_1p08V_125C.lib")

FLOPS = "flops"
GATES = "clock gates"
ENABLE = "enable multiplexers"
ARITHMETIC = "arithmetic"
SELECTION = "selection and readback"
BUFFERS = "buffers and inverters"
OTHER = "other logic"
MACROS = "SRAMs"
SYNTH_CLASSES = [FLOPS, GATES, ENABLE, ARITHMETIC, SELECTION, BUFFERS, OTHER, MACROS]

XOR_FAMILY = re.compile(r"^x(n)?or\d$")
AND_OR_FAMILY = re.compile(r"^(a22oi|a221oi|a222oi|a22o|mux2|mux4)$")
COMBINING_FAMILY = re.compile(r"^(n?and\d|n?or\d|a21oi|o21ai)$")
BUFFER_FAMILY = re.compile(r"^(buf|inv|dlygate\w*)$")

# Layout-added cells by name prefix, first match wins
LAYOUT_KINDS = [
    ("clock tree", re.compile(r"^(clkbuf|clkload|clk_)")),
    ("hold buffers", re.compile(r"^hold\d")),
    ("repair buffers", re.compile(r"^(rebuffer|fanout|load_slew|max_cap|split)\d")),
    ("remapped logic", re.compile(r"^remap\d")),
    ("port buffers", re.compile(r"^(input|output)\d")),
    ("scan-out buffers", re.compile(r"^scan_out_buffer")),
    ("scan-enable tree", re.compile(r"^scan_en_(l\d+|root)")),
    ("removal delays", re.compile(r"^removal_delay")),
    ("fillers", re.compile(r"^FILLER_")),
    ("antenna diodes", re.compile(r"^ANTENNA_")),
]
BUFFER_KINDS = {"hold buffers", "repair buffers", "port buffers", "scan-out buffers", "scan-enable tree",
                "removal delays"}
SYNTH_NAME = re.compile(r"^_\d+_$")
SPARE_NAME = re.compile(r"^spare_g\d+_")

# Flop and gate pins that end a data cone; reset, scan and clock pins do not
DATA_END_PINS = {"D", "GATE"}
MACRO_CLOCK_PINS = {"A_CLK", "A_BIST_CLK"}


class InputError(Exception):
    pass


def family(cell_type):
    return re.sub(r"_\d+$", "", cell_type.replace("sg13g2_", ""))


# ---------------------------------------------------------------------------
# Liberty
# ---------------------------------------------------------------------------

LIBERTY_GROUP = re.compile(r'^\s*(cell|pin|bus)\s*\(\s*"?([^")]*)"?\s*\)')


def read_liberty(path, macro=False):
    if not os.path.isfile(path):
        raise InputError(f"{path}: missing")
    cells = {}
    depth = 0
    cell = None
    cell_depth = pin_depth = None
    pin = None
    with open(path) as library:
        for line in library:
            group = LIBERTY_GROUP.match(line)
            if group and group.group(1) == "cell":
                cell = {"area": None, "pins": {}, "kind": "macro" if macro else "logic"}
                cells[group.group(2)] = cell
                cell_depth = depth
            elif group and cell is not None and depth == cell_depth + 1:
                pin = group.group(2)
                pin_depth = depth
            words = line.split()
            if cell is not None and words:
                if words[0] == "area" and depth == cell_depth + 1:
                    cell["area"] = float(words[2].rstrip(";"))
                elif words[0] == "direction" and pin is not None and depth == pin_depth + 1:
                    cell["pins"][pin] = words[2].strip('";')
                elif re.match(r"ff\s*\(", line.strip()) and not macro:
                    cell["kind"] = "flop"
                elif re.match(r"latch\s*\(", line.strip()) and not macro and cell["kind"] == "logic":
                    cell["kind"] = "latch"
                elif words[0] == "clock_gating_integrated_cell":
                    cell["kind"] = "gate"
            depth += line.count("{") - line.count("}")
            if cell is not None and depth <= cell_depth:
                cell = None
            if pin is not None and depth <= pin_depth:
                pin = None
    for name, cell in cells.items():
        if cell["area"] is None:
            raise InputError(f"{path}: cell {name} has no area")
        directions = set(cell["pins"].values())
        if cell["kind"] == "logic" and "output" in directions and "input" not in directions:
            cell["kind"] = "tie"
        elif cell["kind"] == "logic" and "output" not in directions:
            cell["kind"] = "physical"
    return cells


# ---------------------------------------------------------------------------
# Structural Verilog
# ---------------------------------------------------------------------------

TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<number>\d+'[bdhoBDHO][0-9a-fA-FxzXZ_]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<symbol>[()\[\]{},;:.=])
  | (?P<bad>.)
""", re.S | re.X)


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.ranges = {}
        self.instances = []
        self.aliases = []


class NetlistParser:
    def __init__(self, path):
        if not os.path.isfile(path):
            raise InputError(f"{path}: missing")
        self.path = path
        with open(path) as source:
            self.text = source.read()
        self.tokens = []
        for match in TOKEN.finditer(self.text):
            kind = match.lastgroup
            if kind in ("space", "comment"):
                continue
            if kind == "bad":
                self.fail(match.start(), f"unexpected character {match.group()!r}")
            self.tokens.append((kind, match.group(), match.start()))
        self.index = 0

    def fail(self, position, message):
        line = self.text.count("\n", 0, position) + 1
        raise InputError(f"{self.path}:{line}: cannot parse: {message}")

    def peek(self):
        if self.index >= len(self.tokens):
            return ("end", "", len(self.text))
        return self.tokens[self.index]

    def take(self, text=None, kind=None):
        token = self.peek()
        if token[0] == "end" or (text is not None and token[1] != text) or (kind is not None and token[0] not in kind):
            wanted = text if text is not None else "/".join(kind)
            self.fail(token[2], f"expected {wanted}, found {token[1]!r}")
        self.index += 1
        return token

    def identifier(self):
        kind, text, _ = self.take(kind=("name", "escaped"))
        return text[1:] if kind == "escaped" else text

    def parse(self):
        modules = {}
        while self.peek()[0] != "end":
            self.take("module")
            module = Module(self.identifier())
            modules[module.name] = module
            if self.peek()[1] == "(":
                self.take("(")
                while self.peek()[1] != ")":
                    self.identifier()
                    if self.peek()[1] == ",":
                        self.take(",")
                self.take(")")
            self.take(";")
            while self.peek()[1] != "endmodule":
                self.statement(module)
            self.take("endmodule")
        return modules

    def statement(self, module):
        kind, text, position = self.peek()
        if text in ("input", "output", "inout", "wire"):
            self.take()
            bounds = None
            if self.peek()[1] == "[":
                self.take("[")
                high = int(self.take(kind=("number",))[1])
                self.take(":")
                low = int(self.take(kind=("number",))[1])
                self.take("]")
                bounds = (high, low)
            while True:
                name = self.identifier()
                if bounds:
                    module.ranges[name] = bounds
                if text != "wire":
                    module.ports[name] = text
                if self.peek()[1] != ",":
                    break
                self.take(",")
            self.take(";")
        elif text == "assign":
            self.take()
            left = self.expression(module)
            self.take("=")
            right = self.expression(module)
            self.take(";")
            if len(left) != len(right):
                self.fail(position, "assign of unequal widths")
            module.aliases.extend(zip(left, right))
        elif kind in ("name", "escaped"):
            cell_type = self.identifier()
            name = self.identifier()
            self.take("(")
            pins = {}
            while self.peek()[1] != ")":
                self.take(".")
                pin = self.identifier()
                self.take("(")
                pins[pin] = self.expression(module) if self.peek()[1] != ")" else []
                self.take(")")
                if self.peek()[1] == ",":
                    self.take(",")
            self.take(")")
            self.take(";")
            module.instances.append((cell_type, name, pins))
        else:
            self.fail(position, f"unknown statement {text!r}")

    def expression(self, module):
        kind, text, position = self.peek()
        if text == "{":
            self.take("{")
            bits = []
            while True:
                bits.extend(self.expression(module))
                if self.peek()[1] != ",":
                    break
                self.take(",")
            self.take("}")
            return bits
        if kind == "number":
            self.take()
            match = re.match(r"(\d+)'([bh])([0-9a-fA-F]+)$", text)
            if not match:
                self.fail(position, f"constant {text!r}")
            width = int(match.group(1))
            value = int(match.group(3), 2 if match.group(2) == "b" else 16)
            return [f"1'b{(value >> bit) & 1}" for bit in range(width - 1, -1, -1)]
        name = self.identifier()
        if self.peek()[1] == "[":
            self.take("[")
            high = int(self.take(kind=("number",))[1])
            low = high
            if self.peek()[1] == ":":
                self.take(":")
                low = int(self.take(kind=("number",))[1])
            self.take("]")
        elif name in module.ranges:
            high, low = module.ranges[name]
        else:
            return [name]
        step = -1 if high >= low else 1
        return [f"{name}[{bit}]" for bit in range(high, low + step, step)]


def read_netlist(path):
    return NetlistParser(path).parse()


# ---------------------------------------------------------------------------
# Connectivity of one module
# ---------------------------------------------------------------------------

class Graph:
    """Leaf cells of one module with their nets. Submodules and ports are
    boundaries, named by the marks PORT and SUBMODULE."""

    def __init__(self, module, library, modules):
        self.cells = []
        self.drivers = {}
        self.sinks = defaultdict(list)
        alias = {}

        def root(net):
            while net in alias:
                net = alias[net]
            return net

        for left, right in module.aliases:
            alias[root(left)] = root(right)
        for name, direction in module.ports.items():
            for net in self.port_bits(module, name):
                if direction == "input":
                    self.drivers[root(net)] = ("PORT", None)
                else:
                    self.sinks[root(net)].append(("PORT", None))
        for cell_type, name, pins in module.instances:
            if cell_type in modules:
                child = modules[cell_type]
                for pin, nets in pins.items():
                    if pin not in child.ports:
                        raise InputError(f"{module.name}: {name} has no port {pin}")
                    for net in nets:
                        if child.ports[pin] == "input":
                            self.sinks[root(net)].append(("SUBMODULE", None))
                        else:
                            self.drivers[root(net)] = ("SUBMODULE", None)
                continue
            if cell_type not in library:
                raise InputError(f"{module.name}: cell {cell_type} of {name} is in no library")
            index = len(self.cells)
            cell = library[cell_type]
            inputs, outputs = [], []
            for pin, nets in pins.items():
                direction = cell["pins"].get(pin)
                if direction is None:
                    raise InputError(f"{module.name}: {cell_type} has no pin {pin}")
                for net in nets:
                    net = root(net)
                    if direction == "output":
                        outputs.append(net)
                        self.drivers[net] = (index, pin)
                    else:
                        inputs.append((pin, net))
                        self.sinks[net].append((index, pin))
            self.cells.append({"name": name, "type": cell_type, "kind": cell["kind"],
                               "family": family(cell_type), "area": cell["area"],
                               "inputs": inputs, "outputs": outputs})

    @staticmethod
    def port_bits(module, name):
        if name not in module.ranges:
            return [name]
        high, low = module.ranges[name]
        step = -1 if high >= low else 1
        return [f"{name}[{bit}]" for bit in range(high, low + step, step)]

    def is_logic(self, index):
        return isinstance(index, int) and self.cells[index]["kind"] == "logic"

    def fanin(self, index):
        for _, net in self.cells[index]["inputs"]:
            driver = self.drivers.get(net, (None, None))[0]
            if driver is not None:
                yield driver

    def fanout(self, index):
        for net in self.cells[index]["outputs"]:
            for sink, pin in self.sinks.get(net, ()):
                yield sink, pin


# ---------------------------------------------------------------------------
# Classes of synthesized cells
# ---------------------------------------------------------------------------

def enable_cells(graph, flop):
    """Cells of the flop's exclusive D cone that are reached from its own Q."""
    cell = graph.cells[flop]
    d_net = next(net for pin, net in cell["inputs"] if pin == "D")
    exclusive = set()
    waiting = [graph.drivers.get(d_net, (None, None))[0]]
    seen = set()
    while waiting:
        index = waiting.pop()
        if not graph.is_logic(index) or index in exclusive:
            continue
        sinks = list(graph.fanout(index))
        if all(sink == flop and pin == "D" or sink in exclusive for sink, pin in sinks):
            exclusive.add(index)
            waiting.extend(graph.fanin(index))
            # A cell that waited for this one may be exclusive now
            waiting.extend(seen - exclusive)
        else:
            seen.add(index)
    reached = set()
    front = [sink for net in cell["outputs"] for sink, _ in graph.sinks.get(net, ())]
    while front:
        index = front.pop()
        if index in exclusive and index not in reached:
            reached.add(index)
            front.extend(sink for sink, _ in graph.fanout(index))
    return reached


def stored_source(graph, net, depth=3):
    """True where the net comes from a flop, a macro or the unit's port,
    through buffers and inverters only."""
    for _ in range(depth):
        driver = graph.drivers.get(net, (None, None))[0]
        if driver in ("PORT", "SUBMODULE"):
            return True
        if driver is None:
            return False
        cell = graph.cells[driver]
        if cell["kind"] in ("flop", "macro"):
            return True
        if not BUFFER_FAMILY.match(cell["family"]) or not cell["inputs"]:
            return False
        net = cell["inputs"][0][1]
    return False


def within_levels(graph, start, forward, levels):
    """Logic cells within the given number of levels of a cell."""
    found = set()
    front = {start}
    for _ in range(levels):
        step = set()
        for index in front:
            neighbours = (sink for sink, _ in graph.fanout(index)) if forward else graph.fanin(index)
            step.update(n for n in neighbours if graph.is_logic(n))
        step -= found
        found |= step
        front = step
    return found


def classify(graph, carry_levels):
    classes = [None] * len(graph.cells)
    for index, cell in enumerate(graph.cells):
        if cell["kind"] == "flop":
            classes[index] = FLOPS
        elif cell["kind"] == "gate":
            classes[index] = GATES
        elif cell["kind"] == "macro":
            classes[index] = MACROS

    # Enable multiplexers
    for index, cell in enumerate(graph.cells):
        if cell["kind"] == "flop" and "$_DFFE_" in cell["name"]:
            for member in enable_cells(graph, index):
                if classes[member] is None and not XOR_FAMILY.match(graph.cells[member]["family"]):
                    classes[member] = ENABLE

    # Arithmetic: sum cells and the cells that feed them within a few levels
    xor_cells = {i for i, cell in enumerate(graph.cells) if XOR_FAMILY.match(cell["family"]) and classes[i] is None}
    for index in xor_cells:
        classes[index] = ARITHMETIC
    for index, cell in enumerate(graph.cells):
        if classes[index] is not None or cell["kind"] != "logic" or BUFFER_FAMILY.match(cell["family"]):
            continue
        if within_levels(graph, index, True, carry_levels) & xor_cells:
            classes[index] = ARITHMETIC

    # Selection: AND-OR cells on stored values, then their combining tree
    selection = set()
    for index, cell in enumerate(graph.cells):
        if classes[index] is None and AND_OR_FAMILY.match(cell["family"]):
            stored = sum(1 for _, net in cell["inputs"] if stored_source(graph, net))
            if stored >= 2:
                selection.add(index)
    front = list(selection)
    while front:
        index = front.pop()
        for sink, _ in graph.fanout(index):
            if sink in selection or not graph.is_logic(sink) or classes[sink] is not None:
                continue
            sink_cell = graph.cells[sink]
            if not (COMBINING_FAMILY.match(sink_cell["family"]) or BUFFER_FAMILY.match(sink_cell["family"])):
                continue
            drivers = list(graph.fanin(sink))
            if drivers and all(driver in selection for driver in drivers):
                selection.add(sink)
                front.append(sink)
    for index in selection:
        classes[index] = SELECTION

    for index, cell in enumerate(graph.cells):
        if classes[index] is None:
            classes[index] = BUFFERS if BUFFER_FAMILY.match(cell["family"]) else OTHER
    return classes


def unit_paths(modules, top):
    """Instance path prefix of every module below the top."""
    paths = {top: ""}
    waiting = [top]
    while waiting:
        name = waiting.pop()
        for cell_type, instance, _ in modules[name].instances:
            if cell_type in modules and cell_type not in paths:
                prefix = paths[name]
                paths[cell_type] = f"{prefix}.{instance}" if prefix else instance
                waiting.append(cell_type)
    return paths


def synthesis_part(units_netlist, library, top, carry_levels):
    modules = read_netlist(units_netlist)
    if top not in modules:
        raise InputError(f"{units_netlist}: no module {top}")
    paths = unit_paths(modules, top)
    table = {}
    registers = {}
    for name in paths:
        graph = Graph(modules[name], library, modules)
        classes = classify(graph, carry_levels)
        counts = defaultdict(lambda: [0, 0.0])
        widths = defaultdict(int)
        for cell, cell_class in zip(graph.cells, classes):
            counts[cell_class][0] += 1
            counts[cell_class][1] += cell["area"]
            if cell_class == FLOPS:
                widths[re.sub(r"\[\d+\]", "", cell["name"].split("$")[0])] += 1
        table[name] = counts
        registers[name] = widths
    return table, registers, paths


def check_usage(report, table):
    """The cell count and area of every module against the synthesis report."""
    if not os.path.isfile(report):
        raise InputError(f"{report}: missing")
    found = {}
    module = None
    with open(report) as lines:
        for line in lines:
            heading = re.match(r"^=== (.+) ===$", line.strip())
            if heading:
                module = heading.group(1)
                continue
            words = line.split()
            if module and module != "design hierarchy" and len(words) == 3 and words[2] == "cells":
                found[module] = (int(words[0]), float(words[1]))
    for name, counts in table.items():
        if name not in found:
            raise InputError(f"{report}: module {name} not reported")
        cells = sum(count for count, _ in counts.values())
        area = sum(area for _, area in counts.values())
        if cells != found[name][0] or abs(area - found[name][1]) > 0.01 * max(1.0, found[name][1]) / 100:
            raise InputError(f"{name}: {cells} cells, {area:.1f} um2 here, {found[name][0]}, {found[name][1]:.1f} in {report}")
    return len(found)


# ---------------------------------------------------------------------------
# Routed netlist and power
# ---------------------------------------------------------------------------

def unit_of(name, prefixes):
    """The unit whose instance path begins the name, deepest first."""
    for prefix, unit in prefixes:
        if name.startswith(prefix + "."):
            return unit
    return None


def layout_kind(name, cell):
    if SPARE_NAME.match(name):
        return "spare cells"
    if cell["kind"] == "tie":
        return "ties"
    for kind, pattern in LAYOUT_KINDS:
        if pattern.match(name):
            return kind
    return None


def power_class(name, cell, kind):
    if kind == "spare cells":
        return "spare cells"
    if cell["kind"] == "flop":
        return "registers"
    if cell["kind"] == "gate":
        return "clock gates"
    if cell["kind"] == "macro":
        return "SRAMs"
    if kind == "clock tree":
        return "clock tree"
    if kind in BUFFER_KINDS:
        return "layout buffers"
    if kind == "ties":
        return "ties"
    if kind in ("fillers", "antenna diodes"):
        return "fillers and diodes"
    return "combinational logic"


def cone_units(graph, unit_names, clock_cells):
    """Units whose sequential data pins each logic cell reaches forward."""
    labels = {}
    order = []
    state = {}
    for start in range(len(graph.cells)):
        if start in state:
            continue
        stack = [(start, False)]
        while stack:
            index, done = stack.pop()
            if done:
                order.append(index)
                continue
            if index in state:
                continue
            state[index] = True
            stack.append((index, True))
            for sink, _ in graph.fanout(index):
                if isinstance(sink, int) and sink not in state and graph.cells[sink]["kind"] == "logic":
                    stack.append((sink, False))
    bits = {}

    def bit(label):
        if label not in bits:
            bits[label] = 1 << len(bits)
        return bits[label]

    for index in order:
        cell = graph.cells[index]
        mask = 0
        if cell["kind"] == "logic" and index not in clock_cells:
            for sink, pin in graph.fanout(index):
                if sink == "PORT":
                    mask |= bit("output ports")
                    continue
                target = graph.cells[sink]
                if target["kind"] == "logic":
                    mask |= labels.get(sink, 0)
                elif target["kind"] in ("flop", "gate"):
                    unit = unit_names.get(sink)
                    mask |= bit(unit) if unit and pin in DATA_END_PINS else bit("reset and scan")
                elif target["kind"] == "macro" and pin not in MACRO_CLOCK_PINS:
                    unit = unit_names.get(sink)
                    mask |= bit(unit or "unnamed")
        labels[index] = mask
    names = {value: label for label, value in bits.items()}
    result = {}
    for index, mask in labels.items():
        found = [names[value] for value in names if mask & value]
        if not found:
            result[index] = "no data endpoint"
        elif len(found) == 1:
            result[index] = found[0]
        elif all(label in ("reset and scan", "output ports") for label in found):
            result[index] = "reset and scan"
        else:
            result[index] = "shared by units"
    return result


def clock_units(graph, unit_names, clock_cells):
    """Units whose registers, clock gates or SRAMs each clock-tree cell drives."""
    found = {}

    def reach(start):
        units = set()
        front = [start]
        seen = {start}
        while front:
            index = front.pop()
            for sink, _ in graph.fanout(index):
                if not isinstance(sink, int) or sink in seen:
                    continue
                seen.add(sink)
                if sink in clock_cells:
                    front.append(sink)
                else:
                    units.add(unit_names.get(sink, "unnamed"))
        return units

    for index in clock_cells:
        units = reach(index)
        found[index] = units.pop() if len(units) == 1 else "clock tree shared by units"
    return found


def read_power(path):
    if not os.path.isfile(path):
        raise InputError(f"{path}: missing")
    power = {}
    with open(path) as table:
        header = table.readline().rstrip("\n").split("\t")
        if header[:6] != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            raise InputError(f"{path}: unexpected header {header}")
        for number, line in enumerate(table, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                raise InputError(f"{path}:{number}: cannot parse")
            try:
                power[fields[0]] = (fields[1], *(float(value) for value in fields[2:]))
            except ValueError:
                raise InputError(f"{path}:{number}: cannot parse")
    return power


def layout_part(routed_netlist, power_file, synth_netlist, library, top, paths):
    modules = read_netlist(routed_netlist)
    if top not in modules or len(modules) != 1:
        raise InputError(f"{routed_netlist}: expected the flat module {top} alone")
    graph = Graph(modules[top], library, modules)
    prefixes = sorted(((path, name) for name, path in paths.items() if path), key=lambda item: -len(item[0]))

    synthesized = set()
    if synth_netlist:
        flat = read_netlist(synth_netlist)
        for _, name, _ in flat[top].instances:
            synthesized.add(name)

    kinds = defaultdict(lambda: [0, 0.0])
    kind_of = []
    unit_names = {}
    unexplained = []
    for index, cell in enumerate(graph.cells):
        kind = layout_kind(cell["name"], cell)
        if kind is None and synthesized and cell["name"] not in synthesized:
            unexplained.append(cell["name"])
        kind_of.append(kind)
        if kind is not None:
            kinds[kind][0] += 1
            kinds[kind][1] += cell["area"]
        unit = unit_of(cell["name"], prefixes)
        if unit:
            unit_names[index] = unit
    removed = len(synthesized - {cell["name"] for cell in graph.cells}) if synthesized else None

    clock_cells = {i for i, kind in enumerate(kind_of) if kind == "clock tree"}
    cones = cone_units(graph, unit_names, clock_cells)
    cones.update(clock_units(graph, unit_names, clock_cells))

    power = read_power(power_file)
    by_class = defaultdict(lambda: [0, 0.0])
    by_unit = defaultdict(lambda: defaultdict(float))
    cone_cells = defaultdict(int)
    missing = 0
    for index, cell in enumerate(graph.cells):
        entry = power.get(cell["name"])
        if entry is None:
            missing += 1
            continue
        if entry[0] != cell["type"]:
            raise InputError(f"{power_file}: {cell['name']} is {entry[0]}, the netlist has {cell['type']}")
        total = entry[4]
        power_kind = power_class(cell["name"], cell, kind_of[index])
        by_class[power_kind][0] += 1
        by_class[power_kind][1] += total
        if index in unit_names and power_kind in ("registers", "clock gates", "SRAMs", "ties"):
            by_unit[unit_names[index]][f"{power_kind} (name)"] += total
        elif power_kind in ("combinational logic", "layout buffers", "ties"):
            by_unit[cones.get(index, "no data endpoint")][f"{power_kind} (cone)"] += total
            cone_cells[cones.get(index, "no data endpoint")] += 1
        elif power_kind == "clock tree":
            by_unit[cones[index]]["clock tree (sinks)"] += total
            cone_cells[cones[index]] += 1
        else:
            by_unit["fillers and diodes"]["fillers and diodes"] += total
    if missing:
        raise InputError(f"{power_file}: {missing} cells of the routed netlist have no power")
    if len(power) != len(graph.cells):
        raise InputError(f"{power_file}: {len(power) - len(graph.cells)} instances are not in the routed netlist")
    return kinds, unexplained, removed, by_class, by_unit, cone_cells, len(graph.cells)


# ---------------------------------------------------------------------------
# Report
# ---------------------------------------------------------------------------

def write_table(out, title, header, rows, note=None):
    widths = [max(len(str(row[i])) for row in [header] + rows) for i in range(len(header))]
    numeric = [all(re.match(r"^-?[\d.]+$", str(row[i])) for row in rows) for i in range(len(header))]

    def line(values):
        return "  ".join(str(value).rjust(widths[i]) if numeric[i] else str(value).ljust(widths[i])
                         for i, value in enumerate(values)).rstrip()

    rule = "  ".join("-" * width for width in widths)
    out.append(title)
    out.append("")
    out.append(rule)
    out.append(line(header))
    out.append(rule)
    for row in rows:
        out.append(line(row))
    out.append(rule)
    if note:
        out.append(note)
    out.append("")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("units_netlist")
    parser.add_argument("--usage", help="cell usage report of the same synthesis")
    parser.add_argument("--routed", help="routed netlist")
    parser.add_argument("--power", help="power per instance (TSV)")
    parser.add_argument("--synth", help="flat synthesis netlist, to find cells added in layout")
    parser.add_argument("--top", default="monoceros_gc")
    parser.add_argument("--carry-levels", type=int, default=3)
    parser.add_argument("--output", required=True)
    parser.add_argument("--csv")
    options = parser.parse_args()

    try:
        library = read_liberty(CELL_LIBRARY)
        library.update(read_liberty(MACRO_LIBRARY, macro=True))
        table, registers, paths = synthesis_part(options.units_netlist, library, options.top, options.carry_levels)
        checked = check_usage(options.usage, table) if options.usage else None
        layout = None
        if bool(options.routed) != bool(options.power):
            raise InputError("--routed and --power go together")
        if options.routed:
            layout = layout_part(options.routed, options.power, options.synth, library, options.top, paths)
    except InputError as error:
        print(f"area_breakdown: {error}", file=sys.stderr)
        return 1

    out = []
    order = sorted(table, key=lambda name: -sum(area for _, area in table[name].values()))
    header = ["unit", "cells", "area um2"] + [f"{name}" for name in SYNTH_CLASSES]

    rows, totals = [], defaultdict(lambda: [0, 0.0])
    for name in order:
        counts = table[name]
        row = [name, sum(c for c, _ in counts.values()), f"{sum(a for _, a in counts.values()):.0f}"]
        for cell_class in SYNTH_CLASSES:
            row.append(counts[cell_class][0] if cell_class in counts else 0)
            totals[cell_class][0] += counts[cell_class][0] if cell_class in counts else 0
            totals[cell_class][1] += counts[cell_class][1] if cell_class in counts else 0.0
        rows.append(row)
    rows.append(["total", sum(t[0] for t in totals.values()), f"{sum(t[1] for t in totals.values()):.0f}"]
                + [totals[c][0] for c in SYNTH_CLASSES])
    write_table(out, "Cells by unit and class after synthesis", header, rows,
                f"Units are modules with their own cells; {options.units_netlist}."
                + (f" Counts and areas agree with {options.usage} for {checked} modules." if checked else ""))

    rows = []
    for name in order:
        counts = table[name]
        row = [name]
        for cell_class in SYNTH_CLASSES:
            row.append(f"{counts[cell_class][1]:.0f}" if cell_class in counts else "0")
        rows.append(row)
    rows.append(["total"] + [f"{totals[c][1]:.0f}" for c in SYNTH_CLASSES])
    write_table(out, "Area by unit and class after synthesis (um2)", ["unit"] + SYNTH_CLASSES, rows)

    rows = []
    for name in order:
        widest = sorted(registers[name].items(), key=lambda item: -item[1])[:6]
        rows.append([name, sum(registers[name].values()), ", ".join(f"{reg} {bits}" for reg, bits in widest)])
    write_table(out, "Largest registers by unit (flops)", ["unit", "flops", "registers"], rows)

    if layout is None:
        out.append("No routed netlist and power were given: the layout and power part is not reported.")
    else:
        kinds, unexplained, removed, by_class, by_unit, cone_cells, placed = layout
        rows = [[kind, count, f"{area:.0f}"] for kind, (count, area) in sorted(kinds.items(), key=lambda i: -i[1][0])]
        write_table(out, "Cells added in layout by kind", ["kind", "cells", "area um2"], rows,
                    f"Instances in the routed netlist: {placed}."
                    + ("" if removed is None else
                       f" Synthesized cells no longer present: {removed}. Added cells of no known kind: {len(unexplained)}"
                       + (f" (first: {', '.join(unexplained[:5])})." if unexplained else ".")))
        total = sum(p for _, p in by_class.values())
        rows = [[name, count, f"{watts * 1e3:.3f}", f"{100 * watts / total:.1f}"]
                for name, (count, watts) in sorted(by_class.items(), key=lambda i: -i[1][1])]
        rows.append(["total", sum(c for c, _ in by_class.values()), f"{total * 1e3:.3f}", "100.0"])
        write_table(out, "Power by class at the workload", ["class", "cells", "mW", "%"], rows)

        columns = ["registers (name)", "clock gates (name)", "SRAMs (name)", "ties (name)",
                   "combinational logic (cone)", "layout buffers (cone)", "ties (cone)", "clock tree (sinks)",
               "fillers and diodes"]
        columns = [c for c in columns if any(abs(entry.get(c, 0.0)) >= 5e-7 for entry in by_unit.values())]
        units = sorted(by_unit, key=lambda name: -sum(by_unit[name].values()))
        rows = [[name] + [f"{by_unit[name].get(c, 0.0) * 1e3:.3f}" for c in columns]
                + [f"{sum(by_unit[name].values()) * 1e3:.3f}", cone_cells.get(name, 0)] for name in units]
        write_table(out, "Power by unit at the workload (mW)", ["unit"] + columns + ["total", "cells by cone"], rows,
                    "(name): the instance name gives the unit. (cone): the unit whose flop D, clock-gate enable or "
                    "SRAM inputs the cell reaches forward. (sinks): the unit of every register, gate and SRAM that "
                    "the clock-tree cell drives. A cell that reaches several units is shared.")

    text = "\n".join(out)
    os.makedirs(os.path.dirname(os.path.abspath(options.output)), exist_ok=True)
    with open(options.output, "w") as report:
        report.write(text + "\n")
    print(text)

    if options.csv:
        with open(options.csv, "w", newline="") as sheet:
            writer = csv.writer(sheet)
            writer.writerow(["unit", "class", "cells", "area_um2"])
            for name in order:
                for cell_class in SYNTH_CLASSES:
                    if cell_class in table[name]:
                        count, area = table[name][cell_class]
                        writer.writerow([name, cell_class, count, f"{area:.3f}"])
    return 0


if __name__ == "__main__":
    sys.exit(main())
