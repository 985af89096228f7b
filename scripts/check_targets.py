#!/usr/bin/env python3
# ===========================================================================
# check_targets.py -- placed design against floorplan and scan targets
# ===========================================================================

import argparse
import fnmatch
import os
import re
import sys
from collections import defaultdict

import utilization

SIGNAL_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
FLOP = re.compile(r"sg13g2_s?df")
OUTPUT_PINS = ("X", "Y", "Q", "Q_N", "GCLK", "L_HI", "L_LO")
REGISTER = re.compile(r"sg13g2_s?df|sg13g2_s?lgcp|sg13g2_dl")

# Interfaces whose pins are held near their first register. Clocks, resets
# and scan, whose first registers are the trees, synchronizers and chain
# ends, are left out.
PIN_INTERFACES = [
    ("pixels in", ["pix_in_*"]),
    ("pixels out", ["pix_out_*"]),
    ("attitude", ["att_*"]),
    ("DEM", ["dem_*"]),
    ("register port", ["reg_req", "reg_ack", "reg_write", "reg_addr*", "reg_wdata*", "reg_rdata*"]),
]

SOUTH_PORTS = ["att_*", "dem_*", "reg_*", "clk", "rst_n", "test_mode", "scan_*"]
WEST_PORTS = ["pix_in_*"]
NOTCH_PORTS = ["pix_out_*"]

# ---------------------------------------------------------------------------
# Readers
# ---------------------------------------------------------------------------


def read_settings(path):
    """Values of the plain 'set NAME VALUE' lines; braced values may span lines."""
    settings = {}
    lines = iter(open(path).read().splitlines())
    for line in lines:
        match = re.match(r"^set\s+(\w+)\s+(.*)$", line)
        if not match:
            continue
        name, value = match.groups()
        while value.count("{") > value.count("}"):
            value += " " + next(lines)
        value = value.strip()
        if value.startswith("[") or value.startswith("$"):
            continue
        if value.startswith("{") and value.endswith("}"):
            value = value[1:-1]
        settings[name] = value.strip()
    return settings


def tcl_list(text):
    """Words of a Tcl list, braces removed from each word."""
    words, depth, word = [], 0, ""
    for char in text:
        if char == "{":
            depth += 1
            if depth == 1:
                continue
        elif char == "}":
            depth -= 1
            if depth == 0:
                words.append(word)
                word = ""
                continue
        if char.isspace() and depth == 0:
            if word:
                words.append(word)
            word = ""
        else:
            word += char
    if word:
        words.append(word)
    return words


def section(text, name):
    match = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.M | re.S)
    return match.group(1) if match else ""


def transform(rect, origin, orient):
    x1, y1, x2, y2 = rect
    maps = {
        "N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y),
        "W": lambda x, y: (-y, x), "E": lambda x, y: (y, -x),
        "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y),
        "FW": lambda x, y: (y, x), "FE": lambda x, y: (-y, -x),
    }
    corners = [maps[orient](x, y) for x, y in ((x1, y1), (x2, y2))]
    xs = [origin[0] + x for x, _ in corners]
    ys = [origin[1] + y for _, y in corners]
    return (min(xs), min(ys), max(xs), max(ys))


