#!/usr/bin/env python3
# ===========================================================================
# compare_views.py -- abstract and pin order against a released reference
# ===========================================================================

import argparse
import os
import re
import sys
from collections import Counter
from decimal import Decimal, InvalidOperation


class ParseError(Exception):
    pass


# ---------------------------------------------------------------------------
# LEF abstract
# ---------------------------------------------------------------------------

HEADER_STATEMENTS = {"VERSION", "BUSBITCHARS", "DIVIDERCHAR", "NAMESCASESENSITIVE",
                     "MANUFACTURINGGRID", "CLEARANCEMEASURE", "USEMINSPACING"}
HEADER_BLOCKS = {"UNITS", "PROPERTYDEFINITIONS"}
MACRO_STATEMENTS = {"CLASS", "FOREIGN", "ORIGIN", "SIZE", "SYMMETRY", "SITE", "PROPERTY",
                    "EEQ", "LEQ", "SOURCE", "FIXEDMASK"}
PIN_STATEMENTS = {"DIRECTION", "USE", "SHAPE", "TAPERRULE", "NETEXPR", "SUPPLYSENSITIVITY",
                  "GROUNDSENSITIVITY", "MUSTJOIN", "PROPERTY"}
PIN_COMPARED = ("DIRECTION", "USE", "SHAPE")


class Tokens:
    def __init__(self, path):
        self.path = path
        self.items = []
        with open(path) as lef:
            for number, line in enumerate(lef, 1):
                for word in line.split("#", 1)[0].split():
                    self.items.append((word, number))
        self.index = 0

    def next(self):
        if self.index >= len(self.items):
            raise ParseError(f"{self.path}: unexpected end of file")
        word, _ = self.items[self.index]
        self.index += 1
        return word

    def line(self):
        return self.items[max(self.index - 1, 0)][1] if self.items else 0

    def statement(self):
        words = []
        while True:
            word = self.next()
            if word == ";":
                return words
            words.append(word)

    def skip_block(self, name):
        while True:
            if self.next() == "END" and self.next() == name:
                return

    def fail(self, message):
        raise ParseError(f"{self.path}, line {self.line()}: {message}")


def number(tokens, word):
    try:
        return Decimal(word).normalize()
    except InvalidOperation:
        tokens.fail(f"'{word}' is not a number")


def read_shape(tokens, kind, layer):
    words = tokens.statement()
    if layer is None:
        tokens.fail(f"{kind} before any LAYER")
    mask = ()
    if words[:1] == ["MASK"]:
        mask = ("MASK", words[1])
        words = words[2:]
    if kind == "RECT":
        if len(words) != 4:
            tokens.fail(f"RECT with {len(words)} numbers")
        x0, y0, x1, y1 = (number(tokens, word) for word in words)
        return (layer, "RECT") + mask + (min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))
    if kind == "POLYGON":
        if len(words) < 6 or len(words) % 2:
            tokens.fail(f"POLYGON with {len(words)} numbers")
        return (layer, "POLYGON") + mask + tuple(number(tokens, word) for word in words)
    if len(words) != 3:
        tokens.fail(f"VIA with {len(words)} words")
    return (layer, "VIA") + mask + (number(tokens, words[0]), number(tokens, words[1]), words[2])


def read_geometry(tokens):
    shapes = []
    layer = None
    while True:
        word = tokens.next()
        if word == "END":
            return shapes
        if word == "LAYER":
            words = tokens.statement()
            if not words:
                tokens.fail("LAYER without a name")
            layer = words[0]
        elif word in ("RECT", "POLYGON", "VIA"):
            shapes.append(read_shape(tokens, word, layer))
        elif word in ("CLASS", "WIDTH"):
            tokens.statement()
        else:
            tokens.fail(f"unknown geometry statement {word}")


