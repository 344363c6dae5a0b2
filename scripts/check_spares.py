#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# check_spares.py : spare cell clusters of the revision 2 base
# ------------------------------------------------------------------------------
"""Hold the spare clusters of the routed revision 2 base to the spare rules of the specification.

The start DEF is the routed database before the spare stage and the final DEF the one after it. The cell set of
a cluster is the settings' spare_cells. Exits 1 on any failed rule and 2 on an input that cannot be read or parsed.
"""

import argparse
import bisect
import os
import re
import statistics
import sys
from collections import Counter, defaultdict

from check_floorplan import LEF_FILES, InputError, read_lef

# ------------------------------------------------------------------------------
# Rules
# ------------------------------------------------------------------------------

CLEAR_LAYER = "M1"
CLEAR_CUT = "V1"
FILL_PATTERN = re.compile(r"FILLER")
BUFFER_PATTERN = re.compile(r"(BUF|INV|HB|CKINV)")
GATE_PREFIX = "ICG"
CLOCK_PORTS = ("clk", "hclk")
AHB_CLOCK = "hclk"
CHAIN_SPREAD_MAX = 2
ROLES = ("flop", "tie", "low", "high")
DETAILS = 6
ORIENTATIONS = ("N", "S", "E", "W", "FN", "FS", "FE", "FW")


# ------------------------------------------------------------------------------
# Settings
# ------------------------------------------------------------------------------

def read_settings(path):
    try:
        text = open(path).read()
    except OSError as error:
        raise InputError(f"settings: {error}")
    values = {}
    for match in re.finditer(r"^\s*set\s+(\w+)\s+(\{[^}]*\}|\S+)", text, re.M):
        values[match.group(1)] = match.group(2).strip("{}").split()
    for key in ("spare_cells", "spare_prefix", "spare_tie_high", "spare_tie_low", "spare_reach_goal"):
        if key not in values:
            raise InputError(f"settings {path}: no {key}")

    words = values["spare_cells"]
    if not words or len(words) % 3:
        raise InputError(f"settings {path}: spare_cells is not a list of cell, count and role")
    cells = []
    for index in range(0, len(words), 3):
        master, count, role = words[index:index + 3]
        if not count.isdigit() or role not in ROLES:
            raise InputError(f"settings {path}: spare_cells entry {master} {count} {role}")
        cells.append((master, int(count), role))
    return {
        "cells": cells,
        "prefix": values["spare_prefix"][0],
        "tie_high": values["spare_tie_high"][0],
        "tie_low": values["spare_tie_low"][0],
        "reach_goal": float(values["spare_reach_goal"][0]),
    }


def read_layer_widths(path):
    widths = {}
    layer = None
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise InputError(f"LEF: {error}")
    for line in lines:
        words = line.split()
        if len(words) >= 2 and words[0] == "LAYER" and line[0] != " ":
            layer = words[1]
        elif layer and words[:1] == ["WIDTH"] and layer not in widths:
            widths[layer] = float(words[1])
        elif words[:1] == ["END"] and words[1:2] == [layer]:
            layer = None
    return widths


# ------------------------------------------------------------------------------
# DEF
# ------------------------------------------------------------------------------

COMPONENT = re.compile(r"-\s+(\S+)\s+(\S+)")
PLACEMENT = re.compile(r"\+\s*(PLACED|FIXED|FIRM|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)")
TERM = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
WIRING = re.compile(r"\+\s*(?:ROUTED|FIXED|COVER|NOSHIELD)\b|\bNEW\b")
NONDEFAULT = re.compile(r"\+\s*NONDEFAULTRULE\s+(\S+)")


def unescape(name):
    return name.replace("\\", "")


def transform(box, orientation):
    """A via rectangle turned by the DEF orientation about the via's origin."""
    x0, y0, x1, y1 = box
    corners = [(x0, y0), (x1, y1)]
    if orientation.startswith("F"):
        corners = [(-x, y) for x, y in corners]
        orientation = orientation[1:]
    turn = {"N": lambda x, y: (x, y), "W": lambda x, y: (-y, x), "S": lambda x, y: (-x, -y),
            "E": lambda x, y: (y, -x)}[orientation]
    (ax, ay), (bx, by) = (turn(x, y) for x, y in corners)
    return (min(ax, bx), min(ay, by), max(ax, bx), max(ay, by))


