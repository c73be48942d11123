#!/usr/bin/env python3
"""Copy a netlist with one pin of one instance tied to a constant.

The chain bench's negative runs use it to plant a fault in the routed
netlist, such as a shift-phase clock gate whose enable is stuck at 0.
"""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("instance", help="instance name as the netlist writes it, without the escape")
    parser.add_argument("pin")
    parser.add_argument("value", choices=("0", "1"))
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    try:
        text = open(args.netlist).read()
    except OSError as error:
        sys.exit(f"tie_pin: cannot read {args.netlist}: {error.strerror}")

    # The instance line and its pin list run to the closing ");"
    name = re.escape(args.instance)
    instance = re.compile(r"^(\s*\w+\s+\\?" + name + r"\s+\()(.*?)(\);)", re.S | re.M)
    found = list(instance.finditer(text))
    if len(found) != 1:
        sys.exit(f"tie_pin: {len(found)} instances named {args.instance} in {args.netlist}, not 1")
    match = found[0]
    pins, count = re.subn(r"\." + re.escape(args.pin) + r"\(([^()]*)\)",
                          f".{args.pin}(1'b{args.value})", match.group(2))
    if count != 1:
        sys.exit(f"tie_pin: {args.instance} has {count} pins named {args.pin}, not 1")
    text = text[:match.start(2)] + pins + text[match.end(2):]
    with open(args.output, "w") as handle:
        handle.write(text)
    print(f"tie_pin: {args.instance}/{args.pin} tied to {args.value} in {args.output}")


if __name__ == "__main__":
    main()
