#!/usr/bin/env python3
"""Net by net comparison of two SPEF files of the same layout."""

import argparse
import re
import statistics
import sys


UNITS = {"PF": 1e3, "FF": 1.0, "OHM": 1.0, "KOHM": 1e3}


def read_spef(path):
    """Returns {net: [total cap, ground cap, coupling cap (fF), resistors, resistance (ohm)]}."""
    names = {}
    cap_unit = None
    res_unit = None
    nets = {}
    section = None
    net = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.strip()
            if not line or line.startswith("//"):
                continue
            if line.startswith("*NAME_MAP"):
                section = "names"
                continue
            if line.startswith(("*C_UNIT", "*R_UNIT")):
                fields = line.split()
                if len(fields) != 3 or fields[2] not in UNITS:
                    sys.exit(f"{path}:{number}: unit not understood: {line}")
                scale = float(fields[1]) * UNITS[fields[2]]
                if fields[0] == "*C_UNIT":
                    cap_unit = scale
                else:
                    res_unit = scale
                continue
            if line.startswith("*D_NET"):
                fields = line.split()
                if len(fields) != 3 or cap_unit is None or res_unit is None:
                    sys.exit(f"{path}:{number}: D_NET not understood, or units not given ahead: {line}")
                net = names.get(fields[1], fields[1]).replace("\\", "")
                nets[net] = [float(fields[2]) * cap_unit, 0.0, 0.0, 0, 0.0]
                section = None
                continue
            if line.startswith("*END"):
                net = None
                section = None
                continue
            if line in ("*CONN", "*CAP", "*RES"):
                section = line[1:].lower()
                continue
            if section == "names":
                if re.match(r"\*\d+\s", line):
                    key, name = line.split(maxsplit=1)
                    names[key] = name
                    continue
                section = None
            if net is None or section not in ("cap", "res"):
                continue
            fields = line.split()
            if section == "cap" and len(fields) == 3:
                nets[net][1] += float(fields[2]) * cap_unit
            elif section == "cap" and len(fields) == 4:
                nets[net][2] += float(fields[3]) * cap_unit
            elif section == "res" and len(fields) == 4:
                nets[net][3] += 1
                nets[net][4] += float(fields[3]) * res_unit
            else:
                sys.exit(f"{path}:{number}: {section} line not understood: {line}")
    if not nets:
        sys.exit(f"{path}: no net")
    return nets


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--first", required=True)
    parser.add_argument("--second", required=True)
    parser.add_argument("--net", action="append", default=[], help="a net to list, repeatable")
    parser.add_argument("--nets", help="file of nets to list, one a line")
    arguments = parser.parse_args()
    if arguments.nets:
        with open(arguments.nets) as handle:
            arguments.net += [line.strip() for line in handle if line.strip()]

    first = read_spef(arguments.first)
    second = read_spef(arguments.second)
    if set(first) != set(second):
        sys.exit(f"the files hold different nets: {len(set(first) ^ set(second))} in one only")

    print(f"first  {arguments.first}")
    print(f"second {arguments.second}")
    print(f"nets: {len(first)}")
    labels = ("total cap (fF)", "ground cap (fF)", "coupling cap (fF)", "resistors", "resistance (ohm)")
    for index, label in enumerate(labels):
        total_first = sum(values[index] for values in first.values())
        total_second = sum(values[index] for values in second.values())
        ratios = [first[net][index] / second[net][index] for net in first if second[net][index] > 0]
        print(f"{label}: first {total_first:.6g}, second {total_second:.6g}, first/second "
              f"{total_first / total_second:.4f}; per net median {statistics.median(ratios):.4f}")

    if arguments.net:
        print("net\t" + "\t".join(f"{label} first\tsecond" for label in labels))
    for net in arguments.net:
        if net not in first:
            sys.exit(f"net {net} not found")
        cells = []
        for index in range(len(labels)):
            cells += [f"{first[net][index]:.4g}", f"{second[net][index]:.4g}"]
        print(net + "\t" + "\t".join(cells))


if __name__ == "__main__":
    main()
