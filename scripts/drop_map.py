#!/usr/bin/env python3
"""Supply drop map from the sign-off IR run"""

import argparse
import csv
import struct
import sys
import zlib

# Bitmap glyphs, five columns by seven rows, one hex byte a row
GLYPHS = {
    " ": "00000000000000", ".": "00000000000C0C", ",": "000000000C0408", "-": "0000001F000000",
    "(": "02040808080402", ")": "08040202020408", ":": "000C0C000C0C00", "%": "18190204081303",
    "/": "00010204081000", "_": "0000000000001F", "=": "00001F001F0000", "+": "0004041F040400",
    "0": "0E11131519110E", "1": "040C040404040E", "2": "0E11010204081F", "3": "1F02040201110E",
    "4": "02060A121F0202", "5": "1F101E0101110E", "6": "0608101E11110E", "7": "1F010204080808",
    "8": "0E11110E11110E", "9": "0E11110F01020C",
    "A": "0E11111F111111", "B": "1E11111E11111E", "C": "0E11101010110E", "D": "1C12111111121C",
    "E": "1F10101E10101F", "F": "1F10101E101010", "G": "0E11101711110F", "H": "1111111F111111",
    "I": "0E04040404040E", "J": "0702020202120C", "K": "11121418141211", "L": "1010101010101F",
    "M": "111B1515111111", "N": "11111915131111", "O": "0E11111111110E", "P": "1E11111E101010",
    "Q": "0E11111115120D", "R": "1E11111E141211", "S": "0F10100E01011E", "T": "1F040404040404",
    "U": "1111111111110E", "V": "1111110A0A0404", "W": "1111111515150A", "X": "11110A040A1111",
    "Y": "1111110A040404", "Z": "1F01020408101F",
    "a": "00000E010F110F", "b": "1010161911111E", "c": "00000E1010110E", "d": "01010D1311110F",
    "e": "00000E111F100E", "f": "0609081C080808", "g": "000F11110F010E", "h": "10101619111111",
    "i": "04000C0404040E", "j": "0200060202120C", "k": "10101214181412", "l": "0C04040404040E",
    "m": "00001A15151111", "n": "00001619111111", "o": "00000E1111110E", "p": "00001E111E1010",
    "q": "00000D130F0101", "r": "00001619101010", "s": "00000E100E011E", "t": "08081C08080906",
    "u": "0000111111130D", "v": "000011110A0A04", "w": "0000111115150A", "x": "0000110A040A11",
    "y": "000011110F010E", "z": "00001F0204081F",
}
TEXT_SCALE = 2
TEXT_HEIGHT = 7 * TEXT_SCALE
TEXT_ADVANCE = 6 * TEXT_SCALE
INK = (40, 40, 40)
MARGIN = 8
BAR_HEIGHT = 12
TICKS = 5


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


def text_width(text):
    return len(text) * TEXT_ADVANCE - TEXT_SCALE


class Canvas:
    def __init__(self, width, height):
        self.width = width
        self.height = height
        self.pixels = bytearray([255] * (width * height * 3))

    def fill(self, left, top, width, height, rgb):
        for y in range(max(top, 0), min(top + height, self.height)):
            for x in range(max(left, 0), min(left + width, self.width)):
                offset = (y * self.width + x) * 3
                self.pixels[offset:offset + 3] = bytes(rgb)

    def text(self, left, top, text):
        for index, character in enumerate(text):
            glyph = bytes.fromhex(GLYPHS[character])
            origin = left + index * TEXT_ADVANCE
            for row, bits in enumerate(glyph):
                for column in range(5):
                    if bits & (0x10 >> column):
                        self.fill(origin + column * TEXT_SCALE, top + row * TEXT_SCALE, TEXT_SCALE, TEXT_SCALE, INK)


