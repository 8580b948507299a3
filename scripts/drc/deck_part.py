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
sections = {"front": ["construction"] + FRONT_END, "back": BACK_END,
            "cells": ["construction"] + FRONT_END + BACK_END,
            "latchup": ["ACTIVE"]}[part]


def wanted(rule):
    # the latch-up rule reads 30 um around every device, so it runs apart with a margin of its own
    return (rule == LATCHUP) == (part == "latchup")


text = html.unescape(open(deck_path).read().split("<text>", 1)[1].split("</text>", 1)[0])
lines = []
latchup_kept = 0
section = None
for line in text.splitlines():
    header = re.match(r"###\s+(\S+)", line)
    if header:
        section = header.group(1)
    if line.startswith("#  construction layers"):
        section = "construction"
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

    # rules and the helper layers of sections outside the part
    if section is not None:
        rule = re.search(r'\.output\("([^"]*)"', line)
        helper = re.match(r"\(?[\w ,]+\)? = |\w+\.forget$", stripped)
        if rule and not (section in sections and wanted(rule.group(1))):
            line = "# " + line
        elif rule and rule.group(1) == LATCHUP:
            latchup_kept += 1
        elif helper and section not in sections:
            line = "# " + line
    lines.append(line)

# a latch-up part without its two statements would pass as clean
if part == "latchup" and latchup_kept != 2:
    sys.exit(f"deck_part.py: {latchup_kept} latch-up statements for {part} in {deck_path}")

open(out_path, "w").write("\n".join(lines) + "\n")
