#!/usr/bin/env python3
"""Metal-only ECO against its base: clock wiring, changed nets, cells, ports and mask layers."""

import argparse
import fnmatch
import re
import sys
from collections import Counter

ROUTING_KEYWORDS = {"ROUTED", "FIXED", "COVER", "NOSHIELD", "SHIELD"}
PATH_OPTIONS = {"SHAPE", "STYLE", "MASK"}
SPECIAL_STATEMENTS = {"RECT", "POLYGON", "VIA"}
BUFFERS = ("BUF*", "INV*", "CKINV*", "HB*")
CLOCK_GATES = ("ICG*",)


class DefError(Exception):
    pass


def read_lef(lef_files):
    """Layers of each via that the technology LEF defines, and the cut layers."""
    vias = {}
    cuts = set()
    for path in lef_files:
        via = layer = None
        with open(path) as stream:
            for line in stream:
                words = line.replace(";", " ").split()
                if len(words) >= 2 and words[0] == "VIA":
                    via = words[1]
                    vias[via] = []
                elif len(words) == 2 and words[0] == "LAYER" and via is None:
                    layer = words[1]
                elif via and words[:1] == ["LAYER"]:
                    vias[via].append(words[1])
                elif layer and words == ["TYPE", "CUT"]:
                    cuts.add(layer)
                elif words[:1] == ["END"]:
                    via = layer = None
    return vias, cuts


def sections(path):
    """Token lists of the DEF's sections, and its via definitions' layers."""
    with open(path) as stream:
        text = stream.read()
    found = {}
    for name in ("VIAS", "COMPONENTS", "PINS", "SPECIALNETS", "NETS", "FILLS"):
        match = re.search(rf"^{name} \d+ ;$(.*?)^END {name}$", text, re.S | re.M)
        if match:
            body = match.group(1).replace("(", " ( ").replace(")", " ) ").replace(";", " ; ")
            found[name] = body.split()
        elif name in ("COMPONENTS", "NETS"):
            raise DefError(f"{path}: no {name} section")
    return found


def entries(tokens):
    """Each '- NAME ... ;' entry as a token list without the dash and semicolon."""
    start = None
    for index, token in enumerate(tokens):
        if token == "-" and start is None:
            start = index + 1
        elif token == ";" and start is not None:
            yield tokens[start:index]
            start = None
    if start is not None:
        raise DefError("entry without its closing ';'")


def point(tokens, index, last):
    """( x y [ext] ) at index: the point and the index after it."""
    end = tokens.index(")", index)
    values = tokens[index + 1:end]
    if len(values) not in (2, 3):
        raise DefError(f"bad point {' '.join(tokens[index:end + 1])}")
    x = last[0] if values[0] == "*" else int(values[0])
    y = last[1] if values[1] == "*" else int(values[1])
    ext = int(values[2]) if len(values) == 3 else None
    return (x, y, ext), end + 1


class Wiring:
    """Shapes of one net's routing statements, and their layers."""

    def __init__(self, via_layers, cuts):
        self.via_layers = via_layers
        self.cuts = cuts
        self.shapes = Counter()

    def layers_of(self, shape):
        if shape[0] == "via":
            if shape[1] not in self.via_layers:
                raise DefError(f"via {shape[1]} is defined neither in the DEF nor in the LEF")
            return self.via_layers[shape[1]]
        return [shape[1]]

    def path(self, tokens, index, special, rule):
        """One path from its layer to the next NEW, '+' or the entry's end."""
        layer = tokens[index]
        index += 1
        style = [rule]
        if special:
            style.append(tokens[index])
            index += 1
        mask = None
        last = None
        while index < len(tokens):
            token = tokens[index]
            if token == "NEW" or (token == "+" and tokens[index + 1] not in PATH_OPTIONS):
                break
            if token == "+":
                style.append(f"{tokens[index + 1]}={tokens[index + 2]}")
                index += 3
            elif token in ("TAPER", "TAPERRULE", "STYLE"):
                if token == "TAPER":
                    style.append("TAPER")
                    index += 1
                else:
                    style.append(f"{token}={tokens[index + 1]}")
                    index += 2
            elif token == "MASK":
                mask = tokens[index + 1]
                index += 2
            elif token == "(":
                new, index = point(tokens, index, last or (0, 0))
                if last is not None:
                    ends = tuple(sorted([last, new], key=lambda end: (end[0], end[1], end[2] or 0)))
                    self.shapes[("wire", layer, tuple(style), mask, ends)] += 1
                last = new
                mask = None
            elif token == "RECT":
                if last is None or tokens[index + 1] != "(" or tokens[index + 6] != ")":
                    raise DefError(f"bad RECT in path on {layer}")
                dx1, dy1, dx2, dy2 = (int(value) for value in tokens[index + 2:index + 6])
                box = (last[0] + dx1, last[1] + dy1, last[0] + dx2, last[1] + dy2)
                self.shapes[("rect", layer, tuple(style), mask, box)] += 1
                mask = None
                index += 7
            elif token == "VIRTUAL":
                last, index = point(tokens, index + 1, last)
            else:
                if last is None:
                    raise DefError(f"via {token} before any point")
                orient = None
                index += 1
                if index < len(tokens) and re.fullmatch(r"F?[NSEW]", tokens[index]):
                    orient = tokens[index]
                    index += 1
                shape = ("via", token, orient, mask, (last[0], last[1]))
                self.shapes[shape] += 1
                mask = None
                others = [name for name in self.layers_of(shape) if name != layer and name not in self.cuts]
                layer = others[-1] if others else layer
        return index

    def statement(self, tokens, index, special, rule):
        """A routing statement after '+ ROUTED' and its NEW paths."""
        while True:
            if special and tokens[index] == "+" and tokens[index + 1] in SPECIAL_STATEMENTS:
                index = self.special_shape(tokens, index + 1)
            else:
                index = self.path(tokens, index, special, rule)
            if index < len(tokens) and tokens[index] == "NEW":
                index += 1
                continue
            return index

    def special_shape(self, tokens, index):
        kind = tokens[index]
        end = index + 1
        while end < len(tokens) and tokens[end] not in ("+", "NEW"):
            end += 1
        words = tuple(tokens[index + 1:end])
        if kind == "VIA":
            self.shapes[("via", words[0], words[1:])] += 1
        else:
            self.shapes[(kind.lower(), words[0], words[1:])] += 1
        return end


