#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# constant_registers.py : flip-flops of a netlist with a constant next state
# ------------------------------------------------------------------------------
"""Usage: constant_registers.py --netlist FILE --liberty FILE... [--out FILE] [--node-limit N] [--sat-timeout S]

A flip-flop is listed when a constant c exists such that every clock edge either keeps its value or loads c.
With the flip-flop at c and its asynchronous set and clear inactive, its next state must be c for every value
of the top inputs, the memory and clock-gate outputs and every other flip-flop. An asynchronous set or clear
that can be asserted must load c as well. A D input tied to c is the case in which the next state is c
whatever the flip-flop holds. Each flip-flop is judged over one clock edge with every other state free, so a
flip-flop held constant only by the reachable states of others is not listed.

Random simulation drops most flip-flops. A BDD of the next state decides the rest, and the SAT solver of
Yosys decides those whose BDD outgrows the node limit. The script exits 1 when a flip-flop stays undecided,
and 2 when an input cannot be read.
"""

import argparse
import gzip
import pathlib
import random
import re
import subprocess
import sys
import tempfile
import time


class ReadError(Exception):
    pass


# ------------------------------------------------------------------------------
# Liberty functions
# ------------------------------------------------------------------------------

FUNCTION_TOKEN = re.compile(r"\s*(?:([A-Za-z_][\w\[\]]*)|([01])|(.))")


def parse_function(text, where):
    tokens = []
    position = 0
    while position < len(text):
        match = FUNCTION_TOKEN.match(text, position)
        if match.end() == position:
            break
        position = match.end()
        if match.group(1):
            tokens.append(("name", match.group(1)))
        elif match.group(2):
            tokens.append(("const", int(match.group(2))))
        elif match.group(3):
            if match.group(3) not in "!'*&+|^()":
                raise ReadError(f"{where}: unexpected '{match.group(3)}' in function \"{text}\"")
            tokens.append(("op", match.group(3)))
    index = 0

    def peek():
        return tokens[index] if index < len(tokens) else ("end", None)

    def take():
        nonlocal index
        index += 1
        return tokens[index - 1]

    def primary():
        kind, value = take() if index < len(tokens) else ("end", None)
        if kind == "op" and value == "!":
            node = ("not", primary())
        elif kind == "op" and value == "(":
            node = disjunction()
            if take() != ("op", ")"):
                raise ReadError(f"{where}: unbalanced function \"{text}\"")
        elif kind == "name":
            node = ("pin", value)
        elif kind == "const":
            node = ("const", value)
        else:
            raise ReadError(f"{where}: cannot read function \"{text}\"")
        while peek() == ("op", "'"):
            take()
            node = ("not", node)
        return node

    def exclusive():
        node = primary()
        while peek() == ("op", "^"):
            take()
            node = ("xor", node, primary())
        return node

    def conjunction():
        node = exclusive()
        while True:
            kind, value = peek()
            if kind == "op" and value in "*&":
                take()
            elif not (kind in ("name", "const") or (kind == "op" and value in "!(")):
                return node
            node = ("and", node, exclusive())

    def disjunction():
        node = conjunction()
        while peek()[0] == "op" and peek()[1] in "+|":
            take()
            node = ("or", node, conjunction())
        return node

    tree = disjunction()
    if index != len(tokens):
        raise ReadError(f"{where}: cannot read function \"{text}\"")
    return tree


def function_pins(tree, found=None):
    found = [] if found is None else found
    if tree[0] == "pin":
        if tree[1] not in found:
            found.append(tree[1])
    elif tree[0] != "const":
        for child in tree[1:]:
            function_pins(child, found)
    return found


def python_expression(tree, names):
    kind = tree[0]
    if kind == "const":
        return "-1" if tree[1] else "0"
    if kind == "pin":
        return names[tree[1]]
    if kind == "not":
        return f"~{python_expression(tree[1], names)}"
    operator = {"and": "&", "or": "|", "xor": "^"}[kind]
    return f"({python_expression(tree[1], names)} {operator} {python_expression(tree[2], names)})"


def compile_function(tree):
    pins = function_pins(tree)
    names = {pin: f"v[{number}]" for number, pin in enumerate(pins)}
    return tree, pins, eval(f"lambda v: {python_expression(tree, names)}")


BUFFER = compile_function(("pin", "A"))
INVERTER = compile_function(("not", ("pin", "A")))


