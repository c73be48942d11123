#!/usr/bin/env python3
"""LVT and SLVT cell wrappers over the kit's RVT models."""

import argparse
import re
import sys

MODULE = re.compile(r"^\s*module\s+(\w+)\s*\(([^)]*)\)\s*;", re.M)
DECLARATION = re.compile(r"^\s*(input|output|inout)\s+([^;]+);", re.M)
CELL = re.compile(r"^\s*(\w+_ASAP7_75t_(?:L|SL))\s+\S+\s*\(", re.M)


def fail(message):
    print(f"cell_wrappers: {message}", file=sys.stderr)
    sys.exit(1)


def read_models(paths):
    models = {}
    for path in paths:
        try:
            text = open(path).read()
        except OSError as error:
            fail(f"cannot read {path}: {error.strerror}")
        for match in MODULE.finditer(text):
            body = text[match.end():text.find("endmodule", match.end())]
            directions = {}
            for declaration in DECLARATION.finditer(body):
                for port in declaration.group(2).split(","):
                    directions[port.strip()] = declaration.group(1)
            ports = [port.strip() for port in match.group(2).split(",") if port.strip()]
            models[match.group(1)] = [(port, directions.get(port)) for port in ports]
    return models


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("models", nargs="+")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    models = read_models(args.models)
    try:
        netlist = open(args.netlist).read()
    except OSError as error:
        fail(f"cannot read {args.netlist}: {error.strerror}")

    # Collect the LVT and SLVT cells that the netlist uses
    used = sorted(set(CELL.findall(netlist)) - set(models))
    lines = ["`timescale 1ns/10ps", ""]
    for cell in used:
        rvt = re.sub(r"_(L|SL)$", "_R", cell)
        if rvt not in models:
            fail(f"no RVT model {rvt} for {cell}")
        ports = models[rvt]
        if any(direction is None for _, direction in ports):
            fail(f"cannot read the port directions of {rvt}")
        lines.append(f"module {cell} ({', '.join(port for port, _ in ports)});")
        for port, direction in ports:
            lines.append(f"  {direction} {port};")
        connections = ", ".join(f".{port}({port})" for port, _ in ports)
        lines.append(f"  {rvt} u_cell ({connections});")
        lines.append("endmodule")
        lines.append("")

    with open(args.output, "w") as handle:
        handle.write("\n".join(lines))
    print(f"cell_wrappers: {len(used)} LVT and SLVT cells mapped to RVT models in {args.output}")


if __name__ == "__main__":
    main()
