import re
import sys

import klayout.db as db
import klayout.lay as lay

# usage: layout_picture.py BOXES PNG [USED]
# BOXES comes from dump_boxes.tcl: the die, then one line per instance.
# USED, the spares_used.tsv of a metal revision (instance, gate, master),
# marks each spare cell that the revision uses with an orange ring of 6 um.
boxes_path, png_path = sys.argv[1], sys.argv[2]
used = set()
if len(sys.argv) > 3:
    used = {line.split("\t")[0] for line in open(sys.argv[3]) if line.strip()}
    if not used:
        raise SystemExit(f"no used spare cells in {sys.argv[3]}")

groups = [
    ("capture memories", r"u_capture_(pd|lb)\.u_ram$", "#4a4a4a"),
    ("table memories", r"u_table\[\d+\]\.u_memory\.u_ram$", "#7a4a00"),
    ("spare cells", r"^spare_", "#000000"),
    ("oscillators", r"u_datapath\.u_nco", "#1f77b4"),
    ("rotators and sum", r"u_datapath\.(u_rotator|u_sum|carrier)", "#17becf"),
    ("interpolator", r"u_datapath\.u_delay", "#2ca02c"),
    ("table address", r"u_datapath\.(u_address|u_table)", "#bcbd22"),
    ("predistorter", r"u_datapath\.u_predistorter", "#d62728"),
    ("through-bus", r"u_through_bus", "#9467bd"),
    ("capture and search", r"u_(capture_control|correlator|capture_readout)", "#8c564b"),
    ("ring and events", r"u_(ring|event)", "#e377c2"),
    ("other", r".", "#c7c7c7"),
]

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("amboseli_dpd")
layers = [layout.layer(index + 1, 0) for index in range(len(groups) + 2)]
outline_layer = layers[-2]
used_layer = layers[-1]
marked = set()

for line in open(boxes_path):
    fields = line.split()
    if fields[0] == "die":
        x0, y0, x1, y1 = map(int, fields[1:5])
        top.shapes(outline_layer).insert(db.Box(x0, y0, x1, y1))
        continue
    kind, name = fields[0], fields[1]
    x0, y0, x1, y1 = map(int, fields[2:6])
    name = name.replace("\\", "")
    if name in used:
        cx, cy = (x0 + x1) // 2, (y0 + y1) // 2
        ring = db.Region(db.Box(cx - 3000, cy - 3000, cx + 3000, cy + 3000))
        ring -= db.Region(db.Box(cx - 2200, cy - 2200, cx + 2200, cy + 2200))
        top.shapes(used_layer).insert(ring)
        marked.add(name)
    for index, (_, pattern, _) in enumerate(groups):
        if kind == "BLOCK" and index > 1:
            continue
        if re.search(pattern, name):
            top.shapes(layers[index]).insert(db.Box(x0, y0, x1, y1))
            break

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
index = view.create_layout(True)
view.cellview(index).layout().assign(layout)
view.cellview(index).cell = view.cellview(index).layout().top_cell()
for number, (label, _, color) in enumerate(groups):
    props = lay.LayerPropertiesNode()
    props.source = f"{number + 1}/0@1"
    props.name = label
    props.fill_color = int(color[1:], 16)
    props.frame_color = int(color[1:], 16)
    props.dither_pattern = 0
    view.insert_layer(view.end_layers(), props)
props = lay.LayerPropertiesNode()
props.source = f"{len(groups) + 1}/0@1"
props.frame_color = 0x000000
props.dither_pattern = 1
view.insert_layer(view.end_layers(), props)
props = lay.LayerPropertiesNode()
props.source = f"{len(groups) + 2}/0@1"
props.name = "used spare cells"
props.fill_color = 0xFF7F0E
props.frame_color = 0xFF7F0E
props.dither_pattern = 0
view.insert_layer(view.end_layers(), props)
if used - marked:
    raise SystemExit(f"used spare cells not in the layout: {sorted(used - marked)}")
view.max_hier()
view.zoom_fit()
view.save_image(png_path, 960, 620)