# ------------------------------------------------------------------------------
# Liberty cells
# ------------------------------------------------------------------------------

CELL_START = re.compile(r"^\s*cell\s*\(\s*\"?([\w$]+)\"?\s*\)\s*\{", re.M)
LIBERTY_TOKEN = re.compile(r"""
    ([A-Za-z_]\w*)\s*\(([^()]*)\)\s*\{          # group
  | (\})                                      # end of group
  | ([A-Za-z_]\w*)[ \t]*:[ \t]*("[^"]*"|[^;\n]*?)[ \t]*(?:;|\n)  # simple attribute, ";" optional
  | ([A-Za-z_]\w*)\s*\((?:[^()"]|"[^"]*")*\)\s*;  # complex attribute
""", re.X)


class Cell:
    def __init__(self, name):
        self.name = name
        self.inputs = set()
        self.outputs = {}
        self.buses = set()
        self.state = None
        self.stateful = False


def read_cell_group(name, text, where):
    cell = Cell(name)
    stack = []
    pin = None
    for match in LIBERTY_TOKEN.finditer(text):
        if match.group(1):
            kind, argument = match.group(1), match.group(2).strip().strip('"')
            stack.append(kind)
            if kind in ("pin", "bus") and len(stack) == 2:
                pin = {"name": argument, "bus": kind == "bus"}
            elif kind == "ff" and len(stack) == 2:
                variables = [word.strip().strip('"') for word in argument.split(",")]
                if len(variables) != 2:
                    raise ReadError(f"{where}: cell {name}: ff group with variables '{argument}'")
                cell.state = {"variables": variables}
            elif kind in ("latch", "ff_bank", "latch_bank", "statetable") and len(stack) == 2:
                cell.stateful = True
        elif match.group(3):
            if not stack:
                break
            kind = stack.pop()
            if kind in ("pin", "bus") and len(stack) == 1:
                if "direction" not in pin:
                    raise ReadError(f"{where}: cell {name}: pin {pin['name']} has no direction")
                if pin["bus"]:
                    cell.buses.add(pin["name"])
                if pin["direction"] == "input":
                    cell.inputs.add(pin["name"])
                elif pin["direction"] == "output":
                    cell.outputs[pin["name"]] = pin.get("function")
                elif pin["direction"] != "internal":
                    raise ReadError(f"{where}: cell {name}: pin {pin['name']} is {pin['direction']}")
                pin = None
            if not stack:
                break
        elif match.group(4):
            attribute, value = match.group(4), match.group(5).strip().strip('"')
            if len(stack) == 2 and stack[-1] in ("pin", "bus") and attribute == "three_state":
                raise ReadError(f"{where}: cell {name}: pin {pin['name']} has a three-state output")
            if len(stack) == 2 and stack[-1] in ("pin", "bus") and attribute in ("direction", "function"):
                pin[attribute] = value
            elif len(stack) == 2 and stack[-1] == "ff":
                cell.state[attribute] = value
    if stack:
        raise ReadError(f"{where}: cell {name} does not end")
    return cell


def read_liberty(paths, wanted):
    cells = {}
    for path in paths:
        opener = gzip.open if str(path).endswith(".gz") else open
        try:
            with opener(path, "rt", errors="replace") as stream:
                text = stream.read()
        except OSError as error:
            raise ReadError(f"cannot read {path}: {error}")
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S).replace("\\\n", " ")
        starts = list(CELL_START.finditer(text))
        if not starts:
            raise ReadError(f"{path}: no cells")
        for number, start in enumerate(starts):
            name = start.group(1)
            if name not in wanted:
                continue
            if name in cells:
                raise ReadError(f"{path}: cell {name} is also defined in {cells[name][1]}")
            end = starts[number + 1].start() if number + 1 < len(starts) else len(text)
            cells[name] = (read_cell_group(name, text[start.start():end], path), path)
    missing = sorted(set(wanted) - set(cells))
    if missing:
        raise ReadError(f"no Liberty cell for {', '.join(missing)}")
    return {name: entry[0] for name, entry in cells.items()}


