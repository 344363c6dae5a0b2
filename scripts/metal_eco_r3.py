#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# metal_eco_r3.py : revision 3 wiring plan from the spare cells
# ------------------------------------------------------------------------------
"""Plan the revision 3 metal ECO on the routed spare base.

The routed netlist is simulated with random register states, and the signals that the change needs are found by
their function, not by their names: the STATUS write decode, the read selects of ID and STATUS, the capture enable of
the AHB reply register, the core reset and the gamma clamp event. The new logic is then built from free spare cells,
each taken from the nearest cluster, and written as a list of pin connections for the layout stage.

Usage: metal_eco_r3.py --netlist V --def DEF --liberty-dir DIR --plan OUT --report OUT
"""

import argparse
import collections
import glob
import gzip
import itertools
import math
import random
import re
import sys

WIDTH = 4096
PREFIX = "eco_r3"

FLOP = "SDFHx1_ASAP7_75t_L"
GATES = {
    "nand2": "NAND2x1_ASAP7_75t_L",
    "nor2": "NOR2x1_ASAP7_75t_L",
    "inv": "INVx1_ASAP7_75t_L",
    "aoi21": "AOI21x1_ASAP7_75t_L",
    "oai21": "OAI21x1_ASAP7_75t_L",
    "flop": FLOP,
}

# Revision 3 registers that spare flops build, by their RTL names
BUILT_REGISTERS = {"flag": "u_regs.st_gclamp", "clear": "u_regs.gclamp_clear"}

# Registers of the design, by their RTL names
REGISTERS = {
    "clamp": r"u_rls\.u_datapath\.u_div\.clamp\$.*",
    "reset_sync": r"u_reset_sync\.sync_stage2\$_DFF_PN0_",
    "read_wait": r"u_regs\.read_wait\$.*",
    "cmd_valid": r"u_ahb_cdc\.cmd_valid\$.*",
    "cmd_write": r"u_ahb_cdc\.cmd_write\$.*",
    "wdata3": r"u_ahb_cdc\.cmd_wdata\[3\]\$.*",
    "reply0": r"u_ahb_cdc\.reply_rdata\[0\]\$.*",
    "reply3": r"u_ahb_cdc\.reply_rdata\[3\]\$.*",
}
ADDRESS = r"u_ahb_cdc\.cmd_addr\[%d\]\$.*"

# The revision 3 logic in spare gates. Each entry: name, kind, inputs (pin, signal), output signal.
# Signals ending in _n are active low; flag_n, clear_n are the spare flops' QN.
LOGIC = [
    ("clear_decode", "nand2", [("A", "write_global"), ("B", "index8")], "decode_n"),
    ("clear_data", "nand2", [("A", "reset_n"), ("B", "wdata3")], "data_n"),
    ("clear_next", "nor2", [("A", "decode_n"), ("B", "data_n")], "clear_d"),
    ("clear", "flop", [("D", "clear_d")], "clear_n"),
    ("flag_true", "inv", [("A", "flag_n")], "flag"),
    ("flag_hold", "aoi21", [("A1", "flag"), ("A2", "clear_n"), ("B", "clamp")], "flag_next_n"),
    ("flag_next", "nor2", [("A", "reset"), ("B", "flag_next_n")], "flag_d"),
    ("flag", "flop", [("D", "flag_d")], "flag_n"),
    ("status_select", "nand2", [("A", "register_read"), ("B", "index8")], "status_n"),
    ("status_bit", "nand2", [("A", "capture"), ("B", "flag")], "status_bit_n"),
    ("reply3_old", "inv", [("A", "reply3_d")], "reply3_d_n"),
    ("reply3_new", "oai21", [("A1", "status_n"), ("A2", "status_bit_n"), ("B", "reply3_d_n")], "reply3_next"),
    ("id_select", "nand2", [("A", "register_read"), ("B", "index0")], "id_n"),
    ("reply0_old", "inv", [("A", "reply0_d")], "reply0_d_n"),
    ("reply0_new", "oai21", [("A1", "id_n"), ("A2", "capture_n"), ("B", "reply0_d_n")], "reply0_next"),
]


