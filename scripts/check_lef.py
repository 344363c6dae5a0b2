#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# check_lef.py : the macro abstract against pins, reservation and layout
# ------------------------------------------------------------------------------
"""Hold the built LEF abstract of veq, veq1 or veqf to the documents and to its own layout.

The macro must be exactly the die and carry the DEF's design name. Each port of the interface's port table
must be a pin on the edge that table gives, on that edge's layer in the specification's pin table, and open
to a router from outside. For a design other than veq and veqf, the rows of the port table titled with its
name take the place of the main table's rows for those ports. The supply pins must lie on the layer that the
specification's power grid names. Every reserved M7 track must be open from the bottom of the block to the
top, with the spacing a router keeps to each obstruction. In the GDS, no metal of the block may lie on a
reserved track, all metal must lie under a pin or an obstruction of its layer, and each pin must stand on
metal.

Exits 1 when a rule fails and 2 when an input cannot be read.
"""

import argparse
import bisect
import re
import sys


# Designs with the ports of the main table alone. The fast grade has the ports of veq.
MAIN_TABLE_DESIGNS = ("veq", "veqf")


class InputError(Exception):
    pass


def read_text(path):
    try:
        return open(path).read()
    except OSError as error:
        raise InputError(str(error))


def to_units(value):
    """Microns to integer nanometres, the grid every comparison is made on."""
    return round(float(value) * 1000)


# ------------------------------------------------------------------------------
# Documents
# ------------------------------------------------------------------------------

def section(text, title, source):
    """Body of an RST section, up to the next title of any level."""
    lines = text.splitlines()
    for index, line in enumerate(lines[:-1]):
        if line.strip() == title and re.fullmatch(r"([=\-~^])\1+", lines[index + 1].strip()):
            body = []
            for follow in range(index + 2, len(lines)):
                if follow + 1 < len(lines) and lines[follow].strip() \
                        and re.fullmatch(r"([=\-~^])\1+", lines[follow + 1].strip()) \
                        and len(lines[follow + 1].strip()) >= len(lines[follow].strip()):
                    break
                body.append(lines[follow])
            return "\n".join(body)
    raise InputError(f"{source}: no section '{title}'")


def list_table(body, source):
    """Rows of the first list-table in a section, header row included, as lists of cell texts."""
    rows = []
    for line in body.splitlines():
        row_start = re.match(r"\s*\* -(?: (.*))?$", line)
        cell_start = re.match(r"\s+-(?: (.*))?$", line)
        if row_start:
            rows.append([(row_start.group(1) or "").strip()])
        elif cell_start and rows:
            rows[-1].append((cell_start.group(1) or "").strip())
        elif rows and line and not line[0].isspace():
            break
        elif rows and line.strip() and not line.strip().startswith(".."):
            rows[-1][-1] += " " + line.strip()
    if len(rows) < 2:
        raise InputError(f"{source}: no list-table")
    return rows


def port_rows(rows, path):
    """{port: (direction, width, edge)} of a port table."""
    header = [cell.lower() for cell in rows[0]]
    try:
        columns = [header.index(name) for name in ("port", "dir", "width", "edge")]
    except ValueError:
        raise InputError(f"{path}: the port table has no port, dir, width or edge column")
    ports = {}
    for row in rows[1:]:
        name, direction, width, edge = (row[column] for column in columns)
        if direction not in ("in", "out") or not width.isdigit():
            raise InputError(f"{path}: unreadable port row {row}")
        ports[name.strip("`")] = (direction, int(width), edge)
    return ports


def read_ports(path, design):
    """{bit name: (direction, edge)} from the interface's port table, with the rows of the design's own table
    in place of the main table's for a design that has a table of its own."""
    body = section(read_text(path), "Ports", path)
    ports = port_rows(list_table(body, path), path)
    if design not in MAIN_TABLE_DESIGNS:
        title = re.search(rf"^\.\. list-table::.*``{re.escape(design)}``.*$", body, re.M)
        if not title:
            raise InputError(f"{path}: the Ports section has no table titled with ``{design}``")
        own = port_rows(list_table(body[title.start():], path), path)
        unknown = sorted(set(own) - set(ports))
        if unknown:
            raise InputError(f"{path}: the table of {design} names ports the main table lacks: {unknown}")
        ports.update(own)
    bits = {}
    for name, (direction, width, edge) in ports.items():
        for bit in [name] if width == 1 else [f"{name}[{index}]" for index in range(width)]:
            bits[bit] = (direction, edge)
    return bits