def parse_nets(tokens, special, via_layers, cuts):
    nets = {}
    for entry in entries(tokens):
        name = entry[0]
        pins = []
        index = 1
        while index < len(entry) and entry[index] == "(":
            end = entry.index(")", index)
            pins.append(tuple(entry[index + 1:index + 3]))
            index = end + 1
        wiring = Wiring(via_layers, cuts)
        use = None
        rule = None
        while index < len(entry):
            if entry[index] != "+":
                raise DefError(f"net {name}: unexpected {entry[index]}")
            keyword = entry[index + 1]
            index += 2
            if keyword in ROUTING_KEYWORDS:
                if keyword == "SHIELD":
                    index += 1
                index = wiring.statement(entry, index, special, rule)
                continue
            if keyword == "USE":
                use = entry[index]
            elif keyword == "NONDEFAULTRULE":
                rule = entry[index]
            while index < len(entry) and entry[index] != "+":
                index += 1
        nets[name] = {"pins": pins, "use": use, "shapes": wiring.shapes}
    return nets


def parse_def(path, lef_vias, cuts):
    found = sections(path)
    via_layers = dict(lef_vias)
    for entry in entries(found.get("VIAS", [])):
        if "LAYERS" in entry:
            position = entry.index("LAYERS")
            via_layers[entry[0]] = entry[position + 1:position + 4]
        else:
            via_layers[entry[0]] = sorted({entry[position + 1] for position, word in enumerate(entry) if word == "RECT"})
    cells = {}
    for entry in entries(found["COMPONENTS"]):
        place = ("UNPLACED",)
        for position, word in enumerate(entry):
            if word in ("PLACED", "FIXED", "COVER", "FIRM") and entry[position + 1] == "(":
                place = (word, int(entry[position + 2]), int(entry[position + 3]), entry[position + 5])
        cells[entry[0]] = (entry[1],) + place
    nets = parse_nets(found["NETS"], False, via_layers, cuts)
    for name, net in parse_nets(found.get("SPECIALNETS", []), True, via_layers, cuts).items():
        nets[f"special {name}"] = net
    ports = {entry[0]: tuple(entry) for entry in entries(found.get("PINS", []))}
    fills = Counter(tuple(entry) for entry in entries(found.get("FILLS", [])))
    return {"cells": cells, "nets": nets, "ports": ports, "fills": fills, "via_layers": via_layers}


