#!/usr/bin/env python3
# ===========================================================================
# spare_check.py -- spare cells and metal revision field of a layout
# ===========================================================================

import argparse
import os
import re
import sys
from collections import Counter, defaultdict

import numpy

import utilization
from check_targets import read_settings

# One spare group: kind, master and count. A group holds as many flops as
# the settings give its place (spare_grid_flops, spare_unit_flops), up to
# the count here.
GROUP = [
    ("nand2", "sg13g2_nand2_1", 2),
    ("nor2", "sg13g2_nor2_1", 2),
    ("inv", "sg13g2_inv_2", 2),
    ("a21oi", "sg13g2_a21oi_1", 1),
    ("o21ai", "sg13g2_o21ai_1", 1),
    ("a22oi", "sg13g2_a22oi_1", 1),
    ("xnor2", "sg13g2_xnor2_1", 1),
    ("mux2", "sg13g2_mux2_1", 1),
    ("buf", "sg13g2_buf_4", 1),
    ("flop", "sg13g2_sdfrbpq_1", 2),
    ("diode", "sg13g2_antennanp", 2),
    ("tie", "sg13g2_tielo", 4),
]
MASTERS = {kind: master for kind, master, _ in GROUP}
KINDS = [kind for kind, _, _ in GROUP if kind != "tie"]
TIE_FANOUT = 8

SPARE = re.compile(r"^spare_g(\d{3})_([a-z0-9]+)_(\d+)$")
BUFFER = re.compile(r"^sg13g2_(buf_\d+|dlygate4sd\d_\d)$")
INVERTER = re.compile(r"^sg13g2_inv_\d+$")
CLOCK_GATE = re.compile(r"^sg13g2_s?lgcp_\d+$")
SCAN_FLOP = re.compile(r"^sg13g2_sdf")
TIE = re.compile(r"^sg13g2_tie(hi|lo)$")
PHYSICAL_CLASSES = ("CORE SPACER", "CORE WELLTAP", "ENDCAP")
CLOCKS = ("clk", "reg_clk")
SCAN_ENABLE = "scan_en"


class ReadError(Exception):
    pass


# ---------------------------------------------------------------------------
# LEF: size, class and pin directions of every cell
# ---------------------------------------------------------------------------

