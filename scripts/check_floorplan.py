#!/usr/bin/env python3
"""Floorplan and scan targets of a placed or routed layout."""

import argparse
import re
import subprocess
import sys
from pathlib import Path

from layout_db import CheckError, Layout, inner_name, kit_masters
from utilization import TARGET_PCT, TOLERANCE_PCT, utilization

ASPECT = 1.5
SRAM_COUNT = 20
CHANNEL_UM = 14.0
HALO_UM = 1.0
EDGE_UM = 0.5
TOP_SIGNAL_LAYER = 7

# Edge and pin layers of each interface
SIDES = [
    (r"smp_", "west"), (r"bus_in\[", "west"), (r"bus_out\[", "east"), (r"path_", "east"),
    (r"beam_", "south"), (r"clk$", "south"), (r"rst_n$", "south"),
    (r"ring_", "north"), (r"test_", "north"), (r"scan_", "north"),
]
LAYERS = {"west": {"M4", "M6"}, "east": {"M4", "M6"}, "north": {"M5", "M7"}, "south": {"M5", "M7"}}


def side_of(pin, die):
    x, y = pin
    distances = {"west": x - die[0], "east": die[2] - x, "south": y - die[1], "north": die[3] - y}
    return min(distances, key=distances.get)


def check_outline(layout, failures):
    x0, y0, x1, y1 = layout.core()
    width, height = x1 - x0, y1 - y0
    print(f"floorplan: core {width:.3f} x {height:.3f} um, aspect {width / height:.3f}")
    if abs(width / height - ASPECT) > 0.01 * ASPECT:
        failures.append(f"core aspect {width / height:.3f}, not {ASPECT}")


def check_utilization(layout, masters, final, failures):
    cells, macros, core = utilization(layout, masters)
    share = 100.0 * (cells + macros) / core
    print(f"floorplan: utilization {share:.1f}% (target {TARGET_PCT:.0f}% +- {TOLERANCE_PCT})")
    if share > TARGET_PCT + TOLERANCE_PCT or (final and share < TARGET_PCT - TOLERANCE_PCT):
        failures.append(f"utilization {share:.1f}%")


def check_macros(layout, masters, prefix, failures):
    x0, y0, x1, y1 = layout.core()
    memories = [(name, entry) for name, entry in layout.components.items() if entry[0] == "fakeram_256x128"]
    print(f"floorplan: {len(memories)} SRAMs")
    if len(memories) != SRAM_COUNT:
        failures.append(f"{len(memories)} SRAMs, not {SRAM_COUNT}")
    rows = {"south": [], "north": []}
    boxes = []
    for name, (master_name, place, orient) in memories:
        master = masters[master_name]
        if place is None:
            failures.append(f"{name} is not placed")
            continue
        left, bottom = place
        right, top = left + master.width, bottom + master.height
        if orient in ("E", "W", "FE", "FW"):
            right, top = left + master.height, bottom + master.width
        boxes.append((left, bottom, right, top))
        if abs(bottom - y0) <= EDGE_UM:
            rows["south"].append((left, right, orient, name))
        elif abs(top - y1) <= EDGE_UM:
            rows["north"].append((left, right, orient, name))
        else:
            failures.append(f"{name} is flush with neither the north nor the south core edge")

    # Pairs face each other across their pin channel
    for edge, row in rows.items():
        row.sort()
        if len(row) != SRAM_COUNT // 2:
            failures.append(f"{len(row)} SRAMs on the {edge} edge, not {SRAM_COUNT // 2}")
        narrowest = None
        for index in range(0, len(row) - 1, 2):
            (_, left_end, left_orient, left_name), (right_start, _, right_orient, right_name) = row[index], row[index + 1]
            if (left_orient, right_orient) != ("FN", "N"):
                failures.append(f"{left_name} and {right_name} are {left_orient} and {right_orient}, not MY and R0 facing")
            channel = right_start - left_end
            narrowest = channel if narrowest is None else min(narrowest, channel)
            if channel < CHANNEL_UM:
                failures.append(f"channel of {channel:.2f} um between {left_name} and {right_name}")
        if narrowest is not None:
            print(f"floorplan: {edge} row, narrowest pin channel {narrowest:.2f} um")
        tables = [name for _, _, _, name in row[-2:]]
        if any(not inner_name(name, prefix).startswith("u_table.") for name in tables):
            failures.append(f"the east end of the {edge} row holds {', '.join(tables)}, not the table pair")

    # Keep standard cells out of the macros and their halos
    intruders = 0
    for name, (master_name, place, _) in layout.components.items():
        master = masters.get(master_name)
        if place is None or master is None or master.kind.startswith("BLOCK"):
            continue
        cx, cy = place[0] + master.width / 2, place[1] + master.height / 2
        for left, bottom, right, top in boxes:
            if left - HALO_UM < cx < right + HALO_UM and bottom - HALO_UM < cy < top + HALO_UM:
                intruders += 1
                if intruders == 1:
                    failures.append(f"{name} stands inside an SRAM's keep-out")
                break
    if intruders > 1:
        failures.append(f"{intruders} cells inside SRAM keep-outs")