class Layout:
    """Rows, placed cells, connections and the wires and vias of the cleared layers of one DEF."""

    def __init__(self, path, masters, lef_vias, widths, routing):
        self.path = path
        self.masters = masters
        self.widths = widths
        self.scale = None
        self.rows = []
        self.components = {}
        self.nets = {}
        self.shapes = []
        self.vias = {}
        self.rules = defaultdict(dict)
        self.lef_vias = lef_vias
        self.read(routing)

    # Streaming reader
    def read(self, routing):
        wanted = {"VIAS", "COMPONENTS", "NONDEFAULTRULES"} | ({"NETS"} if routing else set())
        handlers = {"VIAS": self.add_via, "COMPONENTS": self.add_component, "NONDEFAULTRULES": self.add_rule,
                    "NETS": self.add_net}
        section = None
        record = []
        complete = False
        try:
            handle = open(self.path)
        except OSError as error:
            raise InputError(f"DEF: {error}")
        with handle:
            for line in handle:
                if section is None:
                    words = line.split()
                    if not words:
                        continue
                    if words[0] == "UNITS":
                        self.scale = int(words[3])
                        self.define_lef_vias()
                    elif words[0] == "ROW":
                        self.add_row(words)
                    elif words[:2] == ["END", "DESIGN"]:
                        complete = True
                        break
                    elif len(words) >= 2 and words[1].isdigit() or words[0] == "PROPERTYDEFINITIONS":
                        section = words[0]
                        if section == "NETS":
                            self.find_cut_vias()
                    continue
                if line.startswith("END ") and line.split()[1] == section:
                    if record:
                        raise InputError(f"DEF {self.path}: {section} ends inside a record")
                    if section == "COMPONENTS" and not routing:
                        complete = True
                        break
                    section = None
                    continue
                if section not in wanted:
                    continue
                record.append(line)
                if line.rstrip().endswith(";"):
                    handlers[section](" ".join(record).strip())
                    record = []
        if not complete or self.scale is None or not self.rows or not self.components:
            raise InputError(f"DEF {self.path}: truncated, or no units, rows or components")
        if routing and not self.nets:
            raise InputError(f"DEF {self.path}: no nets")

    def add_row(self, words):
        # ROW name site x y orient DO count BY 1 STEP step 0
        try:
            x, y, orientation = int(words[3]), int(words[4]), words[5]
            count, step = int(words[7]), int(words[11])
        except (IndexError, ValueError):
            raise InputError(f"DEF {self.path}: row {' '.join(words)}")
        if words[9] != "1":
            raise InputError(f"DEF {self.path}: row {words[1]} is not one site high")
        self.rows.append((x, y, orientation, count, step))

    def define_lef_vias(self):
        for name, layers in self.lef_vias.items():
            boxes = {layer: [tuple(round(value * self.scale) for value in box) for box in rects]
                     for layer, rects in layers.items()}
            metals = sorted((layer for layer in boxes if re.match(r"M\d+$", layer)), key=lambda name: int(name[1:]))
            if len(metals) == 2:
                self.vias[name] = (metals[0], metals[1], boxes)

    def add_via(self, text):
        words = text.replace("(", " ( ").replace(")", " ) ").replace(";", " ").split()
        name = words[1]
        boxes = defaultdict(list)
        if "VIARULE" in words:
            def values(key, count):
                if key not in words:
                    return None
                index = words.index(key)
                return [int(value) for value in words[index + 1:index + 1 + count]]
            cut_x, cut_y = values("CUTSIZE", 2)
            bottom, cut, top = words[words.index("LAYERS") + 1:words.index("LAYERS") + 4]
            space_x, space_y = values("CUTSPACING", 2)
            enclosure = values("ENCLOSURE", 4)
            rows, columns = values("ROWCOL", 2) or (1, 1)
            origin = values("ORIGIN", 2) or (0, 0)
            offset = values("OFFSET", 4) or (0, 0, 0, 0)
            half_x = (columns * cut_x + (columns - 1) * space_x) / 2
            half_y = (rows * cut_y + (rows - 1) * space_y) / 2
            ox, oy = origin
            boxes[cut].append((ox - half_x, oy - half_y, ox + half_x, oy + half_y))
            for layer, (ex, ey), (dx, dy) in ((bottom, enclosure[0:2], offset[0:2]), (top, enclosure[2:4], offset[2:4])):
                boxes[layer].append((ox + dx - half_x - ex, oy + dy - half_y - ey,
                                     ox + dx + half_x + ex, oy + dy + half_y + ey))
        else:
            for match in re.finditer(r"\+\s*RECT\s+(\S+)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)",
                                     text):
                x0, y0, x1, y1 = (int(value) for value in match.groups()[1:])
                boxes[match.group(1)].append((min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)))
            if "POLYGON" in words:
                raise InputError(f"DEF {self.path}: via {name} is drawn with polygons")
        metals = sorted((layer for layer in boxes if re.match(r"M\d+$", layer)), key=lambda layer: int(layer[1:]))
        if len(metals) != 2:
            raise InputError(f"DEF {self.path}: via {name} has metal layers {metals}")
        self.vias[name] = (metals[0], metals[1], dict(boxes))

    def add_rule(self, text):
        words = text.split()
        name = words[1]
        for match in re.finditer(r"\+\s*LAYER\s+(\S+)\s+WIDTH\s+(\d+)", text):
            self.rules[name][match.group(1)] = int(match.group(2))

    def add_component(self, text):
        match = COMPONENT.match(text)
        if not match:
            raise InputError(f"DEF {self.path}: component {text[:80]}")
        name, master = unescape(match.group(1)), match.group(2)
        if master not in self.masters:
            raise InputError(f"DEF {self.path}: no LEF for {master} of {name}")
        place = PLACEMENT.search(text, match.end())
        location = None
        if place:
            if place.group(4) not in ORIENTATIONS:
                raise InputError(f"DEF {self.path}: {name} has orientation {place.group(4)}")
            location = (int(place.group(2)), int(place.group(3)), place.group(4))
        self.components[name] = (master, location)

    def add_net(self, text):
        parts = re.split(r"\s\+\s", text, maxsplit=1)
        head = parts[0]
        rest = " + " + parts[1] if len(parts) > 1 else ""
        words = head.split()
        if words[0] != "-" or len(words) < 2:
            raise InputError(f"DEF {self.path}: net {text[:80]}")
        name = unescape(words[1])
        terms = [(unescape(inst), unescape(pin)) for inst, pin in TERM.findall(head)]
        if len(terms) != head.count("("):
            raise InputError(f"DEF {self.path}: connections of net {name} not understood")
        self.nets[name] = terms
        if name in ("VDD", "VSS") or re.search(r"\+\s*USE\s+(POWER|GROUND)\b", rest):
            return

        rule = NONDEFAULT.search(rest)
        widths = self.rules.get(rule.group(1), {}) if rule else {}
        for statement in WIRING.split(rest)[1:]:
            statement = statement.split("+", 1)[0]
            if not statement.lstrip().startswith(CLEAR_LAYER + " ") and not self.cut_vias.search(statement):
                continue
            self.add_statement(name, statement, widths)

    def find_cut_vias(self):
        names = [re.escape(name) for name, (_, _, boxes) in self.vias.items() if CLEAR_CUT in boxes]
        if not names:
            raise InputError(f"DEF {self.path}: no via with a {CLEAR_CUT} cut")
        self.cut_vias = re.compile(r"(?<!\S)(" + "|".join(names) + r")(?!\S)")

    def add_statement(self, net, statement, rule_widths):
        tokens = statement.replace("(", " ( ").replace(")", " ) ").replace(";", " ").split()
        layer = tokens[0]
        width = rule_widths.get(layer)
        index = 1
        while index < len(tokens) and tokens[index] in ("TAPER", "TAPERRULE", "STYLE"):
            if tokens[index] == "TAPER":
                width = None
                index += 1
            else:
                index += 2
        last = None
        joined = False

        def point(index, last):
            end = tokens.index(")", index)
            values = tokens[index + 1:end]
            if len(values) not in (2, 3) or (last is None and "*" in values[:2]):
                raise InputError(f"DEF {self.path}: point {values} in net {net}")
            x = last[0] if values[0] == "*" else int(values[0])
            y = last[1] if values[1] == "*" else int(values[1])
            extension = int(values[2]) if len(values) == 3 else None
            return (x, y, extension), end + 1

        while index < len(tokens):
            token = tokens[index]
            if token == "(":
                here, index = point(index, last)
                if joined and layer == CLEAR_LAYER:
                    self.add_wire(net, layer, last, here, width)
                last = here
                joined = True
            elif token == "MASK":
                index += 2
            elif token == "VIRTUAL":
                last, index = point(index + 1, last)
                joined = True
            elif token == "RECT" and last is not None:
                end = tokens.index(")", index)
                dx0, dy0, dx1, dy1 = (int(value) for value in tokens[index + 2:end])
                if layer == CLEAR_LAYER:
                    self.shapes.append((net, layer, last[0] + dx0, last[1] + dy0, last[0] + dx1, last[1] + dy1))
                index = end + 1
            elif token in self.vias and last is not None:
                bottom, top, boxes = self.vias[token]
                orientation = "N"
                if index + 1 < len(tokens) and tokens[index + 1] in ORIENTATIONS:
                    orientation = tokens[index + 1]
                    index += 1
                for cleared in (CLEAR_LAYER, CLEAR_CUT):
                    for box in boxes.get(cleared, ()):
                        x0, y0, x1, y1 = transform(box, orientation)
                        self.shapes.append((net, cleared, last[0] + x0, last[1] + y0, last[0] + x1, last[1] + y1))
                layer = top if layer == bottom else bottom
                width = rule_widths.get(layer)
                index += 1
            else:
                raise InputError(f"DEF {self.path}: '{token}' in the wiring of net {net}")

    def add_wire(self, net, layer, start, end, width):
        if width is None:
            width = round(self.widths[layer] * self.scale)
        half = width / 2
        (x0, y0, e0), (x1, y1, e1) = sorted((start, end), key=lambda p: (p[0], p[1]))
        e0 = half if e0 is None else e0
        e1 = half if e1 is None else e1
        if y0 == y1:
            box = (x0 - e0, y0 - half, x1 + e1, y0 + half)
        elif x0 == x1:
            box = (x0 - half, min(y0, y1) - e0, x0 + half, max(y0, y1) + e1)
        else:
            raise InputError(f"DEF {self.path}: diagonal wire in net {net}")
        self.shapes.append((net, layer) + box)

    # Geometry
    def footprint(self, name):
        master, location = self.components[name]
        width, height = self.masters[master]["size"]
        width, height = round(width * self.scale), round(height * self.scale)
        x, y, orientation = location
        if orientation in ("E", "W", "FE", "FW"):
            width, height = height, width
        return (x, y, x + width, y + height)


