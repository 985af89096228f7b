# ===========================================================================
# eco_picture.py -- used spares and changed nets over the layout
# ===========================================================================

import argparse
import re
import sys

import klayout.db as db
import klayout.lay as lay

COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s.*?\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
ROW = re.compile(r"^ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+(\S+)\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)")
GROUP = re.compile(r"^spare_(g\d+)_")
TOKEN = re.compile(r"[()]|[^\s()]+")
WIRING = {"ROUTED", "FIXED", "COVER", "NOSHIELD"}

METALS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1"]
COLOURS = {
    "die":       0x404040,
    "core":      0x9a9a9a,
    "macro":     0x808080,
    "group":     0xe6c87a,
    "used":      0xe01010,
    "text":      0xffffff,
    "Metal1":    0x1f5fd0,
    "Metal2":    0x10a040,
    "Metal3":    0x8040c0,
    "Metal4":    0xf08000,
    "Metal5":    0x00a0b0,
    "TopMetal1": 0x604020,
}


def read_names(paths):
    names = []
    for path in paths:
        for line in open(path):
            words = line.split("#", 1)[0].split()
            if words:
                names.append(words[0])
    return names


def read_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] in ("MACRO", "SITE"):
                name = words[1]
            elif name and len(words) >= 4 and words[0] == "SIZE":
                sizes[name] = (float(words[1]), float(words[3]))
    return sizes


# ---------------------------------------------------------------------------
# Wiring of one net
# ---------------------------------------------------------------------------

