import argparse
import os
import re
import statistics
import sys

CORNERS = ("slow", "typical", "fast")


class Unreadable(Exception):
    pass


def expand(name, msb, lsb):
    if msb is None:
        return [name]
    step = 1 if lsb >= msb else -1
    return [f"{name}[{bit}]" for bit in range(msb, lsb + step, step)]


# LEF
# Signal pins of the one macro and their directions. Supply pins are left out.
def read_lef(path, level):
    macros = []
    pins = {}
    pin = None
    direction = None
    use = None
    with open(path) as handle:
        for number, line in enumerate(handle, start=1):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO" and len(words) == 2:
                macros.append(words[1])
            elif words[0] == "PIN" and len(words) == 2:
                pin, direction, use = words[1], None, "SIGNAL"
            elif pin and words[0] == "DIRECTION":
                direction = words[1]
            elif pin and words[0] == "USE":
                use = words[1]
            elif pin and words[:2] == ["END", pin]:
                if direction is None:
                    raise Unreadable(f"{path}:{number}: pin {pin} has no direction")
                if use not in ("POWER", "GROUND"):
                    pins[pin] = direction.lower()
                pin = None
    if macros != [level]:
        raise Unreadable(f"{path}: macros {macros}, not {level} alone")
    if not pins:
        raise Unreadable(f"{path}: no signal pin")
    return pins