def read_lef(paths):
    cells = {}
    for path in paths:
        name = cell = pin = None
        for line in open(path):
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "MACRO":
                name = words[1]
                cell = cells.setdefault(name, {"size": None, "class": "", "pins": {}})
            elif cell is None:
                continue
            elif words[0] == "PIN":
                pin = words[1]
            elif words[0] == "END" and words[1:] == [name]:
                name = cell = pin = None
            elif words[0] == "END" and pin is not None and words[1:] == [pin]:
                pin = None
            elif words[0] == "CLASS" and pin is None:
                cell["class"] = " ".join(words[1:])
            elif words[0] == "SIZE":
                cell["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "DIRECTION" and pin is not None:
                cell["pins"][pin] = words[1]
    return cells


# ---------------------------------------------------------------------------
# DEF: components, ports and the connections of every net
# ---------------------------------------------------------------------------

def plain(name):
    return name.replace("\\", "")


class Layout:
    def __init__(self, path, cells, with_nets=True):
        self.path = path
        self.cells = cells
        self.units = None
        self.components = {}
        self.physical = 0
        self.ports = {}
        self.nets = {}
        self.read(path, with_nets)
        if self.units is None:
            raise ReadError(f"{path}: no UNITS line")
        if with_nets:
            self.connect()

    def read(self, path, with_nets):
        section, statement, net, routing = None, "", None, False
        needed = {"COMPONENTS", "PINS", "NETS"} if with_nets else {"COMPONENTS", "PINS"}
        with open(path) as handle:
            for line in handle:
                stripped = line.strip()
                if section is None:
                    words = stripped.split()
                    if not words:
                        continue
                    if words[0] == "UNITS":
                        self.units = float(words[3])
                    elif words[0] in needed:
                        section = words[0]
                    elif words[0] == "NETS":
                        break
                    continue
                if stripped == f"END {section}":
                    if statement or net is not None:
                        raise ReadError(f"{path}: {section} ends inside a statement")
                    needed.discard(section)
                    section = None
                    continue

                if section == "NETS":
                    if routing:
                        routing = not stripped.endswith(";")
                        continue
                    if stripped.startswith("- "):
                        words = stripped[2:].split(None, 1)
                        net = plain(words[0])
                        if net in self.nets:
                            raise ReadError(f"{path}: net {net} is written twice")
                        self.nets[net] = []
                        stripped = words[1] if len(words) > 1 else ""
                    elif net is None:
                        raise ReadError(f"{path}: line outside a net: {stripped[:80]}")
                    cut = re.search(r"(?:^|\s)\+|;", stripped)
                    head = stripped[:cut.start()] if cut else stripped
                    for instance, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head):
                        if instance == "*":
                            raise ReadError(f"{path}: net {net} has a wildcard connection")
                        self.nets[net].append((plain(instance), plain(pin)))
                    if re.sub(r"\(\s*\S+\s+\S+\s*\)", "", head).strip():
                        raise ReadError(f"{path}: net {net}: connection not understood: {head[:80]}")
                    if cut:
                        routing = not stripped.endswith(";")
                        net = None
                    continue

                statement += " " + stripped
                if not stripped.endswith(";"):
                    continue
                words = statement.split()
                statement = ""
                if words[0] != "-":
                    raise ReadError(f"{path}: {section} statement not understood: {' '.join(words[:6])}")
                if section == "COMPONENTS":
                    self.add_component(words)
                else:
                    self.add_port(words)
        if needed:
            raise ReadError(f"{path}: no complete {' or '.join(sorted(needed))} section")

    def add_component(self, words):
        name, master = plain(words[1]), words[2]
        cell = self.cells.get(master)
        if cell is None or cell["size"] is None:
            raise ReadError(f"{self.path}: no LEF size for {master} ({name})")
        if cell["class"] in PHYSICAL_CLASSES:
            self.physical += 1
            return
        location = None
        for status in ("PLACED", "FIXED", "FIRM", "COVER"):
            if status in words:
                at = words.index(status)
                if words[at + 1] != "(" or words[at + 4] != ")":
                    raise ReadError(f"{self.path}: location of {name} not understood")
                location = (int(words[at + 2]), int(words[at + 3]), words[at + 5], status)
                break
        self.components[name] = (master, location)

    def add_port(self, words):
        if "POWER" in words or "GROUND" in words:
            return
        direction = words[words.index("DIRECTION") + 1] if "DIRECTION" in words else None
        self.ports[plain(words[1])] = direction

    def connect(self):
        self.pin_net, self.drivers, self.sinks, self.port_net = {}, defaultdict(list), defaultdict(list), {}
        twice = []
        for net, connections in self.nets.items():
            for instance, pin in connections:
                if instance == "PIN":
                    self.port_net[pin] = net
                    direction = self.ports.get(pin)
                    if direction is None:
                        raise ReadError(f"{self.path}: net {net} names the unknown port {pin}")
                    (self.drivers if direction == "INPUT" else self.sinks)[net].append((instance, pin))
                    continue
                if instance not in self.components:
                    raise ReadError(f"{self.path}: net {net} names the unknown instance {instance}")
                if (instance, pin) in self.pin_net:
                    twice.append(f"{instance}/{pin}")
                self.pin_net[(instance, pin)] = net
                direction = self.direction(instance, pin)
                if direction == "OUTPUT":
                    self.drivers[net].append((instance, pin))
                elif direction == "INPUT":
                    self.sinks[net].append((instance, pin))
                elif direction is None:
                    raise ReadError(f"{self.path}: {instance} ({self.master(instance)}) has no pin {pin}")
        if twice:
            raise ReadError(f"{self.path}: {len(twice)} pins are on two nets, such as {twice[0]}")

    def master(self, instance):
        return self.components[instance][0]

    def direction(self, instance, pin):
        return self.cells[self.master(instance)]["pins"].get(pin)

    def centre(self, instance):
        master, (x, y, orient, _) = self.components[instance]
        width, height = self.cells[master]["size"]
        if orient in ("W", "E", "FW", "FE"):
            width, height = height, width
        return x / self.units + width / 2.0, y / self.units + height / 2.0

    def output_pins(self, instance):
        return [pin for pin, direction in self.cells[self.master(instance)]["pins"].items() if direction == "OUTPUT"]

    def input_pins(self, instance):
        return [pin for pin, direction in self.cells[self.master(instance)]["pins"].items() if direction == "INPUT"]

    def loads(self, instance, pin):
        """Other pins on the net of an instance pin."""
        net = self.pin_net.get((instance, pin))
        if net is None:
            return []
        return [connection for connection in self.nets[net] if connection != (instance, pin)]

    def source(self, net, through_gates=False):
        """Back through buffers, delay cells and inverters (and clock gates
        where asked) to the port or cell that drives a net: kind, name,
        inverted, gated, buffer levels."""
        inverted = gated = False
        levels = 0
        for _ in range(1000):
            if net is None:
                return ("open", None, inverted, gated, levels)
            drivers = self.drivers.get(net, [])
            if len(drivers) != 1:
                return ("undriven" if not drivers else "several drivers", net, inverted, gated, levels)
            instance, pin = drivers[0]
            if instance == "PIN":
                return ("port", pin, inverted, gated, levels)
            master = self.master(instance)
            if BUFFER.match(master) or INVERTER.match(master):
                inverted ^= bool(INVERTER.match(master))
                levels += 1
                net = self.pin_net.get((instance, "A"))
            elif through_gates and CLOCK_GATE.match(master):
                gated = True
                net = self.pin_net.get((instance, "CLK"))
            else:
                return ("cell", instance, inverted, gated, levels)
        return ("loop", net, inverted, gated, levels)

    def scan_reach(self, net, strict):
        """SCD pins and scan_out ports reached from a net through buffers,
        delay cells and inverters, and, when strict, every other pin met on
        the way."""
        reached, others, seen = [], [], set()
        stack = [(net, False)]
        while stack:
            net, inverted = stack.pop()
            if net is None or net in seen:
                continue
            seen.add(net)
            for instance, pin in self.sinks.get(net, []):
                if instance == "PIN":
                    if pin.startswith("scan_out["):
                        reached.append(("port", pin, inverted))
                    elif strict:
                        others.append(f"port {pin}")
                    continue
                master = self.master(instance)
                if pin == "SCD" and SCAN_FLOP.match(master):
                    reached.append(("flop", instance, inverted))
                elif pin == "A" and BUFFER.match(master):
                    stack.append((self.pin_net.get((instance, "X")), inverted))
                elif pin == "A" and INVERTER.match(master):
                    stack.append((self.pin_net.get((instance, "Y")), not inverted))
                elif strict:
                    others.append(f"{instance}/{pin} ({master})")
        return reached, others


