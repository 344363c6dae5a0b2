#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# plant_spare_faults.py : spare base DEFs with one planted fault each
# ------------------------------------------------------------------------------
"""Write copies of the spare base DEF with one planted fault each, for the spare check to fail on.

Each fault is planted so that it breaks one rule of the check alone, and each copy is named after its fault.
"""

import argparse
import os
import re
import sys
from collections import defaultdict

import check_spares
from check_floorplan import LEF_FILES, InputError, read_lef

# ------------------------------------------------------------------------------
# Choice of cells
# ------------------------------------------------------------------------------

# Reach around the chosen spare (um)
WINDOW = 10.0
SEARCH = 6.0


def pick_cluster(layout, spares, centres, region):
    """The first cluster well outside the AHB region, so that a moved cell cannot change its clock."""
    margin = 10 * layout.scale
    for cluster in sorted(centres):
        x, y = centres[cluster]
        if not (region[0] - margin <= x <= region[2] + margin and region[1] - margin <= y <= region[3] + margin):
            return cluster
    raise InputError("no cluster outside the AHB region")


def gates(netlist, spares, cluster, roles):
    found = [name for name, (owner, _, _) in spares.items()
             if owner == cluster and roles[netlist.master(name)] in ("low", "high")]
    return sorted(found, key=lambda name: (netlist.layout.footprint(name)[2] - netlist.layout.footprint(name)[0],
                                           name))


def nearby_shapes(layout, box):
    reach = WINDOW * layout.scale
    return [shape for shape in layout.shapes
            if shape[2] < box[2] + reach and shape[4] > box[0] - reach
            and shape[3] < box[3] + reach and shape[5] > box[1] - reach]


def foreign_net(netlist, spares, cluster, box, shapes):
    """The design net with an M1 or V1 shape nearest to a box."""
    own = {net for (inst, _), net in netlist.net_of.items() if inst in spares and spares[inst][0] == cluster}
    best = None
    for net, _, x0, y0, x1, y1 in shapes:
        if net in own or any(inst in spares for inst, _ in netlist.nets[net]):
            continue
        distance = abs((x0 + x1) / 2 - (box[0] + box[2]) / 2) + abs((y0 + y1) / 2 - (box[1] + box[3]) / 2)
        if best is None or distance < best[0]:
            best = (distance, net)
    if best is None:
        raise InputError(f"no design net near {cluster}")
    return best[1]


def free_site(layout, netlist, spares, name, shapes):
    """Origin on a design cell's site where the moved gate would cross no wire or via of a foreign net."""
    masters = layout.masters
    rows = defaultdict(list)
    for row in layout.rows:
        rows[row[1]].append(row)
    box = layout.footprint(name)
    width = box[2] - box[0]
    own = {net for (inst, _), net in netlist.net_of.items() if inst == name}
    others = [layout.footprint(spare) for spare in spares if spare != name]
    candidates = []
    for cell, (master, location) in layout.components.items():
        if location is None or cell in spares or masters[master]["class"] != "CORE":
            continue
        cell_box = layout.footprint(cell)
        distance = abs(cell_box[0] - box[0]) + abs(cell_box[1] - box[1])
        if distance < SEARCH * layout.scale and cell_box[1] in rows:
            candidates.append((distance, cell, cell_box))
    for _, cell, cell_box in sorted(candidates):
        for row in rows[cell_box[1]]:
            if row[0] <= cell_box[0] < row[0] + row[3] * row[4]:
                break
        else:
            continue
        for x in range(cell_box[0], cell_box[2], row[4]):
            target = (x, cell_box[1], x + width, cell_box[3])
            if target[2] > row[0] + row[3] * row[4]:
                continue
            if any(check_spares.overlap(target, other) for other in others):
                continue
            if any(shape[0] not in own and check_spares.overlap(target, shape[2:]) for shape in shapes):
                continue
            return cell, x, cell_box[1], row[2]
    raise InputError(f"no clear site of a design cell near {name}")


# ------------------------------------------------------------------------------
# Edits
# ------------------------------------------------------------------------------

