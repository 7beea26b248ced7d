import argparse
import fnmatch
import gzip
import os
import re
import sys
from collections import Counter

FLAVOURS = {"L": "LVT", "R": "RVT", "SL": "SLVT"}
FLAVOUR_SUFFIX = re.compile(r"_ASAP7_75t_(SL|L|R)$")
PHYSICAL = ("FILLER*", "DECAP*", "TAPCELL*")
KEYWORDS = {"input", "output", "inout", "wire", "reg", "tri", "supply0", "supply1", "assign", "parameter", "localparam"}


class Unreadable(Exception):
    pass


def open_text(path):
    if path.endswith(".gz"):
        return gzip.open(path, "rt")
    return open(path)


# VERILOG
# A netlist is read statement by statement. Every statement in a module must be a declaration, an assignment
# or an instance, so a line that fits none of them stops the check.
def tokens(text):
    pattern = re.compile(r"\s+|//[^\n]*|/\*.*?\*/|\\\S+|[A-Za-z_][\w$]*|\d+'[sS]?[bodhBODH][0-9a-fA-FxXzZ_?]+|\d+|.", re.S)
    line = 1
    for match in pattern.finditer(text):
        word = match.group(0)
        if not word.isspace() and not word.startswith("//") and not word.startswith("/*"):
            yield word, line
        line += word.count("\n")


def read_verilog(path):
    modules = {}
    module = None
    statement = []
    with open_text(path) as handle:
        text = re.sub(r"^\s*`[^\n]*", "", handle.read(), flags=re.M)
    for word, line in tokens(text):
        if module is None:
            if word != "module":
                raise Unreadable(f"{path} line {line}: '{word}' outside a module")
            statement = [(word, line)]
            module = ""
            continue
        if word == "endmodule":
            if statement:
                raise Unreadable(f"{path} line {statement[0][1]}: statement not ended before endmodule")
            module = None
            continue
        statement.append((word, line))
        if word != ";":
            continue
        words = [w for w, _ in statement]
        first_line = statement[0][1]
        statement = []
        if words[0] == "module":
            module = words[1].lstrip("\\")
            if module in modules:
                raise Unreadable(f"{path} line {first_line}: module {module} defined twice")
            modules[module] = Counter()
        elif words[0] in KEYWORDS:
            continue
        elif len(words) >= 4 and re.match(r"[\\A-Za-z_]", words[0]) and (words[1] == "(" or words[2] == "("):
            if words[1] == "(":
                raise Unreadable(f"{path} line {first_line}: instance of {words[0]} without a name")
            modules[module][words[0].lstrip("\\")] += 1
        elif len(words) >= 3 and words[1] == "#":
            modules[module][words[0].lstrip("\\")] += 1
        else:
            raise Unreadable(f"{path} line {first_line}: cannot read '{' '.join(words[:6])}'")
    if module is not None:
        raise Unreadable(f"{path}: module {module} has no endmodule")
    if not modules:
        raise Unreadable(f"{path}: no module")
    return modules


# DEF
def read_def(path):
    with open_text(path) as handle:
        text = handle.read()
    design = re.search(r"^\s*DESIGN\s+(\S+)\s*;", text, re.M)
    section = re.search(r"^\s*COMPONENTS\s+(\d+)\s*;(.*?)^\s*END COMPONENTS", text, re.M | re.S)
    if not design or not section:
        raise Unreadable(f"{path}: no DESIGN or COMPONENTS section")
    cells = Counter()
    entries = [e for e in section.group(2).split(";") if e.strip()]
    for entry in entries:
        words = entry.split()
        if len(words) < 3 or words[0] != "-":
            raise Unreadable(f"{path}: cannot read the component '{entry.strip()[:80]}'")
        cells[words[2]] += 1
    if len(entries) != int(section.group(1)):
        raise Unreadable(f"{path}: COMPONENTS says {section.group(1)} but holds {len(entries)}")
    return {design.group(1): cells}


