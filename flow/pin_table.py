#!/usr/bin/env python3
"""Writes the outline, pin and supply tables of the integration notes from a final DEF."""

import argparse
import hashlib
import re
import subprocess
import sys
from collections import defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import check_views  # noqa: E402
from views_doc import LAYOUTS, table  # noqa: E402

EDGES = ("south", "north", "west")
SUPPLY_NETS = ("VDD", "VSS")
BIT = re.compile(r"^(.*)\[(\d+)\]$")
# buses made of fields of one transmitter each; a run of pins ends at a field's end
FIELDS = {"m_axis_tdata": 32}
# a generated part: ".. generated: PREFIX PART" up to ".. end generated"
MARKER = re.compile(r"(^\.\. generated: (\w+) (\w+)\n)(.*?)(^\.\. end generated\n)", re.M | re.S)
PARTS = ("provenance", "outline", "edges", "south", "north", "west", "supply")


def read_def(path):
    """Die, rows and pins of a DEF, in microns from the die's lower left corner."""
    text = Path(path).read_text()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    if not units or not die:
        raise SystemExit(f"{path}: no UNITS or two-point DIEAREA")
    scale = int(units.group(1))
    left, bottom, right, top = (int(value) for value in die.groups())
    rows = []
    for match in re.finditer(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY \d+ STEP (\d+) \d+ ;", text, re.M):
        x, y, count, step = (int(value) for value in match.groups())
        rows.append(((x - left) / scale, (y - bottom) / scale, (x - left + count * step) / scale))
    if not rows:
        raise SystemExit(f"{path}: no ROW statements")
    return {"die": (0.0, 0.0, (right - left) / scale, (top - bottom) / scale), "origin": (left / scale, bottom / scale),
            "rows": rows, "row_height": row_height(rows), "pins": check_views.def_pins(path)}


def row_height(rows):
    heights = sorted({row[1] for row in rows})
    if len(heights) < 2:
        raise SystemExit("rows: fewer than two row heights, so the row height is unknown")
    return round(min(b - a for a, b in zip(heights, heights[1:])), 4)


def edge_of(rect, die):
    """The die edge that a signal pin's shape touches, and its centre along that edge."""
    _, x0, y0, x1, y1 = rect
    left, bottom, right, top = die
    touching = [edge for edge, touch in (("south", y0 <= bottom), ("north", y1 >= top),
                                         ("west", x0 <= left), ("east", x1 >= right)) if touch]
    if len(touching) != 1:
        raise SystemExit(f"pin shape {rect} touches {touching or 'no edge'}, expected one die edge")
    along = (x0 + x1) / 2 if touching[0] in ("south", "north") else (y0 + y1) / 2
    return touching[0], along


def signal_pins(layout):
    """{edge: [(along, name, layer, width, depth)]} in order along each edge (west to east, south to north)."""
    edges = defaultdict(list)
    for name, rects in layout["pins"].items():
        if name in SUPPLY_NETS:
            continue
        if len(rects) != 1:
            raise SystemExit(f"pin {name} has {len(rects)} shapes, expected one")
        edge, along = edge_of(rects[0], layout["die"])
        layer, x0, y0, x1, y1 = rects[0]
        edges[edge].append((along, name, layer, x1 - x0, y1 - y0))
    for pins in edges.values():
        pins.sort()
    return edges


def runs(pins):
    """Consecutive pins of one bus with ascending bits, or single ports, in order along the edge."""
    found = []
    for along, name, layer, _, _ in pins:
        match = BIT.match(name)
        base, bit = (match.group(1), int(match.group(2))) if match else (name, None)
        last = found[-1] if found else None
        field = FIELDS.get(base)
        if (last and bit is not None and last["base"] == base and last["last"] == bit - 1
                and not (field and bit % field == 0)):
            last.update(last=bit, to=along, count=last["count"] + 1)
            last["layers"].add(layer)
        else:
            found.append({"base": base, "first": bit, "last": bit, "from": along, "to": along, "count": 1,
                          "layers": {layer}})
    return found


def run_name(run):
    if run["first"] is None:
        return f"``{run['base']}``"
    if run["first"] == run["last"]:
        return f"``{run['base']}[{run['first']}]``"
    text = f"``{run['base']}``, bits {run['first']} to {run['last']}"
    field = FIELDS.get(run["base"])
    if field and run["first"] % field == 0 and run["last"] == run["first"] + field - 1:
        text += f" (TX {run['first'] // field})"
    return text


def edge_table(pins):
    rows = [(run_name(run), run["count"], f"{run['from']:.3f}", f"{run['to']:.3f}", ", ".join(sorted(run["layers"])))
            for run in runs(pins)]
    return table(("Ports, in order", "Pins", "First centre (um)", "Last centre (um)", "Layers"), rows)


def edges_table(edges):
    rows = []
    for edge in EDGES:
        pins = edges.get(edge, [])
        if not pins:
            continue
        first, last = pins[0][0], pins[-1][0]
        pitch = (last - first) / (len(pins) - 1) if len(pins) > 1 else 0.0
        shapes = {}
        for _, _, layer, width, depth in pins:
            shapes.setdefault(layer, set()).add(f"{width:.3f} x {depth:.3f}")
        layers = ", ".join(f"{layer} ({' or '.join(sorted(sizes))})" for layer, sizes in sorted(shapes.items()))
        axis = "x" if edge in ("south", "north") else "y"
        rows.append((edge, len(pins), f"{axis} {first:.3f} to {last:.3f}", f"{last - first:.3f}", f"{pitch:.3f}",
                     layers))
    return table(("Edge", "Pins", "Band, first to last centre (um)", "Span (um)", "Mean pitch (um)",
                  "Layers (pin size, um)"), rows)


def outline_table(layout):
    _, _, width, height = layout["die"]
    rows = layout["rows"]
    core = (min(row[0] for row in rows), min(row[1] for row in rows),
            max(row[2] for row in rows), max(row[1] for row in rows) + layout["row_height"])
    core_width, core_height = core[2] - core[0], core[3] - core[1]
    margins = (core[0], core[1], width - core[2], height - core[3])
    return table(("Item", "Value"), [
        ("die", f"{width:.3f} x {height:.3f} um, {width * height:,.1f} um2, aspect {width / height:.3f}"),
        ("origin", "({:.3f}, {:.3f}), the lower left corner".format(*layout["origin"])),
        ("core, rows", f"{core_width:.3f} x {core_height:.3f} um, {core_width * core_height:,.1f} um2"),
        ("core inset (west, south, east, north)", ", ".join(f"{margin:.3f}" for margin in margins) + " um"),
    ])


def straps(layout):
    """{(net, layer): (direction, widths, centres, extent)} of the supply pins' shapes."""
    found = {}
    for net in SUPPLY_NETS:
        by_layer = defaultdict(list)
        for layer, x0, y0, x1, y1 in layout["pins"].get(net, []):
            by_layer[layer].append((x0, y0, x1, y1))
        for layer, rects in by_layer.items():
            vertical = all(y1 - y0 > x1 - x0 for x0, y0, x1, y1 in rects)
            horizontal = all(x1 - x0 > y1 - y0 for x0, y0, x1, y1 in rects)
            if vertical == horizontal:
                raise SystemExit(f"{net} on {layer}: straps run both ways")
            if vertical:
                centres = sorted((x0 + x1) / 2 for x0, _, x1, _ in rects)
                widths = {round(x1 - x0, 3) for x0, _, x1, _ in rects}
                extent = (min(r[1] for r in rects), max(r[3] for r in rects))
            else:
                centres = sorted((y0 + y1) / 2 for _, y0, _, y1 in rects)
                widths = {round(y1 - y0, 3) for _, y0, _, y1 in rects}
                extent = (min(r[0] for r in rects), max(r[2] for r in rects))
            found[(net, layer)] = ("north to south" if vertical else "east to west", widths, centres, extent)
    missing = [net for net in SUPPLY_NETS if not any(key[0] == net for key in found)]
    if missing:
        raise SystemExit(f"no supply pin shapes for {missing}")
    return found


def supply_table(layout):
    rows = []
    for (net, layer), (direction, widths, centres, extent) in sorted(straps(layout).items(),
                                                                    key=lambda item: (item[0][1] != "M9", item[0])):
        axis = "x" if direction == "north to south" else "y"
        other = "y" if axis == "x" else "x"
        steps = {round(b - a, 3) for a, b in zip(centres, centres[1:])}
        if len(steps) == 1:
            place = f"{axis} = {centres[0]:.3f} + {steps.pop():g}k, k = 0 to {len(centres) - 1}"
        else:
            place = f"{axis} = " + ", ".join(f"{centre:.3f}" for centre in centres)
        width = " or ".join(f"{value:g}" for value in sorted(widths))
        rows.append((net, f"{layer}, {direction}", f"{len(centres)}, {width} um wide", place,
                     f"{other} {extent[0]:.3f} to {extent[1]:.3f}"))
    return table(("Rail", "Layer", "Straps", "Centres (um)", "Extent (um)"), rows)


def provenance(def_file, part):
    with open(def_file, "rb") as handle:
        checksum = hashlib.md5(handle.read()).hexdigest()
    commit = subprocess.run(["git", "rev-parse", "--short", "HEAD"], check=True, capture_output=True,
                            text=True).stdout.strip()
    if checksum in LAYOUTS:
        run = f"the layout of run {LAYOUTS[checksum]}"
    else:
        run = "a layout that no sign-off run has recorded"
    return (f"These tables were generated by ``flow/pin_table.py`` (``make views-doc OUTLINE={part}``) from "
            f"``{def_file}``, {run} (final DEF md5 ``{checksum}``), at commit {commit}.\n")


def parts(def_file, part):
    layout = read_def(def_file)
    edges = signal_pins(layout)
    unknown = sorted(set(edges) - set(EDGES))
    if unknown:
        raise SystemExit(f"{def_file}: signal pins on the {unknown} edge, which the notes do not describe")
    found = {"provenance": provenance(def_file, part), "outline": outline_table(layout), "edges": edges_table(edges),
             "supply": supply_table(layout)}
    for edge in EDGES:
        found[edge] = edge_table(edges[edge])
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, type=Path, help="final DEF")
    parser.add_argument("--note", type=Path, help="doc/integration.rst, whose generated parts are filled")
    parser.add_argument("--part", required=True, help="prefix of the generated parts, such as compact")
    arguments = parser.parse_args()

    found = parts(arguments.def_file, arguments.part)
    if not arguments.note:
        for name in PARTS:
            print(f"{arguments.part} {name}\n\n{found[name]}")
        return 0
    note = arguments.note.read_text()
    present = [match.group(3) for match in MARKER.finditer(note) if match.group(2) == arguments.part]
    if sorted(present) != sorted(PARTS):
        raise SystemExit(f"{arguments.note}: generated parts {arguments.part} {present}, expected {sorted(PARTS)}")
    note = MARKER.sub(lambda match: match.group(1) + "\n" + found[match.group(3)] + "\n" + match.group(5)
                      if match.group(2) == arguments.part else match.group(0), note)
    arguments.note.write_text(note)
    return 0


if __name__ == "__main__":
    sys.exit(main())
