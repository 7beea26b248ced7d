"""Copy a SPEF file without the parasitics of the nets named in a list.

The top's closure stage reads sign-off's extraction of the routed layout for every net that the stage has not
changed, and its own extraction for the nets that it has. This writes the first part: the input file with the
*D_NET sections of the listed nets left out, everything else as it stands.

    python3 flow/spef_drop.py --spef IN.spef --nets NETS.txt --out OUT.spef

NETS.txt holds one net name a line, as the layout database names it, backslashes ignored on both sides. Nets that
the file does not hold are counted; a list of which none is found is an error, since names that fail to match would
otherwise leave every listed net with the file's values.
"""

import argparse
import sys


def unescape(name):
    """SPEF escapes bus brackets and the hierarchy divider with a backslash; the database does not."""
    return name.replace("\\", "")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--spef", required=True)
    parser.add_argument("--nets", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    with open(args.nets) as handle:
        wanted = {unescape(line.strip()) for line in handle if line.strip()}

    index_of = {}
    dropped = set()
    kept_nets = 0
    with open(args.spef) as source, open(args.out, "w") as out:
        in_map = False
        skipping = False
        for line in source:
            if skipping:
                if line.startswith("*END"):
                    skipping = False
                continue
            if line.startswith("*NAME_MAP"):
                in_map = True
            elif in_map and line.startswith("*D_NET"):
                in_map = False
            elif in_map and line.startswith("*"):
                fields = line.split(None, 1)
                if len(fields) == 2:
                    name = unescape(fields[1].strip())
                    if name in wanted:
                        index_of[fields[0]] = name
            if line.startswith("*D_NET"):
                fields = line.split()
                if len(fields) < 2:
                    sys.exit(f"spef_drop: unreadable line: {line.strip()}")
                key = fields[1]
                name = index_of.get(key, unescape(key))
                if name in wanted:
                    dropped.add(name)
                    skipping = True
                    continue
                kept_nets += 1
            out.write(line)
        if skipping:
            sys.exit("spef_drop: the file ends inside a net")

    missing = wanted - dropped
    if wanted and not dropped:
        sys.exit(f"spef_drop: none of the {len(wanted)} listed nets is in {args.spef}, such as {sorted(wanted)[0]}")
    print(f"spef_drop: {len(dropped)} nets left out, {len(missing)} listed nets not in the file, {kept_nets} kept")


if __name__ == "__main__":
    main()
