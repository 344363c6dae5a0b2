#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# check_floorplan.py : floorplan and scan targets of the placed block
# ------------------------------------------------------------------------------
"""Hold the placed design and the layout settings to the floorplan and scan targets of its level.

The level is the settings' design_top (veq, veq1 or veqf), and the DEF must be of that design. Exits 1 on any
failed check and 2 on an input that cannot be read.
"""

import argparse
import bisect
import fnmatch
import gzip
import math
import os
import re
import sys
from collections import defaultdict

import check_lef

# ------------------------------------------------------------------------------
# Targets
# ------------------------------------------------------------------------------

UTILIZATION = 0.62
UTILIZATION_TOLERANCE = 0.01
ASPECT = 1.5
ASPECT_TOLERANCE = 0.02
SIGNAL_LAYERS = ("M2", "M7")
RESERVED_LAYER = "M7"
RESERVED_EVERY = 3
SLVT_SHARE_MAX = 0.35
SCAN_CHAINS = 16
CENTROID_MACRO = "fakeram7_256x32"
MATRIX_MACRO = "fakeregfile_128x64"
KERNEL_MACRO = "fakeram7_64x28"
PIN_SIDES = (
    ("s_axis_*", "west"),
    ("m_axis_*", "east"),
    ("scan_*", "south"),
    ("h*", "north"),
    ("clk", "north"),
    ("rst_n", "north"),
)
PIN_LAYERS = ("M4", "M5")
M7_SPACING = 0.032

# Lanes, macro counts and die limit of each level
LEVELS = {
    "veq":  {"lanes": 2, "macros": {CENTROID_MACRO: 4, MATRIX_MACRO: 4, KERNEL_MACRO: 1}, "die_area_max": None},
    "veq1": {"lanes": 1, "macros": {CENTROID_MACRO: 2, MATRIX_MACRO: 4, KERNEL_MACRO: 1}, "die_area_max": 16500.0},
    "veqf": {"lanes": 2, "macros": {CENTROID_MACRO: 4, MATRIX_MACRO: 4, KERNEL_MACRO: 1}, "die_area_max": 22600.0},
}

# Macro origins are rounded down to the 2.16 um step of eight rows, so a macro centred on a line or set at a
# height may stand up to one step below it.
MACRO_STEP = 2.16
ORIENTATIONS = ("N", "S", "E", "W", "FN", "FS", "FE", "FW")

LEF_FILES = (
    "asap7_tech_1x_201209.lef",
    "asap7sc7p5t_28_L_1x_220121a.lef",
    "asap7sc7p5t_28_SL_1x_220121a.lef",
    "asap7sc7p5t_28_R_1x_220121a.lef",
    f"{CENTROID_MACRO}.lef",
    f"{MATRIX_MACRO}.lef",
    f"{KERNEL_MACRO}.lef",
)


class InputError(Exception):
    pass


# ------------------------------------------------------------------------------
# Readers
# ------------------------------------------------------------------------------

def read_settings(path):
    values = {}
    try:
        text = open(path).read()
    except OSError as error:
        raise InputError(f"settings: {error}")
    for line in text.splitlines():
        match = re.match(r"\s*set\s+(\w+)\s+(\{[^}]*\}|\S+)", line)
        if match:
            values[match.group(1)] = match.group(2).strip("{}")
    return values


def read_lef(paths):
    """Masters (class, size, pin directions) and the fixed vias' layer boxes."""
    masters = {}
    vias = {}
    for path in paths:
        try:
            lines = open(path).read().splitlines()
        except OSError as error:
            raise InputError(f"LEF: {error}")
        master = None
        pin = None
        via = None
        via_layer = None
        for line in lines:
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                master = {"class": "", "size": (0.0, 0.0), "pins": {}}
                masters[words[1]] = master
            elif words[0] == "VIA" and len(words) > 1:
                via = {}
                vias[words[1]] = via
            elif words[0] == "END" and len(words) > 1 and via is not None and words[1] in vias:
                via = None
            elif via is not None and words[0] == "LAYER":
                via_layer = words[1]
            elif via is not None and words[0] == "RECT":
                box = [float(value) for value in words[1:5]]
                via.setdefault(via_layer, []).append(box)
            elif master is not None and words[0] == "CLASS" and pin is None:
                master["class"] = " ".join(words[1:]).rstrip(" ;")
            elif master is not None and words[0] == "SIZE":
                master["size"] = (float(words[1]), float(words[3]))
            elif master is not None and words[0] == "PIN":
                pin = words[1]
            elif master is not None and pin is not None and words[0] == "DIRECTION":
                master["pins"][pin] = words[1]
            elif master is not None and words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
    return masters, vias