def compile_cell(cell):
    where = f"cell {cell.name}"
    variables = cell.state["variables"] if cell.state else []
    known = set(cell.inputs) | set(variables)
    cell.functions = {}
    for pin, text in cell.outputs.items():
        if text is None:
            continue
        tree = parse_function(text, where)
        unknown = [name for name in function_pins(tree) if name not in known]
        if unknown:
            raise ReadError(f"{where}: function of {pin} names {', '.join(unknown)}")
        cell.functions[pin] = tree
    if cell.state:
        if "next_state" not in cell.state or "clocked_on" not in cell.state:
            raise ReadError(f"{where}: ff group without next_state or clocked_on")
        for attribute in ("next_state", "clear", "preset"):
            if attribute in cell.state:
                tree = parse_function(cell.state[attribute], where)
                unknown = [name for name in function_pins(tree) if name not in cell.inputs]
                if unknown:
                    raise ReadError(f"{where}: {attribute} names {', '.join(unknown)}")
                cell.state[attribute] = tree


# ------------------------------------------------------------------------------
# Netlist
# ------------------------------------------------------------------------------

VERILOG_TOKEN = re.compile(r"""
    (\s+|//[^\n]*|/\*.*?\*/)
  | \\(\S+)
  | ([A-Za-z_][\w$]*)
  | (\d*'[sS]?[bBoOdDhH]\s*[0-9a-fA-FxXzZ_?]+)
  | (\d+)
  | ([()\[\]{}.,;:=#])
""", re.X | re.S)

CONSTANT_NETS = ("1'b0", "1'b1")


class Netlist:
    def __init__(self):
        self.top = None
        self.ports = {}
        self.vectors = {}
        self.instances = []


def tokenize(text, path):
    tokens = []
    position = 0
    for match in VERILOG_TOKEN.finditer(text):
        if match.start() != position:
            break
        position = match.end()
        if match.group(1):
            continue
        if match.group(2):
            tokens.append(("name", match.group(2)))
        elif match.group(3):
            tokens.append(("name", match.group(3)))
        elif match.group(4):
            tokens.append(("based", match.group(4)))
        elif match.group(5):
            tokens.append(("number", match.group(5)))
        else:
            tokens.append(("mark", match.group(6)))
    if position != len(text):
        line = text.count("\n", 0, position) + 1
        raise ReadError(f"{path}:{line}: cannot read '{text[position:position + 20]}'")
    return tokens


def based_bits(literal, where):
    match = re.fullmatch(r"(\d*)'[sS]?([bBoOdDhH])\s*([0-9a-fA-F_]+)", literal)
    if not match or not match.group(1):
        raise ReadError(f"{where}: constant {literal} is not a sized 0/1 value")
    width = int(match.group(1))
    value = int(match.group(3).replace("_", ""), {"b": 2, "o": 8, "d": 10, "h": 16}[match.group(2).lower()])
    return [CONSTANT_NETS[(value >> bit) & 1] for bit in reversed(range(width))]


