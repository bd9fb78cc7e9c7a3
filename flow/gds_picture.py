# ============================================================================
# gds_picture.py : small PNG of the routed layout, run by klayout -zz
# ============================================================================
#
#   klayout -zz -rd gds_file=final.gds -rd png_file=final_gds.png -r flow/gds_picture.py
#
# Shows Metal3 to TopMetal1 at a width of 1,000 pixels; the lower layers
# only fill the picture.

import pya

# IHP SG13G2 layer numbers (layer/datatype 0 = drawing) and colours
LAYERS = [
    ("Metal3", 30, 0x20a0d0),
    ("Metal4", 50, 0x40c040),
    ("Metal5", 67, 0xc040c0),
    ("TopMetal1", 126, 0xe0e0e0),
]

view = pya.LayoutView()
index = view.load_layout(gds_file, False)
view.max_hier()
view.clear_layers()

for name, number, colour in LAYERS:
    props = pya.LayerPropertiesNode()
    props.source = f"{number}/0@{index + 1}"
    props.name = name
    props.fill_color = colour
    props.frame_color = colour
    props.dither_pattern = 0
    props.transparent = True
    view.insert_layer(view.end_layers(), props)

view.set_config("background-color", "#000000")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.zoom_fit()

box = view.active_cellview().cell.dbbox()
width = 1000
height = int(width * box.height() / box.width())
view.save_image(png_file, width, height)
print(f"picture {png_file}: {width} x {height} pixels")
