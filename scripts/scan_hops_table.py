#!/usr/bin/env python3
import csv
import sys

FIGURES = [
    ("capture less launch clock arrival", lambda row: float(row["capture_clock"]) - float(row["launch_clock"])),
    ("reconvergence credit", lambda row: float(row["crpr"])),
    ("effective skew", lambda row: float(row["effective_skew"])),
    ("hold buffer delay", lambda row: float(row["buffer_delay"])),
    ("hold slack as routed", lambda row: float(row["slack"])),
    ("hold slack without the buffers (estimate)", lambda row: float(row["slack_without_buffers"])),
]


def percentile(values, share):
    return values[min(len(values) - 1, int(share * len(values)))]


for path in sys.argv[1:]:
    with open(path) as handle:
        rows = list(csv.DictReader(handle, delimiter="\t"))
    if not rows:
        sys.exit(f"scan_hops_table: no hops in {path}")
    print(f"{path}: {len(rows)} hops")
    print(f"  {sum(1 for row in rows if float(row['effective_skew']) >= 20)} with 20 ps or more of effective skew")
    print(f"  {sum(1 for row in rows if float(row['buffer_delay']) > 0)} with hold buffers")
    print(f"  {sum(1 for row in rows if float(row['slack_without_buffers']) < 0)} that would miss hold without them")
    print(f"  {'figure (ps)':44s} {'min':>7s} {'median':>7s} {'90%':>7s} {'max':>7s}")
    for name, value in FIGURES:
        values = sorted(value(row) for row in rows)
        print(f"  {name:44s} {values[0]:7.1f} {percentile(values, 0.5):7.1f} {percentile(values, 0.9):7.1f} {values[-1]:7.1f}")
