#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# check_clocks.py : clock tree skew, slew and port spread
# ------------------------------------------------------------------------------
"""Hold the clock figures of veq, veq1, veqf or lp after the clock tree or routing to the clock targets.

Reads one clock report per corner, as scripts/clock_report.tcl writes it, on extracted parasitics or on
placement estimates. The skew counts the SRAM clock pins, and each SRAM of the level must be among the
sinks of clk. For veqf the SS report must also trace the m_axis_* ports to their registers, each of which
must be a clk register. Their clock arrival is reported against the register mean and not held, because the
port delays count from that mean. Given a table of a reference database's register means, as --write-means
writes it from that database's reports, the register mean of clk and hclk must also stay within 10 ps of the
reference's at each corner. Exits 1 on a failed check and 2 on a report, table or setting that cannot be read.
"""

import argparse
import re
import statistics
import sys

SKEW_BOUND        = 30.0
PORT_SPREAD_SHARE = 0.05
PORT_SPREAD_LEAST = 30.0
SLEW_LIMIT = 60.0
SLEW_CORNER = "typical"
CORNERS = ("slow", "typical", "fast")

# SRAM clock pins on the clk tree, by level. Only lp counts the write clocks of the matrix banks.
MEMORY_PINS = {"veq": 9, "veq1": 7, "veqf": 9, "lp": 13}

# Levels whose SS report must trace the output ports to their registers
OUTPUT_LEVELS = ("veqf",)
OUTPUT_CORNER = "slow"

# Register mean held to the reference database, which the SoC's clock delivery was balanced for
REFERENCE_CLOCKS = ("clk", "hclk")
REFERENCE_BOUND  = 10.0


class InputError(Exception):
    pass


# ------------------------------------------------------------------------------
# Readers
# ------------------------------------------------------------------------------

def read_report(path):
    """Periods, sinks (clock, kind, pin, early, late, slew) and port registers of one corner."""
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise InputError(f"clock report: {error}")
    report = {"corner": None, "parasitics": None, "periods": {}, "sinks": [], "ports": set(), "outputs": [],
              "complete": False}
    for number, line in enumerate(lines, 1):
        words = line.split()
        if not words:
            continue
        try:
            if words[0] == "corner" and len(words) == 2:
                report["corner"] = words[1]
            elif words[0] == "parasitics" and len(words) == 2 and words[1] in ("placement", "extracted"):
                report["parasitics"] = words[1]
            elif words[0] == "period" and len(words) == 3:
                report["periods"][words[1]] = float(words[2])
            elif words[0] == "sink" and len(words) == 7:
                clock, kind, pin = words[1:4]
                early, late, slew = (float(value) for value in words[4:7])
                report["sinks"].append((clock, kind, pin, early, late, slew))
            elif words[0] == "port" and len(words) == 2:
                report["ports"].add(words[1])
            elif words[0] == "output" and len(words) == 5:
                report["outputs"].append((words[1], words[2], int(words[3]), float(words[4])))
            elif words[0] == "end" and len(words) == 1:
                report["complete"] = True
            else:
                raise ValueError
        except ValueError:
            raise InputError(f"{path} line {number} unreadable: {line[:80]}")
    if not report["complete"] or report["corner"] is None or report["parasitics"] is None:
        raise InputError(f"{path}: report ends early")
    if not report["sinks"] or not report["ports"]:
        raise InputError(f"{path}: no clock sinks or no port registers")
    for clock in {sink[0] for sink in report["sinks"]}:
        if clock not in report["periods"]:
            raise InputError(f"{path}: no period for {clock}")
    return report


# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------

class Results:
    def __init__(self):
        self.failures = 0

    def line(self, passed, name, text):
        self.failures += not passed
        print(f"{'PASS' if passed else 'FAIL'}  {name:<28} {text}")

    def info(self, name, text):
        print(f"INFO  {name:<28} {text}")


