"""Layout reading for the project's own checks."""

import glob
import os
import re

KIT = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
POINT = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)\s*\)")
PHYSICAL = ("TAPCELL", "FILLER", "FILLERxp5", "DECAP")


class CheckError(Exception):
    """A check that cannot run, which counts as a failure."""


def unescape(name):
    return name.replace("\\", "")


def inner_name(name, prefix):
    """The name below a wrapper instance, such as u_core. in cse64."""
    return name[len(prefix):] if prefix and name.startswith(prefix) else name


class Master:
    def __init__(self, name):
        self.name = name
        self.width = 0.0
        self.height = 0.0
        self.kind = ""
        self.outputs = set()
        self.inputs = set()


def read_lef(paths):
    """Size, class and pin directions of every macro in the LEF files."""
    masters = {}
    for path in paths:
        master = None
        pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    master = Master(words[1])
                    masters[master.name] = master
                elif master is None:
                    continue
                elif words[0] == "CLASS" and pin is None:
                    master.kind = " ".join(words[1:]).rstrip(" ;")
                elif words[0] == "SIZE":
                    master.width = float(words[1])
                    master.height = float(words[3])
                elif words[0] == "PIN":
                    pin = words[1]
                elif words[0] == "DIRECTION" and pin is not None:
                    (master.outputs if words[1] == "OUTPUT" else master.inputs).add(pin)
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
                elif words[0] == "END" and len(words) > 1 and words[1] == master.name:
                    master = None
    return masters


def kit_masters():
    paths = sorted(glob.glob(os.path.join(KIT, "lef", "asap7sc7p5t_28_*_1x_220121a.lef")))
    paths.append(os.path.join(KIT, "lef", "fakeram_256x128.lef"))
    for path in paths:
        if not os.path.exists(path):
            raise CheckError(f"missing LEF {path}")
    return read_lef(paths)


class Layout:
    """The parts of a DEF that the checks read."""

    def __init__(self, path):
        if not os.path.exists(path):
            raise CheckError(f"missing DEF {path}")
        self.path = path
        self.units = None
        self.die = None
        self.rows = []
        self.components = {}
        self.pins = {}
        self.nets = {}
        self.wire_layers = set()
        self.blockages = []
        self.regions = {}
        self._read()
        if self.units is None or self.die is None or not self.rows or not self.components:
            raise CheckError(f"{path} lacks units, die area, rows or components")

    def um(self, value):
        return int(value) / self.units

    def _read(self):
        section = None
        statement = []
        with open(self.path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if section is None:
                    if words[0] == "UNITS":
                        self.units = float(words[3])
                    elif words[0] == "DIEAREA":
                        points = POINT.findall(line)
                        self.die = tuple(self.um(v) for v in points[0] + points[1])
                    elif words[0] == "ROW":
                        self.rows.append((self.um(words[3]), self.um(words[4]), words[5],
                                          int(words[7]), self.um(words[11])))
                    elif words[0] in ("COMPONENTS", "PINS", "NETS", "BLOCKAGES", "REGIONS"):
                        section = words[0]
                        statement = []
                    continue
                if words[0] == "END" and len(words) > 1 and words[1] == section:
                    section = None
                    continue
                statement.append(line)
                if not line.rstrip().endswith(";"):
                    continue
                text = " ".join(statement)
                statement = []
                if section == "COMPONENTS":
                    self._component(text)
                elif section == "PINS":
                    self._pin(text)
                elif section == "NETS":
                    self._net(text)
                elif section == "BLOCKAGES":
                    self.blockages.append(text)
                elif section == "REGIONS":
                    words = text.split()
                    points = POINT.findall(text)
                    if words[0] == "-" and len(points) >= 2:
                        self.regions[words[1]] = tuple(self.um(v) for v in points[0] + points[1])

    def _component(self, text):
        words = text.split()
        if words[0] != "-":
            return
        name = unescape(words[1])
        place = None
        orient = None
        for status in ("PLACED", "FIXED", "COVER"):
            if status in words:
                at = words.index(status)
                place = (self.um(words[at + 2]), self.um(words[at + 3]))
                orient = words[at + 5]
        self.components[name] = (words[2], place, orient)

    def _pin(self, text):
        words = text.split()
        if words[0] != "-":
            return
        name = unescape(words[1])
        direction = words[words.index("DIRECTION") + 1] if "DIRECTION" in words else ""
        layers = [words[i + 1] for i, word in enumerate(words) if word == "LAYER"]
        place = None
        for status in ("PLACED", "FIXED"):
            if status in words:
                at = words.index(status)
                place = (self.um(words[at + 2]), self.um(words[at + 3]))
        self.pins[name] = (direction, layers, place)

    def _net(self, text):
        words = text.split()
        if words[0] != "-":
            return
        name = unescape(words[1])
        members = []
        for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", text.split("+", 1)[0]):
            members.append((unescape(inst), pin))
        self.nets[name] = members
        for layer in re.findall(r"(?:ROUTED|NEW|FIXED|COVER)\s+(M\d+|Pad)", text):
            self.wire_layers.add(layer)

    def core(self):
        """The extent of the rows, which is the core."""
        x0 = min(row[0] for row in self.rows)
        y0 = min(row[1] for row in self.rows)
        x1 = max(row[0] + row[3] * row[4] for row in self.rows)
        y1 = max(row[1] for row in self.rows)
        heights = sorted({row[1] for row in self.rows})
        row_height = heights[1] - heights[0] if len(heights) > 1 else 0.27
        return x0, y0, x1, y1 + row_height


def is_physical(master):
    return master.startswith(PHYSICAL)


def flavour(master):
    match = re.search(r"_ASAP7_75t_(R|L|SL|SRAM)$", master)
    return match.group(1) if match else None
