#!/usr/bin/env python3
"""Deliberate test bug: one signal pin taken out of a built LEF abstract."""

import argparse
import re
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lef", default="build/views/mimo_dec.lef")
    parser.add_argument("--pin", default="ring_out_valid")
    arguments = parser.parse_args()

    path = Path(arguments.lef)
    text = path.read_text()
    pin = re.escape(arguments.pin)
    block = re.compile(rf"^\s*PIN {pin}\n.*?^\s*END {pin}\n", re.S | re.M)
    if not block.search(text):
        print(f"{path}: no pin {arguments.pin}")
        return 1
    path.write_text(block.sub("", text, count=1))
    print(f"{path}: pin {arguments.pin} removed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
