#!/usr/bin/env python3
"""Worst static IR drop of each rail in each power mode."""

import argparse
import os
import re
import sys

FIELDS = {
    "net": r"Net\s*:\s*(\S+)",
    "worst": r"Worstcase IR drop\s*:\s*(\S+) V",
    "percent": r"Percentage drop\s*:\s*(\S+) %",
}


def read_report(path):
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        sys.exit(f"ir_summary: FAIL cannot read {path}: {error.strerror}")
    found = {}
    for field, pattern in FIELDS.items():
        match = re.search(pattern, text)
        if not match:
            sys.exit(f"ir_summary: FAIL {path} gives no {field}")
        found[field] = match.group(1) if field == "net" else float(match.group(1))
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("modes", nargs="+", metavar="MODE=FOLDER")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    rows = []
    for entry in args.modes:
        mode, _, folder = entry.partition("=")
        for net in ("VDD", "VSS"):
            report = read_report(os.path.join(folder, f"{net}.log"))
            if report["net"] != net:
                sys.exit(f"ir_summary: FAIL {folder}/{net}.log reports net {report['net']}")
            rows.append((mode, net, report["worst"] * 1000, report["percent"]))
            print(f"ir_summary: {mode} {net} worst drop {report['worst'] * 1000:.1f} mV ({report['percent']:.2f}%)")

    with open(args.output, "w") as out:
        out.write(f"{'mode':<6} {'rail':<5} {'drop_mv':>8} {'drop_pct':>8}\n")
        for mode, net, millivolts, percent in rows:
            out.write(f"{mode:<6} {net:<5} {millivolts:8.1f} {percent:8.2f}\n")
    print(f"ir_summary: wrote {args.output}")


if __name__ == "__main__":
    main()
