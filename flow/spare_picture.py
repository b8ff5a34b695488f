# ==========================================================================
# spare_picture.py : PNG of one spare group in the routed GDS
# ==========================================================================
# Usage: spare_picture.py GDS DEF GROUP PNG
# The spare cells of GROUP (instances spare_GROUP_*) are read from the DEF,
# framed in a marker layer added to the picture only, and shown with the
# cells, Metal1 and Metal2 in a window 12 um round the group. A group with
# no cell in the DEF stops the script.

import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

gds_path, def_path, group, png_path = sys.argv[1:5]

# Placed spare cells of the group from the DEF's COMPONENTS
pattern = re.compile(r"^\s*-\s+(spare_" + re.escape(group) + r"_\S+)\s+(\S+)\s+.*?\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
units = None
cells = []
with open(def_path) as handle:
    inside = False
    for line in handle:
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = int(line.split()[3])
        if line.startswith("COMPONENTS"):
            inside = True
            continue
        if line.startswith("END COMPONENTS"):
            break
        if inside:
            match = pattern.match(line)
            if match:
                cells.append(match.groups())
if units is None:
    sys.exit(f"spare_picture: no UNITS line in {def_path}")
if not cells:
    sys.exit(f"spare_picture: no cell of spare group {group} in {def_path}")

layout = db.Layout()
layout.read(gds_path)
top = layout.top_cell()
marker = layout.layer(db.LayerInfo(255, 0, "spare"))
boxes = []
for name, master, x, y, orient in cells:
    master_cell = layout.cell(master)
    if master_cell is None:
        sys.exit(f"spare_picture: cell {master} of {name} not in {gds_path}")
    size = master_cell.bbox()
    width = size.width() * layout.dbu
    height = size.height() * layout.dbu
    x0 = int(x) / units
    y0 = int(y) / units
    box = db.DBox(x0, y0, x0 + width, y0 + height)
    boxes.append(box)
    top.shapes(marker).insert(db.DPath([db.DPoint(box.left, box.bottom), db.DPoint(box.right, box.bottom),
                                        db.DPoint(box.right, box.top), db.DPoint(box.left, box.top),
                                        db.DPoint(box.left, box.bottom)], 0.15))
extent = boxes[0]
for box in boxes[1:]:
    extent = extent + box
window = extent.enlarged(12.0, 12.0)

view = lay.LayoutView()
view.show_layout(layout, True)
view.load_layer_props(os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2", "sg13g2.lyp"), True)
view.max_hier_levels = 3
view.set_config("text-visible", "false")
# Active, poly, Metal1, Metal2 and the marker
shown = {(1, 0), (5, 0), (8, 0), (10, 0), (255, 0)}
for layer in view.each_layer():
    layer.visible = (layer.source_layer, layer.source_datatype) in shown
properties = lay.LayerProperties()
properties.source = "255/0@1"
properties.frame_color = 0xffff00
properties.fill_color = 0xffff00
properties.dither_pattern = 1
properties.width = 3
view.insert_layer(view.end_layers(), properties)
view.zoom_box(window)
height = int(900 * window.height() / window.width())
view.save_image(png_path, 900, height)
print(f"spare_picture: {len(cells)} cells of group {group} at {extent}, {png_path}")