def read_def(path):
    text = open(path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(value) / units for value in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]

    components = {}
    for match in re.finditer(r"^\s*-\s+(\S+)\s+(\S+)(.*?);", section(text, "COMPONENTS"), re.M | re.S):
        name, master, rest = match.groups()
        place = re.search(r"\+ (?:PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\w+)", rest)
        location = (int(place.group(1)) / units, int(place.group(2)) / units, place.group(3)) if place else None
        components[name.replace("\\", "")] = (master, location)

    pins = {}
    for block in re.split(r"^\s*-\s+", section(text, "PINS"), flags=re.M)[1:]:
        name = block.split()[0]
        if "+ USE SIGNAL" not in block and "+ USE CLOCK" not in block:
            continue
        place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", block)
        shapes = []
        for layer, *corners in re.findall(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", block):
            rect = [int(value) / units for value in corners]
            origin = (int(place.group(1)) / units, int(place.group(2)) / units) if place else (0.0, 0.0)
            shapes.append((layer, transform(rect, origin, place.group(3) if place else "N")))
        pins[name] = shapes

    blockages = []
    for entry in re.findall(r"^\s*-\s+(.*?);", section(text, "BLOCKAGES"), re.M | re.S):
        rect = re.search(r"RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry)
        if not rect:
            continue
        box = tuple(int(value) / units for value in rect.groups())
        layer = re.match(r"LAYER (\S+)", entry)
        kind = ("layer", layer.group(1)) if layer else ("placement", "soft" if "SOFT" in entry or "PARTIAL" in entry else "hard")
        blockages.append((kind, box))

    nets, wire_layers = {}, defaultdict(int)
    for block in re.split(r"^\s*-\s+", section(text, "NETS"), flags=re.M)[1:]:
        name = block.split()[0]
        nets[name] = re.findall(r"\( (\S+) (\S+) \)", block.split("+")[0])
        for layer in re.findall(r"(?:ROUTED|FIXED|COVER|NEW)\s+(\w+)", block):
            wire_layers[layer] += 1

    return {"die": die, "components": components, "pins": pins, "blockages": blockages,
            "nets": nets, "wire_layers": wire_layers}


def read_chains(path):
    chains = []
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] == "chain":
            chains.append({"number": int(words[1]), "clock": words[2], "count": int(words[3]), "flops": []})
        else:
            chains[-1]["flops"].append(words[0].replace("\\", ""))
    return chains


# ---------------------------------------------------------------------------
# Geometry
# ---------------------------------------------------------------------------


def overlaps(box, other):
    return box[0] < other[2] and other[0] < box[2] and box[1] < other[3] and other[1] < box[3]


def covers(box, other):
    return box[0] <= other[0] and box[1] <= other[1] and box[2] >= other[2] and box[3] >= other[3]


def component_box(master, location, sizes):
    x, y, orient = location
    width, height = sizes[master]
    if orient in ("W", "E", "FW", "FE"):
        width, height = height, width
    return (x, y, x + width, y + height)


def matches(name, patterns):
    return any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns)


# ---------------------------------------------------------------------------
# Targets
# ---------------------------------------------------------------------------


def check_utilization(options, design, settings):
    result = utilization.measure(options.def_file)
    if result["missing"] or result["unplaced"] or result["core_area"] <= 0:
        return False, f"cannot measure: missing sizes {result['missing'][:3]}, {len(result['unplaced'])} unplaced"
    value = result["utilization"]
    passed = abs(value - utilization.TARGET) <= utilization.TOLERANCE
    return passed, (f"{value:.2f}% over {result['core_area'] / 1e6:.4f} mm2 of L-shaped core "
                    f"(target {utilization.TARGET:g} +- {utilization.TOLERANCE:g})")


def check_notch(options, design, settings):
    die_size = float(settings["die_size"])
    half = die_size / 2.0
    notch = (half, half, die_size, die_size)
    faults = []
    if design["die"] != [0.0, 0.0, die_size, die_size]:
        faults.append(f"die {design['die']} is not the {die_size:g} um square of the settings")

    sizes, _ = utilization.read_sizes(utilization.LEF_FILES)
    inside = [name for name, (master, location) in design["components"].items()
              if location and master in sizes and overlaps(component_box(master, location, sizes), notch)]
    if inside:
        faults.append(f"{len(inside)} cells or macros in the notch, such as {inside[0]}")
    pins = [name for name, shapes in design["pins"].items() if any(overlaps(box, notch) for _, box in shapes)]
    if pins:
        faults.append(f"{len(pins)} signal pins in the notch, such as {pins[0]}")

    if not any(kind == ("placement", "hard") and covers(box, notch) for kind, box in design["blockages"]):
        faults.append("no hard placement blockage covers the notch")
    for layer in SIGNAL_LAYERS:
        if not any(kind == ("layer", layer) and covers(box, notch) for kind, box in design["blockages"]):
            faults.append(f"no {layer} obstruction covers the notch")
    return not faults, "; ".join(faults) or f"notch ({half:g}, {half:g}) to ({die_size:g}, {die_size:g}) um is empty and blocked"