def read_netlist(path):
    try:
        text = pathlib.Path(path).read_text()
    except OSError as error:
        raise ReadError(f"cannot read {path}: {error}")
    tokens = tokenize(text, path)
    netlist = Netlist()
    index = 0

    def fail(message):
        raise ReadError(f"{path}: {message} near token {index} ({tokens[min(index, len(tokens) - 1)][1]})")

    def take(kind=None, value=None):
        nonlocal index
        if index >= len(tokens):
            fail("unexpected end")
        token = tokens[index]
        if (kind and token[0] != kind) or (value and token[1] != value):
            fail(f"expected {value or kind}")
        index += 1
        return token[1]

    def at(value):
        return index < len(tokens) and tokens[index][1] == value

    def integer():
        return int(take("number"))

    def bits_of(name):
        if name in netlist.vectors:
            return [f"{name}[{bit}]" for bit in netlist.vectors[name]]
        return [name]

    def expression():
        if at("{"):
            take()
            if index + 1 < len(tokens) and tokens[index][0] == "number" and tokens[index + 1][1] == "{":
                count = integer()
                inner = expression()
                take("mark", "}")
                return inner * count
            parts = []
            while True:
                parts += expression()
                if at("}"):
                    take()
                    return parts
                take("mark", ",")
        if tokens[index][0] == "based":
            return based_bits(take(), path)
        name = take("name")
        if at("["):
            take()
            high = integer()
            if at(":"):
                take()
                low = integer()
                take("mark", "]")
                step = -1 if high >= low else 1
                return [f"{name}[{bit}]" for bit in range(high, low + step, step)]
            take("mark", "]")
            return [f"{name}[{high}]"]
        return bits_of(name)

    take("name", "module")
    netlist.top = take("name")
    take("mark", "(")
    while not at(")"):
        take("name")
        if not at(")"):
            take("mark", ",")
    take("mark", ")")
    take("mark", ";")
    while not at("endmodule"):
        word = take("name")
        if word in ("input", "output", "inout", "wire"):
            bits = None
            if at("["):
                take()
                high = integer()
                take("mark", ":")
                low = integer()
                take("mark", "]")
                step = -1 if high >= low else 1
                bits = list(range(high, low + step, step))
            while True:
                name = take("name")
                if bits is not None:
                    netlist.vectors[name] = bits
                if word != "wire":
                    if word == "inout":
                        fail(f"inout port {name}")
                    netlist.ports[name] = word
                if at(";"):
                    take()
                    break
                take("mark", ",")
        elif word == "assign":
            target = expression()
            take("mark", "=")
            source = expression()
            take("mark", ";")
            if len(target) != len(source):
                fail("assignment of unequal widths")
            netlist.instances.append(("assign", None, list(zip(target, source))))
        else:
            if at("#"):
                fail(f"parameters on instance of {word}")
            name = take("name")
            take("mark", "(")
            connections = {}
            while not at(")"):
                take("mark", ".")
                pin = take("name")
                take("mark", "(")
                connections[pin] = [] if at(")") else expression()
                take("mark", ")")
                if not at(")"):
                    take("mark", ",")
            take("mark", ")")
            take("mark", ";")
            netlist.instances.append((word, name, connections))
    take("name", "endmodule")
    if index != len(tokens):
        fail("more than one module; the netlist must be flat")
    return netlist


# ------------------------------------------------------------------------------
# Circuit
# ------------------------------------------------------------------------------

class Circuit:
    """Nets are numbered. Every net has one driver: a source (top input, free cell output or the state of a
    flip-flop) or a gate, given as its compiled function and input nets."""

    def __init__(self):
        self.number = {}
        self.names = []
        self.gate = []
        self.source = []
        self.flops = []
        self.free_outputs = {}

    def net(self, name):
        if name not in self.number:
            self.number[name] = len(self.names)
            self.names.append(name)
            self.gate.append(None)
            self.source.append(None)
        return self.number[name]

    def drive(self, name, kind, value=None):
        net = self.net(name)
        if self.gate[net] is not None or self.source[net] is not None:
            raise ReadError(f"net {name} has more than one driver")
        if kind == "gate":
            self.gate[net] = value
        else:
            self.source[net] = kind


def build_circuit(netlist, cells):
    circuit = Circuit()
    for constant, value in zip(CONSTANT_NETS, (0, 1)):
        circuit.drive(constant, "gate", (compile_function(("const", value)), []))
    for name, direction in netlist.ports.items():
        if direction == "input":
            for bit in ([f"{name}[{index}]" for index in netlist.vectors[name]]
                        if name in netlist.vectors else [name]):
                circuit.drive(bit, "input")

    compiled = {}
    used = set()
    for kind, name, connections in netlist.instances:
        if kind == "assign":
            for target, source in connections:
                circuit.drive(target, "gate", (BUFFER, [circuit.net(source)]))
                used.add(source)
            continue
        cell = cells[kind]
        where = f"instance {name} ({kind})"
        for pin, nets in connections.items():
            if pin not in cell.inputs and pin not in cell.outputs:
                raise ReadError(f"{where}: no pin {pin} in the Liberty cell")
            if pin not in cell.buses and len(nets) > 1:
                raise ReadError(f"{where}: {len(nets)} nets on pin {pin}")

        def pin_net(pin):
            nets = connections.get(pin)
            if not nets:
                raise ReadError(f"{where}: pin {pin} is needed but not connected")
            used.add(nets[0])
            return circuit.net(nets[0])

        if kind not in compiled:
            compiled[kind] = {pin: compile_function(tree) for pin, tree in cell.functions.items()}
            if cell.state:
                compiled[kind]["state"] = {attribute: compile_function(cell.state[attribute])
                                           for attribute in ("next_state", "clear", "preset")
                                           if attribute in cell.state}
        functions = compiled[kind]

        state_nets = {}
        if cell.state:
            first, second = cell.state["variables"]
            state_nets[first] = circuit.net(f"{name}/{first}")
            circuit.drive(f"{name}/{first}", "state")
            state_nets[second] = circuit.net(f"{name}/{second}")
            circuit.drive(f"{name}/{second}", "gate", (INVERTER, [state_nets[first]]))
            flop = {"name": name, "cell": kind, "state": state_nets[first], "variable": first}
            for attribute, compiled_function in functions["state"].items():
                flop[attribute] = (compiled_function, [pin_net(pin) for pin in compiled_function[1]])
            next_tree = cell.state["next_state"]
            literal = next_tree[1] if next_tree[0] == "not" else next_tree
            flop["data_polarity"] = (literal[0] == "pin", next_tree[0] == "not")
            circuit.flops.append(flop)

        for pin, nets in connections.items():
            if pin not in cell.outputs or not nets:
                continue
            if pin in cell.functions:
                inputs = [state_nets[item] if item in state_nets else pin_net(item) for item in functions[pin][1]]
                circuit.drive(nets[0], "gate", (functions[pin], inputs))
            else:
                for net in nets:
                    if net in CONSTANT_NETS:
                        raise ReadError(f"{where}: output {pin} drives a constant")
                    circuit.drive(net, "free")
                circuit.free_outputs[kind] = circuit.free_outputs.get(kind, 0) + 1

    undriven = [name for name in used if circuit.gate[circuit.net(name)] is None
                and circuit.source[circuit.net(name)] is None]
    if undriven:
        raise ReadError(f"{len(undriven)} nets are read but never driven, such as {sorted(undriven)[:5]}")
    return circuit


