# ===========================================================================
# gds.py -- GDS of the routed design with the kit's cells
# ===========================================================================

import re
import sys

import pya

# ---------------------------------------------------------------------------
# Inputs
# ---------------------------------------------------------------------------

# Given by klayout -rd: design, tech, layer_map, lefs, cells, out
lef_files = lefs.split()
cell_files = cells.split()

technology = pya.Technology()
technology.load(tech)
options = technology.load_layout_options
lefdef = options.lefdef_config
lefdef.lef_files = lef_files
lefdef.map_file = layer_map
lefdef.read_lef_with_def = False

# ---------------------------------------------------------------------------
# Design and cells
# ---------------------------------------------------------------------------

layout = pya.Layout()
layout.read(design, options)
top = layout.top_cell()

# The cells read from LEF hold only pins and obstructions. Each that the
# kit's GDS holds is cleared and then filled from it, so that no abstract
# shape reaches the stream. Vias stay as the DEF drew them.
kit_cells = set()
for cell_file in cell_files:
    library = pya.Layout()
    library.read(cell_file)
    kit_cells.update(cell.name for cell in library.each_cell())

for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and cell.name in kit_cells:
        cell.clear()

for cell_file in cell_files:
    layout.read(cell_file)

# The SRAM's bit-cell kit has a few cells that are empty by design.
placed = {layout.cell(index).name for index in top.each_child_cell()}
empty = [name for name in placed
         if layout.cell(name).is_empty() and not re.match(r"RM_IHPSG13_\dP_BITKIT_", name)]
missing = [name for name in placed if not name.startswith("VIA") and name not in kit_cells]
if empty or missing:
    print("cells without layout: " + " ".join(sorted(empty + missing)[:20]))
    sys.exit(1)

# ---------------------------------------------------------------------------
# Pins
# ---------------------------------------------------------------------------

# The decks read a port from its pin shape (datatype 2) and its name from a
# label on datatype 25, over metal on the drawing layer.
pin_datatype = 2
label_datatype = 25
drawing_datatype = 0

pins = 0
labels = 0
for info in list(layout.layer_infos()):
    if info.datatype != pin_datatype:
        continue
    pin_layer = layout.layer(info)
    drawing = layout.layer(pya.LayerInfo(info.layer, drawing_datatype))
    text_layer = layout.layer(pya.LayerInfo(info.layer, label_datatype))
    named = {shape.text_string for shape in top.shapes(text_layer).each() if shape.is_text()}
    for shape in top.shapes(pin_layer).each():
        if shape.is_text():
            continue
        top.shapes(drawing).insert(shape.polygon)
        pins += 1
        name = shape.property(1)
        if name is None:
            continue
        name = str(name)
        if name not in named:
            center = shape.bbox().center()
            top.shapes(text_layer).insert(pya.Text(name, pya.Trans(center)))
            named.add(name)
            labels += 1

print(f"pins {pins}, labels added {labels}")

# ---------------------------------------------------------------------------
# Write
# ---------------------------------------------------------------------------

# The stream carries fixed dates in place of the time of writing, so that a
# rebuild from the same sources gives the same file.
save_options = pya.SaveLayoutOptions()
save_options.format = "GDS2"
save_options.gds2_write_timestamps = False
layout.write(out, save_options)
print(f"wrote {out}")
