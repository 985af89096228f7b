# ===========================================================================
# spare_picture.py -- spare groups over the placed layout
# ===========================================================================

import argparse
import re
import sys

import klayout.db as db
import klayout.lay as lay

COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s.*?\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")


def read_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                name = words[1]
            elif name and len(words) >= 4 and words[0] == "SIZE":
                sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("output")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--size", type=int, default=800)
    options = parser.parse_args()

    sizes = read_sizes(options.lef)
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("placed")
    layers = {kind: layout.layer(number, 0) for number, kind in
              enumerate(["outline", "macro", "cell", "spare", "revision"], 1)}

    units = 1000
    counts = {"cell": 0, "spare": 0, "revision": 0, "macro": 0}
    in_components = False
    for line in open(options.def_file):
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = int(line.split()[3])
        elif line.startswith("DIEAREA"):
            numbers = [int(value) for value in re.findall(r"-?\d+", line)]
            points = [db.Point(numbers[i] * 1000 // units, numbers[i + 1] * 1000 // units)
                      for i in range(0, len(numbers) - 1, 2)]
            box = db.Box(points[0], points[-1]) if len(points) == 2 else db.Polygon(points).bbox()
            top.shapes(layers["outline"]).insert(db.Path([box.p1, db.Point(box.left, box.top), box.p2,
                                                          db.Point(box.right, box.bottom), box.p1], 4000))
        elif line.startswith("COMPONENTS"):
            in_components = True
        elif line.startswith("END COMPONENTS"):
            break
        elif in_components:
            match = COMPONENT.match(line)
            if not match:
                continue
            name, master, x, y, orient = match.groups()
            if master not in sizes or re.search(r"fill|decap", master):
                continue
            width, height = sizes[master]
            if orient in ("E", "W", "FE", "FW"):
                width, height = height, width
            x = int(x) * 1000 // units
            y = int(y) * 1000 // units
            box = db.Box(x, y, x + round(width * 1000), y + round(height * 1000))
            if master.startswith("RM_IHPSG13"):
                kind = "macro"
            elif name.startswith("spare_g"):
                kind = "spare"
            elif ".u_revision." in name.replace("\\", ""):
                kind = "revision"
            else:
                kind = "cell"
            top.shapes(layers[kind]).insert(box)
            counts[kind] += 1

    if not counts["spare"]:
        sys.exit(f"{options.def_file}: no spare cells")

    # Spare groups and the revision cells are drawn as grown outlines, since a
    # group is a few pixels wide at this size.
    grow = 6000
    for kind in ("spare", "revision"):
        region = db.Region(top.shapes(layers[kind])).sized(grow).merged()
        top.shapes(layers[kind]).clear()
        top.shapes(layers[kind]).insert(region)

    view = lay.LayoutView()
    view.set_config("background-color", "#000000")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    view.show_layout(layout, False)
    view.max_hier()
    colours = {"outline": 0x808080, "macro": 0x9acd32, "cell": 0x6e6e6e, "spare": 0xffd700, "revision": 0xff3030}
    # The first layer of the list is drawn on top.
    for kind in ("revision", "spare", "cell", "macro", "outline"):
        properties = lay.LayerPropertiesNode()
        properties.source = f"{layout.get_info(layers[kind]).layer}/0@1"
        properties.fill_color = colours[kind]
        properties.frame_color = colours[kind]
        properties.dither_pattern = 0
        properties.width = 1
        view.insert_layer(view.end_layers(), properties)
    view.zoom_fit()
    view.save_image(options.output, options.size, options.size)
    print(f"{options.output}: {counts['cell']} cells, {counts['spare']} spare cells, "
          f"{counts['revision']} revision cells, {counts['macro']} macros")


if __name__ == "__main__":
    main()
