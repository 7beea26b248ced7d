import argparse
import fnmatch
import hashlib
import re
import sys
from pathlib import Path

# Fillers, decaps and taps are laid again around every change and carry no logic, so they are not counted.
UNCOUNTED = re.compile(r"^(FILLER|FILLERxp5|DECAP|TAPCELL)")

# Sections that span lines up to their END statement
BLOCKS = {"SPECIALNETS", "NETS", "COMPONENTS", "PINS", "BLOCKAGES", "VIAS", "ROWS"}

PLACEMENT = re.compile(r"\+\s*(PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)")


def read_components(path):
    """Cells of a DEF by name: master, x, y and orientation."""
    cells = {}
    design = None
    expected = None
    inside = False
    finished = False
    complete = False
    statement = ""
    with open(path) as text:
        for line in text:
            if finished:
                if line.startswith("END DESIGN"):
                    complete = True
                    break
                continue
            if not inside:
                if line.startswith("DESIGN "):
                    design = line.split()[1]
                elif line.startswith("COMPONENTS "):
                    expected = int(line.split()[1])
                    inside = True
                continue
            if line.startswith("END COMPONENTS"):
                inside = False
                finished = True
                continue
            statement += " " + line.strip()
            if not statement.rstrip().endswith(";"):
                continue
            fields = statement.split()
            statement = ""
            if len(fields) < 3 or fields[0] != "-":
                raise ValueError(f"{path}: cannot read the component line '{' '.join(fields)[:80]}'")
            name, master = fields[1], fields[2]
            placed = PLACEMENT.search(" ".join(fields))
            if not placed:
                raise ValueError(f"{path}: component {name} is not placed")
            cells[name] = (master, int(placed.group(2)), int(placed.group(3)), placed.group(4))
    if design is None or expected is None:
        raise ValueError(f"{path}: no DESIGN or COMPONENTS section")
    if not complete:
        raise ValueError(f"{path}: the file ends before END DESIGN")
    if len(cells) != expected:
        raise ValueError(f"{path}: {len(cells)} components read, the section declares {expected}")
    return design, cells


def section_digest(path, keyword):
    """Digest of a DEF section's text: one statement such as DIEAREA, or a block up to END KEYWORD."""
    digest = hashlib.sha256()
    found = False
    with open(path) as text:
        for line in text:
            if not found and not line.startswith(keyword + " "):
                continue
            found = True
            digest.update(line.encode())
            if keyword in BLOCKS and line.startswith("END " + keyword):
                return digest.hexdigest()
            if keyword not in BLOCKS and line.rstrip().endswith(";"):
                return digest.hexdigest()
    if found:
        raise ValueError(f"{path}: the {keyword} section has no end")
    raise ValueError(f"{path}: no {keyword} section")


def counted(cells):
    return {name: cell for name, cell in cells.items() if not UNCOUNTED.match(cell[0])}


def main():
    parser = argparse.ArgumentParser(description="cells added, removed, resized or moved by a revision")
    parser.add_argument("--level", required=True)
    parser.add_argument("--base", required=True, type=Path, help="DEF of the base layout")
    parser.add_argument("--revision", required=True, type=Path, help="DEF of the revision")
    parser.add_argument("--limit", required=True, type=float, help="largest share of the base's cells, in percent")
    parser.add_argument("--fixed", nargs="*", default=[], help="masters whose cells must not change at all")
    parser.add_argument("--same", nargs="*", default=[], help="DEF sections that must be equal, such as DIEAREA")
    parser.add_argument("--list", type=Path, help="file for the changed cells, one a line")
    arguments = parser.parse_args()

    try:
        base_design, base = read_components(arguments.base)
        revision_design, revision = read_components(arguments.revision)
    except (OSError, ValueError) as error:
        print(f"DISTURBANCE FAIL {arguments.level}: {error}")
        return 1
    if base_design != revision_design:
        print(f"DISTURBANCE FAIL {arguments.level}: the base is {base_design} and the revision {revision_design}")
        return 1

    for keyword in arguments.same:
        try:
            equal = section_digest(arguments.base, keyword) == section_digest(arguments.revision, keyword)
        except (OSError, ValueError) as error:
            print(f"DISTURBANCE FAIL {arguments.level}: {error}")
            return 1
        print(f"DISTURBANCE {arguments.level}: {keyword} {'as in the base' if equal else 'differs from the base'}")
        if not equal:
            print(f"DISTURBANCE FAIL {arguments.level}: the revision's {keyword} differs from the base's")
            return 1

    base = counted(base)
    revision = counted(revision)
    if not base:
        print(f"DISTURBANCE FAIL {arguments.level}: the base has no cells")
        return 1

    added = sorted(set(revision) - set(base))
    removed = sorted(set(base) - set(revision))
    resized = []
    moved = []
    for name in sorted(set(base) & set(revision)):
        before, after = base[name], revision[name]
        if before[0] != after[0]:
            resized.append(name)
        elif before[1:] != after[1:]:
            moved.append(name)

    changed = len(added) + len(removed) + len(resized) + len(moved)
    share = 100.0 * changed / len(base)
    print(f"DISTURBANCE {arguments.level}: {len(base)} cells in the base, {len(added)} added, {len(removed)} removed, "
          f"{len(resized)} resized, {len(moved)} moved: {changed} or {share:.2f}% (limit {arguments.limit:g}%)")

    if arguments.list:
        with open(arguments.list, "w") as listing:
            for kind, names in (("added", added), ("removed", removed), ("resized", resized), ("moved", moved)):
                for name in names:
                    cell = revision.get(name) or base.get(name)
                    listing.write(f"{kind}\t{name}\t{cell[0]}\n")

    failed = False
    for kind, names in (("added", added), ("removed", removed), ("resized", resized), ("moved", moved)):
        for name in names:
            masters = {cell[0] for cell in (base.get(name), revision.get(name)) if cell}
            if any(fnmatch.fnmatchcase(master, pattern) for master in masters for pattern in arguments.fixed):
                print(f"DISTURBANCE FAIL {arguments.level}: {name} ({', '.join(sorted(masters))}) is {kind}")
                failed = True
    if failed:
        return 1

    if share > arguments.limit:
        print(f"DISTURBANCE FAIL {arguments.level}: {share:.2f}% of the cells changed, over {arguments.limit:g}%")
        return 1
    print(f"DISTURBANCE PASS {arguments.level}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
