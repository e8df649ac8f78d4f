"""Compares two GDS files as layouts: cells, instances, shapes, layers and library properties."""

import argparse
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("first")
    parser.add_argument("second")
    arguments = parser.parse_args()

    layouts = []
    for path in (arguments.first, arguments.second):
        layout = db.Layout()
        layout.read(path)
        layouts.append(layout)
        print(f"read {path}: top cell {layout.top_cell().name}, {layout.cells()} cells, {layout.layers()} layers, "
              f"dbu {layout.dbu}")

    # exact comparison of the whole hierarchy, texts and properties included
    diff = db.LayoutDiff()
    differences = []

    def note(kind, where):
        return lambda item, *rest: differences.append(f"{kind} {item} only in the {where}")

    for kind in ("cell", "polygon", "box", "path", "text", "edge", "instance"):
        for side, where in (("a", "first"), ("b", "second")):
            setattr(diff, f"on_{kind}_in_{side}_only", note(kind, where))
    same = diff.compare(layouts[0], layouts[1], db.LayoutDiff.Verbose)
    for line in differences[:20]:
        print(line)
    if same:
        print("LAYOUT SAME: no difference in cells, instances, shapes, texts or properties")
        return 0
    print(f"LAYOUT DIFFERS: {len(differences)} differences listed")
    return 1


if __name__ == "__main__":
    sys.exit(main())
