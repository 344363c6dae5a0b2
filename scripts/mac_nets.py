#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# mac_nets.py : nets between the RLS MAC and the other units
# ------------------------------------------------------------------------------
"""Nets between the RLS multiply-accumulate and each other unit of a synthesized netlist"""

import argparse
import re
import statistics
import sys
from collections import defaultdict

MAC = "RLS multiply-accumulate"

UNITS = (
    (MAC, r"u_rls\.u_datapath\.u_mac\."),
    ("RLS reciprocal", r"u_rls\.u_datapath\.u_div\."),
    ("RLS sample registers", r"u_rls\.u_datapath\.(phi_re|phi_im|d_re|d_im|have_d)\b"),
    ("RLS operand files and rounding", r"u_rls\.u_datapath\."),
    ("matrix banks", r"u_rls\.u_matrix\.g_bank\[\d+\]\."),
    ("matrix access", r"u_rls\.u_matrix\."),
    ("RLS sequencer", r"u_rls\.u_seq\."),
    ("RLS control and publication", r"u_rls\."),
    ("kernel store", r"u_kernel_store\."),
    ("coefficient registers", r"u_coeff\."),
    ("window", r"u_window\."),
    ("centroid access", r"u_centroids\."),
    ("configuration registers", r"u_regs\."),
    ("input delay", r"u_input\."),
    ("basis unit", r"g_basis\[\d+\]\."),
    ("tap array", r"g_lane\[\d+\]\.u_taps\."),
    ("slicer", r"g_lane\[\d+\]\.u_slicer\."),
    ("beat control", r"u_beat_ctrl\."),
    ("AHB slave and crossing", r"u_ahb_(slave|cdc)\."),
    ("reset synchronizer", r"u_reset_sync\."),
)

IDENTIFIER = r"(?:\\\S+(?=\s)|[A-Za-z_][\w$]*)"
DECLARATION = re.compile(r"^\s*(input|output|inout|wire)\s+(\[\d+:\d+\]\s+)?([A-Za-z_]\w*)\s*;\s*$")
INSTANCE = re.compile(rf"^\s*([A-Za-z_]\w*)\s+({IDENTIFIER})\s*\(\s*$")
CONNECTION = re.compile(r"^\s*\.(\w+)\s*\((.*)\)\s*,?\s*$")
NET = re.compile(r"\\\S+|[A-Za-z_][\w$]*(?:\[\d+\])?")
CONSTANT = re.compile(r"\d*'[bdh][0-9a-fA-FxzXZ]+")
GENERATED = re.compile(r"_\d+_")


class InputError(Exception):
    pass


# ------------------------------------------------------------------------------
# Cell library
# ------------------------------------------------------------------------------

def read_lefs(paths):
    """{master: (width, height, {pin: (direction, use)})} with bus pins under their base name."""
    masters = {}
    for path in paths:
        try:
            lines = open(path).read().splitlines()
        except OSError as error:
            raise InputError(str(error))
        master = pin = None
        for line in lines:
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                master = words[1]
                masters[master] = [0.0, 0.0, {}]
            elif master and words[0] == "END" and words[1:] == [master]:
                master = pin = None
            elif master and words[0] == "SIZE" and pin is None:
                masters[master][0] = float(words[1])
                masters[master][1] = float(words[3])
            elif master and words[0] == "PIN":
                pin = re.sub(r"\[\d+\]$", "", words[1])
                masters[master][2].setdefault(pin, ["INPUT", "SIGNAL"])
            elif pin and words[0] == "END" and words[1:2] and re.sub(r"\[\d+\]$", "", words[1]) == pin:
                pin = None
            elif pin and words[0] == "DIRECTION":
                masters[master][2][pin][0] = words[1]
            elif pin and words[0] == "USE":
                masters[master][2][pin][1] = words[1]
    if not masters:
        raise InputError("no MACRO in the LEF files")
    return masters


# ------------------------------------------------------------------------------
# Netlist
# ------------------------------------------------------------------------------

def split_nets(text, vectors, where):
    """Net names of one connection, constants dropped."""
    body = text.strip()
    if body.startswith("{") and body.endswith("}"):
        body = body[1:-1].strip()
    nets = []
    for token in body.split(",") if body else ():
        token = token.strip()
        if CONSTANT.fullmatch(token):
            continue
        if not NET.fullmatch(token):
            raise InputError(f"{where}: cannot parse the connection {text.strip()[:80]!r}")
        if token in vectors:
            raise InputError(f"{where}: the whole vector {token} is connected")
        nets.append(token)
    return nets