class Plant:
    """Line edits of one copy: component lines replaced, terms moved, statements added to or taken from nets."""

    def __init__(self, path, text):
        self.path = path
        self.text = text
        self.components = {}
        self.removed_terms = {}
        self.added_terms = {}
        self.added_wiring = {}
        self.dropped_vias = {}
        self.done = set()

    def edit(self, section, net, line):
        stripped = line.strip()
        if section == "COMPONENTS" and stripped.startswith("- "):
            name = check_spares.unescape(stripped.split()[1])
            if name in self.components:
                self.done.add(("component", name))
                return self.components[name](line)
            return line
        if section != "NETS" or net is None:
            return line
        for term in self.removed_terms.get(net, ()):
            if term in line:
                line = line.replace(term + " ", "", 1) if term + " " in line else line.replace(term, "", 1)
                self.done.add(("removed", net, term))
        if stripped.startswith("- ") and net in self.added_terms:
            head, name, tail = re.match(r"(\s*-\s+)(\S+)(.*)", line, re.S).groups()
            line = f"{head}{name} {' '.join(self.added_terms[net])}{tail}"
            self.done.add(("added", net))
        if net in self.dropped_vias:
            box, names = self.dropped_vias[net]
            match = re.match(r"\s*NEW\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)\s*(;?)\s*$", line)
            if match and match.group(4) in names and box[0] <= int(match.group(2)) <= box[2] \
                    and box[1] <= int(match.group(3)) <= box[3]:
                self.done.add(("dropped", net, match.group(2), match.group(3)))
                return "      ;\n" if match.group(5) else ""
        if net in self.added_wiring and line.rstrip().endswith(";"):
            statements = "".join(f"\n      {statement}" for statement in self.added_wiring[net])
            self.done.add(("wired", net))
            return line.rstrip()[:-1].rstrip() + statements + " ;\n"
        return line


def plant_site(layout, netlist, spares, cluster, roles, path):
    """The smallest gate moved onto a site of a nearby design cell where no foreign wire or via lies."""
    name = gates(netlist, spares, cluster, roles)[0]
    box = layout.footprint(name)
    cell, x, y, orientation = free_site(layout, netlist, spares, name, nearby_shapes(layout, box))
    plant = Plant(path, f"{name} moved onto a site of {cell} at {x / layout.scale:.3f} {y / layout.scale:.3f}")
    plant.components[name] = lambda line: re.sub(r"\(\s*-?\d+\s+-?\d+\s*\)\s*\S+\s*;",
                                                 f"( {x} {y} ) {orientation} ;", line)
    return plant


def plant_wire(layout, netlist, spares, cluster, roles, path):
    """An M1 wire of the nearest design net drawn across the widest gate."""
    name = gates(netlist, spares, cluster, roles)[-1]
    box = layout.footprint(name)
    net = foreign_net(netlist, spares, cluster, box, nearby_shapes(layout, box))
    middle = (box[1] + box[3]) // 2
    half = round(layout.widths[check_spares.CLEAR_LAYER] * layout.scale / 2)
    plant = Plant(path, f"M1 wire of {net} drawn across {name}")
    plant.added_wiring[net] = [f"NEW {check_spares.CLEAR_LAYER} ( {box[0] + half} {middle} ) ( {box[2] - half} * )"]
    return plant


def plant_input(layout, netlist, spares, cluster, roles, path):
    """One input of a gate with two or more moved from its tie net to the nearest design net."""
    name = next(gate for gate in gates(netlist, spares, cluster, roles) if len(netlist.pins(gate, "INPUT")) > 1)
    pin = sorted(netlist.pins(name, "INPUT"))[0]
    tie = netlist.net_of[(name, pin)]
    box = layout.footprint(name)
    net = foreign_net(netlist, spares, cluster, box, nearby_shapes(layout, box))
    plant = Plant(path, f"{name} {pin} moved from {tie} to {net}")
    plant.removed_terms[tie] = [f"( {name} {pin} )"]
    plant.added_terms[net] = [f"( {name} {pin} )"]
    return plant


