#!/usr/bin/env python3
"""Scan chain length table for the chain testbench."""

import argparse
import re
import sys

CHAINS = 48
CHAINS_PER_GROUP = 12
LINE = re.compile(r"^chain\s+(\d+)\s+group\s+(\d+)\s+length\s+(\d+)\s+first\s+(\S+)(?:\s+at\s+\S+\s+\S+)?"
                  r"\s+last\s+(\S+)(?:\s+at\s+\S+\s+\S+)?\s*$")
CELL = re.compile(r"^\s*(\w+)\s+(\S+)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\(([^()]*)\)")

# Registers loaded from SRAM read data. The memory model returns unknown
# data after a clock edge without an access, and the memories are clocked
# during shift, so these capture unknowns. u_table.table_access_rdata loads
# the table memory's read data in the capture cycle whenever the shifted-in
# state has the ring read return flag set (rtl/cse_table.sv), so it depends
# on the seed.
MEMORY_REGISTERS = re.compile(
    r"^\\?(u_store\.g_bank\[\d+\]\.u_bank\.word|u_table\.table_data|u_table\.table_access_rdata)\[\d+\]")


def fail(message):
    print(f"chain_table: {message}", file=sys.stderr)
    sys.exit(1)


def trace_chains(path):
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")

    # Map buffer and inverter outputs to their inputs, and scan outputs to flops
    driver = {}
    scan_input = {}
    flop_of_output = {}
    for match in CELL.finditer(text):
        cell, name = match.group(1), match.group(2)
        pins = {pin: net.strip() for pin, net in PIN.findall(match.group(3))}
        if cell.startswith(("BUF", "INV", "CKINV")) and "A" in pins and "Y" in pins:
            driver[pins["Y"]] = pins["A"]
        elif cell.startswith("SDFH"):
            scan_input[name] = pins.get("SI", "")
            flop_of_output[pins.get("QN", "")] = name

    # Link each flop to the flop or port that feeds its scan input
    follower = {}
    for name, net in scan_input.items():
        while net in driver:
            net = driver[net]
        follower[flop_of_output.get(net, net)] = name

    chains = []
    for chain in range(CHAINS):
        order = []
        current = f"scan_in[{chain}]"
        while current in follower and len(order) <= len(scan_input):
            current = follower[current]
            order.append(current)
        chains.append(order)
    return chains


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("chains", help="chains.txt of the layout")
    parser.add_argument("-o", "--output", required=True, help="length table, one hex length a line")
    parser.add_argument("--netlist", help="routed netlist to find the memory read registers in")
    parser.add_argument("--memory-output", help="chain and position of every memory read register")
    args = parser.parse_args()

    # Read the chain list
    try:
        with open(args.chains) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        fail(f"cannot read {args.chains}: {error.strerror}")

    lengths = {}
    for number, text in enumerate(lines, 1):
        if not text.strip():
            continue
        match = LINE.match(text)
        if not match:
            fail(f"{args.chains}:{number}: cannot parse '{text}'")
        chain, group, length = (int(match.group(i)) for i in (1, 2, 3))
        if chain >= CHAINS or chain in lengths:
            fail(f"{args.chains}:{number}: chain {chain} out of range or repeated")
        if group != chain // CHAINS_PER_GROUP:
            fail(f"{args.chains}:{number}: chain {chain} is in group {group}, expected {chain // CHAINS_PER_GROUP}")
        if length < 1:
            fail(f"{args.chains}:{number}: chain {chain} has length {length}")
        lengths[chain] = length

    # Check that every chain is listed
    missing = [chain for chain in range(CHAINS) if chain not in lengths]
    if missing:
        fail(f"{args.chains}: chains {missing} missing")

    # Write one hex length a line, chain 0 first
    with open(args.output, "w") as handle:
        for chain in range(CHAINS):
            handle.write(f"{lengths[chain]:x}\n")

    # List the memory read registers by chain and position from scan_in
    if args.netlist and args.memory_output:
        chains = trace_chains(args.netlist)
        count = 0
        with open(args.memory_output, "w") as handle:
            for chain, order in enumerate(chains):
                for position, name in enumerate(order):
                    if MEMORY_REGISTERS.match(name):
                        handle.write(f"{chain} {position}\n")
                        count += 1
        traced = sum(len(order) for order in chains)
        if count == 0:
            fail(f"no memory read registers found on the chains of {args.netlist}")
        print(f"chain_table: {traced} flops traced in {args.netlist}, {count} memory read registers written to {args.memory_output}")

    shortest = min(lengths.values())
    longest = max(lengths.values())
    print(f"chain_table: {CHAINS} chains, lengths {shortest} to {longest}, {sum(lengths.values())} flops, written to {args.output}")


if __name__ == "__main__":
    main()
