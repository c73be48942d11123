# Layout picture by unit

import argparse
import csv
import re
import sys

import klayout.db as db
import klayout.lay as lay

# Units in the order of the data flow, each with its owner prefix and colour
UNITS = [
    ("through-bus stages", r"u_bus_stage[123]\.", 0x17BECF),
    ("ingest", r"u_ingest\.", 0x8C564B),
    ("broadcast", r"u_broadcast\.", 0xE377C2),
    ("lanes", r"u_lanes\.", 0xFF7F0E),
    ("store banks", r"u_store\.", 0x1F77B4),
    ("extractor", r"u_extractor\.", 0x2CA02C),
    ("response table", r"u_table\.", 0x9467BD),
    ("ring node and bridge", r"u_ring_node\.", 0xD62728),
    ("registers", r"u_regs\.", 0xBCBD22),
    ("clock and reset control", r"u_(clock_ctrl|reset_sync|ring_reset_sync)\.", 0x000000),
]
BUFFERS = ("clock tree and repair buffers", 0x9A9A9A)
FILL = ("fill, decap and taps", 0xEBEBEB)
UNASSIGNED = ("unassigned", 0xFF00FF)
STORE_MACRO = 0x1F77B4
TABLE_MACRO = 0x9467BD
TEXT = 0x202020

# Names that the clock tree and repair stages give their buffers
LAYOUT_BUFFER = re.compile(r"(clkbuf_|hold\d|load_slew\d|rebuffer\d)")

# Port groups labelled along the die edge
PORT_GROUPS = [
    ("samples", r"smp_"),
    ("paths", r"path_"),
    ("bus_in", r"bus_in\["),
    ("bus_out", r"bus_out\["),
    ("beam", r"beam_"),
    ("ring", r"ring_"),
]

TEXT_HEIGHT = 2.6
MARGIN = 4.0


def read_rows(path):
    with open(path, newline="") as handle:
        reader = csv.DictReader(handle)
        if reader.fieldnames != ["instance", "master", "type", "owner", "x0", "y0", "x1", "y1"]:
            sys.exit(f"unit picture: {path} has an unexpected header {reader.fieldnames}")
        rows = []
        for number, row in enumerate(reader, start=2):
            if None in row or None in row.values():
                sys.exit(f"unit picture: {path} line {number} has the wrong number of fields")
            row["box"] = db.DBox(float(row["x0"]), float(row["y0"]), float(row["x1"]), float(row["y1"]))
            row["instance"] = row["instance"].replace("\\", "")
            row["owner"] = row["owner"].replace("\\", "")
            rows.append(row)
    return rows


def classify(row, patterns):
    if row["type"] in ("CORE_SPACER", "CORE_WELLTAP") or row["type"].startswith("ENDCAP"):
        return FILL[0]
    if LAYOUT_BUFFER.match(row["instance"]):
        return BUFFERS[0]
    for name, pattern in patterns:
        if pattern.match(row["owner"]):
            return name
    return UNASSIGNED[0]


def frame(box, width):
    outer = db.Region(box.to_itype(0.001))
    return outer - outer.sized(-round(width / 0.001))


def text_region(string, height):
    generator = db.TextGenerator.default_generator()
    return generator.text(string, 0.001, height / (generator.height() * generator.dbu()))


