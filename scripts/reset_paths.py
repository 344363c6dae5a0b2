#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# reset_paths.py : endpoints of the asynchronous core reset
# ------------------------------------------------------------------------------
"""Usage: reset_paths.py (--design FILE | --rtl DIR) [--extra FILE]... [--top NAME] [options]
       reset_paths.py --self-test

Examples, from the repository:
  scripts/reset_paths.py --design design.json
  scripts/reset_paths.py --design eco/lp/design.json
  scripts/reset_paths.py --rtl build/r2/src/rtl --extra veq1/rtl/veq1.sv --top veq1 --reset-port rst_n

Yosys elaborates and flattens the RTL with the SRAM models and the clock gate kept as black boxes. Every
register with an asynchronous reset, set or load, and every reset port that the design file marks as
not synchronous, is a source. Its combinational fan-out is traced bit by bit up to registers, SRAM pins,
clock gate pins and output ports. A register counts as cleared when, with the sources at their reset
values, it loads a constant at every edge of a running clock (a synchronous reset that opt_dff
recognized, or D and enable that the reset fixes). The endpoints are classed as follows.

  class          endpoint                                                      result
  sram           input pin of an SRAM macro                                    finding
  gate-sram      enable of a clock gate that clocks an SRAM                    finding
  register       D or enable of a register that the reset does not clear       finding
  gate-register  enable of a clock gate that clocks such a register (no SRAM)  reported
  clock          clock pin of a register, clock or test pin of a clock gate    finding
  gate-reset     enable of a clock gate that clocks only cleared registers     allowed
  sync-reset     reset, D or enable of a cleared register                      allowed
  retime         D of a register that is the reset or its inverse              allowed
  async          asynchronous pin of a register                                allowed
  output         top output port                                               reported

Bits are numbered from 0 at the least significant bit of each register.

Exits 0 with no finding, 1 on a finding and 2 when the design cannot be read or classed. The last line
printed starts with PASS or FAIL.
"""

import argparse
import json
import pathlib
import re
import shutil
import subprocess
import sys
import tempfile
from collections import defaultdict, deque

REPOSITORY = pathlib.Path(__file__).resolve().parent.parent
DEFAULT_GATE = "veq_clock_gate"
GATE_ENABLE = "enable"
GATE_CLOCK_OUT = "gated_clk"


class RunError(Exception):
    pass


# ------------------------------------------------------------------------------
# Cell kinds
# ------------------------------------------------------------------------------

ASYNC_FLOPS = {"$adff", "$adffe", "$aldff", "$aldffe", "$dffsr", "$dffsre", "$sr", "$adlatch", "$dlatchsr"}
SYNC_FLOPS = {"$dff", "$dffe", "$sdff", "$sdffe", "$sdffce", "$ff", "$dlatch"}
IGNORED = {"$check", "$assert", "$assume", "$cover", "$live", "$fair", "$print", "$scopeinfo"}

BITWISE = {"$not", "$pos", "$buf", "$and", "$or", "$xor", "$xnor", "$bwmux"}
COMBINATIONAL = BITWISE | {
    "$neg", "$reduce_and", "$reduce_or", "$reduce_xor", "$reduce_xnor", "$reduce_bool",
    "$shl", "$shr", "$sshl", "$sshr", "$shift", "$shiftx", "$lt", "$le", "$eq", "$ne", "$eqx",
    "$nex", "$ge", "$gt", "$add", "$sub", "$mul", "$div", "$mod", "$divfloor", "$modfloor",
    "$pow", "$logic_not", "$logic_and", "$logic_or", "$mux", "$pmux", "$bmux", "$demux",
    "$lut", "$sop", "$slice", "$concat", "$alu", "$fa", "$lcu", "$macc", "$macc_v2",
    "$tribuf", "$initstate", "$anyconst", "$anyseq", "$allconst", "$allseq",
}
INVERTERS = {"$not", "$logic_not"}
PASS_THROUGH = {"$buf", "$pos"}


# ------------------------------------------------------------------------------
# Inputs
# ------------------------------------------------------------------------------

def resolve(name, base):
    path = pathlib.Path(name)
    if path.is_absolute():
        return path
    for root in (pathlib.Path.cwd(), base, REPOSITORY):
        if (root / path).exists():
            return root / path
    raise RunError(f"source file not found: {name}")