# NETLIST
# Ports of the level's module, bit by bit.
DECLARATION = re.compile(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?([A-Za-z_][A-Za-z0-9_$]*)\s*;\s*$")


def read_netlist(path, level):
    text = open(path).read()
    module = re.search(rf"^\s*module\s+{re.escape(level)}\s*\(([^;]*)\)\s*;", text, re.M)
    if not module:
        raise Unreadable(f"{path}: no module {level}")
    finish = re.compile(r"^\s*endmodule\b", re.M).search(text, module.end())
    if not finish:
        raise Unreadable(f"{path}: module {level} does not end")

    ports = {}
    first_line = text.count("\n", 0, module.end()) + 1
    for number, line in enumerate(text[module.end():finish.start()].split("\n"), start=first_line):
        if not re.match(r"^\s*(input|output|inout)\b", line):
            continue
        match = DECLARATION.match(line)
        if not match:
            raise Unreadable(f"{path}:{number}: declaration not read: {line.strip()}")
        direction, msb, lsb, name = match.groups()
        for bit in expand(name, None if msb is None else int(msb), None if lsb is None else int(lsb)):
            ports[bit] = direction

    listed = [name.strip() for name in module.group(1).split(",") if name.strip()]
    declared = {re.sub(r"\[\d+\]$", "", bit) for bit in ports}
    undeclared = [name for name in listed if name not in declared]
    if undeclared:
        raise Unreadable(f"{path}: ports without a declaration, such as {undeclared[0]}")
    if not ports:
        raise Unreadable(f"{path}: {level} has no port")
    return ports


# LIBERTY
# A group is (kind, arguments, attributes, groups), and a complex attribute keeps its arguments as its value.
PUNCTUATION = set("(){}:;,")
TOKEN = re.compile(r'\s+|/\*.*?\*/|\\\n|"(?:[^"\\]|\\.)*"|[^\s(){}:;,"]+|[(){}:;,]|(.)', re.S)


def tokens_of(path):
    text = open(path).read()
    tokens = []
    for match in TOKEN.finditer(text):
        if match.group(1) is not None:
            line = text.count("\n", 0, match.start()) + 1
            raise Unreadable(f"{path}:{line}: character {match.group(1)!r} not read")
        token = match.group(0)
        if token.isspace() or token.startswith("/*") or token == "\\\n":
            continue
        tokens.append(token)
    return tokens


def unquoted(token):
    return token[1:-1] if token.startswith('"') else token


def parse_groups(tokens, position, path, nested):
    attributes = []
    groups = []
    while position < len(tokens):
        name = tokens[position]
        if name == "}":
            if not nested:
                raise Unreadable(f"{path}: a group closes that was not opened")
            return attributes, groups, position + 1
        if name in PUNCTUATION:
            raise Unreadable(f"{path}: {name!r} where a name was expected (token {position})")
        following = tokens[position + 1] if position + 1 < len(tokens) else None
        if following == ":":
            end = position + 2
            while end < len(tokens) and tokens[end] != ";":
                end += 1
            attributes.append((name, " ".join(unquoted(token) for token in tokens[position + 2:end])))
            position = end + 1
        elif following == "(":
            end = position + 2
            arguments = []
            while end < len(tokens) and tokens[end] != ")":
                if tokens[end] != ",":
                    arguments.append(unquoted(tokens[end]))
                end += 1
            end += 1
            if end < len(tokens) and tokens[end] == "{":
                inner_attributes, inner_groups, end = parse_groups(tokens, end + 1, path, True)
                groups.append((name, arguments, inner_attributes, inner_groups))
                position = end
            else:
                attributes.append((name, arguments))
                position = end + 1 if end < len(tokens) and tokens[end] == ";" else end
        else:
            raise Unreadable(f"{path}: {name!r} is followed by {following!r} (token {position})")
    if nested:
        raise Unreadable(f"{path}: a group is not closed")
    return attributes, groups, position


def attribute(group, name):
    for key, value in group[2]:
        if key == name:
            return value
    return None


def table_values(group):
    numbers = []
    for key, value in group[2]:
        if key == "values":
            for row in value:
                numbers.extend(float(number) for number in row.split(","))
    return numbers


def read_liberty(path, level):
    attributes, groups, _ = parse_groups(tokens_of(path), 0, path, False)
    libraries = [group for group in groups if group[0] == "library"]
    if len(libraries) != 1 or attributes:
        raise Unreadable(f"{path}: not one library group")
    library = libraries[0]
    cells = [group for group in library[3] if group[0] == "cell"]
    if [cell[1] for cell in cells] != [[level]]:
        raise Unreadable(f"{path}: cells {[cell[1] for cell in cells]}, not {level} alone")

    pins = {}
    clock_to_output = {}

    def take_pin(pin, direction):
        name = pin[1][0]
        direction = attribute(pin, "direction") or direction
        if direction is None:
            raise Unreadable(f"{path}: pin {name} has no direction")
        pins[name] = direction
        # The late arc is the one without an sdf_cond; its first entry is the delay at the smallest slew and load.
        for timing in pin[3]:
            if timing[0] != "timing" or attribute(timing, "timing_type") not in ("rising_edge", "falling_edge"):
                continue
            if attribute(timing, "sdf_cond") is not None:
                continue
            for table in timing[3]:
                if table[0] in ("cell_rise", "cell_fall"):
                    values = table_values(table)
                    if not values:
                        raise Unreadable(f"{path}: pin {name} has a {table[0]} table without values")
                    clock_to_output[name] = max(clock_to_output.get(name, values[0]), values[0])

    for group in cells[0][3]:
        if group[0] == "pin":
            take_pin(group, None)
        elif group[0] == "bus":
            for member in group[3]:
                if member[0] == "pin":
                    take_pin(member, attribute(group, "direction"))
    if not pins:
        raise Unreadable(f"{path}: {level} has no pin")
    return library[1][0] if library[1] else "", pins, clock_to_output


# COMPARISON
def differences(name, reference, other, other_name):
    found = []
    missing = sorted(set(reference) - set(other))
    extra = sorted(set(other) - set(reference))
    turned = sorted(pin for pin in set(reference) & set(other) if reference[pin] != other[pin])
    if missing:
        found.append(f"pins of the {name} missing from the {other_name}: {len(missing)}, such as {missing[0]}")
    if extra:
        found.append(f"pins of the {other_name} missing from the {name}: {len(extra)}, such as {extra[0]}")
    if turned:
        pin = turned[0]
        found.append(f"pins with another direction in the {other_name} than in the {name}: {len(turned)}, "
                     f"such as {pin} ({other[pin]} against {reference[pin]})")
    return found


def main():
    parser = argparse.ArgumentParser(description="the hand-off views of one level against each other")
    parser.add_argument("--level", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--liberty", nargs=2, action="append", required=True, metavar=("CORNER", "FILE"))
    arguments = parser.parse_args()
    label = f"{arguments.level} ({os.path.dirname(os.path.abspath(arguments.lef))})"

    failures = []
    views = {}
    try:
        lef = read_lef(arguments.lef, arguments.level)
        netlist = read_netlist(arguments.netlist, arguments.level)
        for corner, path in arguments.liberty:
            if corner not in CORNERS:
                raise Unreadable(f"corner {corner} is not one of {', '.join(CORNERS)}")
            views[corner] = read_liberty(path, arguments.level)
    except (Unreadable, OSError, ValueError) as error:
        print(f"  fail: {error}")
        print(f"VIEWS FAIL {label}")
        return 1
    if sorted(views) != sorted(CORNERS):
        failures.append(f"Liberty views for {', '.join(sorted(views))}, not for every corner")

    # PINS
    failures += differences("netlist", netlist, lef, "LEF")
    for corner, (library, pins, _) in views.items():
        failures += differences("netlist", netlist, pins, f"{corner} Liberty")
        if not library.endswith(f"_{corner}"):
            failures.append(f"the {corner} view's library is named {library}")
    inputs = sum(1 for direction in netlist.values() if direction == "input")
    print(f"VIEWS {label}: {len(netlist)} ports ({inputs} inputs), {len(lef)} LEF pins, "
          + ", ".join(f"{corner} {len(views[corner][1])} pins" for corner in CORNERS if corner in views))

    # CORNERS
    # Each output's clock-to-output must grow from the fast view through the typical to the slow one.
    if sorted(views) == sorted(CORNERS):
        timed = [set(views[corner][2]) for corner in CORNERS]
        if not timed[0] == timed[1] == timed[2]:
            failures.append("the views time clock-to-output on different outputs: "
                            + ", ".join(f"{corner} {len(pins)}" for corner, pins in zip(CORNERS, timed)))
        common = sorted(timed[0] & timed[1] & timed[2])
        if not common:
            failures.append("no output has a clock-to-output arc in every view")
        else:
            unordered = [pin for pin in common
                         if not views["fast"][2][pin] < views["typical"][2][pin] < views["slow"][2][pin]]
            medians = {corner: statistics.median(views[corner][2][pin] for pin in common) for corner in CORNERS}
            print(f"VIEWS {label}: clock-to-output of {len(common)} outputs, median "
                  + ", ".join(f"{corner} {medians[corner]:.1f} ps" for corner in CORNERS))
            if unordered:
                pin = unordered[0]
                failures.append(f"outputs whose clock-to-output does not fall from slow through typical to fast: "
                                f"{len(unordered)}, such as {pin} ("
                                + ", ".join(f"{corner} {views[corner][2][pin]:.1f} ps" for corner in CORNERS) + ")")

    for failure in failures:
        print(f"  fail: {failure}")
    if failures:
        print(f"VIEWS FAIL {label}")
        return 1
    print(f"VIEWS PASS {label}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