# ---------------------------------------------------------------------------
# Spare groups
# ---------------------------------------------------------------------------

def spare_groups(layout):
    groups = defaultdict(dict)
    for name, (master, _) in layout.components.items():
        match = SPARE.match(name)
        if match:
            group, kind, index = match.groups()
            groups[group][(kind, int(index))] = name
    return groups


def check_inventory(layout, groups, flop_counts):
    faults, counts, area = [], Counter(), 0.0
    for group, members in sorted(groups.items()):
        flops = sum(1 for kind, _ in members if kind == "flop")
        if flops not in flop_counts:
            faults.append(f"group {group}: {flops} flops, not one of {sorted(flop_counts)}")
        expected = {(kind, index) for kind, _, count in GROUP for index in range(count)
                    if kind != "flop" or index < flops}
        missing = sorted(expected - set(members))
        extra = sorted(set(members) - expected)
        if missing or extra:
            faults.append(f"group {group}: missing {missing[:4]}, extra {extra[:4]}")
        for (kind, _), name in members.items():
            master, location = layout.components[name]
            if kind in MASTERS and master != MASTERS[kind]:
                faults.append(f"{name} is {master}, not {MASTERS[kind]}")
            if location is None:
                faults.append(f"{name} is not placed")
            counts[kind] += 1
            width, height = layout.cells[master]["size"]
            area += width * height
    return faults, counts, area


# ---------------------------------------------------------------------------
# Distance from every functional cell to the nearest spare of each kind
# ---------------------------------------------------------------------------

def edge_band(x, y, settings):
    """True where a cell centre lies in the band along the west and south
    core edges or along the notch's inner edges."""
    margin = float(settings["core_margin"])
    depth = float(settings["spare_edge_depth"])
    corner = float(settings["die_size"]) / 2.0 - margin
    notch = numpy.hypot(numpy.maximum(corner - x, 0.0), numpy.maximum(corner - y, 0.0))
    return (x - margin <= depth) | (y - margin <= depth) | (notch <= depth)


def functional_cells(layout, groups, used):
    """Placed functional cells and their centres. Antenna diodes of the
    router's repair and used spares count, fill and decap cells do not."""
    unused = {name for members in groups.values() for name in members.values()} - set(used)
    names = sorted(name for name, (master, location) in layout.components.items()
                   if location is not None and name not in unused
                   and layout.cells[master]["class"].startswith("CORE"))
    return names, numpy.array([layout.centre(name) for name in names]).reshape(-1, 2)


def check_distances(layout, groups, settings, output_dir, lines, used=()):
    radius = {"open": float(settings["spare_radius"]), "edge": float(settings["spare_edge_radius"])}
    flop_radius = float(settings["spare_flop_radius"])
    unplaced = [name for name, (_, location) in layout.components.items() if location is None]
    if unplaced:
        return [f"{len(unplaced)} cells are not placed, such as {unplaced[0]}"]
    functional, centres = functional_cells(layout, groups, used)
    if not functional:
        return [f"no placed functional cell in {layout.path}"]
    x, y = centres[:, 0], centres[:, 1]
    edge = edge_band(x, y, settings)
    region_limits = numpy.where(edge, radius["edge"], radius["open"])
    # Spare flops stand in fewer groups than the gates and have a radius of
    # their own, in every region.
    kind_limits = {kind: (numpy.full(len(functional), flop_radius) if kind == "flop" else region_limits)
                   for kind in KINDS}

    distances, nearest = {}, {}
    for kind in KINDS:
        names = sorted(name for members in groups.values() for (member_kind, _), name in members.items()
                       if member_kind == kind and name not in used)
        if not names:
            distances[kind] = numpy.full(len(functional), numpy.inf)
            nearest[kind] = ["none"] * len(functional)
            continue
        spares = numpy.array([layout.centre(name) for name in names])
        best = numpy.empty(len(functional))
        which = numpy.empty(len(functional), dtype=int)
        for start in range(0, len(functional), 4096):
            block = centres[start:start + 4096]
            gaps = numpy.hypot(block[:, None, 0] - spares[None, :, 0], block[:, None, 1] - spares[None, :, 1])
            which[start:start + 4096] = gaps.argmin(axis=1)
            best[start:start + 4096] = gaps.min(axis=1)
        distances[kind] = best
        nearest[kind] = [names[index] for index in which]

    os.makedirs(output_dir, exist_ok=True)
    table = os.path.join(output_dir, "distances.txt")
    with open(table, "w") as handle:
        handle.write(f"# centre-to-centre distance in um to the nearest {'unused ' if used else ''}spare of each "
                     f"kind; radius open {radius['open']:g}, edge band {radius['edge']:g}, flops {flop_radius:g}\n")
        handle.write(f"{'cell':60s} {'master':20s} {'x':>8s} {'y':>8s} region "
                     + " ".join(f"{kind:>7s}" for kind in KINDS) + "\n")
        for row, name in enumerate(functional):
            handle.write(f"{name:60s} {layout.master(name):20s} {x[row]:8.2f} {y[row]:8.2f} "
                         f"{'edge' if edge[row] else 'open':6s} "
                         + " ".join(f"{distances[kind][row]:7.1f}" for kind in KINDS) + "\n")

    lines.append(f"INFO  distance    {len(functional)} functional cells ({int(edge.sum())} in the edge band, "
                 f"{len(functional) - int(edge.sum())} open), Euclidean centre to centre, table {table}")
    lines.append(f"INFO  distance    {'kind':6s} {'region':6s} {'radius':>7s} {'worst':>7s} {'over':>6s}  worst cell")
    faults = []
    for kind in KINDS:
        for region, mask in (("open", ~edge), ("edge", edge)):
            if not mask.any():
                continue
            values = numpy.where(mask, distances[kind], -1.0)
            worst = int(values.argmax())
            over = int(((distances[kind] > kind_limits[kind]) & mask).sum())
            limit = flop_radius if kind == "flop" else radius[region]
            lines.append(f"INFO  distance    {kind:6s} {region:6s} {limit:7.0f} {values[worst]:7.1f} "
                         f"{over:6d}  {functional[worst]}")
            if over:
                faults.append(f"{over} {region} cells have no {kind} within {limit:g} um "
                              f"(worst {values[worst]:.1f} um at {functional[worst]})")

    # The cells furthest over, each with every kind that it misses
    excess = numpy.max([distances[kind] - kind_limits[kind] for kind in KINDS], axis=0)
    if faults:
        faults.insert(0, f"{int((excess > 0).sum())} of {len(functional)} functional cells lack a spare of some "
                         f"kind within their radius")
    for row in numpy.argsort(-excess)[:5]:
        if excess[row] <= 0:
            break
        missed = ", ".join(f"{kind} {distances[kind][row]:.1f} ({nearest[kind][row]})" for kind in KINDS
                           if distances[kind][row] > kind_limits[kind][row])
        faults.append(f"{functional[row]} at ({x[row]:.1f}, {y[row]:.1f}), radius {region_limits[row]:g} "
                      f"(flops {flop_radius:g}): {missed}")
    return faults


