#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# gate_enable_slack.py : derived setup slack of the SRAM clock-gate enables
# ------------------------------------------------------------------------------
"""Turns the report of gate_enable_slack.tcl into the table of derived gate-enable slacks.

The gate sits beside its macro, so its clock arrives earlier than the macro's by the gate's own delay
(CLK to GCLK rising at SS with the macro clock pin as load), and its setup (ENA to CLK rising at SS) takes
the place of the macro's setup at the enable pin. Both come from the Liberty at the slews of release 1.5.
The first gate cell is the one the layout places, and any others are derived beside it for comparison.
Without --gate-cell they are memory_gate_size and memory_gate_cells of the layout settings.
A negative derived slack or a GCLK slew above the views' limit is listed, not judged.
Exits 2 when the report, the settings or a library cannot be read.
"""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import liberty_tables  # noqa: E402

SETTINGS = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "flow", "settings_lp.tcl")
CELL_NAME = re.compile(r"[A-Za-z0-9_]+")
TABLE_SOURCES = ("table_select", "request", "address8", "write")
CHOSEN = {
    "u_centroids": "table select of S19 or pending AHB access",
    "u_kernel_store": "ram_ce, the macro enable",
    "rclk": "read_enable[b], the macro enable",
    "wclk": "write_enable[b], the macro enable",
}


class ReportError(Exception):
    pass


def pairs(words):
    if len(words) % 2:
        raise ReportError(f"odd field list {words}")
    return dict(zip(words[::2], words[1::2]))


def read_report(path):
    pins = {}
    sources = {}
    through = {}
    header = {}
    ended = False
    with open(path) as stream:
        for line in stream:
            words = line.rstrip("\n").split("\t")
            kind = words[0]
            if kind == "pin":
                pins[words[1]] = {"enable": words[2], **pairs(words[3:])}
            elif kind == "source":
                sources[words[1]] = {"cell": words[2], "pin": words[3], "q_rise": words[5], "q_fall": words[6],
                                     "q_slew": words[8]}
            elif kind == "through":
                through[(words[1], int(words[2]))] = None if words[3] == "none" else pairs(words[3:])
            elif kind == "end":
                ended = True
            elif kind in ("corner", "database", "parasitics", "worst_setup"):
                header[kind] = words[1]
            elif kind == "period":
                header["period"] = words[2]
            else:
                raise ReportError(f"unknown line {line.strip()}")
    if not ended:
        raise ReportError(f"{path} ends early")
    if len(pins) != 13 or set(sources) != set(TABLE_SOURCES):
        raise ReportError(f"{path}: {len(pins)} of 13 pins, sources {sorted(sources)}")
    return header, pins, sources, through


def settings_words(path, variable):
    """The words of one plain `set` of the variable in a Tcl settings file."""
    with open(path) as stream:
        found = [match.group(1) for match in
                 (re.match(rf"\s*set\s+{variable}\s+(.*?)\s*(?:;?\s*#.*)?$", line) for line in stream) if match]
    if len(found) != 1:
        raise ReportError(f"{path}: {len(found)} settings of {variable}")
    value = found[0]
    if value.startswith("{") and value.endswith("}"):
        value = value[1:-1]
    words = value.split()
    if not words or not all(CELL_NAME.fullmatch(word) for word in words):
        raise ReportError(f"{path}: {variable} is not a plain list of cell names: {found[0]}")
    return words


def gate_cells(given, settings):
    if given:
        cells = given
    else:
        placed = settings_words(settings, "memory_gate_size")
        if len(placed) != 1:
            raise ReportError(f"{settings}: memory_gate_size names {len(placed)} cells")
        cells = placed + settings_words(settings, "memory_gate_cells")
    for cell in cells:
        if not CELL_NAME.fullmatch(cell):
            raise ReportError(f"gate cell {cell!r} is not a cell name")
    return list(dict.fromkeys(cells))


def gate_tables(library_path, cell_name):
    library = liberty_tables.parse(liberty_tables.cell_text(library_path, cell_name)).child("library")
    if library.attributes.get("time_unit") != "1ps" or library.complex["capacitive_load_unit"][0] != ["1", "ff"]:
        raise ReportError(f"{library_path}: units are not ps and fF")
    templates = liberty_tables.templates_of(library)
    cell = library.child("cell", cell_name)
    if cell.attributes.get("clock_gating_integrated_cell") != "latch_posedge_precontrol":
        raise ReportError(f"{library_path}: {cell_name} is not a latch_posedge_precontrol clock gate")
    rise = [liberty_tables.Table(timing.child("cell_rise"), templates)
            for timing in cell.child("pin", "GCLK").children("timing")
            if timing.attributes.get("related_pin") == "CLK" and timing.children("cell_rise")]
    slew = [liberty_tables.Table(timing.child("rise_transition"), templates)
            for timing in cell.child("pin", "GCLK").children("timing")
            if timing.attributes.get("related_pin") == "CLK" and timing.children("rise_transition")]
    setup = [liberty_tables.Table(timing.child(edge), templates)
             for timing in cell.child("pin", "ENA").children("timing")
             if timing.attributes.get("timing_type") == "setup_rising"
             for edge in ("rise_constraint", "fall_constraint")]
    if len(rise) != 1 or len(slew) != 1 or not setup:
        raise ReportError(f"{library_path}: {cell_name} has {len(rise)} rising delay arcs and {len(setup)} setup tables")
    return rise[0], slew[0], setup


