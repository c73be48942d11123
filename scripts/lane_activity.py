#!/usr/bin/env python3
"""Lane term register activity in a trace of the peak run."""

import argparse
import re
import sys

FIGURE = re.compile(r"^FIGURE (\w+) (\S+)$")
LANES_LINE = re.compile(r"^\[\d+\] LANES (\d+)$")
LANE_SCOPE = re.compile(r"^g_lane\[(\d+)\]$")
TERMS = ("term_i", "term_q")
UNITS = {"s": 1e15, "ms": 1e12, "us": 1e9, "ns": 1e6, "ps": 1e3, "fs": 1.0}


def fail(message):
    print(f"lane_activity: FAIL {message}")
    sys.exit(1)


def read_log(path):
    """Return the run's figures and LANES, and check that it passed."""
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    figures = {}
    lanes = None
    for line in lines:
        match = FIGURE.match(line)
        if match:
            figures[match.group(1)] = float(match.group(2))
        match = LANES_LINE.match(line)
        if match:
            lanes = int(match.group(1))
    verdicts = [line for line in lines if not line.startswith("- ")]
    if not verdicts or verdicts[-1] != "BENCH PASS":
        fail(f"{path} does not end in BENCH PASS")
    if lanes is None:
        fail(f"{path} has no LANES line")
    return figures, lanes


def read_header(handle, path):
    """Map each traced identifier to its lane and width, and find the bench clock."""
    scopes = []
    terms = {}
    clock = None
    unit_fs = None
    for line in handle:
        words = line.split()
        if not words:
            continue
        if words[0] == "$timescale":
            text = "".join(words[1:-1]) if words[-1] == "$end" else "".join(words[1:])
            if not text:
                text = "".join(next(handle).split()[:-1])
            match = re.match(r"^(\d+)(\w+)$", text)
            if not match or match.group(2) not in UNITS:
                fail(f"{path}: cannot read the timescale '{text}'")
            unit_fs = int(match.group(1)) * UNITS[match.group(2)]
        elif words[0] == "$scope":
            scopes.append(words[2])
        elif words[0] == "$upscope":
            scopes.pop()
        elif words[0] == "$var":
            width, code, name = int(words[2]), words[3], words[4]
            lane = None
            if len(scopes) >= 2 and scopes[-1] == "u_lane":
                match = LANE_SCOPE.match(scopes[-2])
                if match:
                    lane = int(match.group(1))
            if lane is not None and name in TERMS:
                terms[code] = (lane, width)
            elif name == "clk" and scopes[-1] == "bench":
                clock = code
        elif words[0] == "$enddefinitions":
            break
    if unit_fs is None:
        fail(f"{path}: no timescale")
    if clock is None:
        fail(f"{path}: the bench clock is not traced")
    if not terms:
        fail(f"{path}: no lane term register is traced")
    return terms, clock, unit_fs


def count_toggles(path, low_ns, high_ns):
    """Count term bit toggles of each lane and rising clock edges in (low, high]."""
    with open(path) as handle:
        terms, clock, unit_fs = read_header(handle, path)
        low = low_ns * 1e6 / unit_fs
        high = high_ns * 1e6 / unit_fs
        lanes = sorted({lane for lane, _ in terms.values()})
        bits = {lane: 0 for lane in lanes}
        for lane, width in terms.values():
            bits[lane] += width
        toggles = {lane: 0 for lane in lanes}
        values = {}
        edges = 0
        time = 0
        last_time = 0
        inside = False
        lines = 0
        print(f"lane_activity: {len(lanes)} lanes of {sorted(set(bits.values()))} term bits traced in {path}")
        for line in handle:
            lines += 1
            if lines % 5000000 == 0:
                print(f"lane_activity: {lines} lines read, at {time * unit_fs / 1e6:.0f} ns")
            first = line[0]
            if first == "#":
                time = int(line[1:])
                last_time = time
                inside = low < time <= high
            elif first == "b":
                value, code = line[1:].split()
                entry = terms.get(code)
                if entry is None:
                    continue
                number = int(value, 2)
                if inside and code in values:
                    toggles[entry[0]] += bin(number ^ values[code]).count("1")
                values[code] = number
            elif first in "01" and line[1:].strip() == clock:
                if inside and first == "1":
                    edges += 1
    return lanes, bits, toggles, edges, last_time * unit_fs / 1e6


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("trace", help="value change dump of the run, with the lane term registers and the bench clock")
    parser.add_argument("log", help="log of the same run, with its FIGURE and LANES lines")
    parser.add_argument("--from-ns", type=float, help="window start in place of FIGURE peak_start_ns")
    parser.add_argument("--to-ns", type=float, help="window end in place of FIGURE peak_end_ns")
    parser.add_argument("--limit", type=float, default=0.45, help="least toggles a term bit and cycle")
    args = parser.parse_args()

    # Take the window from the run's bracket unless given
    figures, lanes_read = read_log(args.log)
    low = args.from_ns if args.from_ns is not None else figures.get("peak_start_ns")
    high = args.to_ns if args.to_ns is not None else figures.get("peak_end_ns")
    if low is None or high is None:
        fail(f"{args.log} has no peak_start_ns or peak_end_ns figure")
    if high <= low:
        fail(f"window {low:.1f} to {high:.1f} ns is empty")
    print(f"lane_activity: window {low:.1f} to {high:.1f} ns, limit {args.limit} toggles a bit and cycle")

    lanes, bits, toggles, edges, end_ns = count_toggles(args.trace, low, high)
    if high > end_ns:
        fail(f"window ends at {high:.1f} ns, after the trace at {end_ns:.1f} ns")
    if lanes != list(range(lanes_read)):
        fail(f"the trace holds lanes {lanes[0]} to {lanes[-1]} ({len(lanes)}), the run read LANES {lanes_read}")
    if edges == 0:
        fail("no clock edge inside the window")

    # Report every lane, then the verdict
    low_lanes = []
    for lane in lanes:
        rate = toggles[lane] / (bits[lane] * edges)
        flag = "" if rate >= args.limit else "  under the limit"
        print(f"lane {lane:3d}: {toggles[lane]:9d} toggles of {bits[lane]} bits in {edges} cycles, {rate:.3f}{flag}")
        if rate < args.limit:
            low_lanes.append(lane)
    rates = [toggles[lane] / (bits[lane] * edges) for lane in lanes]
    print(f"lane_activity: {len(lanes)} lanes, {edges} cycles, rates {min(rates):.3f} to {max(rates):.3f}")
    if low_lanes:
        fail(f"{len(low_lanes)} of {len(lanes)} lanes under {args.limit} toggles a bit and cycle")
    print(f"lane_activity: PASS every lane at {args.limit} or more")


if __name__ == "__main__":
    main()
