#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# check_gate_enables.py : SRAM clock gates and their enables
# ------------------------------------------------------------------------------
"""Trace each SRAM clock pin of a flat netlist to its clock gate and prove that the pin's own enable
implies the gate's enable over the sources of both cones.

Exits 0 when every pin passes, 1 when a pin fails and 2 when a pin or an input cannot be judged.
"""

import argparse
import gzip
import os
import random
import re
import sys
from collections import defaultdict

ENABLE_OF_CLOCK = {"clk": "ce_in", "rclk": "ren_in", "wclk": "wen_in"}
GATE_PREFIX = "ICG"
GATE_ENABLE = "ENA"
GATE_TEST_ENABLE = "SE"
SCAN_ENABLE = "scan_en"
MAX_SOURCES = 24
MAX_NODES = 500000
PATH_LIMIT = 256
SEQUENTIAL_GROUPS = ("ff", "ff_bank", "latch", "latch_bank", "statetable", "memory")
OTHER_CORNERS = re.compile(r"_(TT|FF)_")

# Random patterns run only once the decision diagram has outgrown MAX_NODES. They can find a
# counterexample but never pass a pin.
RANDOM_ROUNDS = 16
RANDOM_WIDTH = 4096
RANDOM_SEED = 1


class ReadError(Exception):
    pass


class Undecided(Exception):
    pass


# ------------------------------------------------------------------------------
# Liberty functions
# ------------------------------------------------------------------------------

FUNCTION_TOKEN = re.compile(r"\s*(?:([A-Za-z_][\w\[\].]*)|([01])|([!'*&+|^()]))")


def parse_function(text):
    tokens = []
    position = 0
    text = text.strip()
    while position < len(text):
        match = FUNCTION_TOKEN.match(text, position)
        if not match or match.end() == position:
            raise ValueError(f"cannot read function '{text}'")
        position = match.end()
        if match.group(1):
            tokens.append(("name", match.group(1)))
        elif match.group(2):
            tokens.append(("const", int(match.group(2))))
        else:
            tokens.append(("op", match.group(3)))
    index = 0

    def peek():
        return tokens[index] if index < len(tokens) else (None, None)

    def starts_primary():
        kind, value = peek()
        return kind in ("name", "const") or (kind == "op" and value in ("(", "!"))

    def parse_or():
        nonlocal index
        tree = parse_and()
        while peek() in (("op", "+"), ("op", "|")):
            index += 1
            tree = ("or", tree, parse_and())
        return tree

    def parse_and():
        nonlocal index
        tree = parse_xor()
        while True:
            if peek() in (("op", "*"), ("op", "&")):
                index += 1
            elif not starts_primary():
                return tree
            tree = ("and", tree, parse_xor())

    def parse_xor():
        nonlocal index
        tree = parse_unary()
        while peek() == ("op", "^"):
            index += 1
            tree = ("xor", tree, parse_unary())
        return tree

    def parse_unary():
        nonlocal index
        if peek() == ("op", "!"):
            index += 1
            return ("not", parse_unary())
        tree = parse_primary()
        while peek() == ("op", "'"):
            index += 1
            tree = ("not", tree)
        return tree

    def parse_primary():
        nonlocal index
        kind, value = peek()
        index += 1
        if kind == "name":
            return ("var", value)
        if kind == "const":
            return ("const", value)
        if (kind, value) == ("op", "("):
            tree = parse_or()
            if peek() != ("op", ")"):
                raise ValueError(f"unbalanced parentheses in '{text}'")
            index += 1
            return tree
        raise ValueError(f"cannot read function '{text}'")

    tree = parse_or()
    if index != len(tokens):
        raise ValueError(f"cannot read function '{text}'")
    return tree


def function_names(tree):
    if tree[0] == "var":
        return {tree[1]}
    if tree[0] == "const":
        return set()
    names = set()
    for branch in tree[1:]:
        names |= function_names(branch)
    return names


def evaluate(tree, values, mask):
    kind = tree[0]
    if kind == "var":
        return values[tree[1]]
    if kind == "const":
        return mask if tree[1] else 0
    if kind == "not":
        return mask ^ evaluate(tree[1], values, mask)
    left = evaluate(tree[1], values, mask)
    right = evaluate(tree[2], values, mask)
    if kind == "and":
        return left & right
    if kind == "or":
        return left | right
    return left ^ right


# ------------------------------------------------------------------------------
# Liberty cells
# ------------------------------------------------------------------------------

