import argparse
import re
import sys

# Copies a routed DEF with all but every KEEP-th full-height strap of the top supply layer taken out of each
# supply net, together with the vias below those straps and the supply pin shapes on them. The IR-drop check
# must fail on the result.


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("source")
    parser.add_argument("target")
    parser.add_argument("--layer", default="M7")
    parser.add_argument("--via", default="via6_7", help="prefix of the vias that land on the layer's straps")
    parser.add_argument("--keep", type=int, default=8)
    parser.add_argument("--nets", nargs="+", default=["VDD", "VSS"])
    args = parser.parse_args()

    with open(args.source) as handle:
        lines = handle.readlines()
    strap = re.compile(r"^\s*(?:NEW|\+ ROUTED) " + args.layer + r" (\d+) \+ SHAPE STRIPE \( (\d+) (\d+) \) \( (\d+|\*) (\d+) \)")
    via = re.compile(r"^\s*(?:NEW|\+ ROUTED) \S+ 0 \+ SHAPE \S+ \( (\d+) (\d+) \) " + args.via)

    # Straps of each net, the full-height ones by x
    straps = {net: {} for net in args.nets}
    net = None
    inside = False
    for line in lines:
        if line.startswith("SPECIALNETS"):
            inside = True
        elif line.startswith("END SPECIALNETS"):
            inside = False
        elif inside and line.lstrip().startswith("- "):
            net = line.split()[1]
        elif inside and net in straps:
            match = strap.match(line)
            if match:
                x, y0, y1 = int(match.group(2)), int(match.group(3)), int(match.group(5))
                straps[net][x] = max(straps[net].get(x, 0), abs(y1 - y0))
    kept = {}
    for net, found in straps.items():
        if not found:
            sys.exit(f"no {args.layer} strap of {net} in {args.source}")
        tallest = max(found.values())
        full = sorted(x for x, length in found.items() if length == tallest)
        kept[net] = set(full[::args.keep])
        print(f"{net}: {len(kept[net])} of {len(found)} {args.layer} straps kept")

    output = []
    net = None
    inside = False
    pin_net = None
    pin_lines = []
    section = None
    removed = 0
    for line in lines:
        words = line.split()
        if words and words[0] in ("PINS", "SPECIALNETS") and len(words) == 3:
            section = words[0]
        elif words and words[0] == "END" and len(words) > 1 and words[1] in ("PINS", "SPECIALNETS"):
            section = None

        if section == "SPECIALNETS":
            if line.lstrip().startswith("- "):
                net = words[1]
            elif net in kept:
                match = strap.match(line) or via.match(line)
                if match:
                    x = int(match.group(2) if match.re is strap else match.group(1))
                    if x not in kept[net]:
                        if line.lstrip().startswith("+ ROUTED"):
                            sys.exit("the first shape of a net would be removed, which this script does not handle")
                        removed += 1
                        if line.rstrip().endswith(";"):
                            output.append("      ;\n")
                        continue
            output.append(line)
            continue

        if section == "PINS":
            if line.lstrip().startswith("- "):
                match = re.search(r"\+ NET (\S+)", line)
                pin_net = match.group(1) if match and match.group(1) in kept else None
            if pin_net is None:
                output.append(line)
                continue
            pin_lines.append(line)
            if not line.rstrip().endswith(";"):
                continue
            placed = re.search(r"\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) N", "".join(pin_lines))
            if not placed:
                sys.exit(f"cannot read the supply pin of {pin_net}")
            origin = int(placed.group(1))
            for pin_line in pin_lines:
                shape = re.match(r"^\s*\+ LAYER " + args.layer + r" \( (-?\d+) -?\d+ \) \( (-?\d+) -?\d+ \)", pin_line)
                if shape and origin + (int(shape.group(1)) + int(shape.group(2))) // 2 not in kept[pin_net]:
                    removed += 1
                    continue
                output.append(pin_line)
            pin_lines = []
            pin_net = None
            continue

        output.append(line)

    with open(args.target, "w") as handle:
        handle.writelines(output)
    print(f"{removed} shapes taken out, written to {args.target}")


if __name__ == "__main__":
    main()
