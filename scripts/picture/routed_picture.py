import sys

import klayout.db as db
import klayout.lay as lay

# usage: routed_picture.py GDS LYP PNG
gds_path, lyp_path, png_path = sys.argv[1:4]

# routing layers in solid colours, the outline in black; the M8 and M9 mesh
# would cover them
colours = {30: 0x6baed6, 40: 0xfd8d3c, 50: 0x31a354, 60: 0x9e9ac8, 70: 0xd62728, 235: 0x000000}

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("cell-box-text-font", "0")
view.set_config("cell-box-visible", "false")
view.load_layout(gds_path, True)
view.load_layer_props(lyp_path)
view.max_hier()

layer = view.begin_layers()
while not layer.at_end():
    props = layer.current()
    props.visible = props.source_layer in colours and props.source_datatype == 0
    if props.visible:
        props.fill_color = colours[props.source_layer]
        props.frame_color = colours[props.source_layer]
        props.dither_pattern = 0 if props.source_layer != 235 else 1
        props.transparent = True
    layer.next()

view.zoom_fit()
view.save_image(png_path, 1800, 1150)
