#!/usr/bin/env python3
import argparse
import hashlib
import os
import sys
from itertools import zip_longest

PHYSICAL_ONLY = ("FILLER", "DECAP", "TAPCELL")
STANDARD_CELL = "_ASAP7_75t_"
ROUTING_STARTS = ("ROUTED", "FIXED", "COVER", "NOSHIELD")
ORIENTATIONS = ("N", "S", "E", "W", "FN", "FS", "FE", "FW")
PLACEMENTS = ("PLACED", "FIXED", "COVER", "UNPLACED")
KEYS = (
    "design", "components", "component_sha256", "nets", "special_nets", "net_name_sha256",
    "routing_sha256", "placed_cells", "rvt_cells", "vias", "wire_um", "spare_cells",
    "spare_map_sha256",
)


class DefError(Exception):
    pass


def statements(handle, end):
    tokens = []
    for line in handle:
        if not tokens and line.strip() == end:
            return
        for token in line.split():
            tokens.append(token)
            if token == ";":
                yield tokens
                tokens = []
    raise DefError(f"the file ends before {end}")


def component_line(tokens):
    name, master = tokens[1], tokens[2]
    for index in range(3, len(tokens) - 1):
        if tokens[index - 1] != "+" or tokens[index] not in PLACEMENTS:
            continue
        if tokens[index] == "UNPLACED":
            return f"{name} {master} UNPLACED - - -"
        if tokens[index + 1] != "(" or tokens[index + 4] != ")":
            break
        x, y, orient = tokens[index + 2], tokens[index + 3], tokens[index + 5]
        return f"{name} {master} {tokens[index]} {x} {y} {orient}"
    raise DefError(f"component {name} has no placement")


def wiring(tokens):
    vias = 0
    length = 0
    index = 0
    count = len(tokens)
    while index < count:
        token = tokens[index]
        if token == "NEW" or (token in ROUTING_STARTS and tokens[index - 1] == "+"):
            index += 2
            previous = None
            virtual = False
            while index < count and tokens[index] not in ("+", "NEW", ";"):
                token = tokens[index]
                if token == "(":
                    close = tokens.index(")", index)
                    x, y = tokens[index + 1], tokens[index + 2]
                    x = previous[0] if x == "*" else int(x)
                    y = previous[1] if y == "*" else int(y)
                    if previous is not None and not virtual:
                        length += abs(x - previous[0]) + abs(y - previous[1])
                    previous = (x, y)
                    virtual = False
                    index = close + 1
                elif token == "RECT":
                    index = tokens.index(")", index) + 1
                elif token == "VIRTUAL":
                    virtual = True
                    index += 1
                elif token in ("MASK", "STYLE", "TAPERRULE"):
                    index += 2
                elif token == "TAPER" or token in ORIENTATIONS:
                    index += 1
                else:
                    vias += 1
                    index += 1
        else:
            index += 1
    return vias, length


def read_def(path):
    design = None
    units = None
    components = []
    nets = {}
    special = {}
    declared = {}
    vias = 0
    length = 0
    ended = False
    with open(path, encoding="latin-1") as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            keyword = words[0]
            if keyword == "DESIGN":
                design = words[1]
            elif keyword == "UNITS" and words[1:3] == ["DISTANCE", "MICRONS"]:
                units = int(words[3])
            elif keyword == "COMPONENTS":
                declared["components"] = int(words[1])
                for tokens in statements(handle, "END COMPONENTS"):
                    components.append(component_line(tokens))
            elif keyword == "SPECIALNETS":
                declared["special_nets"] = int(words[1])
                for tokens in statements(handle, "END SPECIALNETS"):
                    special[tokens[1]] = hashlib.sha256(" ".join(tokens).encode()).hexdigest()
            elif keyword == "NETS":
                declared["nets"] = int(words[1])
                for tokens in statements(handle, "END NETS"):
                    nets[tokens[1]] = hashlib.sha256(" ".join(tokens).encode()).hexdigest()
                    net_vias, net_length = wiring(tokens)
                    vias += net_vias
                    length += net_length
            elif keyword == "END" and words[1:2] == ["DESIGN"]:
                ended = True
    if not ended:
        raise DefError("no END DESIGN, the file is incomplete")
    if design is None or units is None:
        raise DefError("no DESIGN or UNITS statement")
    found = {"components": len(components), "nets": len(nets), "special_nets": len(special)}
    for key, number in found.items():
        if declared.get(key) != number:
            raise DefError(f"{key}: {number} read, {declared.get(key)} declared")
    return design, units, components, nets, special, vias, length