def isolated_groups(layout, groups, settings, used=()):
    """Groups with no functional cell within their region's radius of any
    of their cells: group, centre, region, gap, nearest cell, flops."""
    radius = {"open": float(settings["spare_radius"]), "edge": float(settings["spare_edge_radius"])}
    functional, centres = functional_cells(layout, groups, used)
    isolated = []
    for group, members in sorted(groups.items()):
        spots = numpy.array([layout.centre(name) for name in members.values()])
        middle = spots.mean(axis=0)
        region = "edge" if edge_band(middle[0], middle[1], settings) else "open"
        gaps = numpy.hypot(centres[:, None, 0] - spots[None, :, 0], centres[:, None, 1] - spots[None, :, 1])
        closest = int(gaps.min(axis=1).argmin())
        gap = float(gaps[closest].min())
        if gap > radius[region]:
            flops = sorted(name for (kind, _), name in members.items() if kind == "flop")
            isolated.append((group, middle[0], middle[1], region, gap, functional[closest], flops))
    return isolated


# ---------------------------------------------------------------------------
# Connections of the spare cells
# ---------------------------------------------------------------------------

def check_connections(layout, groups, used=()):
    """Every unused spare: inputs on its group's ties, gate outputs and
    diodes open, flop outputs on the scan chain alone."""
    faults = []
    for group, members in sorted(groups.items()):
        ties = {name for (kind, _), name in members.items() if kind == "tie"}
        spares = set(members.values())
        for (kind, _), name in sorted(members.items()):
            if name in used:
                continue
            if kind == "diode":
                if layout.pin_net.get((name, "A")) is not None:
                    faults.append(f"{name}: diode is connected to {layout.pin_net[(name, 'A')]}")
                continue
            if kind == "tie":
                loads = layout.loads(name, "L_LO")
                if len(loads) > TIE_FANOUT:
                    faults.append(f"{name} ties {len(loads)} pins, over {TIE_FANOUT}")
                for instance, pin in loads:
                    if (instance not in spares or instance in ties or pin in ("CLK", "RESET_B", "SCE", "SCD")
                            or (instance != "PIN" and layout.direction(instance, pin) != "INPUT")):
                        faults.append(f"{name} reaches {instance}/{pin}, not a spare input of group {group}")
                continue

            tied = ["D"] if kind == "flop" else layout.input_pins(name)
            for pin in tied:
                driver = layout.source(layout.pin_net.get((name, pin)))
                if driver[0] != "cell" or driver[1] not in ties or driver[4] != 0:
                    faults.append(f"{name}/{pin} is not tied by a tie cell of group {group} ({driver[0]} {driver[1]})")

            # Repair puts inverter pairs on long chain legs as well as buffers.
            if kind == "flop":
                reached, others = layout.scan_reach(layout.pin_net.get((name, "Q")), strict=True)
                if others:
                    faults.append(f"{name}/Q reaches {others[0]} beside the scan chain")
                if len(reached) != 1:
                    faults.append(f"{name}/Q reaches {len(reached)} scan inputs or scan outputs, not one")
                elif reached[0][2]:
                    faults.append(f"{name}/Q reaches {reached[0][1]} inverted")
            else:
                for pin in layout.output_pins(name):
                    loads = layout.loads(name, pin)
                    if loads:
                        faults.append(f"{name}/{pin} drives {loads[0][0]}/{loads[0][1]}")
    return faults


# ---------------------------------------------------------------------------
# Spares taken into use by a metal-only change
# ---------------------------------------------------------------------------

