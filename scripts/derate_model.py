#!/usr/bin/env python3
"""Scale a timing model's clock-to-output arcs to the derated arrivals."""

import argparse
import re
import sys

EDGES = {"rising_edge": "^", "falling_edge": "v"}
TABLES = {"cell_rise": "rise", "cell_fall": "fall"}


def fail(message):
    sys.exit(f"derate_model: FAIL {message}")


def read_arrivals(path):
    """Derated and plain time of each arc, the latest or earliest over its clocks."""
    arcs = {}
    try:
        with open(path) as handle:
            for number, line in enumerate(handle, 1):
                words = line.split()
                if len(words) != 7:
                    fail(f"{path}:{number}: cannot read '{line.strip()}'")
                port, related, edge, side, transition = words[:5]
                times = (float(words[5]), float(words[6]))
                key = (port, related, edge, side, transition)
                if key in arcs:
                    pick = max if side == "max" else min
                    times = tuple(pick(old, new) for old, new in zip(arcs[key], times))
                arcs[key] = times
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    if not arcs:
        fail(f"{path} lists no arc")
    return arcs


def attribute(lines, name):
    for line in lines:
        match = re.match(rf'\s*{name}\s*:\s*"?([^";]*)"?\s*;', line)
        if match:
            return match.group(1)
    return None


def scale_timing(lines, pin, arcs):
    """Scale the delay tables of one timing group; return the group and whether it was scaled."""
    edge = EDGES.get(attribute(lines, "timing_type"))
    related = attribute(lines, "related_pin")
    if edge is None or related is None:
        return lines, False
    side = "min" if attribute(lines, "sdf_cond") is not None else "max"
    scaled = []
    factor = None
    in_values = False
    for line in lines:
        opening = re.match(r"\s*(\w+)\s*\([^)]*\)\s*\{", line)
        if opening and opening.group(1) in TABLES:
            transition = TABLES[opening.group(1)]
            key = (pin, related, edge, side, transition)
            if key not in arcs:
                fail(f"no arrival for the {side} {transition} arc of {pin} from {related} {edge}")
            derated, plain = arcs[key]
            if plain <= 0:
                fail(f"the {side} {transition} arc of {pin} from {related} has a plain arrival of {plain} ps")
            factor = derated / plain
        elif opening:
            factor = None
        # Scale the values of a delay table only, over all its lines
        if factor is not None and re.match(r"\s*values\s*\(", line):
            in_values = True
        if in_values:
            line = re.sub(r'"([^"]*)"', lambda match: '"' + ",".join(
                f"{float(value) * factor:.2f}" for value in match.group(1).split(",")) + '"', line)
            in_values = ");" not in line
        scaled.append(line)
    return scaled, True


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("model", help="the model as the timer wrote it")
    parser.add_argument("arrivals", help="derated and plain arrival of every clock-to-output arc")
    parser.add_argument("output")
    args = parser.parse_args()

    arcs = read_arrivals(args.arrivals)
    try:
        with open(args.model) as handle:
            lines = handle.read().splitlines(keepends=True)
    except OSError as error:
        fail(f"cannot read {args.model}: {error.strerror}")

    # Collect each timing group whole, then scale it
    written = []
    pin = None
    group = None
    depth = 0
    count = 0
    for line in lines:
        if group is None:
            match = re.match(r'\s*pin\s*\(\s*"?([^")]+)"?\s*\)', line)
            if match:
                pin = match.group(1)
            if re.match(r"\s*timing\s*\(\s*\)\s*\{", line):
                group = [line]
                depth = 1
            else:
                written.append(line)
            continue
        group.append(line)
        depth += line.count("{") - line.count("}")
        if depth == 0:
            group, scaled = scale_timing(group, pin, arcs)
            count += scaled
            written += group
            group = None
    if group is not None or count == 0:
        fail(f"{args.model} ends inside a timing group or has no clock-to-output arc")

    with open(args.output, "w") as handle:
        handle.writelines(written)
    print(f"derate_model: scaled {count} clock-to-output arcs of {args.model}")


if __name__ == "__main__":
    main()
