#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# check_via_enclosure.py : enclosure of every via by its metals, on two opposite sides, over the whole die
# ------------------------------------------------------------------------------
"""Measure the enclosure of each via cut by the metal below and above it, over the whole GDS.

The ASAP7 design rules ask, for most cut layers, a minimum enclosure by a metal on at least two opposite sides
of the cut (rules Vn.Mm.EN). Each cut is a rectangle. For each rule the cut is grown by the enclosure along x,
and again along y; the rule is met where one of the two grown rectangles lies wholly inside the merged metal.
The measure takes every cut of the stream, in every cell, at every placement, and counts as a miss a metal
that stops flush with the cut's short edge, or a notch or short jog beside it.
Rule V1.M1.EN.1 (5 nm, or 2 nm where M1 overlaps the cut by 5 nm on one side) is not measured here.
The check prints each rule with its count of cuts and of misses, up to --show places of each miss (the cut's
centre in um), and ends with 'N failed'. It exits 1 on any miss, on a rule with no cut where cuts are expected
(--expect), or on a stream that can't be read.
Usage: check_via_enclosure.py --gds FINAL.gds [--expect V7,V8] [--show 10] [--plant V7]
--plant V7 clears the M7 for 110 nm below and west of the lowest cut of the westmost V7 column, so that the
cut's south and west edges meet the metal's edge: a bad input that must fail on that cut.
"""

import argparse
import sys

import klayout.db as db

# GDS layer numbers of the kit's layer map (datatype 0).
LAYERS = {
    "M1": 19, "V1": 21, "M2": 20, "V2": 25, "M3": 30, "V3": 35, "M4": 40, "V4": 45, "M5": 50,
    "V5": 55, "M6": 60, "V6": 65, "M7": 70, "V7": 75, "M8": 80, "V8": 85, "M9": 90, "V9": 95, "Pad": 96,
}

# (rule, cut, metal, enclosure in nm on two opposite sides), from the ASAP7 design rule manual.
RULES = [
    ("V2.M2.EN.1", "V2", "M2", 5),
    ("V3.M3.EN.1", "V3", "M3", 5),
    ("V3.M4.EN.2", "V3", "M4", 11),
    ("V4.M4.EN.1", "V4", "M4", 11),
    ("V5.M5.EN.1", "V5", "M5", 11),
    ("V6.M6.EN.1", "V6", "M6", 11),
    ("V7.M7.EN.1", "V7", "M7", 11),
    ("V8.M8.EN.1", "V8", "M8", 20),
    ("V8.M9.EN.2", "V8", "M9", 20),
    ("V9.M9.EN.1", "V9", "M9", 20),
]


def region(layout, name):
    index = layout.find_layer(LAYERS[name], 0)
    if index is None:
        return db.Region()
    return db.Region(layout.top_cell().begin_shapes_rec(index))


def plant(layout, metal_name, cut_name, enclosure_dbu):
    """Cut the metal back to the south and west edges of the lowest cut of the westmost column of the layer."""
    cuts = region(layout, cut_name)
    if cuts.is_empty():
        raise SystemExit(f"plant: no {cut_name} cut in the stream")
    box = min((polygon.bbox() for polygon in cuts.each()), key=lambda b: (b.left, b.bottom))
    top = layout.top_cell()
    metal = layout.find_layer(LAYERS[metal_name], 0)
    # The layer's metal of every cell is flattened into the top cell, with a notch south and west of the cut.
    flat = region(layout, metal_name)
    notch = db.Region(db.Box(box.left - 10 * enclosure_dbu, box.bottom - 10 * enclosure_dbu,
                             box.right + 10 * enclosure_dbu, box.bottom))
    notch += db.Region(db.Box(box.left - 10 * enclosure_dbu, box.bottom - 10 * enclosure_dbu,
                              box.left, box.top + 10 * enclosure_dbu))
    kept = flat - notch
    layout.clear_layer(metal)
    top.shapes(metal).insert(kept)
    return box


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--expect", default="", help="cut layers that must hold cuts, comma separated")
    parser.add_argument("--show", type=int, default=10)
    parser.add_argument("--plant", default="", help="a cut layer: clear the metal south and west of its first cut")
    args = parser.parse_args()

    layout = db.Layout()
    try:
        layout.read(args.gds)
    except RuntimeError as error:
        print(f"FAIL  stream  {args.gds} can't be read: {error}")
        print("1 failed")
        return 1
    dbu = layout.dbu

    if args.plant:
        rule = next((r for r in RULES if r[1] == args.plant), None)
        if rule is None:
            raise SystemExit(f"--plant: no rule for cut layer {args.plant}")
        box = plant(layout, rule[2], rule[1], int(round(rule[3] * 0.001 / dbu)))
        print(f"plant: {rule[2]} cut back under the {rule[1]} cut at "
              f"({box.center().x * dbu:.3f}, {box.center().y * dbu:.3f}) um")

    expected = {name for name in args.expect.split(",") if name}
    unknown = expected - set(LAYERS)
    if unknown:
        raise SystemExit(f"--expect: unknown layers {sorted(unknown)}")

    failed = 0
    metals = {}
    for rule, cut_name, metal_name, enclosure_nm in RULES:
        cuts = region(layout, cut_name)
        cuts.merged_semantics = False
        if metal_name not in metals:
            metals[metal_name] = region(layout, metal_name).merged()
        metal = metals[metal_name]
        grow = int(round(enclosure_nm * 0.001 / dbu))
        count = cuts.count()
        if count == 0:
            if cut_name in expected:
                print(f"FAIL  {rule}  no {cut_name} cut in the stream")
                failed += 1
            else:
                print(f"PASS  {rule}  no {cut_name} cut in the stream")
            continue
        # A cut that is not a rectangle can't be measured this way.
        odd = [polygon for polygon in cuts.each() if not polygon.is_box()]
        if odd:
            print(f"FAIL  {rule}  {len(odd)} of {count} {cut_name} cuts are not rectangles")
            failed += 1
            continue
        miss_x = cuts.sized(grow, 0, 2).not_inside(metal).sized(-grow, 0, 2)
        miss_y = cuts.sized(0, grow, 2).not_inside(metal).sized(0, -grow, 2)
        misses = sorted({(p.bbox().center().x, p.bbox().center().y) for p in (miss_x & miss_y).each()})
        if misses:
            failed += 1
            places = "; ".join(f"({x * dbu:.3f}, {y * dbu:.3f})" for x, y in misses[:args.show])
            more = f" and {len(misses) - args.show} more" if len(misses) > args.show else ""
            print(f"FAIL  {rule}  {len(misses)} of {count} {cut_name} cuts enclosed by {metal_name} by less than "
                  f"{enclosure_nm} nm on both pairs of opposite sides, at {places}{more} um")
        else:
            print(f"PASS  {rule}  {count} {cut_name} cuts enclosed by {metal_name} by at least {enclosure_nm} nm "
                  f"on two opposite sides")
    print(f"{failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
