#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# plant_gate_enable.py : clock gate enable from a foreign driver
# ------------------------------------------------------------------------------
"""Copy a flat netlist with the ENA of one clock gate connected to the ENA net of another gate."""

import argparse
import re
import sys

GATE = "u_kernel_store.u_ram.u_clock_gate.u_icg"
DONOR = "u_rls.u_matrix.g_bank[0].u_bank.u_read_gate.u_icg"
PIN = "ENA"


def instance_span(text, name):
    """Start and end of the one statement that declares instance name."""
    reference = re.escape("\\" + name) + r"\s" if not re.fullmatch(r"[A-Za-z_][\w$]*", name) else re.escape(name)
    matches = list(re.finditer(rf"(?m)^[ \t]*[A-Za-z_][\w$]*[ \t]+{reference}\s*\(", text))
    if len(matches) != 1:
        sys.exit(f"plant_gate_enable: {len(matches)} instances named {name}")
    end = text.find(";", matches[0].end())
    if end < 0:
        sys.exit(f"plant_gate_enable: instance {name} does not end")
    return matches[0].start(), end


def connection(text, span, name):
    """Position and text of the net on pin PIN inside an instance statement."""
    pattern = re.compile(rf"\.{PIN}\s*\(\s*(\\\S+\s|[^()\s]+)\s*\)")
    found = [match for match in pattern.finditer(text, span[0], span[1])]
    if len(found) != 1:
        sys.exit(f"plant_gate_enable: {len(found)} connections of {PIN} on {name}")
    return found[0].start(1), found[0].end(1), found[0].group(1)


def main():
    parser = argparse.ArgumentParser(description="netlist copy with one clock gate enable moved to another net")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--gate", default=GATE)
    parser.add_argument("--donor", default=DONOR)
    options = parser.parse_args()
    if options.out == options.netlist:
        sys.exit("plant_gate_enable: the copy must not overwrite the netlist")

    try:
        with open(options.netlist) as stream:
            text = stream.read()
    except OSError as error:
        sys.exit(f"plant_gate_enable: cannot read {options.netlist}: {error.strerror}")
    gate = instance_span(text, options.gate)
    donor = instance_span(text, options.donor)
    start, end, old_net = connection(text, gate, options.gate)
    new_net = connection(text, donor, options.donor)[2]
    if old_net.strip() == new_net.strip():
        sys.exit(f"plant_gate_enable: {options.gate} and {options.donor} share the enable net {old_net.strip()}")

    # An escaped net name keeps the space that ends it.
    planted = text[:start] + new_net + text[end:]
    with open(options.out, "w") as stream:
        stream.write(planted)
    print(f"planted {options.out}: {options.gate}/{PIN} moved from {old_net.strip()} to {new_net.strip()}, "
          f"the {PIN} net of {options.donor}")


if __name__ == "__main__":
    main()
