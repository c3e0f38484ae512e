#!/usr/bin/env python3
"""Placement picture"""
import glob
import os
import sys

import klayout.db as db
import klayout.lay as lay

def_file, png_file = sys.argv[1], sys.argv[2]
platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")

# Read the DEF with the kit's LEF files
print(f"picture: reading {def_file}")
options = db.LoadLayoutOptions()
config = options.lefdef_config
config.macro_resolution_mode = 1
config.produce_cell_outlines = True
config.lef_files = [os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")] + [
    os.path.join(platform, "lef", name)
    for name in ("asap7sc7p5t_28_L_1x_220121a.lef", "asap7sc7p5t_28_R_1x_220121a.lef",
                 "asap7sc7p5t_28_SL_1x_220121a.lef", "fakeram_256x64.lef", "fakeram7_128x64.lef")
]
config.read_lef_with_def = False

# Draw the outlines of cells and macros
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.load_layout(def_file, options, True)
view.max_hier()

# Hide the grid and label layers, which would cover the cells
shown = ("OUTLINE", "PLACEMENT_BLK", "M4.PIN", "M5.PIN")
layer = view.begin_layers()
while not layer.at_end():
    properties = layer.current().dup()
    properties.visible = properties.source.split(" ")[0] in shown
    view.set_layer_properties(layer, properties)
    layer.next()
view.zoom_fit()
view.save_image(png_file, 1600, 1000)
print(f"picture: wrote {png_file}")
