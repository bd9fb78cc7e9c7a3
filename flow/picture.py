# ============================================================================
# picture.py : small PNG of a placed DEF, run by klayout -zz
# ============================================================================

import os

import pya

platform = os.path.expandvars("$FLOW_HOME/platforms/ihp-sg13g2/lef")

options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = [
    f"{platform}/sg13g2_tech.lef",
    f"{platform}/sg13g2_stdcell.lef",
    f"{platform}/RM_IHPSG13_1P_512x64_c2_bm_bist.lef",
    f"{platform}/RM_IHPSG13_1P_64x64_c2_bm_bist.lef",
]
config.produce_routing = False
config.produce_special_routing = False
config.produce_cell_outlines = True
config.macro_resolution_mode = 1

placed = pya.Layout()
placed.read(def_file, options)
top = placed.top_cell()

# ----------------------------------------------------------------------------
# Redraw as boxes
# ----------------------------------------------------------------------------

# The cells' own metal would hide the floorplan, so every instance is drawn
# as its bounding box, with pins and blockages on layers of their own.
picture = pya.Layout()
picture.dbu = placed.dbu
canvas = picture.create_cell("picture")
names = ("die", "cells", "macros", "blockages", "pins")
layers = {name: picture.layer(number, 0) for number, name in enumerate(names)}

canvas.shapes(layers["die"]).insert(top.bbox())
for instance in top.each_inst():
    name = instance.cell.name
    if name.startswith("RM_"):
        canvas.shapes(layers["macros"]).insert(instance.bbox())
    elif name.startswith("sg13g2_"):
        canvas.shapes(layers["cells"]).insert(instance.bbox())
for index in placed.layer_indexes():
    info = placed.get_info(index)
    if info.name == "PLACEMENT_BLK":
        canvas.shapes(layers["blockages"]).insert(top.shapes(index))
    elif info.name.endswith(".PIN") and not info.name.startswith("TopMetal"):
        for shape in top.shapes(index).each():
            canvas.shapes(layers["pins"]).insert(shape.bbox().enlarged(3000, 3000))

# ----------------------------------------------------------------------------
# Render
# ----------------------------------------------------------------------------

colours = {"die": 0x404040, "cells": 0x9aa6d6, "macros": 0xc05050, "blockages": 0xe0b040, "pins": 0x202020}

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("cell-box-visible", "false")
view.show_layout(picture, True)
entry = view.begin_layers()
while not entry.at_end():
    properties = entry.current().dup()
    name = names[properties.source_layer]
    properties.fill_color = colours[name]
    properties.frame_color = colours[name]
    properties.dither_pattern = 1 if name == "die" else 0
    view.set_layer_properties(entry, properties)
    entry.next()
view.max_hier()
view.zoom_fit()
view.save_image(png_file, 960, 620)
