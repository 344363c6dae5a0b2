#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# unit_places.py : where each unit's registers lie in a placed DEF
# ------------------------------------------------------------------------------
"""Place of each unit's registers in a placed or routed DEF, as an RST table.

Only registers, clock gates and macros keep their unit's name after flat synthesis, so a unit is found by
the names of its registers. For each unit the table gives the count, the median and the 10th to 90th
percentile range in x and y, and the share of registers below a given boundary (the lane band's top).
Exits 2 when the DEF can't be read or a unit has no register.
"""

import argparse
import re
import statistics
import sys

UNITS = (
    ("input delay", r"u_input\."),
    ("basis unit", r"g_basis\["),
    ("window", r"u_window\."),
    ("tap array", r"g_lane\[\d+\]\.u_taps\."),
    ("slicer", r"g_lane\[\d+\]\.u_slicer\."),
    ("output registers", r"g_lane\[\d+\]\.u_slicer\.(y_out|index_out)\["),
    ("centroid access", r"u_centroids\."),
    ("coefficient registers", r"u_coeff\."),
    ("RLS engine", r"u_rls\."),
    ("RLS multiply-accumulate", r"u_rls\.u_datapath\.u_mac\."),
    ("RLS matrix access", r"u_rls\.u_matrix\."),
    ("beat control and output", r"u_beat_ctrl\."),
    ("configuration registers", r"u_regs\."),
    ("AHB slave and crossing", r"u_ahb_(slave|cdc)\."),
)


class InputError(Exception):
    pass


def read_components(path):
    """{name: (x, y)} of placed components in microns, names unescaped."""
    try:
        text = open(path).read()
    except OSError as error:
        raise InputError(str(error))
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not units or not section:
        raise InputError(f"{path}: no UNITS or COMPONENTS section")
    scale = float(units.group(1))
    places = {}
    for record in section.group(1).split(";"):
        match = re.search(r"-\s+(\S+)\s+\S+.*?\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", record, re.S)
        if match:
            places[match.group(1).replace("\\", "")] = (int(match.group(2)) / scale, int(match.group(3)) / scale)
    if not places:
        raise InputError(f"{path}: no placed component")
    return places


def percentile(values, share):
    ordered = sorted(values)
    return ordered[min(len(ordered) - 1, int(share * len(ordered)))]


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("def_file")
    parser.add_argument("--boundary", type=float, required=True, help="y of the lane band's top, in um")
    args = parser.parse_args()

    try:
        places = read_components(args.def_file)
    except InputError as error:
        print(f"unit_places.py: {error}", file=sys.stderr)
        return 2

    rows = []
    for label, pattern in UNITS:
        found = re.compile(r"(^|\.)" + pattern)
        points = [place for name, place in places.items() if found.search(name) and "$" in name]
        if not points:
            print(f"unit_places.py: no register of the {label}", file=sys.stderr)
            return 2
        xs = [x for x, _ in points]
        ys = [y for _, y in points]
        below = sum(1 for y in ys if y < args.boundary) / len(ys)
        rows.append((label, str(len(points)), f"{statistics.median(xs):.1f}", f"{statistics.median(ys):.1f}",
                     f"{percentile(xs, 0.1):.1f} to {percentile(xs, 0.9):.1f}",
                     f"{percentile(ys, 0.1):.1f} to {percentile(ys, 0.9):.1f}", f"{100 * below:.0f}%"))

    header = ("unit", "registers", "median x", "median y", "x, 10% to 90%", "y, 10% to 90%",
              f"below y = {args.boundary:g}")
    widths = [max(len(row[i]) for row in rows + [header]) for i in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    print(rule)
    print("  ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip())
    print(rule)
    for row in rows:
        print("  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
    print(rule)
    return 0


if __name__ == "__main__":
    sys.exit(main())
