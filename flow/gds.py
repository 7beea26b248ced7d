import argparse
import fnmatch
import os
import sys
import tempfile
from collections import Counter

import klayout.db as db


def parse_arguments():
    parser = argparse.ArgumentParser(description="Stream a routed DEF to GDS with the cells' and macros' own layouts.")
    parser.add_argument("--top", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lyt", required=True)
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first, then cells and macros")
    parser.add_argument("--gds", nargs="+", required=True, help="the kit's cell libraries")
    parser.add_argument("--block-gds", nargs="*", default=[], help="hardened blocks")
    parser.add_argument("--allow-empty", nargs="*", default=[], help="masters that ship no GDS")
    parser.add_argument("--out", required=True)
    return parser.parse_args()


# DEF WITH LEF
# The LEF paths are made absolute and the LEFs beside the DEF are not read. The platform's .lyt names its LEF
# relative to the DEF's folder, and a LEF that is not found only warns, and then the vias of the routing are lost.
def read_def(arguments):
    technology = db.Technology()
    technology.load(arguments.lyt)
    options = technology.load_layout_options
    config = options.lefdef_config
    lefs = [os.path.abspath(path) for path in arguments.lef]
    for path in lefs:
        if not os.path.isfile(path):
            sys.exit(f"no LEF {path}")
    config.lef_files = lefs
    config.read_lef_with_def = False

    layout = db.Layout()
    layout.read(arguments.def_file, options)
    if not layout.has_cell(arguments.top):
        sys.exit(f"{arguments.def_file} has no cell {arguments.top}")
    return layout


# CELL LAYOUTS
# The LEF views are cleared, so that every cell takes its content from its GDS alone. The DEF's own vias stay.
def clear_views(layout, top):
    top_index = layout.cell(top).cell_index()
    for cell in layout.each_cell():
        if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
            cell.clear()


def read_libraries(layout, paths):
    names = set()
    for path in paths:
        library = db.Layout()
        library.read(path)
        names.update(cell.name for cell in library.each_cell())
        layout.read(path)
    return names


# HARDENED BLOCKS
# A block's GDS holds the kit's cells again, and vias of its own that may share a name with the design's. Its kit
# cells are emptied, so that they merge into the design's without doubling, and its vias are renamed after the
# block. Its empty macros keep their names, since the checks know them by their LEF.
def read_block(layout, path, kit_cells):
    block = db.Layout()
    block.read(path)
    tops = block.top_cells()
    if len(tops) != 1:
        sys.exit(f"{path} has {len(tops)} top cells")
    block_top = tops[0]
    if not layout.has_cell(block_top.name):
        sys.exit(f"{path}: the design has no instance of {block_top.name}")
    for index in block_top.called_cells():
        cell = block.cell(index)
        if cell.name in kit_cells:
            cell.clear()
        elif not cell.is_empty():
            cell.name = f"{block_top.name}_{cell.name}"
    with tempfile.TemporaryDirectory() as folder:
        renamed = os.path.join(folder, "block.gds")
        block.write(renamed)
        layout.read(renamed)
    print(f"block {block_top.name} from {path}")


# CHECKS
def check_cells(layout, top, allowed):
    errors = 0
    for cell in layout.each_cell():
        if cell.name == top:
            continue
        if cell.is_empty():
            if any(fnmatch.fnmatch(cell.name, pattern) for pattern in allowed):
                print(f"empty cell {cell.name}, which ships no GDS")
            else:
                print(f"ERROR: cell {cell.name} has no layout")
                errors += 1
        if cell.parent_cells() == 0:
            print(f"ERROR: orphan cell {cell.name}")
            errors += 1
    return errors


# Every via of the DEF's routing must come out as an instance of its via cell in the design's own cell. A via
# that the LEFs do not define is dropped with a warning only. In the DEF a via is the name that follows a point.
NOT_VIAS = {"(", ")", "NEW", "+", "-", ";", "RECT", "VIRTUAL", "MASK", "*"}


def routed_vias(def_file):
    counts = Counter()
    section = None
    with open(def_file) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] in ("NETS", "SPECIALNETS") and len(words) > 1:
                    section = words[0]
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                continue
            for before, word in zip(words, words[1:]):
                if before == ")" and word not in NOT_VIAS and not word.lstrip("-").isdigit():
                    counts[word] += 1
    return counts


def check_vias(layout, top, def_file):
    expected = routed_vias(def_file)
    found = Counter()
    for instance in layout.cell(top).each_inst():
        name = layout.cell(instance.cell_index).name
        if name.startswith("VIA_"):
            found[name[4:]] += 1

    errors = 0
    for name, count in sorted(expected.items()):
        if found[name] < count:
            print(f"ERROR: {count - found[name]} of {count} vias {name} are missing")
            errors += 1
    print(f"vias {sum(found.values())} of {sum(expected.values())} in the DEF's routing, "
          f"{len(expected)} kinds")
    if not expected:
        print("ERROR: the DEF has no vias in its routing")
        errors += 1
    return errors


def main():
    arguments = parse_arguments()
    for path in arguments.gds + arguments.block_gds:
        if not os.path.isfile(path):
            sys.exit(f"no GDS {path}")

    layout = read_def(arguments)
    clear_views(layout, arguments.top)
    kit_cells = read_libraries(layout, arguments.gds)
    for path in arguments.block_gds:
        read_block(layout, path, kit_cells)

    # Only the design's own tree is written, without the libraries' unused cells.
    output = db.Layout()
    output.dbu = layout.dbu
    top = output.create_cell(arguments.top)
    top.copy_tree(layout.cell(arguments.top))

    errors = check_cells(output, arguments.top, arguments.allow_empty)
    errors += check_vias(output, arguments.top, arguments.def_file)

    output.write(arguments.out)
    print(f"wrote {arguments.out} with {output.cells()} cells")
    if errors:
        sys.exit(f"{errors} faults in the GDS")


if __name__ == "__main__":
    main()
