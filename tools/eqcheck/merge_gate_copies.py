#!/usr/bin/env python3
"""Merge the scan stage's clock gate copies into their originals."""

import re
import sys

CELL = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\(([^;]*?)\);\n", re.S | re.M)
PIN = re.compile(r"\.(\w+)\(([^()]*)\)")
COPY = re.compile(r"^(.+)_group(\d)$")


def fail(message):
    print(f"merge_gate_copies: FAIL {message}")
    sys.exit(1)


def main():
    if len(sys.argv) != 3:
        fail("usage: merge_gate_copies.py NETLIST OUTPUT")
    text = open(sys.argv[1]).read()

    # Index the cells and the driver of each net
    cells = {}
    driver = {}
    for match in CELL.finditer(text):
        name = match.group(2).lstrip("\\")
        pins = {pin: net.strip() for pin, net in PIN.findall(match.group(3))}
        cells[name] = (match, match.group(1), pins)
        for pin in ("Y", "GCLK"):
            if pin in pins:
                driver[pins[pin]] = name

    # Follow a net back through buffers and inverters
    def source(net):
        inverted = 0
        for _ in range(100):
            name = driver.get(net)
            if name is None:
                return net, inverted
            _, master, pins = cells[name]
            if not re.match(r"(BUF|INV|HB|CKINV)", master) or "A" not in pins:
                return name, inverted
            inverted ^= master.startswith(("INV", "CKINV"))
            net = pins["A"]
        fail(f"no source found for {net}")

    # Check each copy against its original
    # A copy must share the original's enable, take its clock from a group
    # clock mux and its test enable from a scan enable port. With the scan
    # enables held at 0 every group mux passes clk, so the copy's output is
    # the original's and its registers can hang on the original.
    rename = {}
    removed = []
    for name, (match, master, pins) in cells.items():
        copy = COPY.match(name)
        if not copy or not master.startswith("ICG"):
            continue
        original = cells.get(copy.group(1))
        if original is None or not original[1].startswith("ICG"):
            fail(f"{name} has no original gate")
        original_pins = original[2]
        if source(pins["ENA"]) != source(original_pins["ENA"]):
            fail(f"{name} has another enable than {copy.group(1)}")
        for gate, gate_pins in ((name, pins), (copy.group(1), original_pins)):
            clock_source, clock_inverted = source(gate_pins["CLK"])
            if not re.search(r"u_group_mux\[\d\]\.u_mux$", clock_source) or clock_inverted:
                fail(f"{gate} is clocked from {clock_source}, not from a group clock mux")
            enable_source, _ = source(gate_pins["SE"])
            if not re.match(r"scan_en\[\d\]$", enable_source.lstrip("\\").strip()):
                fail(f"{gate} takes its test enable from {enable_source}, not from a scan enable port")
        rename[pins["GCLK"]] = original_pins["GCLK"]
        removed.append(match)

    # Remove the copies and move their loads to the originals' outputs
    for match in sorted(removed, key=lambda match: -match.start()):
        text = text[:match.start()] + text[match.end():]

    def connect(match):
        net = match.group(2).strip()
        if net not in rename:
            return match.group(0)
        target = rename[net]
        return f"{match.group(1)}({target}{' ' if target.startswith(chr(92)) else ''})"

    text = re.sub(r"(\.\w+)\(([^()]*)\)", connect, text)
    open(sys.argv[2], "w").write(text)
    print(f"merge_gate_copies: {len(removed)} gate copies merged into their originals")


if __name__ == "__main__":
    main()