def design_inputs(options):
    sources, macros, reset_ports, top = [], [], [], None
    if options.design:
        design_file = pathlib.Path(options.design)
        try:
            design = json.loads(design_file.read_text())
        except (OSError, ValueError) as error:
            raise RunError(f"cannot read {design_file}: {error}")
        base = design_file.resolve().parent
        sources = [resolve(name, base) for name in design.get("files", [])]
        macros = list(design.get("macros", []))
        top = design.get("top")
        for reset in [design.get("reset")] + list(design.get("more_resets", [])):
            if reset and not reset.get("sync", False) and reset.get("port"):
                reset_ports.append((reset["port"], reset.get("active", "low") == "low"))
    if options.rtl:
        folder = pathlib.Path(options.rtl)
        if not folder.is_dir():
            raise RunError(f"no RTL folder {folder}")
        sources += sorted(folder.glob("*.sv")) + sorted(folder.glob("*.v"))
    sources += [resolve(name, pathlib.Path.cwd()) for name in options.extra]
    top = options.top or top
    if not top:
        raise RunError("no top module given")
    if not sources:
        raise RunError("no source files")
    if options.reset_port:
        reset_ports = []
        for given in options.reset_port:
            port, _, level = given.partition(":")
            if level not in ("", "low", "high"):
                raise RunError(f"reset port {given}: the level is low or high")
            reset_ports.append((port, level != "high"))

    # SRAM models
    if options.models:
        model_folder = pathlib.Path(options.models)
    else:
        beside = sources[0].resolve().parent.parent / "sim"
        model_folder = beside if beside.is_dir() else REPOSITORY / "sim"
    models = sorted(model_folder.glob("*.v"))
    if not models:
        raise RunError(f"no SRAM models in {model_folder}")
    model_modules = {}
    for model in models:
        for name in re.findall(r"^\s*module\s+(\w+)", model.read_text(), re.M):
            model_modules[name] = model
    for macro in macros:
        if macro not in model_modules:
            raise RunError(f"macro {macro} has no model in {model_folder}")
    return sources, sorted(set(models)), set(macros or model_modules), reset_ports, top


def split_gate(sources, gate):
    gate_files, other = [], []
    for source in sources:
        text = source.read_text()
        modules = re.findall(r"^\s*module\s+(\w+)", text, re.M)
        if gate in modules:
            if len(modules) != 1:
                raise RunError(f"{source} holds other modules beside the clock gate {gate}")
            gate_files.append(source)
        else:
            other.append(source)
    if len(gate_files) > 1:
        raise RunError(f"clock gate {gate} is defined in more than one file")
    return gate_files, other


# ------------------------------------------------------------------------------
# Elaboration
# ------------------------------------------------------------------------------

def elaborate(sources, models, gate, top, work, timeout):
    gate_files, other = split_gate(sources, gate)
    names_file = work / "registers.json"
    netlist_file = work / "netlist.json"
    lines = [f"read_verilog -lib {' '.join(str(model) for model in models)}"]
    if gate_files:
        lines.append(f"read_verilog -lib -sv {gate_files[0]}")
    lines += [
        f"read_slang --top {top} {' '.join(str(source) for source in other)}",
        f"hierarchy -check -top {top}",
        "proc",
        "flatten",
        "opt_expr",
        "opt_clean",
        "memory -nordff",
        "opt_expr",
        "opt_clean",
        # Register names survive only up to here: opt_dff slices cells and renames them.
        f"write_json {names_file}",
        "opt_dff",
        "opt_clean",
        f"write_json {netlist_file}",
    ]
    script = work / "reset_paths.ys"
    script.write_text("\n".join(lines) + "\n")
    yosys = shutil.which("yosys")
    if not yosys:
        raise RunError("yosys not found")
    log = work / "yosys.log"
    try:
        result = subprocess.run([yosys, "-q", "-l", str(log), "-s", str(script)],
                                capture_output=True, text=True, timeout=timeout)
    except subprocess.TimeoutExpired:
        raise RunError(f"yosys did not finish in {timeout} s")
    if result.returncode != 0:
        lines = log.read_text(errors="replace").splitlines() if log.exists() else []
        shown = [line for line in lines if re.search(r"error", line, re.I)][:15]
        shown = shown or (result.stderr or result.stdout).strip().splitlines()[-15:]
        raise RunError("yosys failed:\n    " + "\n    ".join(shown))
    try:
        netlist = json.loads(netlist_file.read_text())["modules"][top]
        registers = json.loads(names_file.read_text())["modules"].get(top, {"cells": {}})
    except (OSError, ValueError, KeyError) as error:
        raise RunError(f"cannot read the netlist of {top}: {error}")
    return netlist, registers


# ------------------------------------------------------------------------------
# Names
# ------------------------------------------------------------------------------

