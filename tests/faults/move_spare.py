#!/usr/bin/env python3
"""Deliberate test bug: one spare cell of a built DEF moved one site east."""

import argparse
import re
import sys
from pathlib import Path

SPARE = re.compile(r"^(\s*- spare_x\d+y\d+_[A-Z0-9]+_\d+ \S+ (?:\+ \S+ )*\+ PLACED \( )(-?\d+) (-?\d+)( \) \S+ ;)$", re.M)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", default="build/eco1/final/final.def")
    arguments = parser.parse_args()

    path = Path(arguments.def_file)
    text = path.read_text()
    found = SPARE.search(text)
    if not found:
        print(f"{path}: no placed spare cell")
        return 1
    moved = f"{found.group(1)}{int(found.group(2)) + 54} {found.group(3)}{found.group(4)}"
    path.write_text(text[:found.start()] + moved + text[found.end():])
    print(f"moved {found.group(0).split()[1]} one site east")
    return 0


if __name__ == "__main__":
    sys.exit(main())