def clock_pins(paths):
    """{(macro cell, clock pin): (capacitance in fF, slew limit in ps)}"""
    found = {}
    for path in paths:
        library = liberty_tables.read_library(path)
        unit = library.complex["capacitive_load_unit"][0]
        scale = {"pf": 1000.0, "ff": 1.0}[unit[1].lower()] * float(unit[0])
        time_scale = {"1ns": 1000.0, "1ps": 1.0}[library.attributes["time_unit"]]
        for cell in library.children("cell"):
            for pin in cell.children("pin"):
                if pin.attributes.get("clock") == "true":
                    limit = pin.attributes.get("max_transition", library.attributes["default_max_transition"])
                    found[(cell.name(), pin.name())] = (float(pin.attributes["capacitance"]) * scale,
                                                        float(limit) * time_scale)
    return found


MACRO_CELLS = {"u_centroids": "fakeram7_256x32", "u_kernel_store": "fakeram7_64x28", "u_rls": "fakeregfile_128x64"}


def derive(tables, pins, through, macro_pins):
    """Rows of (clock pin, load, limit, delay, GCLK slew, setup, slack with ce_in, chosen slack, label)"""
    delay_table, slew_table, setup_tables = tables
    rows = []
    for clock_pin, entry in pins.items():
        unit = clock_pin.split(".")[0]
        port = clock_pin.rsplit("/", 1)[1]
        load, limit = macro_pins[(MACRO_CELLS[unit], port)]
        clock_slew = float(entry["clock_slew"])
        enable_slew = float(entry["enable_slew"])
        delay = delay_table.lookup(input_net_transition=clock_slew, total_output_net_capacitance=load)
        gclk_slew = slew_table.lookup(input_net_transition=clock_slew, total_output_net_capacitance=load)
        setup = max(table.lookup(constrained_pin_transition=enable_slew, related_pin_transition=clock_slew)
                    for table in setup_tables)
        shift = float(entry["setup"]) - setup - delay
        with_macro_enable = float(entry["slack"]) + shift
        if unit == "u_centroids":
            table = int(clock_pin.split("[")[1].split("]")[0])
            paths = {role: through[(role, table)] for role in TABLE_SOURCES if through[(role, table)] is not None}
            worst = min(paths, key=lambda role: float(paths[role]["slack"]))
            chosen = float(paths[worst]["slack"]) + shift
            label = f"{CHOSEN[unit]} (worst: {worst})"
        else:
            chosen = with_macro_enable
            label = CHOSEN.get(unit, CHOSEN.get(port))
        rows.append((clock_pin, load, limit, delay, gclk_slew, setup, with_macro_enable, chosen, label))
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--report", required=True)
    parser.add_argument("--gate-liberty", required=True, help="SS library that holds the clock gates")
    parser.add_argument("--gate-cell", action="append",
                        help="clock gate cell, repeatable; the first is the placed gate")
    parser.add_argument("--settings", default=SETTINGS,
                        help="layout settings that name the gate cells when no --gate-cell is given")
    parser.add_argument("--macro-liberty", nargs=3, required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        header, pins, sources, through = read_report(args.report)
        cells = gate_cells(args.gate_cell, args.settings)
        macro_pins = clock_pins(args.macro_liberty)
        derived = {cell: derive(gate_tables(args.gate_liberty, cell), pins, through, macro_pins)
                   for cell in cells}
    except (ReportError, liberty_tables.LibertyError, OSError, KeyError, ValueError) as error:
        print(f"gate_enable_slack: cannot judge: {error}")
        return 2

    placed = cells[0]
    origin = "--gate-cell" if args.gate_cell else os.path.relpath(args.settings)
    roles = [f"{placed} (placed)"] + [f"{cell} (comparison)" for cell in cells[1:]]

    # Header and release 1.5 paths
    lines = ["Derived setup slack of the SRAM clock-gate enables at SS",
             "",
             f"{'database':<12}{header.get('database')}",
             f"{'parasitics':<12}{header.get('parasitics')}",
             f"{'corner':<12}{header.get('corner')}, clk period {header.get('period')} ps, "
             f"worst setup slack {header.get('worst_setup')} ps in the flow's timing",
             f"{'gate cells':<12}{', '.join(roles)}, from {origin}",
             "",
             "Release 1.5 paths to the macro enable pins (ps):",
             ""]
    head = (f"{'macro enable pin':<48}{'slack':>8}{'arrival':>9}{'required':>10}{'setup':>7}{'capture':>9}"
            f"{'clk slew':>10}{'en slew':>9}  startpoint")
    lines += [head, "-" * len(head)]
    for clock_pin, entry in pins.items():
        lines.append(f"{entry['enable']:<48}{entry['slack']:>8}{entry['arrival']:>9}{entry['required']:>10}"
                     f"{entry['setup']:>7}{entry['capture']:>9}{entry['clock_slew']:>10}{entry['enable_slew']:>9}"
                     f"  {entry['start']}")

    # Centroid gate enable sources
    lines += ["", "Centroid gate enable sources in release 1.5 (ps): register output arrival, and the worst",
              "path from the register to each table's ce_in through the logic of release 1.5", ""]
    head = f"{'source':<14}{'register output':<42}{'rise':>7}{'fall':>7}{'slew':>7}" + "".join(
        f"{'table ' + str(table):>16}" for table in range(4))
    lines += [head, "-" * len(head)]
    for role in TABLE_SOURCES:
        entry = sources[role]
        cells_text = []
        for table in range(4):
            found = through[(role, table)]
            cells_text.append(f"{'none':>16}" if found is None else f"{found['arrival'] + ' / ' + found['slack']:>16}")
        lines.append(f"{role:<14}{entry['pin']:<42}{entry['q_rise']:>7}{entry['q_fall']:>7}{entry['q_slew']:>7}"
                     + "".join(cells_text))
    lines.append(f"{'':<14}(table columns: arrival / slack at ce_in)")

    # Derived slack for each gate cell
    for cell, role in zip(cells, roles):
        lines += ["", f"Derived slack at each gate's ENA with {role} (ps): the gate's setup replaces the",
                  "macro's, and its clock arrives earlier by the gate's delay. For a centroid table the chosen",
                  "enable arrives as the worst of its source paths; the column 'macro enable' gives the slack",
                  "if the gate took ce_in itself.",
                  ""]
        head = (f"{'clock pin':<46}{'load fF':>8}{'delay':>7}{'GCLK slew':>10}{'setup':>7}{'macro enable':>14}"
                f"{'chosen':>8}  chosen enable")
        lines += [head, "-" * len(head)]
        for clock_pin, load, limit, delay, gclk_slew, setup, with_macro_enable, chosen, label in derived[cell]:
            lines.append(f"{clock_pin:<46}{load:>8.1f}{delay:>7.1f}{gclk_slew:>10.1f}{setup:>7.1f}"
                         f"{with_macro_enable:>14.1f}{chosen:>8.1f}  {label}")

    # Side by side
    lines += ["", "Chosen enable slack and GCLK slew at the macro clock pin by gate cell (ps)", ""]
    head = f"{'clock pin':<46}{'slew limit':>11}" + "".join(f"{cell:>24}" for cell in cells)
    lines += [head, f"{'':<57}" + f"{'slack':>12}{'GCLK slew':>12}" * len(cells), "-" * len(head)]
    for index, clock_pin in enumerate(pins):
        limit = derived[placed][index][2]
        lines.append(f"{clock_pin:<46}{limit:>11.1f}" + "".join(
            f"{derived[cell][index][7]:>12.1f}{derived[cell][index][4]:>12.1f}" for cell in cells))

    # Summary
    lines.append("")
    for cell, role in zip(cells, roles):
        rows = derived[cell]
        worst = min(rows, key=lambda row: row[7])
        negative = sum(row[7] < 0 for row in rows)
        over = sum(row[4] > row[2] for row in rows)
        slews = [row[4] for row in rows]
        lines.append(f"{role}: worst derived slack {worst[7]:.1f} ps at {worst[0]}; "
                     + (f"{negative} of 13 negative" if negative else "none of the 13 negative")
                     + f"; GCLK slew {min(slews):.1f} to {max(slews):.1f} ps, "
                     + (f"above the views' limit at {over} of 13 pins" if over else "within the views' limit"))

    os.makedirs(args.out, exist_ok=True)
    path = os.path.join(args.out, "slack.txt")
    with open(path, "w") as stream:
        stream.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 0


if __name__ == "__main__":
    sys.exit(main())