def read_netlist(path):
    """Top module name and [(name, master, {pin: [net]})], read line by line."""
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise InputError(str(error))
    top = None
    vectors = set()
    cells = []
    current = None
    in_header = in_comment = ended = False
    for number, line in enumerate(lines, 1):
        where = f"{path}:{number}"
        stripped = line.strip()
        if in_comment:
            in_comment = "*/" not in stripped
            continue
        if not stripped:
            continue
        if stripped.startswith("/*"):
            in_comment = "*/" not in stripped
            continue
        if stripped.startswith("//"):
            continue
        if ended:
            raise InputError(f"{where}: text after endmodule")
        if in_header:
            in_header = not stripped.endswith(");")
            continue
        if current is not None:
            match = CONNECTION.match(line)
            if match:
                current[2][match.group(1)] = split_nets(match.group(2), vectors, where)
            elif stripped == ");":
                cells.append(current)
                current = None
            else:
                raise InputError(f"{where}: cannot parse {stripped[:80]!r}")
            continue
        match = re.match(r"^module\s+(\w+)\s*\(", stripped)
        if match and top is None:
            top = match.group(1)
            in_header = not stripped.endswith(");")
            continue
        if top is None:
            raise InputError(f"{where}: no module header before {stripped[:80]!r}")
        match = DECLARATION.match(line)
        if match:
            if match.group(2):
                vectors.add(match.group(3))
            continue
        match = INSTANCE.match(line)
        if match:
            current = (match.group(2).lstrip("\\"), match.group(1), {})
            continue
        if stripped == "endmodule":
            ended = True
            continue
        raise InputError(f"{where}: cannot parse {stripped[:80]!r}")
    if top is None or current is not None or not ended:
        raise InputError(f"{path}: no complete module")
    if not cells:
        raise InputError(f"{path}: no cell")
    return top, cells


# ------------------------------------------------------------------------------
# Units of the cells
# ------------------------------------------------------------------------------

def unit_of_name(name):
    for index, (_, pattern) in enumerate(UNITS):
        if re.search(r"(^|\.)" + pattern, name):
            return index
    return None


def reach(starts, edges, seeds):
    """Union of seed masks over every path through the cells, as {cell: mask}; fails on a loop."""
    masks = {}
    state = {}
    for start in starts:
        if start in state:
            continue
        stack = [(start, iter(edges[start]))]
        state[start] = 1
        while stack:
            cell, following = stack[-1]
            step = next(following, None)
            if step is None:
                mask = seeds[cell]
                for other in edges[cell]:
                    mask |= masks[other]
                masks[cell] = mask
                state[cell] = 2
                stack.pop()
            elif state.get(step) == 1:
                raise InputError(f"combinational loop through {step}")
            elif step not in state:
                state[step] = 1
                stack.append((step, iter(edges[step])))
    return masks


def single(mask):
    return mask.bit_length() - 1 if mask and not mask & (mask - 1) else None


# Flat synthesis keeps a unit's name on its registers, clock gates and SRAMs alone. Other cells go to the one
# unit whose registers their outputs reach through logic, failing that to the one unit whose registers reach
# their inputs, and else to no unit.
def owners(cells, masters):
    """{cell: unit index or None}, the drivers and loads of each net, and the clock nets."""
    drivers = defaultdict(list)
    loads = defaultdict(list)
    clock_nets = set()
    unit = {}
    missing = []
    for name, master, pins in cells:
        if master not in masters:
            raise InputError(f"cell {name}: master {master} is in no LEF")
        library = masters[master][2]
        for pin, nets in pins.items():
            if pin not in library:
                raise InputError(f"cell {name}: {master} has no pin {pin}")
            direction, use = library[pin]
            for net in nets:
                if direction == "OUTPUT":
                    drivers[net].append(name)
                else:
                    loads[net].append(name)
                if use == "CLOCK":
                    clock_nets.add(net)
            if use == "CLOCK" and GENERATED.fullmatch(name):
                raise InputError(f"cell {name}: a register without a unit's name")
        if GENERATED.fullmatch(name):
            unit[name] = None
        else:
            unit[name] = unit_of_name(name)
            if unit[name] is None:
                missing.append(name)
    if missing:
        raise InputError(f"{len(missing)} named cells of no unit, such as {missing[0]}")

    logic = [name for name, value in unit.items() if value is None]
    forward = defaultdict(list)
    backward = defaultdict(list)
    sink_seeds = defaultdict(int)
    source_seeds = defaultdict(int)
    for net, sources in drivers.items():
        if net in clock_nets:
            continue
        for source in sources:
            for load in loads.get(net, ()):
                if unit[load] is None and unit[source] is None:
                    forward[source].append(load)
                    backward[load].append(source)
                elif unit[load] is not None and unit[source] is None:
                    sink_seeds[source] |= 1 << unit[load]
                elif unit[source] is not None and unit[load] is None:
                    source_seeds[load] |= 1 << unit[source]
    sinks = reach(logic, forward, sink_seeds)
    sources = reach(logic, backward, source_seeds)
    for name in logic:
        owner = single(sinks[name])
        unit[name] = owner if owner is not None else single(sources[name])
    return unit, drivers, loads, clock_nets


