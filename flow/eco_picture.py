#!/usr/bin/env python3
"""Picture of an ECO layout as SVG: cells, macros and spares, with the changed
nets' wires and the spares in use highlighted. ImageMagick turns it into PNG."""

import argparse
import re
from pathlib import Path

COMPONENT = re.compile(r"^\s*- (\S+) (\S+) (?:\+ \S+ )*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", re.M)
POINT = re.compile(r"\( (\*|-?\d+) (\*|-?\d+)(?: -?\d+)? \)")


def read_sizes(lefs):
    sizes = {}
    for lef in lefs:
        for name, width, height in re.findall(r"^MACRO (\S+).*?^\s*SIZE (\S+) BY (\S+) ;", Path(lef).read_text(), re.M | re.S):
            sizes[name] = (float(width), float(height))
    return sizes


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--nets", required=True, help="changed nets, one a line")
    parser.add_argument("--spares", required=True, help="spares in use, name first on each line")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    text = Path(args.def_file).read_text()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) / units for v in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
    sizes = read_sizes(args.lef)
    changed = set(Path(args.nets).read_text().split())
    used = {line.split()[0] for line in Path(args.spares).read_text().splitlines() if line.strip()}
    scale = 4.0
    height = die[3] * scale

    def box(x, y, w, h, style):
        return f'<rect x="{x * scale:.1f}" y="{height - (y + h) * scale:.1f}" width="{w * scale:.2f}" height="{h * scale:.2f}" {style}/>'

    shapes = [box(0, 0, die[2], die[3], 'fill="#101010" stroke="#808080"')]
    components = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    for name, master, x, y, _ in COMPONENT.findall(components):
        if master.startswith(("FILLER", "TAPCELL")):
            continue
        w, h = sizes.get(master, (0.2, 0.27))
        x, y = int(x) / units, int(y) / units
        if master.startswith("fakeram"):
            style = 'fill="#3a4a3a" stroke="#90a090"'
        elif name in used:
            continue
        elif name.startswith("spare_"):
            style = 'fill="#2f6f2f"'
        else:
            style = 'fill="#404050"'
        shapes.append(box(x, y, w, h, style))

    nets = text[text.index("\nNETS"):text.index("END NETS")]
    for entry in re.finditer(r"^\s*- (\S+)(.*?);\s*$", nets, re.M | re.S):
        if entry.group(1).replace("\\", "") not in changed and entry.group(1) not in changed:
            continue
        for path in re.split(r"\+ ROUTED|NEW", entry.group(2))[1:]:
            points = []
            for px, py in POINT.findall(path):
                last = points[-1] if points else (0, 0)
                points.append((last[0] if px == "*" else int(px) / units, last[1] if py == "*" else int(py) / units))
            for (x1, y1), (x2, y2) in zip(points, points[1:]):
                shapes.append(box(min(x1, x2) - 0.2, min(y1, y2) - 0.2, abs(x2 - x1) + 0.4, abs(y2 - y1) + 0.4,
                                  'fill="#ffd000"'))
    for name, master, x, y, _ in COMPONENT.findall(components):
        if name in used:
            w, h = sizes.get(master, (0.2, 0.27))
            shapes.append(box(int(x) / units - 0.6, int(y) / units - 0.6, w + 1.2, h + 1.2, 'fill="#ff3030"'))

    svg = (f'<svg xmlns="http://www.w3.org/2000/svg" width="{die[2] * scale:.0f}" height="{height:.0f}">\n'
           + "\n".join(shapes) + "\n</svg>\n")
    Path(args.out).write_text(svg)


if __name__ == "__main__":
    main()