def read_pin(tokens, name):
    pin = {"ports": [], "line": tokens.line()}
    while True:
        word = tokens.next()
        if word == "END":
            end = tokens.next()
            if end != name:
                tokens.fail(f"END {end} inside PIN {name}")
            return pin
        if word == "PORT":
            pin["ports"].append(tuple(sorted(read_geometry(tokens), key=str)))
        elif word in PIN_STATEMENTS or word.startswith("ANTENNA"):
            words = tokens.statement()
            if word in PIN_COMPARED:
                pin[word] = " ".join(words)
        else:
            tokens.fail(f"unknown statement {word} in PIN {name}")


def read_lef(path):
    tokens = Tokens(path)
    macros = {}
    while tokens.index < len(tokens.items):
        word = tokens.next()
        if word in HEADER_STATEMENTS:
            tokens.statement()
        elif word in HEADER_BLOCKS:
            tokens.skip_block(word)
        elif word == "END":
            if tokens.next() != "LIBRARY":
                tokens.fail("END outside a MACRO")
            break
        elif word == "MACRO":
            name = tokens.next()
            macros[name] = read_macro(tokens, name)
        else:
            tokens.fail(f"unknown statement {word}")
    if len(macros) != 1:
        raise ParseError(f"{path}: {len(macros)} macros, one expected")
    name, macro = macros.popitem()
    macro["NAME"] = name
    return macro


def read_macro(tokens, name):
    macro = {"pins": {}, "obstructions": [], "ORIGIN": "0 0"}
    while True:
        word = tokens.next()
        if word == "END":
            end = tokens.next()
            if end != name:
                tokens.fail(f"END {end} inside MACRO {name}")
            break
        if word in MACRO_STATEMENTS:
            words = tokens.statement()
            if word in ("ORIGIN", "SIZE"):
                values = [number(tokens, value) for value in words if value != "BY"]
                if len(values) != 2:
                    tokens.fail(f"{word} {' '.join(words)}")
                macro[word] = " ".join(format(value, "f") for value in values)
            elif word != "PROPERTY":
                macro[word] = " ".join(words)
        elif word == "PIN":
            pin_name = tokens.next()
            if pin_name in macro["pins"]:
                tokens.fail(f"PIN {pin_name} given twice")
            macro["pins"][pin_name] = read_pin(tokens, pin_name)
        elif word == "OBS":
            macro["obstructions"].extend(read_geometry(tokens))
        else:
            tokens.fail(f"unknown statement {word} in MACRO {name}")
    if "SIZE" not in macro:
        tokens.fail(f"MACRO {name} has no SIZE")
    return macro


# ---------------------------------------------------------------------------
# Pin order table
# ---------------------------------------------------------------------------

ROW = re.compile(r"^(west|south|notch south|notch west|other)\s+(\d+)\s+(\S+)\s+(\S+)\s+(\S+)\s+(-?[\d.]+)\s+(-?[\d.]+)$")
COLUMNS = ["edge", "order", "pin", "dir", "layer", "x_um", "y_um"]


def read_pin_order(path):
    rows = {}
    die = None
    columns = None
    with open(path) as table:
        for number, line in enumerate(table, 1):
            line = line.rstrip("\n")
            if line.startswith("# generated by"):
                continue
            if line.startswith("# die"):
                die = " ".join(line.split())
                continue
            if columns is None:
                columns = line.split()
                if columns != COLUMNS:
                    raise ParseError(f"{path}, line {number}: column heading {columns}")
                continue
            match = ROW.match(line.strip())
            if not match:
                raise ParseError(f"{path}, line {number}: unread line '{line}'")
            edge, order, pin, direction, layer, x, y = match.groups()
            if pin in rows:
                raise ParseError(f"{path}, line {number}: pin {pin} listed twice")
            rows[pin] = (edge, int(order), direction, layer, Decimal(x), Decimal(y))
    if die is None or columns is None or not rows:
        raise ParseError(f"{path}: no die line, heading or pin rows")
    return die, rows


# ---------------------------------------------------------------------------
# Comparison
# ---------------------------------------------------------------------------

def notch_of(macro):
    width, height = (Decimal(value) for value in macro["SIZE"].split())
    origin_x, origin_y = (Decimal(value) for value in macro["ORIGIN"].split())
    return (width / 2 - origin_x, height / 2 - origin_y, width - origin_x, height - origin_y)


