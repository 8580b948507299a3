import html
import re
import sys

FRONT_END = ["WELL", "FIN", "GATE", "ACTIVE", "GCUT", "NSELECT/PSELECT", "SDT", "LISD", "LIG"]
BACK_END = ["V0", "M1", "M2", "M3", "V1", "V2", "V3", "M4", "M5", "V4", "V5", "M6", "M7",
            "V6", "V7", "M8", "M9", "V8", "V9"]
LATCHUP = "ACTIVE.LUP.1"
SETUP = ("tiles(1000.um)", "tile_borders(1.um)", "deep", "threads(8)")

deck_path, part, mode, out_path = sys.argv[1:5]
threads = sys.argv[5] if len(sys.argv) > 5 else "1"

# parts of the deck
sections = {"front": FRONT_END, "back": BACK_END, "cells": FRONT_END + BACK_END}[part]

text = html.unescape(open(deck_path).read().split("<text>", 1)[1].split("</text>", 1)[0])
lines = []
section = None
for line in text.splitlines():
    header = re.match(r"###\s+(\S+)", line)
    if header:
        section = header.group(1)
    if line.startswith("if OFFGRID"):
        section = None
    stripped = line.strip()

    # the deck's own run settings give way to the part's
    if stripped in SETUP:
        lines.append("# " + line)
        continue
    if stripped == "verbose(true)":
        lines.append(mode)
        lines.append(f"threads({threads})")
        lines.append("clip(*$window.split(',').map { |value| value.to_f.um }) if $window")
        lines.append(line)
        continue

    rule = re.search(r'\.output\("([^"]*)"', line)
    if rule and section is not None:
        # the latch-up rule needs 30 um around every device and is left out of every part
        keep = section in sections and rule.group(1) != LATCHUP
        if not keep:
            line = "# " + line
    lines.append(line)

open(out_path, "w").write("\n".join(lines) + "\n")
