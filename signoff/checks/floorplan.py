import argparse
import fnmatch
import glob
import os
import re
import sys
import tomllib

ORIENTATIONS = {"N": "R0", "S": "R180", "FN": "MY", "FS": "MX"}


# LEF SIZES
def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                elif words[0] == "SIZE" and macro:
                    sizes[macro] = (float(words[1]), float(words[3]))
                elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = None
    return sizes


# DEF READER
def read_def(path):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) / units for v in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    rows = []
    for match in re.finditer(r"^ROW \S+ \S+ (-?\d+) (-?\d+) (\S+) DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        x, y, _, count_x, count_y, step_x, step_y = match.groups()
        rows.append((int(x) / units, int(y) / units, int(count_x) * int(step_x) / units))
    components = []
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)
    for entry in section.group(1).split(";"):
        words = entry.split()
        if len(words) < 3 or words[0] != "-":
            continue
        placed = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", entry)
        halo = re.search(r"\+ HALO (-?\d+) (-?\d+) (-?\d+) (-?\d+)", entry)
        components.append({
            "name": words[1],
            "master": words[2],
            "placed": placed is not None,
            "x": int(placed.group(2)) / units if placed else None,
            "y": int(placed.group(3)) / units if placed else None,
            "orient": placed.group(4) if placed else None,
            "halo": [int(v) / units for v in halo.groups()] if halo else None,
        })
    pins = []
    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.M | re.S)
    if section:
        for entry in section.group(1).split(";"):
            words = entry.split()
            if len(words) < 2 or words[0] != "-":
                continue
            layer = re.search(r"\+ LAYER (\S+)", entry)
            placed = re.search(r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \)", entry)
            use = re.search(r"\+ USE (\S+)", entry)
            pins.append({
                "name": words[1],
                "layer": layer.group(1) if layer else None,
                "x": int(placed.group(2)) / units if placed else None,
                "y": int(placed.group(3)) / units if placed else None,
                "use": use.group(1) if use else "SIGNAL",
            })
    return die, rows, components, pins


# Without a halo in the DEF, the keep-out is the distance from the macro to the nearest row, since the tap step
# cuts the rows around each macro.
def row_clearance(box, rows, row_height):
    x1, y1, x2, y2 = box
    clear_x = clear_y = float("inf")
    for row_x, row_y, row_width in rows:
        row_x2 = row_x + row_width
        row_y2 = row_y + row_height
        beside = row_y < y2 - 1e-6 and row_y2 > y1 + 1e-6
        level = row_x < x2 - 1e-6 and row_x2 > x1 + 1e-6
        if beside and level:
            return 0.0, 0.0
        if beside:
            clear_x = min(clear_x, row_x - x2 if row_x >= x2 else x1 - row_x2)
        if level:
            clear_y = min(clear_y, row_y - y2 if row_y >= y2 else y1 - row_y2)
    return clear_x, clear_y


def edge_of(pin, die, tolerance):
    x1, y1, x2, y2 = die
    if abs(pin["y"] - y1) <= tolerance:
        return "south"
    if abs(pin["y"] - y2) <= tolerance:
        return "north"
    if abs(pin["x"] - x1) <= tolerance:
        return "west"
    if abs(pin["x"] - x2) <= tolerance:
        return "east"
    return "inside"


def layer_number(name):
    match = re.match(r"M(\d+)$", name or "")
    return int(match.group(1)) if match else None