def plant_clock(layout, netlist, spares, cluster, roles, path):
    """A register's CLK moved to the output of the nearest clock gate of its own clock."""
    name = sorted(spare for spare, (owner, _, _) in spares.items()
                  if owner == cluster and roles[netlist.master(spare)] == "flop")[0]
    clock, _ = netlist.clock_root(name, gated=False)
    box = layout.footprint(name)
    gates_of_clock = []
    for cell, (master, location) in layout.components.items():
        if location and master.startswith(check_spares.GATE_PREFIX) and (cell, "GCLK") in netlist.net_of \
                and netlist.clock_root(cell, gated=True)[0] == clock:
            distance = abs(location[0] - box[0]) + abs(location[1] - box[1])
            gates_of_clock.append((distance, cell))
    if not gates_of_clock:
        raise InputError(f"no clock gate on {clock}")
    gate = min(gates_of_clock)[1]
    leaf = netlist.net_of[(name, "CLK")]
    gated = netlist.net_of[(gate, "GCLK")]
    cut_vias = {via for via, (_, _, boxes) in layout.vias.items() if check_spares.CLEAR_CUT in boxes}
    plant = Plant(path, f"{name} CLK moved from {leaf} to {gated}, the output of {gate}")
    plant.removed_terms[leaf] = [f"( {name} CLK )"]
    plant.added_terms[gated] = [f"( {name} CLK )"]
    # The leaf net's vias on the register's clock pin are taken out, or they would cross the footprint as
    # vias of a net that no longer reaches the cell.
    plant.dropped_vias[leaf] = (box, cut_vias)
    return plant


CASES = {"site": plant_site, "wire": plant_wire, "input": plant_input, "clock": plant_clock}


# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--settings", default="flow/settings_r2s.tcl")
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--out", required=True, help="folder of the planted copies, one per case")
    parser.add_argument("--lef-dir", default=os.path.join(os.environ.get("FLOW_HOME", ""), "platforms/asap7/lef"))
    args = parser.parse_args()

    try:
        settings = check_spares.read_settings(args.settings)
        masters, lef_vias = read_lef([os.path.join(args.lef_dir, name) for name in LEF_FILES])
        widths = check_spares.read_layer_widths(os.path.join(args.lef_dir, LEF_FILES[0]))
        layout = check_spares.Layout(args.def_path, masters, lef_vias, widths, routing=True)
        netlist = check_spares.Netlist(layout)
        spares, _ = check_spares.find_spares(layout, settings)
        roles = {master: role for master, _, role in settings["cells"]}
        centres = check_spares.cluster_centres(layout, spares)
        cluster = pick_cluster(layout, spares, centres, check_spares.ahb_region(netlist, spares))
        plants = [CASES[case](layout, netlist, spares, cluster, roles, os.path.join(args.out, f"{case}.def"))
                  for case in CASES]
    except (InputError, KeyError, ValueError, IndexError, StopIteration) as error:
        print(f"plant_spare_faults.py: {error}", file=sys.stderr)
        return 2

    # One pass over the DEF writes every copy
    os.makedirs(args.out, exist_ok=True)
    outputs = [open(plant.path, "w") for plant in plants]
    section = None
    net = None
    with open(args.def_path) as handle:
        for line in handle:
            words = line.split()
            if section is None and len(words) >= 2 and words[1].isdigit():
                section = words[0]
            elif section and words[:2] == ["END", section]:
                section = None
            elif section == "NETS" and words[:1] == ["-"]:
                net = check_spares.unescape(words[1])
            for plant, output in zip(plants, outputs):
                output.write(plant.edit(section, net, line))
    for output in outputs:
        output.close()

    # Every planned edit must have been made
    status = 0
    for plant in plants:
        planned = {("component", name) for name in plant.components}
        planned |= {("removed", net, term) for net, terms in plant.removed_terms.items() for term in terms}
        planned |= {("added", net) for net in plant.added_terms}
        planned |= {("wired", net) for net in plant.added_wiring}
        missing = planned - plant.done
        dropped = any(entry[0] == "dropped" for entry in plant.done)
        if missing or (plant.dropped_vias and not dropped):
            print(f"plant_spare_faults.py: {os.path.basename(plant.path)} not planted: {sorted(missing)}",
                  file=sys.stderr)
            status = 2
        else:
            print(f"{os.path.basename(plant.path):<10} {plant.text}")
    return status


if __name__ == "__main__":
    sys.exit(main())