def check_pin_sides(options, design, settings):
    die_size = float(settings["die_size"])
    half = die_size / 2.0
    reach = 1.0
    faults, counts = [], defaultdict(int)
    for name, shapes in sorted(design["pins"].items()):
        port = name.split("[")[0]
        if matches(port, WEST_PORTS):
            side = "west"
        elif matches(port, NOTCH_PORTS):
            side = "notch"
        elif matches(port, SOUTH_PORTS):
            side = "south"
        else:
            faults.append(f"{name} belongs to no interface")
            continue
        if not shapes:
            faults.append(f"{name} has no shape")
            continue
        for _, (x1, y1, x2, y2) in shapes:
            on_side = {
                "west": x1 <= reach,
                "south": y1 <= reach,
                "notch": (half - reach <= y2 <= half and x1 >= half) or (half - reach <= x2 <= half and y1 >= half),
            }[side]
            if not on_side:
                faults.append(f"{name} at ({x1:.2f}, {y1:.2f}) is not on the {side} edge")
                break
        counts[side] += 1
    summary = ", ".join(f"{counts[side]} {side}" for side in ("west", "south", "notch"))
    return not faults, "; ".join(faults[:5]) + (f" and {len(faults) - 5} more" if len(faults) > 5 else "") or f"signal pins by side: {summary}"


def check_macros(options, design, settings):
    sram = settings["sram_cell"]
    half = float(settings["die_size"]) / 2.0
    margin = float(settings["core_margin"])
    height = float(settings["sram_height"])
    faults, banks = [], {}
    for name, (master, location) in design["components"].items():
        if master != sram:
            continue
        numbers = set(re.findall(r"\d+", name))
        if len(numbers) != 1:
            faults.append(f"{name} has no single bank number")
            continue
        if fnmatch.fnmatchcase(name, settings["line_bank_pattern"]):
            key = f"line{numbers.pop()}"
        elif fnmatch.fnmatchcase(name, settings["dem_bank_pattern"]):
            key = f"dem{numbers.pop()}"
        else:
            faults.append(f"{name} is neither a line nor a DEM bank")
            continue
        banks[key] = location
    if sorted(banks) != ["dem0", "dem1", "line0", "line1", "line2", "line3"]:
        faults.append(f"SRAMs found: {sorted(banks)}")
    else:
        for key, (x, y, orient) in banks.items():
            if orient not in ("N", "FS"):
                faults.append(f"{key} stands {orient}, not R0 or MX")
        for key in ("line0", "line1"):
            if banks[key][2] != "N":
                faults.append(f"{key} in the north row is {banks[key][2]}, not R0")
        for key in ("line2", "line3"):
            if banks[key][2] != "FS":
                faults.append(f"{key} in the south row is {banks[key][2]}, not MX")
        north, south = banks["line0"][1], banks["line2"][1]
        if banks["line1"][1] != north or banks["line3"][1] != south:
            faults.append("the line banks of a row are not level")
        if north < south + height or north + height > half:
            faults.append(f"north row at y {north:g} is not above the south row at {south:g} in the south arm")
        for key in ("dem0", "dem1"):
            x, y, _ = banks[key]
            if y < half or x + float(settings["sram_width"]) > half - margin:
                faults.append(f"{key} at ({x:g}, {y:g}) is not in the west arm")
    orients = " ".join(f"{key} {banks[key][2]}" for key in sorted(banks))
    return not faults, "; ".join(faults) or f"six SRAMs: {orients}"


def check_layers(options, design, settings):
    faults = []
    low, high = settings["routing_layers"].split("-")
    if low not in SIGNAL_LAYERS or high not in SIGNAL_LAYERS or SIGNAL_LAYERS.index(low) > SIGNAL_LAYERS.index(high):
        faults.append(f"settings route signals on {low} to {high}")
    for name, shapes in design["pins"].items():
        bad = [layer for layer, _ in shapes if layer not in SIGNAL_LAYERS]
        if bad:
            faults.append(f"pin {name} on {bad[0]}")
            break
    wires = design["wire_layers"]
    bad = sorted(layer for layer in wires if layer not in SIGNAL_LAYERS)
    if bad:
        faults.append(f"signal wires on {', '.join(bad)}")
    wiring = f"wires on {', '.join(sorted(wires))}" if wires else "no signal wiring in the DEF yet"
    return not faults, "; ".join(faults) or f"routing {low}-{high}, pins on Metal1 to Metal5, {wiring}"


def clock_port(flop, design, pin_nets, drivers):
    net = pin_nets.get((flop, "CLK"))
    seen = set()
    while net and net not in seen:
        seen.add(net)
        ports = [pin for inst, pin in design["nets"][net] if inst == "PIN"]
        if ports:
            return ports[0]
        if net not in drivers:
            return None
        inst = drivers[net]
        master = design["components"][inst][0]
        net = pin_nets.get((inst, "CLK" if "gcp_" in master else "A"))
    return None