def register_names(registers, netlist):
    """Q bit -> (register, bit), from the flop cells as read_slang and memory_map named them.

    Bit numbers differ between two netlists written by Yosys, so a bit is carried over from the
    netlist before opt_dff by the public wire names it has in both.
    """
    aliases = defaultdict(list)
    for name, net in registers["netnames"].items():
        if not net.get("hide_name"):
            for index, bit in enumerate(net["bits"]):
                aliases[bit].append((name, index))
    named = {}
    for cell_name, cell in registers["cells"].items():
        if cell["type"] not in ASYNC_FLOPS | SYNC_FLOPS:
            continue
        if cell_name.startswith("$driver$"):
            name = cell_name[len("$driver$"):]
        elif cell_name.startswith("$memory\\"):
            name = cell_name[len("$memory\\"):].rsplit("$", 1)[0]
        else:
            name = cell_name.lstrip("\\")
        offset = 0
        match = re.fullmatch(r"(.*)\[(\d+):(\d+)\]", name)
        if match:
            name, offset = match.group(1), int(match.group(3))
        for index, bit in enumerate(cell["connections"].get("Q", [])):
            for alias in aliases.get(bit, []):
                named[alias] = (name, offset + index)
    names = {}
    for name, net in netlist["netnames"].items():
        for index, bit in enumerate(net["bits"]):
            if isinstance(bit, int) and (name, index) in named:
                names[bit] = named[(name, index)]
    return names


def net_names(netlist):
    """bit -> (wire, position, width), preferring the shallowest public alias."""
    best = {}
    for name, net in netlist["netnames"].items():
        if net.get("hide_name"):
            continue
        depth = name.count(".")
        width = len(net["bits"])
        offset = net.get("offset", 0)
        for index, bit in enumerate(net["bits"]):
            if not isinstance(bit, int):
                continue
            position = offset + (width - 1 - index if net.get("upto") else index)
            key = (depth, len(name), name)
            if bit not in best or key < best[bit][0]:
                best[bit] = (key, (name, position, width))
    return {bit: value[1] for bit, value in best.items()}


def ranges(bits):
    bits = sorted(set(bits))
    spans, start = [], None
    for index, bit in enumerate(bits):
        if start is None:
            start = bit
        if index + 1 == len(bits) or bits[index + 1] != bit + 1:
            spans.append(f"{bit}" if start == bit else f"{bit}:{start}")
            start = None
    return ",".join(reversed(spans))


# ------------------------------------------------------------------------------
# Netlist
# ------------------------------------------------------------------------------

def input_ports(cell):
    directions = cell.get("port_directions", {})
    return [port for port in cell["connections"] if directions.get(port) == "input"]


def output_ports(cell):
    directions = cell.get("port_directions", {})
    return [port for port in cell["connections"] if directions.get(port) == "output"]


def parameter(cell, name, default=0):
    value = cell["parameters"].get(name)
    if value is None:
        return default
    if isinstance(value, int):
        return value
    return int(value, 2) if set(value) <= {"0", "1"} else default


def parameter_bits(cell, name, width):
    value = cell["parameters"].get(name, "")
    if isinstance(value, int):
        value = format(value, f"0{width}b")
    bits = [{"0": 0, "1": 1}.get(char) for char in reversed(value)]
    return (bits + [None] * width)[:width]


class Netlist:
    def __init__(self, module, macros, gate):
        self.cells = module["cells"]
        self.ports = module["ports"]
        self.macros = macros
        self.gate = gate
        self.loads = defaultdict(list)
        self.drivers = {}
        unknown = defaultdict(int)
        for name, cell in self.cells.items():
            kind = cell["type"]
            if kind in macros or kind == gate:
                if not cell.get("port_directions"):
                    raise RunError(f"black box {kind} has no port directions")
            elif not (kind in COMBINATIONAL or kind in ASYNC_FLOPS or kind in SYNC_FLOPS or kind in IGNORED):
                unknown[kind] += 1
                continue
            if kind in IGNORED:
                continue
            for port in input_ports(cell):
                for index, bit in enumerate(cell["connections"][port]):
                    if isinstance(bit, int):
                        self.loads[bit].append((name, port, index))
            for port in output_ports(cell):
                for index, bit in enumerate(cell["connections"][port]):
                    if isinstance(bit, int):
                        self.drivers[bit] = (name, port, index)
        if unknown:
            listed = ", ".join(f"{kind} ({count})" for kind, count in sorted(unknown.items()))
            raise RunError(f"unknown cell types: {listed}")


# ------------------------------------------------------------------------------
# Sources and cone
# ------------------------------------------------------------------------------

