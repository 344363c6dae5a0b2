#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# scan_shift.py : shift simulation through every scan chain
# ------------------------------------------------------------------------------
"""Trace the scan chains of the routed netlist and shift patterns through them.

Exits 1 on a failed chain and 2 on an input that cannot be read or a simulation that does not finish.
"""

import argparse
import os
import re
import shlex
import subprocess
import sys
import time
from collections import defaultdict

SHIFT_PERIOD_NS = 10
MARGIN = 16
BENCH_TOP = "scan_shift_tb"

SCAN_FLOP = re.compile(r"^SDFH")
PASS_CELL = re.compile(r"^(BUF|HB|INV|CKINV)")
INVERTING = re.compile(r"^(INV|CKINV)")
CLOCK_GATE = re.compile(r"^ICG")

CELL_GROUPS = ("AO", "INVBUF", "OA", "SIMPLE", "SEQ")
FLAVOURS = ("R", "L", "SL")

# Register outputs get 10 ps in the run-time copy of the models. The clock tree has no delay in the
# simulation, so a register at a deep leaf could otherwise see its neighbour's new value on the same edge.
FLOP_OUTPUT_DELAY = "#(0.01)"


class InputError(Exception):
    pass


# ------------------------------------------------------------------------------
# Netlist
# ------------------------------------------------------------------------------

IDENTIFIER = r"(?:\\\S+|[A-Za-z_][\w$]*)"
INSTANCE = re.compile(rf"^\s*({IDENTIFIER})\s+({IDENTIFIER})\s*\((.*?)\);", re.S | re.M)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()]*?)\s*\)")
ASSIGN = re.compile(r"^\s*assign\s+(\S+)\s*=\s*(\S+?)\s*;", re.M)
BUS = re.compile(r"^\s*(input|output)\s+\[(\d+):(\d+)\]\s+(\w+)\s*;", re.M)
SCALAR_INPUT = re.compile(r"^\s*input\s+(\w+)\s*;", re.M)


class Netlist:
    def __init__(self, path, top):
        try:
            text = open(path).read()
        except OSError as error:
            raise InputError(f"netlist: {error}")
        header = re.search(r"^module\s+(\w+)", text, re.M)
        if not header:
            raise InputError(f"netlist {path}: no module")
        if header.group(1) != top:
            raise InputError(f"netlist {path}: module {header.group(1)}, not {top}")
        self.buses = {name: (int(high), int(low)) for _, high, low, name in BUS.findall(text)}
        self.inputs = set(SCALAR_INPUT.findall(text))
        self.cells = {}
        self.loads = defaultdict(list)
        self.driver = {}
        self.aliases = {}
        body = text[header.end():]
        body = body[body.find(");") + 2:]
        for master, name, pins in INSTANCE.findall(body):
            if master in ("input", "output", "wire", "assign", "module"):
                continue
            connections = {pin: net.strip() for pin, net in CONNECTION.findall(pins)}
            self.cells[name] = (master, connections)
            for pin, net in connections.items():
                if pin in ("Y", "QN", "Q", "GCLK", "H", "L"):
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        for port, net in ASSIGN.findall(body):
            self.aliases[net] = port
        if not self.cells:
            raise InputError(f"netlist {path}: no cells read")

    def chain_count(self):
        if "scan_in" not in self.buses or "scan_out" not in self.buses:
            raise InputError("netlist: no scan_in or scan_out bus")
        high, low = self.buses["scan_in"]
        if self.buses["scan_out"] != (high, low) or low != 0:
            raise InputError("netlist: scan_in and scan_out differ in width")
        return high + 1

    def ends(self, net):
        """Scan inputs and scan outputs that a net reaches through buffers and inverters, with the
        number of inversions on the way."""
        found = []
        pending = [(net, 0, 0)]
        while pending:
            net, inversions, depth = pending.pop()
            if depth > 64:
                raise InputError(f"net {net}: buffer path deeper than 64 cells")
            port = self.aliases.get(net, net)
            if port.startswith("scan_out["):
                found.append(("port", port, inversions))
            for name, pin in self.loads.get(net, ()):
                master, connections = self.cells[name]
                if SCAN_FLOP.match(master) and pin == "SI":
                    found.append(("flop", name, inversions))
                elif PASS_CELL.match(master) and pin == "A" and "Y" in connections:
                    flip = 1 if INVERTING.match(master) else 0
                    pending.append((connections["Y"], inversions + flip, depth + 1))
        return found

    def clock_root(self, net):
        for _ in range(64):
            if net in self.inputs:
                return net
            if net not in self.driver:
                return None
            name, _ = self.driver[net]
            master, connections = self.cells[name]
            if CLOCK_GATE.match(master):
                net = connections.get("CLK", "")
            elif PASS_CELL.match(master):
                net = connections.get("A", "")
            else:
                return None
        return None


