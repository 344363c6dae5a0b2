#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# drop_ports.py : copy of a netlist without some top ports
# ------------------------------------------------------------------------------
"""Write a copy of a flat gate netlist in which the named ports become inner wires.

The stitched layout netlist drives scan_out from the chains, while the RTL ties it to zero. The equivalence
proof compares the functional ports alone, so the scan outputs leave the port list of the copy.
Usage: drop_ports.py NETLIST OUT PORT...
"""

import re
import sys


def main() -> int:
    if len(sys.argv) < 4:
        print("usage: drop_ports.py NETLIST OUT PORT...", file=sys.stderr)
        return 2
    source, target, ports = sys.argv[1], sys.argv[2], set(sys.argv[3:])
    text = open(source).read()

    header = re.search(r"module\s+(\S+)\s*\((.*?)\);", text, re.S)
    if not header:
        print(f"drop_ports.py: no module header in {source}", file=sys.stderr)
        return 1
    names = [name.strip() for name in header.group(2).split(",")]
    missing = ports - set(names)
    if missing:
        print(f"drop_ports.py: no port {', '.join(sorted(missing))} in {source}", file=sys.stderr)
        return 1
    kept = [name for name in names if name not in ports]
    text = text[:header.start(2)] + ",\n    ".join(kept) + text[header.end(2):]

    for port in ports:
        pattern = re.compile(r"^(\s*)output(\s+(?:\[[^\]]+\]\s*)?)" + re.escape(port) + r"\s*;", re.M)
        text, count = pattern.subn(r"\1wire\2" + port + ";", text)
        if count != 1:
            print(f"drop_ports.py: found {count} declarations of {port}", file=sys.stderr)
            return 1

    open(target, "w").write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
