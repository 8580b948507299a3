import sys

import klayout.db as db

gds_path, top_name, columns, rows, margin = sys.argv[1], sys.argv[2], int(sys.argv[3]), int(sys.argv[4]), float(sys.argv[5])
# optional areas "x0,y0,x1,y1" in um, each split into the columns and rows; the whole die without them
area_texts = sys.argv[6:]

layout = db.Layout()
layout.read(gds_path)
die = layout.cell(top_name).dbbox()
if area_texts:
    areas = []
    for text in area_texts:
        x0, y0, x1, y1 = map(float, text.split(","))
        area = db.DBox(x0, y0, x1, y1)
        if not die.contains(area.p1) or not die.contains(area.p2):
            sys.exit(f"windows.py: area {text} is not inside the die {die}")
        areas.append((f"a{len(areas)}", area))
else:
    areas = [("", die)]

# one line per window: name, core box and the clip box with its margin
for prefix, area in areas:
    width = area.width() / columns
    height = area.height() / rows
    for row in range(rows):
        for column in range(columns):
            x0 = area.left + column * width
            y0 = area.bottom + row * height
            core = (x0, y0, x0 + width, y0 + height)
            clip = (core[0] - margin, core[1] - margin, core[2] + margin, core[3] + margin)
            print(f"{prefix}r{row}c{column}", ",".join(f"{value:.4f}" for value in core), ",".join(f"{value:.4f}" for value in clip))
