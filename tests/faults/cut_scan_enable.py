#!/usr/bin/env python3
"""Deliberate test bug: one scan flop of a built netlist with its scan enable tied low."""

import argparse
import re
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", default="build/final/mimo_dec.v")
    parser.add_argument("--flop", default="u_sequencer.count[4]", help="register name as the netlist gives it")
    arguments = parser.parse_args()

    path = Path(arguments.netlist)
    text = path.read_text()

    # the flop's instance, up to the end of its connection list
    instance = re.compile(r"(\n\s*SDFH\w+\s+\\" + re.escape(arguments.flop) + r"\$\S*\s*\([^;]*?\.SE\()([^)]*)(\))")
    found = instance.search(text)
    if not found:
        print(f"{path}: no scan flop {arguments.flop}")
        return 1
    path.write_text(text[:found.start()] + found.group(1) + "1'b0" + found.group(3) + text[found.end():])
    print(f"{arguments.flop}: SE was {found.group(2)}, now 1'b0")
    return 0


if __name__ == "__main__":
    sys.exit(main())