def def_sections(path):
    try:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
    except OSError as error:
        raise InputError(f"DEF: {error}")
    sections = {}
    for name in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS", "VIAS", "BLOCKAGES"):
        match = re.search(rf"^{name}\s+\d+\s*;(.*?)^END {name}", text, re.S | re.M)
        sections[name] = match.group(1) if match else ""
    design = re.search(r"^DESIGN\s+(\S+)\s*;", text, re.M)
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    die = re.search(r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    if not design or not units or not die or not sections["COMPONENTS"]:
        raise InputError(f"DEF {path}: no design, units, die area or components")
    sections["design"] = design.group(1)
    scale = float(units.group(1))
    sections["scale"] = scale
    sections["die"] = [int(value) / scale for value in die.groups()]
    sections["rows"] = [
        (row.group(1), int(row.group(2)) / scale, int(row.group(3)) / scale, int(row.group(4)),
         int(row.group(5)), int(row.group(6)) / scale)
        for row in re.finditer(r"^ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)"
                               r"\s+STEP\s+(\d+)", text, re.M)
    ]
    return sections


def records(section):
    for record in section.split(";"):
        record = record.strip()
        if record.startswith("-"):
            yield record[1:].strip()


def unescape(name):
    return name.replace("\\", "")


def read_components(sections):
    scale = sections["scale"]
    components = {}
    for record in records(sections["COMPONENTS"]):
        words = record.split()
        name, master = unescape(words[0]), words[1]
        place = re.search(r"\+\s*(PLACED|FIXED|FIRM|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)", record)
        location = None
        if place:
            location = (int(place.group(2)) / scale, int(place.group(3)) / scale, place.group(4))
        components[name] = (master, location)
    return components


def read_pins(sections):
    scale = sections["scale"]
    pins = {}
    for record in records(sections["PINS"]):
        name = unescape(record.split()[0])
        layers = re.findall(r"\+\s*LAYER\s+(\S+)", record)
        place = re.search(r"\+\s*(PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", record)
        location = (int(place.group(2)) / scale, int(place.group(3)) / scale) if place else None
        direction = re.search(r"\+\s*DIRECTION\s+(\S+)", record)
        pins[name] = (layers, location, direction.group(1) if direction else None)
    return pins


def read_nets(sections):
    nets = {}
    for record in records(sections["NETS"]):
        name = unescape(record.split()[0])
        # The connections stand ahead of the first property, and a routed DEF's wiring follows it
        connections = re.split(r"\s\+\s", " " + record + " ", maxsplit=1)[0]
        terms = [(unescape(inst), unescape(pin)) for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", connections)]
        nets[name] = terms
    return nets


def cell_box(masters, master, location):
    width, height = masters[master]["size"]
    x, y, orientation = location
    if orientation in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (x, y, x + width, y + height)


def overlap(a, b):
    return a[0] < b[2] - 1e-6 and b[0] < a[2] - 1e-6 and a[1] < b[3] - 1e-6 and b[1] < a[3] - 1e-6


# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------

class Report:
    def __init__(self):
        self.failures = 0

    def line(self, ok, name, text):
        if not ok:
            self.failures += 1
        print(f"{'PASS' if ok else 'FAIL'}  {name:<16} {text}")

    def not_applicable(self, name, text):
        print(f"N/A   {name:<16} {text}")


# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------

def core_box(sections):
    rows = sections["rows"]
    if not rows:
        raise InputError("DEF: no rows")
    x0 = min(row[1] for row in rows)
    y0 = min(row[2] for row in rows)
    x1 = max(row[1] + row[3] * row[5] for row in rows)
    height = max(row[2] for row in rows) - y0
    row_height = min(row[2] - y0 for row in rows if row[2] > y0 + 1e-6)
    return (x0, y0, x1, y0 + height + row_height), row_height, rows[0][5]


def physical_only(masters, master):
    kind = masters[master]["class"]
    return kind.startswith("CORE WELLTAP") or kind.startswith("CORE SPACER") or kind.startswith("ENDCAP")


def check_settings(report, settings):
    wanted = {
        "core_utilization": UTILIZATION,
        "core_aspect": ASPECT,
        "reserved_every": RESERVED_EVERY,
        "slvt_share_max": SLVT_SHARE_MAX,
        "scan_chain_count": SCAN_CHAINS,
    }
    wrong = []
    for key, value in wanted.items():
        if key not in settings or abs(float(settings[key]) - value) > 1e-9:
            wrong.append(f"{key}={settings.get(key)}")
    for key, value in (("signal_layer_min", SIGNAL_LAYERS[0]), ("signal_layer_max", SIGNAL_LAYERS[1]),
                       ("reserved_layer", RESERVED_LAYER)):
        if settings.get(key) != value:
            wrong.append(f"{key}={settings.get(key)}")
    report.line(not wrong, "settings", "targets as specified" if not wrong else "off target: " + ", ".join(wrong))


def check_utilization(report, masters, floorplan):
    core, _, _ = core_box(floorplan)
    area = 0.0
    for master, location in read_components(floorplan).values():
        if master not in masters:
            raise InputError(f"no LEF for {master}")
        if physical_only(masters, master):
            continue
        width, height = masters[master]["size"]
        area += width * height
    utilization = area / ((core[2] - core[0]) * (core[3] - core[1]))
    ok = abs(utilization - UTILIZATION) <= UTILIZATION_TOLERANCE
    report.line(ok, "utilization", f"{100 * utilization:.2f} % of the core at the start of placement "
                f"(target {100 * UTILIZATION:.0f} +- {100 * UTILIZATION_TOLERANCE:.0f})")


def check_outline(report, placed, level):
    core, _, _ = core_box(placed)
    width = core[2] - core[0]
    height = core[3] - core[1]
    aspect = width / height
    ok = abs(aspect / ASPECT - 1) <= ASPECT_TOLERANCE and width > height
    die = placed["die"]
    report.line(ok, "outline", f"core {width:.3f} x {height:.3f} um (west-east over south-north {aspect:.3f}), "
                f"die {die[2] - die[0]:.3f} x {die[3] - die[1]:.3f} um")

    limit = LEVELS[level]["die_area_max"]
    if limit is not None:
        area = (die[2] - die[0]) * (die[3] - die[1])
        report.line(area <= limit, "die area", f"{area:.1f} um2 (at most {limit:.0f})")
    return core


def lane_band(core, settings):
    """Top and middle of the one-lane band along the south edge, and the middle of the shared band above it."""
    lane_top = core[1] + float(settings["band_lane"]) * (core[3] - core[1])
    return lane_top, (core[1] + lane_top) / 2, (lane_top + core[3]) / 2


def check_macros(report, masters, components, core, row_height, site_width, halo, level, settings):
    macros = {name: (master, location) for name, (master, location) in components.items()
              if masters[master]["class"].startswith("BLOCK")}
    faults = []
    boxes = {}
    for name, (master, location) in sorted(macros.items()):
        if location is None:
            faults.append(f"{name} unplaced")
            continue
        x, y, orientation = location
        if orientation not in ("N", "FN"):
            faults.append(f"{name} is {orientation}")
        if abs(round((x - core[0]) / site_width) * site_width - (x - core[0])) > 1e-4:
            faults.append(f"{name} off the site grid")
        if abs(round((y - core[1]) / row_height) * row_height - (y - core[1])) > 1e-4:
            faults.append(f"{name} off the row grid")
        boxes[name] = cell_box(masters, master, location)
        box = boxes[name]
        if box[0] < core[0] - 1e-6 or box[1] < core[1] - 1e-6 or box[2] > core[2] + 1e-6 or box[3] > core[3] + 1e-6:
            faults.append(f"{name} outside the core")
    names = sorted(boxes)
    for i, first in enumerate(names):
        for second in names[i + 1:]:
            if overlap(boxes[first], boxes[second]):
                faults.append(f"{first} overlaps {second}")

    counts = defaultdict(int)
    for master, _ in macros.values():
        counts[master] += 1
    if any(counts[master] != count for master, count in LEVELS[level]["macros"].items()):
        faults.append(f"macro count {dict(counts)}")
    report.line(not faults, "macros", f"{len(macros)} placed N or FN on the row and site grid, no overlap"
                if not faults else "; ".join(faults[:6]))

    if LEVELS[level]["lanes"] == 2:
        check_tables_two_lanes(report, macros, boxes, core, row_height, site_width)
        banks = sorted((name for name, (master, _) in macros.items() if master == MATRIX_MACRO),
                       key=lambda name: boxes[name][0])
        faults = bank_pair_faults(macros, banks)
        report.line(not faults, "matrix banks", "two pairs, each FN west facing N east" if not faults
                    else "; ".join(faults))
    else:
        lane_top, _, shared_middle = lane_band(core, settings)
        check_tables_one_lane(report, macros, boxes, core, row_height, site_width, float(settings["table_channel"]))
        check_banks_one_lane(report, macros, boxes, site_width, shared_middle, float(settings["bank_channel"]))
        check_kernel(report, macros, boxes, lane_top, float(settings["coefficient_strip"]))

    # Keep-outs
    intruders = []
    for name, (master, location) in components.items():
        if name in macros or location is None:
            continue
        box = cell_box(masters, master, location)
        for macro, macro_box in boxes.items():
            keepout = (macro_box[0] - halo[0], macro_box[1] - halo[1], macro_box[2] + halo[0], macro_box[3] + halo[1])
            if overlap(box, keepout):
                intruders.append(f"{name} in {macro}")
                break
    report.line(not intruders, "keep-outs", f"no cell within {halo[0]} x {halo[1]} um of a macro"
                if not intruders else f"{len(intruders)} cells, first {intruders[0]}")
    return {name: (macros[name][0], box) for name, box in boxes.items()}


def check_tables_two_lanes(report, macros, boxes, core, row_height, site_width):
    """Lane 0 north, lane 1 south, each pair FN west of N and flush at its edges."""
    tables = sorted(name for name, (master, _) in macros.items() if master == CENTROID_MACRO)
    faults = []
    if len(tables) == 4:
        middle = (core[1] + core[3]) / 2
        for lane, pair in ((0, tables[:2]), (1, tables[2:])):
            west, east = sorted(pair, key=lambda name: boxes[name][0])
            if macros[west][1][2] != "FN" or macros[east][1][2] != "N":
                faults.append(f"lane {lane}: {macros[west][1][2]} west, {macros[east][1][2]} east")
            north = all(boxes[name][1] > middle for name in pair)
            if north != (lane == 0):
                faults.append(f"lane {lane} tables on the wrong edge")
            gap = min(core[3] - boxes[east][3], core[3] - boxes[west][3]) if north else \
                min(boxes[east][1] - core[1], boxes[west][1] - core[1])
            if gap >= row_height or gap < 0:
                faults.append(f"lane {lane} tables {gap:.3f} um from the core edge")
            if core[2] - boxes[east][2] >= site_width:
                faults.append(f"lane {lane} eastern table {core[2] - boxes[east][2]:.3f} um from the east edge")
    report.line(not faults, "centroid tables", "FN west and N east in each lane, lane 0 north, flush at the edges"
                if not faults else "; ".join(faults))


def check_tables_one_lane(report, macros, boxes, core, row_height, site_width, channel):
    """One pair against the south edge at the east end, FN west of N across one channel, the eastern flush."""
    tables = sorted((name for name, (master, _) in macros.items() if master == CENTROID_MACRO and name in boxes),
                    key=lambda name: boxes[name][0])
    faults = []
    width = None
    if len(tables) != 2:
        faults.append(f"{len(tables)} tables placed")
    else:
        west, east = tables
        if macros[west][1][2] != "FN" or macros[east][1][2] != "N":
            faults.append(f"{macros[west][1][2]} west, {macros[east][1][2]} east")
        for name in tables:
            gap = boxes[name][1] - core[1]
            if gap >= row_height or gap < 0:
                faults.append(f"{name} {gap:.3f} um from the south edge")
        if core[2] - boxes[east][2] >= site_width:
            faults.append(f"eastern table {core[2] - boxes[east][2]:.3f} um from the east edge")
        width = boxes[east][0] - boxes[west][2]
        if abs(width - channel) > site_width:
            faults.append(f"channel {width:.3f} um wide, {channel:.2f} um set")
    report.line(not faults, "centroid tables", f"FN west and N east on the south edge, the eastern flush east, "
                f"channel {width:.3f} um" if not faults else "; ".join(faults))


def bank_pair_faults(macros, banks):
    faults = []
    for pair in (banks[0:2], banks[2:4]):
        if len(pair) == 2 and (macros[pair[0]][1][2] != "FN" or macros[pair[1]][1][2] != "N"):
            faults.append(f"pair {pair} is {macros[pair[0]][1][2]}, {macros[pair[1]][1][2]}")
    return faults


def check_banks_one_lane(report, macros, boxes, site_width, shared_middle, channel):
    """Two facing pairs, each across one channel, centred on the shared band."""
    banks = sorted((name for name, (master, _) in macros.items() if master == MATRIX_MACRO and name in boxes),
                   key=lambda name: boxes[name][0])
    faults = bank_pair_faults(macros, banks) if len(banks) == 4 else [f"{len(banks)} banks placed"]
    widths = []
    for pair in (banks[0:2], banks[2:4]):
        if len(pair) == 2:
            width = boxes[pair[1]][0] - boxes[pair[0]][2]
            widths.append(width)
            if abs(width - channel) > site_width:
                faults.append(f"pair {pair} {width:.3f} um apart, {channel:.2f} um set")
    offsets = [(boxes[name][1] + boxes[name][3]) / 2 - shared_middle for name in banks]
    worst = max(offsets, key=abs, default=0.0)
    if abs(worst) > MACRO_STEP:
        faults.append(f"centres up to {worst:+.3f} um off the shared band's middle at {shared_middle:.3f} um")
    report.line(not faults, "matrix banks", "two pairs, each FN west facing N east across "
                + " and ".join(f"{width:.3f}" for width in widths)
                + f" um, centred {worst:+.3f} um off the shared band's middle" if not faults else "; ".join(faults))


def check_kernel(report, macros, boxes, lane_top, strip):
    """N, standing on the coefficient strip along the top of the lane band."""
    kernels = [name for name, (master, _) in macros.items() if master == KERNEL_MACRO and name in boxes]
    faults = [] if len(kernels) == 1 else [f"{len(kernels)} kernel memories placed"]
    height = None
    for name in kernels:
        if macros[name][1][2] != "N":
            faults.append(f"{name} is {macros[name][1][2]}")
        height = boxes[name][1] - lane_top
        if abs(height - strip) > MACRO_STEP:
            faults.append(f"{name} {height:.3f} um above the lane band, off the {strip:.2f} um coefficient strip")
    report.line(not faults, "kernel memory", f"N, {height:.3f} um above the lane band, on the {strip:.2f} um "
                f"coefficient strip" if not faults else "; ".join(faults))


def bus_order(names):
    def key(name):
        match = re.match(r"(.*)\[(\d+)\]$", name)
        return (match.group(1), int(match.group(2))) if match else (name, -1)
    return key


def check_pins(report, pins, die):
    faults = []
    placed = 0
    for name, (layers, location, _) in sorted(pins.items()):
        if name in ("VDD", "VSS"):
            continue
        side = next((side for pattern, side in PIN_SIDES if fnmatch.fnmatchcase(name, pattern)), None)
        if side is None:
            faults.append(f"{name} has no side")
            continue
        if location is None:
            faults.append(f"{name} unplaced")
            continue
        x, y = location
        edges = {"west": abs(x - die[0]), "east": abs(die[2] - x), "south": abs(y - die[1]), "north": abs(die[3] - y)}
        if min(edges, key=edges.get) != side or edges[side] > 0.5:
            faults.append(f"{name} not on the {side} edge")
        if not layers or any(layer not in PIN_LAYERS for layer in layers):
            faults.append(f"{name} on {layers}")
        placed += 1

    # Bit order within each bus, along its edge
    buses = defaultdict(list)
    for name, (layers, location, _) in pins.items():
        match = re.match(r"(.*)\[(\d+)\]$", name)
        if match and location:
            buses[match.group(1)].append((int(match.group(2)), location))
    for bus, bits in buses.items():
        bits.sort()
        along = [location[1] if bus.startswith(("s_axis", "m_axis")) else location[0] for _, location in bits]
        steps = [b - a for a, b in zip(along, along[1:])]
        if steps and not (all(step > 0 for step in steps) or all(step < 0 for step in steps)):
            faults.append(f"{bus} not in bit order")

    clock = pins.get("clk")
    if clock and clock[1] and abs(clock[1][0] - (die[0] + die[2]) / 2) > 0.02 * (die[2] - die[0]):
        faults.append(f"clk at x {clock[1][0]:.2f}, not at the middle of the north edge")
    report.line(not faults, "pins", f"{placed} signal pins on their edges and layers, buses in bit order"
                if not faults else f"{len(faults)} faults: " + "; ".join(faults[:5]))

    supply = [layer for name in ("VDD", "VSS") for layer in pins.get(name, ([], None, None))[0]]
    ok = supply and all(layer == "M9" for layer in supply)
    report.line(ok, "supply pins", f"VDD and VSS pins on M9 ({len(supply)} shapes)" if ok
                else f"supply pin layers {sorted(set(supply))}")


def check_stream_pins(report, pins, die, core, macros, settings):
    """Input data centred on the lane band, TVALID and TUSER at the band boundary, the output stream east
    between the centroid tables' top and the north edge with bit 0 southmost."""
    lane_top, lane_middle, _ = lane_band(core, settings)
    pitch = float(settings["pin_pitch_side"])

    def heights(*patterns):
        return sorted((location[1], name) for name, (_, location, _) in pins.items()
                      if location and any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns))

    data = heights("s_axis_tdata*")
    control = heights("s_axis_tuser*", "s_axis_tvalid")
    faults = []
    if not data or not control:
        faults.append("no input stream pins")
    else:
        data_offset = (data[0][0] + data[-1][0]) / 2 - lane_middle
        control_offset = (control[0][0] + control[-1][0]) / 2 - lane_top
        if abs(data_offset) > pitch:
            faults.append(f"s_axis_tdata centred {data_offset:+.3f} um off the lane band's middle")
        if data[0][0] < core[1] or data[-1][0] > lane_top:
            faults.append(f"s_axis_tdata from {data[0][0]:.3f} to {data[-1][0]:.3f} um, beyond the lane band")
        if abs(control_offset) > pitch:
            faults.append(f"TVALID and TUSER centred {control_offset:+.3f} um off the band boundary")
    report.line(not faults, "input pins", f"s_axis_tdata centred {data_offset:+.3f} um off the lane band's "
                f"middle, TVALID and TUSER {control_offset:+.3f} um off the band boundary at {lane_top:.3f} um"
                if not faults else "; ".join(faults))

    tables = [box for master, box in macros.values() if master == CENTROID_MACRO]
    outputs = heights("m_axis_*")
    faults = []
    if not tables or not outputs:
        faults.append("no centroid tables or no output stream pins")
    else:
        table_top = max(box[3] for box in tables)
        low = [name for height, name in outputs if height < table_top]
        if low:
            faults.append(f"{len(low)} below the tables' top at {table_top:.3f} um, first {low[0]}")
        if outputs[-1][0] > die[3]:
            faults.append(f"{outputs[-1][1]} above the north edge")
        if outputs[0][1] != "m_axis_tdata[0]":
            faults.append(f"{outputs[0][1]} southmost")
        buses = defaultdict(list)
        for height, name in outputs:
            match = re.match(r"(.*)\[(\d+)\]$", name)
            if match:
                buses[match.group(1)].append((int(match.group(2)), height))
        for bus, bits in sorted(buses.items()):
            along = [height for _, height in sorted(bits)]
            if any(second <= first for first, second in zip(along, along[1:])):
                faults.append(f"{bus} not bit 0 southmost")
    report.line(not faults, "output pins", f"{len(outputs)} from {outputs[0][0]:.3f} to {outputs[-1][0]:.3f} um, "
                f"above the tables' top at {table_top:.3f} um, bit 0 southmost" if not faults else "; ".join(faults))


def read_pin_tracks(path):
    """Least distance between neighbouring pins in tracks of their layer, from the specification's Pins section."""
    body = " ".join(check_lef.section(check_lef.read_text(path), "Pins", path).split())
    found = re.search(r"at least (\w+) tracks apart", body)
    words = ("two", "three", "four", "five", "six", "seven", "eight", "nine", "ten")
    if not found or not (found.group(1).isdigit() or found.group(1) in words):
        raise InputError(f"{path}: the pins section gives no least distance in tracks")
    count = found.group(1)
    return int(count) if count.isdigit() else words.index(count) + 2


def read_pitches(path):
    """Track pitch of each routing layer across its direction, from the technology LEF."""
    pitches = {}
    layer = None
    for statement, block in check_lef.lef_statements(check_lef.read_text(path)):
        keyword = statement[0]
        if block and keyword == "LAYER" and len(statement) == 2 and layer is None:
            layer = {"name": statement[1], "direction": None, "pitch": None}
        elif block and keyword == "END" and layer is not None and statement[1:] == [layer["name"]]:
            if layer["pitch"] and layer["direction"]:
                values = layer["pitch"]
                pitches[layer["name"]] = values[-1] if layer["direction"] == "HORIZONTAL" else values[0]
            layer = None
        elif layer is not None and keyword == "DIRECTION":
            layer["direction"] = statement[1]
        elif layer is not None and keyword == "PITCH":
            layer["pitch"] = [float(value) for value in statement[1:]]
    if not pitches:
        raise InputError(f"{path}: no routing layer with a pitch")
    return pitches


def check_pin_spacing(report, pins, die, tracks, pitches):
    rows = defaultdict(list)
    for name, (layers, location, _) in pins.items():
        if name in ("VDD", "VSS") or location is None:
            continue
        x, y = location
        edges = {"west": abs(x - die[0]), "east": abs(die[2] - x), "south": abs(y - die[1]), "north": abs(die[3] - y)}
        edge = min(edges, key=edges.get)
        along = y if edge in ("west", "east") else x
        for layer in layers:
            rows[(edge, layer)].append((along, name))

    pairs = []
    for (edge, layer), row in rows.items():
        if layer not in pitches:
            raise InputError(f"technology LEF: no pitch for pin layer {layer}")
        row.sort()
        needed = tracks * pitches[layer]
        for (first_along, first), (second_along, second) in zip(row, row[1:]):
            pairs.append((second_along - first_along, needed, first, second, edge, layer))
    if not pairs:
        report.line(False, "pin spacing", "no two signal pins on one edge and layer")
        return

    close = [pair for pair in pairs if pair[0] < pair[1] - 1e-6]
    gap, needed, first, second, edge, layer = min(close or pairs)
    least = f"least {gap:.3f} um ({first} and {second}, {edge} edge, {layer}), {needed:.3f} um needed"
    if close:
        report.line(False, "pin spacing", f"{len(close)} of {len(pairs)} neighbouring pairs under {tracks} tracks, "
                    + least)
    else:
        report.line(True, "pin spacing", f"{len(pairs)} neighbouring pairs at {tracks} tracks or more, " + least)


def reserved_tracks(report, sections, settings):
    scale = sections["scale"]
    die = sections["die"]
    boxes = []
    for layer, coords in re.findall(r"LAYER\s+(\S+)(?:\s+\+\s*\S+)*\s+RECT\s+((?:\(\s*-?\d+\s+-?\d+\s*\)\s*){2})",
                                    sections["BLOCKAGES"]):
        if layer != RESERVED_LAYER:
            continue
        values = [int(value) / scale for value in re.findall(r"-?\d+", coords)]
        boxes.append(values)
    pitch = float(settings["reserved_pitch"]) * RESERVED_EVERY
    width = float(settings["reserved_width"])
    boxes.sort()
    faults = []
    if not boxes:
        faults.append("no obstruction")
    else:
        for box in boxes:
            if box[1] > die[1] + 1e-6 or box[3] < die[3] - 1e-6:
                faults.append(f"track at {box[0]:.3f} does not span the die")
                break
            if abs(box[2] - box[0] - width) > 1e-6:
                faults.append(f"track at {box[0]:.3f} is {box[2] - box[0]:.3f} um wide")
                break
        steps = [b[0] - a[0] for a, b in zip(boxes, boxes[1:])]
        if any(abs(step - pitch) > 1e-6 for step in steps):
            faults.append("uneven spacing")
        if boxes[0][0] - die[0] > pitch or die[2] - boxes[-1][2] > pitch:
            faults.append("does not cover the die width")
    report.line(not faults, "M7 reservation", f"{len(boxes)} M7 tracks obstructed at a {pitch:.3f} um pitch over the die"
                if not faults else "; ".join(faults))
    return [((box[0] + box[2]) / 2, width) for box in boxes]


def via_boxes(sections, lef_vias):
    """Layer boxes of every via that the DEF names, in microns around the via's origin."""
    scale = sections["scale"]
    vias = {name: {layer: [[value for value in box] for box in boxes] for layer, boxes in shapes.items()}
            for name, shapes in lef_vias.items()}
    for record in records(sections["VIAS"]):
        name = record.split()[0]
        shapes = {}
        if "+ VIARULE" in record:
            cut = [int(value) for value in re.search(r"CUTSIZE\s+(\d+)\s+(\d+)", record).groups()]
            bottom, _, top = re.search(r"LAYERS\s+(\S+)\s+(\S+)\s+(\S+)", record).groups()
            spacing = [int(value) for value in re.search(r"CUTSPACING\s+(\d+)\s+(\d+)", record).groups()]
            enclosure = [int(value) for value in re.search(r"ENCLOSURE\s+(\d+)\s+(\d+)\s+(\d+)\s+(\d+)", record).groups()]
            rowcol = re.search(r"ROWCOL\s+(\d+)\s+(\d+)", record)
            rows, columns = (int(rowcol.group(1)), int(rowcol.group(2))) if rowcol else (1, 1)
            width = columns * cut[0] + (columns - 1) * spacing[0]
            height = rows * cut[1] + (rows - 1) * spacing[1]
            for layer, (ex, ey) in ((bottom, enclosure[0:2]), (top, enclosure[2:4])):
                half_x = (width / 2 + ex) / scale
                half_y = (height / 2 + ey) / scale
                shapes[layer] = [[-half_x, -half_y, half_x, half_y]]
        else:
            for layer, coords in re.findall(r"RECT\s+(\S+)\s+((?:\(\s*-?\d+\s+-?\d+\s*\)\s*){2})", record):
                values = [int(value) / scale for value in re.findall(r"-?\d+", coords)]
                shapes.setdefault(layer, []).append(values)
        vias[name] = shapes
    return vias


def check_power(report, sections, lef_vias, tracks):
    scale = sections["scale"]
    vias = via_boxes(sections, lef_vias)
    straps = 0
    landings = []
    for record in records(sections["SPECIALNETS"]):
        for segment in re.split(r"\bNEW\b|\+\s*ROUTED|\+\s*FIXED", record):
            words = segment.split()
            if len(words) < 2 or not re.match(r"M\d+$", words[0]):
                continue
            layer = words[0]
            points = re.findall(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)\s*(?:-?\d+)?\s*\)", segment)
            tail = segment.rsplit(")", 1)[-1].split()
            via = tail[0] if tail else None
            if via and via in vias:
                x, y = (int(points[-1][0]) / scale, int(points[-1][1]) / scale)
                for box in vias[via].get(RESERVED_LAYER, []):
                    landings.append((x + box[0], x + box[2]))
            elif via and via not in vias:
                raise InputError(f"DEF: via {via} is not defined")
            elif layer == RESERVED_LAYER and len(points) >= 2:
                # Short fill patches at a via keep its minimum area. They count as landings, anything else
                # as a strap.
                if "DRCFILL" in segment:
                    width = int(words[1]) / scale / 2
                    xs = [int(point[0]) / scale for point in points if point[0] != "*"]
                    landings.append((min(xs) - width, max(xs) + width))
                else:
                    straps += 1
    report.line(straps == 0, "power on M7", "no supply strap on M7" if straps == 0 else f"{straps} supply wires on M7")

    centres = sorted(centre for centre, _ in tracks)
    half = tracks[0][1] / 2 if tracks else 0.0
    hits = 0
    for x0, x1 in landings:
        index = bisect.bisect_left(centres, x0)
        for centre in centres[max(0, index - 2):index + 2]:
            if x0 < centre + half + M7_SPACING - 1e-6 and x1 > centre - half - M7_SPACING + 1e-6:
                hits += 1
                break
    ok = hits == 0 and bool(landings)
    report.line(ok, "M7 landings", f"{len(landings)} supply via landings on M7, all {M7_SPACING} um or more "
                f"from the reserved tracks" if ok else f"{hits} of {len(landings)} supply via landings on or too "
                f"near a reserved track")


