import sys

import klayout.db as db

gds_path, top_name, out_path = sys.argv[1:4]
pitch = 6.0

layout = db.Layout()
layout.read(gds_path)
top = layout.cell(top_name)
masters = sorted({instance.cell_index for instance in top.each_inst()}, key=lambda index: layout.cell(index).name)

# every master once, in one row, far enough apart for the deck's spacing rules
lone = layout.create_cell("lone_cells")
x = 0.0
for index in masters:
    box = layout.cell(index).dbbox()
    lone.insert(db.DCellInstArray(index, db.DTrans(x - box.left, -box.bottom)))
    x += box.width() + pitch

options = db.SaveLayoutOptions()
options.add_cell(lone.cell_index())
layout.write(out_path, options)
print(f"{len(masters)} masters in {x:.1f} um")
