#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# model_timing.py : timing models against flat timing at the ports
# ------------------------------------------------------------------------------
"""Compare each corner's Liberty model of veq, veq1 or veqf with flat timing of the routed netlist.

For every corner, scripts/port_timing.tcl runs three times: the model linked as one cell in OpenSTA, the
flat netlist with the corner's parasitics in OpenSTA, and the flat netlist in the layout tool's own timer.
Setup and hold at the s_axis_* and AHB inputs and clock-to-output at the m_axis_* and AHB outputs are
grouped and written as an RST table with a CSV of every port. A figure whose flat path passes through an
SRAM is marked as an estimate, since the SRAM views are typical-only. The top names the views
(TOP_CORNER.lib and .spef) and the level whose settings scripts/port_timing.tcl reads.

Exits 2 when a run fails or the two sides do not give the same ports.
"""

import argparse
import csv
import os
import pathlib
import re
import shlex
import subprocess
import sys

GROUPS = (
    ("s_axis_*", "input", re.compile(r"s_axis_")),
    ("AHB inputs", "input", re.compile(r"h(resetn|sel|addr|trans|write|size|ready|wdata)\b")),
    ("m_axis_*", "output", re.compile(r"m_axis_")),
    ("AHB outputs", "output", re.compile(r"h(readyout|resp|rdata)\b")),
)
FIGURES = {
    "input": (("setup", "setup", max), ("hold", "hold", max)),
    "output": (("output_max", "clock-to-output, late", max), ("output_min", "clock-to-output, early", min)),
}
CORNER_NAMES = {"slow": "SS", "typical": "TT", "fast": "FF"}


class RunError(Exception):
    pass


# ------------------------------------------------------------------------------
# Inputs of the runs
# ------------------------------------------------------------------------------

def write_wrapper(netlist, path, top):
    """A module with the block's ports around one instance of the model cell."""
    with open(netlist) as handle:
        head = handle.read(200000)
    if not re.search(rf"^module {top} \(", head, re.M):
        raise RunError(f"{netlist}: no module {top}")
    declarations = re.findall(r"^\s*(input|output)\s*(\[\d+:\d+\])?\s*(\w+);", head, re.M)
    if not declarations:
        raise RunError(f"{netlist}: no port declarations")
    ports = [name for _, _, name in declarations]
    lines = [f"module {top}_model ({', '.join(ports)});"]
    for direction, width, name in declarations:
        lines.append(f"  {direction} {width + ' ' if width else ''}{name};")
    lines.append(f"  {top} u_{top} ({', '.join(f'.{name}({name})' for name in ports)});")
    lines.append("endmodule")
    pathlib.Path(path).write_text("\n".join(lines) + "\n")


def write_constraints(model_sdc, flat_path, top_path):
    """The flat run's file: the model's constraints without port delays. The model run's file: clocks,
    uncertainty, whole-design derates, case analysis and loads of the same constraints."""
    try:
        lines = pathlib.Path(model_sdc).read_text().splitlines()
    except OSError as error:
        raise RunError(str(error))
    flat = [line for line in lines if not re.match(r"\s*set_(input|output)_delay\b", line)]
    top = [line for line in lines
           if re.match(r"\s*(create_clock|set_clock_uncertainty|set_case_analysis|set_load)\b", line)
           or re.fullmatch(r"\s*set_timing_derate -(early|late)\s+[\d.]+\s*", line)]
    if not any(line.lstrip().startswith("create_clock") for line in top):
        raise RunError(f"{model_sdc}: no clock")
    pathlib.Path(flat_path).write_text("\n".join(flat) + "\n")
    pathlib.Path(top_path).write_text("\n".join(top) + "\n")


# ------------------------------------------------------------------------------
# Runs
# ------------------------------------------------------------------------------