LIBERTY_TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|\n|[{}();:,]|[^\s{}();:,"]+')
CELL_START = re.compile(r'\bcell\s*\(\s*"?([^\s")]+)"?\s*\)\s*\{')


class Group:
    def __init__(self, kind, arguments):
        self.kind = kind
        self.arguments = arguments
        self.attributes = {}
        self.groups = []


def parse_group(tokens, where):
    """One group from its header to its closing brace."""
    index = 0

    def statement_list(group):
        nonlocal index
        while index < len(tokens):
            token = tokens[index]
            if token == "}":
                index += 1
                return
            if token in (";", "\n"):
                index += 1
                continue
            name = token
            index += 1
            while index < len(tokens) and tokens[index] == "\n":
                index += 1
            if index >= len(tokens):
                break
            if tokens[index] == ":":
                index += 1
                value = []
                # A simple attribute may end at the line without a semicolon (area in the ASAP7 files).
                while index < len(tokens) and tokens[index] not in (";", "}", "\n"):
                    value.append(tokens[index])
                    index += 1
                group.attributes[name] = " ".join(value).strip('"')
            elif tokens[index] == "(":
                index += 1
                arguments = []
                while index < len(tokens) and tokens[index] != ")":
                    if tokens[index] not in (",", "\n"):
                        arguments.append(tokens[index].strip('"'))
                    index += 1
                index += 1
                while index < len(tokens) and tokens[index] == "\n":
                    index += 1
                if index < len(tokens) and tokens[index] == "{":
                    index += 1
                    child = Group(name, arguments)
                    statement_list(child)
                    group.groups.append(child)
                else:
                    group.attributes.setdefault(name, arguments)
            else:
                raise ReadError(f"{where}: cannot read Liberty near '{name} {tokens[index]}'")
        raise ReadError(f"{where}: group does not end")

    tokens = [token for token in tokens[:8] if token != "\n"] + tokens[8:]
    if len(tokens) < 5 or tokens[1] != "(" or tokens[3] != ")" or tokens[4] != "{":
        raise ReadError(f"{where}: cannot read cell header")
    cell = Group(tokens[0], [tokens[2].strip('"')])
    index = 5
    statement_list(cell)
    return cell


class Cell:
    def __init__(self, group):
        self.name = group.arguments[0]
        self.pins = {}
        self.functions = {}
        self.state = None
        self.sequential = False
        self.macro = group.attributes.get("is_macro_cell") == "true"
        self.gate = "clock_gating_integrated_cell" in group.attributes
        for child in group.groups:
            if child.kind in SEQUENTIAL_GROUPS:
                self.sequential = True
                if child.kind == "memory":
                    self.macro = True
                if child.kind in ("ff", "latch") and len(child.arguments) == 2:
                    self.state = tuple(child.arguments)
            if child.kind not in ("pin", "bus", "bundle"):
                continue
            direction = child.attributes.get("direction")
            for name in child.arguments:
                self.pins[name] = {
                    "direction": direction,
                    "clock": child.attributes.get("clock") == "true",
                    "function": child.attributes.get("function"),
                    "three_state": "three_state" in child.attributes,
                }
        self.sequential = self.sequential or self.gate or self.macro
        self.inputs = sorted(name for name, pin in self.pins.items() if pin["direction"] == "input")
        self.outputs = sorted(name for name, pin in self.pins.items() if pin["direction"] == "output")
        for name in self.outputs:
            text = self.pins[name]["function"]
            if text is None:
                continue
            if self.pins[name]["three_state"]:
                self.functions[name] = ValueError(f"{name} is a three-state output")
                continue
            try:
                self.functions[name] = parse_function(text)
            except ValueError as error:
                self.functions[name] = error

    def single_input_sense(self):
        """+1 for a buffer, -1 for an inverter, None for any other cell."""
        if self.sequential or len(self.inputs) != 1 or len(self.outputs) != 1:
            return None
        tree = self.functions.get(self.outputs[0])
        if not isinstance(tree, tuple) or function_names(tree) - set(self.inputs):
            return None
        table = evaluate(tree, {self.inputs[0]: 0b10}, 0b11)
        return {0b10: 1, 0b01: -1}.get(table)


def liberty_files(directories, files):
    found = list(files)
    for directory in directories:
        try:
            names = sorted(os.listdir(directory))
        except OSError as error:
            raise ReadError(f"Liberty folder {directory}: {error.strerror}")
        chosen = [name for name in names if name.endswith((".lib", ".lib.gz")) and not OTHER_CORNERS.search(name)]
        if not chosen:
            raise ReadError(f"Liberty folder {directory}: no Liberty files")
        found += [os.path.join(directory, name) for name in chosen]
    if not found:
        raise ReadError("no Liberty files given")
    return found


def read_liberty(paths, wanted):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        try:
            with opener(path, "rt", errors="replace") as stream:
                text = stream.read()
        except OSError as error:
            raise ReadError(f"cannot read {path}: {error}")
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S).replace("\\\n", " ")
        starts = list(CELL_START.finditer(text))
        if not starts and "cell" in text:
            raise ReadError(f"{path}: no cells read")
        for number, start in enumerate(starts):
            name = start.group(1)
            if name not in wanted or name in cells:
                continue
            end = starts[number + 1].start() if number + 1 < len(starts) else len(text)
            where = f"{os.path.basename(path)}: cell {name}"
            cells[name] = Cell(parse_group(LIBERTY_TOKEN.findall(text[start.start():end]), where))
    return cells