def check_pins(layout, failures):
    misplaced = []
    heights = {}
    for name, (_, layers, place) in sorted(layout.pins.items()):
        if name in ("VDD", "VSS"):
            continue
        wanted = next((edge for pattern, edge in SIDES if re.match(pattern, name)), None)
        if wanted is None or place is None:
            misplaced.append(f"{name} has no edge")
            continue
        edge = side_of(place, layout.die)
        if edge != wanted:
            misplaced.append(f"{name} on the {edge} edge, not {wanted}")
        for layer in layers:
            if layer not in LAYERS[wanted]:
                misplaced.append(f"{name} on {layer}, not {' or '.join(sorted(LAYERS[wanted]))}")
        bus = re.match(r"bus_(in|out)\[(\d+)\]$", name)
        if bus:
            heights.setdefault(int(bus.group(2)), {})[bus.group(1)] = place[1]
    uneven = [bit for bit, ends in heights.items() if len(ends) != 2 or abs(ends["in"] - ends["out"]) > EDGE_UM]
    if uneven:
        misplaced.append(f"{len(uneven)} bus_out bits not level with their bus_in, such as bit {sorted(uneven)[0]}")
    print(f"floorplan: {len(layout.pins)} pins checked for edge and layer")
    failures.extend(misplaced[:10])
    if len(misplaced) > 10:
        failures.append(f"{len(misplaced) - 10} more pin faults")

    # Scan ports stand above their group's stripe, groups west to east
    chains = sorted(int(m.group(1)) for m in (re.match(r"scan_in\[(\d+)\]$", p) for p in layout.pins) if m)
    if chains and len(chains) % 4 == 0:
        per_group = len(chains) // 4
        spans = []
        for group in range(4):
            xs = [layout.pins[f"scan_{way}[{c}]"][2][0] for c in chains[group * per_group:(group + 1) * per_group]
                  for way in ("in", "out") if layout.pins.get(f"scan_{way}[{c}]", (0, 0, None))[2]]
            spans.append((min(xs), max(xs)) if xs else None)
        for group in range(3):
            if spans[group] and spans[group + 1] and spans[group][1] > spans[group + 1][0]:
                failures.append(f"scan ports of group {group} reach east of those of group {group + 1}")


def check_layers(layout, failures):
    high = sorted(layer for layer in layout.wire_layers
                  if layer.startswith("M") and int(layer[1:]) > TOP_SIGNAL_LAYER)
    print(f"floorplan: signal wires on {', '.join(sorted(layout.wire_layers)) or 'no layer yet'}")
    if high:
        failures.append(f"signal wires on {', '.join(high)}, above M{TOP_SIGNAL_LAYER}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--final", action="store_true", help="a final layout, held to the utilization from below too")
    parser.add_argument("--prefix", default="", help="wrapper instance path in front of the unit names, such as u_core.")
    args = parser.parse_args()
    failures = []
    try:
        layout = Layout(args.def_file)
        masters = kit_masters()
        print(f"floorplan: reading {args.def_file}")
        check_outline(layout, failures)
        check_utilization(layout, masters, args.final, failures)
        check_macros(layout, masters, args.prefix, failures)
        check_pins(layout, failures)
        check_layers(layout, failures)
    except CheckError as error:
        failures.append(str(error))

    # Run the chain check on the same layout
    scan = subprocess.run([sys.executable, str(Path(__file__).with_name("check_scan.py")), args.def_file])
    if scan.returncode != 0:
        failures.append("the scan check failed")

    for failure in failures:
        print(f"floorplan: FAIL {failure}")
    if failures:
        return 1
    print("floorplan: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