def count(items, noun):
    return f"{len(items)} {noun}{'' if len(items) == 1 else 's'}"


def overlap(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


class CellIndex:
    """Placed cells filed by the bottom edge of their box, the tall ones apart."""

    def __init__(self, layout, row_height):
        self.layout = layout
        self.by_bottom = defaultdict(list)
        self.tall = []
        for name, (master, location) in layout.components.items():
            if location is None:
                continue
            box = layout.footprint(name)
            if box[3] - box[1] > row_height:
                self.tall.append((name, box))
            else:
                self.by_bottom[box[1]].append((name, box))
        self.bottoms = sorted(self.by_bottom)
        self.row_height = row_height

    def over(self, box):
        first = bisect.bisect_right(self.bottoms, box[1] - self.row_height)
        last = bisect.bisect_left(self.bottoms, box[3])
        for bottom in self.bottoms[first:last]:
            for name, other in self.by_bottom[bottom]:
                if overlap(box, other):
                    yield name, other
        for name, other in self.tall:
            if overlap(box, other):
                yield name, other


# ------------------------------------------------------------------------------
# Netlist
# ------------------------------------------------------------------------------

class Netlist:
    def __init__(self, layout):
        self.layout = layout
        self.components = layout.components
        self.nets = layout.nets
        self.net_of = {}
        self.driver = {}
        self.ports = defaultdict(list)
        self.port_net = {}
        for net, terms in self.nets.items():
            for inst, pin in terms:
                if inst == "PIN":
                    self.ports[net].append(pin)
                    self.port_net[pin] = net
                    continue
                if inst not in self.components:
                    raise InputError(f"DEF {layout.path}: net {net} names no component {inst}")
                self.net_of[(inst, pin)] = net
                if self.direction(inst, pin) == "OUTPUT":
                    self.driver.setdefault(net, (inst, pin))

    def master(self, inst):
        return self.components[inst][0]

    def direction(self, inst, pin):
        return self.layout.masters[self.master(inst)]["pins"].get(pin)

    def pins(self, inst, direction):
        return [pin for pin, kind in self.layout.masters[self.master(inst)]["pins"].items() if kind == direction]

    def clock_root(self, inst, gated):
        """Port behind a CLK pin through buffers and inverters, and clock gates if gated is set."""
        net = self.net_of.get((inst, "CLK"))
        for _ in range(64):
            if net is None:
                return None, "no clock net"
            if self.ports[net]:
                return self.ports[net][0], None
            if net not in self.driver:
                return None, f"{net} undriven"
            cell, _ = self.driver[net]
            master = self.master(cell)
            if master.startswith(GATE_PREFIX):
                if not gated:
                    return None, f"gated by {cell}"
                net = self.net_of.get((cell, "CLK"))
            elif BUFFER_PATTERN.match(master):
                net = self.net_of.get((cell, "A"))
            else:
                return None, f"driven by {cell} ({master})"
        return None, "clock path deeper than 64 cells"

    def scan_successor(self, net):
        """SI pins and scan outputs first reached from a net through buffers and inverters."""
        frontier = [net]
        seen = set()
        while frontier:
            inputs, outputs, following = [], [], []
            for current in frontier:
                if current is None or current in seen:
                    continue
                seen.add(current)
                for inst, pin in self.nets[current]:
                    if inst == "PIN":
                        if pin.startswith("scan_out["):
                            outputs.append(pin)
                    elif pin == "SI":
                        inputs.append(inst)
                    elif pin == "A" and BUFFER_PATTERN.match(self.master(inst)):
                        following.append(self.net_of.get((inst, "Y")))
            if inputs or outputs:
                return inputs, outputs
            frontier = following
        return [], []


# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------

class Report:
    def __init__(self):
        self.failures = 0

    def line(self, ok, name, text, details=()):
        if not ok:
            self.failures += 1
        print(f"{'PASS' if ok else 'FAIL'}  {name:<16} {text}")
        for detail in list(details)[:DETAILS]:
            print(f"      {'':<16} {detail}")
        if len(details) > DETAILS:
            print(f"      {'':<16} and {len(details) - DETAILS} more")

    @staticmethod
    def info(name, text):
        print(f"INFO  {name:<16} {text}")


# ------------------------------------------------------------------------------
# Spare cells and clusters
# ------------------------------------------------------------------------------

def find_spares(layout, settings):
    prefix = settings["prefix"]
    pattern = re.compile(rf"({re.escape(prefix)}_\d+)_([a-z0-9]+)_(\d+)$")
    spares = {}
    strays = []
    for name, (master, _) in layout.components.items():
        if not name.startswith(prefix + "_"):
            continue
        match = pattern.match(name)
        if match:
            spares[name] = (match.group(1), match.group(2), int(match.group(3)))
        else:
            strays.append(name)
    if not spares:
        raise InputError(f"DEF {layout.path}: no cell named {prefix}_NN_<cell>_<k>")
    return spares, strays


def centre(layout, name):
    box = layout.footprint(name)
    return ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)


