#!/usr/bin/env python3
"""Layout picture"""
import sys

import klayout.db as db
import klayout.lay as lay

gds_file, png_file = sys.argv[1], sys.argv[2]

# Take an optional window in um (x1,y1,x2,y2), which also shows M1
window = [float(value) for value in sys.argv[3].split(",")] if len(sys.argv) > 3 else None

# Show the signal metals and the macro outlines
# M8 and M9 carry only the supply mesh and would cover the rest. The GDS
# numbers are those of the ASAP7 layer map.
shown = {20: "M2", 30: "M3", 40: "M4", 50: "M5", 60: "M6", 70: "M7", 235: "boundary"}
if window:
    shown[19] = "M1"
print(f"picture: reading {gds_file}")
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.load_layout(gds_file, True)
view.max_hier()
layer = view.begin_layers()
while not layer.at_end():
    properties = layer.current().dup()
    properties.visible = properties.source_layer in shown
    view.set_layer_properties(layer, properties)
    layer.next()
if window:
    view.zoom_box(db.DBox(*window))
else:
    view.zoom_fit()
view.save_image(png_file, 1600, 1000)
print(f"picture: wrote {png_file}")