def check_signal_layers(report, sections, lef_vias):
    """Signal wires on the signal layers only, and vias only between M1 pins and those layers."""
    vias = via_boxes(sections, lef_vias)
    low, high = (int(layer[1:]) for layer in SIGNAL_LAYERS)
    wires = defaultdict(int)
    stray = []
    for record in records(sections["NETS"]):
        for segment in re.split(r"\bNEW\b|\+\s*ROUTED|\+\s*FIXED|\+\s*COVER", record)[1:]:
            words = segment.split()
            if not words or not re.match(r"M\d+$", words[0]):
                continue
            layer = int(words[0][1:])
            points = re.findall(r"\(\s*(?:-?\d+|\*)\s+(?:-?\d+|\*)(?:\s+-?\d+)?\s*\)", segment)
            tail = segment.rsplit(")", 1)[-1].split()
            if len(points) >= 2:
                wires[layer] += 1
                if not low <= layer <= high:
                    stray.append(f"wire on M{layer} in net {unescape(record.split()[0])}")
            for word in tail:
                if word in vias:
                    metals = [int(name[1:]) for name in vias[word] if re.match(r"M\d+$", name)]
                    if any(metal > high for metal in metals):
                        stray.append(f"via {word} in net {unescape(record.split()[0])}")
                elif word not in ORIENTATIONS and word != "MASK" and not word.isdigit():
                    raise InputError(f"DEF: via {word} is not defined")
    if not wires:
        report.line(False, "signal layers", "no signal wiring in the routed DEF")
        return
    used = ", ".join(f"M{layer} {count}" for layer, count in sorted(wires.items()))
    report.line(not stray, "signal layers", f"wires on {SIGNAL_LAYERS[0]} to {SIGNAL_LAYERS[1]} only ({used})"
                if not stray else f"{len(stray)} shapes off the signal layers, first {stray[0]}")


