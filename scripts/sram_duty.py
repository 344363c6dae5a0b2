#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# sram_duty.py : SRAM clock-pin duty and expected power
# ------------------------------------------------------------------------------
"""Runs the workload test with the duty probe beside the bench and writes the duty table.

With --liberty and --signoff-run it adds the clock-pin energy of the SRAM views, the views' power of the
sign-off run by instance and the expected power with the measured gate duty. Exits 1 when a pin's enable
is set in a cycle without its gate's enable, or the bench fails, and 2 when the run cannot be judged.
"""

import argparse
import json
import os
import re
import shlex
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import liberty_tables  # noqa: E402

PINS = [
    ("centroid tables", "u_centroids.g_table[0].u_ram.u_macro", "clk"),
    ("centroid tables", "u_centroids.g_table[1].u_ram.u_macro", "clk"),
    ("centroid tables", "u_centroids.g_table[2].u_ram.u_macro", "clk"),
    ("centroid tables", "u_centroids.g_table[3].u_ram.u_macro", "clk"),
    ("kernel memory", "u_kernel_store.u_ram.u_ram", "clk"),
    *[("matrix banks", f"u_rls.u_matrix.g_bank[{bank}].u_bank.u_macro", port)
      for bank in range(4) for port in ("rclk", "wclk")],
]
PARTS = ["centroid tables", "matrix banks", "kernel memory"]

PIN_LINE = re.compile(r"^DUTY PIN (\S+) cycles (\d+) pin (\d+) gate (\d+) edges (\d+) unknown (\d+) misses (\d+)$")
MISS_LINE = re.compile(r"^DUTY MISS ")


class RunError(Exception):
    pass


# ------------------------------------------------------------------------------
# Simulation
# ------------------------------------------------------------------------------

def simulate(args):
    os.makedirs(args.out, exist_ok=True)
    files = os.path.join(args.out, "files.f")
    log = os.path.join(args.out, "workload.log")
    for path in [*args.design, *args.models, args.bench, args.probe]:
        if not os.path.isfile(path):
            raise RunError(f"missing {path}")
    with open(files, "w") as stream:
        stream.write("\n".join([*args.design, *args.models, args.bench, args.probe]) + "\n")
    command = [word.replace("FILES", files) for word in shlex.split(args.simulate)]
    command += ["+test=workload", "+seed=1", f"+cases={args.cases}", f"+period_ns={args.period_ns}"]
    with open(log, "w") as stream:
        try:
            run = subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT, timeout=args.timeout)
        except subprocess.TimeoutExpired:
            raise RunError(f"simulation timed out after {args.timeout} s, see {log}")
        except OSError as error:
            raise RunError(f"simulator: {error}")
    return run.returncode, log


def read_log(log):
    counts = {}
    misses = []
    bench = None
    cycles_ns = None
    with open(log) as stream:
        for line in stream:
            line = line.rstrip("\n")
            found = PIN_LINE.match(line)
            if found:
                name = found.group(1)
                if name in counts:
                    raise RunError(f"{name} reported twice")
                counts[name] = dict(zip(("cycles", "pin", "gate", "edges", "unknown", "misses"),
                                        (int(value) for value in found.groups()[1:])))
            elif MISS_LINE.match(line):
                misses.append(line)
            elif line == "BENCH PASS" or line.startswith("BENCH FAIL"):
                bench = line
            elif line.startswith("- ") and "$finish" in line:
                cycles_ns = line
    expected = {f"{macro}/{port}" for _, macro, port in PINS}
    if set(counts) != expected:
        missing = sorted(expected - set(counts))
        raise RunError(f"the probe reported {len(counts)} of 13 pins" + (f", not {missing[0]}" if missing else ""))
    if bench is None:
        raise RunError("the bench gave no verdict")
    if len({entry["cycles"] for entry in counts.values()}) != 1:
        raise RunError("the pins counted different numbers of cycles")
    for name, entry in counts.items():
        if abs(entry["edges"] - entry["gate"]) > entry["unknown"]:
            raise RunError(f"{name}: {entry['edges']} gated edges for {entry['gate']} gate-enable cycles")
    return counts, misses, bench


# ------------------------------------------------------------------------------
# Views and the sign-off power
# ------------------------------------------------------------------------------

