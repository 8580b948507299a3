#!/usr/bin/env python3
import argparse
import re
import sys

ENDPOINT = re.compile(r"^(\S+)(?: \([^)]*\))?\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+) \((MET|VIOLATED)\)")


def load(path):
    slacks = {}
    with open(path) as handle:
        for line in handle:
            match = ENDPOINT.match(line)
            if match:
                name, slack = match.group(1), float(match.group(4))
                slacks[name] = min(slack, slacks.get(name, slack))
    if not slacks:
        sys.exit(f"compare: no endpoint lines in {path}")
    return slacks


def quantile(values, share):
    return values[min(len(values) - 1, int(share * len(values)))]


def kind(name):
    if name.endswith("/SI"):
        return "scan input"
    if name.endswith("/D"):
        return "register D"
    if "/" not in name:
        return "output port"
    return "memory and gate pins"


parser = argparse.ArgumentParser()
parser.add_argument("earlier")
parser.add_argument("later")
parser.add_argument("--below", type=float, default=25.0,
                    help="endpoints whose earlier slack is at most this (ps)")
parser.add_argument("--above", type=float, default=-1000.0,
                    help="endpoints whose earlier slack is at least this (ps)")
args = parser.parse_args()

earlier, later = load(args.earlier), load(args.later)
if set(earlier) != set(later):
    sys.exit(f"compare: the two files time different endpoints ({len(earlier)} and {len(later)})")
chosen = [name for name in earlier if args.above <= earlier[name] <= args.below]
if not chosen:
    sys.exit("compare: no endpoint in the slack range")

# loss: earlier slack less later slack, positive where the later stage took slack
print(f"{len(earlier)} endpoints, {len(chosen)} with earlier slack from {args.above:g} to {args.below:g} ps")
print(f"{'group':22s} {'endpoints':>9s} {'median':>7s} {'90%':>7s} {'95%':>7s} {'99%':>7s} {'99.9%':>7s} {'worst':>7s}")
groups = {"all": chosen}
for name in chosen:
    groups.setdefault(kind(name), []).append(name)
for group, names in groups.items():
    losses = sorted(earlier[name] - later[name] for name in names)
    row = [quantile(losses, share) for share in (0.5, 0.9, 0.95, 0.99, 0.999)] + [losses[-1]]
    print(f"{group:22s} {len(names):9d} " + " ".join(f"{value:7.2f}" for value in row))