def read_used(path):
    """Lines of 'instance function', '#' starting a comment."""
    used, faults = {}, []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split("#", 1)[0].split(None, 1)
            if not words:
                continue
            if len(words) < 2:
                faults.append(f"{path}:{number}: no function given for {words[0]}")
                continue
            name = plain(words[0])
            if name in used:
                faults.append(f"{path}:{number}: {name} is listed twice")
            used[name] = words[1].strip()
    if not used and not faults:
        faults.append(f"{path} lists no cell")
    return used, faults


def check_used(layout, groups, used):
    """Every listed cell is a spare of some group and serves a functional net."""
    faults, lines = [], []
    member_of = {name: (group, kind) for group, members in groups.items() for (kind, _), name in members.items()}
    for name, function in sorted(used.items()):
        if name not in layout.components:
            faults.append(f"{name} ({function}) is not in the layout")
            continue
        if name not in member_of:
            faults.append(f"{name} ({function}) is {layout.master(name)}, not a spare cell")
            continue
        group, kind = member_of[name]
        ties = {member for (member_kind, _), member in groups[group].items() if member_kind == "tie"}
        before = len(faults)

        if kind == "diode":
            net = layout.pin_net.get((name, "A"))
            if net is None or not layout.loads(name, "A"):
                faults.append(f"{name} ({function}): diode is on no net with other pins")
            lines.append(f"{name:24s} {function}: A on {net}")
            continue
        if kind == "tie":
            loads = [(instance, pin) for instance, pin in layout.loads(name, "L_LO")
                     if instance not in groups[group].values() or instance in used]
            if not loads:
                faults.append(f"{name} ({function}) ties spare inputs of its group alone")
            lines.append(f"{name:24s} {function}: {len(loads)} loads outside the unused spares")
            continue

        # Inputs (D alone on a flop) driven and not all still tied
        inputs = ["D"] if kind == "flop" else layout.input_pins(name)
        tied = []
        for pin in inputs:
            driver = layout.source(layout.pin_net.get((name, pin)))
            if driver[0] in ("open", "undriven", "several drivers", "loop"):
                faults.append(f"{name}/{pin} ({function}) is {driver[0]} on {driver[1]}")
            elif driver[0] == "cell" and driver[1] in ties and driver[4] == 0:
                tied.append(pin)
        if len(tied) == len(inputs):
            faults.append(f"{name} ({function}): {'/'.join(tied)} still on the tie of group {group}")

        if kind == "flop":
            reached, others = layout.scan_reach(layout.pin_net.get((name, "Q")), strict=True)
            if len(reached) != 1 or reached[0][2]:
                faults.append(f"{name}/Q ({function}) reaches {len(reached)} scan inputs or scan outputs, "
                              f"not one uninverted")
            if not others:
                faults.append(f"{name}/Q ({function}) reaches the scan chain alone")
            loads = len(others)
        else:
            outputs = layout.output_pins(name)
            loads = sum(len(layout.loads(name, pin)) for pin in outputs)
            if not loads:
                faults.append(f"{name}/{'/'.join(outputs)} ({function}) drives nothing")
        if len(faults) == before:
            pins = "D input" if kind == "flop" else "inputs"
            lines.append(f"{name:24s} {function}: {len(inputs) - len(tied)} of {len(inputs)} {pins} off the tie, "
                         f"{loads} load{'' if loads == 1 else 's'}")
    return faults, lines


# ---------------------------------------------------------------------------
# Scan chains, clock, reset and scan enable of the spare flops
# ---------------------------------------------------------------------------

def trace_chains(layout):
    """Each chain from scan_in[n] through SCD and Q to scan_out[n]."""
    chains, faults, placed = {}, [], {}
    numbers = sorted(int(port[8:-1]) for port in layout.ports if re.match(r"^scan_in\[\d+\]$", port))
    for number in numbers:
        members, net = [], layout.port_net.get(f"scan_in[{number}]")
        while True:
            reached, _ = layout.scan_reach(net, strict=False)
            if len(reached) != 1:
                after = members[-1] if members else f"scan_in[{number}]"
                faults.append(f"chain {number} splits or stops after {after} ({len(reached)} successors)")
                break
            kind, name, inverted = reached[0]
            if inverted:
                faults.append(f"chain {number} is inverted before {name}")
            if kind == "port":
                if name != f"scan_out[{number}]":
                    faults.append(f"chain {number} ends at {name}")
                break
            if name in placed:
                faults.append(f"{name} is in chain {placed[name]} and chain {number}")
                break
            placed[name] = number
            members.append(name)
            net = layout.pin_net.get((name, "Q"))
        chains[number] = members
    return chains, placed, faults


