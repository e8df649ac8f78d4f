#!/usr/bin/env python3
"""Counts the windows (10 um or just under) of the die that sign-off's sampled DRC runs checked."""

import argparse
import math
import re
import sys
from pathlib import Path

import klayout.db as db

WINDOW_UM = 10.0


def window_of(path, pitch_x, pitch_y):
    """Grid index of one window clip: the centre of its narrowest layer extents.

    Shapes are clipped to the window, but long straps and rails leave it on
    one axis, so each axis takes the layer that is narrowest along it.
    """
    layout = db.Layout()
    layout.read(str(path))
    top = layout.top_cell()
    boxes = [top.dbbox_per_layer(index) for index in layout.layer_indexes()]
    boxes = [box for box in boxes if not box.empty()]
    if not boxes:
        raise SystemExit(f"{path}: no shapes")
    across = min(boxes, key=lambda box: box.width())
    up = min(boxes, key=lambda box: box.height())
    if across.width() > 1.5 * pitch_x or up.height() > 1.5 * pitch_y:
        raise SystemExit(f"{path}: no layer is confined to one window")
    return int(across.center().x // pitch_x), int(up.center().y // pitch_y)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="DEF of the checked layout")
    parser.add_argument("folders", nargs="+", help="drc folders of sign-off runs")
    arguments = parser.parse_args()

    text = Path(arguments.def_file).read_text()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    x0, y0, x1, y1 = (int(value) / units for value in
                      re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups())
    # The die is cut into whole windows of at most 10 um on each axis.
    columns = math.ceil((x1 - x0) / WINDOW_UM)
    rows = math.ceil((y1 - y0) / WINDOW_UM)
    total = columns * rows

    seen = set()
    for folder in arguments.folders:
        clips = sorted(Path(folder).glob("window*.gds"))
        if not clips:
            sys.exit(f"{folder}: no window clips")
        windows = {window_of(clip, (x1 - x0) / columns, (y1 - y0) / rows) for clip in clips}
        seen |= windows
        print(f"{folder}: {len(clips)} clips, {len(windows)} windows")
    print(f"windows checked: {len(seen)} of {total} ({100.0 * len(seen) / total:.1f}%)")


if __name__ == "__main__":
    main()