def clock_nets(design):
    """USE CLOCK nets, nets on a clock pin, and the buffers, inverters and gates between them."""
    cells = design["cells"]
    nets = {name: net for name, net in design["nets"].items() if not name.startswith("special ")}
    pin_net = {}
    for name, net in nets.items():
        for instance, pin in net["pins"]:
            pin_net[(instance, pin)] = name
    clocks = {name for name, net in nets.items()
              if net["use"] == "CLOCK" or any(pin.upper() == "CLK" for instance, pin in net["pins"] if instance != "PIN")}
    stages = []
    for instance, cell in cells.items():
        master = cell[0]
        if any(fnmatch.fnmatchcase(master, pattern) for pattern in BUFFERS):
            stages.append((pin_net.get((instance, "A")), pin_net.get((instance, "Y"))))
        elif any(fnmatch.fnmatchcase(master, pattern) for pattern in CLOCK_GATES):
            stages.append((pin_net.get((instance, "CLK")), pin_net.get((instance, "GCLK"))))
    grown = True
    while grown:
        grown = False
        for source, sink in stages:
            if source and sink and (source in clocks) != (sink in clocks):
                clocks.update((source, sink))
                grown = True
    marked = sum(nets[name]["use"] == "CLOCK" for name in clocks)
    return clocks, marked


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True, help="DEF of the base layout")
    parser.add_argument("--eco", required=True, help="DEF of the ECO layout")
    parser.add_argument("--lef", action="append", default=[], help="technology LEF, for the vias' layers")
    parser.add_argument("--changed-nets", help="nets allowed to change, one a line")
    parser.add_argument("--list", help="file that gets every net whose wiring changed")
    args = parser.parse_args()

    try:
        lef_vias, cuts = read_lef(args.lef)
        base = parse_def(args.base, lef_vias, cuts)
        eco = parse_def(args.eco, lef_vias, cuts)
        allowed = None
        if args.changed_nets:
            with open(args.changed_nets) as stream:
                allowed = {line.strip() for line in stream if line.strip()}
    except Exception as error:
        print(f"cannot read the inputs: {error}")
        print("ECO WIRES FAIL")
        return 1

    faults = []
    print(f"base {args.base}")
    print(f"ECO  {args.eco}")

    # clock nets
    clocks, marked = clock_nets(base)
    clocks_changed = sorted(name for name in clocks
                            if name not in eco["nets"] or eco["nets"][name]["shapes"] != base["nets"][name]["shapes"])
    print(f"clock nets: {len(clocks)} ({marked} USE CLOCK, {len(clocks) - marked} traced from clock pins through "
          f"buffers, inverters and clock gates), wiring changed on {len(clocks_changed)}")
    if clocks_changed:
        faults.append(f"clock wiring changed on {len(clocks_changed)} nets, such as {clocks_changed[0]}")

    # nets
    empty = Counter()
    names = base["nets"].keys() | eco["nets"].keys()
    changed = sorted(name for name in names
                     if base["nets"].get(name, {}).get("shapes", empty) != eco["nets"].get(name, {}).get("shapes", empty))
    outside = [name for name in changed if allowed is not None and name not in allowed]
    print(f"nets whose wiring changed: {len(changed)}"
          + (f", outside the list of changed nets: {len(outside)}" if allowed is not None else ""))
    for name in changed[:10]:
        print(f"  {name}")
    if len(changed) > 10:
        print(f"  and {len(changed) - 10} more")
    if outside:
        faults.append(f"wiring changed on {len(outside)} nets outside the list, such as {outside[0]}")
    if args.list:
        with open(args.list, "w") as stream:
            stream.write("".join(f"{name}\n" for name in changed))

    # cells
    kinds = Counter()
    examples = {}
    for name in base["cells"].keys() | eco["cells"].keys():
        before, after = base["cells"].get(name), eco["cells"].get(name)
        if before == after:
            continue
        if before is None:
            kind = "added"
        elif after is None:
            kind = "removed"
        elif before[0] != after[0]:
            kind = "resized"
        elif before[2:4] != after[2:4]:
            kind = "moved"
        elif before[4:] != after[4:]:
            kind = "re-oriented"
        else:
            kind = "placement status changed"
        kinds[kind] += 1
        examples.setdefault(kind, name)
    print(f"cells: {len(base['cells'])} in the base, fill and taps included; "
          + ", ".join(f"{kind} {kinds[kind]}" for kind in ("added", "removed", "moved", "resized", "re-oriented")))
    for kind, count in kinds.items():
        faults.append(f"{count} cells {kind}, such as {examples[kind]}")

    # ports and fill shapes
    ports_changed = sorted(name for name in base["ports"].keys() | eco["ports"].keys()
                           if base["ports"].get(name) != eco["ports"].get(name))
    print(f"ports: {len(base['ports'])}, changed {len(ports_changed)}")
    if ports_changed:
        faults.append(f"{len(ports_changed)} ports changed, such as {ports_changed[0]}")
    if base["fills"] != eco["fills"]:
        faults.append("fill shapes changed")

    # mask layers
    layers = {}
    wiring = Wiring({**base["via_layers"], **eco["via_layers"]}, cuts)
    for name in changed:
        before = base["nets"].get(name, {}).get("shapes", empty)
        after = eco["nets"].get(name, {}).get("shapes", empty)
        for column, difference in ((0, after - before), (1, before - after)):
            for shape, count in difference.items():
                for layer in wiring.layers_of(shape):
                    layers.setdefault(layer, [0, 0])[column] += count
    print("mask layers changed (a via counts on its cut layer and on both metal layers):")
    print(f"  {'layer':6} {'added':>8} {'removed':>8}")
    for layer in sorted(layers, key=lambda name: (name[0], int(re.sub(r'\D', '', name) or 0))):
        print(f"  {layer:6} {layers[layer][0]:8} {layers[layer][1]:8}")
    if not layers:
        print("  none")

    for fault in faults:
        print(f"fault: {fault}")
    print("ECO WIRES FAIL" if faults else "ECO WIRES PASS")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