def find_sources(netlist, reset_ports):
    """Asynchronous bits -> (name, value while the reset is asserted)."""
    sources = {}
    for name, cell in netlist.cells.items():
        kind = cell["type"]
        if kind not in ASYNC_FLOPS:
            continue
        q_bits = cell["connections"]["Q"]
        if kind in ("$adff", "$adffe"):
            values = parameter_bits(cell, "ARST_VALUE", len(q_bits))
        elif kind in ("$aldff", "$aldffe"):
            values = [{"0": 0, "1": 1}.get(bit) if isinstance(bit, str) else None for bit in cell["connections"]["AD"]]
        else:
            values = [None] * len(q_bits)
        for bit, value in zip(q_bits, values):
            if isinstance(bit, int):
                sources[bit] = (name, value)
    for port, active_low in reset_ports:
        if port not in netlist.ports or netlist.ports[port]["direction"] != "input":
            raise RunError(f"reset port {port} is not an input of the top")
        for bit in netlist.ports[port]["bits"]:
            sources[bit] = (port, 0 if active_low else 1)
    if not sources:
        raise RunError("no asynchronous reset source: no register with an asynchronous reset and no reset port")
    return sources


def combinational_fanout(cell, port, index):
    kind = cell["type"]
    connections = cell["connections"]
    width = len(connections.get("Y", []))
    if kind in BITWISE and len(connections[port]) == width:
        return [connections["Y"][index]]
    if kind == "$mux" and port in ("A", "B"):
        return [connections["Y"][index]]
    if kind == "$pmux" and port in ("A", "B"):
        return [connections["Y"][index % width]]
    return [bit for out in output_ports(cell) for bit in connections[out]]


def trace(netlist, sources):
    parent = {bit: None for bit in sources}
    reached = defaultdict(lambda: defaultdict(dict))
    queue = deque(sources)
    while queue:
        bit = queue.popleft()
        for name, port, index in netlist.loads[bit]:
            cell = netlist.cells[name]
            if cell["type"] in COMBINATIONAL:
                for out in combinational_fanout(cell, port, index):
                    if isinstance(out, int) and out not in parent:
                        parent[out] = bit
                        queue.append(out)
            else:
                reached[name][port].setdefault(index, bit)
    return parent, reached


# ------------------------------------------------------------------------------
# Values while the reset is asserted
# ------------------------------------------------------------------------------

def extend(values, width, signed):
    if len(values) >= width:
        return values[:width]
    fill = values[-1] if signed and values else 0
    return values + [fill] * (width - len(values))


def reduce_or(values):
    if 1 in values:
        return 1
    return 0 if all(value == 0 for value in values) else None


def reduce_and(values):
    if 0 in values:
        return 0
    return 1 if all(value == 1 for value in values) else None


def invert(value):
    return None if value is None else 1 - value


def evaluate(cell, value_of):
    """Known output bits of a combinational cell from its known input bits."""
    kind = cell["type"]
    connections = cell["connections"]
    width = len(connections.get("Y", []))
    inputs = {port: [value_of(bit) for bit in connections[port]] for port in input_ports(cell)}
    a_signed = parameter(cell, "A_SIGNED")
    b_signed = parameter(cell, "B_SIGNED")
    if kind in ("$not", "$pos", "$buf"):
        values = extend(inputs["A"], width, a_signed)
        return [invert(value) for value in values] if kind == "$not" else values
    if kind in ("$and", "$or", "$xor", "$xnor"):
        a_values = extend(inputs["A"], width, a_signed)
        b_values = extend(inputs["B"], width, b_signed)
        result = []
        for a_value, b_value in zip(a_values, b_values):
            if kind == "$and":
                result.append(reduce_and([a_value, b_value]))
            elif kind == "$or":
                result.append(reduce_or([a_value, b_value]))
            elif a_value is None or b_value is None:
                result.append(None)
            else:
                result.append((a_value ^ b_value) ^ (kind == "$xnor"))
        return result
    if kind == "$mux":
        select = inputs["S"][0]
        if select is not None:
            return inputs["B"] if select else inputs["A"]
        return [a if a == b else None for a, b in zip(inputs["A"], inputs["B"])]
    if kind == "$bwmux":
        return [b if s == 1 else a if s == 0 else (a if a == b else None)
                for a, b, s in zip(inputs["A"], inputs["B"], inputs["S"])]
    if kind == "$pmux":
        selects = inputs["S"]
        if 1 in selects and selects.count(1) == 1 and all(value == 0 for i, value in enumerate(selects)
                                                           if i != selects.index(1)):
            index = selects.index(1)
            return inputs["B"][index * width:(index + 1) * width]
        candidates = [inputs["A"]] if 1 not in selects else []
        candidates += [inputs["B"][i * width:(i + 1) * width] for i, value in enumerate(selects) if value != 0]
        if not candidates or (selects.count(1) > 1):
            return [None] * width
        return [column[0] if all(item == column[0] for item in column) else None for column in zip(*candidates)]
    single = None
    if kind in ("$reduce_or", "$reduce_bool"):
        single = reduce_or(inputs["A"])
    elif kind == "$reduce_and":
        single = reduce_and(inputs["A"])
    elif kind in ("$reduce_xor", "$reduce_xnor"):
        if None not in inputs["A"]:
            single = (sum(inputs["A"]) & 1) ^ (kind == "$reduce_xnor")
    elif kind == "$logic_not":
        single = invert(reduce_or(inputs["A"]))
    elif kind == "$logic_and":
        single = reduce_and([reduce_or(inputs["A"]), reduce_or(inputs["B"])])
    elif kind == "$logic_or":
        single = reduce_or([reduce_or(inputs["A"]), reduce_or(inputs["B"])])
    elif kind in ("$eq", "$ne", "$eqx", "$nex"):
        size = max(len(inputs["A"]), len(inputs["B"]))
        pairs = list(zip(extend(inputs["A"], size, a_signed), extend(inputs["B"], size, b_signed)))
        if any(a is not None and b is not None and a != b for a, b in pairs):
            equal = 0
        elif all(a is not None and b is not None for a, b in pairs):
            equal = 1
        else:
            equal = None
        single = equal if kind in ("$eq", "$eqx") else invert(equal)
    else:
        return [None] * sum(len(connections[port]) for port in output_ports(cell))
    return [single] + [0] * (width - 1)


