#!/usr/bin/env python3
"""Utilization of a layout: standard cells with taps, and macros, over the core."""

import argparse
import sys

from layout_db import CheckError, Layout, kit_masters

TARGET_PCT = 62.0
TOLERANCE_PCT = 1.5


def utilization(layout, masters):
    """Cell area (taps in, fill and decap out), macro area and core area in um2."""
    cells = 0.0
    macros = 0.0
    for name, (master_name, _, _) in layout.components.items():
        master = masters.get(master_name)
        if master is None:
            raise CheckError(f"no LEF for {master_name} ({name})")
        if master_name.startswith(("FILLER", "DECAP")):
            continue
        area = master.width * master.height
        if master.kind.startswith("BLOCK"):
            macros += area
        else:
            cells += area
    x0, y0, x1, y1 = layout.core()
    return cells, macros, (x1 - x0) * (y1 - y0)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--final", action="store_true",
                        help="hold a final layout to the target from below as well")
    args = parser.parse_args()
    try:
        cells, macros, core = utilization(Layout(args.def_file), kit_masters())
    except CheckError as error:
        print(f"utilization: FAIL {error}")
        return 1
    share = 100.0 * (cells + macros) / core
    print(f"utilization: cells {cells:.1f} um2, macros {macros:.1f} um2, core {core:.1f} um2")
    print(f"utilization: {share:.1f}% against {TARGET_PCT:.0f}% +- {TOLERANCE_PCT}")
    if share > TARGET_PCT + TOLERANCE_PCT:
        print("utilization: FAIL over the target")
        return 1
    if args.final and share < TARGET_PCT - TOLERANCE_PCT:
        print("utilization: FAIL under the target")
        return 1
    print("utilization: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
