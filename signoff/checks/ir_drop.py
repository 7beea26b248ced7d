import argparse
import gzip
import json
import math
import os
import re
import sys
import time
import tomllib
from collections import defaultdict

import numpy
from scipy.sparse import coo_matrix
from scipy.sparse.csgraph import connected_components
from scipy.sparse.linalg import spsolve

ORIENTATIONS = ("N", "S", "FN", "FS")
KEPT_SHAPES = {"RING", "PADRING", "BLOCKRING", "STRIPE", "FOLLOWPIN", "IOWIRE", "COREWIRE", "BLOCKWIRE", "FILLWIRE"}


class Unreadable(Exception):
    pass


def open_text(path):
    if not os.path.exists(path):
        raise Unreadable(f"{path} does not exist")
    if path.endswith(".gz"):
        return gzip.open(path, "rt")
    return open(path)


# RESISTANCE
# The platform's layer RC file gives ohms per micron at the layer's minimum width and ohms per cut, both in
# kilo-ohms. Sheet resistance is that times the technology LEF's minimum width.
def read_rc(path, widths):
    wire = {}
    cut = {}
    with open_text(path) as handle:
        for line in handle:
            match = re.match(r"\s*set_layer_rc\s+-layer\s+(\S+)\s+-resistance\s+(\S+)", line)
            if match:
                wire[match.group(1)] = float(match.group(2)) * 1000.0
                continue
            match = re.match(r"\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)", line)
            if match:
                cut[match.group(1)] = float(match.group(2)) * 1000.0
    sheet = {}
    for layer, ohms_per_um in wire.items():
        if layer not in widths:
            raise Unreadable(f"{path}: layer {layer} has no width in the technology LEF")
        sheet[layer] = ohms_per_um * widths[layer]
    return sheet, cut


# LEF
def read_tech_lef(path):
    widths = {}
    order = []
    vias = {}
    layer = None
    via = None
    with open_text(path) as handle:
        for line in handle:
            words = line.replace(";", " ; ").split()
            if not words:
                continue
            if words[0] == "LAYER" and via is None and len(words) == 2:
                layer = words[1]
                continue
            if layer is not None:
                if words[0] == "TYPE" and words[1] in ("ROUTING", "CUT") and layer not in [n for n, _ in order]:
                    order.append((layer, words[1]))
                elif words[0] == "WIDTH" and layer not in widths and len(words) >= 2:
                    widths[layer] = float(words[1])
                elif words[0] == "END" and len(words) > 1 and words[1] == layer:
                    layer = None
                continue
            if words[0] == "VIA" and len(words) >= 2:
                via = {"name": words[1], "layers": [], "rects": defaultdict(list)}
                current = None
                continue
            if via is not None:
                if words[0] == "LAYER":
                    current = words[1]
                    via["layers"].append(current)
                elif words[0] == "RECT":
                    values = [float(v) for v in words[1:5]]
                    via["rects"][current].append(values)
                elif words[0] == "END" and len(words) > 1 and words[1] == via["name"]:
                    vias[via["name"]] = via
                    via = None
    return widths, order, vias


def read_macro_lef(paths):
    masters = {}
    for path in paths:
        macro = None
        pin = None
        use = None
        layer = None
        with open_text(path) as handle:
            for line in handle:
                words = line.replace(";", " ; ").split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = {"name": words[1], "class": None, "size": None, "supply": defaultdict(list)}
                    masters[words[1]] = macro
                    continue
                if macro is None:
                    continue
                if words[0] == "CLASS" and pin is None and macro["class"] is None:
                    macro["class"] = words[1]
                elif words[0] == "SIZE" and pin is None:
                    macro["size"] = (float(words[1]), float(words[3]))
                elif words[0] == "PIN":
                    pin = words[1]
                    use = None
                elif pin is not None and words[0] == "USE":
                    use = words[1]
                elif pin is not None and words[0] == "LAYER":
                    layer = words[1]
                elif pin is not None and words[0] == "RECT" and use in ("POWER", "GROUND"):
                    macro["supply"][pin].append((layer, [float(v) for v in words[1:5]]))
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
                elif words[0] == "END" and len(words) > 1 and words[1] == macro["name"]:
                    macro = None
    return masters


def place(rect, origin, orient, size):
    x0, y0, x1, y1 = rect
    width, height = size
    ox, oy = origin
    if orient == "N":
        xs, ys = (x0, x1), (y0, y1)
    elif orient == "S":
        xs, ys = (width - x1, width - x0), (height - y1, height - y0)
    elif orient == "FN":
        xs, ys = (width - x1, width - x0), (y0, y1)
    elif orient == "FS":
        xs, ys = (x0, x1), (height - y1, height - y0)
    else:
        raise Unreadable(f"orientation {orient} is not handled")
    return (ox + xs[0], oy + ys[0], ox + xs[1], oy + ys[1])