# ------------------------------------------------------------------------------
# Netlist, Liberty and placement
# ------------------------------------------------------------------------------

def read_liberty(directory):
    cells = {}
    files = sorted(glob.glob(f"{directory}/*_TT_*.lib*"))
    if not files:
        sys.exit(f"metal_eco_r3: no typical Liberty in {directory}")
    for path in files:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as stream:
            text = stream.read()
        starts = [match for match in re.finditer(r"\n\s*cell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", text)]
        for index, match in enumerate(starts):
            end = starts[index + 1].start() if index + 1 < len(starts) else len(text)
            body = text[match.end():end]
            directions = dict(re.findall(r"pin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{[^{}]*?direction\s*:\s*(\w+)\s*;", body))
            functions = dict(re.findall(r"pin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{[^{}]*?\bfunction\s*:\s*\"([^\"]*)\"", body))
            cells[match.group(1)] = (directions, functions)
    return cells


def read_netlist(path):
    with open(path) as stream:
        text = stream.read()
    body = text[text.index(";") + 1:]
    ports = {}
    for match in re.finditer(r"^\s*(input|output)\s+(\[\d+:\d+\]\s*)?([^;]+);", body, re.M):
        for name in (part.strip() for part in match.group(3).split(",")):
            if match.group(2):
                high, low = map(int, re.findall(r"\d+", match.group(2)))
                for bit in range(low, high + 1):
                    ports[f"{name}[{bit}]"] = match.group(1)
            else:
                ports[name] = match.group(1)
    cells = {}
    for match in re.finditer(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", body, re.M | re.S):
        master, name, pins = match.groups()
        if master in ("input", "output", "wire", "assign", "module"):
            continue
        cells[name.lstrip("\\")] = (master, {pin: net.strip() for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", pins)})
    if not cells:
        sys.exit(f"metal_eco_r3: no cells read from {path}")
    return ports, cells


def read_places(path):
    places = {}
    units = None
    with open(path) as stream:
        for line in stream:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            match = re.match(r"\s*- (\S+) (\S+) \+ .*?(?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", line)
            if match:
                places[match.group(1).replace("\\", "")] = (int(match.group(3)), int(match.group(4)))
    if units is None or not places:
        sys.exit(f"metal_eco_r3: no units or components in {path}")
    return {name: (x / units, y / units) for name, (x, y) in places.items()}


# ------------------------------------------------------------------------------
# Simulation
# ------------------------------------------------------------------------------

class Circuit:
    def __init__(self, ports, cells, liberty):
        self.cells = cells
        self.liberty = liberty
        self.driver = {}
        self.loads = collections.defaultdict(list)
        self.logic = {}
        self.sources = set(name for name, direction in ports.items() if direction == "input")
        for name, (master, pins) in cells.items():
            if master not in liberty:
                # Macros have no Liberty function here: their outputs are sources
                directions, functions = {}, {}
            else:
                directions, functions = liberty[master]
            sequential = not functions or any("IQ" in function for function in functions.values())
            for pin, net in pins.items():
                if not net:
                    continue
                if directions.get(pin) == "output" or (master not in liberty and pin in ("Q", "QN", "rd_out")):
                    self.driver[net] = (name, pin)
                    if sequential:
                        self.sources.add(net)
                    else:
                        expression = functions[pin].replace("!", "~").replace("*", "&").replace("+", "|")
                        self.logic[net] = (name, pin, compile(expression, pin, "eval"))
                else:
                    self.loads[net].append((name, pin))

    def inputs_of(self, net):
        name, pin, _ = self.logic[net]
        master, pins = self.cells[name]
        directions = self.liberty[master][0]
        return {other: value for other, value in pins.items() if directions.get(other) == "input"}

    def simulate(self, fixed, width, seed):
        mask = (1 << width) - 1
        generator = random.Random(seed)
        values = {}
        for net in sorted(self.sources):
            drawn = generator.getrandbits(width)
            values[net] = fixed.get(net, drawn)
        for net in list(self.logic):
            self.evaluate(net, values, mask)
        return values, mask

    def evaluate(self, net, values, mask):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in values:
                stack.pop()
                continue
            if current not in self.logic:
                values[current] = 0
                stack.pop()
                continue
            inputs = self.inputs_of(current)
            missing = [value for value in inputs.values() if value not in values]
            if missing:
                stack.extend(missing)
                continue
            _, _, code = self.logic[current]
            result = eval(code, {}, {pin: values[value] for pin, value in inputs.items()})
            values[current] = result & mask
            stack.pop()
        return values[net]


def register(cells, pattern):
    hits = [name for name in cells if re.fullmatch(pattern, name)]
    if len(hits) != 1:
        sys.exit(f"metal_eco_r3: {len(hits)} registers match {pattern}")
    return hits[0]


# ------------------------------------------------------------------------------
# Signals by function
# ------------------------------------------------------------------------------

def address_patterns(width, seed):
    """Addresses spread over the global, context, kernel and centroid windows, so that every decode toggles."""
    generator = random.Random(seed)
    bits = [0] * 14
    for position in range(width):
        kind = generator.randrange(5)
        low = generator.getrandbits(14)
        value = (low & 0xF, (1 << 6) | (low & 0x3F), (0x20 << 6) | (low & 0x3F), (2 << 9) | (low & 0x1FF), low)[kind]
        for bit in range(14):
            if (value >> bit) & 1:
                bits[bit] |= 1 << position
    return bits


# Each signal of the change as a function of the design's registers (Q values), and the registers that
# its net may depend on. The capture enable is found by its effect on the reply register instead.
SIGNALS = {
    "write_global": (["cmd_valid", "cmd_write"] + [f"a{bit}" for bit in range(4, 14)],
                     lambda r: r["cmd_valid"] & r["cmd_write"] & r.address(4, 14, 0)),
    "index8": ([f"a{bit}" for bit in range(4)], lambda r: r.address(0, 4, 8)),
    "index0": ([f"a{bit}" for bit in range(4)], lambda r: r.address(0, 4, 0)),
    "register_read": (["read_wait"] + [f"a{bit}" for bit in range(6, 14)],
                      lambda r: ~r["read_wait"] & ~r.address(6, 14, 1)),
    "reset": (["reset_sync"], lambda r: ~r["reset_sync"]),
    "reset_n": (["reset_sync"], lambda r: r["reset_sync"]),
    "wdata3": (["wdata3"], lambda r: r["wdata3"]),
    "clamp": (["clamp"], lambda r: r["clamp"]),
}


class Registers:
    """Q values of named registers, from a table of net values."""

    def __init__(self, qn_nets, values, mask):
        self.qn_nets = qn_nets
        self.values = values
        self.mask = mask

    def __getitem__(self, key):
        return ~self.values[self.qn_nets[key]] & self.mask

    def address(self, low, high, value):
        result = self.mask
        for bit in range(low, high):
            result &= self[f"a{bit}"] if (value >> (bit - low)) & 1 else ~self[f"a{bit}"]
        return result & self.mask


def support(circuit, net):
    seen, found, stack = set(), set(), [net]
    while stack:
        current = stack.pop()
        if current in seen:
            continue
        seen.add(current)
        if current in circuit.sources:
            found.add(current)
        elif current in circuit.logic:
            stack.extend(circuit.inputs_of(current).values())
    return found


def exhaustive(circuit, net, qn_nets, keys, function):
    """Every assignment of the named registers: the net must equal the function."""
    width = 1 << len(keys)
    mask = (1 << width) - 1
    values = {}
    for index, key in enumerate(keys):
        pattern = 0
        for position in range(width):
            if (position >> index) & 1:
                pattern |= 1 << position
        values[qn_nets[key]] = ~pattern & mask
    for source in circuit.sources:
        values.setdefault(source, 0)
    result = circuit.evaluate(net, values, mask)
    return result == function(Registers(qn_nets, values, mask)) & mask


def find_signals(circuit, cells, plant=None):
    names = {key: register(cells, pattern) for key, pattern in REGISTERS.items()}
    for bit in range(14):
        names[f"a{bit}"] = register(cells, ADDRESS % bit)
    qn_nets = {key: cells[name][1]["QN"] for key, name in names.items()}

    mask = (1 << WIDTH) - 1
    fixed = {}
    for bit, pattern in enumerate(address_patterns(WIDTH, 7)):
        fixed[qn_nets[f"a{bit}"]] = ~pattern & mask
    values, mask = circuit.simulate(fixed, WIDTH, 1)
    registers = Registers(qn_nets, values, mask)

    # The reply register loads exactly where its D differs with its own state
    def capture_of(key):
        d_net = cells[names[key]][1]["D"]
        flipped = dict(fixed)
        flipped[qn_nets[key]] = ~values[qn_nets[key]] & mask
        other, _ = circuit.simulate(flipped, WIDTH, 1)
        return ~(values[d_net] ^ other[d_net]) & mask

    capture = capture_of("reply3")
    if capture != capture_of("reply0"):
        sys.exit("metal_eco_r3: reply bits 0 and 3 load under different conditions")
    targets = {key: function(registers) & mask for key, (_, function) in SIGNALS.items()}
    targets["capture"] = capture
    targets["capture_n"] = ~capture & mask
    for key, value in targets.items():
        if value in (0, mask):
            sys.exit(f"metal_eco_r3: {key} does not toggle in the patterns")

    lookup = collections.defaultdict(list)
    for key, value in targets.items():
        lookup[value].append(key)
    found = {key: [] for key in targets}
    for net, value in values.items():
        for key in lookup.get(value, []):
            found[key].append(net)

    # A net that matches in the patterns is kept only if it reads no other register and equals the
    # signal for every state of the registers that it reads.
    proofs = {}
    for key, (keys, function) in SIGNALS.items():
        allowed = {qn_nets[name] for name in keys}
        kept = []
        for net in found[key]:
            if support(circuit, net) <= allowed and exhaustive(circuit, net, qn_nets, keys, function):
                kept.append(net)
        proofs[key] = f"{len(kept)} of {len(found[key])} nets proved over {len(keys)} registers"
        if key == plant:
            kept = sorted(set(found[key]) - set(kept))[:1]
            proofs[key] += ", planted: an unproved net taken"
        found[key] = kept
    proofs["capture"] = f"{len(found['capture'])} nets matched in {WIDTH} random states"
    proofs["capture_n"] = f"{len(found['capture_n'])} nets matched in {WIDTH} random states"
    for key, nets in found.items():
        if not nets:
            sys.exit(f"metal_eco_r3: no net carries {key}")
    return names, qn_nets, found, values, proofs


# ------------------------------------------------------------------------------
# Spares
# ------------------------------------------------------------------------------

def clock_is_free(circuit, cells, net):
    """True when the net reaches the clk port through buffers and inverters alone."""
    for _ in range(64):
        if net == "clk":
            return True
        if net not in circuit.driver:
            return False
        name, _ = circuit.driver[net]
        master, pins = cells[name]
        if not re.match(r"(BUF|INV|CKINV|HB)", master):
            return False
        net = pins.get("A")
    return False


def free_spares(circuit, cells, places):
    ties = set()
    for name, (master, pins) in cells.items():
        if master.startswith("TIE"):
            ties.update(pins.values())
    spares = collections.defaultdict(list)
    for name, (master, pins) in cells.items():
        if not name.startswith("spare_") or master.startswith("TIE"):
            continue
        kind = next((key for key, value in GATES.items() if value == master), None)
        if kind is None:
            continue
        if kind == "flop":
            if pins.get("D") not in ties or not clock_is_free(circuit, cells, pins.get("CLK")):
                continue
        else:
            inputs = [net for pin, net in pins.items() if pin != "Y"]
            output = pins.get("Y", "")
            if any(net not in ties for net in inputs) or (output and circuit.loads.get(output)):
                continue
        spares[kind].append((name, places[name]))
    return spares


def distance(first, second):
    return abs(first[0] - second[0]) + abs(first[1] - second[1])


def centre(points):
    return (sum(point[0] for point in points) / len(points), sum(point[1] for point in points) / len(points))


# ------------------------------------------------------------------------------
# Plan
# ------------------------------------------------------------------------------

def plan(circuit, cells, places, names, output, found):
    spares = free_spares(circuit, cells, places)
    fixed_signals = {
        "reply3_d": cells[names["reply3"]][1]["D"],
        "reply0_d": cells[names["reply0"]][1]["D"],
    }

    # Where each existing signal is: the driver of each candidate net
    def place_of_net(net):
        if net in circuit.driver:
            return places.get(circuit.driver[net][0])
        return None

    sinks = {"reply3_next": places[names["reply3"]], "reply0_next": places[names["reply0"]]}
    chosen = {}
    points = {}

    # Gate anchors start at the reply registers and the signals they use, and follow the picks
    def anchor(entry):
        name, kind, inputs, out = entry
        known = []
        for _, signal in inputs:
            if signal in fixed_signals:
                known.append(place_of_net(fixed_signals[signal]))
            elif signal in found:
                candidates = [place_of_net(net) for net in found[signal] if place_of_net(net)]
                known.append(min(candidates, key=lambda point: distance(point, sinks["reply3_next"])))
            elif signal in points:
                known.append(points[signal])
        if out in sinks:
            known.append(sinks[out])
        for other in LOGIC:
            if out in [signal for _, signal in other[2]] and other[0] in chosen:
                known.append(places[chosen[other[0]]])
        known = [point for point in known if point]
        return centre(known) if known else sinks["reply3_next"]

    for _ in range(3):
        taken = set()
        picks = {}
        for entry in LOGIC:
            name, kind, _, out = entry
            here = anchor(entry)
            pool = [spare for spare in spares[kind] if spare[0] not in taken]
            if not pool:
                sys.exit(f"metal_eco_r3: no free spare {kind} for {name}")
            spare = min(pool, key=lambda item: (distance(item[1], here), item[0]))
            taken.add(spare[0])
            picks[name] = spare[0]
            points[out] = spare[1]
        chosen = picks

    # Existing nets: of the nets that carry a signal, the one whose driver is nearest to the gate
    connections = []
    new_nets = {}
    for name, kind, inputs, out in LOGIC:
        if kind == "flop":
            # The flop's QN stays on its chain link and takes the functional loads too
            new_nets[out] = cells[chosen[name]][1]["QN"]
    for name, kind, inputs, out in LOGIC:
        instance = chosen[name]
        here = places[instance]
        for pin, signal in inputs:
            if signal in fixed_signals:
                net = fixed_signals[signal]
            elif signal in found:
                net = min(found[signal], key=lambda candidate: (distance(place_of_net(candidate) or (1e9, 1e9), here), candidate))
            else:
                net = new_nets.setdefault(signal, f"{PREFIX}_{signal}")
            connections.append((instance, pin, net, signal))
        if kind != "flop":
            new_nets.setdefault(out, f"{PREFIX}_{out}")
            connections.append((instance, "Y", new_nets[out], out))
    connections.append((names["reply3"], "D", new_nets["reply3_next"], "reply3_next"))
    connections.append((names["reply0"], "D", new_nets["reply0_next"], "reply0_next"))
    return chosen, connections, new_nets


# ------------------------------------------------------------------------------
# Check of the plan
# ------------------------------------------------------------------------------

def check_plan(circuit, cells, names, qn_nets, found, values, connections):
    """Simulate the patched netlist and compare the four new next states with revision 3."""
    patched = {name: (master, dict(pins)) for name, (master, pins) in cells.items()}
    for instance, pin, net, _ in connections:
        patched[instance][1][pin] = net
    after = Circuit({}, patched, circuit.liberty)
    after.sources |= circuit.sources
    mask = (1 << WIDTH) - 1
    new_values, _ = after.simulate({net: values[net] for net in circuit.sources}, WIDTH, 3)

    flops = {signal: instance for instance, pin, net, signal in connections if pin == "D" and signal.endswith("_d")}
    state = Registers({**qn_nets, "flag": patched[flops["flag_d"]][1]["QN"], "clear": patched[flops["clear_d"]][1]["QN"]},
                      new_values, mask)
    capture = values[found["capture"][0]]
    status_read = SIGNALS["register_read"][1](state) & state.address(0, 4, 8)
    id_read = SIGNALS["register_read"][1](state) & state.address(0, 4, 0)
    expected = {
        "clear_d": state["cmd_valid"] & state["cmd_write"] & state.address(4, 14, 0) & state.address(0, 4, 8)
                   & state["wdata3"] & state["reset_sync"],
        "flag_d": state["reset_sync"] & ((state["flag"] & ~state["clear"]) | state["clamp"]),
        "reply3_next": new_values[cells[names["reply3"]][1]["D"]] | (capture & status_read & state["flag"]),
        "reply0_next": new_values[cells[names["reply0"]][1]["D"]] | (capture & id_read),
    }
    failures = []
    for signal, value in expected.items():
        net = next(net for instance, pin, net, name in connections if name == signal and pin in ("Y", "D"))
        if new_values[net] != value & mask:
            failures.append(signal)

    # The two new registers' next states over every state of the registers that they read
    state_nets = {**qn_nets, "flag": state.qn_nets["flag"], "clear": state.qn_nets["clear"]}
    by_net = {net: key for key, net in state_nets.items()}
    formulas = {
        "clear_d": lambda r: r["cmd_valid"] & r["cmd_write"] & r.address(4, 14, 0) & r.address(0, 4, 8)
                             & r["wdata3"] & r["reset_sync"],
        "flag_d": lambda r: r["reset_sync"] & ((r["flag"] & ~r["clear"]) | r["clamp"]),
    }
    for signal, formula in formulas.items():
        net = next(net for instance, pin, net, name in connections if name == signal and pin == "Y")
        read = support(after, net)
        unnamed = sorted(source for source in read if source not in by_net)
        if unnamed:
            failures.append(f"{signal} reads {len(unnamed)} other registers or ports, such as {unnamed[0]}")
            continue
        if len(read) > 24 or not exhaustive(after, net, state_nets, sorted(by_net[source] for source in read), formula):
            failures.append(f"{signal} over every state")
    return failures


# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--liberty-dir", required=True)
    parser.add_argument("--plan", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--registers", required=True, help="spare flops and the RTL registers they build")
    parser.add_argument("--plant", choices=["clamp"],
                        help="take a clamp net that matches only in the random states, which the check must refuse")
    args = parser.parse_args()

    liberty = read_liberty(args.liberty_dir)
    ports, cells = read_netlist(args.netlist)
    places = read_places(args.def_file)
    circuit = Circuit(ports, cells, liberty)
    names, output, found, values, proofs = find_signals(circuit, cells, args.plant)
    chosen, connections, new_nets = plan(circuit, cells, places, names, output, found)
    failures = check_plan(circuit, cells, names, output, found, values, connections)

    with open(args.plan, "w") as stream:
        stream.write(f"# revision 3 connections, written by scripts/metal_eco_r3.py from {args.netlist}\n")
        stream.write("# instance pin net signal\n")
        for instance, pin, net, signal in connections:
            stream.write(f"{instance} {pin} {net} {signal}\n")

    with open(args.registers, "w") as stream:
        stream.write("# spare flop and the revision 3 register it builds, written by scripts/metal_eco_r3.py\n")
        for name, register_name in BUILT_REGISTERS.items():
            stream.write(f"{chosen[name]} {register_name}\n")

    with open(args.report, "w") as stream:
        stream.write(f"# revision 3 plan, written by scripts/metal_eco_r3.py\n")
        for key in sorted(found):
            stream.write(f"signal {key:14s} {proofs[key]}, e.g. {' '.join(sorted(found[key])[:4])}\n")
        for name, kind, inputs, out in LOGIC:
            instance = chosen[name]
            x, y = places[instance]
            stream.write(f"gate {name:14s} {instance:24s} at {x:8.3f} {y:8.3f}\n")
        for instance, pin, net, signal in connections:
            source = circuit.driver.get(net, (None,))[0]
            if source is None:
                source = next((other for other, other_pin, other_net, _ in connections
                               if other_net == net and other_pin in ("Y", "QN")), None)
            span = distance(places[source], places[instance]) if source in places else float("nan")
            stream.write(f"pin {instance + '/' + pin:40s} {net:24s} {signal:14s} {span:6.1f} um from its driver\n")
        stream.write(f"check {'failed: ' + ' '.join(failures) if failures else 'passed'}\n")
    print(open(args.report).read(), end="")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