def check_flops(layout, groups):
    spare_flops = {name: group for group, members in groups.items()
                   for (kind, _), name in members.items() if kind == "flop"}
    flops = [name for name, (master, _) in layout.components.items() if SCAN_FLOP.match(master)]
    results = {}

    # Chains
    chains, placed, faults = trace_chains(layout)
    domain = {name: layout.source(layout.pin_net.get((name, "CLK")), through_gates=True) for name in flops}
    chain_clocks = {}
    for number, members in chains.items():
        clocks = Counter(domain[name][1] if domain[name][0] == "port" else "other" for name in members)
        chain_clocks[number] = clocks.most_common(1)[0][0] if clocks else "none"
        if len(clocks) > 1:
            faults.append(f"chain {number} mixes clocks {dict(clocks)}")
    clk_lengths = [len(chains[number]) for number in chains if chain_clocks[number] == "clk"]
    reg_chains = [number for number in chains if chain_clocks[number] == "reg_clk"]
    if len(clk_lengths) != 7 or reg_chains != [max(chains, default=-1)] or len(chains) != 8:
        faults.append(f"chains by clock {chain_clocks}, expected seven on clk and the eighth on reg_clk")
    if clk_lengths and max(clk_lengths) - min(clk_lengths) > 1:
        faults.append(f"clk chains of {min(clk_lengths)} to {max(clk_lengths)} flops differ by more than one")
    outside = [name for name in flops if name not in placed]
    spares_outside = [name for name in spare_flops if name not in placed]
    if spares_outside:
        faults.append(f"{len(spares_outside)} spare flops are in no chain, such as {spares_outside[0]}")
    if outside:
        faults.append(f"{len(outside)} flops in all are in no chain, such as {outside[0]}")
    lengths = " ".join(f"{len(chains[number])}" for number in sorted(chains))
    spare_count = sum(1 for name in spare_flops if name in placed)
    results["chains"] = (faults, f"{len(chains)} chains of {lengths} flops ({', '.join(chain_clocks.values())}); "
                                 f"{spare_count} of {len(spare_flops)} spare flops in them")

    # Clock of each spare flop
    faults, levels, domains = [], defaultdict(list), {}
    for name, group in sorted(spare_flops.items()):
        kind, root, inverted, gated, depth = domain[name]
        if gated:
            faults.append(f"{name}: CLK passes a clock gate")
        elif kind != "port" or root not in CLOCKS or inverted:
            faults.append(f"{name}: CLK comes from {kind} {root}{' inverted' if inverted else ''}, not clk or reg_clk")
        else:
            levels[root].append(depth)
            domains.setdefault(group, set()).add(root)
    for group, roots in sorted(domains.items()):
        if len(roots) > 1:
            faults.append(f"group {group} has flops on {sorted(roots)}")
    reg_groups = sorted(group for group, roots in domains.items() if "reg_clk" in roots)
    if len(reg_groups) != 1:
        faults.append(f"{len(reg_groups)} groups on reg_clk ({reg_groups[:4]}), not one")
    functional_levels = defaultdict(list)
    for name in flops:
        kind, root, _, gated, depth = domain[name]
        if name not in spare_flops and kind == "port" and not gated:
            functional_levels[root].append(depth)
    detail = "; ".join(f"{root}: {len(levels[root])} spare flops at {min(levels[root])} to {max(levels[root])} "
                       f"buffer levels (ungated functional flops {min(functional_levels[root], default=0)} to "
                       f"{max(functional_levels[root], default=0)})" for root in CLOCKS if levels[root])
    detail += f"; reg_clk group {', '.join(reg_groups) or 'none'}"
    results["clock"] = (faults, detail)

    # Reset: the root of the domain's functional flops
    faults, reset_roots = [], defaultdict(Counter)
    reset = {name: layout.source(layout.pin_net.get((name, "RESET_B"))) for name in flops}
    for name in flops:
        kind, root, inverted, _, _ = reset[name]
        clock = domain[name][1] if domain[name][0] == "port" else None
        if name in spare_flops or clock is None:
            continue
        if kind == "cell" and TIE.match(layout.master(root)):
            continue
        reset_roots[clock][(kind, root, inverted)] += 1
    shown = []
    for name, group in sorted(spare_flops.items()):
        clock = domain[name][1] if domain[name][0] == "port" else None
        if clock not in reset_roots:
            faults.append(f"{name}: no functional flops on its clock to compare the reset with")
            continue
        expected, count = reset_roots[clock].most_common(1)[0]
        actual = reset[name][:3]
        if actual != expected:
            faults.append(f"{name}: RESET_B from {actual[0]} {actual[1]}, its domain's flops from {expected[1]}")
    for clock, roots in sorted(reset_roots.items()):
        (kind, root, inverted), count = roots.most_common(1)[0]
        shown.append(f"{clock} from {kind} {root}{' inverted' if inverted else ''} "
                     f"({count} of {sum(roots.values())} functional flops with a reset)")
    results["reset"] = (faults, "; ".join(shown))

    # Scan enable
    faults = []
    for name in sorted(spare_flops):
        kind, root, inverted, _, _ = layout.source(layout.pin_net.get((name, "SCE")))
        if (kind, root, inverted) != ("port", SCAN_ENABLE, False):
            faults.append(f"{name}: SCE from {kind} {root}{' inverted' if inverted else ''}, not {SCAN_ENABLE}")
    results["scan enable"] = (faults, f"SCE of {len(spare_flops)} spare flops from the {SCAN_ENABLE} port")
    return results


def check_held(layout, placed_path, groups):
    placed = Layout(placed_path, layout.cells, with_nets=False)
    placed_spares = {name: value for name, value in placed.components.items() if SPARE.match(name)}
    routed_spares = {name: layout.components[name] for members in groups.values() for name in members.values()}
    faults = []
    for name in sorted(set(placed_spares) | set(routed_spares)):
        if name not in routed_spares:
            faults.append(f"{name} is placed but not in the routed layout")
        elif name not in placed_spares:
            faults.append(f"{name} is in the routed layout but not placed")
        else:
            (master_before, where_before), (master_after, where_after) = placed_spares[name], routed_spares[name]
            if master_before != master_after:
                faults.append(f"{name}: {master_before} placed, {master_after} routed")
            if where_before is None or where_after is None or where_before[:3] != where_after[:3]:
                faults.append(f"{name}: at {where_before} placed, {where_after} routed")
    if faults:
        faults.insert(0, f"{len(faults)} differences in master or place between the placed and the routed spare cells")
    status = Counter(value[1][3] for value in routed_spares.values() if value[1])
    detail = (f"{len(routed_spares)} spare cells against {placed_path}; routed status "
              + ", ".join(f"{count} {name}" for name, count in sorted(status.items())))
    return faults, detail