# ------------------------------------------------------------------------------
# Counts and places
# ------------------------------------------------------------------------------

def count_nets(unit, drivers, loads, clock_nets, centre):
    """Per unit index: [nets shared with the centre unit, nets into it, nets out of it]. The centre's own
    entry holds its inner nets and its nets with any other unit."""
    counts = defaultdict(lambda: [0, 0, 0])
    for net in set(drivers) | set(loads):
        if net in clock_nets:
            continue
        driving = {unit[cell] for cell in drivers.get(net, ())} - {None}
        loaded = {unit[cell] for cell in loads.get(net, ())} - {None}
        if centre not in driving | loaded:
            continue
        for other in (driving | loaded) - {centre}:
            counts[other][0] += 1
            counts[other][1] += other in driving and centre in loaded
            counts[other][2] += centre in driving and other in loaded
        if driving | loaded == {centre}:
            counts[centre][0] += 1
        else:
            counts[centre][1] += 1
    return counts


def read_places(path, wanted, masters):
    """{name: (x, y)} centres in microns of the wanted components of a DEF."""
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
    placement = re.compile(r"\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)")
    for record in section.group(1).split(";")[:-1]:
        component = re.match(r"\s*-\s+(\S+)\s+(\S+)", record)
        if not component:
            raise InputError(f"{path}: cannot parse the component record {record.strip()[:80]!r}")
        name = component.group(1).replace("\\", "")
        if name not in wanted:
            continue
        place = placement.search(record)
        if not place:
            raise InputError(f"{path}: component {name} is not placed")
        if component.group(2) not in masters:
            raise InputError(f"{path}: component {name}: master {component.group(2)} is in no LEF")
        width, height = masters[component.group(2)][:2]
        if place.group(3) in ("E", "W", "FE", "FW"):
            width, height = height, width
        places[name] = (int(place.group(1)) / scale + width / 2, int(place.group(2)) / scale + height / 2)
    return places


def print_table(header, rows):
    widths = [max(len(row[i]) for row in rows + [header]) for i in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    print(rule)
    print("  ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip())
    print(rule)
    for row in rows:
        print("  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
    print(rule)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("netlist")
    parser.add_argument("--lef", action="append", required=True, help="cell and SRAM LEF, repeated")
    parser.add_argument("--def", dest="def_file", help="placed or routed DEF of the same netlist")
    parser.add_argument("--unit", default=MAC, choices=[label for label, _ in UNITS],
                        help="unit whose nets are counted, the MAC unless given")
    args = parser.parse_args()

    try:
        masters = read_lefs(args.lef)
        top, cells = read_netlist(args.netlist)
        unit, drivers, loads, clock_nets = owners(cells, masters)
        named = defaultdict(list)
        for name, value in unit.items():
            if value is not None and not GENERATED.fullmatch(name):
                named[value].append(name)
        absent = [label for index, (label, _) in enumerate(UNITS) if not named[index]]
        if absent:
            raise InputError("no cell of the " + ", the ".join(absent))
        centre = [label for label, _ in UNITS].index(args.unit)
        counts = count_nets(unit, drivers, loads, clock_nets, centre)
        places = {}
        if args.def_file:
            places = read_places(args.def_file, {name for names in named.values() for name in names}, masters)
    except InputError as error:
        print(f"mac_nets.py: {error}", file=sys.stderr)
        return 2

    header = ["unit", "named cells", "logic cells", "area (um2)", "nets", "into", "out of"]
    if args.def_file:
        header += ["median x", "median y"]
    logic = defaultdict(int)
    area = defaultdict(float)
    for name, master, _ in cells:
        if unit[name] is not None:
            logic[unit[name]] += bool(GENERATED.fullmatch(name))
            area[unit[name]] += masters[master][0] * masters[master][1]
    rows = []
    for index, (label, _) in enumerate(UNITS):
        shared, into, out = counts[index] if index in counts else (0, 0, 0)
        row = [label, str(len(named[index])), str(logic[index]), f"{area[index]:.0f}",
               str(shared), str(into), str(out)]
        if index == centre:
            row[4:] = ["-", "-", "-"]
        if args.def_file:
            points = [places[name] for name in named[index] if name in places]
            if not points:
                print(f"mac_nets.py: {args.def_file}: no cell of the {label}", file=sys.stderr)
                return 2
            row += [f"{statistics.median(x for x, _ in points):.1f}",
                    f"{statistics.median(y for _, y in points):.1f}"]
        rows.append(row)

    print(f"{top}: {len(cells)} cells, {sum(1 for value in unit.values() if value is None)} of no single unit")
    print(f"nets of the {args.unit}: {counts[centre][0]} within it, {counts[centre][1]} with other units")
    print()
    print_table(header, rows)
    return 0


if __name__ == "__main__":
    sys.exit(main())