def main():
    parser = argparse.ArgumentParser(description="Draw the worst drop of each rail in bins over the die")
    parser.add_argument("ir_dir", help="the IR folder of a sign-off run, with VDD.voltage.csv and VSS.voltage.csv")
    parser.add_argument("png")
    parser.add_argument("--supply", type=float, required=True, help="nominal supply of the power corner, in V")
    parser.add_argument("--mode", help="power mode of the run, named in each rail's title")
    parser.add_argument("--bin", type=float, default=2.0, help="bin size in um")
    parser.add_argument("--scale", type=int, default=3, help="pixels per bin")
    parser.add_argument("--top", type=float, help="drop in mV at the red end, to draw maps of two runs on one scale")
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
    titles = {}
    worst = 0.0
    for rail, points in rails.items():
        grids[rail] = drop_grid(points, args.supply, rail == "VSS", args.bin, x_span, y_span)
        rail_worst = max(max(row) for row in grids[rail])
        worst = max(worst, rail_worst)
        titles[rail] = f"{rail}, {args.mode} mode, worst {1000 * rail_worst:.2f} mV" if args.mode \
            else f"{rail}, worst {1000 * rail_worst:.2f} mV"
        print(f"drop map: {rail} worst {1000 * rail_worst:.2f} mV ({100 * rail_worst / args.supply:.2f}% of {args.supply} V)")
    if args.top is not None:
        if args.top * 1e-3 < worst:
            sys.exit(f"drop map: --top {args.top} mV is below the worst drop {1000 * worst:.2f} mV")
        worst = args.top * 1e-3
    worst_mv = 1000 * worst
    caption = "drop in mV, both rails on one scale"
    labels = [f"{worst_mv * step / (TICKS - 1):.2f}" for step in range(TICKS)]
    unknown = sorted({character for text in [caption, *titles.values(), *labels] for character in text} - set(GLYPHS))
    if unknown:
        print(f"drop map: FAIL no glyph for {''.join(unknown)!r} in the titles")
        return 1

    # Lay out a title above each rail and the colour scale below both
    rows = len(grids["VDD"])
    columns = len(grids["VDD"][0])
    map_width = columns * args.scale
    map_height = rows * args.scale
    slot = max(map_width, *(text_width(title) for title in titles.values()))
    gap = 4 if slot == map_width else 2 * TEXT_ADVANCE
    width = max(2 * slot + gap, text_width(caption), TICKS * text_width(labels[-1] + " ")) + 2 * MARGIN
    map_top = MARGIN + TEXT_HEIGHT + 6
    bar_top = map_top + map_height + 10
    label_top = bar_top + BAR_HEIGHT + 6
    caption_top = label_top + TEXT_HEIGHT + 6
    height = caption_top + TEXT_HEIGHT + MARGIN
    canvas = Canvas(width, height)

    # Draw the two rails side by side, north up, on one scale
    for index, rail in enumerate(("VDD", "VSS")):
        left = MARGIN + index * (slot + gap)
        canvas.text(left, MARGIN, titles[rail])
        for row in range(rows):
            for column in range(columns):
                rgb = colour(grids[rail][row][column] / worst if worst > 0 else 0.0)
                canvas.fill(left + column * args.scale, map_top + map_height - (row + 1) * args.scale,
                            args.scale, args.scale, rgb)

    # Draw the colour scale with its ticks in mV
    bar_width = width - 2 * MARGIN
    for x in range(bar_width):
        canvas.fill(MARGIN + x, bar_top, 1, BAR_HEIGHT, colour(x / (bar_width - 1)))
    for step, label in enumerate(labels):
        x = MARGIN + round(step * (bar_width - 1) / (TICKS - 1))
        canvas.fill(x, bar_top + BAR_HEIGHT, 1, 4, INK)
        left = min(max(x - text_width(label) // 2, MARGIN), width - MARGIN - text_width(label))
        canvas.text(left, label_top, label)
    canvas.text(MARGIN, caption_top, caption)

    write_png(args.png, canvas.pixels, width, height)
    mode = f" in {args.mode}" if args.mode else ""
    print(f"drop map: wrote {args.png}, VDD left and VSS right{mode}, scale 0 to {worst_mv:.2f} mV, red at the worst")
    return 0


if __name__ == "__main__":
    sys.exit(main())