def reset_values(netlist, sources):
    values = {bit: value for bit, (_, value) in sources.items() if value is not None}

    def value_of(bit):
        if isinstance(bit, int):
            return values.get(bit)
        return {"0": 0, "1": 1}.get(bit)

    queue = deque(name for name, cell in netlist.cells.items() if cell["type"] in COMBINATIONAL)
    queued = set(queue)
    while queue:
        name = queue.popleft()
        queued.discard(name)
        cell = netlist.cells[name]
        outputs = [bit for port in output_ports(cell) for bit in cell["connections"][port]]
        for bit, value in zip(outputs, evaluate(cell, value_of)):
            if value is None or not isinstance(bit, int) or bit in values:
                continue
            values[bit] = value
            for load, _, _ in netlist.loads[bit]:
                if netlist.cells[load]["type"] in COMBINATIONAL and load not in queued:
                    queued.add(load)
                    queue.append(load)
    return value_of


# ------------------------------------------------------------------------------
# Registers
# ------------------------------------------------------------------------------

def active(cell, pin, value_of, polarity):
    value = value_of(cell["connections"][pin][0])
    if value is None:
        return None
    return value == parameter(cell, polarity, 1)


def clock_runs(netlist, clock_bit, value_of, depth=0):
    """False when the register's clock is gated off, or may be, while the reset is asserted."""
    driver = netlist.drivers.get(clock_bit)
    if driver is None or depth > 8:
        return True
    name, port, _ = driver
    cell = netlist.cells[name]
    if cell["type"] == netlist.gate and port == GATE_CLOCK_OUT:
        if value_of(cell["connections"][GATE_ENABLE][0]) != 1:
            return False
        return clock_runs(netlist, cell["connections"]["clk"][0], value_of, depth + 1)
    return True


def cleared(netlist, name, index, value_of):
    """The bit loads a constant at every clock edge while the reset is asserted."""
    cell = netlist.cells[name]
    kind = cell["type"]
    if kind in ASYNC_FLOPS:
        return True
    connections = cell["connections"]
    width = len(connections["Q"])
    data = value_of(connections["D"][index])
    enable = active(cell, "EN", value_of, "EN_POLARITY") if "EN" in connections else True
    reset = active(cell, "SRST", value_of, "SRST_POLARITY") if "SRST" in connections else False
    reset_value = parameter_bits(cell, "SRST_VALUE", width)[index] if "SRST" in connections else None
    loads_data = data is not None and (reset is False or data == reset_value)
    if kind == "$sdffce":
        constant = enable is True and (reset is True or loads_data)
    elif kind == "$sdffe" or kind == "$sdff":
        constant = reset is True or (enable is True and loads_data)
    else:
        constant = enable is True and loads_data
    if "CLK" not in connections or not constant:
        return constant
    return clock_runs(netlist, connections["CLK"][0], value_of)


def is_reset_copy(netlist, bit, sources):
    inverted = 0
    while bit not in sources:
        if bit not in netlist.drivers:
            return False
        name, _, _ = netlist.drivers[bit]
        cell = netlist.cells[name]
        if cell["type"] not in INVERTERS | PASS_THROUGH or len(cell["connections"]["A"]) != 1:
            return False
        inverted += cell["type"] in INVERTERS
        bit = cell["connections"]["A"][0]
    return inverted <= 1