def run(command, environment, log_path):
    env = dict(os.environ, **environment)
    with open(log_path, "w") as log:
        status = subprocess.run(command, env=env, stdout=log, stderr=subprocess.STDOUT).returncode
    if status != 0:
        raise RunError(f"{' '.join(command)} exited {status}, see {log_path}")


def read_figures(path):
    figures = {}
    try:
        with open(path) as handle:
            for row in csv.DictReader(handle):
                figures[(row["port"], row["kind"])] = (float(row["value_ps"]), row["memory"] == "1")
    except (OSError, KeyError, ValueError) as error:
        raise RunError(f"{path}: {error}")
    if not figures:
        raise RunError(f"{path}: no figures")
    return figures


def model_periods(path):
    """{clock: minimum period} from the model's clock pins."""
    try:
        text = pathlib.Path(path).read_text()
    except OSError as error:
        raise RunError(str(error))
    periods = {}
    for clock in ("clk", "hclk"):
        found = re.search(rf'pin\("?{clock}"?\)\s*\{{.*?timing_type : minimum_period;.*?values\("([-\d.]+)"\)',
                          text, re.S)
        if not found:
            raise RunError(f"{path}: no minimum period on {clock}")
        periods[clock] = float(found.group(1))
    return periods


def measure(options, corner, out):
    script = str(pathlib.Path(__file__).with_name("port_timing.tcl"))
    common = {"PORT_CORNER": corner, "FLOW_LEVEL": options.top}
    views = pathlib.Path(options.views)
    results = {}
    sessions = (
        ("model", shlex.split(options.sta), {"PORT_MODE": "model", "PORT_SDC": str(out / "top.sdc"),
                                             "PORT_LIB": str(views / f"{options.top}_{corner}.lib"),
                                             "PORT_WRAPPER": str(out / "wrapper.v")}),
        ("flat", shlex.split(options.sta), {"PORT_MODE": "flat", "PORT_SDC": str(out / "flat.sdc"),
                                           "PORT_NETLIST": options.netlist,
                                           "PORT_SPEF": str(views / f"{options.top}_{corner}.spef")}),
    )
    if options.layout_timer:
        sessions += (("layout", shlex.split(options.layout_timer), dict(sessions[1][2])),)
    for name, command, environment in sessions:
        report = out / f"{name}_{corner}.csv"
        log = out / f"{name}_{corner}.log"
        run(command + [script], dict(common, PORT_REPORT=str(report), **environment), log)
        results[name] = read_figures(report)
    for clock, period in model_periods(sessions[0][2]["PORT_LIB"]).items():
        results["model"][(clock, "min_period")] = (period, False)
    if set(results["model"]) != {key for key in results["flat"] if key[1] != "min_period_memory"}:
        missing = sorted(set(results["model"]) ^ set(results["flat"]))
        raise RunError(f"{corner}: model and flat runs differ in ports: {missing[:5]}")
    return results


# ------------------------------------------------------------------------------
# Table
# ------------------------------------------------------------------------------

def summarise(corner, results):
    rows = []
    corner_name = CORNER_NAMES.get(corner, corner)
    for group, direction, pattern in GROUPS:
        for kind, label, worst in FIGURES[direction]:
            keys = [key for key in results["model"] if key[1] == kind and pattern.match(key[0])]
            if not keys:
                raise RunError(f"{corner}: no {kind} figure for {group}")
            rows.append(compare(corner_name, group, label, keys, worst, results))
    for clock in ("clk", "hclk"):
        rows.append(compare(corner_name, clock, "minimum period", [(clock, "min_period")], max, results))
        memory = results["flat"].get((clock, "min_period_memory"))
        if memory:
            rows.append({"corner": corner_name, "group": clock, "figure": "minimum period, SRAM paths",
                         "model": None, "flat": memory[0], "difference": None, "port": None,
                         "memory": True, "layout": None})
    return rows


