#!/usr/bin/env python3
"""Deliberate test bug: the first AND2x2 of a built netlist turned into an OR2x2."""

import argparse
import re
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", default="build/final/mimo_dec.v")
    arguments = parser.parse_args()

    path = Path(arguments.netlist)
    text = path.read_text()
    changed, count = re.subn(r"\bAND2x2_ASAP7_75t_R\b", "OR2x2_ASAP7_75t_R", text, count=1)
    if count != 1:
        print(f"{path}: no AND2x2_ASAP7_75t_R")
        return 1
    path.write_text(changed)
    print(f"{path}: first AND2x2_ASAP7_75t_R turned into OR2x2_ASAP7_75t_R")
    return 0


if __name__ == "__main__":
    sys.exit(main())
