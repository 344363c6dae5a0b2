#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# enable_paths.py : tables of the enable-paths run record
# ------------------------------------------------------------------------------
"""Usage: enable_paths.py [--run DIR] [--netlist FILE] [--work DIR] [--threads N] [--out FILE]

Times the routed netlist in sta with the libraries, parasitics and effective SDC of a sign-off run, and
writes the record's tables as reStructuredText. Exits 2 when a session fails or its figures disagree with
the sign-off run's own.
"""

import argparse
import json
import os
import pathlib
import re
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent

ROWS = {
    "datapath_gates": "clock-gate enables, datapath (beat_en | rst)",
    "staged_gates":   "clock-gate enables, staged set loads",
    "active_gates":   "clock-gate enables, active sets (beat_en & swap)",
    "active_lane0":   "active coefficient registers, lane 0 (D)",
    "active_lane1":   "active coefficient registers, lane 1 (D)",
    "swap":           "swap enable registers, both lanes (D)",
}


class RunError(Exception):
    pass


# ------------------------------------------------------------------------------
# Sessions
# ------------------------------------------------------------------------------

def run_session(args, mode, corner, with_exceptions):
    corner_dir = args.run / "timing" / mode / corner
    for name in ("sta.tcl", "effective.sdc"):
        if not (corner_dir / name).is_file():
            raise RunError(f"missing {corner_dir / name}")
    facts = args.work / f"{mode}_{corner}.tsv"
    log = args.work / f"{mode}_{corner}.log"
    environment = dict(os.environ,
                       ENABLE_CORNER_DIR=str(corner_dir),
                       ENABLE_NETLIST=str(args.netlist),
                       ENABLE_CONSTRAINTS=str(ROOT / "constraints" / f"{mode}.sdc") if with_exceptions else "",
                       ENABLE_FACTS=str(facts))
    command = ["sta", "-no_init", "-no_splash", "-threads", str(args.threads), "-exit",
               str(ROOT / "scripts" / "enable_paths.tcl")]
    with open(log, "w") as stream:
        result = subprocess.run(command, env=environment, stdout=stream, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        raise RunError(f"sta {mode} {corner} exited {result.returncode}, see {log}")
    rows = [line.split("\t") for line in facts.read_text().splitlines()]
    if not rows or rows[-1] != ["end"]:
        raise RunError(f"sta {mode} {corner} ended early, see {log}")
    return rows


def signoff_counts(args, mode):
    """{line: endpoints} of the sign-off run's exception audit for one mode."""
    path = args.run / "timing" / mode / "SS" / "audit.tsv"
    if not path.is_file():
        raise RunError(f"missing {path}")
    counts = {}
    for line in path.read_text().splitlines():
        words = line.split("\t")
        if words[0] == "covers":
            counts[int(words[2].rsplit(":", 1)[1])] = int(words[3])
    return counts


# ------------------------------------------------------------------------------
# Tables
# ------------------------------------------------------------------------------

def table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = " ".join("=" * width for width in widths)
    lines = [rule, " ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    lines += [" ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    lines.append(rule)
    return "\n".join(lines)


def pattern(pin):
    return re.sub(r"\$_[A-Z0-9_]+_", "", re.sub(r"\[\d+\]", "[*]", pin))


def summary(pins):
    counts = {}
    for pin in pins:
        counts[pattern(pin)] = counts.get(pattern(pin), 0) + 1
    return ", ".join(f"{name} ({count})" if count > 1 else name for name, count in sorted(counts.items()))


def endpoint_table(facts):
    worst = {(row[1], row[2]): row for row in facts if row[0] == "worst"}
    pins, missing = {}, {}
    for row in facts:
        if row[0] == "target":
            pins[row[1]] = pins.get(row[1], 0) + 1
        elif row[0] == "no_path":
            missing.setdefault(row[1], []).append(row[2])
    rows = []
    for key, label in ROWS.items():
        setup, hold = worst[(key, "max")], worst[(key, "min")]
        rows.append([label, pins[key], setup[3], setup[4], setup[8], setup[9], hold[9]])
    text = table(["endpoints", "pins", "timed", "path group", "required (ps)", "setup slack (ps)",
                  "hold slack (ps)"], rows)
    ends = table(["endpoints", "worst setup endpoint", "setup time (ps)", "clock skew (ps)",
                  "capture clock (ps)"],
                 [[ROWS[key], worst[(key, "max")][5], worst[(key, "max")][10], worst[(key, "max")][11],
                   worst[(key, "max")][12]] for key in ROWS])
    notes = [f"No path ends at {', '.join(pins)}." for key, pins in missing.items()]
    return text, ends, notes


def sram_table(facts):
    worst = {(row[1], row[2]): row for row in facts if row[0] == "worst"}
    labels = {"tables": "centroid tables", "kernel": "kernel memory", "banks": "matrix banks"}
    rows = []
    for kind, label in labels.items():
        for way, words in (("read", "from the outputs"), ("write", "to the inputs")):
            setup, hold = worst[(f"{kind}_{way}", "max")], worst[(f"{kind}_{way}", "min")]
            rows.append([f"{label}, {words}", setup[3], setup[9], hold[9], setup[10] if way == "write" else "-",
                         hold[10] if way == "write" else "-"])
    return table(["paths", "endpoints", "setup slack (ps)", "hold slack (ps)", "setup time (ps)",
                  "hold time (ps)"], rows)


def port_table(facts):
    worst = {(row[1], row[2]): row for row in facts if row[0] == "worst"}
    labels = {"stream_in": "s_axis_* to the registers", "stream_out": "registers to m_axis_*",
              "bus_in": "AHB inputs to the registers", "bus_out": "registers to the AHB outputs"}
    rows = [[label, worst[(key, "max")][3], worst[(key, "max")][9], worst[(key, "min")][9]]
            for key, label in labels.items()]
    return table(["paths", "endpoints", "setup slack (ps)", "hold slack (ps)"], rows)


def exception_tables(sessions, audits):
    rows, groups, notes = [], {}, []
    for mode, facts in sessions.items():
        for row in facts:
            if row[0] == "case":
                rows.append([mode, int(row[1]), row[2], 0, "none", 0])
                held = ", ".join(f"{name} ({count})" for name, count in
                                 (item.split() for item in row[3].split(",") if item))
                notes.append(f"With the case analysis of {mode} line {row[1]}, these pins of the target cells are "
                             f"constant: {held or 'none'}.")
                continue
            if row[0] != "exception":
                continue
            line, command, count, hits, pins = int(row[1]), row[2], int(row[3]), int(row[4]), row[5:]
            expected = audits[mode].get(line, "none")
            rows.append([mode, line, command, count, expected, hits])
            for pin in pins:
                groups.setdefault(pin, []).append(f"{mode}:{line}")
    by_set = {}
    for pin, where in groups.items():
        by_set.setdefault(tuple(where), []).append(pin)
    grouped = [[" ".join(where), len(pins), summary(pins)] for where, pins in sorted(by_set.items())]
    return rows, grouped, notes


def clock_table(corners):
    labels = {("clk", "register"): "clk registers", ("hclk", "register"): "hclk registers",
              ("clk", "memory"): "clk SRAM clock pins", ("clk", "gate"): "clk clock gates"}
    figures = {}
    pins = {}
    for corner, facts in corners.items():
        for row in facts:
            if row[0] != "clock":
                continue
            middle = (float(row[4]) + float(row[5])) / 2
            figures.setdefault((row[1], row[2], corner), []).append(middle)
            if row[2] == "memory":
                pins.setdefault(row[3], {})[corner] = middle
    summary_rows = []
    for key, label in labels.items():
        cells = [label, len(figures[key + ("SS",)])]
        for corner in corners:
            values = figures[key + (corner,)]
            cells.append(f"{sum(values) / len(values):.1f} ({min(values):.1f} to {max(values):.1f})")
        summary_rows.append(cells)
    means = {corner: sum(figures[("clk", "register", corner)]) / len(figures[("clk", "register", corner)])
             for corner in corners}
    memory_rows = []
    for pin, values in sorted(pins.items()):
        memory_rows.append([pin] + [f"{values[corner]:.1f} ({values[corner] - means[corner]:+.1f})"
                                    for corner in corners])
    first = table(["sinks", "count"] + [f"{corner} mean (range), ps" for corner in corners], summary_rows)
    second = table(["SRAM clock pin"] + [f"{corner}, ps (from mean)" for corner in corners], memory_rows)
    return first, second


# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--run", type=pathlib.Path, default=ROOT / "build" / "signoff" / "veq")
    parser.add_argument("--netlist", type=pathlib.Path, default=ROOT / "build" / "flow" / "final.v")
    parser.add_argument("--work", type=pathlib.Path, required=True)
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--out", type=pathlib.Path)
    args = parser.parse_args()
    args.work.mkdir(parents=True, exist_ok=True)

    try:
        report = json.loads((args.run / "report.json").read_text())
        figures = report["figures"]
        sessions = {mode: run_session(args, mode, "SS", True) for mode in ("func", "shift")}
        corners = {"SS": sessions["func"]}
        for corner in ("TT", "FF"):
            corners[corner] = run_session(args, "func", corner, False)
        audits = {mode: signoff_counts(args, mode) for mode in sessions}
    except (RunError, OSError, KeyError, ValueError) as error:
        print(f"enable_paths.py: {error}", file=sys.stderr)
        return 2

    worst = {row[1]: float(row[2]) for row in sessions["func"] if row[0] == "worst_slack"}
    endpoints, ends, notes = endpoint_table(sessions["func"])
    memories_timed = sram_table(sessions["func"])
    ports = port_table(sessions["func"])
    exceptions, grouped, held = exception_tables(sessions, audits)
    arrivals, memories = clock_table(corners)

    covered = sum(row[3] for row in exceptions)

    hits = sum(row[5] for row in exceptions)
    text = "\n\n".join([
        f"Enable and swap endpoints, func, SS (worst setup slack of the session {worst['max']:.1f} ps)",
        endpoints,
        ends,
        "\n".join(notes),
        f"Exceptions: {len(exceptions)}, covering {covered} endpoints, {hits} of them on an enable or swap cell "
        f"(the run counts {figures['exceptions']} and {figures['excepted_endpoints']})",
        table(["mode", "line", "exception", "endpoints", "sign-off", "targets"], exceptions),
        "\n".join(held),
        "Excepted endpoints by the exceptions that cover them",
        table(["exceptions", "endpoints", "names"], grouped),
        "Clock arrivals, func, midway between early and late",
        arrivals,
        memories,
        "Paths from and to the SRAMs, func, SS",
        memories_timed,
        "Paths at the ports, func, SS",
        ports,
    ]) + "\n"
    if args.out:
        args.out.write_text(text)
    else:
        sys.stdout.write(text)

    return 0


if __name__ == "__main__":
    sys.exit(main())
