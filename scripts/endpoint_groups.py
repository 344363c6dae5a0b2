#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# endpoint_groups.py : setup endpoints grouped by unit and stage
# ------------------------------------------------------------------------------
"""Group the endpoint table of flow/endpoints.tcl by unit and register stage.

A unit is the endpoint's hierarchy with generate indices of lanes, groups and banks folded, so that both
lanes of a stage share a row. A stage is the register's base name (s11_rows, sum, slice) or, for a macro
pin, the pin's base name. Prints an RST list table with the count, the worst slack, the depth of the worst
path and the range of depths. Exits 1 on an unreadable table.
"""

import argparse
import re
import sys


FOLDED = re.compile(r"\[\d+\]")


def split_endpoint(endpoint):
    """Unit and stage of one endpoint pin."""
    instance, _, pin = endpoint.rpartition("/")
    if "$" in instance:
        register = instance.split("$", 1)[0]
        unit, _, leaf = register.rpartition(".")
        stage = FOLDED.sub("", leaf)
    else:
        unit = instance
        stage = FOLDED.sub("", pin)
    return FOLDED.sub("[*]", unit), stage


def read_table(path):
    rows = []
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != ["endpoint", "startpoint", "slack_ps", "depth"]:
            raise ValueError(f"{path}: unexpected header {header}")
        for number, line in enumerate(handle, start=2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 4:
                raise ValueError(f"{path}:{number}: {len(fields)} fields")
            rows.append((fields[0], fields[1], float(fields[2]), int(fields[3])))
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("table", help="endpoints.STAGE.tsv of flow/endpoints.tcl")
    parser.add_argument("--title", default="Setup endpoints at SS")
    parser.add_argument("--worst-max", type=float, default=None,
                        help="print only the groups whose worst slack is at or below this (ps)")
    args = parser.parse_args()
    try:
        rows = read_table(args.table)
    except (OSError, ValueError) as error:
        print(f"endpoint_groups: {error}", file=sys.stderr)
        return 1

    groups = {}
    for endpoint, _, slack, depth in rows:
        key = split_endpoint(endpoint)
        entry = groups.setdefault(key, {"count": 0, "worst": None, "depths": []})
        entry["count"] += 1
        entry["depths"].append(depth)
        if entry["worst"] is None or slack < entry["worst"][0]:
            entry["worst"] = (slack, depth)

    print(f".. list-table:: {args.title}")
    print("   :header-rows: 1")
    print()
    print("   * - unit")
    print("     - stage")
    print("     - endpoints")
    print("     - worst slack (ps)")
    print("     - depth of worst")
    print("     - depths")
    shown = 0
    for (unit, stage), entry in sorted(groups.items(), key=lambda item: item[1]["worst"][0]):
        if args.worst_max is not None and entry["worst"][0] > args.worst_max:
            continue
        shown += 1
        print(f"   * - ``{unit}``")
        print(f"     - ``{stage}``")
        print(f"     - {entry['count']}")
        print(f"     - {entry['worst'][0]:+.1f}")
        print(f"     - {entry['worst'][1]}")
        print(f"     - {min(entry['depths'])} to {max(entry['depths'])}")
    below = sum(1 for row in rows if row[2] < 0)
    print()
    print(f"{len(rows)} endpoints in {len(groups)} groups, {below} below zero; {shown} groups shown.")
    return 0


if __name__ == "__main__":
    sys.exit(main())
