"""Readers for the netlist, LEF and synthesis reports that the floorplan scripts share."""
import json
import math
import os
import pathlib
import re

SITE_WIDTH = 0.054
ROW_HEIGHT = 0.270
MANUFACTURING_GRID = 0.001
# the memories' and the partitions' pins on the horizontal layer M4 lie 0.012
# above a multiple of its pitch, as its tracks do, so a block's origin goes on
# a multiple of the pitch; with the rows' height that makes a step of 2.16 um
PIN_PITCH_Y = 0.048
BLOCK_STEP_Y = 2.160


def setting(name, default=None, kind=float):
    value = os.environ.get(name)
    if value is None or value == "":
        if default is None:
            raise SystemExit(f"setting {name} is not given")
        return default
    return kind(value)


def snap(value, step, origin=0.0):
    return origin + round((value - origin) / step) * step


def snap_up(value, step):
    return math.ceil(value / step - 1e-9) * step


def snap_down(value, step):
    return math.floor(value / step + 1e-9) * step


def grid(value):
    return round(round(value / MANUFACTURING_GRID) * MANUFACTURING_GRID, 3)


class Port:
    def __init__(self, name, direction, msb, lsb):
        self.name = name
        self.direction = direction
        self.msb = msb
        self.lsb = lsb

    @property
    def bits(self):
        if self.msb is None:
            return [self.name]
        step = 1 if self.lsb <= self.msb else -1
        return [f"{self.name}[{i}]" for i in range(self.lsb, self.msb + step, step)]


def read_ports(netlist, top):
    """Ports of the top module of a flat structural netlist, in declaration order."""
    text = pathlib.Path(netlist).read_text()
    start = re.search(rf"^module\s+{re.escape(top)}\b", text, re.M)
    if not start:
        raise SystemExit(f"{netlist}: no module {top}")
    body = text[start.end():text.index("endmodule", start.end())]
    ports = []
    pattern = r"^\s*(input|output|inout)\s+(?:wire\s+|logic\s+)?(?:\[(\d+):(\d+)\]\s*)?([^;]+);"
    for match in re.finditer(pattern, body, re.M):
        direction, msb, lsb, names = match.groups()
        for name in names.split(","):
            name = name.strip()
            if msb is None:
                ports.append(Port(name, direction, None, None))
            else:
                ports.append(Port(name, direction, int(msb), int(lsb)))
    return ports


def read_instances(netlist, masters):
    """Instances of the given masters, as (name, master), with escaped names unescaped."""
    names = "|".join(re.escape(m) for m in masters)
    found = []
    pattern = rf"^\s*({names})\s+(\\\S+|\w+)\s*\("
    for match in re.finditer(pattern, pathlib.Path(netlist).read_text(), re.M):
        master, name = match.groups()
        found.append((name.lstrip("\\"), master))
    return found


def natural_key(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


class Macro:
    def __init__(self, name, width, height, pins):
        self.name = name
        self.width = width
        self.height = height
        self.pins = pins


def read_lef_macro(path, name):
    """Size and pin centres (first shape of each pin) of one LEF macro."""
    text = pathlib.Path(path).read_text()
    start = re.search(rf"^MACRO\s+{re.escape(name)}\s*$", text, re.M)
    if not start:
        raise SystemExit(f"{path}: no macro {name}")
    end = re.search(rf"^END\s+{re.escape(name)}\s*$", text[start.end():], re.M)
    body = text[start.end():start.end() + end.start()]
    width, height = map(float, re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body).groups())
    pins = {}
    for pin in re.finditer(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", body, re.M | re.S):
        rect = re.search(r"LAYER\s+(\S+)\s*;\s*RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)", pin.group(2))
        if rect:
            layer = rect.group(1)
            x1, y1, x2, y2 = map(float, rect.groups()[1:])
            pins[pin.group(1)] = (layer, (x1 + x2) / 2, (y1 + y2) / 2)
    return Macro(name, width, height, pins)


def read_cell_area(cells_report, macro_masters):
    """Standard-cell area and count, and flip-flop count, from the synthesis cell report."""
    area = 0.0
    count = 0
    flops = 0
    for line in pathlib.Path(cells_report).read_text().splitlines():
        fields = line.split()
        if len(fields) != 3 or not fields[0].isdigit() or not fields[2].endswith(("_R", "_L", "_SL")) and fields[2] not in macro_masters:
            continue
        number, cell_area, cell = int(fields[0]), float(fields[1]), fields[2]
        if cell in macro_masters:
            continue
        area += cell_area
        count += number
        if cell.startswith("DFF"):
            flops += number
    return area, count, flops


def write_json(path, data):
    pathlib.Path(path).write_text(json.dumps(data, indent=2, sort_keys=True) + "\n")


def read_json(path):
    return json.loads(pathlib.Path(path).read_text())
