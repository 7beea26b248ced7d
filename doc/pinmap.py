#!/usr/bin/env python3
import argparse
import re
import sys
from collections import defaultdict

EDGES = ("south", "west", "north", "east")

# The axis that runs along each edge
ALONG = {"south": 0, "north": 0, "west": 1, "east": 1}

# Orientation of a pin's shapes about its placement point, as (x, y) -> (a x + b y, c x + d y)
ORIENTS = {
    "N": (1, 0, 0, 1),
    "S": (-1, 0, 0, -1),
    "W": (0, -1, 1, 0),
    "E": (0, 1, -1, 0),
    "FN": (-1, 0, 0, 1),
    "FS": (1, 0, 0, -1),
    "FW": (0, -1, -1, 0),
    "FE": (0, 1, 1, 0),
}

NUMBER = r"(-?\d+)"
POINT = rf"\(\s*{NUMBER}\s+{NUMBER}\s*\)"


class PinMapError(Exception):
    pass


def read_def(path):
    """Returns the units, the die box and the pins, each as (name, direction, use, shapes, placement)."""
    units = None
    die = None
    pins = []
    declared = None
    current = None
    in_pins = False
    ended = False

    def finish():
        if current is not None:
            pins.append(current)

    with open(path) as stream:
        for number, raw in enumerate(stream, 1):
            line = raw.strip()
            where = f"{path}:{number}"
            if not in_pins:
                if line.startswith("UNITS DISTANCE MICRONS"):
                    units = int(line.split()[3])
                elif line.startswith("DIEAREA"):
                    points = re.findall(POINT, line)
                    if len(points) != 2:
                        raise PinMapError(f"{where}: DIEAREA is not a rectangle")
                    (x0, y0), (x1, y1) = [(int(x), int(y)) for x, y in points]
                    die = (min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))
                elif re.match(r"PINS\s+\d+\s*;", line):
                    declared = int(line.split()[1])
                    in_pins = True
                elif line.startswith("END DESIGN"):
                    break
                continue

            if line.startswith("END PINS"):
                finish()
                ended = True
                break
            if not line:
                continue
            if line.startswith("- "):
                finish()
                fields = line.split()
                name = fields[1]
                direction = re.search(r"\+ DIRECTION (\w+)", line)
                use = re.search(r"\+ USE (\w+)", line)
                current = {
                    "name": name,
                    "direction": direction.group(1).lower() if direction else None,
                    "use": use.group(1).lower() if use else "signal",
                    "shapes": [],
                    "placement": None,
                    "where": where,
                }
                continue
            if current is None:
                raise PinMapError(f"{where}: cannot read '{line}' before the first pin")
            if line == "+ PORT":
                continue
            layer = re.match(rf"\+ LAYER (\S+)(?:\s+MASK\s+\d+)?(?:\s+SPACING\s+\d+|\s+DESIGNRULEWIDTH\s+\d+)?\s+{POINT}\s+{POINT}", line)
            if layer:
                x0, y0, x1, y1 = (int(value) for value in layer.groups()[1:])
                current["shapes"].append((layer.group(1), x0, y0, x1, y1))
                continue
            placed = re.match(rf"\+ (PLACED|FIXED|COVER) {POINT} (\w+)", line)
            if placed:
                orient = placed.group(4)
                if orient not in ORIENTS:
                    raise PinMapError(f"{where}: unknown orientation {orient}")
                if current["placement"] is not None:
                    raise PinMapError(f"{where}: {current['name']} has more than one placement")
                current["placement"] = (int(placed.group(2)), int(placed.group(3)), orient)
                continue
            raise PinMapError(f"{where}: cannot read '{line}'")

    if declared is None:
        raise PinMapError(f"{path}: no PINS section")
    if not ended:
        raise PinMapError(f"{path}: the PINS section does not end")
    if units is None or die is None:
        raise PinMapError(f"{path}: no UNITS or DIEAREA ahead of the PINS section")
    if len(pins) != declared:
        raise PinMapError(f"{path}: PINS declares {declared} pins and holds {len(pins)}")
    return units, die, pins