def trace_chain(netlist, index):
    """Flops of one chain from scan_in to scan_out, and the inversions between the ports."""
    flops = []
    seen = set()
    inversions = 0
    net = f"scan_in[{index}]"
    port = f"scan_out[{index}]"
    while True:
        ends = netlist.ends(net)
        if len(ends) != 1:
            where = flops[-1] if flops else f"scan_in[{index}]"
            names = ", ".join(name for _, name, _ in ends) or "nothing"
            raise InputError(f"chain {index}: after {where} the path reaches {names}")
        kind, name, flips = ends[0]
        inversions += flips
        if kind == "port":
            if name != port:
                raise InputError(f"chain {index}: ends on {name}")
            return flops, inversions
        if name in seen:
            raise InputError(f"chain {index}: loops at {name}")
        seen.add(name)
        flops.append(name)
        _, connections = netlist.cells[name]
        if "QN" not in connections:
            raise InputError(f"chain {index}: {name} has no QN")
        net = connections["QN"]
        inversions += 1


def read_record(path):
    """Chain lengths and clocks as the stitching step printed them."""
    try:
        text = open(path).read()
    except OSError as error:
        raise InputError(f"record: {error}")
    record = {}
    for index, clock, count in re.findall(r"^scan: chain\s+(\d+)\s+(\w+)\s+(\d+) flops", text, re.M):
        record[int(index)] = (clock, int(count))
    if not record:
        raise InputError(f"record {path}: no chain lines")
    return record


# ------------------------------------------------------------------------------
# Cell models
# ------------------------------------------------------------------------------

def write_models(kit_dir, path):
    """One file with the kit's RVT models under all three flavour names, and each primitive once."""
    primitives = {}
    modules = []
    for group in CELL_GROUPS:
        names = [name for name in sorted(os.listdir(kit_dir))
                 if name.startswith(f"asap7sc7p5t_{group}_RVT_") and name.endswith(".v")]
        if len(names) != 1:
            raise InputError(f"cell models: {len(names)} files for {group} in {kit_dir}")
        text = open(os.path.join(kit_dir, names[0])).read()
        for match in re.finditer(r"^primitive\s+(\w+).*?^endprimitive", text, re.S | re.M):
            primitives.setdefault(match.group(1), match.group(0))
        for match in re.finditer(r"^module\s+\w+_ASAP7_75t_R\b.*?^endmodule", text, re.S | re.M):
            modules.append(match.group(0))
    if not modules:
        raise InputError(f"cell models: no modules in {kit_dir}")

    lines = ["`timescale 1ns/10ps", ""]
    lines += list(primitives.values())
    for flavour in FLAVOURS:
        for module in modules:
            module = re.sub(r"^(module\s+\w+_ASAP7_75t_)R\b", rf"\g<1>{flavour}", module)
            if re.search(r"altos_(dff|latch)", module):
                module = re.sub(r"^(\s*buf)\s+\((QN?|Q),", rf"\1 {FLOP_OUTPUT_DELAY} (\2,", module, flags=re.M)
            lines += ["`celldefine", module, "`endcelldefine", ""]
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    return len(modules) * len(FLAVOURS)


# ------------------------------------------------------------------------------
# Patterns
# ------------------------------------------------------------------------------

def patterns(chains, margin):
    """Input bits of each chain for every cycle: a walking one at a place of its own, then an
    alternating run, then zeros to flush both out."""
    longest = max(len(flops) for flops, _ in chains)
    part = max(longest + margin, 5 * len(chains) + 4)
    cycles = 3 * part
    bits = []
    for index in range(len(chains)):
        walk = [0] * part
        walk[3 + 5 * index] = 1
        alternate = [(cycle + index) % 2 for cycle in range(part)]
        bits.append(walk + alternate + [0] * part)
    return bits, cycles


