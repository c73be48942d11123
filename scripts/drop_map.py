#!/usr/bin/env python3
"""Supply drop map from the sign-off IR run"""

import argparse
import csv
import struct
import sys
import zlib


def read_voltages(path):
    points = []
    with open(path, newline="") as handle:
        for row in csv.DictReader(handle):
            points.append((float(row["X location"]), float(row["Y location"]), float(row["Voltage"])))
    if not points:
        raise ValueError(f"{path} holds no voltages")
    return points


def colour(fraction):
    # Dark blue through green and yellow to red
    stops = [(0.0, (20, 30, 110)), (0.35, (30, 150, 160)), (0.6, (90, 190, 70)),
             (0.8, (240, 210, 40)), (1.0, (210, 40, 30))]
    fraction = min(max(fraction, 0.0), 1.0)
    for (low, low_rgb), (high, high_rgb) in zip(stops, stops[1:]):
        if fraction <= high:
            t = (fraction - low) / (high - low)
            return tuple(round(a + (b - a) * t) for a, b in zip(low_rgb, high_rgb))
    return stops[-1][1]


def write_png(path, pixels, width, height):
    rows = b"".join(b"\x00" + bytes(pixels[y * width * 3:(y + 1) * width * 3]) for y in range(height))
    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)
    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        handle.write(chunk(b"IEND", b""))


def drop_grid(points, supply, ground, bin_um, x_span, y_span):
    columns = int(x_span / bin_um) + 1
    rows = int(y_span / bin_um) + 1
    grid = [[0.0] * columns for _ in range(rows)]
    for x, y, volts in points:
        drop = supply - volts if not ground else volts
        column = min(int(x / bin_um), columns - 1)
        row = min(int(y / bin_um), rows - 1)
        grid[row][column] = max(grid[row][column], drop)
    return grid


def main():
    parser = argparse.ArgumentParser(description="Draw the worst drop of each rail in bins over the die")
    parser.add_argument("ir_dir", help="the IR folder of a sign-off run, with VDD.voltage.csv and VSS.voltage.csv")
    parser.add_argument("png")
    parser.add_argument("--supply", type=float, required=True, help="nominal supply of the power corner, in V")
    parser.add_argument("--bin", type=float, default=2.0, help="bin size in um")
    parser.add_argument("--scale", type=int, default=3, help="pixels per bin")
    args = parser.parse_args()

    try:
        rails = {"VDD": read_voltages(f"{args.ir_dir}/VDD.voltage.csv"),
                 "VSS": read_voltages(f"{args.ir_dir}/VSS.voltage.csv")}
    except (OSError, KeyError, ValueError) as error:
        print(f"drop map: FAIL {error}")
        return 1

    x_span = max(x for points in rails.values() for x, _, _ in points)
    y_span = max(y for points in rails.values() for _, y, _ in points)
    grids = {}
    worst = 0.0
    for rail, points in rails.items():
        grids[rail] = drop_grid(points, args.supply, rail == "VSS", args.bin, x_span, y_span)
        rail_worst = max(max(row) for row in grids[rail])
        worst = max(worst, rail_worst)
        print(f"drop map: {rail} worst {1000 * rail_worst:.2f} mV ({100 * rail_worst / args.supply:.2f}% of {args.supply} V)")

    # Draw the two rails side by side, north up, on one scale
    rows = len(grids["VDD"])
    columns = len(grids["VDD"][0])
    gap = 4
    width = (2 * columns * args.scale) + gap
    height = rows * args.scale
    pixels = bytearray([255] * (width * height * 3))
    for index, rail in enumerate(("VDD", "VSS")):
        left = index * (columns * args.scale + gap)
        for row in range(rows):
            for column in range(columns):
                rgb = colour(grids[rail][row][column] / worst if worst > 0 else 0.0)
                for dy in range(args.scale):
                    y = height - 1 - (row * args.scale + dy)
                    for dx in range(args.scale):
                        offset = (y * width + left + column * args.scale + dx) * 3
                        pixels[offset:offset + 3] = bytes(rgb)
    write_png(args.png, pixels, width, height)
    print(f"drop map: wrote {args.png}, VDD left and VSS right, red at {1000 * worst:.2f} mV")
    return 0


if __name__ == "__main__":
    sys.exit(main())
