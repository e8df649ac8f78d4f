#!/usr/bin/env python3
"""Splice the changed nets' new wiring from the ECO route's scratch DEF into the patched DEF."""

import argparse
import re
import sys

ENTRY = re.compile(r"\n    - (\S+) (.*?) ;(?=\n)", re.S)
ROUTING = re.compile(r"\n      \+ (?:ROUTED|FIXED|COVER|NOSHIELD) ")
VIA = re.compile(r"\n    - (\S+) (.*?) ;(?=\n)", re.S)


def section(text, name):
    start = text.find(f"\n{name} ")
    end = text.find(f"\nEND {name}\n")
    if start < 0 or end < start:
        sys.exit(f"SPLICE FAIL: no {name} section")
    return start, end


def split_entry(name, body):
    """Header (connections and attributes) and routing of one net entry."""
    match = ROUTING.search(body)
    if not match:
        return body, ""
    routing = body[match.start():]
    if re.search(r"\n      \+ ", routing[1:]):
        sys.exit(f"SPLICE FAIL: {name} has attributes after its routing")
    return body[:match.start()], routing


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--patched", required=True, help="patched DEF, every other net's wiring as in the base")
    parser.add_argument("--scratch", required=True, help="DEF of the ECO route session")
    parser.add_argument("--nets", required=True, help="changed nets, one a line")
    parser.add_argument("--out", required=True, help="routed DEF")
    args = parser.parse_args()

    with open(args.nets) as stream:
        changed = {line.strip() for line in stream if line.strip()}
    with open(args.patched) as stream:
        patched = stream.read()
    with open(args.scratch) as stream:
        scratch = stream.read()
    if not changed:
        sys.exit("SPLICE FAIL: no changed net listed")

    # new wiring
    start, end = section(scratch, "NETS")
    routes = {}
    scratch_pins = {}
    for match in ENTRY.finditer(scratch, start, end):
        name = match.group(1)
        if name in changed:
            header, routing = split_entry(name, match.group(2))
            scratch_pins[name] = sorted(re.findall(r"\( \S+ \S+ \)", header))
            if not routing and len(scratch_pins[name]) > 1:
                sys.exit(f"SPLICE FAIL: {name} has no wiring in the scratch DEF")
            routes[name] = routing
    missing = changed - routes.keys()
    if missing:
        sys.exit(f"SPLICE FAIL: {len(missing)} changed nets not in the scratch DEF, such as {sorted(missing)[0]}")

    # vias that the new wiring may use
    via_start, via_end = section(patched, "VIAS")
    known = {match.group(1): match.group(2) for match in VIA.finditer(patched, via_start, via_end)}
    added = []
    scratch_via_start, scratch_via_end = section(scratch, "VIAS")
    for match in VIA.finditer(scratch, scratch_via_start, scratch_via_end):
        name, definition = match.groups()
        if name not in known:
            added.append(match.group(0))
        elif known[name] != definition:
            sys.exit(f"SPLICE FAIL: via {name} differs between the scratch and patched DEFs")

    # splice
    spliced = 0

    def replace(match):
        nonlocal spliced
        name = match.group(1)
        if name not in changed:
            return match.group(0)
        header, _ = split_entry(name, match.group(2))
        if sorted(re.findall(r"\( \S+ \S+ \)", header)) != scratch_pins[name]:
            sys.exit(f"SPLICE FAIL: {name} has other pins in the scratch DEF")
        spliced += 1
        return f"\n    - {name} {header}{routes[name]} ;"

    start, end = section(patched, "NETS")
    nets = ENTRY.sub(replace, patched[start:end])
    if spliced != len(changed):
        sys.exit(f"SPLICE FAIL: {len(changed) - spliced} changed nets not in the patched DEF")
    if added:
        count = re.match(r"\nVIAS (\d+) ;", patched[via_start:])
        vias = f"\nVIAS {int(count.group(1)) + len(added)} ;" + patched[via_start + count.end():via_end] + "".join(added)
        result = patched[:via_start] + vias + patched[via_end:start] + nets + patched[end:]
    else:
        result = patched[:start] + nets + patched[end:]
    with open(args.out, "w") as stream:
        stream.write(result)
    print(f"spliced {spliced} nets, {len(added)} vias added")


if __name__ == "__main__":
    main()