def shape_box(shape):
    if shape[1] == "RECT":
        return shape[-4:]
    if shape[1] == "POLYGON":
        values = [value for value in shape[2:] if isinstance(value, Decimal)]
        return (min(values[0::2]), min(values[1::2]), max(values[0::2]), max(values[1::2]))
    return None


def clip(shape, box):
    # Polygons and vias are kept whole when they touch the notch.
    bounds = shape_box(shape)
    if bounds is None:
        return None
    x0, y0, x1, y1 = max(bounds[0], box[0]), max(bounds[1], box[1]), min(bounds[2], box[2]), min(bounds[3], box[3])
    if x0 >= x1 or y0 >= y1:
        return None
    if shape[1] == "RECT":
        return (shape[0], "RECT", x0, y0, x1, y1)
    return shape


def on_inner_edge(shape, box, reach=Decimal(1)):
    bounds = shape_box(shape)
    if bounds is None:
        return False
    x0, y0, x1, y1 = bounds
    along_south = x1 > box[0] and abs(y1 - box[1]) <= reach
    along_west = y1 > box[1] and abs(x1 - box[0]) <= reach
    return along_south or along_west


def text(shape):
    return " ".join(format(value, "f") if isinstance(value, Decimal) else value for value in shape)


def compare_shapes(label, reference, new, differences):
    removed = Counter(reference) - Counter(new)
    added = Counter(new) - Counter(reference)
    for shape in sorted(removed, key=str):
        differences.append(f"{label}: {text(shape)} only in the reference")
    for shape in sorted(added, key=str):
        differences.append(f"{label}: {text(shape)} only in the new view")
    return not removed and not added


def compare_lef(reference, new, differences, counts):
    for key in ("NAME", "CLASS", "FOREIGN", "ORIGIN", "SIZE", "SYMMETRY"):
        if reference.get(key) != new.get(key):
            differences.append(f"macro {key}: {reference.get(key)} in the reference, {new.get(key)} in the new view")

    # Pins
    reference_pins, new_pins = reference["pins"], new["pins"]
    for name in sorted(set(reference_pins) - set(new_pins)):
        differences.append(f"pin {name}: removed")
    for name in sorted(set(new_pins) - set(reference_pins)):
        differences.append(f"pin {name}: added")
    for name in sorted(set(reference_pins) & set(new_pins)):
        old, now = reference_pins[name], new_pins[name]
        for key in PIN_COMPARED:
            if old.get(key) != now.get(key):
                differences.append(f"pin {name}: {key} {old.get(key)} in the reference, {now.get(key)} in the new view")
        old_shapes = [shape for port in old["ports"] for shape in port]
        new_shapes = [shape for port in now["ports"] for shape in port]
        same = compare_shapes(f"pin {name}", old_shapes, new_shapes, differences)
        if same and sorted(old["ports"]) != sorted(now["ports"]):
            differences.append(f"pin {name}: same shapes grouped into other ports")
        counts["pins"] += 1
        counts["shapes"] += len(old_shapes)
        if old.get("USE") in ("POWER", "GROUND"):
            counts["supply"] += 1
            counts["supply shapes"] += len(old_shapes)

    # Notch, and the pins along its inner edges
    reference_notch, new_notch = notch_of(reference), notch_of(new)
    reference_inside = [part for part in (clip(shape, reference_notch) for shape in reference["obstructions"]) if part]
    new_inside = [part for part in (clip(shape, new_notch) for shape in new["obstructions"]) if part]
    compare_shapes("obstruction over the notch", reference_inside, new_inside, differences)
    counts["notch obstructions"] = len(reference_inside)
    for label, macro, box in (("reference", reference, reference_notch), ("new view", new, new_notch)):
        for name, pin in macro["pins"].items():
            for shape in (shape for port in pin["ports"] for shape in port):
                inside = clip(shape, box)
                if inside:
                    differences.append(f"pin {name}: {text(shape)} lies over the notch in the {label}")
    reference_edge = {name for name, pin in reference_pins.items()
                      if any(on_inner_edge(shape, reference_notch) for port in pin["ports"] for shape in port)}
    new_edge = {name for name, pin in new_pins.items()
                if any(on_inner_edge(shape, new_notch) for port in pin["ports"] for shape in port)}
    for name in sorted(reference_edge - new_edge):
        differences.append(f"notch edge: pin {name} no longer on the notch's inner edges")
    for name in sorted(new_edge - reference_edge):
        differences.append(f"notch edge: pin {name} now on the notch's inner edges")
    counts["notch pins"] = len(reference_edge)
    counts["other obstructions"] = (len(reference["obstructions"]) - len(reference_inside),
                                    len(new["obstructions"]) - len(new_inside))


