#!/usr/bin/env python3
# ===========================================================================
# compare_timing_models.py -- boundary arcs of two sets of timing models
# ===========================================================================

import argparse
import bisect
import re
import statistics
import sys
from pathlib import Path


class ParseError(Exception):
    pass


# ---------------------------------------------------------------------------
# Liberty reader
# ---------------------------------------------------------------------------

TOKEN = re.compile(r'\s*(?:("(?:[^"\\]|\\.)*")|([{}();:,])|([^\s{}();:,"]+))')


def tokens(path):
    text = Path(path).read_text()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S).replace("\\\n", " ")
    position = 0
    while True:
        match = TOKEN.match(text, position)
        if not match or match.end() == position:
            if text[position:].strip():
                raise ParseError(f"{path}: cannot read from {text[position:position + 40]!r}")
            return
        position = match.end()
        quoted, symbol, word = match.groups()
        yield quoted[1:-1] if quoted is not None else symbol or word


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.groups = []

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


def parse(path):
    stream = list(tokens(path)) + ["}", None]
    index = 0

    def body(group):
        nonlocal index
        while True:
            word = stream[index]
            if word == "}":
                index += 1
                return
            if word is None:
                raise ParseError(f"{path}: group {group.kind} is not closed")
            index += 1
            if stream[index] == ":":
                group.attributes[word] = stream[index + 1]
                index += 2
                if stream[index] == ";":
                    index += 1
                continue
            if stream[index] != "(":
                raise ParseError(f"{path}: unexpected {stream[index]!r} after {word}")
            index += 1
            args = []
            while stream[index] != ")":
                if stream[index] is None:
                    raise ParseError(f"{path}: {word}( is not closed")
                if stream[index] != ",":
                    args.append(stream[index])
                index += 1
            index += 1
            if stream[index] == "{":
                index += 1
                child = Group(word, args)
                body(child)
                group.groups.append(child)
            else:
                group.attributes.setdefault(word, args)
                if stream[index] == ";":
                    index += 1

    top = Group("file", [])
    body(top)
    if stream[index] is not None or len(top.children("library")) != 1:
        raise ParseError(f"{path}: not one library group")
    return top.children("library")[0]


def numbers(args):
    return [float(value) for arg in args for value in arg.split(",") if value.strip()]


# ---------------------------------------------------------------------------
# Arcs and tables
# ---------------------------------------------------------------------------

TABLES = ("cell_rise", "cell_fall", "rise_constraint", "fall_constraint")
KINDS = {
    ("setup_rising", False): "setup",
    ("hold_rising", False): "hold",
    ("recovery_rising", False): "recovery",
    ("removal_rising", False): "removal",
    ("rising_edge", False): "clock-to-output, late",
    ("rising_edge", True): "clock-to-output, early",
}


class Table:
    def __init__(self, group, templates):
        variables, indices = templates.get(group.args[0], ((), ()))
        self.variables = list(variables)
        self.indices = [numbers(group.attributes[name]) for name in ("index_1", "index_2")
                        if name in group.attributes] or list(indices)
        values = numbers(group.attributes["values"])
        if len(self.indices) == 2:
            width = len(self.indices[1])
            self.values = [values[row * width:(row + 1) * width] for row in range(len(self.indices[0]))]
        else:
            self.values = values
        if not self.indices and len(values) == 1:
            self.variables = []

    def at(self, point):
        """Value at a point given by variable name, interpolated linearly."""
        if not self.indices:
            return self.values[0]
        coordinates = [point[name] for name in self.variables]
        if len(self.indices) == 1:
            return interpolate(self.indices[0], self.values, coordinates[0])
        column = [interpolate(self.indices[1], row, coordinates[1]) for row in self.values]
        return interpolate(self.indices[0], column, coordinates[0])

    def grid(self):
        if len(self.indices) == 2:
            return [(x, y) for x in self.indices[0] for y in self.indices[1]]
        return [(x,) for x in (self.indices[0] if self.indices else [0.0])]


def interpolate(index, values, x):
    if len(index) == 1:
        return values[0]
    right = min(max(bisect.bisect_left(index, x), 1), len(index) - 1)
    x0, x1 = index[right - 1], index[right]
    return values[right - 1] + (values[right] - values[right - 1]) * (x - x0) / (x1 - x0)