def read_edge_layers(path):
    """{edge: layer} from the specification's pin table."""
    rows = list_table(section(read_text(path), "Pins", path), path)
    layers = {}
    for row in rows[1:]:
        if len(row) < 2 or not re.fullmatch(r"M\d+", row[1]):
            raise InputError(f"{path}: unreadable pin table row {row}")
        layers[row[0]] = row[1]
    return layers


def read_reservation(path):
    """Layer, offset, track pitch, period in tracks, phase and width of the reserved tracks."""
    body = " ".join(section(read_text(path), "Layers and the M7 reservation", path).split())
    track = re.search(r"The (M\d+) tracks lie at x = ([\d.]+) \+ ([\d.]+)·i um", body)
    every = re.search(r"those with i mod (\d+) = (\d+) are reserved", body)
    width = re.search(r"(\d+) nm wide", body)
    if not (track and every and width):
        raise InputError(f"{path}: the M7 reservation section gives no track rule")
    return {
        "layer": track.group(1),
        "offset": to_units(track.group(2)),
        "pitch": to_units(track.group(3)),
        "every": int(every.group(1)),
        "phase": int(every.group(2)),
        "width": int(width.group(1)),
    }


def read_supply(spec_path, def_path):
    """The power pins' layer from the specification's power grid, and each supply pin's use from the DEF."""
    body = " ".join(section(read_text(spec_path), "Power grid", spec_path).split())
    layer = re.search(r"The (M\d+) straps are the block's power pins", body)
    nets = re.search(r"(\w+) and (\w+) straps alternate", body)
    if not (layer and nets):
        raise InputError(f"{spec_path}: the power grid section names no power pins")
    uses = dict(re.findall(r"^\s*- (\S+) \+ NET \S+ \+ SPECIAL .*?\+ USE (POWER|GROUND)",
                           read_text(def_path), re.M))
    supply = {}
    for name in nets.groups():
        if name not in uses:
            raise InputError(f"{def_path}: no supply pin {name}")
        supply[name] = uses[name]
    return layer.group(1), supply


def read_die(path):
    text = read_text(path)
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    area = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    design = re.search(r"^DESIGN (\S+) ;", text, re.M)
    if not (units and area and design):
        raise InputError(f"{path}: no DESIGN, UNITS or rectangular DIEAREA")
    scale = 1000 / int(units.group(1))
    box = [round(int(value) * scale) for value in area.groups()]
    return design.group(1), box


# ------------------------------------------------------------------------------
# LEF
# ------------------------------------------------------------------------------

BLOCK_WORDS = {"MACRO", "PIN", "PORT", "OBS", "END", "LAYER", "UNITS", "SITE", "VIA", "VIARULE",
               "PROPERTYDEFINITIONS", "NONDEFAULTRULE", "BEGINEXT"}


def lef_statements(text):
    """Statements of a LEF file as (tokens, block) pairs, with comments and quoted property values dropped.
    A line that opens or closes a block (MACRO name, LAYER name, END name) is a statement of its own."""
    text = re.sub(r'"[^"]*"', '""', text, flags=re.S)
    statements = []
    current = []
    for line in text.splitlines():
        tokens = line.split("#", 1)[0].split()
        if not tokens:
            continue
        if not current and not any(token.endswith(";") for token in tokens) and tokens[0] in BLOCK_WORDS:
            statements.append((tokens, True))
            continue
        for token in tokens:
            if token == ";":
                if current:
                    statements.append((current, False))
                current = []
            elif token.endswith(";"):
                current.append(token[:-1])
                statements.append((current, False))
                current = []
            else:
                current.append(token)
    if current:
        statements.append((current, False))
    return statements