def wire_shapes(text):
    tokens = TOKEN.findall(text)
    header = tokens[:tokens.index("+")] if "+" in tokens else tokens
    pins = header.count("(")
    segments = []
    rectangles = []
    in_wiring = False
    layer = None
    previous = None
    index = 0
    while index < len(tokens):
        token = tokens[index]
        if token == "+":
            in_wiring = index + 1 < len(tokens) and tokens[index + 1] in WIRING
            index += 2
            if in_wiring:
                layer = tokens[index]
                previous = None
                index += 1
            continue
        if not in_wiring:
            index += 1
            continue
        if token == "NEW":
            layer = tokens[index + 1]
            previous = None
            index += 2
        elif token == "(":
            end = tokens.index(")", index)
            values = tokens[index + 1:end]
            x = previous[0] if values[0] == "*" else int(values[0])
            y = previous[1] if values[1] == "*" else int(values[1])
            if previous is not None and (x, y) != previous:
                segments.append((layer, previous, (x, y)))
            previous = (x, y)
            index = end + 1
        elif token == "RECT":
            end = tokens.index(")", index)
            left, bottom, right, top = (int(value) for value in tokens[index + 2:end])
            rectangles.append((layer, db.Box(previous[0] + left, previous[1] + bottom,
                                             previous[0] + right, previous[1] + top)))
            index = end + 1
        elif token == "VIRTUAL":
            end = tokens.index(")", index)
            values = tokens[index + 2:end]
            previous = (int(values[0]), int(values[1]))
            index = end + 1
        elif token in ("MASK", "STYLE", "TAPERRULE"):
            index += 2
        else:
            index += 1
    return pins, segments, rectangles


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("output")
    parser.add_argument("--nets", nargs="+", required=True)
    parser.add_argument("--used", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--size", type=int, default=900)
    options = parser.parse_args()

    net_names = set(read_names(options.nets))
    used_names = read_names([options.used])
    if not net_names or not used_names:
        sys.exit("eco_picture: empty net or used spare list")
    not_spares = [name for name in used_names if not GROUP.match(name)]
    if not_spares:
        sys.exit(f"eco_picture: used cells that are not spare instances: {' '.join(not_spares)}")
    used_set = set(used_names)
    sizes = read_sizes(options.lef)

    # -----------------------------------------------------------------------
    # DEF
    # -----------------------------------------------------------------------
    layout = db.Layout()
    top = layout.create_cell("eco")
    kinds = ["die", "core", "macro", "group", "used", "text"] + METALS
    layers = {kind: layout.layer(number, 0) for number, kind in enumerate(kinds, 1)}

    units = 1000
    die = None
    rows = db.Region()
    macros = []
    groups = {}
    used_boxes = {}
    net_text = {}
    section = None
    collecting = None
    with open(options.def_file) as stream:
        for line in stream:
            if section == "NETS":
                stripped = line.lstrip()
                if stripped.startswith("- "):
                    name = stripped.split(None, 2)[1]
                    collecting = name if name in net_names else None
                    if collecting:
                        net_text[name] = []
                if collecting:
                    net_text[collecting].append(line)
                    if line.rstrip().endswith(";"):
                        collecting = None
                if line.startswith("END NETS"):
                    break
            elif section == "COMPONENTS":
                if line.startswith("END COMPONENTS"):
                    section = None
                    continue
                match = COMPONENT.match(line)
                if not match:
                    continue
                name, master, x, y, orient = match.groups()
                is_macro = master.startswith("RM_IHPSG13")
                if not (is_macro or name.startswith("spare_g")):
                    continue
                if master not in sizes:
                    sys.exit(f"eco_picture: no LEF size for {master} ({name})")
                width, height = sizes[master]
                if orient in ("E", "W", "FE", "FW"):
                    width, height = height, width
                x = int(x)
                y = int(y)
                box = db.Box(x, y, x + round(width * units), y + round(height * units))
                if is_macro:
                    macros.append(box)
                    continue
                group = GROUP.match(name)
                if group:
                    groups[group.group(1)] = groups.get(group.group(1), db.Box()) + box
                if name in used_set:
                    used_boxes[name] = box
            elif line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                points = [db.Point(numbers[i], numbers[i + 1]) for i in range(0, len(numbers) - 1, 2)]
                die = db.Polygon(db.Box(points[0], points[1]) if len(points) == 2 else points)
            elif line.startswith("ROW "):
                match = ROW.match(line)
                if not match or match.group(1) not in sizes:
                    sys.exit(f"eco_picture: row without a known site or step: {line.strip()}")
                site, x, y, orient, across, up, step_x, step_y = match.groups()
                width, height = sizes[site]
                x = int(x)
                y = int(y)
                right = x + max(int(across) * int(step_x), round(width * units))
                top_edge = y + max(int(up) * int(step_y), round(height * units))
                rows.insert(db.Box(x, y, right, top_edge))
            elif line.startswith("COMPONENTS "):
                section = "COMPONENTS"
            elif line.startswith("NETS "):
                section = "NETS"

    # Every listed name must be in the DEF
    missing_cells = [name for name in used_names if name not in used_boxes]
    missing_nets = sorted(net_names - set(net_text))
    if missing_cells or missing_nets:
        if missing_cells:
            print(f"eco_picture: used cells not in {options.def_file}: {' '.join(missing_cells)}", file=sys.stderr)
        if missing_nets:
            print(f"eco_picture: changed nets not in {options.def_file}: {' '.join(missing_nets)}", file=sys.stderr)
        sys.exit(1)
    if die is None or rows.is_empty() or len(macros) != 6:
        sys.exit(f"eco_picture: {options.def_file}: die area, rows or SRAM macros missing "
                 f"({len(macros)} macros, 6 expected)")
    layout.dbu = 1 / units

    # -----------------------------------------------------------------------
    # Shapes
    # -----------------------------------------------------------------------
    core = rows.merged().hulls()
    top.shapes(layers["die"]).insert(die)
    top.shapes(layers["core"]).insert(core)
    for box in macros:
        top.shapes(layers["macro"]).insert(box)

    pixel = max(die.bbox().width(), die.bbox().height()) // options.size
    for box in groups.values():
        top.shapes(layers["group"]).insert(box.enlarged(pixel, pixel))

    # Used cells are drawn 15 um square, since one cell is under a pixel here.
    half = round(7.5 * units)
    used_groups = {}
    for name, box in used_boxes.items():
        centre = box.center()
        top.shapes(layers["used"]).insert(db.Box(centre.x - half, centre.y - half, centre.x + half, centre.y + half))
        used_groups.setdefault(GROUP.match(name).group(1), []).append(name)

    wire_width = max(pixel * 3 // 2, units)
    lengths = {}
    unrouted = []
    for name in sorted(net_text):
        pins, segments, rectangles = wire_shapes("".join(net_text[name]))
        if not segments and not rectangles:
            unrouted.append(f"{name} ({pins} pin{'s' if pins != 1 else ''})")
        for layer, start, end in segments:
            if layer not in layers:
                sys.exit(f"eco_picture: net {name} has wiring on {layer}")
            top.shapes(layers[layer]).insert(db.Path([db.Point(*start), db.Point(*end)], wire_width))
            lengths[layer] = lengths.get(layer, 0) + abs(end[0] - start[0]) + abs(end[1] - start[1])
        for layer, box in rectangles:
            top.shapes(layers[layer]).insert(box)

    def write(text, x, y):
        top.shapes(layers["text"]).insert(db.Text(text, db.Trans(x, y)))

    # Group labels
    for group in sorted(used_groups):
        box = groups[group]
        write(group, box.right + 12 * pixel, box.bottom)

    # Legend in the notch
    notch = max((db.Region(core.bbox()) - core).merged().each(), key=lambda polygon: polygon.area()).bbox()
    line_pitch = 22 * pixel
    swatch = 10 * pixel
    x = notch.left + 16 * pixel
    y = notch.top - 40 * pixel
    total = sum(lengths.values()) / units
    write(options.def_file, x, y)
    y -= line_pitch
    write(f"{len(used_boxes)} used spares in {len(used_groups)} groups", x, y)
    y -= line_pitch
    write(f"{len(net_text)} changed nets, {total:.0f} um of wire", x, y)
    entries = [("used", "used spare (15 um box)"), ("group", "spare group"), ("macro", "SRAM macro")]
    entries += [(layer, f"{layer} wire, {lengths[layer] / units:.0f} um") for layer in METALS if layer in lengths]
    y -= line_pitch // 2
    for kind, text in entries:
        y -= line_pitch
        top.shapes(layers[kind]).insert(db.Box(x, y, x + swatch, y + swatch))
        write(text, x + 2 * swatch, y)

    # -----------------------------------------------------------------------
    # Image
    # -----------------------------------------------------------------------
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "true")
    view.set_config("text-lazy-rendering", "false")
    # Texts take the text colour, and their layer is white to hide the origin
    # mark that the viewer draws beside each text.
    view.set_config("text-color", "#000000")
    view.show_layout(layout, False)
    view.max_hier()

    # The last layer of the list is drawn on top.
    view.clear_layers()
    for kind in ["die", "core", "macro", "group"] + METALS + ["used", "text"]:
        properties = lay.LayerPropertiesNode()
        properties.source = f"{layout.get_info(layers[kind]).layer}/0@1"
        properties.fill_color = COLOURS[kind]
        properties.frame_color = COLOURS[kind]
        properties.dither_pattern = 1 if kind in ("die", "core", "macro") else 0
        properties.width = 2 if kind in ("die", "core", "macro") else 1
        view.insert_layer(view.end_layers(), properties)
    view.zoom_box(die.bbox().enlarged(10 * pixel, 10 * pixel).to_dtype(layout.dbu))
    view.save_image(options.output, options.size, options.size)

    print(f"{options.output}: {len(used_boxes)} used spares in groups {' '.join(sorted(used_groups))}, "
          f"{len(net_text)} changed nets, {len(groups)} spare groups, {len(macros)} macros")
    print("wire by layer, um: " + ", ".join(f"{layer} {lengths[layer] / units:.1f}" for layer in METALS if layer in lengths))
    if unrouted:
        print(f"changed nets without wiring: {', '.join(unrouted)}")


if __name__ == "__main__":
    main()