# COUNTS
def tally(module, modules, macros, seen=()):
    if module in seen:
        raise Unreadable(f"module {module} instantiates itself")
    counts = {"logic": Counter(), "physical": Counter(), "macros": Counter()}
    for master, number in modules[module].items():
        suffix = FLAVOUR_SUFFIX.search(master)
        if master in modules:
            inner = tally(master, modules, macros, seen + (module,))
            for kind in counts:
                for key, value in inner[kind].items():
                    counts[kind][key] += value * number
        elif suffix and any(fnmatch.fnmatch(master, p) for p in PHYSICAL):
            counts["physical"][FLAVOURS[suffix.group(1)]] += number
        elif suffix:
            counts["logic"][FLAVOURS[suffix.group(1)]] += number
        elif any(fnmatch.fnmatch(master, p) for p in macros):
            counts["macros"][master] += number
        else:
            raise Unreadable(f"{module}: {master} is no ASAP7 cell, no macro named by --macros and no module read")
    return counts


def share(counter, flavour):
    total = sum(counter.values())
    return 100.0 * counter[flavour] / total if total else 0.0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("files", nargs="+", help="final netlists (.v) or DEFs, the level first, then the blocks it holds")
    parser.add_argument("--top", help="the level's module; by default the one that no other instantiates")
    parser.add_argument("--macros", nargs="*", default=["fakeram*"], help="masters counted as macros")
    parser.add_argument("--limit", type=float, default=35.0, help="most SLVT in percent of logic cells")
    args = parser.parse_args()

    modules = {}
    try:
        for path in args.files:
            if not os.path.exists(path):
                raise Unreadable(f"{path} does not exist")
            found = read_def(path) if re.search(r"\.def(\.gz)?$", path) else read_verilog(path)
            for name in found:
                if name in modules:
                    raise Unreadable(f"{path}: module {name} read twice")
            modules.update(found)
            if args.top is None and path == args.files[0] and len(found) == 1:
                args.top = next(iter(found))
        if args.top is None:
            used = {master for cells in modules.values() for master in cells}
            tops = [name for name in modules if name not in used]
            if len(tops) != 1:
                raise Unreadable(f"cannot tell the top module among {sorted(tops)}: name it with --top")
            args.top = tops[0]
        if args.top not in modules:
            raise Unreadable(f"no module {args.top}")
        counts = tally(args.top, modules, args.macros)
    except (Unreadable, OSError, UnicodeDecodeError) as error:
        print(f"VT FAIL cannot count: {error}")
        return 1

    logic = counts["logic"]
    total = sum(logic.values())
    if total == 0:
        print(f"VT FAIL {args.top}: no standard cell found")
        return 1
    blocks = sorted(name for name in modules if name != args.top)
    scope = f"{args.top} with {', '.join(blocks)}" if blocks else args.top
    mix = ", ".join(f"{name} {logic[name]} ({share(logic, name):.1f}%)" for name in ("LVT", "RVT", "SLVT"))
    print(f"VT {scope}: {total} logic cells, {mix}")
    physical = counts["physical"]
    print(f"VT {scope}: fill, tap and decap counted apart, not in the mix: {sum(physical.values())} cells "
          f"({', '.join(f'{name} {physical[name]}' for name in ('LVT', 'RVT', 'SLVT'))})")
    if counts["macros"]:
        print(f"VT {scope}: macros not in the mix: {', '.join(f'{n} x {m}' for m, n in sorted(counts['macros'].items()))}")

    slvt = share(logic, "SLVT")
    if slvt > args.limit:
        print(f"VT FAIL {args.top}: SLVT is {slvt:.1f}% of logic cells, limit {args.limit:g}%")
        return 1
    print(f"VT PASS {args.top}: SLVT {slvt:.1f}%, limit {args.limit:g}%")
    return 0


if __name__ == "__main__":
    sys.exit(main())
