#!/usr/bin/env python3
"""Registers of mimo_dec netlists by name, kind and data and clock net, side by side."""

import argparse
import re
import sys
from collections import Counter, defaultdict

INSTANCE = re.compile(r"^\s*([A-Za-z][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$\[\].]*)\s*\((.*?)\);",
                      re.S | re.M)
PIN = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")
KINDS = (
    ("flop", re.compile(r"^(DFF|SDF)")),
    ("clock gate", re.compile(r"^ICG")),
    ("latch", re.compile(r"^(DLL|DHL)")),
)
SPARE = re.compile(r"^spare_(x\d+y\d+)_FLOPR?_\d+$")
KEYWORDS = {"module", "input", "output", "wire", "assign", "endmodule", "inout", "reg"}


class InputError(Exception):
    pass


def read_netlist(path):
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        raise InputError(f"{path}: {error.strerror}")
    registers = {}
    ties = {}
    for match in INSTANCE.finditer(text):
        cell, name, body = match.groups()
        if cell in KEYWORDS:
            continue
        name = name.lstrip("\\")
        pins = dict(PIN.findall(body))
        if cell.startswith("TIELO"):
            ties[pins.get("L", "")] = name
        kind = next((label for label, pattern in KINDS if pattern.match(cell)), None)
        if kind is None:
            continue
        if name in registers:
            raise InputError(f"{path}: {name} twice")
        registers[name] = (kind, cell, pins)
    if not registers:
        raise InputError(f"{path}: no register read")
    return registers, ties


def census(label, path):
    registers, ties = read_netlist(path)
    kinds = Counter(kind for kind, cell, pins in registers.values())
    flops = {name: pins for name, (kind, cell, pins) in registers.items() if kind == "flop"}
    spares = {name for name in flops if SPARE.match(name)}
    for name in flops:
        if "CLK" not in flops[name] or "D" not in flops[name]:
            raise InputError(f"{path}: flop {name} lacks D or CLK")
    classes = defaultdict(list)
    for name, pins in flops.items():
        classes[(pins["D"], pins["CLK"])].append(name)
    return {
        "label": label,
        "path": path,
        "registers": registers,
        "kinds": kinds,
        "flops": flops,
        "spares": spares,
        "classes": classes,
        "ties": ties,
    }


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlists", nargs="+", help="LABEL=PATH")
    parser.add_argument("--against", help="label of the netlist the others are compared with by name")
    args = parser.parse_args()
    try:
        report(args.netlists, args.against)
    except InputError as error:
        print(f"REGISTER CENSUS FAIL: {error}")
        return 1
    return 0


def report(entries, against):
    tables = []
    for entry in entries:
        if "=" not in entry:
            raise InputError(f"{entry}: expected LABEL=PATH")
        label, path = entry.split("=", 1)
        tables.append(census(label, path))
    by_label = {table["label"]: table for table in tables}
    if against and against not in by_label:
        raise InputError(f"no netlist labelled {against}")

    print("Registers by kind")
    print(f"{'netlist':<16}{'flops':>8}{'spare':>8}{'design':>8}{'gates':>8}{'latches':>9}"
          f"{'D,CLK classes':>15}{'spare classes':>15}  path")
    for table in tables:
        spare_classes = {key for key, names in table["classes"].items()
                         if any(name in table["spares"] for name in names)}
        mixed = [key for key in spare_classes
                 if any(name not in table["spares"] for name in table["classes"][key])]
        if mixed:
            raise InputError(f"{table['label']}: spare and design flops share D and CLK ({mixed[0]})")
        print(f"{table['label']:<16}{len(table['flops']):>8}{len(table['spares']):>8}"
              f"{len(table['flops']) - len(table['spares']):>8}{table['kinds']['clock gate']:>8}"
              f"{table['kinds']['latch']:>9}{len(table['classes']):>15}{len(spare_classes):>15}  {table['path']}")
    print()

    for table in tables:
        design_shared = [names for key, names in table["classes"].items()
                         if len(names) > 1 and not any(name in table["spares"] for name in names)]
        print(f"{table['label']}: design flops sharing D and CLK with another: "
              f"{sum(len(names) for names in design_shared)} in {len(design_shared)} classes")
        for names in sorted(design_shared)[:10]:
            print(f"  {', '.join(sorted(names))}")
        if not table["spares"]:
            continue
        print(f"{table['label']}: spare flops by cluster, tie net and clock net")
        by_cluster = defaultdict(list)
        for name in table["spares"]:
            by_cluster[SPARE.match(name).group(1)].append(name)
        shared = 0
        for cluster in sorted(by_cluster):
            names = sorted(by_cluster[cluster])
            keys = {(table["flops"][name]["D"], table["flops"][name]["CLK"]) for name in names}
            tied = all(table["flops"][name]["D"] in table["ties"] for name in names)
            if not tied:
                raise InputError(f"{table['label']}: a spare flop of {cluster} has D on no tie cell")
            if len(names) > 1:
                shared += len(names) - len(keys)
                for key in sorted(keys):
                    members = [name for name in names if (table["flops"][name]["D"], table["flops"][name]["CLK"]) == key]
                    print(f"  {cluster}: {len(members)} flops on D {key[0]}, CLK {key[1]}")
        print(f"  {len(table['spares'])} spare flops in {len(by_cluster)} clusters; "
              f"{shared} share D and CLK with another flop of their cluster")
        print()

    if against:
        reference = by_label[against]
        print(f"By name against {against}")
        for table in tables:
            if table is reference:
                continue
            names = set(table["registers"])
            other = set(reference["registers"])
            only_here = sorted(names - other)
            only_there = sorted(other - names)
            kind_changed = sorted(name for name in names & other
                                  if table["registers"][name][0] != reference["registers"][name][0])
            spare_only = [name for name in only_here if SPARE.match(name)]
            print(f"{table['label']}: {len(names & other)} in both, {len(only_here)} only here "
                  f"({len(spare_only)} of them spare flops), {len(only_there)} only in {against}, "
                  f"{len(kind_changed)} of another kind")
            for name in [name for name in only_here if not SPARE.match(name)][:10] + only_there[:10]:
                print(f"  {name}")


if __name__ == "__main__":
    sys.exit(main())