def write_bench(path, stimulus_path, top, chain_count, cycles):
    half = SHIFT_PERIOD_NS / 2
    text = f"""// ------------------------------------------------------------------------------
// {BENCH_TOP}.sv : scan shift of the routed {top}
// ------------------------------------------------------------------------------

`timescale 1ns/10ps

module {BENCH_TOP};

  localparam int CHAINS = {chain_count};
  localparam int CYCLES = {cycles};

  logic              clk = 1'b0;
  logic              hclk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;
  logic [CHAINS-1:0] stimulus [0:CYCLES-1];

  // The resets stay released, so that only scan_en opens the clock gates
  {top} dut (
    .clk            (clk),
    .hclk           (hclk),
    .rst_n          (1'b1),
    .hresetn        (1'b1),
    .scan_en        (1'b1),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .s_axis_tvalid  (1'b0),
    .s_axis_tdata   ('0),
    .s_axis_tuser   ('0),
    .m_axis_tvalid  (),
    .m_axis_tdata   (),
    .m_axis_tuser   (),
    .hsel           (1'b0),
    .haddr          ('0),
    .htrans         ('0),
    .hwrite         (1'b0),
    .hsize          ('0),
    .hwdata         ('0),
    .hready         (1'b1),
    .hreadyout      (),
    .hresp          (),
    .hrdata         ()
  );

  // Both clocks shift in phase
  always #{half} clk  = ~clk;
  always #{half} hclk = ~hclk;

  // Input before each rising edge, output just ahead of it
  initial begin
    $readmemb("{stimulus_path}", stimulus);
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      scan_in = stimulus[cycle];
      #{half - 1};
      $display("SHIFT %0d %b", cycle, scan_out);
      #{half + 1};
    end
    $display("SHIFT DONE");
    $finish;
  end

endmodule
"""
    with open(path, "w") as handle:
        handle.write(text)


def write_stimulus(path, bits, cycles):
    with open(path, "w") as handle:
        for cycle in range(cycles):
            handle.write("".join(str(chain[cycle]) for chain in reversed(bits)) + "\n")


# ------------------------------------------------------------------------------
# Results
# ------------------------------------------------------------------------------

def read_outputs(log_path, chain_count, cycles):
    outputs = {}
    done = False
    with open(log_path, errors="replace") as handle:
        for line in handle:
            if line.startswith("SHIFT DONE"):
                done = True
                continue
            match = re.match(r"SHIFT (\d+) ([01xzXZ]+)\s*$", line)
            if match:
                word = match.group(2).lower()
                if len(word) != chain_count:
                    raise InputError(f"simulation log: {len(word)} scan outputs in cycle {match.group(1)}")
                outputs[int(match.group(1))] = word[::-1]
    if not done or len(outputs) != cycles:
        raise InputError(f"simulation log {log_path}: {len(outputs)} of {cycles} cycles, "
                         f"{'finished' if done else 'never finished'}")
    return outputs


def check_chain(index, length, inverted, bits, outputs, cycles):
    """First cycle at which the chain's output differs from its input delayed by its length."""
    for cycle in range(length, cycles):
        expected = bits[index][cycle - length] ^ inverted
        seen = outputs[cycle][index]
        if seen != str(expected):
            return cycle, expected, seen
    return None