def place(pin, die):
    """Returns the pin's edge, its centre along that edge and its layers, in database units."""
    if pin["placement"] is None:
        raise PinMapError(f"{pin['where']}: {pin['name']} is not placed")
    if not pin["shapes"]:
        raise PinMapError(f"{pin['where']}: {pin['name']} has no shape")
    px, py, orient = pin["placement"]
    a, b, c, d = ORIENTS[orient]
    boxes = []
    for layer, x0, y0, x1, y1 in pin["shapes"]:
        corners = [(a * x + b * y + px, c * x + d * y + py) for x, y in ((x0, y0), (x1, y1))]
        xs = [x for x, _ in corners]
        ys = [y for _, y in corners]
        boxes.append((layer, min(xs), min(ys), max(xs), max(ys)))

    left = min(box[1] for box in boxes)
    bottom = min(box[2] for box in boxes)
    right = max(box[3] for box in boxes)
    top = max(box[4] for box in boxes)
    touched = []
    if bottom == die[1]:
        touched.append("south")
    if left == die[0]:
        touched.append("west")
    if top == die[3]:
        touched.append("north")
    if right == die[2]:
        touched.append("east")
    if len(touched) != 1:
        reason = "touches no die edge" if not touched else f"touches the {' and '.join(touched)} edges"
        raise PinMapError(f"{pin['where']}: {pin['name']} {reason}")
    edge = touched[0]
    centre = ((left + right) / 2, (bottom + top) / 2)[ALONG[edge]]
    layers = sorted({box[0] for box in boxes})
    return edge, centre, layers


def split_name(name):
    match = re.fullmatch(r"(.+)\[(\d+)\]", name)
    if match:
        return match.group(1), int(match.group(2))
    return name, None


def pin_map(path):
    """Returns the units and, by edge, the signal pins as {name: (direction, centre, layers)}."""
    units, die, pins = read_def(path)
    edges = {edge: {} for edge in EDGES}
    supplies = []
    for pin in pins:
        if pin["use"] in ("power", "ground"):
            supplies.append(pin["name"])
            continue
        if pin["direction"] is None:
            raise PinMapError(f"{pin['where']}: {pin['name']} has no direction")
        edge, centre, layers = place(pin, die)
        edges[edge][pin["name"]] = (pin["direction"], centre, layers)
    return units, die, edges, supplies


def buses(pins, units):
    """Groups one edge's pins by bus, in order of their first position along the edge."""
    groups = defaultdict(list)
    for name, (direction, centre, layers) in pins.items():
        base, index = split_name(name)
        groups[(base, direction)].append((index, centre, layers))
    rows = []
    for (base, direction), members in groups.items():
        indices = [index for index, _, _ in members if index is not None]
        if indices and len(indices) != len(members):
            raise PinMapError(f"{base} has pins with and without an index")
        label = f"{base}[{max(indices)}:{min(indices)}]" if len(indices) > 1 else (
            f"{base}[{indices[0]}]" if indices else base)
        centres = [centre for _, centre, _ in members]
        layers = sorted({layer for _, _, names in members for layer in names}, key=lambda n: (len(n), n))
        rows.append((min(centres) / units, max(centres) / units, label, direction, layers, len(members),
                     index_order(members)))
    rows.sort(key=lambda row: (row[0], row[2]))
    return rows


def index_order(members):
    """How the bit index runs along the edge, in the direction of rising position."""
    if len(members) < 2:
        return ""
    indices = [index for _, index in sorted((centre, index) for index, centre, _ in members)]
    steps = [later - earlier for earlier, later in zip(indices, indices[1:])]
    if all(step > 0 for step in steps):
        return "rising"
    if all(step < 0 for step in steps):
        return "falling"
    return "mixed"