def clock_energies(paths):
    """{macro: {clock pin: (pJ per edge, enable-dependent)}} from the clock pins' internal power."""
    found = {}
    for path in paths:
        library = liberty_tables.read_library(path)
        energy_unit = library.complex.get("capacitive_load_unit", [["1", "pf"]])[0]
        if energy_unit[1].lower() != "pf" or float(energy_unit[0]) != 1 or library.attributes.get("voltage_unit") != "1V":
            raise RunError(f"{path}: energy is not in pJ")
        for cell in library.children("cell"):
            for pin in cell.children("pin"):
                if pin.attributes.get("clock") != "true":
                    continue
                values = []
                conditional = False
                for power in pin.children("internal_power"):
                    conditional |= "when" in power.attributes
                    for edge in ("rise_power", "fall_power"):
                        for table in power.children(edge):
                            values += [value for row in liberty_tables.Table(table, {}).values for value in row]
                if not values:
                    raise RunError(f"{path}: no internal power on {cell.name()}/{pin.name()}")
                if max(values) != min(values):
                    raise RunError(f"{path}: {cell.name()}/{pin.name()} energy varies from {min(values)} to {max(values)}")
                found.setdefault(cell.name(), {})[pin.name()] = (values[0], conditional)
    return found


def signoff_power(run):
    instances = os.path.join(run, "power", "instances.tsv")
    report = os.path.join(run, "report.json")
    for path in (instances, report):
        if not os.path.isfile(path):
            raise RunError(f"missing {path}")
    macros = {macro for _, macro, _ in PINS}
    rows = {}
    with open(instances) as stream:
        header = stream.readline().rstrip("\n").split("\t")
        if header[:6] != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            raise RunError(f"{instances}: unexpected columns {header}")
        for line in stream:
            words = line.rstrip("\n").split("\t")
            if words[0] in macros:
                rows[words[0]] = {"cell": words[1], **{key: float(value) * 1e3 for key, value in
                                                      zip(("internal", "switching", "leakage", "total"), words[2:6])}}
    if set(rows) != macros:
        raise RunError(f"{instances}: {len(rows)} of 9 SRAM instances")
    with open(report) as stream:
        figures = json.load(stream)["figures"]
    keys = ("power_mw", "clock_power_mw", "sequential_power_mw", "combinational_power_mw", "macro_power_mw")
    if any(key not in figures for key in keys):
        raise RunError(f"{report}: a power figure is missing")
    return rows, {key: figures[key] for key in keys}


# ------------------------------------------------------------------------------
# Table
# ------------------------------------------------------------------------------

