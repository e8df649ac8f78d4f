#!/usr/bin/env python3
"""Cell of the search's clock gate in a flat netlist, and the bind of search_gate_check.sv into that cell."""

import argparse
import re
import sys

GATE = "u_gate_search.u_icg"

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*)\)\s*$", re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()]*?)\s*\)")


def gate_clock(path):
    with open(path) as handle:
        text = re.sub(r"//[^\n]*", "", handle.read())
    found = []
    for statement in text.split(";"):
        if GATE not in statement:
            continue
        instance = INSTANCE.match(statement)
        if not instance:
            continue
        cell, name, connections = instance.groups()
        if name.strip().lstrip("\\") == GATE:
            found.append((cell, dict((pin, net.strip()) for pin, net in PIN.findall(connections))))
    if len(found) != 1:
        raise SystemExit(f"{path}: {len(found)} instances named {GATE}, expected exactly one")
    cell, pins = found[0]
    if not cell.startswith("ICG"):
        raise SystemExit(f"{path}: {GATE} is a {cell}, not a clock gate cell")
    net = pins.get("GCLK", "")
    if not net or net.startswith("{") or "'" in net:
        raise SystemExit(f"{path}: {GATE} has no GCLK net ({net or 'unconnected'})")
    return cell, net


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--bind", required=True, help="SystemVerilog file to write the bind statement into")
    parser.add_argument("--tie-enable", metavar="NETLIST", help="also write a copy with the gate's ENA tied high")
    options = parser.parse_args()

    cell, net = gate_clock(options.netlist)
    if options.tie_enable:
        with open(options.netlist) as handle:
            text = handle.read()
        tied, count = re.subn(r"(\\" + re.escape(GATE) + r"\s*\([^;]*?\.ENA\()[^)]*\)", r"\g<1>1'b1)", text)
        if count != 1:
            raise SystemExit(f"{options.netlist}: no ENA pin of {GATE} to tie")
        with open(options.tie_enable, "w") as handle:
            handle.write(tied)
    with open(options.bind, "w") as handle:
        handle.write(f"bind {cell} search_gate_check u_search_gate_check (.search_clk(GCLK));\n")
    print(f"netlist {options.netlist}: {GATE} is a {cell}, its GCLK drives net {net}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