# ---------------------------------------------------------------------------
# Revision field
# ---------------------------------------------------------------------------

def check_revision(layout, value, prefix, base=0x01, used=()):
    """Each bit of ID[7:0] from one cell of its pair: u_drive_N, a tie of
    the base revision's level, where the bit equals the base's, and
    u_opposite_N where a metal-only change has flipped it. The other cell
    of the pair stays unconnected."""
    faults, nets = [], {}
    tie_pins = {"sg13g2_tiehi": "L_HI", "sg13g2_tielo": "L_LO"}
    for bit in range(8):
        base_high = bool(base >> bit & 1)
        flipped = bool((value ^ base) >> bit & 1)
        pair = (f"{prefix}u_drive_{bit}", "sg13g2_tiehi" if base_high else "sg13g2_tielo"), \
               (f"{prefix}u_opposite_{bit}", "sg13g2_tielo" if base_high else "sg13g2_tiehi")
        (drive, _), (opposite, _) = pair[::-1] if flipped else pair
        for name, master in pair:
            if name not in layout.components:
                faults.append(f"bit {bit}: {name} is missing")
            elif layout.master(name) != master:
                faults.append(f"bit {bit}: {name} is {layout.master(name)}, not {master}")
        if opposite in layout.components and layout.master(opposite) in tie_pins:
            loads = layout.loads(opposite, tie_pins[layout.master(opposite)])
            if loads:
                faults.append(f"bit {bit}: {opposite}, the cell that must stay unconnected at 0x{value:02x}, "
                              f"drives {loads[0][0]}/{loads[0][1]}")
        if drive not in layout.components or layout.master(drive) not in tie_pins:
            continue

        net = layout.pin_net.get((drive, tie_pins[layout.master(drive)]))
        if net is None:
            faults.append(f"bit {bit}: {drive} drives no net")
            continue
        if net in nets:
            faults.append(f"bits {nets[net]} and {bit} share the net {net}")
        nets[net] = bit
        drivers = layout.drivers.get(net, [])
        if drivers != [(drive, tie_pins[layout.master(drive)])]:
            others = [f"{name}/{pin}" for name, pin in drivers if name != drive]
            faults.append(f"bit {bit}: net {net} has other drivers {others[:3]}")
        functional = [name for name, _ in layout.sinks.get(net, [])
                      if name != "PIN" and not name.startswith(prefix) and (name in used or not SPARE.match(name))]
        if not functional:
            faults.append(f"bit {bit}: {drive} reaches no functional logic on net {net}")
    centres = [layout.centre(name) for name, (_, location) in layout.components.items()
               if name.startswith(prefix) and location is not None]
    if not centres:
        return faults, ""
    xs, ys = [x for x, _ in centres], [y for _, y in centres]
    flipped = [str(bit) for bit in range(8) if (value ^ base) >> bit & 1]
    unconnected = (f"bits {', '.join(flipped)} from u_opposite against base 0x{base:02x}, the other cells unconnected"
                   if flipped else "opposite cells unconnected")
    detail = (f"ID[7:0] = 0x{value:02x}: {len(nets)} bits each from its own tie cell on its own net, "
              f"{unconnected}; {len(centres)} cells within ({min(xs):.1f}, {min(ys):.1f}) to "
              f"({max(xs):.1f}, {max(ys):.1f})")
    return faults, detail