def gate_loads(netlist, gate_name):
    """Register bits, SRAMs and other loads behind a clock gate, through further gates and logic."""
    found = {"registers": set(), "srams": set(), "other": set()}
    seen = set()
    queue = deque(bit for bit in netlist.cells[gate_name]["connections"][GATE_CLOCK_OUT] if isinstance(bit, int))
    while queue:
        bit = queue.popleft()
        if bit in seen:
            continue
        seen.add(bit)
        for name, port, _ in netlist.loads[bit]:
            cell = netlist.cells[name]
            kind = cell["type"]
            if kind in netlist.macros:
                found["srams"].add(name)
            elif kind == netlist.gate and port == "clk":
                queue.extend(b for b in cell["connections"][GATE_CLOCK_OUT] if isinstance(b, int))
            elif (kind in SYNC_FLOPS or kind in ASYNC_FLOPS) and port == "CLK":
                found["registers"].add(name)
            elif kind in COMBINATIONAL:
                queue.extend(b for out in output_ports(cell) for b in cell["connections"][out] if isinstance(b, int))
            else:
                found["other"].add(f"{name}.{port}")
    return found


# ------------------------------------------------------------------------------
# Endpoints
# ------------------------------------------------------------------------------

class Endpoints:
    def __init__(self, register_of):
        self.register_of = register_of
        self.rows = defaultdict(lambda: defaultdict(set))
        self.first = {}
        self.notes = defaultdict(set)

    def add(self, kind, name, port, position, first, note=None):
        key = (kind, name)
        self.rows[key][port].add(position)
        self.first.setdefault(key, first)
        if note:
            self.notes[key].add(note)

    def add_register(self, kind, netlist, cell_name, port, index, first, note=None):
        q_bit = netlist.cells[cell_name]["connections"]["Q"][index]
        register, position = self.register_of(q_bit, cell_name, index)
        self.add(kind, register, port, position, first, note)


def classify(netlist, sources, parent, reached, value_of, register_of):
    endpoints = Endpoints(register_of)
    gates = {}
    for name, pins in reached.items():
        cell = netlist.cells[name]
        kind = cell["type"]
        first = next(iter(next(iter(pins.values())).values()))
        if kind in netlist.macros:
            for port, bits in pins.items():
                for index in bits:
                    endpoints.add("sram", name, port, index, first)
            continue
        if kind == netlist.gate:
            if set(pins) - {GATE_ENABLE}:
                for port in set(pins) - {GATE_ENABLE}:
                    endpoints.add("clock", name, port, 0, first)
                continue
            clocked = gate_loads(netlist, name)
            registers, uncleared = set(), set()
            for register in clocked["registers"]:
                q_bits = netlist.cells[register]["connections"]["Q"]
                for index, q_bit in enumerate(q_bits):
                    register_name = register_of(q_bit, register, index)[0]
                    registers.add(register_name)
                    if not cleared(netlist, register, index, value_of):
                        uncleared.add(register_name)
            if clocked["srams"]:
                gate_class = "gate-sram"
            elif uncleared or clocked["other"]:
                gate_class = "gate-register"
            else:
                gate_class = "gate-reset"
            endpoints.add(gate_class, name, GATE_ENABLE, 0, first)
            gates[name] = {"srams": sorted(clocked["srams"]), "registers": len(registers),
                           "uncleared": sorted(uncleared), "other": sorted(clocked["other"])}
            continue
        if kind in ASYNC_FLOPS:
            for port, bits in pins.items():
                for index in (bits if len(cell["connections"][port]) > 1 else range(len(cell["connections"]["Q"]))):
                    endpoints.add_register("clock" if port == "CLK" else "async", netlist, name, port, index, first)
            continue
        width = len(cell["connections"]["Q"])
        control_reached = set(pins) & {"EN", "SRST", "CLK"}
        for port, bits in pins.items():
            indices = list(bits) if len(cell["connections"][port]) == width else range(width)
            for index in indices:
                if port == "CLK":
                    endpoints.add_register("clock", netlist, name, port, index, first)
                elif (port == "D" and not control_reached and kind in ("$dff", "$dffe")
                      and is_reset_copy(netlist, cell["connections"]["D"][index], sources)):
                    endpoints.add_register("retime", netlist, name, port, index, first)
                elif cleared(netlist, name, index, value_of):
                    note = "srst" if "SRST" in pins else "by logic"
                    endpoints.add_register("sync-reset", netlist, name, port, index, first, note)
                else:
                    endpoints.add_register("register", netlist, name, port, index, first)

    for port, info in netlist.ports.items():
        if info["direction"] != "output":
            continue
        for index, bit in enumerate(info["bits"]):
            if isinstance(bit, int) and bit in parent:
                endpoints.add("output", port, "", index, bit)
    return endpoints, gates


# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------

