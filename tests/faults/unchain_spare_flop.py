#!/usr/bin/env python3
"""Deliberate test bug: one spare flop left off its scan chain in a built DEF or netlist.

Every load of the flop's QN net moves to the net on its SI, and the SI pin
goes onto the tie net of its D. The chain then runs past the flop, as if the
stitch had left it out.
"""

import argparse
import re
import sys
from pathlib import Path


def unchain_def(text, flop):
    head = re.compile(r"^(\s*- )(\S+)((?:\s+\( [^()]+ \))*)", re.M)
    nets = {}
    for found in head.finditer(text, text.index("\nNETS")):
        for inst, pin in re.findall(r"\( (\S+) (\S+) \)", found.group(3)):
            if inst.replace("\\", "") == flop and pin in ("SI", "QN", "D"):
                nets[pin] = found
    if set(nets) != {"SI", "QN", "D"}:
        return None, 0
    chain_in, chain_out, tie = nets["SI"], nets["QN"], nets["D"]

    def own(connection, pin):
        return connection.split()[1].replace("\\", "") == flop and connection.split()[2] == pin

    outputs = re.findall(r"\( [^()]+ \)", chain_out.group(3))
    moved = [c for c in outputs if not own(c, "QN")]
    inputs = re.findall(r"\( [^()]+ \)", chain_in.group(3))
    inputs = [c for c in inputs if not own(c, "SI")] + moved
    edits = [(chain_in.start(3), chain_in.end(3), "".join(f" {c}" for c in inputs)),
             (chain_out.start(3), chain_out.end(3), "".join(f" {c}" for c in outputs if own(c, "QN"))),
             (tie.end(3), tie.end(3), f" ( {flop} SI )")]
    for start, end, new in sorted(edits, reverse=True):
        text = text[:start] + new + text[end:]
    return text, len(moved)


def unchain_netlist(text, flop):
    instance = re.search(r"\n\s*SDFH\w+\s+\\?" + re.escape(flop) + r"\s*\(([^;]*)\);", text)
    if not instance:
        return None, 0
    pins = dict(re.findall(r"\.(\w+)\((\\\S+ |[^()]*?)\)", instance.group(1)))
    chain_in, chain_out, tie = (pins.get(pin, "").strip() for pin in ("SI", "QN", "D"))
    if not chain_in or not chain_out or not tie:
        return None, 0
    load = re.compile(r"\.(\w+)\(" + re.escape(chain_out) + r"(\s*)\)")
    start, end = instance.span()
    moved = len(load.findall(text[:start])) + len(load.findall(text[end:]))
    before = load.sub(lambda m: f".{m.group(1)}({chain_in}{m.group(2)})", text[:start])
    after = load.sub(lambda m: f".{m.group(1)}({chain_in}{m.group(2)})", text[end:])
    flop_text = re.sub(r"\.SI\(" + re.escape(chain_in) + r"(\s*)\)", lambda m: f".SI({tie}{m.group(1)})", text[start:end])
    return before + flop_text + after, moved


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    target = parser.add_mutually_exclusive_group(required=True)
    target.add_argument("--def", dest="def_file")
    target.add_argument("--netlist")
    parser.add_argument("--flop", default="spare_x05y06_FLOP_0")
    arguments = parser.parse_args()

    path = Path(arguments.def_file or arguments.netlist)
    text = path.read_text()
    changed, moved = (unchain_def if arguments.def_file else unchain_netlist)(text, arguments.flop)
    if not changed or not moved:
        print(f"{path}: no chained spare flop {arguments.flop}")
        return 1
    path.write_text(changed)
    print(f"{arguments.flop}: {moved} loads of its QN net moved to the net on its SI, and SI tied low")
    return 0


if __name__ == "__main__":
    sys.exit(main())
