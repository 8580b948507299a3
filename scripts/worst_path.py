#!/usr/bin/env python3
import re
import sys

SLACK = re.compile(r"^\s*(-?[\d.]+)\s+slack \((MET|VIOLATED)\)")


def paths(text):
    blocks = re.split(r"(?m)^(?=Startpoint:)", text)
    for block in blocks:
        for line in block.splitlines():
            match = SLACK.match(line)
            if match:
                yield float(match.group(1)), block
                break


def excerpt(block):
    """The path without the clock tree's buffers, which the lines at the
    register clock pins already sum up."""
    kept = []
    for line in block.rstrip().splitlines():
        if re.search(r"[\^v] (clkbuf|clkload|delaybuf|wire\d)\S*/\S+ \(", line):
            continue
        if line.startswith(("Fanout", "-----")) or not line.strip():
            continue
        kept.append(line.rstrip())
    return "\n".join(kept)


report = sys.argv[1]
with open(report) as handle:
    found = sorted(paths(handle.read()), key=lambda item: item[0])
if not found:
    sys.exit(f"worst_path: no path with a slack line in {report}")
print(excerpt(found[0][1]))