def cluster_centres(layout, spares):
    members = defaultdict(list)
    for name, (cluster, _, _) in spares.items():
        members[cluster].append(centre(layout, name))
    return {cluster: (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))
            for cluster, points in members.items()}


def registers(netlist, spares):
    """Design registers: cells with a clock pin that are neither clock gates, macros nor spares."""
    found = []
    for name, (master, location) in netlist.components.items():
        if name in spares or location is None or master.startswith(GATE_PREFIX):
            continue
        lef = netlist.layout.masters[master]
        if "CLK" in lef["pins"] and not lef["class"].startswith("BLOCK"):
            found.append(name)
    return found


# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------

def check_sites(report, start, final, spares):
    rows = defaultdict(list)
    for row in final.rows:
        rows[row[1]].append(row)
    ys = sorted(rows)
    row_height = min(b - a for a, b in zip(ys, ys[1:])) if len(ys) > 1 else None
    if not row_height:
        raise InputError("DEF: fewer than two row heights")
    start_cells = CellIndex(start, row_height)
    final_cells = CellIndex(final, row_height)

    faults = []
    under = Counter()
    for name in sorted(spares):
        master, location = final.components[name]
        if location is None:
            faults.append(f"{name} is not placed")
            continue
        box = final.footprint(name)
        x, y, orientation = location
        on_site = [row for row in rows.get(y, []) if (x - row[0]) % row[4] == 0 and row[0] <= x
                   and box[2] <= row[0] + row[3] * row[4]]
        if not on_site:
            faults.append(f"{name} at {x / final.scale:.3f} {y / final.scale:.3f} is on no site of a row")
        elif on_site[0][2] != orientation:
            faults.append(f"{name} is {orientation} in a row of {on_site[0][2]}")

        for other, _ in start_cells.over(box):
            other_master = start.components[other][0]
            under[other_master] += 1
            if not FILL_PATTERN.match(other_master):
                faults.append(f"{name} lies on {other} ({other_master}) of the start DEF")
        for other, _ in final_cells.over(box):
            if other != name:
                faults.append(f"{name} overlaps {other} ({final.components[other][0]})")

    fill = sum(count for master, count in under.items() if FILL_PATTERN.match(master))
    report.line(not faults, "sites", f"{len(spares)} spare cells on row sites in the row's orientation, over "
                f"{fill} fill cells of the start DEF and clear of every other cell" if not faults
                else count(faults, "fault"), faults)
    return row_height


