#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# check_base_layers.py : base layers of two GDS streams compared
# ------------------------------------------------------------------------------
"""Compare the base layers of a metal ECO's GDS with those of its start.

Base layers are every layer below M1. Both streams are read hierarchically: each instance of the top cell whose
cell holds a base shape is taken with its transformation and a digest of its cell's base shapes, and the top cell's
own base shapes are added. The two collections must be equal.
Usage: check_base_layers.py --start START.gds --final FINAL.gds --metal-layers 19,20,... [--plant move]
"""

import argparse
import collections
import hashlib
import sys

import klayout.db as db


def base_digests(layout, metal_layers):
    base = [index for index in layout.layer_indexes() if layout.get_info(index).layer not in metal_layers]
    digests = {}
    top = layout.top_cell().cell_index()
    for cell in layout.each_cell():
        if cell.cell_index() == top:
            continue
        digest = hashlib.sha256()
        count = 0
        for index in base:
            info = layout.get_info(index)
            shapes = sorted(str(item.shape()) for item in cell.begin_shapes_rec(index))
            count += len(shapes)
            digest.update(f"{info.layer}/{info.datatype}:{len(shapes)}\n".encode())
            digest.update("\n".join(shapes).encode())
        digests[cell.cell_index()] = (digest.hexdigest(), count)
    return base, digests


def collect(path, metal_layers, plant=None):
    layout = db.Layout()
    layout.read(path)
    top = layout.top_cell()
    base, digests = base_digests(layout, metal_layers)
    placed = collections.Counter()
    planted = False
    for inst in top.each_inst():
        digest, count = digests[inst.cell_index]
        if count == 0:
            continue
        transform = inst.trans
        if plant == "move" and not planted:
            transform = db.Trans(transform.rot, transform.is_mirror(), transform.disp.x + 54, transform.disp.y)
            planted = True
        columns = max(inst.na, 1) if inst.is_regular_array() else 1
        rows = max(inst.nb, 1) if inst.is_regular_array() else 1
        placed[(layout.cell(inst.cell_index).name, digest, str(transform), columns, rows)] += 1
    own = collections.Counter()
    for index in base:
        info = layout.get_info(index)
        for shape in top.shapes(index).each():
            own[(info.layer, info.datatype, str(shape))] += 1
    return top.name, placed, own


def main() -> int:
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--start", required=True)
    parser.add_argument("--final", required=True)
    parser.add_argument("--metal-layers", required=True, help="GDS layer numbers of M1 and above, with their vias")
    parser.add_argument("--plant", choices=["move"], help="move one cell of the final stream by 54 nm")
    args = parser.parse_args()
    metal_layers = {int(value) for value in args.metal_layers.split(",")}

    start_top, start_placed, start_own = collect(args.start, metal_layers)
    final_top, final_placed, final_own = collect(args.final, metal_layers, args.plant)
    if not start_placed:
        print(f"FAIL  no cell with base shapes in {args.start}")
        return 1

    failed = 0
    if start_top != final_top:
        print(f"FAIL  top cells differ: {start_top} and {final_top}")
        failed += 1
    missing = start_placed - final_placed
    extra = final_placed - start_placed
    if missing or extra:
        failed += 1
        print(f"FAIL  cell placements: {sum(missing.values())} of the start missing, {sum(extra.values())} new")
        for key in list(missing)[:5]:
            print(f"      start only: {key[0]} {key[2]}")
        for key in list(extra)[:5]:
            print(f"      final only: {key[0]} {key[2]}")
    else:
        print(f"PASS  cell placements: {sum(start_placed.values())} instances with base shapes, "
              f"{len({key[0] for key in start_placed})} cells, equal")
    if start_own != final_own:
        failed += 1
        print(f"FAIL  base shapes of the top cell: {sum((start_own - final_own).values())} missing, "
              f"{sum((final_own - start_own).values())} new")
    else:
        print(f"PASS  base shapes of the top cell: {sum(start_own.values())}, equal")
    print(f"{failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
