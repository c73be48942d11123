#!/usr/bin/env python3
"""Scan chains and group balance of a placed or routed layout."""

import argparse
import re
import sys

from layout_db import CheckError, Layout, kit_masters

GROUPS = 4
LONGEST_CHAIN = 450
BALANCE_PCT = 5.0
GROUP_MUX = re.compile(r"u_group_mux\[(\d)\]\.u_mux$")
RING_MUX = re.compile(r"u_ring_mux\.u_mux$")


class Netlist:
    """Drivers and pins of every net."""

    def __init__(self, layout, masters):
        self.layout = layout
        self.masters = masters
        self.net_of = {}
        self.driver = {}
        for net, members in layout.nets.items():
            for inst, pin in members:
                self.net_of[(inst, pin)] = net
                if inst == "PIN":
                    if layout.pins.get(pin, ("",))[0] == "INPUT":
                        self.driver[net] = (inst, pin)
                    continue
                master = self.master(inst)
                if master is not None and pin in master.outputs:
                    self.driver[net] = (inst, pin)

    def master(self, inst):
        entry = self.layout.components.get(inst)
        return self.masters.get(entry[0]) if entry else None

    def source(self, inst, pin):
        """The driver of the net on this pin, or None if it has no driver."""
        net = self.net_of.get((inst, pin))
        return self.driver.get(net) if net else None


def is_repeater(name):
    return re.match(r"(BUF|INV|HB|CKINV)", name) is not None


def back_through_repeaters(netlist, inst, pin):
    """The first driver upstream that is not a buffer or inverter."""
    seen = 0
    found = netlist.source(inst, pin)
    while found and found[0] != "PIN":
        master = netlist.master(found[0])
        if master is None or not is_repeater(master.name):
            return found
        inputs = sorted(master.inputs)
        found = netlist.source(found[0], inputs[0])
        seen += 1
        if seen > 10000:
            raise CheckError(f"a loop of buffers ends at {inst}/{pin}")
    return found


def clock_group(netlist, flop):
    """The group whose root mux clocks this flop, or a reason why none does."""
    inst, pin = flop, "CLK"
    for _ in range(200):
        found = back_through_repeaters(netlist, inst, pin)
        if found is None:
            return None, "undriven clock"
        if found[0] == "PIN":
            return None, f"clock straight from port {found[1]}"
        name = found[0]
        match = GROUP_MUX.search(name)
        if match:
            return int(match.group(1)), ""
        master = netlist.master(name)
        if RING_MUX.search(name):
            inst, pin = name, "A1"
        elif master is not None and master.name.startswith("ICG"):
            inst, pin = name, "CLK"
        else:
            return None, f"clock from {name} ({master.name if master else '?'})"
    return None, "clock path too deep"


def trace_chain(netlist, chain):
    """Flops of one chain from scan_in to scan_out, or a reason."""
    flops = []
    found = back_through_repeaters(netlist, "PIN", f"scan_out[{chain}]")
    while True:
        if found is None:
            return flops, "the chain is broken"
        if found[0] == "PIN":
            if found[1] != f"scan_in[{chain}]":
                return flops, f"the chain starts at {found[1]}"
            flops.reverse()
            return flops, ""
        inst, pin = found
        master = netlist.master(inst)
        if master is None or not master.name.startswith("SDFH") or pin != "QN":
            return flops, f"{inst}/{pin} is no scan flop output"
        if inst in flops:
            return flops, f"the chain loops at {inst}"
        flops.append(inst)
        found = back_through_repeaters(netlist, inst, "SI")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    args = parser.parse_args()
    failures = []
    try:
        layout = Layout(args.def_file)
        netlist = Netlist(layout, kit_masters())
    except CheckError as error:
        print(f"scan: FAIL {error}")
        return 1

    # Find the chains by their ports
    chains = sorted(int(m.group(1)) for m in (re.match(r"scan_in\[(\d+)\]$", p) for p in layout.pins) if m)
    if not chains or len(chains) % GROUPS:
        print(f"scan: FAIL {len(chains)} scan_in ports, not a multiple of {GROUPS}")
        return 1
    per_group = len(chains) // GROUPS
    print(f"scan: {len(chains)} chains, {per_group} a group, in {args.def_file}")

    # Trace every chain and the group of each of its flops
    scan_flops = {name for name, entry in layout.components.items() if entry[0].startswith("SDFH")}
    chained = {}
    group_counts = [0] * GROUPS
    longest = 0
    for chain in chains:
        flops, problem = trace_chain(netlist, chain)
        group = chain // per_group
        if problem:
            failures.append(f"chain {chain}: {problem} after {len(flops)} flops")
            continue
        longest = max(longest, len(flops))
        if len(flops) > LONGEST_CHAIN:
            failures.append(f"chain {chain} has {len(flops)} flops, over {LONGEST_CHAIN}")
        strays = 0
        for flop in flops:
            if flop in chained:
                failures.append(f"{flop} is in chains {chained[flop]} and {chain}")
            chained[flop] = chain
            clocked, reason = clock_group(netlist, flop)
            if clocked != group:
                strays += 1
                if strays == 1:
                    failures.append(f"chain {chain} of group {group} holds {flop}, clocked by group {clocked} {reason}".rstrip())
        if strays > 1:
            failures.append(f"chain {chain} holds {strays} flops of other groups")
        group_counts[group] += len(flops)
    print(f"scan: longest chain {longest} flops (at most {LONGEST_CHAIN})")

    # Every scan flop must be on a chain
    loose = sorted(scan_flops - set(chained))
    if loose:
        failures.append(f"{len(loose)} scan flops on no chain, such as {loose[0]}")

    # Compare the group sizes
    for group, count in enumerate(group_counts):
        print(f"scan: group {group} {count} flops")
    if min(group_counts) == 0:
        failures.append("a group has no flop")
    else:
        spread = 100.0 * (max(group_counts) / min(group_counts) - 1.0)
        print(f"scan: group sizes within {spread:.1f}% (at most {BALANCE_PCT:.0f}%)")
        if spread > BALANCE_PCT:
            failures.append(f"group sizes differ by {spread:.1f}%")

    for failure in failures:
        print(f"scan: FAIL {failure}")
    if failures:
        return 1
    print("scan: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