def compare(corner_name, group, label, keys, worst, results):
    model = worst(results["model"][key][0] for key in keys)
    flat = worst(results["flat"][key][0] for key in keys)
    differences = [(results["model"][key][0] - results["flat"][key][0], key[0]) for key in keys]
    largest = max(differences, key=lambda item: abs(item[0]))
    row = {"corner": corner_name, "group": group, "figure": label, "model": model, "flat": flat,
           "difference": largest[0], "port": largest[1], "memory": any(results["flat"][key][1] for key in keys),
           "layout": None}
    if "layout" in results:
        row["layout"] = max(abs(results["model"][key][0] - results["layout"][key][0]) for key in keys)
    return row


def rst_table(rows):
    header = ("corner", "ports", "figure", "model (ps)", "flat (ps)", "largest difference (ps)",
              "router's timer (ps)")
    body = []
    for row in rows:
        mark = " (est.)" if row["memory"] else ""
        model = "n/a" if row["model"] is None else f"{row['model']:.1f}{mark}"
        if row["difference"] is None:
            difference = "n/a"
        elif row["port"] in ("clk", "hclk"):
            difference = f"{row['difference']:+.1f}"
        else:
            difference = f"{row['difference']:+.1f} ({row['port']})"
        body.append((row["corner"], row["group"], row["figure"], model, f"{row['flat']:.1f}{mark}", difference,
                     "n/a" if row["layout"] is None else f"{row['layout']:.1f}"))
    widths = [max(len(line[column]) for line in [header] + body) for column in range(len(header))]
    rule = " ".join("=" * width for width in widths)
    lines = [rule, " ".join(text.ljust(width) for text, width in zip(header, widths)).rstrip(), rule]
    lines += [" ".join(text.ljust(width) for text, width in zip(line, widths)).rstrip() for line in body]
    lines.append(rule)
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--views", required=True, help="folder with TOP_CORNER.lib and TOP_CORNER.spef")
    parser.add_argument("--model-sdc", required=True, help="the constraints the models were written from")
    parser.add_argument("--netlist", required=True, help="the routed netlist without taps and fill")
    parser.add_argument("--corners", default="slow typical fast")
    parser.add_argument("--sta", required=True, help="command that runs a Tcl file in OpenSTA")
    parser.add_argument("--layout-timer", help="command that runs a Tcl file in the layout tool")
    parser.add_argument("--top", default="veq")
    parser.add_argument("--out", required=True)
    options = parser.parse_args()

    out = pathlib.Path(options.out)
    out.mkdir(parents=True, exist_ok=True)
    rows = []
    try:
        write_wrapper(options.netlist, out / "wrapper.v", options.top)
        write_constraints(options.model_sdc, out / "flat.sdc", out / "top.sdc")
        with open(out / "ports.csv", "w", newline="") as handle:
            writer = csv.writer(handle)
            writer.writerow(["corner", "port", "kind", "model_ps", "flat_ps", "layout_ps", "memory"])
            for corner in options.corners.split():
                results = measure(options, corner, out)
                for key in sorted(results["model"]):
                    layout = results.get("layout", {}).get(key, (None,))[0]
                    writer.writerow([corner, key[0], key[1], results["model"][key][0], results["flat"][key][0],
                                     layout, int(results["flat"][key][1])])
                rows += summarise(corner, results)
    except RunError as error:
        print(f"model_timing: cannot compare: {error}", file=sys.stderr)
        return 2

    table = rst_table(rows)
    (out / "table.rst").write_text(table + "\n")
    print(table)
    compared = [row for row in rows if row["difference"] is not None]
    worst = max(compared, key=lambda row: abs(row["difference"]))
    print(f"model_timing: largest difference {worst['difference']:+.1f} ps ({worst['corner']}, {worst['port']}, "
          f"{worst['figure']}); {sum(row['memory'] for row in rows)} figures depend on an SRAM")
    if compared[0]["layout"] is not None:
        print(f"model_timing: largest difference from the router's timer "
              f"{max(row['layout'] for row in compared):.1f} ps")
    return 0


if __name__ == "__main__":
    sys.exit(main())