def gate_order(circuit):
    order = []
    mark = [0] * len(circuit.names)
    for root in range(len(circuit.names)):
        if mark[root] or circuit.gate[root] is None:
            continue
        stack = [(root, 0)]
        while stack:
            net, step = stack.pop()
            if step == 0:
                if mark[net] == 2:
                    continue
                if mark[net] == 1:
                    raise ReadError(f"combinational loop through net {circuit.names[net]}")
                mark[net] = 1
                stack.append((net, 1))
                for child in circuit.gate[net][1]:
                    if circuit.gate[child] is not None and mark[child] != 2:
                        if mark[child] == 1:
                            raise ReadError(f"combinational loop through net {circuit.names[child]}")
                        stack.append((child, 0))
            elif mark[net] == 1:
                mark[net] = 2
                order.append(net)
    return order


# ------------------------------------------------------------------------------
# Random simulation
# ------------------------------------------------------------------------------

def biased_word(generator, lanes, depths):
    """A random word whose lanes come in groups, each with its own density of ones: one group per depth d,
    with density 2^-d when d > 0 and 1 - 2^-d when d < 0."""
    word = 0
    for depth in depths:
        part = generator.getrandbits(lanes)
        for _ in range(abs(depth) - 1):
            if depth > 0:
                part &= generator.getrandbits(lanes)
            else:
                part |= generator.getrandbits(lanes)
        word = (word << lanes) | part
    return word


# Sparse and dense lanes reach the rare conditions of decoders, counters and products.
DEPTHS = (1, 2, -2, 4, -4, 8, -8)


def candidates_by_simulation(circuit, order, lanes, rounds, seed):
    """Values c (0 or 1) of each flip-flop that no simulated pattern refutes."""
    generator = random.Random(seed)
    width = lanes * len(DEPTHS)
    mask = (1 << width) - 1
    open_values = {index: {0, 1} for index in range(len(circuit.flops))}
    for _ in range(rounds):
        values = [0] * len(circuit.names)
        for net, kind in enumerate(circuit.source):
            if kind is not None:
                values[net] = biased_word(generator, lanes, DEPTHS)
        for net in order:
            (_, _, function), inputs = circuit.gate[net]
            values[net] = function([values[child] for child in inputs]) & mask
        for index, flop in enumerate(circuit.flops):
            if not open_values[index]:
                continue

            def evaluate(attribute):
                if attribute not in flop:
                    return 0
                (_, _, function), inputs = flop[attribute]
                return function([values[child] for child in inputs]) & mask

            state = values[flop["state"]]
            following = evaluate("next_state")
            clear, preset = evaluate("clear"), evaluate("preset")
            quiet = ~(clear | preset) & mask
            for value in list(open_values[index]):
                held = state if value else ~state & mask
                wrong = ~following & mask if value else following
                if held & quiet & wrong or (value and clear) or (not value and preset):
                    open_values[index].discard(value)
    return open_values


