# ==========================================================================
# layout_picture.py : PNG of the routed GDS
# ==========================================================================

import os
import sys

import klayout.db as db
import klayout.lay as lay

gds_path = sys.argv[1]
png_path = sys.argv[2]
width = int(sys.argv[3]) if len(sys.argv) > 3 else 900
window = [float(value) for value in sys.argv[4:8]] if len(sys.argv) > 4 else None

layer_properties = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2", "sg13g2.lyp")

view = lay.LayoutView()
view.load_layout(gds_path, True)
view.load_layer_props(layer_properties)
view.max_hier_levels = 5 if window else 1
if window:
    view.zoom_box(db.DBox(*window))
else:
    view.zoom_fit()

# The top metals carry only the grid and would hide the routing, so they
# are left out. A window shows only the Via4 and TopVia1 cuts, which mark
# the rails' stacks and the SRAM grid's vias.
view.set_config("text-visible", "false")
for layer in view.each_layer():
    if window:
        layer.visible = layer.source_layer in (66, 125) and layer.source_datatype == 0
    elif layer.source_layer in (126, 134):
        layer.visible = False

box = view.box()
height = int(width * box.height() / box.width())
view.save_image(png_path, width, height)
