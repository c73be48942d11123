#!/usr/bin/env python3
"""Read the hand-off views back and check them against the layout."""

import argparse
import bisect
import filecmp
import os
import re
import sys
import tomllib

CORNERS = ("SS", "TT", "FF")
MODES = ("func", "shift")
CORNER_CONDITIONS = {"SS": (0.63, 100.0), "TT": (0.70, 25.0), "FF": (0.77, 0.0)}
PHYSICAL = re.compile(r"^(FILLER|DECAP|TAPCELL)")
SCAN_GROUPS = 4
LONGEST_CHAIN = 450

# Model arcs against the block's own paths
# Both sides come from one session, and input arcs match to the rounding of
# the report. An output arc is held against the block's derated path with
# its launch clock at its own latency, as flat timing sees it. The model
# times an output's last stage again at each load of its table, so an
# output agrees when it is within 1% of its own budget, the part of the
# budget that the model may be wrong by at the top (3.35 ps for bus_out,
# 32 ps for the ring).
INPUT_TOLERANCE_PS = 0.5
OUTPUT_TOLERANCE_SHARE = 0.01


class CheckError(Exception):
    pass


def say(message):
    print(f"handoff: {message}", flush=True)


def read_text(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        raise CheckError(f"cannot read {path}: {error.strerror}")


def expect_file(path):
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        raise CheckError(f"missing or empty {path}")
    return path


# DEF

def read_def(path):
    """Die, signal pins and the layers that the wires use."""
    units = None
    die = None
    pins = {}
    layers = set()
    section = None
    pin = None
    statement = []
    route = re.compile(r"(?:ROUTED|NEW|FIXED|COVER)\s+(\w+)")
    with open(expect_file(path)) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                units = float(words[3])
            elif words[0] == "DIEAREA":
                numbers = [float(word) for word in re.findall(r"-?\d+", line)]
                die = numbers[:4]
            elif words[0] in ("PINS", "NETS", "SPECIALNETS"):
                section = words[0]
            elif words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
            elif section == "PINS":
                statement += words
                if words[-1] == ";":
                    name, pin = read_def_pin(statement)
                    pins[name] = pin
                    statement = []
            elif section in ("NETS", "SPECIALNETS"):
                layers.update(route.findall(line))
    if units is None or die is None:
        raise CheckError(f"{path} has no UNITS or DIEAREA")
    scale = 1.0 / units
    die = [value * scale for value in die]
    pins = {name: (layer, [value * scale for value in box], use) for name, (layer, box, use) in pins.items()}
    return die, pins, layers


def read_def_pin(words):
    name = words[1]
    use = words[words.index("USE") + 1] if "USE" in words else "SIGNAL"
    layer = words[words.index("LAYER") + 1]
    at = words.index("LAYER") + 2
    offsets = [int(word) for word in words[at:at + 10] if re.fullmatch(r"-?\d+", word)][:4]
    place = next(index for index, word in enumerate(words) if word in ("FIXED", "PLACED"))
    x, y = int(words[place + 2]), int(words[place + 3])
    orient = words[place + 5]
    xl, yl, xh, yh = offsets
    turned = {"N": (xl, yl, xh, yh), "S": (-xh, -yh, -xl, -yl), "E": (-yh, xl, -yl, xh),
              "W": (yl, -xh, yh, -xl), "FN": (-xh, yl, -xl, yh), "FS": (xl, -yh, xh, -yl),
              "FE": (yl, xl, yh, xh), "FW": (-yh, -xh, -yl, -xl)}[orient]
    box = (x + turned[0], y + turned[1], x + turned[2], y + turned[3])
    return name, (layer, box, use)


# Verilog ports

def read_ports(path, top):
    text = read_text(expect_file(path))
    match = re.search(rf"module\s+{re.escape(top)}\b.*?;(.*?)endmodule", text, re.S)
    if not match:
        raise CheckError(f"{path} holds no module {top}")
    body = match.group(1)
    ports = set()
    for direction, msb, lsb, names in re.findall(
            r"^\s*(input|output|inout)\s*(?:\[(\d+):(\d+)\])?\s*([^;]+);", body, re.M):
        for name in (name.strip() for name in names.split(",")):
            if msb:
                low, high = sorted((int(msb), int(lsb)))
                ports.update(f"{name}[{bit}]" for bit in range(low, high + 1))
            else:
                ports.add(name)
    masters = re.findall(r"^\s*(\w+)\s+\S+\s*\(", body, re.M)
    physical = sum(1 for master in masters if PHYSICAL.match(master))
    if not ports:
        raise CheckError(f"{path} declares no port")
    return ports, len(masters), physical


# LEF

def read_lef(path):
    macro = None
    size = None
    pins = {}
    obstructions = set()
    pin = None
    layer = None
    in_obstruction = False
    for number, line in enumerate(read_text(expect_file(path)).splitlines(), 1):
        words = line.replace(";", " ;").split()
        if not words:
            continue
        if words[0] == "MACRO":
            macro = words[1]
        elif words[0] == "SIZE" and macro:
            size = (float(words[1]), float(words[3]))
        elif words[0] == "PIN":
            pin = {"use": "SIGNAL", "direction": None, "shapes": []}
            pins[words[1]] = pin
        elif words[0] == "END" and pin is not None and len(words) > 1 and words[1] in pins:
            pin = None
        elif words[0] == "OBS":
            in_obstruction = True
        elif words[0] == "END" and in_obstruction and len(words) == 1:
            in_obstruction = False
        elif words[0] == "LAYER":
            layer = words[1]
            if in_obstruction:
                obstructions.add(layer)
        elif words[0] == "RECT" and pin is not None:
            try:
                pin["shapes"].append((layer, [float(word) for word in words[1:5]]))
            except ValueError:
                raise CheckError(f"{path}:{number}: cannot read '{line.strip()}'")
        elif words[0] == "USE" and pin is not None:
            pin["use"] = words[1]
        elif words[0] == "DIRECTION" and pin is not None:
            pin["direction"] = words[1]
    if macro is None or size is None:
        raise CheckError(f"{path} has no MACRO with a SIZE")
    return macro, size, pins, obstructions


def close(a, b, tolerance=0.0015):
    return abs(a - b) <= tolerance


def check_lef(lef_path, def_path, netlist_path, bumps_path, top):
    problems = []
    macro, size, pins, obstructions = read_lef(lef_path)
    die, def_pins, layers = read_def(def_path)
    ports, _, _ = read_ports(netlist_path, top)
    width, height = die[2] - die[0], die[3] - die[1]
    say(f"LEF {macro} {size[0]:.3f} x {size[1]:.3f} um, die {width:.3f} x {height:.3f} um")
    if macro != top:
        problems.append(f"LEF macro is {macro}, not {top}")
    if not (close(size[0], width) and close(size[1], height)):
        problems.append(f"LEF size {size[0]:.3f} x {size[1]:.3f} um is not the die {width:.3f} x {height:.3f} um")

    # Signal pins against the ports and the layout's pins
    signals = {name for name, pin in pins.items() if pin["use"] == "SIGNAL"}
    say(f"LEF {len(signals)} signal pins, netlist {len(ports)} ports")
    for name in sorted(ports - signals)[:5]:
        problems.append(f"port {name} has no LEF pin")
    for name in sorted(signals - ports)[:5]:
        problems.append(f"LEF pin {name} is no port of the netlist")
    misplaced = 0
    for name in sorted(signals & ports):
        shapes = pins[name]["shapes"]
        if name not in def_pins:
            problems.append(f"LEF pin {name} is not a pin of the layout")
            continue
        layer, box, _ = def_pins[name]
        if not any(shape_layer == layer and all(close(a, b) for a, b in zip(shape, box))
                   for shape_layer, shape in shapes):
            misplaced += 1
            if misplaced <= 5:
                problems.append(f"LEF pin {name} is not the layout's {layer} pin at {box}")
        if not any(close(shape[0], die[0]) or close(shape[1], die[1]) or close(shape[2], die[2])
                   or close(shape[3], die[3]) for _, shape in shapes):
            problems.append(f"LEF pin {name} does not touch the die edge")

    # Supply pins under the bumps
    bumps = tomllib.loads(read_text(expect_file(bumps_path)))
    for net, use in (("VDD", "POWER"), ("VSS", "GROUND")):
        pin = pins.get(net)
        if pin is None or pin["use"] != use:
            problems.append(f"LEF has no {use} pin {net}")
            continue
        points = bumps["power"]["sources"][net]
        covered = sum(1 for layer, x, y in points if any(
            shape_layer == layer and shape[0] <= x <= shape[2] and shape[1] <= y <= shape[3]
            for shape_layer, shape in pin["shapes"]))
        stray = sum(1 for shape_layer, shape in pin["shapes"] if not any(
            layer == shape_layer and shape[0] <= x <= shape[2] and shape[1] <= y <= shape[3]
            for layer, x, y in points))
        say(f"LEF {net}: {len(pin['shapes'])} shapes on "
            f"{','.join(sorted({layer for layer, _ in pin['shapes']}))}, {covered} of {len(points)} feed points")
        if covered != len(points):
            problems.append(f"{len(points) - covered} feed points of {net} lie outside its LEF pin")
        if stray:
            problems.append(f"{stray} shapes of the {net} pin hold no feed point")

    # Obstructions on every layer the wires use
    say(f"LEF obstructions on {len(obstructions)} layers, wires on {','.join(sorted(layers))}")
    for layer in sorted(layers - obstructions):
        problems.append(f"layer {layer} carries wires but has no LEF obstruction")
    return problems


# Liberty

TOKEN = re.compile(r'\s+|/\*.*?\*/|\\\n|"(?:[^"\\]|\\.)*"|[(){};:,]|[^\s(){};:,"]+', re.S)


class Group:
    def __init__(self, kind, args):
        self.kind, self.args, self.attrs, self.groups = kind, args, {}, []

    def find(self, kind):
        return [group for group in self.groups if group.kind == kind]


def parse_liberty(path):
    stream = [token for token in (match.group(0) for match in TOKEN.finditer(read_text(expect_file(path))))
              if not (token[0].isspace() or token.startswith("/*") or token == "\\\n")]
    position = 0

    def take():
        nonlocal position
        position += 1
        return stream[position - 1]

    def arguments():
        values = []
        while stream[position] != ")":
            word = take()
            if word != ",":
                values.append(word.strip('"'))
        take()
        return values

    def body(group):
        while stream[position] != "}":
            name = take()
            if stream[position] == ":":
                take()
                value = []
                while stream[position] != ";":
                    value.append(take())
                take()
                group.attrs[name] = " ".join(value).strip('"')
            elif stream[position] == "(":
                take()
                values = arguments()
                if stream[position] == "{":
                    take()
                    child = Group(name, values)
                    body(child)
                    group.groups.append(child)
                else:
                    if stream[position] == ";":
                        take()
                    group.attrs.setdefault(name, values)
            else:
                raise CheckError(f"{path}: unexpected '{stream[position]}' after '{name}'")
        take()

    try:
        kind = take()
        take()
        library = Group(kind, arguments())
        take()
        body(library)
    except IndexError:
        raise CheckError(f"{path} ends inside a group")
    if library.kind != "library":
        raise CheckError(f"{path} holds no library")
    return library


class Model:
    def __init__(self, path):
        self.library = parse_liberty(path)
        cells = self.library.find("cell")
        if len(cells) != 1:
            raise CheckError(f"{path} holds {len(cells)} cells, not one")
        self.cell = cells[0]
        self.templates = {group.args[0]: group for group in self.library.find("lu_table_template")}
        self.pins = {}
        for pin in self.cell.find("pin"):
            self.pins[pin.args[0]] = pin
        for bus in self.cell.find("bus"):
            for pin in bus.find("pin"):
                self.pins[pin.args[0]] = pin

    def lookup(self, table, transition, load):
        template = table.args[0]
        values = [[float(value) for value in row.split(",")] for row in table.attrs["values"]]
        if template == "scalar":
            return values[0][0]
        variables = self.templates[template].attrs
        axes = []
        for number in ("1", "2"):
            if f"variable_{number}" in variables:
                index = table.attrs.get(f"index_{number}", variables.get(f"index_{number}"))
                point = load if "capacitance" in variables[f"variable_{number}"] else transition
                axes.append(([float(value) for value in index[0].split(",")], point))
        if len(axes) == 1:
            return interpolate(axes[0][1], axes[0][0], values[0])
        row = [interpolate(axes[1][1], axes[1][0], line) for line in values]
        return interpolate(axes[0][1], axes[0][0], row)

    def arcs(self, pin, related, kind, early=None):
        found = []
        for timing in self.pins[pin].find("timing"):
            if timing.attrs.get("related_pin") != related or timing.attrs.get("timing_type") != kind:
                continue
            if early is not None and ("sdf_cond" in timing.attrs) != early:
                continue
            found.append(timing)
        return found


def interpolate(point, axis, values):
    if len(axis) == 1:
        return values[0]
    at = max(1, min(len(axis) - 1, bisect.bisect_left(axis, point)))
    low, high = axis[at - 1], axis[at]
    return values[at - 1] + (point - low) * (values[at] - values[at - 1]) / (high - low)


# Block paths from report_checks

LINE = re.compile(r"^\s*(?:(-?\d+\.\d+)\s+)?(-?\d+\.\d+)\s+(?:[\^v]\s+)?(\S.*?)\s*$")


def read_paths(path):
    text = read_text(expect_file(path))
    launches = {}
    for port, side, pin, early, late in re.findall(
            r"^launch (\S+) (max|min) (\S+) early (-?[\d.]+) late (-?[\d.]+)$", text, re.M):
        launches[(port, side)] = (float(early), float(late))
    paths = []
    for section in re.split(r"^(?=Startpoint:)", text, flags=re.M)[1:]:
        start = re.search(r"Startpoint: (\S+)\s*\(([^)]*)\)", section)
        end = re.search(r"Endpoint: (\S+)\s*\(([^)]*)\)", section)
        side = re.search(r"Path Type: (max|min)", section)
        if not (start and end and side):
            raise CheckError(f"{path}: cannot read the path at '{section.splitlines()[0]}'")
        events = []
        for line in section.splitlines():
            match = LINE.match(line)
            if match and not line.lstrip().startswith(("Startpoint", "Endpoint")):
                delay, time, what = match.groups()
                events.append((float(delay) if delay else None, float(time), what))
        arrival = next((index for index, event in enumerate(events) if event[2] == "data arrival time"), None)
        required = next((index for index, event in enumerate(events) if event[2] == "data required time"), None)
        if arrival is None or required is None:
            raise CheckError(f"{path}: the path to {end.group(1)} has no arrival or required time")
        paths.append({"start": start.group(1), "start_kind": start.group(2), "end": end.group(1),
                      "end_kind": end.group(2), "side": side.group(1),
                      "launch": events[:arrival + 1], "capture": events[arrival + 1:required + 1]})
    if not paths:
        raise CheckError(f"{path} holds no path")
    return paths, launches


def clock_of(kind):
    match = re.search(r"clocked by (\S+)", kind)
    if not match:
        raise CheckError(f"cannot tell the clock of '{kind}'")
    return match.group(1)


def event(events, test, what):
    for entry in events:
        if test(entry[2]):
            return entry
    raise CheckError(f"a path has no line for {what}")


def read_environment(sdc_path):
    """Each clock's source port and each output's load, from an effective SDC."""
    text = read_text(expect_file(sdc_path))
    sources = {}
    for name, port in re.findall(r"create_clock -name (\S+) .*?\[get_ports \{?([^}\]\s]+)\}?\]", text):
        sources[name] = port
    for name, port in re.findall(r"create_generated_clock -name (\S+) .*?-source \[get_ports \{?([^}\]\s]+)\}?\]", text):
        sources[name] = port
    loads = {port: float(value) for value, port in re.findall(
        r"set_load -pin_load (-?[\d.]+) \[get_ports \{([^}]+)\}\]", text)}
    if not sources:
        raise CheckError(f"{sdc_path} creates no clock")
    return sources, loads


def check_model(lib_path, report_path, sdc_path, mode, corner, top, ports=None):
    problems = []
    model = Model(lib_path)
    name = model.library.args[0] if model.library.args else ""
    if name != f"{top}_{mode}_{corner}" or model.cell.args[0] != top:
        problems.append(f"{lib_path} is library {name} cell {model.cell.args[0]}, not {top}_{mode}_{corner} {top}")
    if corner in CORNER_CONDITIONS:
        voltage, temperature = CORNER_CONDITIONS[corner]
        got = (float(model.library.attrs.get("nom_voltage", "nan")), float(model.library.attrs.get("nom_temperature", "nan")))
        if not (close(got[0], voltage, 0.005) and close(got[1], temperature, 0.5)):
            problems.append(f"{lib_path} is at {got[0]} V {got[1]} C, not the {corner} corner")
    if ports is not None and set(model.pins) != ports:
        missing = sorted(ports - set(model.pins))[:3]
        extra = sorted(set(model.pins) - ports)[:3]
        problems.append(f"{lib_path} pins differ from the netlist's ports (missing {missing}, extra {extra})")

    sources, loads = read_environment(sdc_path)
    paths, launches = read_paths(report_path)
    # Each output's budget, from the external delay of its max path
    budgets = {}
    for path in paths:
        if path["end_kind"].startswith("output port") and path["side"] == "max":
            delay = event(path["capture"], lambda what: what == "output external delay", "the output delay")[0]
            budgets[path["end"]] = -delay
    worst = 0.0
    for path in paths:
        side = path["side"]
        if path["start_kind"].startswith("input port"):
            port = path["start"]
            clock = clock_of(path["end_kind"])
            at_port = event(path["launch"], lambda what: what == f"{port} (in)", f"{port} (in)")[1]
            arrival = path["launch"][-1][1]
            edge = event(path["capture"], lambda what: what.startswith(f"clock {clock} ("), "the capture edge")[1]
            uncertainty = event(path["capture"], lambda what: what == "clock uncertainty", "the uncertainty")[0]
            required = path["capture"][-1][1]
            capture = required - edge - uncertainty
            block = arrival - at_port - capture if side == "max" else capture - (arrival - at_port)
            kind = "setup_rising" if side == "max" else "hold_rising"
            tolerance = INPUT_TOLERANCE_PS
            arcs = model.arcs(port, sources[clock], kind)
            tables = [table for arc in arcs for table in arc.groups if table.kind in ("rise_constraint", "fall_constraint")]
            if not tables:
                problems.append(f"{lib_path} has no {kind} arc of {port} against {sources[clock]}")
                continue
            value = max(model.lookup(table, 0.0, 0.0) for table in tables)
        elif path["end_kind"].startswith("output port"):
            port = path["end"]
            clock = clock_of(path["end_kind"])
            edge = event(path["launch"], lambda what: what.startswith(f"clock {clock} ("), "the launch edge")[1]
            latency = event(path["launch"], lambda what: what.startswith("clock network delay"), "the launch latency")[0]
            if (port, side) not in launches:
                raise CheckError(f"{report_path} gives no launch arrival for {port} {side}")
            early, late = launches[(port, side)]
            if not close(latency, late if side == "max" else early, 0.01):
                problems.append(f"{port} {side}: launch latency {latency} is not the register's own")
            block = path["launch"][-1][1] - edge
            load = loads.get(port, 0.0) + float(model.pins[port].attrs.get("capacitance", "0"))
            arcs = model.arcs(port, sources[clock], "rising_edge", early=(side == "min"))
            tables = [table for arc in arcs for table in arc.groups if table.kind in ("cell_rise", "cell_fall")]
            if not tables:
                problems.append(f"{lib_path} has no rising_edge arc of {port} from {sources[clock]}")
                continue
            values = [model.lookup(table, 0.0, load) for table in tables]
            value = max(values) if side == "max" else min(values)
            kind = "clock to output"
            if budgets.get(port, 0.0) <= 0.0:
                raise CheckError(f"{report_path} gives no output budget for {port}")
            tolerance = round(OUTPUT_TOLERANCE_SHARE * budgets[port], 2)
        else:
            continue
        difference = value - block
        worst = max(worst, abs(difference))
        verdict = "ok" if abs(difference) <= tolerance else "OFF"
        say(f"{mode} {corner} {port:16} {side} {kind:15} model {value:9.2f} block {block:9.2f} ps ({difference:+.2f}) {verdict}")
        if verdict != "ok":
            problems.append(f"{mode} {corner} {port} {side}: model {value:.2f} ps, block {block:.2f} ps, "
                            f"{difference:+.2f} ps is over {tolerance} ps")
    say(f"{mode} {corner} model: {len(paths)} paths, worst difference {worst:.2f} ps")
    return problems


# Constraints

def check_sdc(standalone_path, original_path, resolved_path, pins_path):
    problems = []
    text = read_text(expect_file(standalone_path))
    if re.search(r"^\s*source\s", text, re.M):
        problems.append(f"{standalone_path} still sources a file")
    if "at_mean_arrival" in text:
        problems.append(f"{standalone_path} still calls the sign-off helper")
    table = dict(re.findall(r"^set reference_pin\((\S+)\) \{([^}]+)\}", text, re.M))
    reference = re.compile(r"-reference_pin \[get_pins \{[^}]*\}\]")
    original = [line for line in read_text(expect_file(original_path)).splitlines() if not line.startswith("#")]
    resolved = [line for line in read_text(expect_file(resolved_path)).splitlines() if not line.startswith("#")]
    if len(original) != len(resolved):
        problems.append(f"{resolved_path} has {len(resolved)} constraints, the committed SDC {len(original)}")
    moved = 0
    for before, after in zip(original, resolved):
        if before == after:
            continue
        if reference.sub("PIN", before) == reference.sub("PIN", after):
            moved += 1
            continue
        problems.append(f"constraint differs: '{before[:90]}' against '{after[:90]}'")
        break
    # The committed SDC's own pick must sit at the mean of the measured arrivals
    # The mean counts the memories' clock pins, as sign-off's helper does;
    # only registers are picked.
    arrivals = {}
    registers = set()
    for line in read_text(expect_file(pins_path)).splitlines():
        words = line.split()
        if len(words) != 4 or words[3] not in ("register", "memory"):
            raise CheckError(f"{pins_path}: cannot read '{line.strip()}'")
        clock, pin, time, kind = words
        arrivals.setdefault(clock, {})[pin] = float(time)
        if kind == "register":
            registers.add(pin)
    picks = set(re.findall(r"-clock \[get_clocks \{(\S+)\}\].*?-reference_pin \[get_pins \{([^}]*)\}\]",
                           "\n".join(original)))
    for clock, pin in sorted(picks):
        times = arrivals.get(clock, {})
        if pin not in times:
            problems.append(f"{pins_path} does not list {pin} of {clock}")
            continue
        # The pick must be the register nearest the mean, within 0.05 ps; a
        # clock of two registers 0.2 ps apart has none nearer than 0.1 ps
        mean = sum(times.values()) / len(times)
        nearest = min(abs(time - mean) for pin_name, time in times.items() if pin_name in registers)
        if abs(times[pin] - mean) > nearest + 0.05:
            problems.append(f"{clock}: the committed SDC counts from {pin}, {times[pin] - mean:+.3f} ps from the measured mean, "
                            f"where the nearest register is {nearest:.3f} ps from it")

    used = set(re.findall(r"-reference_pin \[get_pins \{([^}]*)\}\]", "\n".join(resolved)))
    if used - set(table.values()):
        problems.append(f"{resolved_path} counts from pins outside the table: {sorted(used - set(table.values()))[:3]}")
    say(f"SDC {os.path.basename(standalone_path)}: {len(table)} reference pins, {len(resolved)} constraints, "
        f"{moved} on another reference pin than the committed SDC picks at SS, where its "
        f"{len(picks)} picks sit at the measured mean")
    return problems


# Reports and copies

def check_reports(handoff):
    problems = []
    reports = os.path.join(handoff, "reports")
    for mode in MODES:
        for corner in CORNERS:
            folder = os.path.join(reports, "timing", mode, corner)
            for name in ("setup.rpt", "hold.rpt", "clock_arrival.rpt"):
                if "slack" not in read_text(expect_file(os.path.join(folder, name))) and name != "clock_arrival.rpt":
                    problems.append(f"{folder}/{name} holds no slack")
            arrivals = read_text(os.path.join(folder, "clock_arrival.rpt"))
            rows = re.findall(r"^(\S+)\s+registers\s+(\d+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)", arrivals, re.M)
            if not rows:
                problems.append(f"{folder}/clock_arrival.rpt lists no clock")
            if mode == "shift":
                groups = re.findall(r"^group (\d) worst hold slack (-?[\d.]+) ps", read_text(
                    expect_file(os.path.join(folder, "group_hold.rpt"))), re.M)
                if sorted(group for group, _ in groups) != ["0", "1", "2", "3"]:
                    problems.append(f"{folder}/group_hold.rpt does not give all four groups")
                else:
                    say(f"shift {corner} hold by group: " + ", ".join(f"{group} {float(slack):+.1f} ps" for group, slack in groups))
        say(f"{mode} timing reports at {', '.join(CORNERS)}")
    for corner in ("SS", "FF"):
        spread = read_text(expect_file(os.path.join(reports, "timing", "shift", corner, "spread.rpt")))
        groups = re.findall(rf"^spread: {corner} group (\d), (\d+) flops, .* spread (-?[\d.]+) ps", spread, re.M)
        if len(groups) != 4 or not re.search(r"^spread: (PASS|FAIL)", spread, re.M):
            problems.append(f"the spread report at {corner} does not give four groups and a verdict")
        else:
            say(f"shift {corner} spread by group: " + ", ".join(f"{group} {float(value):.1f} ps" for group, _, value in groups))
    summary = read_text(expect_file(os.path.join(reports, "ir", "summary.txt")))
    for mode in MODES:
        for net in ("VDD", "VSS"):
            if not re.search(rf"^{mode}\s+{net}\s+-?[\d.]+\s+-?[\d.]+", summary, re.M):
                problems.append(f"the IR summary gives no worst drop of {net} in {mode}")
    return problems


def check_chains(path, count):
    """Chain count, group of each chain and longest chain of the tester's list."""
    if count <= 0 or count % SCAN_GROUPS:
        raise CheckError(f"{count} scan chains cannot split into {SCAN_GROUPS} groups")
    per_group = count // SCAN_GROUPS
    chains = re.findall(r"^chain (\d+) group (\d) length (\d+) first \S+(?: at \S+ \S+)? last \S+(?: at \S+ \S+)?$",
                        read_text(expect_file(path)), re.M)
    if not chains:
        return [f"{path} lists no chain"]
    numbers = sorted(int(chain) for chain, _, _ in chains)
    lengths = [int(length) for _, _, length in chains]
    problems = []
    if numbers != list(range(count)):
        problems.append(f"the chain list gives {len(numbers)} chains numbered {numbers[0]} to {numbers[-1]}, "
                        f"not {count} numbered 0 to {count - 1}")
    strays = [chain for chain, group, _ in chains if int(group) != int(chain) // per_group]
    if strays:
        problems.append(f"{len(strays)} chains stand in another group than {per_group} a group gives, "
                        f"such as chain {strays[0]}")
    if max(lengths) > LONGEST_CHAIN:
        problems.append(f"the longest chain has {max(lengths)} flops, over {LONGEST_CHAIN}")
    if not problems:
        say(f"scan chains: {count}, {per_group} a group, {min(lengths)} to {max(lengths)} flops")
    return problems


def check_all(args):
    handoff = args.handoff
    top = args.top
    problems = []
    netlist = os.path.join(handoff, f"{top}.v")
    ports, instances, physical = read_ports(netlist, top)
    say(f"netlist {instances} instances, {physical} fill, decap and tap cells, {len(ports)} ports")
    if physical:
        problems.append(f"{netlist} holds {physical} fill, decap or tap cells")
    physical_ports, physical_instances, physical = read_ports(os.path.join(handoff, f"{top}_physical.v"), top)
    say(f"physical netlist {physical_instances} instances, {physical} fill, decap and tap cells")
    if not physical or physical_ports - {"VDD", "VSS"} != ports:
        problems.append("the physical netlist lacks fill cells or has other ports")

    problems += check_lef(os.path.join(handoff, f"{top}.lef"), args.def_file, netlist, args.bumps, top)

    with open(expect_file(os.path.join(handoff, f"{top}.gds")), "rb") as handle:
        stream = handle.read()
    if stream[2:4] != b"\x00\x02" or b"\x06\x06" + top.encode() not in stream or b"SDFHx1_ASAP7_75t_R" not in stream:
        problems.append(f"the GDS does not hold {top} with its cell layouts")
    say(f"GDS {len(stream) / 1e6:.1f} MB with {top} and the cell layouts")

    for corner in CORNERS:
        spef = expect_file(os.path.join(handoff, f"{top}_{corner}.spef"))
        with open(spef) as handle:
            head = handle.read(2000)
        if f'*DESIGN "{top}"' not in head:
            problems.append(f"{spef} is not the parasitics of {top}")
        for mode in MODES:
            problems += check_model(os.path.join(handoff, f"{top}_{mode}_{corner}.lib"),
                                    os.path.join(args.work, "model", f"{mode}_{corner}.rpt"),
                                    os.path.join(args.work, "timing", f"{mode}_{corner}", "effective.sdc"),
                                    mode, corner, top, ports)
    for mode in MODES:
        problems += check_sdc(os.path.join(handoff, f"{top}_{mode}.sdc"),
                              os.path.join(args.work, "timing", f"{mode}_SS", "effective.sdc"),
                              os.path.join(args.work, "sdc", f"{mode}_SS.sdc"),
                              os.path.join(args.work, "timing", f"{mode}_SS", "clock_pins.txt"))
    problems += check_reports(handoff)

    problems += check_chains(os.path.join(handoff, "scan_chains.txt"), args.chains)
    limits = os.path.join(handoff, os.path.basename(args.limits))
    if not filecmp.cmp(expect_file(limits), args.limits, shallow=False):
        problems.append(f"{limits} is not a copy of {args.limits}")
    return problems


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    everything = commands.add_parser("all")
    everything.add_argument("handoff")
    everything.add_argument("--top", required=True, help="the block's top module, which names its views")
    everything.add_argument("--chains", type=int, required=True, help="scan chains of the block, four groups of them")
    everything.add_argument("--work", required=True)
    everything.add_argument("--def", dest="def_file", required=True)
    everything.add_argument("--bumps", required=True)
    everything.add_argument("--limits", required=True)
    lef = commands.add_parser("lef")
    lef.add_argument("lef")
    lef.add_argument("def_file")
    lef.add_argument("netlist")
    lef.add_argument("bumps")
    lef.add_argument("--top", required=True)
    model = commands.add_parser("model")
    model.add_argument("lib")
    model.add_argument("report")
    model.add_argument("sdc")
    model.add_argument("mode")
    model.add_argument("corner")
    model.add_argument("--top", required=True)
    sdc = commands.add_parser("sdc")
    sdc.add_argument("standalone")
    sdc.add_argument("original")
    sdc.add_argument("resolved")
    sdc.add_argument("pins")
    chains = commands.add_parser("chains")
    chains.add_argument("chain_list")
    chains.add_argument("--chains", type=int, required=True)
    args = parser.parse_args()

    try:
        if args.command == "all":
            problems = check_all(args)
        elif args.command == "lef":
            problems = check_lef(args.lef, args.def_file, args.netlist, args.bumps, args.top)
        elif args.command == "sdc":
            problems = check_sdc(args.standalone, args.original, args.resolved, args.pins)
        elif args.command == "chains":
            problems = check_chains(args.chain_list, args.chains)
        else:
            problems = check_model(args.lib, args.report, args.sdc, args.mode, args.corner, args.top)
    except (CheckError, KeyError, ValueError) as error:
        say(f"FAIL {error}")
        sys.exit(1)
    for problem in problems:
        say(f"FAIL {problem}")
    if problems:
        say(f"FAIL {len(problems)} problems")
        sys.exit(1)
    say("PASS")


if __name__ == "__main__":
    main()