CLASSES = [
    ("sram", True, "SRAM macro pins"),
    ("gate-sram", True, "enables of clock gates that clock an SRAM"),
    ("register", True, "registers that the reset does not clear (D or enable)"),
    ("gate-register", False, "enables of clock gates that clock registers the reset does not clear"),
    ("clock", True, "clock pins"),
    ("gate-reset", False, "enables of clock gates that clock only registers the reset clears"),
    ("sync-reset", False, "registers that the reset clears synchronously"),
    ("retime", False, "re-timing registers (D is the reset or its inverse)"),
    ("async", False, "asynchronous reset pins"),
    ("output", False, "output ports"),
]
FINDING_CLASSES = {kind for kind, is_finding, _ in CLASSES if is_finding}


def instance_of(name):
    return name.rsplit(".", 1)[0] if "." in name else "(top)"


def array_summary(names):
    counts = defaultdict(int)
    for name in names:
        counts[re.sub(r"\[\d+\]$", "[*]", name)] += 1
    return ", ".join(f"{name} ({count})" if count > 1 else name for name, count in sorted(counts.items()))


def pin_list(ports):
    return "  ".join(f"{port}[{ranges(positions)}]" for port, positions in sorted(ports.items()))


def report(endpoints, gates, netlist, parent, names, list_allowed):
    findings = 0
    for kind, is_finding, title in CLASSES:
        keys = sorted(key for key in endpoints.rows if key[0] == kind)
        if not keys:
            continue
        print(f"\n{'FINDING' if is_finding else 'allowed' if kind not in ('output', 'gate-register') else 'reported'} [{kind}] {title}")
        if kind == "sync-reset" and not list_allowed:
            by_instance = defaultdict(int)
            for _, name in keys:
                by_instance[instance_of(name)] += 1
            for instance, count in sorted(by_instance.items()):
                print(f"  {instance:<56} {count} registers")
            continue
        for key in keys:
            name = key[1]
            findings += is_finding
            cell = netlist.cells.get(name)
            label = f"{cell['type']:<18} " if cell and cell["type"] in netlist.macros | {netlist.gate} else ""
            notes = f"  ({', '.join(sorted(endpoints.notes[key]))})" if endpoints.notes.get(key) else ""
            print(f"  {name:<56} {label}{pin_list(endpoints.rows[key])}{notes}")
            if name in gates:
                clocked = gates[name]
                print(f"      clocks {clocked['registers']} registers"
                      + (f", SRAMs {', '.join(clocked['srams'])}" if clocked["srams"] else ""))
                if clocked["uncleared"]:
                    print(f"      not cleared: {array_summary(clocked['uncleared'])}")
                if clocked["other"]:
                    print(f"      other loads: {', '.join(clocked['other'])}")
            if is_finding:
                print(f"      via {path_names(endpoints.first[key], parent, names)}")
    return findings


def path_names(bit, parent, names, limit=6):
    shown = []
    while bit is not None:
        name = names.get(bit, (None,))[0]
        if name and (not shown or shown[-1] != name):
            shown.append(name)
        bit = parent[bit]
    shown.reverse()
    if len(shown) > limit:
        shown = shown[:2] + ["..."] + shown[-(limit - 3):]
    return " > ".join(shown)


def endpoint_json(endpoints, gates):
    items = []
    for (kind, name), ports in sorted(endpoints.rows.items()):
        item = {"class": kind, "name": name, "pins": {port: sorted(bits) for port, bits in ports.items()},
                "finding": kind in FINDING_CLASSES}
        if name in gates:
            item["clocks"] = gates[name]
        items.append(item)
    return items


# ------------------------------------------------------------------------------
# Self-test
# ------------------------------------------------------------------------------

SELF_TEST = [
    ("reset_paths_good", 0, {("gate-reset", "u_data_gate"), ("sync-reset", "count"), ("sync-reset", "pipe"),
                             ("retime", "rst_timed"), ("async", "sync_stage1"), ("async", "sync_stage2")}),
    ("reset_paths_bad", 1, {("sram", "u_ram"), ("gate-sram", "u_sram_gate"), ("register", "shadow"),
                            ("gate-register", "u_data_gate"), ("sync-reset", "count"), ("async", "sync_stage1"),
                            ("async", "sync_stage2")}),
    ("reset_paths_unknown", 2, None),
]
UNKNOWN_CASE = """module reset_paths_unknown (input logic clk, input logic rst_n, output logic q);
  no_such_cell u_cell (.clk(clk), .rst_n(rst_n), .q(q));
endmodule
"""