def table(title, header, rows):
    lines = [f".. list-table:: {title}", "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines.extend(f"     - {cell}".rstrip() for cell in row[1:])
    lines.append("")
    return lines


def edge_title(edge, die, units):
    if edge in ("south", "north"):
        y = die[1] if edge == "south" else die[3]
        return f"{edge.capitalize()} edge (y = {y / units:g} um), positions in x"
    x = die[0] if edge == "west" else die[2]
    return f"{edge.capitalize()} edge (x = {x / units:g} um), positions in y"


def moved(base_edges, edges, units):
    """Buses whose pins changed edge, position or layer against the base, with the count that changed."""
    base_pins = {name: (edge,) + value for edge, pins in base_edges.items() for name, value in pins.items()}
    pins = {name: (edge,) + value for edge, group in edges.items() for name, value in group.items()}
    if set(base_pins) != set(pins):
        added = sorted(set(pins) - set(base_pins))
        removed = sorted(set(base_pins) - set(pins))
        raise PinMapError(f"the layouts have different pins (only here: {added[:3]}, only in the base: {removed[:3]})")
    changes = defaultdict(lambda: [set(), set(), 0, 0])
    for name, (edge, direction, centre, layers) in pins.items():
        base_edge, _, base_centre, base_layers = base_pins[name]
        base, _ = split_name(name)
        entry = changes[base]
        entry[3] += 1
        if (edge, centre, layers) != (base_edge, base_centre, base_layers):
            entry[0].add(base_edge)
            entry[1].add(edge)
            entry[2] += 1
    rows = []
    for base in sorted(changes):
        old_edges, new_edges, count, total = changes[base]
        if count:
            rows.append([f"``{base}``", ", ".join(sorted(old_edges)), ", ".join(sorted(new_edges)), f"{count} of {total}"])
    unchanged = sum(total for _, _, count, total in changes.values() if not count)
    return rows, unchanged


def write(path, run, units, die, edges, supplies, base=None):
    lines = [f".. Generated by doc/pinmap.py from the final layout of run {run}; do not edit.", ""]
    for edge in EDGES:
        rows = buses(edges[edge], units)
        if not rows:
            continue
        cells = [[f"``{label}``", direction, ", ".join(layers), f"{first:.3f}", f"{last:.3f}", str(count), order]
                 for first, last, label, direction, layers, count, order in rows]
        header = ["Bus", "Direction", "Layers", "First (um)", "Last (um)", "Pins", "Index along the edge"]
        lines += table(edge_title(edge, die, units), header, cells)
    if supplies:
        lines += [f"The supply pins ({', '.join(f'``{name}``' for name in supplies)}) are straps over the core and stand on no edge.", ""]
    if base is not None:
        base_run, base_edges = base
        rows, unchanged = moved(base_edges, edges, units)
        lines += table(f"Pins that differ from run {base_run}", ["Bus", "Edge in run " + base_run, "Edge in run " + run, "Pins moved"], rows)
        lines += [f"The other {unchanged} signal pins have the same edge, position and layers in both layouts.", ""]
    with open(path, "w") as stream:
        stream.write("\n".join(lines).rstrip() + "\n")


def main():
    parser = argparse.ArgumentParser(description="Pin map by die edge from the PINS section of a DEF.")
    parser.add_argument("--def", dest="def_file", required=True, help="layout with a PINS section")
    parser.add_argument("--run", required=True, help="run that made the layout")
    parser.add_argument("--out", required=True, help="reStructuredText file to write")
    parser.add_argument("--base", nargs=2, metavar=("DEF", "RUN"), help="layout to list moved pins against")
    options = parser.parse_args()
    try:
        units, die, edges, supplies = pin_map(options.def_file)
        base = None
        if options.base:
            base_units, base_die, base_edges, _ = pin_map(options.base[0])
            if (base_units, base_die) != (units, die):
                raise PinMapError("the base layout has another outline or unit")
            base = (options.base[1], base_edges)
        write(options.out, options.run, units, die, edges, supplies, base)
    except (PinMapError, OSError) as error:
        print(f"pinmap: {error}", file=sys.stderr)
        return 1
    count = sum(len(pins) for pins in edges.values())
    print(f"pinmap: {count} signal pins of run {options.run} written to {options.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