# CHECKS
def check(target, def_path, lef_paths, settings_paths):
    failures = []
    notes = []
    sizes = read_lef_sizes(lef_paths)
    die, rows, components, pins = read_def(def_path)
    die_width = die[2] - die[0]
    die_height = die[3] - die[1]
    notes.append(f"die {die_width:.3f} x {die_height:.3f} um")

    outline = target.get("die_um")
    if outline and (abs(die_width - outline[0]) > 0.01 or abs(die_height - outline[1]) > 0.01):
        failures.append(f"die {die_width:.3f} x {die_height:.3f} um, expected {outline[0]} x {outline[1]}")
    if "die_height_um" in target and abs(die_height - target["die_height_um"]) > 0.01:
        failures.append(f"die height {die_height:.3f} um, expected {target['die_height_um']}")
    if "aspect" in target and abs(die_width / die_height - target["aspect"]) > 0.005:
        failures.append(f"die aspect {die_width / die_height:.4f}, expected {target['aspect']}")

    # macros
    macro_names = target.get("macro_masters", [])
    macros = [c for c in components if any(fnmatch.fnmatch(c["master"], m) for m in macro_names)]
    if len(macros) != target.get("macro_count", len(macros)):
        failures.append(f"{len(macros)} macros, expected {target['macro_count']}")
    macro_area = 0.0
    for macro in macros:
        if macro["master"] not in sizes:
            failures.append(f"macro {macro['name']}: no LEF size for {macro['master']}")
            continue
        width, height = sizes[macro["master"]]
        if macro["orient"] in ("E", "W", "FE", "FW"):
            width, height = height, width
        macro_area += width * height
        if not macro["placed"]:
            failures.append(f"macro {macro['name']} is not placed")
            continue
        if ORIENTATIONS.get(macro["orient"]) is None:
            failures.append(f"macro {macro['name']} orientation {macro['orient']} is not R0, MX, MY or R180")
        if macro["x"] < die[0] or macro["y"] < die[1] or macro["x"] + width > die[2] + 1e-6 or macro["y"] + height > die[3] + 1e-6:
            failures.append(f"macro {macro['name']} lies outside the die")
        for rule in target.get("macro_rules", []):
            if not fnmatch.fnmatch(macro["name"], rule["instance"]):
                continue
            if "orient" in rule and ORIENTATIONS.get(macro["orient"]) not in rule["orient"]:
                failures.append(f"macro {macro['name']} is {ORIENTATIONS.get(macro['orient'])}, expected {rule['orient']}")
            if "side" in rule:
                centre = macro["x"] + width / 2
                side = "west" if centre < (die[0] + die[2]) / 2 else "east"
                if side != rule["side"]:
                    failures.append(f"macro {macro['name']} stands on the {side} side, expected {rule['side']}")
            if "min_y_um" in rule and macro["y"] < rule["min_y_um"] - 1e-6:
                failures.append(f"macro {macro['name']} at y {macro['y']:.3f} um, below {rule['min_y_um']}")
            if "y_range_um" in rule and not (rule["y_range_um"][0] - 1e-6 <= macro["y"] and macro["y"] + height <= rule["y_range_um"][1] + 1e-6):
                failures.append(f"macro {macro['name']} spans y {macro['y']:.3f} to {macro['y'] + height:.3f} um, outside {rule['y_range_um']}")
            if "x_um" in rule and abs(macro["x"] - rule["x_um"]) > 0.01:
                failures.append(f"macro {macro['name']} at x {macro['x']:.3f} um, expected {rule['x_um']}")
        keepout = target.get("macro_keepout_um")
        if keepout is not None:
            least_x, least_y = keepout if isinstance(keepout, list) else (keepout, keepout)
            if macro["halo"] is not None:
                clear_x = min(macro["halo"][0], macro["halo"][2])
                clear_y = min(macro["halo"][1], macro["halo"][3])
            else:
                clear_x, clear_y = row_clearance((macro["x"], macro["y"], macro["x"] + width, macro["y"] + height), rows, target.get("row_height_um", 0.27))
            notes.append(f"macro {macro['name']} keep-out {clear_x:.3f} um beside, {clear_y:.3f} um above and below")
            if clear_x < least_x - 1e-6 or clear_y < least_y - 1e-6:
                failures.append(f"macro {macro['name']} keeps {clear_x:.3f} um beside and {clear_y:.3f} um above and below free, expected at least {least_x} and {least_y} um")

    for rule in target.get("macro_rules", []):
        if not any(fnmatch.fnmatch(m["name"], rule["instance"]) for m in macros):
            failures.append(f"macro rule {rule['instance']} matches no macro")

    # channels between hardened blocks
    channel_limit = target.get("max_channel_um")
    if channel_limit is not None:
        blocks = sorted([m for m in macros if fnmatch.fnmatch(m["master"], target.get("channel_master", "*"))], key=lambda m: m["x"])
        for left, right in zip(blocks, blocks[1:]):
            gap = right["x"] - (left["x"] + sizes[left["master"]][0])
            notes.append(f"channel {left['name']} to {right['name']}: {gap:.3f} um")
            if gap > channel_limit + 1e-6 or gap < 0:
                failures.append(f"channel {left['name']} to {right['name']} is {gap:.3f} um, limit {channel_limit}")

    # utilization
    if "utilization_pct" in target:
        if not rows:
            failures.append("the DEF has no rows")
        else:
            core_x1 = min(r[0] for r in rows)
            core_y1 = min(r[1] for r in rows)
            core_x2 = max(r[0] + r[2] for r in rows)
            core_y2 = max(r[1] for r in rows) + target.get("row_height_um", 0.27)
            core_area = (core_x2 - core_x1) * (core_y2 - core_y1)
            skip = target.get("utilization_skip_masters", [])
            cell_area = 0.0
            missing = set()
            for component in components:
                if component in macros or any(fnmatch.fnmatch(component["master"], s) for s in skip):
                    continue
                if component["master"] not in sizes:
                    missing.add(component["master"])
                    continue
                width, height = sizes[component["master"]]
                cell_area += width * height
            if missing:
                failures.append(f"no LEF size for {len(missing)} masters, such as {sorted(missing)[0]}")
            utilization = 100.0 * cell_area / (core_area - macro_area)
            notes.append(f"cell area {cell_area:.1f} um2, core {core_area:.1f} um2, macros {macro_area:.1f} um2, utilization {utilization:.2f}%")
            low, high = target["utilization_pct"]
            if not low <= utilization <= high:
                failures.append(f"utilization {utilization:.2f}% outside {low} to {high}%")

    # pins
    tolerance = target.get("pin_edge_tolerance_um", 1.0)
    top_layer = target.get("top_layer")
    signal_pins = [p for p in pins if p["use"] not in ("POWER", "GROUND")]
    unplaced = [p["name"] for p in signal_pins if p["x"] is None]
    if unplaced:
        failures.append(f"{len(unplaced)} pins are not placed, such as {unplaced[0]}")
    for rule in target.get("pin_rules", []):
        matched = [p for p in signal_pins if p["x"] is not None and any(fnmatch.fnmatch(p["name"], n) for n in rule["names"])]
        if not matched:
            failures.append(f"pin rule {rule['names']} matches no pin")
            continue
        wrong = [p for p in matched if edge_of(p, die, tolerance) not in rule["edges"]]
        if wrong:
            failures.append(f"{len(wrong)} of {len(matched)} pins {rule['names']} are not on {rule['edges']}, such as {wrong[0]['name']} at ({wrong[0]['x']}, {wrong[0]['y']})")
        if "x_range_um" in rule:
            outside = [p for p in matched if not rule["x_range_um"][0] <= p["x"] <= rule["x_range_um"][1]]
            if outside:
                failures.append(f"{len(outside)} pins {rule['names']} lie outside x {rule['x_range_um']}, such as {outside[0]['name']}")
        if "x_fraction" in rule:
            low = die[0] + rule["x_fraction"][0] * die_width
            high = die[0] + rule["x_fraction"][1] * die_width
            outside = [p for p in matched if not low - 1e-6 <= p["x"] <= high + 1e-6]
            if outside:
                failures.append(f"{len(outside)} pins {rule['names']} lie outside x {low:.1f} to {high:.1f} um, such as {outside[0]['name']}")
        if "x_centre_tolerance_um" in rule:
            centre = (die[0] + die[2]) / 2
            off_centre = [p for p in matched if abs(p["x"] - centre) > rule["x_centre_tolerance_um"]]
            if off_centre:
                failures.append(f"{len(off_centre)} pins {rule['names']} lie more than {rule['x_centre_tolerance_um']} um from the edge's centre, such as {off_centre[0]['name']} at x {off_centre[0]['x']}")
        if "layers" in rule:
            off_layer = [p for p in matched if p["layer"] not in rule["layers"]]
            if off_layer:
                failures.append(f"{len(off_layer)} pins {rule['names']} are not on {rule['layers']}, such as {off_layer[0]['name']} on {off_layer[0]['layer']}")
    if top_layer:
        high_pins = [p for p in signal_pins if layer_number(p["layer"]) is None or layer_number(p["layer"]) > layer_number(top_layer)]
        if high_pins:
            failures.append(f"{len(high_pins)} pins above {top_layer}, such as {high_pins[0]['name']} on {high_pins[0]['layer']}")

    # scan flops
    if "scan_masters" in target:
        plain = [c for c in components if any(fnmatch.fnmatch(c["master"], m) for m in target.get("plain_flop_masters", []))]
        allowed = target.get("plain_flop_instances", [])
        stray = [c for c in plain if not any(fnmatch.fnmatch(c["name"], a) for a in allowed)]
        if stray:
            failures.append(f"{len(stray)} flops are not scan flops, such as {stray[0]['name']} ({stray[0]['master']})")
        scan = [c for c in components if any(fnmatch.fnmatch(c["master"], m) for m in target["scan_masters"])]
        notes.append(f"{len(scan)} scan flops, {len(plain)} plain flops")
        if not scan:
            failures.append("no scan flop in the design")

    # flow settings
    for key, expected in target.get("settings", {}).items():
        found = None
        for path in settings_paths:
            for line in open(path):
                match = re.match(rf"\s*set\s+(?:::)?{re.escape(key)}\s+(.+?)\s*(?:;\s*#.*)?$", line)
                if match:
                    found = match.group(1)
                    if re.fullmatch(r'"[^"]*"|\{[^{}]*\}', found):
                        found = found[1:-1]
        if found is None:
            failures.append(f"setting {key} is not set in {settings_paths}")
        elif found != str(expected):
            failures.append(f"setting {key} is {found}, expected {expected}")

    return failures, notes


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--target", required=True)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--settings", nargs="*", default=[])
    args = parser.parse_args()

    target = tomllib.load(open(args.target, "rb"))
    lef_paths = []
    for pattern in args.lef:
        found = sorted(glob.glob(os.path.expandvars(pattern)))
        if not found:
            print(f"FLOORPLAN FAIL no LEF matches {pattern}")
            return 1
        lef_paths.extend(found)
    if not os.path.exists(args.def_path):
        print(f"FLOORPLAN FAIL {args.def_path} does not exist")
        return 1
    try:
        failures, notes = check(target, args.def_path, lef_paths, args.settings)
    except (AttributeError, KeyError, ValueError, OSError) as error:
        print(f"FLOORPLAN FAIL cannot read the inputs: {error!r}")
        return 1
    for note in notes:
        print(f"note: {note}")
    for failure in failures:
        print(f"fail: {failure}")
    print(f"FLOORPLAN {'FAIL' if failures else 'PASS'} {os.path.basename(args.def_path)}: {len(failures)} failures")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
