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
INGEST_BAND = 0.1
LANE = re.compile(r"u_lanes\.g_lane\[(\d+)\]\.")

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


def check_units(layout, prefix, ingest_middle, failures):
    x0, y0, x1, y1 = layout.core()
    memories = [place for master, place, _ in layout.components.values() if master == "fakeram_256x128" and place]
    if not memories:
        failures.append("no SRAM placed, so the units cannot be judged against the field")
        return
    field_x0 = min(x for x, _ in memories)
    south_top = max((y for _, y in memories if y < (y0 + y1) / 2), default=y0) + 84.0
    north_bottom = min((y for _, y in memories if y > (y0 + y1) / 2), default=y1)

    # Gather the named cells of each unit
    groups = {}
    ingest = []
    ring = []
    for name, (_, place, _) in layout.components.items():
        if place is None:
            continue
        inner = inner_name(name.replace("\\", ""), prefix)
        lane = LANE.match(inner)
        if lane:
            groups.setdefault(int(lane.group(1)) // 16, []).append(place)
        elif inner.startswith("u_ingest.") and not inner.startswith("u_ingest.u_sweep_ctrl."):
            ingest.append(place)
        elif inner.startswith(("u_ring_node.", "u_regs.")):
            ring.append(place)
    if not groups or not ingest or not ring:
        failures.append(f"unit cells missing: {sum(map(len, groups.values()))} lane, {len(ingest)} ingest, {len(ring)} ring")
        return

    # Lane groups west of mid-width, in dump-chain order
    means = {group: sum(x for x, _ in cells) / len(cells) for group, cells in groups.items()}
    for group in sorted(groups):
        cells = groups[group]
        stray = [(x, y) for x, y in cells
                 if x >= (x0 + x1) / 2 or (x >= field_x0 and not south_top - EDGE_UM <= y <= north_bottom + EDGE_UM)]
        print(f"floorplan: lane group {group}, {len(cells)} cells, mean x {means[group]:.1f} um, {len(stray)} outside the strip and channel")
        if stray:
            failures.append(f"{len(stray)} cells of lane group {group} outside the west strip and the west half of the channel")
    # Groups in the strip share its width, so only the channel's groups are
    # ordered, and every group in the strip comes before them in the chain
    strip = sorted(group for group in groups if means[group] < field_x0)
    channel = sorted((group for group in groups if means[group] >= field_x0), key=lambda group: means[group])
    if channel != sorted(channel, reverse=True) or (strip and channel and min(strip) < max(channel)):
        failures.append(f"lane groups {strip} in the strip and {channel} west to east in the channel, "
                        f"not in dump-chain order {sorted(groups, reverse=True)}")

    # Ingest in the west strip, at mid-height beside the sample pins if asked
    ingest_x = sum(x for x, _ in ingest) / len(ingest)
    ingest_y = sum(y for _, y in ingest) / len(ingest)
    print(f"floorplan: ingest mean at {ingest_x:.1f} {ingest_y:.1f} um")
    if ingest_x >= field_x0:
        failures.append(f"ingest centred at x {ingest_x:.1f} um, not in the west strip")
    if ingest_middle and abs(ingest_y - (y0 + y1) / 2) > INGEST_BAND * (y1 - y0):
        failures.append(f"ingest centred at {ingest_x:.1f} {ingest_y:.1f} um, not at mid-height in the west strip")

    # Ring node and registers east of the lanes
    ring_x = sum(x for x, _ in ring) / len(ring)
    print(f"floorplan: ring node and registers mean x {ring_x:.1f} um")
    if ring_x <= max(means.values()):
        failures.append(f"ring node and registers centred at x {ring_x:.1f} um, not east of the lanes")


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
    parser.add_argument("--ingest-middle", action="store_true", help="with --units, hold the ingest at mid-height")
    parser.add_argument("--units", action="store_true", help="also judge where the lanes, ingest and ring logic stand")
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
        if args.units:
            check_units(layout, args.prefix, args.ingest_middle, failures)
        else:
            print("floorplan: unit placement not judged (no --units)")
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