def main():
    parser = argparse.ArgumentParser(description="Draw the placed cells coloured by unit")
    parser.add_argument("units_csv")
    parser.add_argument("png")
    parser.add_argument("--width", type=int, default=1400)
    parser.add_argument("--prefix", default="", help="wrapper instance in front of the unit names, such as u_core.")
    arguments = parser.parse_args()

    rows = read_rows(arguments.units_csv)
    for row in rows:
        for field in ("owner", "instance"):
            if arguments.prefix and row[field].startswith(arguments.prefix):
                row[field] = row[field][len(arguments.prefix):]
    outlines = {row["type"]: row["box"] for row in rows if row["type"] in ("DIE", "CORE_AREA")}
    if "DIE" not in outlines:
        sys.exit(f"unit picture: {arguments.units_csv} gives no die outline")
    die = outlines["DIE"]

    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("units")
    styles = []

    def layer(colour):
        index = layout.layer(len(styles) + 1, 0)
        styles.append((index, colour))
        return index

    # Sort the cells into units
    patterns = [(name, re.compile(pattern)) for name, pattern, _ in UNITS]
    # Cells narrower than a pixel share pixels, and later layers are painted
    # over earlier ones, so fill goes first and the units last.
    entries = [FILL, BUFFERS, UNASSIGNED] + [(name, colour) for name, _, colour in UNITS]
    layers = {name: layer(colour) for name, colour in entries}
    counts = {name: 0 for name, _ in entries}
    macros = []
    ports = []
    for row in rows:
        if row["type"] == "BLOCK":
            macros.append(row)
        elif row["type"] == "PORT":
            ports.append(row)
        elif row["type"].startswith("CORE") and row["type"] != "CORE_AREA":
            unit = classify(row, patterns)
            counts[unit] += 1
            top.shapes(layers[unit]).insert(row["box"])
    if not macros or sum(counts.values()) == 0:
        sys.exit(f"unit picture: {arguments.units_csv} holds no placed cells or macros")

    # Outline and label the macros
    store_layer = layer(STORE_MACRO)
    table_layer = layer(TABLE_MACRO)
    text_layer = layer(TEXT)
    for macro in macros:
        bank = re.search(r"g_bank\[(\d+)\]", macro["instance"])
        is_table = macro["instance"].startswith("u_table.")
        label = ("T" if is_table else "S") + (bank.group(1) if bank else "?")
        top.shapes(table_layer if is_table else store_layer).insert(frame(macro["box"], 0.7))
        text = text_region(label, TEXT_HEIGHT * 1.5)
        centre = macro["box"].center()
        shift = db.DTrans(centre.x - text.bbox().center().x * 0.001, centre.y - text.bbox().center().y * 0.001)
        top.shapes(text_layer).insert(text.transformed(shift.to_itype(0.001)))

    # Mark the port groups outside the die edge
    port_layer = layer(TEXT)
    for label, pattern in PORT_GROUPS:
        members = sorted((port["box"] for port in ports if re.match(pattern, port["instance"])),
                         key=lambda box: (box.center().x, box.center().y))
        clusters = []
        for box in members:
            if clusters and clusters[-1][-1].center().distance(box.center()) < 8.0:
                clusters[-1].append(box)
            else:
                clusters.append([box])
        for cluster in clusters:
            span = db.DBox()
            for box in cluster:
                span += box
            text = text_region(label, TEXT_HEIGHT)
            width = text.bbox().width() * 0.001
            if span.left <= die.left + 0.5 or span.right >= die.right - 0.5:
                west = span.left <= die.left + 0.5
                x = die.left - 1.5 if west else die.right + 0.5
                top.shapes(port_layer).insert(db.DBox(x, span.bottom, x + 1.0, span.top))
                rotated = text.transformed(db.Trans(db.Trans.R90))
                x_text = die.left - 2.0 if west else die.right + 2.0 + TEXT_HEIGHT
                offset = db.DTrans(x_text, span.center().y - width / 2)
                top.shapes(port_layer).insert(rotated.transformed(offset.to_itype(0.001)))
            else:
                north = span.top >= die.top - 0.5
                y = die.top + 0.5 if north else die.bottom - 1.5
                top.shapes(port_layer).insert(db.DBox(span.left, y, max(span.right, span.left + 1.0), y + 1.0))
                y_text = die.top + 2.0 if north else die.bottom - 2.0 - TEXT_HEIGHT
                offset = db.DTrans(span.center().x - width / 2, y_text)
                top.shapes(port_layer).insert(text.transformed(offset.to_itype(0.001)))

    # Draw the die and the legend below it
    top.shapes(port_layer).insert(frame(die, 0.25))
    swatch = TEXT_HEIGHT * 1.2
    legend = [(name, layers[name], True) for name, _, _ in UNITS]
    if counts[UNASSIGNED[0]]:
        legend.append((UNASSIGNED[0], layers[UNASSIGNED[0]], True))
    legend += [("store macro", store_layer, False), ("table macro", table_layer, False),
               (BUFFERS[0], layers[BUFFERS[0]], True), (FILL[0], layers[FILL[0]], True)]
    x = die.left
    y = die.bottom - 2.5 * MARGIN - swatch
    for name, index, filled in legend:
        text = text_region(name, TEXT_HEIGHT)
        width = swatch + 1.0 + text.bbox().width() * 0.001 + 4.0
        if x + width > die.right + MARGIN:
            x = die.left
            y -= swatch + 1.5
        box = db.DBox(x, y, x + swatch, y + swatch)
        if filled:
            top.shapes(index).insert(box)
            top.shapes(port_layer).insert(frame(box, 0.2))
        else:
            top.shapes(index).insert(frame(box, 0.7))
        offset = db.DTrans(x + swatch + 1.0, y + (swatch - TEXT_HEIGHT) / 2)
        top.shapes(text_layer).insert(text.transformed(offset.to_itype(0.001)))
        x += width

    # Report the counts
    logic = sum(count for name, count in counts.items() if name != FILL[0])
    for name, _, _ in legend:
        if name in counts:
            share = f"{100.0 * counts[name] / logic:5.1f}%" if name != FILL[0] else ""
            print(f"unit picture: {name:<30} {counts[name]:7d} {share}")
    print(f"unit picture: {len(macros)} macros, unassigned {counts[UNASSIGNED[0]]} of {logic} cells "
          f"({100.0 * counts[UNASSIGNED[0]] / logic:.2f}%)")

    # Render
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.show_layout(layout, False)
    view.max_hier()
    for index, colour in styles:
        info = layout.get_info(index)
        properties = lay.LayerPropertiesNode()
        properties.source = f"{info.layer}/{info.datatype}@1"
        properties.fill_color = colour
        properties.frame_color = colour
        properties.dither_pattern = 0
        view.insert_layer(view.end_layers(), properties)
    target = top.dbbox().enlarged(MARGIN, MARGIN)
    height = round(arguments.width * target.height() / target.width())
    view.save_image_with_options(arguments.png, arguments.width, height, 0, 1, 0, target, False)
    print(f"unit picture: {arguments.png} written, {arguments.width} x {height} px")


if __name__ == "__main__":
    main()