def self_test():
    failed = 0
    with tempfile.TemporaryDirectory(prefix="reset_paths.") as folder:
        for top, expected, classes in SELF_TEST:
            case = REPOSITORY / "tests/cases" / f"{top}.sv"
            if classes is None:
                case = pathlib.Path(folder) / f"{top}.sv"
                case.write_text(UNKNOWN_CASE)
            result_file = pathlib.Path(folder) / f"{top}.json"
            command = [sys.executable, __file__, "--top", top, "--models", str(REPOSITORY / "sim"),
                       "--reset-port", "rst_n", "--extra", str(REPOSITORY / "rtl/veq_clock_gate.sv"),
                       "--extra", str(case), "--json", str(result_file)]
            result = subprocess.run(command, capture_output=True, text=True, timeout=600)
            found = set()
            if result_file.exists():
                found = {(item["class"], item["name"]) for item in json.loads(result_file.read_text())}
            good = result.returncode == expected and (classes is None or found == classes)
            print(f"{'ok  ' if good else 'MISS'} {top}: exit {result.returncode}, expected {expected}")
            if not good:
                if classes is not None:
                    print(f"     missing {sorted(classes - found)}, unexpected {sorted(found - classes)}")
                print(result.stdout + result.stderr)
                failed += 1
    print("PASS" if not failed else "FAIL")
    return 1 if failed else 0


# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(usage=__doc__.split("\n\n")[0].replace("Usage: ", ""))
    parser.add_argument("--design", help="design description with top, files, macros and reset ports")
    parser.add_argument("--rtl", help="every *.sv and *.v file in this folder")
    parser.add_argument("--extra", action="append", default=[], help="another source file, repeatable")
    parser.add_argument("--top", help="top module, in place of the design file's")
    parser.add_argument("--models", help="folder of SRAM models (default: sim beside the RTL folder, else sim/)")
    parser.add_argument("--gate", default=DEFAULT_GATE, help="clock gate module kept as a black box")
    parser.add_argument("--reset-port", action="append",
                        help="asynchronous reset port, NAME or NAME:high, repeatable (default from the design file)")
    parser.add_argument("--allowed", action="store_true", help="list every cleared register")
    parser.add_argument("--json", help="write the endpoints to this file")
    parser.add_argument("--work", help="keep the Yosys script, log and netlists in this folder")
    parser.add_argument("--timeout", type=int, default=600, help="Yosys time limit in seconds")
    parser.add_argument("--self-test", action="store_true", help="run the good, bad and unreadable cases")
    options = parser.parse_args()
    if options.self_test:
        return self_test()
    if not (options.design or options.rtl or options.extra):
        parser.error("give --design, --rtl or --extra")

    temporary = None
    try:
        files, models, macros, reset_ports, top = design_inputs(options)
        if options.work:
            work = pathlib.Path(options.work)
            work.mkdir(parents=True, exist_ok=True)
        else:
            temporary = tempfile.TemporaryDirectory(prefix="reset_paths.")
            work = pathlib.Path(temporary.name)
        module, registers = elaborate(files, models, options.gate, top, work, options.timeout)
        netlist = Netlist(module, macros, options.gate)
        sources = find_sources(netlist, reset_ports)
        parent, reached = trace(netlist, sources)
        value_of = reset_values(netlist, sources)
        names = net_names(module)
        q_names = register_names(registers, module)

        def register_of(q_bit, cell_name, index):
            if q_bit in q_names:
                return q_names[q_bit]
            if q_bit in names:
                return names[q_bit][:2]
            return cell_name, index

        endpoints, gates = classify(netlist, sources, parent, reached, value_of, register_of)
        print(f"top {top}: {len(files)} source files, {len(netlist.cells)} cells")
        source_names = {register_of(bit, name, 0)[0] if name in netlist.cells else name
                        for bit, (name, _) in sources.items()}
        print(f"asynchronous sources: {', '.join(sorted(source_names))}")
        findings = report(endpoints, gates, netlist, parent, names, options.allowed)
        if options.json:
            pathlib.Path(options.json).write_text(json.dumps(endpoint_json(endpoints, gates), indent=1) + "\n")
    except (RunError, OSError, KeyError) as error:
        print(f"reset_paths.py: {error!r}" if isinstance(error, KeyError) else f"reset_paths.py: {error}",
              file=sys.stderr)
        print("FAIL (not checked)")
        return 2
    finally:
        if temporary:
            temporary.cleanup()

    print()
    if findings:
        print(f"FAIL {findings} endpoints see the asynchronous reset without a clock edge between")
        return 1
    reported = sum(1 for kind, _ in endpoints.rows if kind == "gate-register")
    print("PASS no SRAM pin, SRAM clock gate or register without a reset sees the asynchronous reset"
          + (f" ({reported} datapath clock gates reported)" if reported else ""))
    return 0


if __name__ == "__main__":
    sys.exit(main())