# ------------------------------------------------------------------------------
# BDD
# ------------------------------------------------------------------------------

class NodeLimit(Exception):
    pass


TERMINAL_LEVEL = 1 << 60


class Diagram:
    def __init__(self, limit):
        self.limit = limit
        self.nodes = [(TERMINAL_LEVEL, 0, 0), (TERMINAL_LEVEL, 1, 1)]
        self.unique = {}
        self.memo = {}

    def variable(self, level):
        return self.make(level, 0, 1)

    def make(self, level, low, high):
        if low == high:
            return low
        key = (level, low, high)
        node = self.unique.get(key)
        if node is None:
            if len(self.nodes) >= self.limit:
                raise NodeLimit()
            node = len(self.nodes)
            self.nodes.append(key)
            self.unique[key] = node
        return node

    def cofactors(self, node, level):
        node_level, low, high = self.nodes[node]
        return (low, high) if node_level == level else (node, node)

    def apply(self, operator, left, right):
        if operator == "and":
            if left == 0 or right == 0:
                return 0
            if left == 1 or left == right:
                return right
            if right == 1:
                return left
        elif operator == "or":
            if left == 1 or right == 1:
                return 1
            if left == 0 or left == right:
                return right
            if right == 0:
                return left
        else:
            if left == right:
                return 0
            if left == 0:
                return right
            if right == 0:
                return left
        if left > right:
            left, right = right, left
        key = (operator, left, right)
        result = self.memo.get(key)
        if result is None:
            level = min(self.nodes[left][0], self.nodes[right][0])
            left_low, left_high = self.cofactors(left, level)
            right_low, right_high = self.cofactors(right, level)
            result = self.make(level, self.apply(operator, left_low, right_low),
                               self.apply(operator, left_high, right_high))
            self.memo[key] = result
        return result

    def negate(self, node):
        return self.apply("xor", node, 1)


def tree_to_diagram(diagram, tree, pins, operands):
    kind = tree[0]
    if kind == "const":
        return tree[1]
    if kind == "pin":
        return operands[pins.index(tree[1])]
    if kind == "not":
        return diagram.negate(tree_to_diagram(diagram, tree[1], pins, operands))
    return diagram.apply(kind, tree_to_diagram(diagram, tree[1], pins, operands),
                         tree_to_diagram(diagram, tree[2], pins, operands))


def decide(circuit, flop, values, limit):
    """Values c that the flip-flop provably keeps, each with whether its next state ignores its own value."""
    diagram = Diagram(limit)
    level = {}
    built = {}

    def net_diagram(root, state_value):
        stack = [root]
        while stack:
            net = stack[-1]
            if net in built:
                stack.pop()
                continue
            if net == flop["state"]:
                built[net] = state_value
            elif circuit.gate[net] is None:
                if net not in level:
                    level[net] = len(level)
                built[net] = diagram.variable(level[net])
            else:
                (tree, pins, _), inputs = circuit.gate[net]
                waiting = [child for child in inputs if child not in built]
                if waiting:
                    stack.extend(waiting)
                    continue
                built[net] = tree_to_diagram(diagram, tree, pins, [built[child] for child in inputs])
            stack.pop()
        return built[root]

    def attribute_diagram(attribute, state_value):
        if attribute not in flop:
            return 0
        (tree, pins, _), inputs = flop[attribute]
        return tree_to_diagram(diagram, tree, pins, [net_diagram(child, state_value) for child in inputs])

    def escapes(value, state_value):
        built.clear()
        clear = attribute_diagram("clear", state_value)
        preset = attribute_diagram("preset", state_value)
        following = attribute_diagram("next_state", state_value)
        quiet = diagram.negate(diagram.apply("or", clear, preset))
        wrong = diagram.negate(following) if value else following
        return diagram.apply("and", quiet, wrong), clear if value else preset

    kept = []
    for value in sorted(values):
        wrong, loads_other = escapes(value, value)
        if wrong == 0 and loads_other == 0:
            kept.append((value, escapes(value, 1 - value)[0] == 0))
    return kept


# ------------------------------------------------------------------------------
# SAT
# ------------------------------------------------------------------------------