def check_clearance(report, final, netlist, spares):
    grid = 2 * final.scale
    bins = defaultdict(list)
    for name in spares:
        if final.components[name][1] is None:
            continue
        box = final.footprint(name)
        for column in range(box[0] // grid, (box[2] - 1) // grid + 1):
            for row in range(box[1] // grid, (box[3] - 1) // grid + 1):
                bins[(column, row)].append((name, box))

    connected = defaultdict(set)
    for (inst, _), net in netlist.net_of.items():
        if inst in spares:
            connected[inst].add(net)

    faults = []
    crossing = 0
    for net, layer, x0, y0, x1, y1 in final.shapes:
        shape = (x0, y0, x1, y1)
        hits = set()
        for column in range(int(x0 // grid), int((x1 - 1e-9) // grid) + 1):
            for row in range(int(y0 // grid), int((y1 - 1e-9) // grid) + 1):
                for name, box in bins.get((column, row), ()):
                    if name not in hits and overlap(shape, box):
                        hits.add(name)
        for name in sorted(hits):
            crossing += 1
            if net not in connected[name]:
                faults.append(f"{layer} of {net} at {x0 / final.scale:.3f} {y0 / final.scale:.3f} "
                              f"crosses {name}")
    layers = Counter(layer for _, layer, *_ in final.shapes)
    report.line(not faults, "clearance", f"no {CLEAR_LAYER} wire or {CLEAR_CUT} via of a foreign net in a spare "
                f"footprint ({crossing} shapes of the cells' own nets, {layers[CLEAR_LAYER]} {CLEAR_LAYER} and "
                f"{layers[CLEAR_CUT]} {CLEAR_CUT} shapes read)" if not faults else count(faults, "crossing"),
                faults)


def check_cell_set(report, final, spares, strays, settings):
    wanted = {master: count for master, count, _ in settings["cells"]}
    clusters = defaultdict(Counter)
    faults = [f"{name} does not follow the spare naming" for name in strays]
    for name, (cluster, cell, copy) in spares.items():
        master = final.components[name][0]
        clusters[cluster][master] += 1
        if cell != master.split("_")[0].lower():
            faults.append(f"{name} is a {master}")
        elif copy >= wanted.get(master, 0):
            faults.append(f"{name} is copy {copy} of {wanted.get(master, 0)}")
    for cluster, counts in sorted(clusters.items()):
        if counts != Counter(wanted):
            extra = counts - Counter(wanted)
            missing = Counter(wanted) - counts
            faults.append(f"{cluster} has {dict(extra) or 'nothing'} extra and {dict(missing) or 'nothing'} missing")
    size = sum(wanted.values())
    report.line(not faults, "cell set", f"{len(clusters)} clusters of {size} cells each as the settings' spare_cells "
                f"({len(spares)} cells)" if not faults else count(faults, "fault"), faults)
    return sorted(clusters)


def ahb_region(netlist, spares):
    box = None
    for name in registers(netlist, spares):
        root, _ = netlist.clock_root(name, gated=True)
        if root != AHB_CLOCK:
            continue
        cell = netlist.layout.footprint(name)
        box = cell if box is None else (min(box[0], cell[0]), min(box[1], cell[1]),
                                       max(box[2], cell[2]), max(box[3], cell[3]))
    if box is None:
        raise InputError(f"DEF {netlist.layout.path}: no register on {AHB_CLOCK}")
    return box


def check_connections(report, final, netlist, spares, settings, centres):
    roles = {master: role for master, _, role in settings["cells"]}
    region = ahb_region(netlist, spares)
    scale = final.scale
    Report.info("AHB region", "registers on {} within {:.2f} {:.2f} to {:.2f} {:.2f} um".format(
        AHB_CLOCK, *(value / scale for value in region)))

    # Tie nets of each cluster, by their driver
    ties = defaultdict(dict)
    for name, (cluster, _, _) in spares.items():
        master = netlist.master(name)
        if roles.get(master) != "tie":
            continue
        level = "high" if master == settings["tie_high"] else "low"
        for pin in netlist.pins(name, "OUTPUT"):
            net = netlist.net_of.get((name, pin))
            if net is not None:
                ties[cluster][level] = net

    faults = []
    counts = Counter()
    for name, (cluster, _, _) in sorted(spares.items()):
        master = netlist.master(name)
        role = roles.get(master)
        own = ties[cluster]
        if role == "tie":
            continue
        if role in ("low", "high"):
            for pin in netlist.pins(name, "INPUT"):
                net = netlist.net_of.get((name, pin))
                if net is None or net not in own.values():
                    faults.append(f"{name} {pin} on {net or 'no net'}, not a tie net of {cluster}")
                elif net != own.get(role):
                    faults.append(f"{name} {pin} tied {'high' if role == 'low' else 'low'}, the settings say {role}")
                else:
                    counts["tied inputs"] += 1
            for pin in netlist.pins(name, "OUTPUT"):
                if (name, pin) in netlist.net_of:
                    faults.append(f"{name} {pin} drives {netlist.net_of[(name, pin)]}")
            continue

        # Spare register
        counts["registers"] += 1
        data = netlist.net_of.get((name, "D"))
        if data is None or data != own.get("low"):
            faults.append(f"{name} D on {data or 'no net'}, not the TIELO net of {cluster}")
        enable = netlist.net_of.get((name, "SE"))
        design = [inst for inst, pin in netlist.nets.get(enable, ()) if pin == "SE" and inst not in spares]
        if not design:
            faults.append(f"{name} SE on {enable or 'no net'}, which reaches no design register's SE")
        x, y = centres[cluster]
        inside = region[0] <= x <= region[2] and region[1] <= y <= region[3]
        wanted = AHB_CLOCK if inside else "clk"
        root, reason = netlist.clock_root(name, gated=False)
        if root != wanted:
            faults.append(f"{name} CLK on {netlist.net_of.get((name, 'CLK'))}: "
                          f"{reason or 'from ' + root}, {cluster} wants the ungated {wanted}")
        else:
            counts[root] += 1

    report.line(not faults, "connections", f"{counts['tied inputs']} gate inputs on their own cluster's tie nets, "
                f"no gate output connected, {counts['registers']} registers with D low, SE on a design scan "
                f"enable and CLK on the ungated tree ({counts['clk']} clk, {counts[AHB_CLOCK]} {AHB_CLOCK})"
                if not faults else count(faults, "fault"), faults)


def check_chains(report, netlist, spares):
    indices = sorted(int(match.group(1)) for match in
                     (re.match(r"scan_in\[(\d+)\]$", port) for port in netlist.port_net) if match)
    if not indices:
        raise InputError("DEF: no scan_in port")
    flops = {name for name in spares if "SI" in netlist.layout.masters[netlist.master(name)]["pins"]}
    faults = []
    on_chain = {}
    clocks = {}
    lengths = {}
    for index in indices:
        net = netlist.port_net[f"scan_in[{index}]"]
        chain = []
        while True:
            inputs, outputs = netlist.scan_successor(net)
            if len(inputs) + len(outputs) != 1:
                faults.append(f"chain {index} forks or stops after {chain[-1] if chain else 'scan_in'}: "
                              f"{inputs[:3] + outputs[:3]}")
                break
            if outputs:
                if outputs[0] != f"scan_out[{index}]":
                    faults.append(f"chain {index} ends at {outputs[0]}")
                break
            flop = inputs[0]
            if flop in on_chain:
                faults.append(f"chain {index} runs into {flop} of chain {on_chain[flop]}")
                break
            on_chain[flop] = index
            chain.append(flop)
            outputs = [netlist.net_of[(flop, pin)] for pin in netlist.pins(flop, "OUTPUT")
                       if (flop, pin) in netlist.net_of]
            if len(outputs) != 1:
                faults.append(f"chain {index} stops at {flop} with {len(outputs)} output nets")
                break
            net = outputs[0]

        roots = Counter(netlist.clock_root(flop, gated=True)[0] for flop in chain if flop not in spares)
        clock = roots.most_common(1)[0][0] if roots else None
        if len(roots) != 1 or clock is None:
            faults.append(f"chain {index} clocks {dict(roots)}")
        for flop in chain:
            if flop in flops:
                root, reason = netlist.clock_root(flop, gated=True)
                if root != clock:
                    faults.append(f"{flop} on {root or reason} in chain {index} of {clock}")
        clocks[index] = clock
        lengths[index] = len(chain)
        Report.info("scan chain", f"{index:2d}  {str(clock):<5} {len(chain):5d} flops, "
                    f"{sum(flop in flops for flop in chain)} spare")

    missing = sorted(flops - set(on_chain))
    faults += [f"{flop} is on no chain" for flop in missing]
    spread = []
    for clock in sorted(set(clocks.values()), key=str):
        sizes = [lengths[index] for index in indices if clocks[index] == clock]
        spread.append(f"{clock} {len(sizes)} x {min(sizes)}-{max(sizes)}")
        if max(sizes) - min(sizes) > CHAIN_SPREAD_MAX:
            faults.append(f"{clock} chains from {min(sizes)} to {max(sizes)} flops, "
                          f"more than {CHAIN_SPREAD_MAX} apart")
    report.line(not faults, "scan chains", f"{len(flops)} spare registers on chains of their own clock, "
                f"{len(indices)} chains ({', '.join(spread)})" if not faults else count(faults, "fault"), faults)


def report_reach(netlist, spares, centres, goal):
    layout = netlist.layout
    distances = []
    for name in registers(netlist, spares):
        x, y = centre(layout, name)
        distances.append(min(abs(x - cx) + abs(y - cy) for cx, cy in centres.values()) / layout.scale)
    if not distances:
        raise InputError(f"DEF {layout.path}: no design register")
    distances.sort()
    p99 = distances[int(0.99 * (len(distances) - 1))]
    beyond = sum(distance > goal for distance in distances)
    Report.info("reach", f"register to nearest cluster centroid over {len(distances)} registers: median "
                f"{statistics.median(distances):.1f} um, 99th percentile {p99:.1f} um, largest "
                f"{distances[-1]:.1f} um, {beyond} beyond the specification's about {goal:.0f} um")


# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--settings", default="flow/settings_r2s.tcl")
    parser.add_argument("--start", default="build/r2/eco/final.def")
    parser.add_argument("--final", default="build/r2s/spares/final.def")
    parser.add_argument("--lef-dir", default=os.path.join(os.environ.get("FLOW_HOME", ""), "platforms/asap7/lef"))
    args = parser.parse_args()

    report = Report()
    try:
        settings = read_settings(args.settings)
        masters, lef_vias = read_lef([os.path.join(args.lef_dir, name) for name in LEF_FILES])
        widths = read_layer_widths(os.path.join(args.lef_dir, LEF_FILES[0]))
        if CLEAR_LAYER not in widths:
            raise InputError(f"LEF: no width of {CLEAR_LAYER}")
        for master, _, _ in settings["cells"]:
            if master not in masters:
                raise InputError(f"settings: no LEF for {master}")
        start = Layout(args.start, masters, lef_vias, widths, routing=False)
        final = Layout(args.final, masters, lef_vias, widths, routing=True)
        netlist = Netlist(final)
        spares, strays = find_spares(final, settings)
        leftovers = sorted(name for name in spares if name in start.components)
        if leftovers:
            raise InputError(f"DEF {args.start} already holds spare cells, first {leftovers[0]}")

        check_sites(report, start, final, spares)
        check_clearance(report, final, netlist, spares)
        check_cell_set(report, final, spares, strays, settings)
        centres = cluster_centres(final, spares)
        check_connections(report, final, netlist, spares, settings, centres)
        check_chains(report, netlist, spares)
        report_reach(netlist, spares, centres, settings["reach_goal"])
    except (InputError, KeyError, ValueError, IndexError) as error:
        print(f"FAIL  {'input':<16} cannot read: {error}")
        return 2

    print(f"{report.failures} failed")
    return 1 if report.failures else 0


if __name__ == "__main__":
    sys.exit(main())
