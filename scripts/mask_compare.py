#!/usr/bin/env python3
# ===========================================================================
# mask_compare.py -- layer-by-layer XOR of two GDS files
# ===========================================================================

import argparse
import os
import re
import sys
import time
import xml.etree.ElementTree as ElementTree
from collections import Counter

import klayout.db as db

# A metal-only change may rewrite the wires and vias of Metal1 to Metal5.
# Every other layer must match exactly: the base layers (wells, active,
# poly, implants, contacts, markers), TopVia1 and TopMetal1 of the power
# grid, and TopVia2 and TopMetal2, which belong to the chip.
WIRE_LAYERS = {"Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "Via1", "Via2", "Via3", "Via4"}
WIRE_PURPOSES = {"drawing", "filler"}


def read_layer_names(path):
    names = {}
    for properties in ElementTree.parse(path).getroot().iter("properties"):
        name, source = properties.findtext("name"), properties.findtext("source")
        match = re.match(r"^\s*(\d+)/(\d+)", source or "")
        if name and match:
            names[(int(match.group(1)), int(match.group(2)))] = name
    return names


def top_cell(layout, name, path):
    if name:
        cell = layout.cell(name)
        if cell is None:
            raise ValueError(f"{path} has no cell {name}")
        return cell
    # Unused library cells stand in the GDS as top cells of their own.
    tops = [cell for cell in layout.top_cells() if cell.child_cells() > 0]
    if len(tops) != 1:
        raise ValueError(f"{path}: {len(tops)} top cells with children, give --top")
    return tops[0]


def texts(layout, cell, layer, flat=True):
    found = Counter()
    if not flat:
        for shape in cell.shapes(layer).each(db.Shapes.STexts):
            found[(shape.text.string, shape.text.x, shape.text.y)] += 1
        return found
    shapes = cell.begin_shapes_rec(layer)
    shapes.shape_flags = db.Shapes.STexts
    while not shapes.at_end():
        text = shapes.shape().text.transformed(shapes.trans())
        found[(text.string, text.x, text.y)] += 1
        shapes.next()
    return found


class Hierarchy:
    """Cells under a top cell with the instances that each one holds."""

    def __init__(self, layout, top):
        self.layout = layout
        self.cells = {layout.cell(index).name: layout.cell(index) for index in [top.cell_index(), *top.called_cells()]}
        names = {cell.cell_index(): name for name, cell in self.cells.items()}
        self.instances = {}
        for name, cell in self.cells.items():
            keys = Counter()
            for instance in cell.each_inst():
                array = (str(instance.a), str(instance.b), instance.na, instance.nb) if instance.is_regular_array() else ()
                keys[(names[instance.cell_index], str(instance.cplx_trans), array)] += 1
            self.instances[name] = keys

    def differing(self, other):
        """Per cell, the children whose instances differ from the other file's."""
        children = {}
        for name in set(self.instances) & set(other.instances):
            mine, theirs = self.instances[name], other.instances[name]
            if mine != theirs:
                children[name] = {key[0] for key in (mine - theirs) + (theirs - mine)}
        return children

    def holds(self, name, layer):
        cell = self.cells.get(name)
        return cell is not None and not cell.bbox(layer).empty()


def same_cells(base, eco, moved, base_layer, eco_layer):
    """True when both files build the layer from the same cells, each with
    the same own shapes and labels, placed by the same instances. Instances
    of cells without shapes on the layer may differ."""
    for name in sorted(set(base.cells) | set(eco.cells)):
        base_cell, eco_cell = base.cells.get(name), eco.cells.get(name)
        if base_cell is None or eco_cell is None:
            if base.holds(name, base_layer) or eco.holds(name, eco_layer):
                return False
            continue
        own = db.Region(base_cell.shapes(base_layer)) ^ db.Region(eco_cell.shapes(eco_layer))
        if not own.is_empty():
            return False
        if texts(base.layout, base_cell, base_layer, False) != texts(eco.layout, eco_cell, eco_layer, False):
            return False
        if any(base.holds(child, base_layer) or eco.holds(child, eco_layer) for child in moved.get(name, ())):
            return False
    return True


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("base_gds")
    parser.add_argument("eco_gds")
    parser.add_argument("--layers", required=True, help="KLayout layer properties (.lyp) naming every GDS layer")
    parser.add_argument("--top", help="top cell, by default the only top cell that holds others")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--full", action="store_true", help="XOR every layer, also where the cells match")
    parser.add_argument("--report", help="file that receives a copy of the report")
    options = parser.parse_args()

    start = time.time()
    lines, frozen_changed, wire_changed = [], [], []

    def finish(verdict):
        lines.append(f"INFO  time        {time.time() - start:.0f} s with {options.threads} threads")
        lines.append(verdict)
        print("\n".join(lines[printed:]), flush=True)
        if options.report:
            os.makedirs(os.path.dirname(os.path.abspath(options.report)), exist_ok=True)
            with open(options.report, "w") as handle:
                handle.write("\n".join(lines) + "\n")
        return 0 if verdict.startswith("MASKS PASS") else 1

    printed = 0
    try:
        names = read_layer_names(options.layers)
        if not names:
            raise ValueError(f"{options.layers} names no GDS layer")
        base, eco = db.Layout(), db.Layout()
        base.read(options.base_gds)
        eco.read(options.eco_gds)
        base_top = top_cell(base, options.top, options.base_gds)
        eco_top = top_cell(eco, options.top or base_top.name, options.eco_gds)
    except (OSError, RuntimeError, ValueError, ElementTree.ParseError) as error:
        lines.append(f"FAIL  inputs      cannot read: {error}")
        return finish("MASKS FAIL")
    if abs(base.dbu - eco.dbu) > 1e-12:
        lines.append(f"FAIL  inputs      database units differ: {base.dbu} against {eco.dbu}")
        return finish("MASKS FAIL")
    unit = base.dbu * base.dbu

    lines.append(f"INFO  base        {options.base_gds}, top {base_top.name}")
    lines.append(f"INFO  eco         {options.eco_gds}, top {eco_top.name}")
    base_cells, eco_cells = Hierarchy(base, base_top), Hierarchy(eco, eco_top)
    moved = base_cells.differing(eco_cells)
    lines.append(f"INFO  read        {time.time() - start:.0f} s; {len(base_cells.cells)} and {len(eco_cells.cells)} "
                 f"cells; XOR of the flattened shapes in deep mode, both directions, areas in um2, except on "
                 f"layers built from the same cells and instances in both (by cells)")
    lines.append(f"INFO  {'layer':20s} {'gds':>7s} {'class':6s} {'by':5s} {'base only':>10s} {'area':>12s} "
                 f"{'eco only':>10s} {'area':>12s} {'labels':>9s} {'s':>4s}")
    print("\n".join(lines), flush=True)
    printed = len(lines)

    # A layer that both files build from identical cells and instances has
    # identical flattened shapes, so it is not flattened again. Every other
    # layer is compared in full.
    store = db.DeepShapeStore()
    store.threads = options.threads
    pairs = sorted({(info.layer, info.datatype) for layout in (base, eco) for info in
                    (layout.get_info(index) for index in layout.layer_indexes())})
    unnamed = [f"{layer}/{datatype}" for layer, datatype in pairs if (layer, datatype) not in names]
    for layer, datatype in pairs:
        began = time.time()
        name = names.get((layer, datatype), "unnamed")
        family, _, purpose = name.partition(".")
        # Pin shapes and labels are frozen on the metal layers too. They come
        # from cells, macros and block ports, none of which the change may
        # move or rename, so a difference there is a moved port or cell.
        kind = "wires" if family in WIRE_LAYERS and purpose in WIRE_PURPOSES else "frozen"
        base_index, eco_index = base.layer(layer, datatype), eco.layer(layer, datatype)
        if not options.full and same_cells(base_cells, eco_cells, moved, base_index, eco_index):
            method, counts, areas, label_changes = "cells", (0, 0), (0.0, 0.0), 0
        else:
            method = "xor"
            base_region = db.Region(base_top.begin_shapes_rec(base_index), store)
            eco_region = db.Region(eco_top.begin_shapes_rec(eco_index), store)
            base_only, eco_only = base_region - eco_region, eco_region - base_region
            counts, areas = (base_only.count(), eco_only.count()), (base_only.area() * unit, eco_only.area() * unit)
            base_texts, eco_texts = texts(base, base_top, base_index), texts(eco, eco_top, eco_index)
            label_changes = sum((base_texts - eco_texts).values()) + sum((eco_texts - base_texts).values())
        lines.append(f"INFO  {name:20s} {layer:3d}/{datatype:<3d} {kind:6s} {method:5s} {counts[0]:10d} "
                     f"{areas[0]:12.3f} {counts[1]:10d} {areas[1]:12.3f} {label_changes:9d} {time.time() - began:4.0f}")
        print(lines[-1], flush=True)
        printed = len(lines)
        if counts[0] or counts[1] or label_changes:
            (frozen_changed if kind == "frozen" else wire_changed).append(
                f"{name} ({layer}/{datatype}): {counts[0]} base-only and {counts[1]} ECO-only polygons, "
                f"{label_changes} labels differ")

    for change in wire_changed:
        lines.append(f"INFO  changed     {change}")
    for change in frozen_changed:
        lines.append(f"FAIL  frozen      {change}")
    if unnamed:
        lines.append(f"FAIL  layers      no name in {options.layers} for {', '.join(unnamed)}")
    if frozen_changed or unnamed:
        return finish(f"MASKS FAIL: {len(frozen_changed)} frozen layers differ"
                      + (f", {len(unnamed)} layers unnamed" if unnamed else ""))
    return finish(f"MASKS PASS: no frozen layer differs, {len(wire_changed)} wiring layers changed"
                  + (f" ({', '.join(change.split(' ')[0] for change in wire_changed)})" if wire_changed else ""))


if __name__ == "__main__":
    sys.exit(main())