def check_vt(report, masters, components):
    cells = 0
    slvt = 0
    rvt = []
    for name, (master, _) in components.items():
        if masters[master]["class"].startswith("BLOCK") or physical_only(masters, master):
            continue
        cells += 1
        if master.endswith("_ASAP7_75t_SL"):
            slvt += 1
        elif master.endswith("_ASAP7_75t_R") and not master.startswith("ICG"):
            rvt.append(name)
    share = slvt / cells if cells else 1.0
    report.line(share <= SLVT_SHARE_MAX, "SLVT share", f"{slvt} of {cells} cells ({100 * share:.1f} %, "
                f"at most {100 * SLVT_SHARE_MAX:.0f})")
    report.line(not rvt, "RVT cells", "RVT only in clock gates" if not rvt else f"{len(rvt)} RVT cells, first {rvt[0]}")


def check_scan(report, masters, components, nets, pins, settings):
    driver = {}
    loads = defaultdict(list)
    net_of = {}
    for net, terms in nets.items():
        for inst, pin in terms:
            net_of[(inst, pin)] = net
            if inst == "PIN":
                continue
            master = components.get(inst, (None,))[0]
            if master is None or master not in masters:
                raise InputError(f"net {net}: no component {inst}")
            direction = masters[master]["pins"].get(pin)
            if direction == "OUTPUT":
                driver[net] = (inst, pin)
            else:
                loads[net].append((inst, pin))
        for inst, pin in terms:
            if inst == "PIN" and pins.get(pin, (None, None, None))[2] == "INPUT":
                driver[net] = ("PIN", pin)

    def source(inst, pin):
        """Flop output or port behind a pin, through buffers and inverters."""
        for _ in range(64):
            net = net_of.get((inst, pin))
            if net is None or net not in driver:
                return None
            inst, pin = driver[net]
            if inst == "PIN":
                return ("PIN", pin)
            master = components[inst][0]
            if re.match(r"(BUF|INV|CKINV|HB)", master):
                pin = "A"
                continue
            return (inst, pin)
        return None

    def clock_root(inst):
        pin = "CLK"
        for _ in range(64):
            net = net_of.get((inst, pin))
            if net is None or net not in driver:
                return None
            inst, pin = driver[net]
            if inst == "PIN":
                return pin
            master = components[inst][0]
            if master.startswith("ICG"):
                pin = "CLK"
            elif re.match(r"(BUF|INV|HB|CKINV)", master):
                pin = "A"
            else:
                return None
        return None

    flops = {name for name, (master, _) in components.items() if master.startswith("SDFH")}
    first_stage = settings.get("scan_sync_first", "*sync_stage1*")
    chains = {}
    faults = []
    seen = set()
    for index in range(SCAN_CHAINS):
        port = f"scan_out[{index}]"
        net = next((net for net, terms in nets.items() if ("PIN", port) in terms), None)
        if net is None or net not in driver:
            faults.append(f"{port} undriven")
            continue
        inst, pin = driver[net]
        if inst != "PIN" and re.match(r"(BUF|INV|CKINV|HB)", components[inst][0]):
            inst, pin = source(inst, "A") or (None, None)
        chain = []
        while inst is not None and inst != "PIN":
            if inst not in flops or inst in seen:
                faults.append(f"chain {index} runs into {inst}")
                break
            seen.add(inst)
            chain.append(inst)
            inst, pin = source(inst, "SI") or (None, None)
        if inst != "PIN" or pin != f"scan_in[{index}]":
            faults.append(f"chain {index} starts at {pin}")
        chain.reverse()
        chains[index] = chain
        if chain and fnmatch.fnmatchcase(chain[-1], first_stage):
            faults.append(f"chain {index} ends on {chain[-1]}")

    domains = {}
    for index, chain in chains.items():
        roots = {clock_root(flop) for flop in chain}
        if len(roots) != 1 or None in roots:
            faults.append(f"chain {index} clocks {sorted(str(root) for root in roots)}")
        domains[index] = next(iter(roots)) if roots else None
    missing = flops - seen
    if missing:
        faults.append(f"{len(missing)} scan flops on no chain, first {sorted(missing)[0]}")

    by_domain = defaultdict(list)
    for index, chain in chains.items():
        by_domain[domains[index]].append(len(chain))
    for domain, lengths in by_domain.items():
        if max(lengths) - min(lengths) > 1:
            faults.append(f"{domain} chains from {min(lengths)} to {max(lengths)} flops")

    enable = []
    for name, (master, _) in components.items():
        if master.startswith("SDFH") or master.startswith("ICG"):
            root = source(name, "SE")
            if root != ("PIN", "scan_en"):
                enable.append(name)
    if enable:
        faults.append(f"{len(enable)} scan enables not on scan_en, first {enable[0]}")

    summary = ", ".join(f"{domain} {min(lengths)}-{max(lengths)} x {len(lengths)}"
                        for domain, lengths in sorted(by_domain.items(), key=lambda item: str(item[0])))
    report.line(not faults and len(chains) == SCAN_CHAINS, "scan chains",
                f"{len(chains)} chains of {len(seen)} flops ({summary}), one clock each" if not faults
                else f"{len(faults)} faults: " + "; ".join(faults[:5]))


# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--settings", default="flow/settings.tcl")
    parser.add_argument("--floorplan", default="build/flow/1_floorplan.def")
    parser.add_argument("--placed", default="build/flow/3_place.def")
    parser.add_argument("--lef-dir", default=os.path.join(os.environ.get("FLOW_HOME", ""), "platforms/asap7/lef"))
    parser.add_argument("--specification", default="doc/specification.rst")
    parser.add_argument("--routed", action="store_true", help="the placed DEF is routed: check its signal layers")
    args = parser.parse_args()

    report = Report()
    try:
        settings = read_settings(args.settings)
        level = settings.get("design_top")
        if level not in LEVELS:
            raise InputError(f"settings: design_top {level}, not one of {', '.join(LEVELS)}")
        masters, lef_vias = read_lef([os.path.join(args.lef_dir, name) for name in LEF_FILES])
        floorplan = def_sections(args.floorplan)
        placed = def_sections(args.placed)
        for sections, path in ((floorplan, args.floorplan), (placed, args.placed)):
            if sections["design"] != level:
                raise InputError(f"{path} holds {sections['design']}, the settings are of {level}")
        components = read_components(placed)
        unknown = sorted({master for master, _ in components.values() if master not in masters})
        if unknown:
            raise InputError(f"no LEF for {unknown[:3]}")
        halo = (float(settings["macro_halo_x"]), float(settings["macro_halo_y"]))
        pin_tracks = read_pin_tracks(args.specification)
        pitches = read_pitches(os.path.join(args.lef_dir, LEF_FILES[0]))

        check_settings(report, settings)
        check_utilization(report, masters, floorplan)
        core = check_outline(report, placed, level)
        _, row_height, site_step = core_box(placed)
        macros = check_macros(report, masters, components, core, row_height, site_step / 1.0, halo, level, settings)
        pins = read_pins(placed)
        check_pins(report, pins, placed["die"])
        if LEVELS[level]["lanes"] == 1:
            check_stream_pins(report, pins, placed["die"], core, macros, settings)
        check_pin_spacing(report, pins, placed["die"], pin_tracks, pitches)
        tracks = reserved_tracks(report, placed, settings)
        check_power(report, placed, lef_vias, tracks)
        if args.routed:
            check_signal_layers(report, placed, lef_vias)
        elif level != "veq":
            report.not_applicable("signal layers", "no routes before routing, see the routed DEF")
        check_vt(report, masters, components)
        check_scan(report, masters, components, read_nets(placed), pins, settings)
    except (InputError, check_lef.InputError, KeyError, ValueError, AttributeError, IndexError) as error:
        print(f"FAIL  {'input':<16} cannot read: {error}")
        return 2

    print(f"{report.failures} failed")
    return 1 if report.failures else 0


if __name__ == "__main__":
    sys.exit(main())