def read_macro(path):
    """The one MACRO of a LEF: name, class, size, origin, pins and obstructions."""
    statements = lef_statements(read_text(path))
    macros = [index for index, (statement, block) in enumerate(statements)
              if block and statement[0] == "MACRO"]
    if len(macros) != 1:
        raise InputError(f"{path}: {len(macros)} macros, one expected")
    macro = {"name": statements[macros[0]][0][1], "class": None, "size": None, "origin": (0, 0),
             "pins": {}, "obstructions": []}
    pin = None
    layer = None
    rule_width = None
    in_obstruction = False
    for statement, block in statements[macros[0] + 1:]:
        keyword = statement[0]
        if block and keyword == "END" and statement[1:] == [macro["name"]]:
            break
        if keyword == "CLASS" and pin is None and not in_obstruction:
            macro["class"] = " ".join(statement[1:])
        elif keyword == "SIZE":
            macro["size"] = (to_units(statement[1]), to_units(statement[3]))
        elif keyword == "ORIGIN":
            macro["origin"] = (to_units(statement[1]), to_units(statement[2]))
        elif block and keyword == "PIN":
            pin = {"direction": None, "use": "SIGNAL", "rects": []}
            macro["pins"][statement[1]] = pin
        elif block and keyword == "END" and pin is not None and len(statement) == 2:
            pin = None
        elif keyword == "DIRECTION" and pin is not None:
            pin["direction"] = statement[1]
        elif keyword == "USE" and pin is not None:
            pin["use"] = statement[1]
        elif block and keyword == "OBS":
            in_obstruction = True
        elif block and keyword == "END" and in_obstruction and len(statement) == 1:
            in_obstruction = False
        elif keyword == "LAYER":
            layer = statement[1]
            rule_width = None
            if "DESIGNRULEWIDTH" in statement:
                rule_width = to_units(statement[statement.index("DESIGNRULEWIDTH") + 1])
        elif keyword == "DESIGNRULEWIDTH":
            rule_width = to_units(statement[1])
        elif keyword == "RECT":
            values = [value for value in statement[1:] if value != "MASK"]
            if len(values) != 4:
                raise InputError(f"{path}: unreadable RECT {' '.join(statement)}")
            x1, y1, x2, y2 = (to_units(value) for value in values)
            rect = (layer, min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2), rule_width)
            if in_obstruction:
                macro["obstructions"].append(rect)
            elif pin is not None:
                pin["rects"].append(rect)
        elif keyword in ("POLYGON", "VIA"):
            raise InputError(f"{path}: {keyword} shapes are not read by this check")
    if macro["size"] is None:
        raise InputError(f"{path}: the macro has no SIZE")
    return macro


def read_tech(path):
    """Routing layers with width, spacing rows (width, spacing at the longest parallel run) and direction,
    and whether obstructions are spaced as minimum-width wires."""
    statements = lef_statements(read_text(path))
    layers = {}
    current = None
    min_spacing_obs = True
    for statement, block in statements:
        keyword = statement[0]
        if keyword == "USEMINSPACING" and statement[1:2] == ["OBS"]:
            min_spacing_obs = statement[2] == "ON"
        elif block and keyword == "LAYER" and len(statement) == 2 and current is None:
            current = {"name": statement[1], "type": None, "width": None, "spacing": [], "direction": None}
        elif block and keyword == "END" and current is not None and statement[1:] == [current["name"]]:
            if current["type"] == "ROUTING":
                layers[current["name"]] = current
            current = None
        elif current is None:
            continue
        elif keyword == "TYPE":
            current["type"] = statement[1]
        elif keyword == "WIDTH" and len(statement) == 2:
            current["width"] = to_units(statement[1])
        elif keyword == "DIRECTION":
            current["direction"] = statement[1]
        elif keyword == "SPACING" and len(statement) == 2:
            current["spacing"].append((0, to_units(statement[1])))
        elif keyword == "SPACINGTABLE" and statement[1:2] == ["PARALLELRUNLENGTH"]:
            rows = " ".join(statement).split("WIDTH")[1:]
            for row in rows:
                values = row.split()
                current["spacing"].append((to_units(values[0]), to_units(values[-1])))
    if not layers:
        raise InputError(f"{path}: no routing layer")
    return layers, min_spacing_obs


def spacing_to(layer, width):
    """Spacing a wire keeps to a shape of the given width over a long parallel run."""
    rows = sorted(layer["spacing"])
    if not rows:
        raise InputError(f"technology LEF: layer {layer['name']} has no spacing")
    needed = rows[0][1]
    for row_width, spacing in rows:
        if width >= row_width:
            needed = spacing
    return needed


# ------------------------------------------------------------------------------
# Rules
# ------------------------------------------------------------------------------

class Result:
    def __init__(self):
        self.failures = 0
        self.checks = 0

    def report(self, name, problems, passed_text):
        self.checks += 1
        if problems:
            self.failures += 1
            print(f"FAIL  {name}: {len(problems)} problem(s)")
            for problem in problems[:10]:
                print(f"      {problem}")
            if len(problems) > 10:
                print(f"      ... {len(problems) - 10} more")
        else:
            print(f"PASS  {name}: {passed_text}")


