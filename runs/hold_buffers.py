#!/usr/bin/env python3
"""Hold buffers of layout stages by cell, with their area, read from each stage's DEF."""

import argparse
import re
import sys
from collections import Counter
from pathlib import Path

COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)")
MACRO = re.compile(r"^MACRO\s+(\S+)")
SIZE = re.compile(r"^\s*SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)\s*;")
KINDS = (
    ("shift-mode hold buffers", re.compile(r"shift_hold\d+$")),
    ("hold buffers", re.compile(r"hold\d+$")),
)


class InputError(Exception):
    pass


def read_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        try:
            lines = Path(path).read_text().splitlines()
        except OSError as error:
            raise InputError(f"{path}: {error.strerror}")
        for line in lines:
            if match := MACRO.match(line):
                macro = match.group(1)
            elif (match := SIZE.match(line)) and macro:
                sizes[macro] = float(match.group(1)) * float(match.group(2))
    if not sizes:
        raise InputError("no cell size in the LEFs")
    return sizes


def read_components(path):
    cells = {}
    inside = False
    try:
        handle = open(path)
    except OSError as error:
        raise InputError(f"{path}: {error.strerror}")
    with handle:
        for line in handle:
            if line.startswith("COMPONENTS "):
                inside = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            if inside and (match := COMPONENT.match(line)):
                cells[match.group(1).replace("\\", "")] = match.group(2)
    if not cells:
        raise InputError(f"{path}: no components")
    return cells


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lef", action="append", required=True, help="cell LEF, repeatable")
    parser.add_argument("defs", nargs="+", help="LABEL=DEF")
    args = parser.parse_args()
    try:
        report(args.lef, args.defs)
    except InputError as error:
        print(f"HOLD BUFFERS FAIL: {error}")
        return 1
    return 0


def report(lefs, entries):
    sizes = read_sizes(lefs)
    print(f"{'layout':<28}{'kind':<26}{'count':>7}{'area um2':>10}  cells")
    for entry in entries:
        if "=" not in entry:
            raise InputError(f"{entry}: expected LABEL=DEF")
        label, path = entry.split("=", 1)
        cells = read_components(path)
        groups = {label_: Counter() for label_, pattern in KINDS}
        for name, cell in cells.items():
            kind = next((label_ for label_, pattern in KINDS if pattern.search(name)), None)
            if kind:
                groups[kind][cell] += 1
        for kind, counts in groups.items():
            missing = [cell for cell in counts if cell not in sizes]
            if missing:
                raise InputError(f"{path}: no size for {missing[0]}")
            area = sum(sizes[cell] * count for cell, count in counts.items())
            detail = ", ".join(f"{count} {cell}" for cell, count in sorted(counts.items()))
            print(f"{label:<28}{kind:<26}{sum(counts.values()):>7}{area:>10.2f}  {detail or '-'}")
        print(f"{label:<28}{'all components':<26}{len(cells):>7}")


if __name__ == "__main__":
    sys.exit(main())