def arcs(path):
    library = parse(path)
    templates = {}
    for template in library.children("lu_table_template"):
        variables = [template.attributes[name] for name in ("variable_1", "variable_2")
                     if name in template.attributes]
        indices = [numbers(template.attributes[name]) for name in ("index_1", "index_2")
                   if name in template.attributes]
        templates[template.args[0]] = (variables, indices)
    found = {}
    cells = library.children("cell")
    if len(cells) != 1:
        raise ParseError(f"{path}: {len(cells)} cells, expected one")
    pins = list(cells[0].children("pin"))
    for bus in cells[0].children("bus"):
        pins += bus.children("pin")
    for pin in pins:
        for timing in pin.children("timing"):
            kind = KINDS.get((timing.attributes.get("timing_type"), "sdf_cond" in timing.attributes))
            if kind is None:
                continue
            related = timing.attributes.get("related_pin", "")
            for table in timing.groups:
                if table.kind in TABLES:
                    key = (kind, pin.args[0], related, table.kind)
                    if key in found:
                        raise ParseError(f"{path}: {key} appears twice")
                    found[key] = Table(table, templates)
    if not found:
        raise ParseError(f"{path}: no setup, hold or clock-to-output arc")
    return found


# ---------------------------------------------------------------------------
# Comparison
# ---------------------------------------------------------------------------

def point_of(table, slew, load):
    names = {"input_net_transition": slew, "related_pin_transition": slew,
             "constrained_pin_transition": slew, "total_output_net_capacitance": load}
    unknown = [name for name in table.variables if name not in names]
    if unknown:
        raise ParseError(f"table variable {unknown[0]} is not known")
    return names


def compare(reference_path, changed_path, slew, load):
    reference = arcs(reference_path)
    changed = arcs(changed_path)
    missing = sorted(set(reference) ^ set(changed))
    by_arc = {}
    for key in sorted(set(reference) & set(changed)):
        before, after = reference[key], changed[key]
        point = point_of(before, slew, load)
        change = after.at(point) - before.at(point)
        widest = 0.0
        for coordinates in before.grid():
            at = dict(zip(before.variables, coordinates))
            widest = max(widest, abs(after.at(at) - before.at(at)))
        by_arc.setdefault(key[:3], []).append((key[3], change, widest))

    # An arc's change is that of its rise or fall table, whichever moved more.
    rows = []
    for arc, tables in by_arc.items():
        table, change, _ = max(tables, key=lambda entry: abs(entry[1]))
        rows.append((arc + (table,), change, max(entry[2] for entry in tables)))
    return rows, missing


def main():
    parser = argparse.ArgumentParser(description="Arc changes between two folders of timing models")
    parser.add_argument("reference", help="folder of the models taken as the base")
    parser.add_argument("changed", help="folder of the models compared with them")
    parser.add_argument("--design", default="monoceros_gc")
    parser.add_argument("--slew", type=float, default=0.1, help="input and clock transition in ns")
    parser.add_argument("--load", type=float, default=0.01, help="output load in pF")
    parser.add_argument("--arcs", action="store_true", help="list every arc")
    options = parser.parse_args()

    names = sorted(path.name for path in Path(options.reference).glob(f"{options.design}_*.lib"))
    if not names:
        sys.exit(f"COMPARE FAIL: no timing model in {options.reference}")
    print(f"changes of {options.changed} against {options.reference}, in ps, at {options.slew} ns "
          f"transition and {options.load * 1000:g} fF load; widest is the largest change over a table's points")
    print(f"{'model':<30} {'arc':<23} {'arcs':>5} {'median':>8} {'largest':>8} {'widest':>8}  largest at")
    failed = False
    for name in names:
        if not (Path(options.changed) / name).exists():
            print(f"{name:<30} missing in {options.changed}")
            failed = True
            continue
        try:
            rows, missing = compare(Path(options.reference) / name, Path(options.changed) / name,
                                    options.slew, options.load)
        except (ParseError, KeyError, ValueError, IndexError) as error:
            print(f"{name:<30} cannot be read: {error}")
            failed = True
            continue
        for kind in dict.fromkeys(KINDS.values()):
            group = [row for row in rows if row[0][0] == kind]
            if not group:
                continue
            changes = [change * 1000 for _, change, _ in group]
            largest = max(group, key=lambda row: abs(row[1]))
            widest = max(row[2] for row in group) * 1000
            (_, pin, related, table), change, _ = largest
            print(f"{name:<30} {kind:<23} {len(group):>5} {statistics.median(changes):>8.1f} "
                  f"{change * 1000:>8.1f} {widest:>8.1f}  {pin} {table} ({related})")
        if missing:
            print(f"{name:<30} {len(missing)} tables in one model only, first {missing[0]}")
            failed = True
        if options.arcs:
            for (kind, pin, related, table), change, widest in rows:
                print(f"    {kind:<23} {pin:<24} {related:<8} {table:<16} {change * 1000:8.1f} {widest * 1000:8.1f}")
    if failed:
        print("COMPARE FAIL: the two sets of models do not match arc for arc")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
