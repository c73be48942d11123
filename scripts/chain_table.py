#!/usr/bin/env python3
"""Scan chain tables for the chain testbench."""

import argparse
import re
import sys

GROUPS = 4
LINE = re.compile(r"^chain\s+(\d+)\s+group\s+(\d+)\s+length\s+(\d+)\s+first\s+(\S+)(?:\s+at\s+\S+\s+\S+)?"
                  r"\s+last\s+(\S+)(?:\s+at\s+\S+\s+\S+)?\s*$")
CELL = re.compile(r"^\s*(\w+)\s+(\S+)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\(([^()]*)\)")
SCAN_ENABLE = re.compile(r"^scan_en\[(\d+)\]$")

# Registers loaded from SRAM read data. The memory model returns unknown
# data after a clock edge without an access, and the memories are clocked
# during shift, so these capture unknowns. u_table.table_access_rdata loads
# the table memory's read data in the capture cycle whenever the shifted-in
# state has the ring read return flag set (rtl/cse_table.sv), so it depends
# on the seed.
MEMORY_REGISTERS = r"(u_store\.g_bank\[\d+\]\.u_bank\.word|u_table\.table_data|u_table\.table_access_rdata)\[\d+\]"


def fail(message):
    print(f"chain_table: {message}", file=sys.stderr)
    sys.exit(1)


def read_cells(path):
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    cells = []
    for match in CELL.finditer(text):
        pins = {pin: net.strip() for pin, net in PIN.findall(match.group(3))}
        cells.append((match.group(1), match.group(2), pins))
    return cells


def buffer_drivers(cells):
    """Map each buffer and inverter output to its input, and list the inverters."""
    driver = {}
    inverted = set()
    for cell, _, pins in cells:
        if cell.startswith(("BUF", "INV", "CKINV")) and "A" in pins and "Y" in pins:
            driver[pins["Y"]] = pins["A"]
            if not cell.startswith("BUF"):
                inverted.add(pins["Y"])
    return driver, inverted


def trace_chains(cells, count):
    driver, _ = buffer_drivers(cells)

    # Map scan outputs to flops
    scan_input = {}
    flop_of_output = {}
    for cell, name, pins in cells:
        if cell.startswith("SDFH"):
            scan_input[name] = pins.get("SI", "")
            flop_of_output[pins.get("QN", "")] = name

    # Link each flop to the flop or port that feeds its scan input
    follower = {}
    for name, net in scan_input.items():
        while net in driver:
            net = driver[net]
        follower[flop_of_output.get(net, net)] = name

    chains = []
    for chain in range(count):
        order = []
        current = f"scan_in[{chain}]"
        while current in follower and len(order) <= len(scan_input):
            current = follower[current]
            order.append(current)
        chains.append(order)
    return chains


