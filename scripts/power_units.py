#!/usr/bin/env python3
"""Power and gated flops by unit."""

import argparse
import json
import re
import sys

CELL = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\(([^()]*)\)")
FLOP = re.compile(r"^(SDFH|DFFHQN|DFFHQ|DFFASRHQN|SDFL|DFFL)")
GATE = re.compile(r"^ICGx")
PASSING = re.compile(r"^(BUF|INV|CKINV|HB)")
MEMORY = re.compile(r"^fakeram")
EMPTY = re.compile(r"^(FILLER|TAP|DECAP|PHY_|ENDCAP)")

# Sub-units of the extractor and the store get rows of their own
SPLIT = {"u_extractor", "u_store", "u_lanes"}


def fail(message):
    print(f"power_units: FAIL {message}")
    sys.exit(1)


def plain(name):
    return name.lstrip("\\").strip()


def inner_name(name, prefix):
    return name[len(prefix):] if prefix and name.startswith(prefix) else name


def unit_of(instance, prefix=""):
    parts = re.split(r"\.", inner_name(plain(instance), prefix))
    if not parts[0].startswith("u_"):
        return None
    if parts[0] in SPLIT and len(parts) > 2 and parts[1].startswith(("u_", "g_")) and not parts[1].endswith("_gate"):
        name = re.sub(r"\[\d+\]", "", parts[1])
        return f"{parts[0]}.{name}"
    return parts[0]


def read_netlist(path):
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    cells = {}
    driver = {}
    for match in CELL.finditer(text):
        master, name, body = match.group(1), plain(match.group(2)), match.group(3)
        if master in ("module", "input", "output", "wire"):
            continue
        pins = {pin: net.strip() for pin, net in PIN.findall(body)}
        cells[name] = (master, pins)
        for pin in ("Y", "GCLK", "QN", "Q", "CON", "SN"):
            if pin in pins and pins[pin]:
                driver[pins[pin]] = name
    if not cells:
        fail(f"no cells found in {path}")
    return cells, driver


def gate_behind(cells, driver, net):
    """Return the gate that clocks a net, through buffers and inverters."""
    for _ in range(64):
        source = driver.get(net)
        if source is None:
            return None
        master, pins = cells[source]
        if GATE.match(master):
            return source
        if not PASSING.match(master) or "A" not in pins:
            return None
        net = pins["A"]
    return None


def source_of(cells, driver, instance, prefix):
    """Return the first named cell in front of a repair buffer."""
    name = instance
    for _ in range(64):
        if unit_of(name, prefix) is not None or name not in cells:
            return name
        master, pins = cells[name]
        if not PASSING.match(master) or "A" not in pins or pins["A"] not in driver:
            return name
        name = driver[pins["A"]]
    return name


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("instances", help="power/instances.tsv of a sign-off power run")
    parser.add_argument("netlist", help="final netlist of the same layout")
    parser.add_argument("--report", help="report.json of the same run, to check the sum")
    parser.add_argument("--json", help="write the table as JSON")
    parser.add_argument("--prefix", default="", help="wrapper instance path in front of the unit names, such as u_core.")
    args = parser.parse_args()

    cells, driver = read_netlist(args.netlist)

    # Sum each instance's power into its unit
    rows = {}
    counted = set()
    total = 0.0
    macro = 0.0
    try:
        lines = open(args.instances).read().splitlines()
    except OSError as error:
        fail(f"cannot read {args.instances}: {error.strerror}")
    if not lines or lines[0].split("\t")[:2] != ["instance", "cell"]:
        fail(f"{args.instances} has no header line")
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        if len(fields) != 6:
            fail(f"{args.instances} line {number} has {len(fields)} fields")
        try:
            watts = float(fields[5])
        except ValueError:
            fail(f"{args.instances} line {number}: no power in '{fields[5]}'")
        instance, master = plain(fields[0]), fields[1]
        if MEMORY.match(master):
            macro += watts
            continue
        if EMPTY.match(master) and watts == 0.0:
            continue
        unit = unit_of(instance, args.prefix)
        if unit is None and inner_name(instance, args.prefix).startswith(("clkbuf", "clkload", "cts")):
            unit = "clock tree"
        elif unit is None:
            unit = unit_of(source_of(cells, driver, instance, args.prefix), args.prefix) or "other buffers"
        row = rows.setdefault(unit, {"power_mw": 0.0, "flops": 0, "gated": 0, "gates": 0})
        row["power_mw"] += watts * 1000.0
        total += watts
        if instance not in cells:
            fail(f"{instance} of {args.instances} is not in {args.netlist}")
        if FLOP.match(master):
            row["flops"] += 1
            gate = gate_behind(cells, driver, cells[instance][1].get("CLK", ""))
            if gate is not None and not inner_name(gate, args.prefix).startswith("u_clock_ctrl."):
                row["gated"] += 1
            if gate is not None and gate not in counted:
                counted.add(gate)
                gate_unit = unit_of(gate, args.prefix) or unit
                rows.setdefault(gate_unit, {"power_mw": 0.0, "flops": 0, "gated": 0, "gates": 0})["gates"] += 1

    # Check the sum against the run's own figures
    if args.report:
        try:
            figures = json.load(open(args.report))["figures"]
            outside = figures["power_mw"] - figures["macro_power_mw"]
        except (OSError, KeyError, ValueError) as error:
            fail(f"cannot read power figures from {args.report}: {error}")
        if abs(total * 1000.0 - outside) > 0.01 * outside:
            fail(f"instances sum to {total * 1000.0:.2f} mW outside the memories, the run reports {outside:.2f}")

    # Print the table
    print(f"{'unit':28s} {'mW':>8s} {'flops':>7s} {'gated':>7s} {'share':>7s} {'gates':>6s}")
    flops = gated = 0
    for unit in sorted(rows, key=lambda name: -rows[name]["power_mw"]):
        row = rows[unit]
        share = 100.0 * row["gated"] / row["flops"] if row["flops"] else 0.0
        print(f"{unit:28s} {row['power_mw']:8.2f} {row['flops']:7d} {row['gated']:7d} {share:6.1f}% {row['gates']:6d}")
        flops += row["flops"]
        gated += row["gated"]
    print(f"{'outside the memories':28s} {total * 1000.0:8.2f} {flops:7d} {gated:7d} "
          f"{100.0 * gated / max(flops, 1):6.1f}%")
    print(f"{'memories':28s} {macro * 1000.0:8.2f}")
    if args.json:
        json.dump({"units": rows, "outside_mw": total * 1000.0, "memories_mw": macro * 1000.0,
                   "flops": flops, "gated": gated}, open(args.json, "w"), indent=1)


if __name__ == "__main__":
    main()