# DEF
# Only the sections that the analysis needs are read: vias, components, pins and the supply nets. Every line
# of them must be understood, and the other sections are skipped whole.
def read_def(path, nets, want_components, want_grid):
    design = {"units": None, "vias": {}, "components": [], "pins": defaultdict(list), "wires": defaultdict(list),
              "via_uses": defaultdict(list)}
    with open_text(path) as handle:
        lines = iter(handle)
        for line in lines:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                design["units"] = int(words[3])
            elif words[0] == "VIAS" and want_grid:
                read_vias(lines, design)
            elif words[0] == "COMPONENTS" and want_components:
                read_components(lines, design, int(words[1]))
            elif words[0] == "PINS" and want_grid:
                read_pins(lines, design, nets)
            elif words[0] == "SPECIALNETS" and want_grid:
                read_special(lines, design, nets)
    if design["units"] is None:
        raise Unreadable(f"{path}: no UNITS")
    if want_components and not design["components"]:
        raise Unreadable(f"{path}: no COMPONENTS section")
    if want_grid and not design["wires"]:
        raise Unreadable(f"{path}: no supply wires of {', '.join(nets)}")
    return design


def statements(lines, end):
    buffer = []
    for line in lines:
        if line.strip().startswith(end):
            if "".join(buffer).strip():
                raise Unreadable(f"statement not ended before {end}: {''.join(buffer)[:80]}")
            return
        buffer.append(line)
        if line.rstrip().endswith(";"):
            yield " ".join(buffer)
            buffer = []
    raise Unreadable(f"no {end}")