def verilog_expression(tree, pins, operands):
    kind = tree[0]
    if kind == "const":
        return f"1'b{tree[1]}"
    if kind == "pin":
        return operands[pins.index(tree[1])]
    if kind == "not":
        return f"~{verilog_expression(tree[1], pins, operands)}"
    operator = {"and": "&", "or": "|", "xor": "^"}[kind]
    return (f"({verilog_expression(tree[1], pins, operands)} {operator} "
            f"{verilog_expression(tree[2], pins, operands)})")


def cone_module(circuit, flop, module):
    """The next state, set and clear of a flip-flop as a module whose outputs escapes_0 and escapes_1 are
    asserted when the flip-flop can leave 0 or 1, and moves_0 and moves_1 when it can load a value other than
    0 or 1 from the other value."""
    roots = [net for attribute in ("next_state", "clear", "preset") if attribute in flop
             for net in flop[attribute][1]]
    seen = set()
    order = []
    stack = [(net, False) for net in roots]
    while stack:
        net, done = stack.pop()
        if done:
            order.append(net)
            continue
        if net in seen:
            continue
        seen.add(net)
        stack.append((net, True))
        if circuit.gate[net] is not None and net != flop["state"]:
            stack.extend((child, False) for child in circuit.gate[net][1] if child not in seen)
    sources = [net for net in order if circuit.gate[net] is None or net == flop["state"]]
    lines = [f"module {module}(" + ", ".join(f"n{net}" for net in sources)
             + ", escapes_0, escapes_1, moves_0, moves_1);"]
    lines += [f"  input n{net};" for net in sources]
    lines.append("  output escapes_0, escapes_1, moves_0, moves_1;")
    for net in order:
        if net in sources:
            continue
        (tree, pins, _), inputs = circuit.gate[net]
        lines.append(f"  wire n{net} = {verilog_expression(tree, pins, [f'n{child}' for child in inputs])};")
    for attribute in ("next_state", "clear", "preset"):
        if attribute in flop:
            (tree, pins, _), inputs = flop[attribute]
            text = verilog_expression(tree, pins, [f"n{child}" for child in inputs])
        else:
            text = "1'b0"
        lines.append(f"  wire {attribute} = {text};")
    state = f"n{flop['state']}"
    lines += ["  wire quiet = ~(clear | preset);",
              f"  assign escapes_0 = (~{state} & quiet & next_state) | preset;",
              f"  assign escapes_1 = ({state} & quiet & ~next_state) | clear;",
              f"  assign moves_0 = {state} & quiet & next_state;",
              f"  assign moves_1 = ~{state} & quiet & ~next_state;",
              "endmodule", ""]
    return "\n".join(lines)


def prove_with_sat(circuit, flops, open_values, timeout):
    """Values kept by each flip-flop, proven by the SAT solver of Yosys, or None when a proof times out."""
    work = tempfile.TemporaryDirectory(prefix="constant_registers.")
    folder = pathlib.Path(work.name)
    modules = []
    script = [f"read_verilog {folder / 'cones.v'}"]
    with open(folder / "cones.v", "w") as stream:
        for index in flops:
            module = f"cone_{index}"
            stream.write(cone_module(circuit, circuit.flops[index], module))
            for value in sorted(open_values[index]):
                for output in (f"escapes_{value}", f"moves_{value}"):
                    modules.append((index, output))
                    script += [f"log @@ {index} {output}",
                               f"sat -prove {output} 0 -timeout {timeout} {module}"]
    (folder / "cones.ys").write_text("\n".join(script) + "\n")
    log = folder / "cones.log"
    try:
        result = subprocess.run(["yosys", "-q", "-l", str(log), "-s", str(folder / "cones.ys")],
                                stdout=subprocess.DEVNULL, stderr=subprocess.PIPE, text=True)
    except OSError as error:
        raise ReadError(f"cannot run yosys: {error}")
    if result.returncode != 0:
        raise ReadError(f"yosys exited {result.returncode}: {result.stderr.strip()[-400:]}")
    verdicts = {}
    current = None
    for line in log.read_text().splitlines():
        if line.startswith("@@ "):
            _, index, output = line.split()
            current = (int(index), output)
        elif current and "SAT proof finished" in line:
            verdicts[current] = "SUCCESS" in line
            current = None
    work.cleanup()

    decided = {}
    for index in flops:
        kept = []
        for value in sorted(open_values[index]):
            escapes = verdicts.get((index, f"escapes_{value}"))
            moves = verdicts.get((index, f"moves_{value}"))
            if escapes is None or (escapes and moves is None):
                kept = None
                break
            if escapes:
                kept.append((value, moves))
        decided[index] = kept
    return decided


# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------

def register_name(instance):
    return re.sub(r"\$_[A-Z0-9_]+_$", "", instance)


def pattern_of(name):
    return re.sub(r"\[\d+\]\.", "[*].", name)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--out")
    parser.add_argument("--node-limit", type=int, default=200000)
    parser.add_argument("--sat-timeout", type=int, default=60)
    parser.add_argument("--lanes", type=int, default=1024)
    parser.add_argument("--rounds", type=int, default=4)
    options = parser.parse_args()
    if options.node_limit < 1 or options.sat_timeout < 1 or options.lanes < 1 or options.rounds < 1:
        parser.error("limits, lanes and rounds must be positive")
    started = time.time()
    sys.setrecursionlimit(20000)

    try:
        netlist = read_netlist(options.netlist)
        kinds = {kind for kind, _, _ in netlist.instances if kind != "assign"}
        cells = read_liberty(options.liberty, kinds)
        for cell in cells.values():
            compile_cell(cell)
        circuit = build_circuit(netlist, cells)
        order = gate_order(circuit)
    except ReadError as error:
        print(f"constant_registers.py: {error}", file=sys.stderr)
        return 2
    stateful = sorted(kind for kind, cell in cells.items() if cell.stateful and not cell.state)

    open_values = candidates_by_simulation(circuit, order, options.lanes, options.rounds, seed=1)
    survivors = [index for index, values in open_values.items() if values]

    decided = {}
    hard = []
    for index in survivors:
        try:
            decided[index] = decide(circuit, circuit.flops[index], open_values[index], options.node_limit)
        except (NodeLimit, RecursionError):
            hard.append(index)
    if hard:
        try:
            decided.update(prove_with_sat(circuit, hard, open_values, options.sat_timeout))
        except ReadError as error:
            print(f"constant_registers.py: {error}", file=sys.stderr)
            return 2

    found = []
    undecided = []
    for index in survivors:
        flop = circuit.flops[index]
        kept = decided[index]
        if kept is None:
            undecided.append(flop["name"])
            continue
        if len(kept) > 1:
            found.append((flop["name"], flop["cell"], "-", "hold only"))
        elif kept:
            value, tied = kept[0]
            is_pin, inverted = flop["data_polarity"]
            shown = f"D={value ^ inverted}" if is_pin else f"{flop['variable']}={value}"
            found.append((flop["name"], flop["cell"], shown, "tied" if tied else "hold or load"))

    found.sort()
    lines = [f"# netlist  {options.netlist}",
             f"# top      {netlist.top}",
             f"# flip-flops {len(circuit.flops)}, simulated candidates {len(survivors)}, "
             f"constant next state {len(found)}, undecided {len(undecided)}"]
    if circuit.free_outputs:
        lines.append("# free cell outputs  " + ", ".join(f"{kind} {count}"
                                                        for kind, count in sorted(circuit.free_outputs.items())))
    if stateful:
        lines.append("# state held outside flip-flops  " + ", ".join(stateful))
    lines.append(f"# {'register':<60} {'cell':<26} {'value':<6} next state")
    for name, kind, shown, form in found:
        lines.append(f"{register_name(name):<62} {kind:<26} {shown:<6} {form}")
    for name in sorted(undecided):
        lines.append(f"{register_name(name):<62} undecided, SAT solver past {options.sat_timeout} s")
    report = "\n".join(lines) + "\n"
    if options.out:
        pathlib.Path(options.out).write_text(report)

    patterns = {}
    for name, _, shown, form in found:
        key = (pattern_of(register_name(name)), shown, form)
        patterns[key] = patterns.get(key, 0) + 1
    print(f"{netlist.top}: {len(found)} of {len(circuit.flops)} flip-flops with a constant next state, "
          f"{len(undecided)} undecided, {time.time() - started:.1f} s")
    for (pattern, shown, form), count in sorted(patterns.items()):
        print(f"  {count:>4}  {pattern:<60} {shown:<6} {form}")
    return 1 if undecided else 0


if __name__ == "__main__":
    sys.exit(main())