def write_table(args, counts, energies, power):
    cycles = next(iter(counts.values()))["cycles"]
    lines = ["SRAM clock pins and their clock gates, workload test on the RTL",
             "",
             f"{'rtl':<12}{os.path.dirname(args.design[-1])}",
             f"{'run':<12}+test=workload +seed=1 +cases={args.cases} +period_ns={args.period_ns}",
             f"{'cycles':<12}{cycles} rising clk edges, {cycles * args.period_ns:.1f} ns"]
    if energies:
        lines.append("")
        for cell in sorted(energies):
            for pin, (energy, conditional) in sorted(energies[cell].items()):
                lines.append(f"{'energy':<12}{cell}/{pin} {energy:.3f} pJ on each rising and falling edge, "
                             + ("with" if conditional else "without") + " a when condition")
    edge_mw = None
    if energies and power:
        values = {energy for pins in energies.values() for energy, _ in pins.values()}
        if len(values) != 1:
            raise RunError("the clock pins of the views differ in energy")
        edge_mw = 2 * values.pop() / args.period_ns
        lines.append(f"{'per pin':<12}{edge_mw:.3f} mW with two edges in every {args.period_ns} ns cycle")

    lines += ["", "pin enable: ce_in, ren_in or wen_in at the macro; gate enable: ENA of the pin's clock gate",
              "miss: a cycle with the pin enable 1 and the gate enable not 1", ""]
    head = f"{'pin':<46}{'pin en':>8}{'gate en':>9}{'edges':>7}{'unknown':>9}{'misses':>8}{'pin duty':>10}{'gate duty':>11}"
    if edge_mw is not None:
        head += f"{'views mW':>10}{'expected mW':>13}"
    lines += [head, "-" * len(head)]
    for part, macro, port in PINS:
        entry = counts[f"{macro}/{port}"]
        row = (f"{macro + '/' + port:<46}{entry['pin']:>8}{entry['gate']:>9}{entry['edges']:>7}{entry['unknown']:>9}"
               f"{entry['misses']:>8}{100 * entry['pin'] / cycles:>9.1f}%{100 * entry['gate'] / cycles:>10.1f}%")
        if edge_mw is not None:
            row += f"{edge_mw:>10.3f}{edge_mw * entry['gate'] / cycles:>13.3f}"
        lines.append(row)

    if edge_mw is not None:
        rows, figures = power
        lines += ["", f"views power by part, sign-off power check at TT ({args.signoff_run})", ""]
        head = f"{'part':<20}{'macros':>7}{'clock pins':>11}{'gate duty':>11}{'views mW':>10}{'clock mW':>10}{'rest mW':>9}{'expected mW':>13}"
        lines += [head, "-" * len(head)]
        total_views = total_expected = 0.0
        for part in PARTS:
            macros = sorted({macro for owner, macro, _ in PINS if owner == part})
            pins = [(macro, port) for owner, macro, port in PINS if owner == part]
            views = sum(rows[macro]["total"] for macro in macros)
            clock = edge_mw * len(pins)
            gated = sum(edge_mw * counts[f"{macro}/{port}"]["gate"] / cycles for macro, port in pins)
            duty = gated / clock
            expected = views - clock + gated
            total_views += views
            total_expected += expected
            lines.append(f"{part:<20}{len(macros):>7}{len(pins):>11}{100 * duty:>10.1f}%{views:>10.2f}{clock:>10.2f}"
                         f"{views - clock:>9.2f}{expected:>13.2f}")
        lines.append(f"{'SRAM views':<20}{9:>7}{13:>11}{'':>11}{total_views:>10.2f}{edge_mw * 13:>10.2f}"
                     f"{total_views - edge_mw * 13:>9.2f}{total_expected:>13.2f}")
        leakage = sum(row["leakage"] for row in rows.values())
        lines.append(f"{'':<20}views leakage {leakage:.2f} mW of the rest")

        cells = figures["clock_power_mw"] + figures["sequential_power_mw"] + figures["combinational_power_mw"]
        budget = figures["macro_power_mw"] - total_views
        total = figures["power_mw"]
        expected_total = total - total_views + total_expected
        lines += ["", "block at the workload, TT", ""]
        head = f"{'part':<44}{'release 1.5 mW':>16}{'expected mW':>13}"
        lines += [head, "-" * len(head)]
        for label, value in (("standard cells, clock network", figures["clock_power_mw"]),
                             ("standard cells, sequential", figures["sequential_power_mw"]),
                             ("standard cells, combinational", figures["combinational_power_mw"])):
            lines.append(f"{label:<44}{value:>16.2f}{value:>13.2f}")
        lines.append(f"{'SRAM views':<44}{total_views:>16.2f}{total_expected:>13.2f}")
        lines.append(f"{'SRAM powers added for the drop analysis':<44}{budget:>16.2f}{budget:>13.2f}")
        lines.append(f"{'total':<44}{total:>16.2f}{expected_total:>13.2f}")
        lines.append(f"{'':<44}standard cells {cells:.2f} mW, saving {total - expected_total:.2f} mW "
                     f"({100 * (total - expected_total) / total:.1f}%)")
        lines.append("The standard cells are taken unchanged: the gates' own power and the lighter load of the")
        lines.append("macro clock drivers are left out.")

    path = os.path.join(args.out, "duty.txt")
    with open(path, "w") as stream:
        stream.write("\n".join(lines) + "\n")
    return path


# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--simulate", required=True, help="simulator command; FILES stands for the file list")
    parser.add_argument("--design", nargs="+", required=True)
    parser.add_argument("--models", nargs="+", default=[])
    parser.add_argument("--bench", required=True)
    parser.add_argument("--probe", required=True)
    parser.add_argument("--cases", required=True)
    parser.add_argument("--period-ns", type=float, default=0.7407)
    parser.add_argument("--liberty", nargs="+", default=[])
    parser.add_argument("--signoff-run", help="sign-off run folder whose power check gives the views' power")
    parser.add_argument("--out", required=True)
    parser.add_argument("--timeout", type=int, default=600)
    args = parser.parse_args()

    try:
        status, log = simulate(args)
        counts, misses, bench = read_log(log)
        energies = clock_energies(args.liberty) if args.liberty else {}
        power = signoff_power(args.signoff_run) if args.signoff_run else None
        table = write_table(args, counts, energies, power)
    except (RunError, liberty_tables.LibertyError, OSError, ValueError, KeyError) as error:
        print(f"sram_duty: cannot judge: {error}")
        return 2

    with open(table) as stream:
        sys.stdout.write(stream.read())
    for line in misses:
        print(line)
    missed = [name for name, entry in counts.items() if entry["misses"]]
    failed = bool(missed) or bench != "BENCH PASS"
    print(f"{bench}, simulator exit {status}")
    if missed:
        print(f"sram_duty: FAIL, pin enable without gate enable at {len(missed)} of 13 pins: {', '.join(sorted(missed))}")
    elif failed:
        print("sram_duty: FAIL, the bench failed")
    else:
        print(f"sram_duty: PASS, every pin enable covered by its gate enable, table in {table}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