def check_macro(macro, design, die, result):
    problems = []
    if macro["name"] != design:
        problems.append(f"macro {macro['name']}, design {design}")
    if macro["class"] != "BLOCK":
        problems.append(f"class {macro['class']}, BLOCK expected")
    size = (die[2] - die[0], die[3] - die[1])
    if macro["size"] != size:
        problems.append(f"size {macro['size'][0] / 1000} x {macro['size'][1] / 1000} um, "
                        f"die {size[0] / 1000} x {size[1] / 1000} um")
    if macro["origin"] != (0, 0):
        problems.append(f"origin {macro['origin']}")
    result.report("macro", problems, f"{macro['name']}, CLASS BLOCK, {size[0] / 1000} x {size[1] / 1000} um")


def on_edge(rect, edge, size):
    _, x1, y1, x2, y2, _ = rect
    return {"west": x1 == 0, "east": x2 == size[0], "south": y1 == 0, "north": y2 == size[1]}[edge]


def check_ports(macro, ports, edge_layers, supply, result):
    problems = []
    directions = {"in": "INPUT", "out": "OUTPUT"}
    for name, (direction, edge) in sorted(ports.items()):
        pin = macro["pins"].get(name)
        if pin is None:
            problems.append(f"{name}: no pin")
            continue
        if edge not in edge_layers:
            problems.append(f"{name}: edge {edge} has no layer in the pin table")
            continue
        if pin["direction"] != directions[direction]:
            problems.append(f"{name}: direction {pin['direction']}, {directions[direction]} expected")
        if not pin["rects"]:
            problems.append(f"{name}: no shape")
        for rect in pin["rects"]:
            if rect[0] != edge_layers[edge]:
                problems.append(f"{name}: shape on {rect[0]}, {edge_layers[edge]} expected")
            elif not on_edge(rect, edge, macro["size"]):
                problems.append(f"{name}: shape at {[value / 1000 for value in rect[1:5]]} is not on the "
                                f"{edge} edge")
    for name in sorted(set(macro["pins"]) - set(ports) - set(supply)):
        problems.append(f"{name}: pin not in the port table")
    result.report("ports", problems, f"{len(ports)} signal pins, each on its edge and layer")


def check_supply(macro, supply_layer, uses, result):
    problems = []
    for name in uses:
        pin = macro["pins"].get(name)
        if pin is None:
            problems.append(f"{name}: no pin")
            continue
        if pin["use"] != uses[name]:
            problems.append(f"{name}: USE {pin['use']}, {uses[name]} expected")
        shapes = [rect for rect in pin["rects"] if rect[0] == supply_layer]
        if not shapes:
            problems.append(f"{name}: no shape on {supply_layer}")
        covered = [shape for shape in shapes for rect in macro["obstructions"]
                   if rect[0] == supply_layer and rect[1] < shape[3] and shape[1] < rect[3]
                   and rect[2] < shape[4] and shape[2] < rect[4]]
        if covered:
            problems.append(f"{name}: {len(covered)} shape(s) under an obstruction of {supply_layer}")
    counts = ", ".join(f"{name} {len(macro['pins'].get(name, {}).get('rects', []))}" for name in uses)
    result.report("supply", problems, f"pins on {supply_layer} ({counts} shapes), clear of obstructions")


def check_access(macro, ports, tech, min_spacing_obs, result):
    """A router enters an edge pin from outside: no obstruction of the pin's layer may overlap the pin or
    come nearer to its sides than the spacing that the obstruction's width asks."""
    problems = []
    by_layer = {}
    for rect in macro["obstructions"]:
        by_layer.setdefault(rect[0], []).append(rect)
    for name in sorted(ports):
        for rect in macro["pins"].get(name, {}).get("rects", []):
            layer = tech.get(rect[0])
            if layer is None:
                problems.append(f"{name}: {rect[0]} is no routing layer")
                continue
            _, x1, y1, x2, y2, _ = rect
            along_x = layer["direction"] == "HORIZONTAL"
            for _, ox1, oy1, ox2, oy2, rule_width in by_layer.get(rect[0], []):
                if ox1 < x2 and x1 < ox2 and oy1 < y2 and y1 < oy2:
                    problems.append(f"{name}: an obstruction overlaps the pin")
                    break
                if along_x and ox1 < x2 and x1 < ox2:
                    gap = max(oy1 - y2, y1 - oy2)
                elif not along_x and oy1 < y2 and y1 < oy2:
                    gap = max(ox1 - x2, x1 - ox2)
                else:
                    continue
                shape_width = rule_width if rule_width is not None else \
                    (layer["width"] if min_spacing_obs else min(ox2 - ox1, oy2 - oy1))
                needed = spacing_to(layer, max(shape_width, layer["width"]))
                if gap < needed:
                    problems.append(f"{name}: an obstruction is {gap / 1000:.3f} um beside the pin, "
                                    f"{needed / 1000:.3f} um needed")
                    break
    result.report("pin access", problems, "no obstruction over a signal pin or within spacing beside it")