# ------------------------------------------------------------------------------
# Netlist
# ------------------------------------------------------------------------------

VERILOG_TOKEN = re.compile(
    r"//[^\n]*|/\*.*?\*/|\\\S+|[A-Za-z_][\w$]*|\d+\s*'[sS]?[bBoOdDhH]\s*[0-9a-fA-FxXzZ_?]+|\d+|[()\[\]{}.,;:=#]|\S",
    re.S)
DECLARATIONS = ("input", "output", "inout", "wire", "tri", "supply0", "supply1")
CONSTANT_NETS = ("1'b0", "1'b1")


def display(net):
    return net.replace("\\", "").replace(" ", "")


class Netlist:
    def __init__(self, path, top):
        self.path = path
        try:
            with open(path, errors="replace") as stream:
                text = stream.read()
        except OSError as error:
            raise ReadError(f"cannot read netlist {path}: {error.strerror}")
        self.tokens = [token for token in VERILOG_TOKEN.findall(text) if token[:2] not in ("//", "/*")]
        self.index = 0
        self.ports = {}
        self.vectors = {}
        self.instances = {}
        self.assigns = []
        modules = []
        while self.index < len(self.tokens):
            if self.take() != "module":
                self.fail("expected module")
            name = self.name(self.take())
            if name == top:
                self.read_module()
                modules.append(name)
            else:
                modules.append(name)
                self.skip_module()
        if top not in modules:
            raise ReadError(f"netlist {path}: no module {top}")
        nested = sorted({master for master, _ in self.instances.values() if master in modules})
        if nested:
            raise ReadError(f"netlist {path}: {top} is not flat, it holds {', '.join(nested)}")
        del self.tokens

    # tokens
    def fail(self, message):
        near = " ".join(self.tokens[max(0, self.index - 3):self.index + 3])
        raise ReadError(f"netlist {self.path}: {message} near '{near}'")

    def take(self):
        if self.index >= len(self.tokens):
            self.fail("unexpected end")
        token = self.tokens[self.index]
        self.index += 1
        return token

    def peek(self):
        return self.tokens[self.index] if self.index < len(self.tokens) else None

    def expect(self, token):
        if self.take() != token:
            self.index -= 1
            self.fail(f"expected '{token}'")

    def name(self, token):
        if token.startswith("\\"):
            return token + " "
        if not re.fullmatch(r"[A-Za-z_][\w$]*", token):
            self.index -= 1
            self.fail("expected a name")
        return token

    def number(self):
        token = self.take()
        if not token.isdigit():
            self.index -= 1
            self.fail("expected a number")
        return int(token)

    def skip_module(self):
        while self.take() != "endmodule":
            pass

    # module
    def read_module(self):
        if self.peek() == "(":
            self.take()
            while self.peek() != ")":
                token = self.take()
                if token in DECLARATIONS:
                    self.index -= 1
                    self.declaration(header=True)
                elif token != ",":
                    self.name(token)
            self.take()
        self.expect(";")
        while True:
            token = self.take()
            if token == "endmodule":
                return
            if token in DECLARATIONS:
                self.index -= 1
                self.declaration()
            elif token == "assign":
                self.assignment()
            elif token == "(" and self.peek() == "*":
                while not (self.take() == "*" and self.peek() == ")"):
                    pass
                self.take()
            else:
                self.instance(token)

    def declaration(self, header=False):
        kind = self.take()
        while self.peek() in ("wire", "reg", "signed"):
            self.take()
        bounds = None
        if self.peek() == "[":
            self.take()
            high = self.number()
            self.expect(":")
            low = self.number()
            self.expect("]")
            bounds = (high, low)
        while True:
            name = self.name(self.take())
            if bounds:
                self.vectors[name] = bounds
            if kind in ("input", "output", "inout"):
                self.ports[name] = kind
            if self.peek() == "," and not header:
                self.take()
                continue
            if header:
                if self.peek() == "," and self.tokens[self.index + 1] not in DECLARATIONS:
                    self.take()
                    continue
                return
            break
        self.expect(";")

    def assignment(self):
        while True:
            left = self.expression()
            self.expect("=")
            right = self.expression()
            if len(left) != len(right):
                self.fail("assignment of unequal widths")
            self.assigns += zip(left, right)
            if self.peek() != ",":
                break
            self.take()
        self.expect(";")

    def instance(self, master):
        master = self.name(master).strip()
        if self.peek() == "#":
            self.take()
            self.expect("(")
            depth = 1
            while depth:
                token = self.take()
                depth += {"(": 1, ")": -1}.get(token, 0)
        name = self.name(self.take())
        self.expect("(")
        pins = {}
        while self.peek() != ")":
            if self.take() != ".":
                self.index -= 1
                self.fail(f"instance {display(name)}: connection by position")
            pin = self.name(self.take()).strip()
            self.expect("(")
            pins[pin] = [] if self.peek() == ")" else self.expression()
            self.expect(")")
            if self.peek() != ")":
                self.expect(",")
        self.take()
        self.expect(";")
        if name in self.instances:
            self.fail(f"instance {display(name)} is declared twice")
        self.instances[name] = (master, pins)

    def expression(self):
        token = self.take()
        if token == "{":
            if self.peek().isdigit() and self.tokens[self.index + 1] == "{":
                count = self.number()
                self.take()
                inner = self.expression()
                self.expect("}")
                self.expect("}")
                return inner * count
            bits = self.expression()
            while self.peek() == ",":
                self.take()
                bits += self.expression()
            self.expect("}")
            return bits
        if "'" in token:
            return self.constant(token)
        name = self.name(token)
        if self.peek() == "[":
            self.take()
            high = self.number()
            low = high
            if self.peek() == ":":
                self.take()
                low = self.number()
            self.expect("]")
            if name not in self.vectors:
                self.fail(f"{display(name)} is not a vector")
            step = 1 if high >= low else -1
            return [f"{name}[{bit}]" for bit in range(high, low - step, -step)]
        if name in self.vectors:
            high, low = self.vectors[name]
            step = 1 if high >= low else -1
            return [f"{name}[{bit}]" for bit in range(high, low - step, -step)]
        return [name]

    def constant(self, token):
        match = re.fullmatch(r"(\d+)\s*'[sS]?([bBoOdDhH])\s*([0-9a-fA-F_]+)", token)
        if not match:
            self.fail(f"constant {token} is not a sized 0/1 value")
        width = int(match.group(1))
        value = int(match.group(3).replace("_", ""), {"b": 2, "o": 8, "d": 10, "h": 16}[match.group(2).lower()])
        return [CONSTANT_NETS[(value >> bit) & 1] for bit in reversed(range(width))]