def sha256_file(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def fingerprint(def_path, spares, listing):
    design, units, components, nets, special, vias, length = read_def(def_path)
    components.sort(key=lambda line: line.split(" ", 1)[0])
    component_text = "".join(line + "\n" for line in components)
    names = [f"net {name}" for name in sorted(nets)] + [f"specialnet {name}" for name in sorted(special)]
    name_text = "".join(line + "\n" for line in names)
    routing_text = "".join(f"{kind} {name} {table[name]}\n"
                           for kind, table in (("net", nets), ("specialnet", special))
                           for name in sorted(table))

    # cell figures
    placed = 0
    rvt = 0
    for line in components:
        master = line.split(" ", 2)[1]
        if STANDARD_CELL in master and not master.startswith(PHYSICAL_ONLY):
            placed += 1
            rvt += master.endswith("_R")

    if listing:
        os.makedirs(listing, exist_ok=True)
        with open(os.path.join(listing, "components.txt"), "w") as handle:
            handle.write(component_text)
        with open(os.path.join(listing, "nets.txt"), "w") as handle:
            handle.write(name_text)
        with open(os.path.join(listing, "routing.txt"), "w") as handle:
            handle.write(routing_text)

    figures = {
        "design": design,
        "components": str(len(components)),
        "component_sha256": hashlib.sha256(component_text.encode()).hexdigest(),
        "nets": str(len(nets)),
        "special_nets": str(len(special)),
        "net_name_sha256": hashlib.sha256(name_text.encode()).hexdigest(),
        "routing_sha256": hashlib.sha256(routing_text.encode()).hexdigest(),
        "placed_cells": str(placed),
        "rvt_cells": str(rvt),
        "vias": str(vias),
        "wire_um": f"{length / units:.3f}",
    }
    if spares:
        with open(spares) as handle:
            rows = [line for line in handle.read().splitlines()[1:] if line.strip()]
        figures["spare_cells"] = str(len(rows))
        figures["spare_map_sha256"] = sha256_file(spares)
    return figures


def read_fingerprint(path):
    figures = {}
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if len(words) == 2 and words[0] in KEYS:
                figures[words[0]] = words[1]
            elif words:
                raise DefError(f"{path}: cannot read the line '{line.strip()}'")
    missing = [key for key in KEYS if key not in figures]
    if missing:
        raise DefError(f"{path}: no {', '.join(missing)}")
    return figures


# first difference against the base's own listing
def first_difference(base_path, rebuild_path, what):
    width = 1 if what == "component" else 2
    with open(base_path) as base, open(rebuild_path) as rebuild:
        for base_line, rebuild_line in zip_longest(base, rebuild, fillvalue=""):
            if base_line == rebuild_line:
                continue
            base_name = base_line.split()[:width]
            rebuild_name = rebuild_line.split()[:width]
            if base_name == rebuild_name and what == "routed net":
                return f"first differing routed net: {base_name[-1]}, its pins or wires differ"
            if base_name == rebuild_name:
                return f"first differing {what}: base '{base_line.strip()}', rebuild '{rebuild_line.strip()}'"
            if rebuild_line and (not base_line or rebuild_name < base_name):
                return f"first differing {what}: '{' '.join(rebuild_name)}' is not in the base"
            return f"first differing {what}: '{' '.join(base_name)}' of the base is missing from the rebuild"
    return None


def check(figures, base, listing, reference):
    differences = []
    for key in KEYS:
        if key not in figures:
            differences.append(f"{key} not measured, the base has {base[key]}")
        elif figures[key] != base[key]:
            differences.append(f"{key} {figures[key]} against {base[key]} in the base")

    # name the first differing item
    # The reference listing is used only if its own hashes equal the committed ones, so that a
    # stale or foreign listing cannot point at the wrong cell.
    for key, file_name, what in (("component_sha256", "components.txt", "component"),
                                 ("net_name_sha256", "nets.txt", "net"),
                                 ("routing_sha256", "routing.txt", "routed net")):
        if figures.get(key) == base[key]:
            continue
        base_path = os.path.join(reference, file_name) if reference else None
        if not base_path or not os.path.isfile(base_path):
            differences.append(f"no listing of the base to name the first differing {what}")
        elif sha256_file(base_path) != base[key]:
            differences.append(f"{base_path} is not the base's listing, its sha256 differs")
        elif not listing:
            differences.append(f"no listing written to name the first differing {what}")
        else:
            found = first_difference(base_path, os.path.join(listing, file_name), what)
            if found:
                differences.append(found)
    return differences


def main():
    parser = argparse.ArgumentParser(description="Fingerprint of a routed DEF and its spare cell map.")
    parser.add_argument("def_path", metavar="DEF")
    parser.add_argument("--spares", help="spare cell map written by make handoff")
    parser.add_argument("--write", metavar="FILE", help="write the fingerprint to FILE")
    parser.add_argument("--check", metavar="FILE", help="compare with the fingerprint in FILE")
    parser.add_argument("--listing", metavar="DIR", help="write components.txt, nets.txt and routing.txt to DIR")
    parser.add_argument("--reference", metavar="DIR", help="listing of the base, to name the first difference")
    args = parser.parse_args()
    if not args.write and not args.check:
        parser.error("give --write, --check or both")

    try:
        base = read_fingerprint(args.check) if args.check else None
        figures = fingerprint(args.def_path, args.spares, args.listing)
    except (OSError, ValueError, IndexError, TypeError, DefError) as error:
        print(f"BASE ERROR: {error}")
        return 2

    text = "".join(f"{key} {figures[key]}\n" for key in KEYS if key in figures)
    if args.write:
        with open(args.write, "w") as handle:
            handle.write(text)
    print(text, end="")
    if not base:
        return 0

    differences = check(figures, base, args.listing, args.reference)
    for line in differences:
        print(f"BASE DIFFERENT: {line}")
    if differences:
        print(f"BASE FAIL: {args.def_path} is not the base of {args.check}")
        return 1
    print(f"BASE PASS: {args.def_path} and its spare map equal {args.check}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