def reserved_tracks(reservation, size):
    """Centre x of every reserved track whose wire lies inside the macro."""
    half = reservation["width"] // 2
    tracks = []
    for track in range(reservation["phase"], 10 ** 6, reservation["every"]):
        x = reservation["offset"] + track * reservation["pitch"]
        if x + half > size[0]:
            break
        tracks.append((track, x))
    return tracks


def check_reservation(macro, reservation, tech, min_spacing_obs, result):
    """Each reserved track must leave room for a wire of its width over the full height: no shape on the
    layer may come nearer than the spacing that the shape's width asks."""
    layer = tech[reservation["layer"]]
    if layer["direction"] != "VERTICAL":
        raise InputError(f"technology LEF: {reservation['layer']} is not vertical")
    half = reservation["width"] // 2
    shapes = [rect for rect in macro["obstructions"] if rect[0] == reservation["layer"]]
    for pin in macro["pins"].values():
        shapes += [rect for rect in pin["rects"] if rect[0] == reservation["layer"]]
    shapes.sort(key=lambda rect: rect[1])
    starts = [rect[1] for rect in shapes]
    widest = max((rect[3] - rect[1] for rect in shapes), default=0)

    tracks = reserved_tracks(reservation, macro["size"])
    problems = []
    reach = 4 * max(spacing for _, spacing in layer["spacing"]) + widest
    for track, x in tracks:
        low = x - half
        high = x + half
        first = bisect.bisect_left(starts, low - reach)
        for rect in shapes[first:]:
            if rect[1] > high + reach:
                break
            _, x1, y1, x2, y2, rule_width = rect
            if y2 <= 0 or y1 >= macro["size"][1]:
                continue
            shape_width = rule_width if rule_width is not None else \
                (layer["width"] if min_spacing_obs else min(x2 - x1, y2 - y1))
            needed = spacing_to(layer, max(shape_width, reservation["width"]))
            gap = max(x1 - high, low - x2)
            if gap < needed:
                where = "over the wire" if gap < 0 else f"{gap / 1000:.3f} um from the wire"
                problems.append(f"track {track} at x = {x / 1000:.3f} um: {reservation['layer']} shape "
                                f"{[value / 1000 for value in rect[1:5]]} is {where}, "
                                f"{needed / 1000:.3f} um needed")
                break
    result.report("reservation", problems,
                  f"{len(tracks)} reserved {reservation['layer']} tracks open from y = 0 to "
                  f"{macro['size'][1] / 1000} um")
    return tracks


# ------------------------------------------------------------------------------
# Layout
# ------------------------------------------------------------------------------

def read_layer_map(path):
    """{layer name: [(gds layer, datatype), ...]} for drawing and pin shapes, from the KLayout technology."""
    text = read_text(path)
    found = re.search(r"<lefdef>.*?<layer-map>layer_map\((.*?)\)</layer-map>", text, re.S)
    if not found:
        raise InputError(f"{path}: no LEF/DEF layer map")
    layers = {}
    for name, layer, datatype in re.findall(r"'([\w.]+) : (\d+)/(\d+)'", found.group(1)):
        base, _, purpose = name.partition(".")
        if purpose in ("", "PIN"):
            layers.setdefault(base, []).append((int(layer), int(datatype)))
    return layers