def check_corner(results, report, skew_bound, memory_pins):
    corner = report["corner"]
    for clock in sorted(report["periods"]):
        sinks = [sink for sink in report["sinks"] if sink[0] == clock]
        if not sinks:
            results.line(False, f"{clock} {corner}", "no clock sinks in the report")
            continue
        arrivals = {pin: (early + late) / 2 for _, _, pin, early, late, _ in sinks}
        mean = statistics.fmean(arrivals.values())
        earliest = min(arrivals.values())
        latest = max(arrivals.values())

        # Insertion delay
        registers = sum(1 for sink in sinks if sink[1] == "register")
        results.info(f"insertion {clock} {corner}",
                     f"mean {mean:6.1f} ps  min {earliest:6.1f}  max {latest:6.1f}  "
                     f"({registers} registers, {len(sinks) - registers} memory pins)")

        # Global skew. The memory clock pins count, because they hang on the register tree.
        skew = latest - earliest
        late_pin = max(arrivals, key=arrivals.get)
        early_pin = min(arrivals, key=arrivals.get)
        register_arrivals = [arrivals[sink[2]] for sink in sinks if sink[1] == "register"]
        register_skew = max(register_arrivals) - min(register_arrivals) if register_arrivals else 0.0
        memories = len(sinks) - registers
        expected = memory_pins if clock == "clk" else 0
        results.line(skew <= skew_bound and memories == expected, f"skew {clock} {corner}",
                     f"{skew:6.1f} ps (bound {skew_bound:.0f}, registers alone {register_skew:.1f})  "
                     f"{early_pin} to {late_pin}"
                     + ("" if memories == expected else f"; {memories} memory pins, {expected} expected"))

        # Registers at ports
        at_ports = [pin for pin in arrivals if pin in report["ports"]]
        bar = max(PORT_SPREAD_SHARE * report["periods"][clock], PORT_SPREAD_LEAST)
        if not at_ports:
            results.line(False, f"port spread {clock} {corner}", "no port registers")
        else:
            farthest = max(at_ports, key=lambda pin: abs(arrivals[pin] - mean))
            spread = abs(arrivals[farthest] - mean)
            results.line(spread <= bar, f"port spread {clock} {corner}",
                         f"{spread:6.1f} ps from the mean (bar {bar:.1f}), {len(at_ports)} port registers, "
                         f"farthest {farthest}")

        # Slew at the sinks
        if corner == SLEW_CORNER:
            slewest = max(sinks, key=lambda sink: sink[5])
            results.line(slewest[5] <= SLEW_LIMIT, f"slew {clock} {corner}",
                         f"{slewest[5]:6.1f} ps (limit {SLEW_LIMIT:.0f})  {slewest[2]}")


def register_mean(report, clock):
    arrivals = [(early + late) / 2 for name, kind, _, early, late, _ in report["sinks"]
                if name == clock and kind == "register"]
    if not arrivals:
        raise InputError(f"the {report['corner']} report has no {clock} registers")
    return statistics.fmean(arrivals)


def check_reference(results, reports, references):
    """Register mean of each held clock against the reference table, corner by corner."""
    for clock in REFERENCE_CLOCKS:
        for corner in CORNERS:
            mean = register_mean(reports[corner], clock)
            reference = references[clock, corner]
            offset = round(mean - reference, 1)
            results.line(abs(offset) <= REFERENCE_BOUND, f"register mean {clock} {corner}",
                         f"{mean:6.1f} ps, reference {reference:6.1f} ps, {offset:+5.1f} ps "
                         f"(bound {REFERENCE_BOUND:.0f})")


# ------------------------------------------------------------------------------
# Reference table
# ------------------------------------------------------------------------------

def write_means(path, reports, parasitics, notes):
    """Register mean of each held clock at each corner, in the form that read_means takes."""
    if parasitics != "extracted":
        raise InputError("the reference reports are not on extracted parasitics")
    by_corner = {report["corner"]: report for report in reports}
    lines = [f"# {note}" for note in notes]
    lines += ["# Register means in ps, written by scripts/check_clocks.py --write-means. Do not edit.",
              "parasitics extracted",
              f"#    {'clock':<6}{'corner':<9}{'registers':>9}{'mean':>12}"]
    for clock in REFERENCE_CLOCKS:
        for corner in CORNERS:
            registers = sum(1 for sink in by_corner[corner]["sinks"] if sink[0] == clock and sink[1] == "register")
            lines.append(f"mean {clock:<6}{corner:<9}{registers:>9}{register_mean(by_corner[corner], clock):>12.3f}")
    with open(path, "w") as stream:
        stream.write("\n".join(lines) + "\n")


def read_means(path):
    """Register means by clock and corner from a table that write_means wrote."""
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise InputError(f"reference table: {error}")
    means = {}
    parasitics = None
    for number, line in enumerate(lines, 1):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        try:
            if words[0] == "parasitics" and len(words) == 2:
                parasitics = words[1]
            elif words[0] == "mean" and len(words) == 5 and (words[1], words[2]) not in means:
                int(words[3])
                means[words[1], words[2]] = float(words[4])
            else:
                raise ValueError
        except ValueError:
            raise InputError(f"{path} line {number} unreadable: {line[:80]}")
    if parasitics != "extracted":
        raise InputError(f"{path}: the reference means are not on extracted parasitics")
    missing = [f"{clock} {corner}" for clock in REFERENCE_CLOCKS for corner in CORNERS if (clock, corner) not in means]
    if missing:
        raise InputError(f"{path}: no register mean for {', '.join(missing)}")
    return means


def bit_order(port):
    bus, index = re.fullmatch(r"(.*?)(?:\[(\d+)\])?", port).groups()
    return (bus, int(index) if index else -1)