def read_vias(lines, design):
    for text in statements(lines, "END VIAS"):
        words = text.replace(";", " ").split()
        if words[0] != "-":
            raise Unreadable(f"cannot read the via '{text.strip()[:80]}'")
        name = words[1]
        if "+ VIARULE" in text:
            fields = {}
            for key, count in (("CUTSIZE", 2), ("LAYERS", 3), ("CUTSPACING", 2), ("ROWCOL", 2), ("ORIGIN", 2)):
                match = re.search(r"\+ " + key + r"((?:\s+\S+){" + str(count) + "})", text)
                if match:
                    fields[key] = match.group(1).split()
            for key in ("CUTSIZE", "LAYERS", "CUTSPACING"):
                if key not in fields:
                    raise Unreadable(f"via {name} has no {key}")
            if "+ PATTERN" in text:
                raise Unreadable(f"via {name} has a cut pattern, which is not handled")
            rows, cols = (int(v) for v in fields.get("ROWCOL", ["1", "1"]))
            cut_x, cut_y = (int(v) for v in fields["CUTSIZE"])
            space_x, space_y = (int(v) for v in fields["CUTSPACING"])
            origin_x, origin_y = (int(v) for v in fields.get("ORIGIN", ["0", "0"]))
            span_x = cols * cut_x + (cols - 1) * space_x
            span_y = rows * cut_y + (rows - 1) * space_y
            bottom, cut, top = fields["LAYERS"]
            design["vias"][name] = {"bottom": bottom, "cut": cut, "top": top, "cuts": rows * cols,
                                    "box": (origin_x - span_x // 2, origin_y - span_y // 2,
                                            origin_x + span_x - span_x // 2, origin_y + span_y - span_y // 2)}
        else:
            rects = re.findall(r"\+ RECT (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
            if not rects or len(rects) != text.count("+ RECT") or "+ POLYGON" in text:
                raise Unreadable(f"cannot read the via '{text.strip()[:80]}'")
            design["vias"][name] = {"rects": [(layer, [int(v) for v in values]) for layer, *values in rects]}


def read_components(lines, design, count):
    pattern = re.compile(r"^\s*- (\S+) (\S+)\s.*?\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)")
    unplaced = re.compile(r"^\s*- (\S+) (\S+)")
    for text in statements(lines, "END COMPONENTS"):
        match = pattern.match(text)
        if match:
            name, master, x, y, orient = match.groups()
            design["components"].append((name.replace("\\", ""), master, int(x), int(y), orient))
            continue
        match = unplaced.match(text)
        if not match or "PLACED" in text or "FIXED" in text:
            raise Unreadable(f"cannot read the component '{text.strip()[:80]}'")
        design["components"].append((match.group(1).replace("\\", ""), match.group(2), None, None, None))
    if len(design["components"]) != count:
        raise Unreadable(f"COMPONENTS says {count} but holds {len(design['components'])}")


def read_pins(lines, design, nets):
    for text in statements(lines, "END PINS"):
        net = re.search(r"\+ NET (\S+)", text)
        if not net:
            raise Unreadable(f"cannot read the pin '{text.strip()[:80]}'")
        if net.group(1) not in nets:
            continue
        for port in re.split(r"\+ PORT", text)[1:] or [text]:
            placed = re.search(r"\+ (?:FIXED|PLACED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", port)
            layers = re.findall(r"\+ LAYER (\S+)(?: \+ \S+ \d+)? \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", port)
            if not placed or not layers or len(layers) != port.count("+ LAYER") or "POLYGON" in port:
                raise Unreadable(f"cannot read a port of the supply pin '{text.strip()[:80]}'")
            x, y, orient = int(placed.group(1)), int(placed.group(2)), placed.group(3)
            if orient != "N":
                raise Unreadable(f"supply pin of {net.group(1)} in orientation {orient} is not handled")
            for layer, *box in layers:
                x0, y0, x1, y1 = (int(v) for v in box)
                design["pins"][net.group(1)].append((layer, (x + x0, y + y0, x + x1, y + y1)))


def read_special(lines, design, nets):
    net = None
    point = r"\( (-?\d+|\*) (-?\d+|\*)(?: -?\d+)? \)"
    routed = re.compile(r"^(?:\+ (?:ROUTED|FIXED|COVER|SHIELD \S+)|NEW) (\S+) (\d+)(?: \+ SHAPE (\S+))?(?: \+ MASK \d+)?"
                        r"((?: " + point + r")+)(?: (\S+))?$")
    for line in lines:
        text = line.strip()
        if text.startswith("END SPECIALNETS"):
            return
        if not text:
            continue
        if text.startswith("- "):
            net = text.split()[1]
            continue
        body = text.rstrip(";").strip()
        if not body or body.startswith("+ USE") or body.startswith("( "):
            continue
        if net not in nets:
            continue
        if body.startswith("+ USE") or body.startswith("+ SOURCE") or body.startswith("+ WEIGHT"):
            continue
        if body.startswith("+ RECT") or body.startswith("+ POLYGON") or body.startswith("+ VIA "):
            raise Unreadable(f"special net {net}: '{body[:80]}' is not handled")
        match = routed.match(body)
        if not match:
            raise Unreadable(f"special net {net}: cannot read '{body[:80]}'")
        layer, width, shape, points, via = match.group(1), int(match.group(2)), match.group(3), match.group(4), match.group(7)
        coordinates = re.findall(point, points)
        if shape == "DRCFILL":
            continue
        if shape is not None and shape not in KEPT_SHAPES:
            raise Unreadable(f"special net {net}: shape {shape} is not handled")
        if via is not None:
            if len(coordinates) != 1:
                raise Unreadable(f"special net {net}: a via on a path is not handled: '{body[:80]}'")
            design["via_uses"][net].append((via, int(coordinates[0][0]), int(coordinates[0][1])))
            continue
        if len(coordinates) < 2:
            raise Unreadable(f"special net {net}: wire of one point: '{body[:80]}'")
        last = None
        for x, y in coordinates:
            x = last[0] if x == "*" else int(x)
            y = last[1] if y == "*" else int(y)
            if last is not None:
                if last[0] != x and last[1] != y:
                    raise Unreadable(f"special net {net}: diagonal wire: '{body[:80]}'")
                half = width // 2
                box = (min(last[0], x) - half, min(last[1], y) - half, max(last[0], x) + half, max(last[1], y) + half)
                design["wires"][net].append((layer, box, width))
            last = (x, y)
    raise Unreadable("no END SPECIALNETS")


# POWER
def read_powers(path):
    powers = {}
    with open_text(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header[:2] != ["instance", "cell"] or "total_w" not in header:
            raise Unreadable(f"{path}: header '{' '.join(header)}' is not instance, cell, ..., total_w")
        column = header.index("total_w")
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(header):
                raise Unreadable(f"{path} line {number}: {len(fields)} fields, not {len(header)}")
            try:
                value = float(fields[column])
            except ValueError:
                raise Unreadable(f"{path} line {number}: power '{fields[column]}' is no number")
            if not math.isfinite(value) or value < 0:
                raise Unreadable(f"{path} line {number}: power {value}")
            powers[fields[0]] = value
    if not powers:
        raise Unreadable(f"{path}: no instance")
    return powers


def read_block_report(path, nets):
    with open_text(path) as handle:
        report = json.load(handle)
    try:
        power_mw = float(report["figures"]["power_mw"])
        items = report["checks"]["ir"]["items"]
    except (KeyError, TypeError, ValueError):
        raise Unreadable(f"{path}: no power_mw figure or ir check")
    drops = {}
    for item in items:
        match = re.match(r"drop/(\S+)$", item.get("name", ""))
        value = re.search(r"([\d.]+) mV", item.get("text", ""))
        if match and value:
            drops[match.group(1)] = float(value.group(1))
    for net in nets:
        if net not in drops:
            raise Unreadable(f"{path}: no drop of {net} in its ir check")
    if report["checks"]["ir"].get("status") != "pass":
        raise Unreadable(f"{path}: the block's own ir check did not pass")
    return power_mw, drops


# GRID
class Grid:
    def __init__(self):
        self.index = {}
        self.layer = []
        self.x = []
        self.y = []
        self.edges_from = []
        self.edges_to = []
        self.conductance = []

    def node(self, layer, x, y):
        key = (layer, x, y)
        number = self.index.get(key)
        if number is None:
            number = len(self.layer)
            self.index[key] = number
            self.layer.append(layer)
            self.x.append(x)
            self.y.append(y)
        return number

    def resistor(self, a, b, ohms):
        if a == b:
            return
        if not ohms > 0:
            raise Unreadable(f"resistor of {ohms} ohm between nodes {a} and {b}")
        self.edges_from.append(a)
        self.edges_to.append(b)
        self.conductance.append(1.0 / ohms)


class LayerWires:
    # Wires of one layer, bucketed by location so that a point finds the wires that hold it.
    def __init__(self, bucket):
        self.bucket = bucket
        self.wires = []
        self.cells = defaultdict(list)

    def add(self, box, width):
        number = len(self.wires)
        self.wires.append({"box": box, "width": width, "points": set()})
        x0, y0, x1, y1 = box
        for bx in range(x0 // self.bucket, x1 // self.bucket + 1):
            for by in range(y0 // self.bucket, y1 // self.bucket + 1):
                self.cells[(bx, by)].append(number)

    def holding(self, x, y):
        found = []
        for number in self.cells.get((x // self.bucket, y // self.bucket), ()):
            x0, y0, x1, y1 = self.wires[number]["box"]
            if x0 <= x <= x1 and y0 <= y <= y1:
                found.append(number)
        return found

    def overlapping(self, box):
        x0, y0, x1, y1 = box
        seen = set()
        for bx in range(x0 // self.bucket, x1 // self.bucket + 1):
            for by in range(y0 // self.bucket, y1 // self.bucket + 1):
                for number in self.cells.get((bx, by), ()):
                    if number in seen:
                        continue
                    seen.add(number)
                    a0, b0, a1, b1 = self.wires[number]["box"]
                    if a0 <= x1 and x0 <= a1 and b0 <= y1 and y0 <= b1:
                        yield number


def via_shape(design, tech_vias, name, units, order):
    if name in design["vias"]:
        via = design["vias"][name]
        if "rects" not in via:
            return via
        rects = via["rects"]
    elif name in tech_vias:
        rects = [(layer, [round(v * units) for v in box]) for layer, boxes in tech_vias[name]["rects"].items()
                 for box in boxes]
    else:
        raise Unreadable(f"via {name} is defined nowhere")
    layers = sorted({layer for layer, _ in rects}, key=lambda layer: order.index(layer) if layer in order else -1)
    if len(layers) != 3 or layers[0] not in order:
        raise Unreadable(f"via {name} has layers {layers}")
    cuts = [box for layer, box in rects if layer == layers[1]]
    box = (min(b[0] for b in cuts), min(b[1] for b in cuts), max(b[2] for b in cuts), max(b[3] for b in cuts))
    shape = {"bottom": layers[0], "cut": layers[1], "top": layers[2], "cuts": len(cuts), "box": box}
    design["vias"][name] = shape
    return shape


def build(design, net, tech_vias, routing_order, layer_order, sheet, cut_ohms, loads, units):
    grid = Grid()
    layers = {}
    for layer, box, width in design["wires"][net]:
        if layer not in sheet:
            raise Unreadable(f"{net}: wire on {layer}, which has no resistance")
        layers.setdefault(layer, LayerWires(10 * units)).add(box, width)
    below = {upper: lower for lower, upper in zip(routing_order, routing_order[1:])}

    # Vias: a compact via joins its two layers at its centre. A long row of cuts along a rail joins the two
    # rails wherever either of them has a node, and shares its cuts out by the length that each node serves.
    compact = []
    spread = []
    for name, x, y in design["via_uses"][net]:
        shape = via_shape(design, tech_vias, name, units, layer_order)
        if shape["cut"] not in cut_ohms:
            raise Unreadable(f"{net}: via {name} on cut layer {shape['cut']}, which has no resistance")
        if below.get(shape["top"]) != shape["bottom"]:
            raise Unreadable(f"{net}: via {name} joins {shape['bottom']} and {shape['top']}, which are not adjacent")
        x0, y0, x1, y1 = shape["box"]
        long_side, short_side = max(x1 - x0, y1 - y0), min(x1 - x0, y1 - y0)
        if long_side > 20 * max(short_side, 1) and long_side > 2 * units:
            spread.append((shape, (x + x0, y + y0, x + x1, y + y1)))
        else:
            compact.append((shape, x, y))
    for shape, x, y in compact:
        bottom = grid.node(shape["bottom"], x, y)
        top = grid.node(shape["top"], x, y)
        grid.resistor(bottom, top, cut_ohms[shape["cut"]] / shape["cuts"])

    # Loads: each sits on a node of its own layer at its point.
    for load in loads:
        load["node"] = grid.node(load["layer"], load["x"], load["y"])

    # Nodes go onto the wires that hold them, and wires of one layer that overlap get a common node.
    for layer, wires in layers.items():
        for number, wire in enumerate(wires.wires):
            for other in wires.overlapping(wire["box"]):
                if other <= number:
                    continue
                a, b = wire["box"], wires.wires[other]["box"]
                box = (max(a[0], b[0]), max(a[1], b[1]), min(a[2], b[2]), min(a[3], b[3]))
                joint = grid.node(layer, (box[0] + box[2]) // 2, (box[1] + box[3]) // 2)
                wire["points"].add(joint)
                wires.wires[other]["points"].add(joint)
    for number in range(len(grid.layer)):
        wires = layers.get(grid.layer[number])
        if wires is None:
            continue
        for wire in wires.holding(grid.x[number], grid.y[number]):
            wires.wires[wire]["points"].add(number)

    for shape, box in spread:
        bottom_wires = list(layers[shape["bottom"]].overlapping(box)) if shape["bottom"] in layers else []
        top_wires = list(layers[shape["top"]].overlapping(box)) if shape["top"] in layers else []
        if len(bottom_wires) != 1 or len(top_wires) != 1:
            raise Unreadable(f"{net}: a long via at {box} meets {len(bottom_wires)} wires of {shape['bottom']} and "
                             f"{len(top_wires)} of {shape['top']}, not one each")
        bottom_wire = layers[shape["bottom"]].wires[bottom_wires[0]]
        top_wire = layers[shape["top"]].wires[top_wires[0]]
        horizontal = box[2] - box[0] >= box[3] - box[1]
        axis = 0 if horizontal else 1
        low, high = box[axis], box[axis + 2]
        across = (box[1] + box[3]) // 2 if horizontal else (box[0] + box[2]) // 2
        positions = set()
        for wire in (bottom_wire, top_wire):
            for number in wire["points"]:
                position = grid.x[number] if horizontal else grid.y[number]
                if low <= position <= high:
                    positions.add(position)
        if not positions:
            continue
        positions = sorted(positions)
        per_length = shape["cuts"] / (high - low)
        for i, position in enumerate(positions):
            left = low if i == 0 else (positions[i - 1] + position) / 2
            right = high if i == len(positions) - 1 else (position + positions[i + 1]) / 2
            cuts = max(per_length * (right - left), 1e-3)
            point = (position, across) if horizontal else (across, position)
            pair = []
            for layer, wire in ((shape["bottom"], bottom_wire), (shape["top"], top_wire)):
                number = grid.node(layer, *point)
                wire["points"].add(number)
                pair.append(number)
            grid.resistor(pair[0], pair[1], cut_ohms[shape["cut"]] / cuts)

    # Wires: consecutive nodes along the wire's axis, at the wire's sheet resistance over its width.
    for layer, wires in layers.items():
        for wire in wires.wires:
            x0, y0, x1, y1 = wire["box"]
            horizontal = x1 - x0 >= y1 - y0
            width = (y1 - y0) if horizontal else (x1 - x0)
            points = sorted(wire["points"], key=lambda n: (grid.x[n] if horizontal else grid.y[n]))
            for a, b in zip(points, points[1:]):
                length = abs(grid.x[b] - grid.x[a]) if horizontal else abs(grid.y[b] - grid.y[a])
                if length == 0:
                    grid.resistor(a, b, 1e-6)
                else:
                    grid.resistor(a, b, sheet[layer] * length / width)
    return grid, layers


def solve(grid, sources, loads):
    count = len(grid.layer)
    rows = numpy.array(grid.edges_from, dtype=numpy.int64)
    cols = numpy.array(grid.edges_to, dtype=numpy.int64)
    values = numpy.array(grid.conductance)
    adjacency = coo_matrix((numpy.ones(len(rows)), (rows, cols)), shape=(count, count))
    _, component = connected_components(adjacency, directed=False)
    fed = numpy.zeros(count, dtype=bool)
    fed_components = numpy.unique(component[sources])
    fed[numpy.isin(component, fed_components)] = True
    unfed = [load for load in loads if not fed[load["node"]] and load["amps"] > 0]
    if unfed:
        names = sorted({load["instance"] for load in unfed})
        raise Unreadable(f"{len(names)} instances with current have no path to a source, for example {names[:5]}")

    current = numpy.zeros(count)
    for load in loads:
        current[load["node"]] += load["amps"]
    fixed = numpy.zeros(count, dtype=bool)
    fixed[sources] = True
    free = numpy.flatnonzero(fed & ~fixed)
    position = -numpy.ones(count, dtype=numpy.int64)
    position[free] = numpy.arange(len(free))

    # Drop below the source: G * drop = current drawn, with drop 0 at every source node.
    diagonal = numpy.zeros(count)
    numpy.add.at(diagonal, rows, values)
    numpy.add.at(diagonal, cols, values)
    keep = (position[rows] >= 0) & (position[cols] >= 0)
    off_rows = numpy.concatenate([position[rows[keep]], position[cols[keep]]])
    off_cols = numpy.concatenate([position[cols[keep]], position[rows[keep]]])
    off_values = numpy.concatenate([-values[keep], -values[keep]])
    size = len(free)
    matrix = coo_matrix((numpy.concatenate([off_values, diagonal[free]]),
                         (numpy.concatenate([off_rows, numpy.arange(size)]),
                          numpy.concatenate([off_cols, numpy.arange(size)]))), shape=(size, size)).tocsc()
    rhs = current[free]
    solution = spsolve(matrix, rhs, permc_spec="COLAMD")
    if not numpy.all(numpy.isfinite(solution)):
        raise Unreadable("the solver returned values that are not finite")
    residual = numpy.linalg.norm(matrix @ solution - rhs) / max(numpy.linalg.norm(rhs), 1e-30)
    if residual > 1e-6:
        raise Unreadable(f"the solver's relative residual is {residual:.2e}")
    drop = numpy.zeros(count)
    drop[free] = solution
    if drop.min() < -1e-9:
        raise Unreadable(f"a node stands {-drop.min() * 1000:.3f} mV beyond its source")
    return drop, residual, size


# LOADS
def make_loads(components, masters, powers, volts, macro_mw, block_mw, nets, units):
    loads = {net: [] for net in nets}
    missing = []
    seen_power = 0.0
    for name, master_name, x, y, orient in components:
        master = masters.get(master_name)
        watts = powers.get(name, 0.0)
        if master_name in block_mw:
            watts = block_mw[master_name] / 1000.0
        elif master_name in macro_mw:
            watts += macro_mw[master_name] / 1000.0
        if watts == 0:
            continue
        if master is None:
            raise Unreadable(f"instance {name}: master {master_name} is in no LEF")
        if x is None:
            raise Unreadable(f"instance {name} draws {watts:.3g} W but is not placed")
        if orient not in ORIENTATIONS:
            raise Unreadable(f"instance {name} in orientation {orient}, which is not handled")
        seen_power += watts
        amps = watts / volts
        origin = (x / units, y / units)
        for net in nets:
            shapes = master["supply"].get(net)
            if not shapes:
                raise Unreadable(f"instance {name} ({master_name}) has no {net} pin")
            if master["class"] == "CORE":
                layer, rect = shapes[0]
                x0, y0, x1, y1 = place(rect, origin, orient, master["size"])
                loads[net].append({"instance": name, "kind": "cell", "layer": layer, "amps": amps,
                                   "x": round((x0 + x1) / 2 * units), "y": round((y0 + y1) / 2 * units)})
            elif master["class"] == "BLOCK":
                boxes = [(layer, place(rect, origin, orient, master["size"])) for layer, rect in shapes]
                loads[net].append({"instance": name, "kind": "block", "master": master_name, "amps": amps,
                                   "boxes": [(layer, tuple(round(v * units) for v in box)) for layer, box in boxes]})
            else:
                missing.append(f"{name} ({master['class']})")
    if missing:
        raise Unreadable(f"instances of a class that is not handled draw power: {missing[:5]}")
    placed = {component[0] for component in components}
    absent = [name for name in powers if name not in placed]
    if absent:
        raise Unreadable(f"{len(absent)} instances of the power table are not in the layout, for example {absent[:3]}")
    unknown = [name for name in placed if name not in powers]
    if unknown:
        raise Unreadable(f"{len(unknown)} instances of the layout have no power in the table, for example {unknown[:3]}")
    return loads, seen_power


def spread_block_loads(design, net, loads, tech_vias, layer_order, units):
    # A block's current enters at the vias that land on its supply pins, split evenly among them.
    spread = []
    by_layer = defaultdict(list)
    for name, x, y in design["via_uses"][net]:
        shape = via_shape(design, tech_vias, name, units, layer_order)
        by_layer[shape["bottom"]].append((x, y))
    for load in loads:
        if load["kind"] != "block":
            spread.append(load)
            continue
        crossings = []
        for layer, (x0, y0, x1, y1) in load["boxes"]:
            for x, y in by_layer.get(layer, ()):
                if x0 <= x <= x1 and y0 <= y <= y1:
                    crossings.append((layer, x, y))
        crossings = sorted(set(crossings))
        if not crossings:
            raise Unreadable(f"{net}: block {load['instance']} draws current but no via lands on its pins")
        for layer, x, y in crossings:
            spread.append({"instance": load["instance"], "kind": "crossing", "master": load["master"],
                           "layer": layer, "x": x, "y": y, "amps": load["amps"] / len(crossings)})
    return spread


def region_of(y, row):
    if y >= row[1]:
        return "north band"
    if y <= row[0]:
        return "south band"
    return "slice row"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="grid_def", required=True, help="the level's DEF with its supply grid")
    parser.add_argument("--cells", help="DEF whose placed instances draw the current; default: --def")
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--lef", nargs="+", required=True, help="cell, macro and block LEFs")
    parser.add_argument("--rc", required=True, help="the platform's layer RC script")
    parser.add_argument("--liberty", required=True, help="a Liberty file of the analysis corner, for its voltage")
    parser.add_argument("--power", required=True, help="instance powers: instance, cell, ..., total_w")
    parser.add_argument("--limits", required=True, help="the level's limits")
    parser.add_argument("--block", nargs=3, action="append", default=[], metavar=("MASTER", "REPORT", "LIMITS"),
                        help="a hardened block: its sign-off report and its limits")
    parser.add_argument("--nets", nargs="+", default=["VDD", "VSS"])
    parser.add_argument("--map", help="write each node's drop here (layer, x, y, mV)")
    args = parser.parse_args()

    start = time.time()
    failures = []
    try:
        with open_text(args.limits) as handle:
            limits = tomllib.loads(handle.read())
        limit_pct = float(limits["limits"]["ir_drop_pct"])
        macro_mw = {k: float(v) for k, v in limits.get("power", {}).get("macro_mw", {}).items()}
        block_mw = {}
        block_drop = {}
        block_limit = {}
        for master, report, block_limits in args.block:
            power_mw, drops = read_block_report(report, args.nets)
            block_mw[master] = power_mw
            block_drop[master] = drops
            with open_text(block_limits) as handle:
                block_limit[master] = float(tomllib.loads(handle.read())["limits"]["ir_drop_pct"])
        with open_text(args.liberty) as handle:
            match = re.search(r"nom_voltage\s*:\s*([\d.]+)", handle.read())
        if not match:
            raise Unreadable(f"{args.liberty}: no nom_voltage")
        volts = float(match.group(1))

        widths, order, tech_vias = read_tech_lef(args.tech_lef)
        layer_order = [name for name, kind in order]
        routing_order = [name for name, kind in order if kind == "ROUTING"]
        sheet, cut_ohms = read_rc(args.rc, widths)
        masters = read_macro_lef(args.lef)
        powers = read_powers(args.power)
        design = read_def(args.grid_def, args.nets, args.cells is None, True)
        units = design["units"]
        if args.cells:
            placed = read_def(args.cells, args.nets, True, False)
            if placed["units"] != units:
                raise Unreadable(f"{args.cells} has {placed['units']} units per micron, {args.grid_def} {units}")
            components = placed["components"]
            grid_blocks = {c[0]: c for c in design_components(args.grid_def, masters)}
            moved = [c[0] for c in components if c[0] in grid_blocks and grid_blocks[c[0]][2:] != c[2:]]
            if moved:
                raise Unreadable(f"blocks placed differently in the two DEFs: {moved[:5]}")
        else:
            components = design["components"]
        rows = [c for c in components if c[1] in block_mw and c[2] is not None]
        slice_row = (min(c[3] for c in rows) / units, max(c[3] / units + masters[c[1]]["size"][1] for c in rows)) \
            if rows else (0.0, 0.0)
        loads, total_watts = make_loads(components, masters, powers, volts, macro_mw, block_mw, args.nets, units)
        print(f"IR DROP inputs: {len(components)} instances, {total_watts * 1000:.2f} mW at {volts:g} V; "
              f"limit {limit_pct:g}% ({limit_pct * volts * 10:.2f} mV)")
    except (Unreadable, OSError, KeyError, ValueError, tomllib.TOMLDecodeError) as error:
        print(f"IR DROP FAIL cannot analyse: {error}")
        return 1

    limit_mv = limit_pct * volts * 10
    for net in args.nets:
        try:
            net_loads = spread_block_loads(design, net, loads[net], tech_vias, layer_order, units)
            grid, layers = build(design, net, tech_vias, routing_order, layer_order, sheet, cut_ohms, net_loads, units)
            pins = design["pins"].get(net)
            if not pins:
                raise Unreadable(f"{net} has no block pin")
            top_layer = max((layer for layer, _ in pins), key=routing_order.index)
            boxes = [box for layer, box in pins if layer == top_layer]
            layer_array = numpy.array(grid.layer)
            xs = numpy.array(grid.x)
            ys = numpy.array(grid.y)
            on_layer = layer_array == top_layer
            source = numpy.zeros(len(xs), dtype=bool)
            for x0, y0, x1, y1 in boxes:
                source |= on_layer & (xs >= x0) & (xs <= x1) & (ys >= y0) & (ys <= y1)
            sources = numpy.flatnonzero(source)
            if len(sources) == 0:
                raise Unreadable(f"{net}: no grid node lies on its {len(boxes)} pin shapes on {top_layer}")
            drop, residual, size = solve(grid, sources, net_loads)
        except (Unreadable, MemoryError, RuntimeError, ValueError) as error:
            print(f"IR DROP FAIL {net}: cannot analyse: {error}")
            failures.append(net)
            continue
        drop_mv = drop * 1000
        print(f"IR DROP {net}: {size} nodes solved, {len(grid.conductance)} resistors, {len(sources)} source nodes on "
              f"{len(boxes)} {top_layer} pin shapes, residual {residual:.1e}")
        if args.map:
            with open(f"{args.map}.{net}.tsv", "w") as handle:
                handle.write("layer\tx_um\ty_um\tdrop_mv\n")
                for number in numpy.flatnonzero(drop_mv > 0.01 * limit_mv):
                    handle.write(f"{grid.layer[number]}\t{xs[number] / units:.3f}\t{ys[number] / units:.3f}\t"
                                 f"{drop_mv[number]:.4f}\n")

        # Own cells by region
        worst = {}
        amps = defaultdict(float)
        for load in net_loads:
            if load["kind"] != "cell":
                continue
            region = region_of(load["y"] / units, slice_row)
            amps[region] += load["amps"]
            value = drop_mv[load["node"]]
            if region not in worst or value > worst[region][0]:
                worst[region] = (value, load)
        for region in ("north band", "slice row", "south band"):
            if region not in worst:
                continue
            value, load = worst[region]
            print(f"IR DROP {net}: cells in the {region} draw {amps[region] * 1000:.2f} mA, worst {value:.2f} mV "
                  f"({value / volts / 10:.3f}%) at {load['instance']} ({load['x'] / units:.3f}, {load['y'] / units:.3f})")
        cell_worst = max(worst.values(), key=lambda item: item[0]) if worst else (0.0, None)

        # Blocks at their pin crossings
        by_block = defaultdict(list)
        for load in net_loads:
            if load["kind"] == "crossing":
                by_block[load["instance"]].append(load)
        block_worst = (0.0, None)
        for name in sorted(by_block):
            crossing = by_block[name]
            values = numpy.array([drop_mv[load["node"]] for load in crossing])
            top = crossing[int(values.argmax())]
            print(f"IR DROP {net}: {name} ({top['master']}) over {len(crossing)} crossings on {top['layer']}, "
                  f"{sum(l['amps'] for l in crossing) * 1000:.2f} mA, drop mean {values.mean():.2f} mV, worst "
                  f"{values.max():.2f} mV at ({top['x'] / units:.3f}, {top['y'] / units:.3f})")
            if values.max() > block_worst[0]:
                block_worst = (values.max(), top)
            if top["master"] in block_drop:
                own = block_drop[top["master"]][net]
                total = values.max() + own
                total_limit = (limit_pct + block_limit[top["master"]]) * volts * 10
                verdict = "within" if total <= total_limit else "over"
                print(f"IR DROP {net}: {name} top {values.max():.2f} mV + its own {own:.2f} mV = {total:.2f} mV "
                      f"({total / volts / 10:.3f}%), {verdict} {total_limit:.2f} mV")
                if total > total_limit:
                    failures.append(f"{net} {name} total")

        level_worst = max(cell_worst[0], block_worst[0])
        verdict = "within" if level_worst <= limit_mv else "over"
        print(f"IR DROP {net}: worst {level_worst:.2f} mV ({level_worst / volts / 10:.3f}%) {verdict} the level's "
              f"{limit_mv:.2f} mV; own cells {cell_worst[0]:.2f} mV, block crossings {block_worst[0]:.2f} mV")
        if level_worst > limit_mv:
            failures.append(net)

    seconds = time.time() - start
    if failures:
        print(f"IR DROP FAIL: {', '.join(failures)} ({seconds:.0f} s)")
        return 1
    print(f"IR DROP PASS ({seconds:.0f} s)")
    return 0


def design_components(path, masters):
    placed = read_def(path, (), True, False)
    return [c for c in placed["components"] if masters.get(c[1], {}).get("class") == "BLOCK"]


if __name__ == "__main__":
    sys.exit(main())