def check_chains(options, design, settings):
    chains = read_chains(options.chain_file)
    faults = []
    clk_chains = int(settings["scan_chains_clk"])
    expected = ["clk"] * clk_chains + ["reg_clk"]
    if [chain["clock"] for chain in chains] != expected:
        faults.append(f"chains by clock {[chain['clock'] for chain in chains]}, expected {clk_chains} on clk and 1 on reg_clk")
    if [chain["number"] for chain in chains] != list(range(len(chains))):
        faults.append("chains are not numbered from 0")

    first_stages = [re.compile(pattern) for pattern in tcl_list(settings["synchronizer_first_stages"])]
    membership = defaultdict(int)
    for chain in chains:
        if chain["count"] != len(chain["flops"]):
            faults.append(f"chain {chain['number']} lists {len(chain['flops'])} flops, its header {chain['count']}")
        if not chain["flops"]:
            faults.append(f"chain {chain['number']} is empty")
            continue
        if any(pattern.search(chain["flops"][-1]) for pattern in first_stages):
            faults.append(f"chain {chain['number']} ends on the synchronizer stage {chain['flops'][-1]}")
        for flop in chain["flops"]:
            membership[flop] += 1

    flops = {name for name, (master, _) in design["components"].items() if FLOP.match(master)}
    plain = [name for name in flops if not design["components"][name][0].startswith("sg13g2_sdf")]
    if plain:
        faults.append(f"{len(plain)} flops are not scan flops, such as {plain[0]}")
    missing = sorted(flops - set(membership))
    if missing:
        faults.append(f"{len(missing)} flops are in no chain, such as {missing[0]}")
    twice = sorted(name for name, count in membership.items() if count > 1)
    if twice:
        faults.append(f"{len(twice)} flops are in more than one chain, such as {twice[0]}")
    unknown = sorted(set(membership) - flops)
    if unknown:
        faults.append(f"{len(unknown)} listed flops are not in the DEF, such as {unknown[0]}")

    # Each chain's clock is traced in the DEF back to its port.
    pin_nets, drivers = {}, {}
    for net, connections in design["nets"].items():
        for inst, pin in connections:
            inst = inst.replace("\\", "")
            pin_nets[(inst, pin)] = net
            if pin in OUTPUT_PINS and inst != "PIN":
                drivers[net] = inst
    for chain in chains:
        for flop in chain["flops"]:
            if flop in flops and clock_port(flop, design, pin_nets, drivers) != chain["clock"]:
                faults.append(f"chain {chain['number']} on {chain['clock']}: {flop} is clocked otherwise")
                break

    sizes = " ".join(str(chain["count"]) for chain in chains)
    return not faults, "; ".join(faults[:6]) or f"{len(chains)} chains of {sizes} flops hold all {len(flops)} flops"


def connectivity(design):
    pin_nets, drivers, sinks = {}, {}, defaultdict(list)
    for net, connections in design["nets"].items():
        for inst, pin in connections:
            inst = inst.replace("\\", "")
            if inst == "PIN":
                continue
            pin_nets[(inst, pin)] = net
            if pin in OUTPUT_PINS:
                drivers[net] = inst
            else:
                sinks[net].append(inst)
    cell_pins = defaultdict(list)
    for (inst, pin), net in pin_nets.items():
        cell_pins[inst].append((pin, net))
    return pin_nets, drivers, sinks, cell_pins


def is_register(master, sram):
    return master == sram or bool(REGISTER.match(master))


def first_registers(port, direction, design, links, sram, depth=16):
    """Registers reached from an input port, or reaching an output port,
    through combinational cells only."""
    _, drivers, sinks, cell_pins = links
    nets = [net for net, connections in design["nets"].items() if ("PIN", port) in connections]
    found, seen = set(), set(nets)
    for _ in range(depth):
        cells = set()
        for net in nets:
            cells.update(sinks.get(net, []) if direction == "in" else [drivers[net]] if net in drivers else [])
        nets = []
        for cell in cells:
            master = design["components"][cell][0]
            if is_register(master, sram):
                found.add(cell)
                continue
            for pin, net in cell_pins[cell]:
                if (pin in OUTPUT_PINS) == (direction == "in") and net not in seen:
                    seen.add(net)
                    nets.append(net)
        if not nets:
            break
    return found


def distance_to(point, box):
    x, y = point
    return max(box[0] - x, 0, x - box[2]) + max(box[1] - y, 0, y - box[3])


