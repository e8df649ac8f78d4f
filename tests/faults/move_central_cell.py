#!/usr/bin/env python3
"""Deliberate test bug: one Hadamard cell of a built DEF moved out of the central region."""

import argparse
import re
import sys
from pathlib import Path

MEMBER = re.compile(r"^(\s*- u_fwht\.\S+ \S+ \+ PLACED \( )(-?\d+) (-?\d+)( \) \S+ ;)$")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", default="build/final/final.def")
    parser.add_argument("--to", nargs=2, type=int, default=(10800, 10800),
                        help="new origin in DEF units, in the south-west corner of the core")
    arguments = parser.parse_args()

    path = Path(arguments.def_file)
    lines = path.read_text().split("\n")
    for index, line in enumerate(lines):
        found = MEMBER.match(line)
        if found:
            x, y = arguments.to
            lines[index] = f"{found.group(1)}{x} {y}{found.group(4)}"
            path.write_text("\n".join(lines))
            print(f"moved {line.split()[1]} from ({found.group(2)} {found.group(3)}) to ({x} {y})")
            return 0
    print(f"{path}: no placed u_fwht cell")
    return 1


if __name__ == "__main__":
    sys.exit(main())