def fitting_length(index, bits, outputs, cycles):
    """Length and polarity of a chain that would explain the outputs seen, or None."""
    for length in range(1, cycles // 2):
        for inverted in (0, 1):
            if check_chain(index, length, inverted, bits, outputs, cycles) is None:
                return length, inverted
    return None


# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--netlist", default="build/flow/final.v")
    parser.add_argument("--top", default="veq", help="module of the netlist and the bench's instance")
    parser.add_argument("--record", help="log of the stitching step with its chain lines")
    parser.add_argument("--kit-models", default=os.path.join(os.environ.get("FLOW_HOME", ""),
                                                            "platforms/asap7/verilog/stdcell"))
    parser.add_argument("--memory-models", nargs="+", default=[])
    parser.add_argument("--out", default="build/scan")
    parser.add_argument("--margin", type=int, default=MARGIN)
    parser.add_argument("--timeout", type=int, default=1800)
    parser.add_argument("--models-only", action="store_true", help="write the cell models and stop")
    parser.add_argument("--simulate", help="simulator command; FILES and TOP stand for the file list and top")
    args = parser.parse_args()

    os.makedirs(args.out, exist_ok=True)
    models = os.path.join(args.out, "cell_models.v")
    try:
        count = write_models(args.kit_models, models)
        if args.models_only:
            print(f"scan: {count} cell models in {models}")
            return 0
        if not args.simulate:
            raise InputError("no simulator command")

        # Chains from the netlist
        netlist = Netlist(args.netlist, args.top)
        chain_count = netlist.chain_count()
        chains = [trace_chain(netlist, index) for index in range(chain_count)]
        record = read_record(args.record) if args.record else None
        for model in args.memory_models:
            if not os.path.isfile(model):
                raise InputError(f"memory model {model} is missing")

        # Bench and run
        bits, cycles = patterns(chains, args.margin)
        stimulus = os.path.join(args.out, "stimulus.txt")
        bench = os.path.join(args.out, f"{BENCH_TOP}.sv")
        files = os.path.join(args.out, "files.f")
        log_path = os.path.join(args.out, "shift.log")
        write_stimulus(stimulus, bits, cycles)
        write_bench(bench, os.path.abspath(stimulus), args.top, chain_count, cycles)
        with open(files, "w") as handle:
            handle.write("\n".join([models, *args.memory_models, args.netlist, bench]) + "\n")
        command = [word.replace("FILES", files).replace("TOP", BENCH_TOP) for word in shlex.split(args.simulate)]
        started = time.time()
        with open(log_path, "w") as log:
            try:
                run = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=args.timeout)
            except subprocess.TimeoutExpired:
                raise InputError(f"simulation timed out after {args.timeout} s, see {log_path}")
            except OSError as error:
                raise InputError(f"simulator: {error}")
        if run.returncode != 0:
            raise InputError(f"simulator exited with {run.returncode}, see {log_path}")
        outputs = read_outputs(log_path, chain_count, cycles)
    except (InputError, OSError) as error:
        print(f"FAIL  scan shift cannot run: {error}")
        return 2

    # One line per chain
    failures = 0
    for index, (flops, inversions) in enumerate(chains):
        length = len(flops)
        inverted = inversions % 2
        faults = []
        if record is not None:
            if index not in record:
                faults.append("not in the stitching record")
            else:
                clock, count = record[index]
                if count != length:
                    faults.append(f"record says {count} flops")
                roots = {netlist.clock_root(netlist.cells[name][1].get("CLK", "")) for name in flops}
                if roots != {clock}:
                    faults.append(f"clocks {sorted(str(root) for root in roots)}, record says {clock}")
        mismatch = check_chain(index, length, inverted, bits, outputs, cycles)
        if mismatch:
            cycle, expected, seen = mismatch
            fit = fitting_length(index, bits, outputs, cycles)
            faults.append(f"cycle {cycle} gave {seen} for {expected}, "
                          + (f"shifts as {fit[0]} flops {'inverted' if fit[1] else 'true'}" if fit
                             else "no chain length fits"))
        known = next((cycle for cycle in range(cycles) if outputs[cycle][index] in "01"), None)
        polarity = "inverted" if inverted else "true"
        status = "FAIL" if faults else "PASS"
        failures += bool(faults)
        print(f"{status}  chain {index:2d}  {length:5d} flops  {polarity:8s}  "
              + ("; ".join(faults) if faults else f"shifted {cycles} cycles, known from cycle {known}"))

    # Scan flops left out of every chain
    chained = {name for flops, _ in chains for name in flops}
    loose = sorted(name for name, (master, _) in netlist.cells.items()
                   if SCAN_FLOP.match(master) and name not in chained)
    status = "FAIL" if loose else "PASS"
    failures += bool(loose)
    print(f"{status}  scan flops on no chain: {len(loose)}" + (f", first {loose[0]}" if loose else ""))

    print(f"{failures} failed, {chain_count} chains, {len(chained)} flops, {time.time() - started:.0f} s simulated")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
