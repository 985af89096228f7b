#!/usr/bin/env python3
# ===========================================================================
# congestion_map.py -- gcell congestion map of the global route
# ===========================================================================

import argparse
import subprocess
import sys

import numpy


def colour(ratio):
    """Blocked grey, free green through yellow to red at full capacity."""
    if ratio < 0:
        return (90, 90, 90)
    share = min(ratio, 1.0)
    if share < 0.5:
        return (int(510 * share), 170, 40)
    return (255, int(170 * (2.0 - 2.0 * share)), 40)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("csv_file")
    parser.add_argument("png_file")
    parser.add_argument("--size", type=int, default=800)
    options = parser.parse_args()

    rows = numpy.loadtxt(options.csv_file, delimiter=",", skiprows=1, ndmin=2)
    if rows.size == 0:
        print("CONGESTION MAP FAIL: no gcells in", options.csv_file)
        return 1
    xs = numpy.unique(rows[:, 0])
    ys = numpy.unique(rows[:, 1])
    image = numpy.zeros((len(ys), len(xs), 3), dtype=numpy.uint8)
    column = {value: index for index, value in enumerate(xs)}
    line = {value: len(ys) - 1 - index for index, value in enumerate(ys)}
    for x, y, ratio in rows:
        image[line[y], column[x]] = colour(ratio)

    ppm = options.png_file + ".ppm"
    with open(ppm, "wb") as output:
        output.write(b"P6 %d %d 255\n" % (len(xs), len(ys)))
        output.write(image.tobytes())
    subprocess.run(["convert", ppm, "-filter", "point", "-resize", f"{options.size}x{options.size}",
                    options.png_file], check=True)
    full = numpy.count_nonzero(rows[:, 2] >= 1.0)
    print(f"CONGESTION MAP: {len(rows)} gcells, {full} at or over capacity, written to {options.png_file}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
