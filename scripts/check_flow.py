#!/usr/bin/env python3
"""Slack and router markers of the flow's last stage, against the pending list."""
import argparse
import re
import sys
from pathlib import Path

SCENE = re.compile(r"^(\w+)_(slow|fast)\s+setup WNS\s+(-?[\d.]+)\s+TNS\s+(-?[\d.]+)\s+hold WNS\s+(-?[\d.]+)\s+TNS\s+(-?[\d.]+)\s*$")
SCENES = {f"{mode}_{corner}" for mode in ("func", "shift") for corner in ("slow", "fast")}


def pending_keys(path):
    keys = []
    for line in Path(path).read_text().splitlines():
        line = line.strip()
        if line and not line.startswith("#"):
            keys.append(line.split()[0])
    return keys


def listed(keys, item):
    for key in keys:
        pattern = "^" + re.escape(key).replace(r"\*", ".*") + "$"
        if re.match(pattern, item) or re.match(pattern, item.rsplit(":", 1)[0]):
            return True
    return False


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("summary", help="timing summary of the last stage")
    parser.add_argument("drc", help="router marker report")
    parser.add_argument("pending")
    parser.add_argument("--name", default="cse", help="the block's name in the pending list")
    args = parser.parse_args()

    misses = []
    try:
        keys = pending_keys(args.pending)
        seen = set()
        for line in Path(args.summary).read_text().splitlines():
            if not line.strip():
                continue
            match = SCENE.match(line)
            if not match:
                raise ValueError(f"unparsed line in {args.summary}: {line}")
            scene = f"{match.group(1)}_{match.group(2)}"
            seen.add(scene)
            setup = float(match.group(3))
            hold = float(match.group(5))
            print(f"flow: {scene} setup {setup:.1f} ps hold {hold:.1f} ps")
            if setup < 0 and not listed(keys, f"{args.name}:slack:setup/{match.group(1)}/{match.group(2)}"):
                misses.append(f"setup {setup:.1f} ps in {scene}")
            if hold < 0 and not listed(keys, f"{args.name}:slack:hold/{match.group(1)}/{match.group(2)}"):
                misses.append(f"hold {hold:.1f} ps in {scene}")
        if seen != SCENES:
            raise ValueError(f"scenes missing from {args.summary}: {sorted(SCENES - seen)}")
        markers = len(re.findall(r"violation type", Path(args.drc).read_text(), re.IGNORECASE))
        print(f"flow: {markers} router markers")
        if markers and not listed(keys, f"{args.name}:routing:rules"):
            misses.append(f"{markers} router markers")
    except (OSError, ValueError) as error:
        print(f"flow: FAIL {error}")
        return 1

    for miss in misses:
        print(f"flow: FAIL {miss}, not in the pending list")
    if misses:
        return 1
    print("flow: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
