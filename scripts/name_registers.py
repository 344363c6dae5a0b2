#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# name_registers.py : RTL names for spare flops in a proof copy
# ------------------------------------------------------------------------------
"""Give the spare flops that a metal ECO uses the names of the RTL registers they build.

The layout keeps the spare names, since a metal ECO renames no cell. The equivalence proof pairs registers by
name first, so it reads a copy of the netlist with the names that the map gives.
Usage: name_registers.py MAP IN.v OUT.v [INSTANCE/PIN]

A fourth argument ties that input pin of the copy to 0, a planted fault for the proof to find.
"""

import re
import sys


def main() -> int:
    if len(sys.argv) not in (4, 5):
        print(__doc__.splitlines()[-1], file=sys.stderr)
        return 2
    names = {}
    with open(sys.argv[1]) as stream:
        for line in stream:
            if line.strip() and not line.startswith("#"):
                spare, register = line.split()
                names[spare] = register
    if not names:
        print(f"name_registers.py: no names in {sys.argv[1]}", file=sys.stderr)
        return 1
    with open(sys.argv[2]) as stream:
        text = stream.read()
    for spare, register in names.items():
        pattern = re.compile(rf"^(\s*\w+\s+){re.escape(spare)}(\s+\()", re.M)
        text, count = pattern.subn(lambda match: f"{match.group(1)}\\{register}$_SDFF_PP0_ {match.group(2)}", text)
        if count != 1:
            print(f"name_registers.py: {spare} found {count} times in {sys.argv[2]}", file=sys.stderr)
            return 1
        print(f"name_registers.py: {spare} named {register}")
    if len(sys.argv) == 5:
        instance, pin = sys.argv[4].rsplit("/", 1)
        pattern = re.compile(rf"(^\s*\w+\s+{re.escape(instance)}\s+\((?:[^;]*?))\.{pin}\(([^()]*)\)", re.M | re.S)
        text, count = pattern.subn(lambda match: f"{match.group(1)}.{pin}(1'b0)", text)
        if count != 1:
            print(f"name_registers.py: {sys.argv[4]} found {count} times in {sys.argv[2]}", file=sys.stderr)
            return 1
        print(f"name_registers.py: {sys.argv[4]} tied to 0")
    with open(sys.argv[3], "w") as stream:
        stream.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