# ------------------------------------------------------------------------------
# Connectivity
# ------------------------------------------------------------------------------

class Circuit:
    def __init__(self, netlist, cells):
        self.netlist = netlist
        self.cells = cells
        self.drivers = defaultdict(list)
        self.foreign = defaultdict(list)
        self.missing = sorted({master for master, _ in netlist.instances.values() if master not in cells})
        for port, direction in netlist.ports.items():
            if direction == "input":
                for net in self.port_bits(port):
                    self.drivers[net].append(("port", port))
            elif direction == "inout":
                for net in self.port_bits(port):
                    self.foreign[net].append(f"port {display(port)}")
        for left, right in netlist.assigns:
            self.drivers[left].append(("assign", right))
        for name, (master, pins) in netlist.instances.items():
            cell = cells.get(master)
            for pin, bits in pins.items():
                direction = cell.pins[pin]["direction"] if cell and pin in cell.pins else None
                if cell and pin not in cell.pins:
                    raise ReadError(f"instance {display(name)}: {master} has no pin {pin}")
                for position, net in enumerate(bits):
                    if direction == "output":
                        self.drivers[net].append(("cell", name, pin, len(bits) - 1 - position))
                    elif direction != "input":
                        self.foreign[net].append(f"{display(name)}/{pin} ({master})")

    def port_bits(self, port):
        if port in self.netlist.vectors:
            high, low = self.netlist.vectors[port]
            step = 1 if high >= low else -1
            return [f"{port}[{bit}]" for bit in range(high, low - step, -step)]
        return [port]

    def driver(self, net):
        if net in CONSTANT_NETS:
            return ("const", CONSTANT_NETS.index(net))
        if self.foreign.get(net):
            raise Undecided(f"net {display(net)} touches {self.foreign[net][0]}, which has no Liberty direction")
        drivers = self.drivers.get(net, [])
        if not drivers:
            raise Undecided(f"net {display(net)} has no driver")
        if len(drivers) > 1:
            raise Undecided(f"net {display(net)} has {len(drivers)} drivers")
        return drivers[0]

    def pin_net(self, instance, pin):
        bits = self.netlist.instances[instance][1].get(pin, [])
        if len(bits) != 1:
            return None
        return bits[0]

    def walk_buffers(self, net, allow_inverters):
        """Follow single-input cells back from a net: the first other driver, and the cells passed."""
        passed = []
        for _ in range(PATH_LIMIT):
            driver = self.driver(net)
            if driver[0] == "assign":
                net = driver[1]
                continue
            if driver[0] != "cell":
                return driver, passed
            _, instance, pin, _ = driver
            master = self.netlist.instances[instance][0]
            sense = self.cells[master].single_input_sense()
            if sense is None or (sense < 0 and not allow_inverters):
                return driver, passed
            passed.append((instance, sense))
            net = self.pin_net(instance, self.cells[master].inputs[0])
            if net is None:
                raise Undecided(f"{display(instance)} has no input net")
        raise Undecided(f"more than {PATH_LIMIT} buffers behind {display(net)}")


