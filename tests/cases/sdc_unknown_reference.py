import argparse
import re
import sys

# Copies a hand-off SDC with the register of every -reference_pin renamed to one that the netlist lacks. The views
# check must fail on the result.


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("source")
    parser.add_argument("target")
    parser.add_argument("--prefix", default="missing_")
    args = parser.parse_args()

    with open(args.source) as handle:
        text = handle.read()
    reference = re.compile(r"(-reference_pin \[get_pins \{)([^}/]+/)")
    renamed, count = reference.subn(lambda match: match.group(1) + args.prefix + match.group(2), text)
    if not count:
        print(f"{args.source}: no -reference_pin to rename")
        return 1
    with open(args.target, "w") as handle:
        handle.write(renamed)
    print(f"{args.target}: {count} reference pins renamed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
