#!/usr/bin/env python3
"""Copy of a Liberty timing model with one input pin's setup made smaller."""

import argparse
import re
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lib", required=True, type=Path)
    parser.add_argument("--pin", required=True, help="input pin, such as s0_axis_tdata[0]")
    parser.add_argument("--faster", required=True, type=float, help="ps taken off every setup entry of the pin")
    parser.add_argument("--out", required=True, type=Path)
    arguments = parser.parse_args()

    text = arguments.lib.read_text()
    start = text.find(f'pin("{arguments.pin}") {{')
    if start < 0:
        sys.exit(f"{arguments.lib}: no pin {arguments.pin}")
    depth = 0
    for end in range(text.index("{", start), len(text)):
        depth += {"{": 1, "}": -1}.get(text[end], 0)
        if depth == 0:
            break
    group = text[start:end]
    changed = 0

    def lower(match):
        nonlocal changed
        changed += 1
        values = re.sub(r"-?\d+(?:\.\d+)?", lambda number: f"{float(number.group()) - arguments.faster:.2f}",
                        match.group(2))
        return match.group(1) + values

    timings = re.split(r"(?=timing\(\) \{)", group)
    for index, timing in enumerate(timings):
        if "timing_type : setup_rising;" in timing:
            timings[index] = re.sub(r"((?:rise|fall)_constraint\(\w+\) \{\s*values\()([^)]*)", lower, timing)
    if changed == 0:
        sys.exit(f"{arguments.lib}: pin {arguments.pin} has no setup table")
    arguments.out.write_text(text[:start] + "".join(timings) + text[end:])
    print(f"{arguments.pin}: {changed} setup tables {arguments.faster:.2f} ps faster in {arguments.out}")


if __name__ == "__main__":
    sys.exit(main())