# ------------------------------------------------------------------------------
# Enable cones
# ------------------------------------------------------------------------------

class Cone:
    """Combinational logic behind a set of nets, down to register, macro and port sources."""

    def __init__(self, circuit):
        self.circuit = circuit
        self.sources = {}
        self.terms = {}
        self.order = []

    def source(self, key, label):
        self.sources.setdefault(key, label)
        return ("source", key)

    def add(self, root):
        pending = [(root, False)]
        active = set()
        while pending:
            net, expanded = pending.pop()
            if expanded:
                active.discard(net)
                self.order.append(net)
                continue
            if net in self.terms:
                continue
            term = self.term(net)
            self.terms[net] = term
            active.add(net)
            pending.append((net, True))
            for child in term_inputs(term):
                if child in active:
                    raise Undecided(f"combinational loop through {display(child)}")
                if child not in self.terms:
                    pending.append((child, False))

    def term(self, net):
        driver = self.circuit.driver(net)
        if driver[0] == "const":
            return ("const", driver[1])
        if driver[0] == "port":
            return self.source(("port", net), display(net))
        if driver[0] == "assign":
            return ("net", driver[1])
        _, instance, pin, bit = driver
        master, pins = self.circuit.netlist.instances[instance]
        cell = self.circuit.cells[master]
        tree = cell.functions.get(pin)
        if cell.sequential:
            if cell.state and isinstance(tree, tuple) and function_names(tree) <= set(cell.state):
                key = ("state", instance, cell.state[0])
                self.sources.setdefault(key, f"{display(instance)}/{cell.state[0]}")
                return ("state", key, tree, cell.state)
            label = f"{display(instance)}/{pin}" + (f"[{bit}]" if len(pins[pin]) > 1 else "")
            return self.source(("pin", instance, pin, bit), label)
        if tree is None:
            raise Undecided(f"{master}/{pin} has no function in the Liberty files")
        if not isinstance(tree, tuple):
            raise Undecided(f"{master}/{pin}: {tree}")
        names = sorted(function_names(tree))
        unknown = [name for name in names if name not in cell.inputs]
        if unknown:
            raise Undecided(f"{master}/{pin}: function names {', '.join(unknown)}, not an input")
        nets = []
        for name in names:
            input_net = self.circuit.pin_net(instance, name)
            if input_net is None:
                raise Undecided(f"{display(instance)}/{name} is not connected")
            nets.append(input_net)
        return ("cell", tree, nets, names)

    def is_logic(self, net):
        return self.terms[net][0] in ("cell", "net")

    def reach(self, roots, cuts=frozenset()):
        seen = set()
        pending = list(roots)
        while pending:
            net = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            if net not in cuts:
                pending.extend(term_inputs(self.terms[net]))
        return seen

    def variables(self, nets, cuts):
        keys = {("cut", net) for net in cuts}
        keys |= {self.terms[net][1] for net in nets if net not in cuts and self.terms[net][0] in ("source", "state")}
        return sorted(keys, key=self.label)

    def label(self, key):
        return f"{display(key[1])} (shared net)" if key[0] == "cut" else self.sources[key]

    def values(self, nets, cuts, patterns, mask):
        values = {}
        for net in self.order:
            if net not in nets:
                continue
            term = self.terms[net]
            kind = term[0]
            if net in cuts:
                values[net] = patterns[("cut", net)]
            elif kind == "const":
                values[net] = mask if term[1] else 0
            elif kind == "source":
                values[net] = patterns[term[1]]
            elif kind == "net":
                values[net] = values[term[1]]
            elif kind == "state":
                _, key, tree, state = term
                values[net] = evaluate(tree, {state[0]: patterns[key], state[1]: mask ^ patterns[key]}, mask)
            else:
                _, tree, inputs, names = term
                values[net] = evaluate(tree, {name: values[child] for name, child in zip(names, inputs)}, mask)
        return values


def count_of(number, noun):
    return f"{number} {noun}" + ("" if number == 1 else "s")


def term_inputs(term):
    if term[0] == "cell":
        return term[2]
    if term[0] == "net":
        return [term[1]]
    return []