def trace_gates(cells, chains, per_group):
    """Find the clock gate in front of every chain flop.

    Returns the gates in name order, each as (instance, group, scan enable
    root, positions), where positions are (chain, index from scan_in).
    """
    driver, inverted = buffer_drivers(cells)
    gate_of_output = {}
    gate_pins = {}
    flop_clock = {}
    for cell, name, pins in cells:
        if cell.startswith("ICG"):
            gate_of_output[pins.get("GCLK", "")] = name
            gate_pins[name] = pins
        elif cell.startswith("SDFH"):
            flop_clock[name] = pins.get("CLK", "")

    def root(net):
        inversions = 0
        while net in driver:
            inversions += net in inverted
            net = driver[net]
        return net, inversions

    # Walk each flop clock back through the tree buffers to its source
    positions = {}
    for chain, order in enumerate(chains):
        for index, name in enumerate(order):
            net, inversions = root(flop_clock.get(name, ""))
            gate = gate_of_output.get(net)
            if gate is None:
                continue
            if inversions % 2:
                fail(f"{name} is clocked by the inverted output of {gate}")
            positions.setdefault(gate, []).append((chain, index))

    gates = []
    for gate in sorted(positions, key=natural):
        groups = sorted({chain // per_group for chain, _ in positions[gate]})
        if len(groups) != 1:
            fail(f"{gate} clocks flops of groups {groups}")
        upstream, _ = root(gate_pins[gate].get("CLK", ""))
        if upstream in gate_of_output:
            fail(f"{gate} is clocked by another gate, {gate_of_output[upstream]}")

        # A scan enable that reaches a port must be the group's own
        enable, _ = root(gate_pins[gate].get("SE", ""))
        port = SCAN_ENABLE.match(enable)
        if port and int(port.group(1)) != groups[0]:
            fail(f"{gate} of group {groups[0]} takes its scan enable from {enable}")
        gates.append((gate, groups[0], enable, positions[gate]))
    return gates, len(gate_pins)


def natural(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


def plain(name):
    return name.lstrip("\\")


def reference(name, pin):
    """Hierarchical reference to a pin of an instance of the netlist top."""
    if name.startswith("\\"):
        return f"dut.{name} .{pin}"
    return f"dut.{name}.{pin}"


def write_gates(gates, chains, table_path, probes_path, netlist):
    gate_of = {}
    for number, (_, _, _, positions) in enumerate(gates):
        for position in positions:
            gate_of[position] = number

    # Table of gates and of every chain position
    with open(table_path, "w") as handle:
        for number, (name, group, enable, positions) in enumerate(gates):
            handle.write(f"gate {number} group {group} flops {len(positions)} "
                         f"se {plain(enable) or '-'} {plain(name)}\n")
        for chain, order in enumerate(chains):
            for index in range(len(order)):
                handle.write(f"flop {chain} {index} {gate_of.get((chain, index), 'none')}\n")

    # Probes of every gate enable and gated flop input, for the bench
    lines = [f"// Clock gate probes of {netlist}", "", f"localparam int GATES = {len(gates)};", "",
             "task automatic sample_gates();"]
    for number, (name, _, _, _) in enumerate(gates):
        lines.append(f"  gate_enable[{number}] = {reference(name, 'ENA')};")
    for chain, order in enumerate(chains):
        for index, name in enumerate(order):
            if (chain, index) in gate_of:
                lines.append(f"  flop_input[{chain}][{index}] = {reference(name, 'D')};")
    lines += ["endtask", ""]
    with open(probes_path, "w") as handle:
        handle.write("\n".join(lines))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("chains", help="chains.txt of the layout")
    parser.add_argument("-o", "--output", required=True, help="length table, one hex length a line")
    parser.add_argument("--count", type=int, required=True, help="scan chains of the block, a multiple of 4")
    parser.add_argument("--engine", default="", help="instance path of the engine in the netlist, with its dot")
    parser.add_argument("--netlist", help="routed netlist to trace the chains and clock gates in")
    parser.add_argument("--memory-output", help="chain and position of every memory read register")
    parser.add_argument("--gate-table", help="clock gate of every chain position, and each gate's group")
    parser.add_argument("--gate-probes", help="bench include that samples every gate enable and gated flop input")
    args = parser.parse_args()
    if args.count < GROUPS or args.count % GROUPS:
        fail(f"--count {args.count} is not a positive multiple of {GROUPS}")
    count = args.count
    per_group = count // GROUPS
    memory_registers = re.compile(r"^\\?" + re.escape(args.engine) + MEMORY_REGISTERS)

    # Read the chain list
    try:
        with open(args.chains) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        fail(f"cannot read {args.chains}: {error.strerror}")

    entries = []
    for number, text in enumerate(lines, 1):
        if not text.strip():
            continue
        match = LINE.match(text)
        if not match:
            fail(f"{args.chains}:{number}: cannot parse '{text}'")
        entries.append((number, *(int(match.group(i)) for i in (1, 2, 3))))

    # Refuse a list of another block before judging its groups
    if len(entries) != count:
        fail(f"{args.chains} lists {len(entries)} chains, the block has {count}")

    lengths = {}
    for number, chain, group, length in entries:
        if chain >= count or chain in lengths:
            fail(f"{args.chains}:{number}: chain {chain} out of range or repeated")
        if group != chain // per_group:
            fail(f"{args.chains}:{number}: chain {chain} is in group {group}, expected {chain // per_group}")
        if length < 1:
            fail(f"{args.chains}:{number}: chain {chain} has length {length}")
        lengths[chain] = length

    # Write one hex length a line, chain 0 first
    with open(args.output, "w") as handle:
        for chain in range(count):
            handle.write(f"{lengths[chain]:x}\n")

    if not args.netlist:
        if args.memory_output or args.gate_table or args.gate_probes:
            fail("the memory registers and the gate table need --netlist")
    else:
        cells = read_cells(args.netlist)
        chains = trace_chains(cells, count)
        traced = sum(len(order) for order in chains)
        print(f"chain_table: {traced} flops traced in {args.netlist}")

    # List the memory read registers by chain and position from scan_in
    if args.memory_output:
        memory_count = 0
        with open(args.memory_output, "w") as handle:
            for chain, order in enumerate(chains):
                for position, name in enumerate(order):
                    if memory_registers.match(name):
                        handle.write(f"{chain} {position}\n")
                        memory_count += 1
        if memory_count == 0:
            fail(f"no memory read registers found on the chains of {args.netlist}")
        print(f"chain_table: {memory_count} memory read registers written to {args.memory_output}")

    # Map every chain position to its clock gate
    if args.gate_table or args.gate_probes:
        if not (args.gate_table and args.gate_probes):
            fail("--gate-table and --gate-probes go together")
        for chain, order in enumerate(chains):
            if len(order) != lengths[chain]:
                fail(f"chain {chain} traces to {len(order)} flops in {args.netlist}, the list gives {lengths[chain]}")
        gates, icg_count = trace_gates(cells, chains, per_group)
        write_gates(gates, chains, args.gate_table, args.gate_probes, args.netlist)
        gated = [0] * GROUPS
        gate_count = [0] * GROUPS
        for _, group, _, positions in gates:
            gated[group] += len(positions)
            gate_count[group] += 1
        print(f"chain_table: {icg_count} clock gates in the netlist, {len(gates)} of them in front of scan flops, "
              f"written to {args.gate_table} and {args.gate_probes}")
        for group in range(GROUPS):
            print(f"chain_table: group {group}: {gate_count[group]} gates, {gated[group]} gated flops")

    shortest = min(lengths.values())
    longest = max(lengths.values())
    print(f"chain_table: {count} chains, lengths {shortest} to {longest}, {sum(lengths.values())} flops, written to {args.output}")


if __name__ == "__main__":
    main()