def check_layout(macro, gds_path, layer_map, tech, reservation, tracks, result):
    try:
        import klayout.db as kdb
    except ImportError:
        raise InputError("the klayout Python module is not available")
    layout = kdb.Layout()
    try:
        layout.read(gds_path)
    except RuntimeError as error:
        raise InputError(f"{gds_path}: {error}")
    top = layout.top_cell()
    scale = layout.dbu * 1000

    def box(rect):
        return kdb.Box(*(round(value / scale) for value in rect[1:5]))

    def microns(value):
        return f"{value * scale / 1000:.3f}"

    cover_problems = []
    pin_problems = []
    track_problems = []
    layers_seen = 0
    for name in tech:
        if name not in layer_map:
            continue
        metal = kdb.Region()
        for layer, datatype in layer_map[name]:
            index = layout.find_layer(layer, datatype)
            if index is not None:
                metal.insert(top.begin_shapes_rec(index))
        if metal.is_empty():
            continue
        layers_seen += 1
        cover_rects = [box(rect) for rect in macro["obstructions"] if rect[0] == name]
        pin_rects = {}
        for pin_name, pin in macro["pins"].items():
            for rect in pin["rects"]:
                if rect[0] == name:
                    pin_rects.setdefault(pin_name, []).append(box(rect))
        pin_region = kdb.Region([shape for shapes in pin_rects.values() for shape in shapes])

        # A layer obstructed over the whole die needs no boolean.
        extent = metal.bbox()
        if not any(rect.contains(extent.p1) and rect.contains(extent.p2) for rect in cover_rects):
            bare = metal - (kdb.Region(cover_rects) + pin_region)
            if not bare.is_empty():
                first = bare.bbox()
                cover_problems.append(f"{name}: {bare.count()} shape(s) under no pin or obstruction, within "
                                      f"({microns(first.left)}, {microns(first.bottom)}) to "
                                      f"({microns(first.right)}, {microns(first.top)}) um")
        missing = pin_region - metal
        if not missing.is_empty():
            for pin_name, shapes in sorted(pin_rects.items()):
                if not missing.interacting(kdb.Region(shapes)).is_empty():
                    pin_problems.append(f"{pin_name}: a shape on {name} is not all drawn metal")

        if name == reservation["layer"]:
            layer = tech[name]
            clear = reservation["width"] // 2 + spacing_to(layer, reservation["width"])
            height = round(macro["size"][1] / scale)
            bands = kdb.Region([kdb.Box(round((x - clear) / scale), 0, round((x + clear) / scale), height)
                                for _, x in tracks])
            crossing = metal & bands
            for polygon in list(crossing.each())[:10]:
                found = polygon.bbox()
                track_problems.append(f"{name} metal of the block at x = {microns(found.left)} to "
                                      f"{microns(found.right)} um, y = {microns(found.bottom)} um, "
                                      f"within {clear / 1000:.3f} um of a reserved track")
    if not layers_seen:
        raise InputError(f"{gds_path}: no metal of a routing layer")
    result.report("layout tracks", track_problems,
                  f"no {reservation['layer']} metal of the layout within a reserved track's spacing")
    result.report("layout cover", cover_problems,
                  f"all metal of {layers_seen} layers under a pin or an obstruction of its layer")
    result.report("layout pins", pin_problems, "every pin shape is drawn metal")


# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--lef", required=True, help="the macro abstract to check")
    parser.add_argument("--def", dest="def_file", required=True, help="the routed DEF, for the die")
    parser.add_argument("--gds", required=True, help="the layout's GDS")
    parser.add_argument("--tech-lef", required=True, help="the kit's technology LEF")
    parser.add_argument("--lyt", required=True, help="the kit's KLayout technology, for the layer map")
    parser.add_argument("--specification", required=True)
    parser.add_argument("--interface", required=True)
    options = parser.parse_args()

    result = Result()
    try:
        design, die = read_die(options.def_file)
        ports = read_ports(options.interface, design)
        edge_layers = read_edge_layers(options.specification)
        reservation = read_reservation(options.specification)
        supply_layer, supply = read_supply(options.specification, options.def_file)
        macro = read_macro(options.lef)
        tech, min_spacing_obs = read_tech(options.tech_lef)
        if reservation["layer"] not in tech:
            raise InputError(f"technology LEF: no routing layer {reservation['layer']}")

        print(f"check_lef: {options.lef}")
        check_macro(macro, design, die, result)
        check_ports(macro, ports, edge_layers, supply, result)
        check_access(macro, ports, tech, min_spacing_obs, result)
        check_supply(macro, supply_layer, supply, result)
        tracks = check_reservation(macro, reservation, tech, min_spacing_obs, result)
        check_layout(macro, options.gds, read_layer_map(options.lyt), tech, reservation, tracks, result)
    except InputError as error:
        print(f"check_lef: cannot check: {error}", file=sys.stderr)
        return 2

    verdict = "FAIL" if result.failures else "PASS"
    print(f"check_lef: {verdict}, {result.checks - result.failures} of {result.checks} rules held")
    return 1 if result.failures else 0


if __name__ == "__main__":
    sys.exit(main())