def variable_pattern(index, count):
    """Truth table column of variable index over 2**count rows, row r holding bit index of r."""
    size = 1 << count
    period = 1 << (index + 1)
    block = ((1 << (1 << index)) - 1) << (1 << index)
    return block * (((1 << size) - 1) // ((1 << period) - 1))


class Diagram:
    """Reduced ordered decision diagram, node 0 and node 1 being the constants."""

    def __init__(self, limit):
        self.level = [None, None]
        self.low = [0, 1]
        self.high = [0, 1]
        self.unique = {}
        self.memo = {}
        self.limit = limit

    def node(self, level, low, high):
        if low == high:
            return low
        key = (level, low, high)
        found = self.unique.get(key)
        if found is None:
            found = len(self.level)
            if found > self.limit:
                raise DiagramFull()
            self.level.append(level)
            self.low.append(low)
            self.high.append(high)
            self.unique[key] = found
        return found

    def cofactors(self, node, level):
        if node > 1 and self.level[node] == level:
            return self.low[node], self.high[node]
        return node, node

    def choose(self, condition, then, otherwise):
        if condition == 1 or then == otherwise:
            return then
        if condition == 0:
            return otherwise
        if then == 1 and otherwise == 0:
            return condition
        key = (condition, then, otherwise)
        if key in self.memo:
            return self.memo[key]
        if len(self.memo) > 2 * self.limit:
            self.memo.clear()
        level = min(self.level[node] for node in key if node > 1)
        condition_low, condition_high = self.cofactors(condition, level)
        then_low, then_high = self.cofactors(then, level)
        otherwise_low, otherwise_high = self.cofactors(otherwise, level)
        result = self.node(level, self.choose(condition_low, then_low, otherwise_low),
                           self.choose(condition_high, then_high, otherwise_high))
        self.memo[key] = result
        return result

    def apply(self, tree, values):
        kind = tree[0]
        if kind == "var":
            return values[tree[1]]
        if kind == "const":
            return tree[1]
        if kind == "not":
            return self.choose(self.apply(tree[1], values), 0, 1)
        left = self.apply(tree[1], values)
        right = self.apply(tree[2], values)
        if kind == "and":
            return self.choose(left, right, 0)
        if kind == "or":
            return self.choose(left, 1, right)
        return self.choose(left, self.choose(right, 0, 1), right)

    def satisfying(self, node):
        """Levels and values of one path from node to 1."""
        path = {}
        while node > 1:
            if self.low[node] != 0:
                path[self.level[node]] = 0
                node = self.low[node]
            else:
                path[self.level[node]] = 1
                node = self.high[node]
        return path


class DiagramFull(Exception):
    pass


def diagram_values(cone, nets, keys, diagram):
    levels = {key: diagram.node(level, 0, 1) for level, key in enumerate(keys)}
    values = {}
    for net in cone.order:
        if net not in nets:
            continue
        term = cone.terms[net]
        kind = term[0]
        if kind == "const":
            values[net] = term[1]
        elif kind == "source":
            values[net] = levels[term[1]]
        elif kind == "net":
            values[net] = values[term[1]]
        elif kind == "state":
            _, key, tree, state = term
            values[net] = diagram.apply(tree, {state[0]: levels[key], state[1]: diagram.choose(levels[key], 0, 1)})
        else:
            _, tree, inputs, names = term
            values[net] = diagram.apply(tree, {name: values[child] for name, child in zip(names, inputs)})
    return values


def confirmed(cone, nets, enable, gate_enable, example, shown=None):
    """Counterexample as labels and values, once the cone has been evaluated on it again."""
    values = cone.values(nets, set(), example, 1)
    if values[enable] != 1 or values[gate_enable] != 0:
        raise Undecided("a counterexample did not hold when evaluated again")
    shown = example if shown is None else shown
    return [(cone.label(key), example[key]) for key in sorted(shown, key=cone.label)]


def prove(circuit, enable, gate_enable, max_sources, max_nodes):
    """Verdict, source count, how it was decided and a counterexample for a failure.

    Up to max_sources sources every value of them is evaluated. Above that, nets that both cones read
    are first taken as free variables where the private logic of either cone meets them. A pass there
    holds for every value of those nets, so it is a proof. A failure there may be no real case, so the
    cuts move one level towards the sources until none is left. The last exact step is a decision
    diagram over all sources, and random patterns can still find a counterexample when it grows too big.
    """
    cone = Cone(circuit)
    cone.add(enable)
    cone.add(gate_enable)
    roots = (enable, gate_enable)
    nets = cone.reach(roots)
    total = len(cone.sources)

    # every value
    if total <= max_sources:
        keys = cone.variables(nets, set())
        mask = (1 << (1 << total)) - 1
        patterns = {key: variable_pattern(index, total) for index, key in enumerate(keys)}
        values = cone.values(nets, set(), patterns, mask)
        broken = values[enable] & ~values[gate_enable] & mask
        if not broken:
            return "pass", total, f"every value of {count_of(total, 'source')}", None
        row = (broken & -broken).bit_length() - 1
        example = {key: (row >> index) & 1 for index, key in enumerate(keys)}
        return "fail", total, "", confirmed(cone, nets, enable, gate_enable, example)

    # cuts at shared nets
    enable_side = cone.reach([enable])
    gate_side = cone.reach([gate_enable])
    shared = enable_side & gate_side
    cuts = {net for net in roots if net in shared and cone.is_logic(net)}
    for net in (enable_side | gate_side) - shared:
        cuts |= {child for child in term_inputs(cone.terms[net]) if child in shared and cone.is_logic(child)}
    while cuts:
        inner = cone.reach(roots, cuts)
        keys = cone.variables(inner, cuts)
        if len(keys) <= max_sources:
            mask = (1 << (1 << len(keys))) - 1
            patterns = {key: variable_pattern(index, len(keys)) for index, key in enumerate(keys)}
            values = cone.values(inner, cuts, patterns, mask)
            if not values[enable] & ~values[gate_enable] & mask:
                return "pass", total, (f"every value of {count_of(len(keys), 'variable')}, "
                                       f"{count_of(len(cuts), 'shared net')} among them"), None
        cuts = {child for net in cuts for child in term_inputs(cone.terms[net]) if cone.is_logic(child)}

    # decision diagram
    keys = []
    for net in cone.order:
        term = cone.terms[net]
        if term[0] in ("source", "state") and term[1] not in keys:
            keys.append(term[1])
    diagram = Diagram(max_nodes)
    try:
        values = diagram_values(cone, nets, keys, diagram)
        broken = diagram.choose(values[enable], diagram.choose(values[gate_enable], 0, 1), 0)
    except DiagramFull:
        broken = None
    if broken == 0:
        return "pass", total, f"decision diagram of {len(diagram.level)} nodes", None
    if broken is not None:
        path = diagram.satisfying(broken)
        example = {key: path.get(level, 0) for level, key in enumerate(keys)}
        shown = {keys[level] for level in path}
        return "fail", total, "", confirmed(cone, nets, enable, gate_enable, example, shown)

    # random patterns
    generator = random.Random(RANDOM_SEED)
    mask = (1 << RANDOM_WIDTH) - 1
    for _ in range(RANDOM_ROUNDS):
        patterns = {key: generator.getrandbits(RANDOM_WIDTH) for key in keys}
        values = cone.values(nets, set(), patterns, mask)
        broken = values[enable] & ~values[gate_enable] & mask
        if broken:
            row = (broken & -broken).bit_length() - 1
            example = {key: (patterns[key] >> row) & 1 for key in keys}
            return "fail", total, "", confirmed(cone, nets, enable, gate_enable, example)
    raise Undecided(f"{total} sources, more than {max_nodes} diagram nodes and no counterexample in "
                    f"{RANDOM_ROUNDS * RANDOM_WIDTH} random patterns")


# ------------------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------------------

def macro_clock_pins(circuit):
    pins = []
    for instance, (master, _) in circuit.netlist.instances.items():
        cell = circuit.cells.get(master)
        if not cell or not cell.macro:
            continue
        for pin, entry in sorted(cell.pins.items()):
            if entry["direction"] == "input" and entry["clock"]:
                pins.append((instance, pin))
    return sorted(pins, key=lambda item: (display(item[0]), item[1]))


def describe(circuit, driver):
    if driver[0] == "port":
        return f"port {display(driver[1])}"
    if driver[0] == "const":
        return f"constant {driver[1]}"
    master = circuit.netlist.instances[driver[1]][0]
    return f"{display(driver[1])}/{driver[2]} ({master})"


def check_pin(circuit, instance, pin, max_sources, max_nodes, scan_enable):
    """Verdict, gate, source count, notes and counterexample of one macro clock pin."""
    result = {"gate": None, "sources": None, "verdict": "undecided", "notes": [], "counterexample": None}
    try:
        enable_pin = ENABLE_OF_CLOCK.get(pin)
        if enable_pin is None:
            raise Undecided(f"no enable pin is known for clock pin {pin}")
        clock_net = circuit.pin_net(instance, pin)
        enable = circuit.pin_net(instance, enable_pin)
        if clock_net is None or enable is None:
            result["verdict"] = "fail"
            result["notes"].append(f"{pin if clock_net is None else enable_pin} is not connected")
            return result
        driver, passed = circuit.walk_buffers(clock_net, allow_inverters=True)
        inverters = sum(1 for _, sense in passed if sense < 0)
        path = f"{count_of(len(passed) - inverters, 'buffer')}, {count_of(inverters, 'inverter')}"
        gate = driver[1] if driver[0] == "cell" else None
        master = circuit.netlist.instances[gate][0] if gate else None
        if not (gate and master.startswith(GATE_PREFIX) and circuit.cells[master].gate):
            result["verdict"] = "fail"
            result["notes"].append(f"no gate, reaches {describe(circuit, driver)} through {path}")
            return result
        result["gate"] = gate
        result["notes"].append(path)

        failed = False
        test_enable = circuit.pin_net(gate, GATE_TEST_ENABLE)
        if test_enable is None:
            failed = True
            result["notes"].append(f"{GATE_TEST_ENABLE} is not connected")
        else:
            origin, _ = circuit.walk_buffers(test_enable, allow_inverters=False)
            if origin != ("port", scan_enable):
                failed = True
                result["notes"].append(f"{GATE_TEST_ENABLE} is driven from {describe(circuit, origin)}, "
                                       f"not from port {scan_enable} through buffers")

        gate_enable = circuit.pin_net(gate, GATE_ENABLE)
        if gate_enable is None:
            result["verdict"] = "fail"
            result["notes"].append(f"{GATE_ENABLE} is not connected")
            return result
        try:
            verdict, count, method, counterexample = prove(circuit, enable, gate_enable, max_sources, max_nodes)
        except Undecided:
            if not failed:
                raise
            result["verdict"] = "fail"
            result["notes"].append(f"{enable_pin} against {GATE_ENABLE} not decided")
            return result
        result["sources"] = count
        if verdict == "pass":
            result["notes"].append(f"proved by {method}")
        if verdict == "fail":
            failed = True
            result["counterexample"] = counterexample
            result["notes"].append(f"{enable_pin} does not imply {GATE_ENABLE}")
        result["verdict"] = "fail" if failed else "pass"
    except Undecided as reason:
        result["verdict"] = "undecided"
        result["notes"].append(str(reason))
    return result


# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="SRAM clock gates and their enables in a flat netlist")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", default="veq")
    parser.add_argument("--liberty-dir", action="append", default=[])
    parser.add_argument("--liberty", nargs="+", default=[])
    parser.add_argument("--expect", type=int, required=True)
    parser.add_argument("--max-sources", type=int, default=MAX_SOURCES)
    parser.add_argument("--max-nodes", type=int, default=MAX_NODES)
    parser.add_argument("--scan-enable", default=SCAN_ENABLE)
    options = parser.parse_args()
    sys.setrecursionlimit(100000)

    directories = options.liberty_dir
    if not directories and not options.liberty:
        flow_home = os.environ.get("FLOW_HOME")
        if not flow_home:
            print("check_gate_enables: no --liberty-dir or --liberty, and FLOW_HOME is not set")
            return 2
        directories = [os.path.join(flow_home, "platforms", "asap7", "lib", "NLDM")]

    try:
        netlist = Netlist(options.netlist, options.top)
        wanted = {master for master, _ in netlist.instances.values()}
        cells = read_liberty(liberty_files(directories, options.liberty), wanted)
        circuit = Circuit(netlist, cells)
    except ReadError as error:
        print(f"check_gate_enables: {error}")
        return 2
    print(f"netlist {options.netlist}: {len(netlist.instances)} instances, {len(cells)} Liberty cells used")
    if circuit.missing:
        print(f"no Liberty cell for {len(circuit.missing)} masters: {', '.join(circuit.missing[:8])}")

    pins = macro_clock_pins(circuit)
    results = [(instance, pin, check_pin(circuit, instance, pin, options.max_sources, options.max_nodes,
                                             options.scan_enable))
               for instance, pin in pins]

    # shared gates
    users = defaultdict(list)
    for instance, pin, result in results:
        if result["gate"]:
            users[result["gate"]].append(f"{display(instance)}/{pin}")
    for instance, pin, result in results:
        others = [user for user in users.get(result["gate"], []) if user != f"{display(instance)}/{pin}"]
        if others:
            result["notes"].append(f"gate shared with {', '.join(others)}")
            if result["verdict"] == "pass":
                result["verdict"] = "fail"

    rows = [("macro", "pin", "gate", "sources", "verdict", "notes")]
    for instance, pin, result in results:
        rows.append((display(instance), pin, display(result["gate"]) if result["gate"] else "-",
                     "-" if result["sources"] is None else str(result["sources"]),
                     result["verdict"].upper(), "; ".join(result["notes"])))
    widths = [max(len(row[column]) for row in rows) for column in range(5)]
    for row in rows:
        print("  ".join(value.ljust(width) for value, width in zip(row, widths)) + "  " + row[5])
    for instance, pin, result in results:
        if result["counterexample"]:
            print(f"counterexample for {display(instance)}/{pin} ({ENABLE_OF_CLOCK[pin]} = 1, "
                  f"{GATE_ENABLE} of {display(result['gate'])} = 0), other sources at any value:")
            for label, value in result["counterexample"]:
                print(f"    {label} = {value}")

    if len(results) != options.expect:
        print(f"found {len(results)} macro clock pins, not the {options.expect} expected")
    verdicts = [result["verdict"] for _, _, result in results]
    summary = ", ".join(f"{verdicts.count(kind)} {kind}" for kind in ("pass", "fail", "undecided"))
    print(f"gate enables: {len(results)} macro clock pins, expected {options.expect}: {summary}")
    if "fail" in verdicts:
        return 1
    if "undecided" in verdicts or len(results) != options.expect:
        return 2
    return 0


if __name__ == "__main__":
    sys.exit(main())
