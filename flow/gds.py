#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# gds.py : stream the final DEF with the cells' GDS
# ------------------------------------------------------------------------------

import argparse
import pathlib
import re
import sys

import klayout.db as db

VIA_PREFIX = "VIA_"


def arguments():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--tech", required=True, help="KLayout technology file with the layer map")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--gds", action="append", required=True)
    parser.add_argument("--black-box", default="", help="cells that have no GDS and stay empty")
    parser.add_argument("--out", required=True)
    return parser.parse_args()


def main():
    options = arguments()

    # ------------------------------------------------------------------------------
    # DEF with its LEFs
    # ------------------------------------------------------------------------------

    # The technology file names its LEF relative to the DEF's folder, which would drop every via. The LEFs
    # are given here with whole paths, and LEFs beside the DEF are not read.
    technology = db.Technology()
    technology.load(options.tech)
    load = technology.load_layout_options
    config = load.lefdef_config
    config.lef_files = [str(pathlib.Path(name).resolve()) for name in options.lef]
    config.read_lef_with_def = False
    config.via_cellname_prefix = VIA_PREFIX
    config.produce_blockages = False
    config.produce_obstructions = False

    layout = db.Layout()
    layout.read(options.def_file, load)
    if not layout.has_cell(options.top):
        sys.exit(f"gds: {options.def_file} has no cell {options.top}")
    top = layout.cell(options.top)

    # Cells keep only their placements here, and get their drawn layout from the GDS files below.
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and not cell.name.startswith(VIA_PREFIX):
            cell.clear()

    # ------------------------------------------------------------------------------
    # Cell layouts
    # ------------------------------------------------------------------------------

    for name in options.gds:
        layout.read(name)

    merged = db.Layout()
    merged.dbu = layout.dbu
    merged.create_cell(options.top).copy_tree(top)

    black_box = re.compile(options.black_box) if options.black_box else None
    empty, boxes = [], []
    for cell in merged.each_cell():
        if cell.name == options.top or cell.name.startswith(VIA_PREFIX) or not cell.is_empty():
            continue
        if black_box and black_box.fullmatch(cell.name):
            boxes.append(cell.name)
        else:
            empty.append(cell.name)
    orphans = [cell.name for cell in merged.each_cell() if cell.name != options.top and cell.parent_cells() == 0]

    for name in sorted(boxes):
        print(f"gds: {name} has no layout and stays a black box")
    for name in sorted(empty):
        print(f"gds: {name} has no layout in the GDS files", file=sys.stderr)
    for name in sorted(orphans):
        print(f"gds: {name} is placed nowhere", file=sys.stderr)
    if empty or orphans:
        return 1

    merged.write(options.out)
    print(f"gds: wrote {options.out} with {sum(1 for _ in merged.each_cell())} cells")
    return 0


if __name__ == "__main__":
    sys.exit(main())
