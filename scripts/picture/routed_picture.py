import sys

import klayout.db as db
import klayout.lay as lay

# usage: routed_picture.py GDS LYP PNG
gds_path, lyp_path, png_path = sys.argv[1:4]

# M2 to M7 and the outline; the M8 and M9 mesh would cover them
shown = {20, 30, 40, 50, 60, 70, 235}

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.load_layout(gds_path, True)
view.load_layer_props(lyp_path)
view.max_hier()

layer = view.begin_layers()
while not layer.at_end():
    props = layer.current()
    props.visible = props.source_layer in shown and props.source_datatype == 0
    layer.next()

view.zoom_fit()
view.save_image(png_path, 1800, 1150)