def compare_pin_order(reference, new, lef, differences, counts):
    reference_die, reference_rows = reference
    new_die, new_rows = new
    if reference_die != new_die:
        differences.append(f"pin order: '{reference_die}' in the reference, '{new_die}' in the new view")
    fields = ("edge", "order", "dir", "layer", "x_um", "y_um")
    for name in sorted(set(reference_rows) - set(new_rows)):
        differences.append(f"pin order {name}: removed")
    for name in sorted(set(new_rows) - set(reference_rows)):
        differences.append(f"pin order {name}: added")
    for name in sorted(set(reference_rows) & set(new_rows)):
        for field, old, now in zip(fields, reference_rows[name], new_rows[name]):
            if old != now:
                differences.append(f"pin order {name}: {field} {old} in the reference, {now} in the new view")
    counts["rows"] = len(reference_rows)

    # The new table must list exactly the new abstract's signal pins.
    signals = {name for name, pin in lef["pins"].items() if pin.get("USE") not in ("POWER", "GROUND")}
    for name in sorted(signals - set(new_rows)):
        differences.append(f"new views: signal pin {name} of the abstract is missing from the pin order")
    for name in sorted(set(new_rows) - signals):
        differences.append(f"new views: pin order lists {name}, which the abstract has no signal pin for")


def main():
    parser = argparse.ArgumentParser(description="Compare a hand-off abstract and pin order with a reference.")
    parser.add_argument("reference", help="folder of the reference views")
    parser.add_argument("views", help="folder of the new views")
    parser.add_argument("--design", default="monoceros_gc")
    options = parser.parse_args()

    paths = {}
    for side, folder in (("reference", options.reference), ("views", options.views)):
        paths[side] = (os.path.join(folder, f"{options.design}.lef"), os.path.join(folder, "pin_order.txt"))
    try:
        for path in paths["reference"] + paths["views"]:
            if not os.path.isfile(path):
                raise ParseError(f"{path}: no such file")
        reference_lef = read_lef(paths["reference"][0])
        new_lef = read_lef(paths["views"][0])
        reference_order = read_pin_order(paths["reference"][1])
        new_order = read_pin_order(paths["views"][1])
    except (ParseError, OSError, UnicodeDecodeError) as error:
        print(f"VIEWS ERROR: {error}")
        return 2

    differences = []
    counts = Counter()
    compare_lef(reference_lef, new_lef, differences, counts)
    compare_pin_order(reference_order, new_order, new_lef, differences, counts)

    for line in differences:
        print(f"DIFF  {line}")
    kept, now = counts["other obstructions"]
    print(f"not compared: obstructions inside the L outside the notch ({kept} rectangles in the reference, "
          f"{now} in the new view) and the pins' antenna figures")
    summary = (f"{counts['pins']} pins ({counts['supply']} supply) with {counts['shapes']} shapes "
               f"({counts['supply shapes']} supply), {counts['notch pins']} pins on the notch's inner edges, "
               f"{counts['notch obstructions']} obstructions over the notch, {counts['rows']} pin-order rows "
               f"compared with {options.reference}")
    if differences:
        plural = "" if len(differences) == 1 else "s"
        print(f"VIEWS FAIL: {len(differences)} difference{plural} in {summary}")
        return 1
    print(f"VIEWS PASS: {summary}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
