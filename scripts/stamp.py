#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# stamp.py : content stamp of a build step's inputs
# ------------------------------------------------------------------------------
"""Write a SHA-256 digest of the named files to STAMP, touching it only when it changes.

Make rules depend on the stamp, so a step is redone when the content of its inputs changes, not their dates.
Usage: stamp.py STAMP FILE...
"""

import hashlib
import pathlib
import sys


def main() -> int:
    if len(sys.argv) < 3:
        print("usage: stamp.py STAMP FILE...", file=sys.stderr)
        return 2
    stamp = pathlib.Path(sys.argv[1])
    digest = hashlib.sha256()
    for name in sys.argv[2:]:
        path = pathlib.Path(name)
        if not path.is_file():
            print(f"stamp.py: missing input {name}", file=sys.stderr)
            return 1
        digest.update(name.encode() + b"\0")
        digest.update(path.read_bytes())
    text = digest.hexdigest() + "\n"
    if stamp.is_file() and stamp.read_text() == text:
        return 0
    stamp.parent.mkdir(parents=True, exist_ok=True)
    stamp.write_text(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
