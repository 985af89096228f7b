#!/usr/bin/env python3
# ===========================================================================
# utilization.py -- placed utilization over the L-shaped core
# ===========================================================================

import argparse
import os
import re
import sys
from collections import defaultdict

PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "ihp-sg13g2")
SRAM = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref", "sg13g2_sram")
LEF_FILES = [
    os.path.join(PLATFORM, "lef", "sg13g2_stdcell.lef"),
    os.path.join(SRAM, "lef", "RM_IHPSG13_1P_1024x64_c2_bm_bist.lef"),
]
PHYSICAL_ONLY = re.compile(r"fill|decap")


def read_sizes(paths):
    sizes, kinds = {}, {}
    for path in paths:
        macro = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                elif macro and words[0] == "CLASS":
                    kinds[macro] = words[1]
                elif macro and words[0] == "SIZE":
                    sizes[macro] = (float(words[1]), float(words[3]))
                elif macro and words[0] == "END" and words[1:] == [macro]:
                    macro = None
    return sizes, kinds


def read_def(path):
    text = open(path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    rows = []
    for match in re.finditer(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        x, y, count, _, step, _ = map(int, match.groups())
        rows.append((x / units, y / units, (x + count * step) / units))
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S).group(1)
    components = re.findall(r"^\s*-\s+(\S+)\s+(\S+)(.*?);", section, re.M | re.S)
    unplaced = [name for name, _, rest in components if not re.search(r"\+ (PLACED|FIXED|FIRM|COVER)", rest)]
    return rows, [(name, master) for name, master, _ in components], unplaced


TARGET = 46.0
TOLERANCE = 1.0


def measure(def_file, lef_files=None, row_height=3.78):
    sizes, kinds = read_sizes(lef_files or LEF_FILES)
    rows, components, unplaced = read_def(def_file)

    # The L is measured from the rows: at each row height it spans from the
    # first row start to the last row end, which also covers the macros.
    spans = defaultdict(lambda: [float("inf"), float("-inf")])
    for x_low, y, x_high in rows:
        spans[round(y, 3)][0] = min(spans[round(y, 3)][0], x_low)
        spans[round(y, 3)][1] = max(spans[round(y, 3)][1], x_high)
    core_area = sum((high - low) * row_height for low, high in spans.values())

    cell_area = macro_area = 0.0
    cells = macros = 0
    missing = set()
    for name, master in components:
        if master not in sizes:
            missing.add(master)
            continue
        width, height = sizes[master]
        if kinds.get(master) == "BLOCK":
            macro_area += width * height
            macros += 1
        elif not PHYSICAL_ONLY.search(master):
            cell_area += width * height
            cells += 1

    utilization = 100.0 * (cell_area + macro_area) / core_area if core_area > 0 else 0.0
    return {
        "core_area": core_area, "cells": cells, "cell_area": cell_area, "macros": macros,
        "macro_area": macro_area, "utilization": utilization,
        "missing": sorted(missing), "unplaced": unplaced,
    }


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--target", type=float, default=TARGET, help="utilization in percent")
    parser.add_argument("--tolerance", type=float, default=TOLERANCE, help="allowed distance from the target in points")
    parser.add_argument("--lef", action="append", default=None)
    parser.add_argument("--row-height", type=float, default=3.78)
    options = parser.parse_args()

    result = measure(options.def_file, options.lef, options.row_height)
    core_area = result["core_area"]
    utilization = result["utilization"]
    missing = result["missing"]
    unplaced = result["unplaced"]

    if missing:
        print(f"FAIL: no LEF size for {', '.join(missing)}")
        return 1
    if unplaced:
        print(f"FAIL: {len(unplaced)} components are not placed, such as {unplaced[0]}")
        return 1
    if core_area <= 0:
        print("FAIL: the DEF has no rows")
        return 1

    print(f"core area (L)      {core_area / 1e6:10.4f} mm2")
    print(f"cells              {result['cells']:10d}  {result['cell_area'] / 1e6:8.4f} mm2")
    print(f"macros             {result['macros']:10d}  {result['macro_area'] / 1e6:8.4f} mm2")
    print(f"utilization        {utilization:10.2f} %  (target {options.target:g} +- {options.tolerance:g})")
    if abs(utilization - options.target) > options.tolerance:
        print(f"FAIL: utilization {utilization:.2f}% is {utilization - options.target:+.2f} points off the target")
        return 1
    print("PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
