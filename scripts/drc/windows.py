import sys

import klayout.db as db

gds_path, top_name, columns, rows, margin = sys.argv[1], sys.argv[2], int(sys.argv[3]), int(sys.argv[4]), float(sys.argv[5])

layout = db.Layout()
layout.read(gds_path)
die = layout.cell(top_name).dbbox()
width = die.width() / columns
height = die.height() / rows

# one line per window: name, core box and the clip box with its margin
for row in range(rows):
    for column in range(columns):
        x0 = die.left + column * width
        y0 = die.bottom + row * height
        core = (x0, y0, x0 + width, y0 + height)
        clip = (core[0] - margin, core[1] - margin, core[2] + margin, core[3] + margin)
        print(f"r{row}c{column}", ",".join(f"{value:.4f}" for value in core), ",".join(f"{value:.4f}" for value in clip))