def check_pin_registers(options, design, settings):
    bound = float(settings["pin_register_bound"])
    sram = settings["sram_cell"]
    sizes, _ = utilization.read_sizes(utilization.LEF_FILES)
    links = connectivity(design)
    directions = {}
    for net, connections in design["nets"].items():
        for inst, pin in connections:
            if inst == "PIN":
                directions[pin] = "in" if net in links[1] else directions.get(pin, "in")
    for net, connections in design["nets"].items():
        ports = [pin for inst, pin in connections if inst == "PIN"]
        for port in ports:
            directions[port] = "out" if net in links[1] else "in"

    faults, lines = [], []
    for interface, patterns in PIN_INTERFACES:
        worst = (-1.0, None, None)
        for port, shapes in design["pins"].items():
            if not matches(port.split("[")[0], patterns) and not matches(port, patterns):
                continue
            if not shapes:
                faults.append(f"{port} has no shape")
                continue
            box = shapes[0][1]
            point = ((box[0] + box[2]) / 2.0, (box[1] + box[3]) / 2.0)
            registers = first_registers(port, directions.get(port, "in"), design, links, sram)
            if not registers:
                faults.append(f"{port} reaches no register")
                continue
            distance, register = min((distance_to(point, component_box(*design["components"][name], sizes)), name)
                                     for name in registers)
            if distance > worst[0]:
                worst = (distance, port, register)
        distance, port, register = worst
        if port is None:
            faults.append(f"no pin of the {interface} interface")
            continue
        lines.append(f"{interface} {distance:.0f} um ({port})")
        if distance > bound:
            faults.append(f"{interface}: {port} is {distance:.0f} um from {register}, over {bound:g} um")
    detail = "; ".join(faults[:6]) if faults else f"largest pin-to-register distance, bound {bound:g} um: " + ", ".join(lines)
    return not faults, detail


UNITS = [
    ("line store", "u_line_store."), ("tap fetch", "u_tap_fetch."), ("tap network", "u_tap_network."),
    ("resampler", "u_resampler."), ("output", "u_pix_out."), ("geometry", "u_geometry."),
    ("source coordinates", "u_coord_interp."), ("attitude filter", "u_att_filter."),
    ("DEM store", "u_dem_store."), ("register port", "u_reg_port."),
]


def unit_regions(design):
    """Box holding the middle 80% of each unit's named cells (its registers
    and the cells that keep their names), in x and in y."""
    lines = []
    for unit, prefix in UNITS:
        places = [location for name, (master, location) in design["components"].items()
                  if name.startswith(prefix) and location and not master.startswith("RM_")]
        if not places:
            lines.append(f"INFO  unit          {unit}: no placed cell")
            continue
        xs = sorted(x for x, _, _ in places)
        ys = sorted(y for _, y, _ in places)
        low, high = int(0.1 * (len(xs) - 1)), int(0.9 * (len(xs) - 1))
        lines.append(f"INFO  unit          {unit:18s} {len(xs):5d} cells  x {xs[low]:6.0f} to {xs[high]:6.0f}  "
                     f"y {ys[low]:6.0f} to {ys[high]:6.0f} um")
    return lines


# ---------------------------------------------------------------------------
# Main
# ---------------------------------------------------------------------------


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("chain_file")
    parser.add_argument("--settings", default="flow/settings.tcl")
    parser.add_argument("--output", help="also write the lines to this file")
    options = parser.parse_args()

    lines, failed = [], False
    try:
        settings = read_settings(options.settings)
        design = read_def(options.def_file)
    except (OSError, AttributeError, KeyError, ValueError) as error:
        lines.append(f"FAIL  inputs        cannot read: {error}")
        failed = True
    else:
        targets = [
            ("utilization", check_utilization),
            ("notch", check_notch),
            ("pin sides", check_pin_sides),
            ("macros", check_macros),
            ("layers", check_layers),
            ("scan chains", check_chains),
            ("pin registers", check_pin_registers),
        ]
        for name, check in targets:
            try:
                passed, detail = check(options, design, settings)
            except (OSError, KeyError, ValueError, IndexError, TypeError, StopIteration) as error:
                passed, detail = False, f"cannot check: {error!r}"
            failed |= not passed
            lines.append(f"{'PASS' if passed else 'FAIL'}  {name:12s}  {detail}")
        lines.extend(unit_regions(design))

    lines.append("TARGETS FAIL" if failed else "TARGETS PASS")
    print("\n".join(lines))
    if options.output:
        os.makedirs(os.path.dirname(options.output) or ".", exist_ok=True)
        with open(options.output, "w") as report:
            report.write("\n".join(lines) + "\n")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
