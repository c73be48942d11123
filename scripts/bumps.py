#!/usr/bin/env python3
"""Supply bumps as feed points for the IR analysis."""

import argparse
import re
import sys

PITCH = 50.0
OFFSET = 25.0
PAD = 20.0
LAYER = "M9"


def read_def(path):
    units = None
    die = None
    rows = []
    straps = {"VDD": [], "VSS": []}
    net = None
    in_special = False
    point = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)\s*\)")
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS" and "MICRONS" in words:
                units = float(words[3])
            elif words[0] == "DIEAREA":
                corners = point.findall(line)
                if len(corners) == 2:
                    die = tuple(int(value) for corner in corners for value in corner)
            elif words[0] == "ROW":
                rows.append((int(words[3]), int(words[4])))
            elif words[0] == "SPECIALNETS":
                in_special = True
            elif words[:2] == ["END", "SPECIALNETS"]:
                in_special = False
            elif in_special:
                if words[0] == "-":
                    net = words[1]
                if net in straps and LAYER in words:
                    layer_at = words.index(LAYER)
                    width = int(words[layer_at + 1])
                    ends = point.findall(line)
                    if len(ends) != 2:
                        continue
                    (x0, y0), (x1, y1) = ends
                    x1 = x0 if x1 == "*" else x1
                    y1 = y0 if y1 == "*" else y1
                    straps[net].append((int(x0), int(y0), int(x1), int(y1), width))
    if units is None or die is None or not rows:
        sys.exit(f"bumps: {path} has no units, die area or rows")
    return units, die, rows, straps


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("toml_file")
    parser.add_argument("--pins", help="also write the strap pieces under each pad, one a line")
    args = parser.parse_args()

    units, die, rows, straps = read_def(args.def_file)
    for name, found in straps.items():
        print(f"bumps: {len(found)} {LAYER} straps of {name}")
        if not found:
            sys.exit(f"bumps: no {LAYER} strap of {name} in {args.def_file}")

    # Take the core as the die less the margin of its first row on every side
    # Rows are cut around the memories, so their ends do not mark the core's
    # far edges.
    die_x0, die_y0, die_x1, die_y1 = (value / units for value in die)
    core_x = min(x for x, _ in rows) / units
    core_y = min(y for _, y in rows) / units
    core_right = die_x1 - (core_x - die_x0)
    core_top = die_y1 - (core_y - die_y0)
    print(f"bumps: core ({core_x:.3f}, {core_y:.3f}) to ({core_right:.3f}, {core_top:.3f}) um")

    # Keep every bump whose centre lies over the core

    # Place a feed point on every strap under each pad
    sources = {"VDD": [], "VSS": []}
    pads = []
    missing = []
    i = 0
    while core_x + OFFSET + PITCH * i < core_right:
        j = 0
        while core_y + OFFSET + PITCH * j < core_top:
            centre_x = core_x + OFFSET + PITCH * i
            centre_y = core_y + OFFSET + PITCH * j
            name = "VDD" if (i + j) % 2 == 0 else "VSS"
            found = 0
            for x0, y0, x1, y1, width in straps[name]:
                low_x, high_x = sorted((x0 / units, x1 / units))
                low_y, high_y = sorted((y0 / units, y1 / units))
                upright = high_y - low_y > high_x - low_x
                half = width / units / 2
                if upright:
                    piece = (max(low_x - half, centre_x - PAD / 2), max(low_y, centre_y - PAD / 2),
                             min(low_x + half, centre_x + PAD / 2), min(high_y, centre_y + PAD / 2))
                else:
                    piece = (max(low_x, centre_x - PAD / 2), max(low_y - half, centre_y - PAD / 2),
                             min(high_x, centre_x + PAD / 2), min(low_y + half, centre_y + PAD / 2))
                if piece[0] < piece[2] and piece[1] < piece[3]:
                    pads.append((name, piece))
                for step in (-PAD / 2 + 2, 0.0, PAD / 2 - 2):
                    if upright:
                        x, y = low_x, centre_y + step
                    else:
                        x, y = centre_x + step, low_y
                    if abs(x - centre_x) <= PAD / 2 and abs(y - centre_y) <= PAD / 2 \
                            and low_x <= x <= high_x and low_y <= y <= high_y:
                        sources[name].append((x, y))
                        found += 1
            if not found:
                missing.append((name, centre_x, centre_y))
            j += 1
        i += 1

    for name, x, y in missing:
        print(f"bumps: no {name} strap under the pad at ({x:.3f}, {y:.3f})")
    if missing:
        sys.exit("bumps: failed")
    for name in ("VDD", "VSS"):
        if not sources[name]:
            sys.exit(f"bumps: no feed point on {name}")

    with open(args.toml_file, "w") as out:
        out.write(f"# Generated by scripts/bumps.py from {args.def_file}; do not edit.\n")
        out.write("# Supply bumps on a 50 um grid from the core origin, each whose centre\n")
        out.write("# lies over the core, VDD where i + j is even, each fed at the M9 straps\n")
        out.write("# of its net under a 20 um pad.\n\n")
        out.write("[power]\n")
        for name in ("VDD", "VSS"):
            points = ", ".join(f'["{LAYER}", {x:.3f}, {y:.3f}]' for x, y in sources[name])
            out.write(f"sources.{name} = [{points}]\n")
    for name in ("VDD", "VSS"):
        print(f"bumps: {len(sources[name])} feed points on {name}")
    print(f"bumps: wrote {args.toml_file}")

    # Pad pieces for the supply pins of the block abstract
    if args.pins:
        with open(args.pins, "w") as out:
            for name, (x0, y0, x1, y1) in pads:
                out.write(f"{name} {LAYER} {x0:.3f} {y0:.3f} {x1:.3f} {y1:.3f}\n")
        print(f"bumps: wrote {len(pads)} pad pieces to {args.pins}")


if __name__ == "__main__":
    main()