def check_outputs(results, report):
    """Register behind each output port, its distance from the pin and its clock arrival against the mean."""
    corner = report["corner"]
    arrivals = {pin: (clock, (early + late) / 2, late) for clock, _, pin, early, late, _ in report["sinks"]}
    clk_arrivals = [arrival for clock, arrival, _ in arrivals.values() if clock == "clk"]
    if not clk_arrivals:
        raise InputError(f"the {corner} report has no clk sinks")
    mean = statistics.fmean(clk_arrivals)
    registers = []
    loose = []
    for port, pin, buffers, distance in sorted(report["outputs"], key=lambda output: bit_order(output[0])):
        if pin not in arrivals:
            loose.append(port)
            continue
        clock, arrival, late = arrivals[pin]
        registers.append((port, pin, buffers, distance, arrival, late))
        results.info(f"output {port}", f"{distance:6.2f} um from the pin through {buffers} buffers or inverters, "
                     f"{clock} at {arrival:6.1f} ps ({arrival - mean:+5.1f} from the mean)  {pin}")
    clocks = sorted({arrivals[pin][0] for _, pin, _, _, _, _ in registers})
    if loose:
        text = f"{len(loose)} ports with no register behind them, first {loose[0]}"
    elif clocks != ["clk"]:
        text = f"registers on {', '.join(clocks)}"
    else:
        deepest = max(output[2] for output in registers)
        text = f"{len(registers)} ports, each behind a clk register and at most {deepest} buffers or inverters"
    results.line(not loose and clocks == ["clk"], f"output registers {corner}", text)
    if not registers:
        return

    distances = sorted(output[3] for output in registers)
    farthest = max(registers, key=lambda output: output[3])
    results.info(f"output distance {corner}",
                 f"median {statistics.median(distances):5.2f} um, farthest {farthest[3]:5.2f} um ({farthest[0]})")

    # Figures for the SoC only. The port spread line above holds these registers to the mean.
    latest = max(registers, key=lambda output: output[4])
    earliest = min(registers, key=lambda output: output[4])
    results.info(f"output insertion clk {corner}",
                 f"mean {statistics.fmean(output[4] for output in registers):6.1f} ps, "
                 f"{earliest[4] - mean:+.1f} to {latest[4] - mean:+.1f} from the mean "
                 f"over {len(registers)} registers, latest {latest[4]:.1f} ({latest[5]:.1f} late) at {latest[1]} "
                 f"({latest[0]})")


# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------

def read_corners(paths):
    reports = [read_report(path) for path in paths]
    corners = [report["corner"] for report in reports]
    missing = [corner for corner in CORNERS if corner not in corners]
    if missing or len(set(corners)) != len(corners):
        raise InputError(f"corners {corners}, need each of {list(CORNERS)} once")
    kinds = {report["parasitics"] for report in reports}
    if len(kinds) != 1:
        raise InputError(f"parasitics differ between corners: {sorted(kinds)}")
    return reports, kinds.pop()


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("reports", nargs="+", help="clock report of each corner")
    parser.add_argument("--level", default="veq", choices=sorted(MEMORY_PINS))
    parser.add_argument("--reference-means", metavar="TABLE",
                        help="register means of the routed database whose clock delivery must be kept")
    parser.add_argument("--write-means", metavar="TABLE",
                        help="write the register means of the reports as a reference table, and check nothing")
    parser.add_argument("--note", action="append", default=[], help="comment line at the head of the written table")
    args = parser.parse_args()

    results = Results()
    try:
        reports, parasitics = read_corners(args.reports)
        if args.write_means:
            write_means(args.write_means, reports, parasitics, args.note)
            print(f"register means of {', '.join(REFERENCE_CLOCKS)} written to {args.write_means}")
            return 0
        results.info("parasitics", parasitics)
        if args.reference_means:
            references = read_means(args.reference_means)
            results.info("reference", args.reference_means)

        for report in sorted(reports, key=lambda report: CORNERS.index(report["corner"])):
            check_corner(results, report, SKEW_BOUND, MEMORY_PINS[args.level])
        slow = next(report for report in reports if report["corner"] == OUTPUT_CORNER)
        if args.level in OUTPUT_LEVELS and not slow["outputs"]:
            raise InputError(f"the {OUTPUT_CORNER} report traces no output port to its register")
        if slow["outputs"]:
            check_outputs(results, slow)

        if args.reference_means:
            check_reference(results, {report["corner"]: report for report in reports}, references)
    except (InputError, OSError) as error:
        print(f"FAIL  {'input':<28} cannot read: {error}")
        return 2

    print(f"{results.failures} failed")
    return 1 if results.failures else 0


if __name__ == "__main__":
    sys.exit(main())
