#!/usr/bin/env python3
"""SLVT share of the standard-cell instances."""

import argparse
import sys

from layout_db import CheckError, Layout, flavour, is_physical

LIMIT_PCT = 28.0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    args = parser.parse_args()
    try:
        layout = Layout(args.def_file)
    except CheckError as error:
        print(f"vt: FAIL {error}")
        return 1

    # Count logic instances by flavour
    # Taps, fill and decap are left out, since they carry no logic, and so are
    # the macros.
    counts = {"R": 0, "L": 0, "SL": 0}
    unknown = []
    for name, (master, _, _) in layout.components.items():
        if is_physical(master) or master.startswith("fakeram"):
            continue
        kind = flavour(master)
        if kind not in counts:
            unknown.append(master)
            continue
        counts[kind] += 1
    total = sum(counts.values())
    print(f"vt: {total} standard-cell instances in {args.def_file}")
    for kind, count in counts.items():
        share = 100.0 * count / total if total else 0.0
        print(f"vt: {kind:>2} {count:7d} {share:5.1f}%")
    if unknown:
        print(f"vt: FAIL {len(unknown)} instances of no known flavour, such as {sorted(set(unknown))[0]}")
        return 1
    if not total:
        print("vt: FAIL no standard cell found")
        return 1
    share = 100.0 * counts["SL"] / total
    if share > LIMIT_PCT:
        print(f"vt: FAIL SLVT share {share:.1f}% is over {LIMIT_PCT:.0f}%")
        return 1
    print(f"vt: PASS SLVT share {share:.1f}% is at most {LIMIT_PCT:.0f}%")
    return 0


if __name__ == "__main__":
    sys.exit(main())