# ---------------------------------------------------------------------------
# Report
# ---------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--stage", choices=("place", "route"), required=True)
    parser.add_argument("--placed", help="placed DEF that the routed spare cells are compared with")
    parser.add_argument("--settings", default="flow/settings.tcl")
    parser.add_argument("--revision", default="0x01", help="metal revision, ID[7:0]")
    parser.add_argument("--base-revision", default="0x01", help="metal revision of the base layers")
    parser.add_argument("--used", help="spares that a metal-only change uses, one 'instance function' a line")
    parser.add_argument("--revision-prefix", default="u_reg_port.u_reg_file.u_revision.")
    parser.add_argument("--output", required=True, help="folder for the distance table and the report")
    options = parser.parse_args()

    lines, failed, unjudged = [], False, []

    def record(item, faults, detail):
        nonlocal failed
        if faults:
            failed = True
            lines.append(f"FAIL  {item:11s} {faults[0]}")
            lines.extend(f"FAIL  {item:11s} {fault}" for fault in faults[1:30])
            if len(faults) > 30:
                lines.append(f"FAIL  {item:11s} and {len(faults) - 30} more")
        else:
            lines.append(f"PASS  {item:11s} {detail}")

    try:
        settings = read_settings(options.settings)
        for name in ("spare_radius", "spare_edge_depth", "spare_edge_radius", "spare_flop_radius",
                     "spare_unit_flops", "die_size", "core_margin"):
            float(settings[name])
        flop_counts = {int(value) for value in settings["spare_grid_flops"].strip("{} ").split()}
        flop_counts.add(int(settings["spare_unit_flops"]))
        revision, base = int(options.revision, 0), int(options.base_revision, 0)
        if not 0 <= revision <= 0xFF or not 0 <= base <= 0xFF:
            raise ValueError(f"revision {options.revision} or {options.base_revision} does not fit ID[7:0]")
        used, used_faults = read_used(options.used) if options.used else ({}, [])
        cells = read_lef(utilization.LEF_FILES)
        layout = Layout(options.def_file, cells)
    except (OSError, KeyError, ValueError, IndexError, ReadError) as error:
        record("inputs", [f"cannot read: {type(error).__name__}: {error}"], "")
        layout = None

    if layout is not None:
        lines.append(f"INFO  layout      {options.def_file}, stage {options.stage}, {len(layout.components)} cells "
                     f"and macros, {layout.physical} fill cells, {len(layout.nets)} nets")
        groups = spare_groups(layout)
        if not groups:
            record("inventory", ["no spare cells (no cell named spare_gNNN_<kind>_<k>)"], "")
        else:
            faults, counts, area = check_inventory(layout, groups, flop_counts)
            numbers = sorted(groups)
            lines.append(f"INFO  inventory   {'kind':6s} {'master':18s} {'cells':>6s}")
            for kind, master, _ in GROUP:
                lines.append(f"INFO  inventory   {kind:6s} {master:18s} {counts[kind]:6d}")
            record("inventory", faults, f"{len(groups)} groups (g{numbers[0]} to g{numbers[-1]}), "
                                        f"{sum(counts.values())} cells, {area:.1f} um2")
            if options.used:
                faults, served = check_used(layout, groups, used)
                lines.extend(f"INFO  used        {line}" for line in served)
                kinds = Counter(SPARE.match(name).group(2) for name in used if SPARE.match(name))
                record("used", used_faults + faults,
                       f"{len(used)} spares of {options.used} each on functional nets ("
                       + ", ".join(f"{count} {kind}" for kind, count in sorted(kinds.items())) + ")")
            try:
                faults = check_distances(layout, groups, settings, options.output, lines, used)
                detail = (f"every functional cell has {'an unused' if used else 'a'} spare of each kind within "
                          f"{float(settings['spare_radius']):g} um "
                          f"(edge band {float(settings['spare_edge_radius']):g} um, flops "
                          f"{float(settings['spare_flop_radius']):g} um)")
                if used:
                    # The radius belongs to the base's spare plan and is judged
                    # there. A change that takes a group's single MUX2, BUF4 or
                    # flop uncovers the cells around it by design, so after a
                    # change the loss is reported, for the next change to plan by.
                    if faults:
                        lines.extend(f"INFO  coverage    {fault}" for fault in faults)
                    else:
                        lines.append(f"INFO  coverage    {detail}")
                    uncovered = int(faults[0].split()[0]) if faults else 0
                    lines.append(f"SPARE UNCOVERED cells {uncovered}")
                else:
                    record("distance", faults, detail)
            except ValueError as error:
                record("distance", [f"cannot measure: {error}"], "")
            else:
                isolated = isolated_groups(layout, groups, settings, used)
                for group, x, y, region, gap, cell, flops in isolated:
                    lines.append(f"INFO  isolated    g{group} at ({x:.1f}, {y:.1f}) {region}, nearest functional "
                                 f"cell {gap:.1f} um ({cell}), flops {' '.join(flops) or 'none'}")
                lines.append(f"SPARE ISOLATED groups {len(isolated)} flops {sum(len(item[6]) for item in isolated)}")
            faults = check_connections(layout, groups, used)
            if faults and used:
                faults.insert(0, "unused spares break the base rules; a spare that the layout uses must be listed")
            record("outputs", faults, f"{'unused spares: ' if used else ''}gate outputs and diodes open, inputs tied "
                                      f"within their group, flop outputs on the chains only")

            results = check_flops(layout, groups)
            record("chains", *results["chains"])
            if options.stage == "route":
                record("clock", *results["clock"])
            elif results["clock"][0]:
                record("clock", *results["clock"])
            else:
                unjudged.append("clock tree")
                lines.append(f"NOT JUDGED  clock tree: placement has no clock tree; CLK of every spare flop was "
                             f"traced ungated to its port only ({results['clock'][1]})")
            record("reset", *results["reset"])
            record("scan enable", *results["scan enable"])

            if options.stage == "route":
                if not options.placed:
                    record("held", ["no placed DEF given to compare the spare cells with"], "")
                else:
                    try:
                        record("held", *check_held(layout, options.placed, groups))
                    except (OSError, ReadError) as error:
                        record("held", [f"cannot read the placed DEF: {error}"], "")
            else:
                unjudged.append("placed against routed")
                lines.append("NOT JUDGED  held: master and place of the spare cells are compared on the routed stage")

        record("revision", *check_revision(layout, revision, options.revision_prefix, base, used))

    if failed:
        lines.append("SPARES FAIL")
    elif unjudged:
        lines.append(f"SPARES PASS at {options.stage}, not judged here: {', '.join(unjudged)}")
    else:
        lines.append("SPARES PASS")
    print("\n".join(lines))
    os.makedirs(options.output, exist_ok=True)
    with open(os.path.join(options.output, "report.txt"), "w") as handle:
        handle.write("\n".join(lines) + "\n")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
