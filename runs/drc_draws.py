#!/usr/bin/env python3
"""Windows drawn by sign-off's sampled DRC over several seeds, and the markers found in them."""

import argparse
import collections
import hashlib
import itertools
import json
import math
import os
import re
import shutil
import sys
from pathlib import Path

import klayout.db as db
import numpy as np

WINDOW_UM = 10.0
# The clip's margin is rounded to the database grid, so we allow a nanometre
# more when testing whether a shape touches it.
MARGIN_UM = 0.6 + 0.001
TAP_UM = 2.0
SHAPES_PER_LAYER = 400

DRAWN_NOTE = re.compile(r"the deck ran on (\d+) of the die's (\d+) windows")
STOCK_NOTE = re.compile(r"(\d+) markers lie in (\d+) rules that stock blocks break too")


class Unreadable(Exception):
    pass


def die_of(def_file):
    text = def_file.read_text()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    area = re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text)
    if not units or not area:
        raise Unreadable(f"{def_file}: no units or die area")
    return [int(value) / int(units.group(1)) for value in area.groups()]


class Grid:
    """The die cut into whole windows of at most 10 um on each axis."""

    def __init__(self, x0, y0, x1, y1):
        self.columns = math.ceil((x1 - x0) / WINDOW_UM)
        self.rows = math.ceil((y1 - y0) / WINDOW_UM)
        self.xs = np.linspace(x0, x1, self.columns + 1)
        self.ys = np.linspace(y0, y1, self.rows + 1)
        self.total = self.columns * self.rows

    def box(self, window):
        column, row = window
        return self.xs[column], self.ys[row], self.xs[column + 1], self.ys[row + 1]

    def touched(self, box):
        """The columns and rows that a box touches, as two masks."""
        left, bottom, right, top = box
        return (left <= self.xs[1:]) & (right >= self.xs[:-1]), (bottom <= self.ys[1:]) & (top >= self.ys[:-1])


def window_of(clip, grid):
    """The window whose clip this is.

    A clip holds every shape that touches its window enlarged by the margin,
    written whole, and the shapes of the nearest tap cell. The window is the
    one that the most shapes touch, and the shapes that miss it must be a
    single tap's. A few hundred shapes of each layer are enough to tell.
    """
    layout = db.Layout()
    layout.read(str(clip))
    top = layout.top_cell()
    boxes = [shape.bbox() for index in layout.layer_indexes()
             for shape in itertools.islice(top.shapes(index).each(), SHAPES_PER_LAYER)]
    boxes = np.array([(box.left, box.bottom, box.right, box.top) for box in boxes], dtype=float)
    if len(boxes) == 0:
        raise Unreadable(f"{clip}: no shapes")
    boxes *= layout.dbu
    across = ((boxes[:, 0][None, :] <= grid.xs[1:, None] + MARGIN_UM)
              & (boxes[:, 2][None, :] >= grid.xs[:-1, None] - MARGIN_UM)).astype(np.int64)
    up = ((boxes[:, 1][None, :] <= grid.ys[1:, None] + MARGIN_UM)
          & (boxes[:, 3][None, :] >= grid.ys[:-1, None] - MARGIN_UM)).astype(np.int64)
    counts = across @ up.T
    ranked = np.sort(counts.ravel())[::-1]
    column, row = (int(value) for value in np.unravel_index(np.argmax(counts), counts.shape))
    if ranked[0] == ranked[1]:
        raise Unreadable(f"{clip}: {ranked[0]} shapes touch two windows alike")
    missed = boxes[~(across[column].astype(bool) & up[row].astype(bool))]
    if len(missed) and (np.ptp(missed[:, [0, 2]]) > TAP_UM or np.ptp(missed[:, [1, 3]]) > TAP_UM):
        raise Unreadable(f"{clip}: {len(missed)} shapes lie away from window {column},{row} and are not one tap")
    return column, row


def figure(report, name):
    value = report.get("figures", {}).get(name)
    if value is None:
        value = report["checks"]["drc"].get("figures", {}).get(name)
    if isinstance(value, dict):
        value = value.get("value")
    if value is None:
        raise Unreadable(f"no figure {name}")
    return int(value)


class Run:
    def __init__(self, seed, folder, grid):
        self.seed, self.folder = seed, Path(folder)
        if not self.folder.is_dir():
            raise Unreadable(f"seed {seed}: no run folder {folder}")
        try:
            report = json.loads((self.folder / "report.json").read_text())
            self.verdict = report["verdict"]
            self.inputs = report.get("inputs", {})
            check = report["checks"]["drc"]
            self.status = check["status"]
            self.items = check["items"]
            notes = check.get("notes", [])
        except (OSError, ValueError, KeyError, TypeError) as error:
            raise Unreadable(f"seed {seed}: no drc item read from {self.folder}/report.json: {error!r}") from None
        ran = [item for item in self.items if item["name"] == "deck"]
        if self.status not in ("pass", "fail") or len(ran) != 1 or ran[0]["status"] != "pass":
            raise Unreadable(f"seed {seed}: the deck did not run ({self.status}): "
                             + "; ".join(f"{item['name']} {item['status']}: {item.get('text', '')}" for item in self.items))

        clips = sorted(self.folder.glob("drc/window*.gds"), key=lambda path: int(path.stem[len("window"):]))
        drawn = [DRAWN_NOTE.search(note) for note in notes]
        drawn = [match for match in drawn if match]
        if drawn:
            count, total = (int(value) for value in drawn[0].groups())
        else:
            count = total = len(clips)
        if total != grid.total:
            raise Unreadable(f"seed {seed}: the run counts {total} windows, the die has {grid.total}")
        if len(clips) != count:
            raise Unreadable(f"seed {seed}: {len(clips)} window clips for {count} windows drawn")
        self.windows = [window_of(clip, grid) for clip in clips]
        if len(set(self.windows)) != count:
            raise Unreadable(f"seed {seed}: {count} clips give only {len(set(self.windows))} windows")

        stock = [STOCK_NOTE.search(note) for note in notes]
        stock = [match for match in stock if match]
        if len(stock) != 1:
            raise Unreadable(f"seed {seed}: no note of stock markers")
        self.stock = int(stock[0].group(1))
        if figure(report, "drc_stock_markers") != self.stock:
            raise Unreadable(f"seed {seed}: stock markers {figure(report, 'drc_stock_markers')} against the note's {self.stock}")
        judged = figure(report, "drc_violations")

        # markers outside the stock rules: those whose rule has an item of its own
        failed = {item["name"][len("rule/"):] for item in self.items
                  if item["name"].startswith("rule/") and item["status"] != "pass"}
        self.others = []
        self.by_rule = collections.Counter()
        markers = 0
        try:
            lines = (self.folder / "drc" / "violations.txt").read_text().splitlines()
        except OSError as error:
            raise Unreadable(f"seed {seed}: {error}") from None
        for line in lines:
            words = line.split()
            try:
                rule, box = words[0], [float(value) for value in words[1:]]
            except (IndexError, ValueError):
                box = []
            if len(box) != 4:
                raise Unreadable(f"seed {seed}: unread line in violations.txt: {line!r}")
            markers += 1
            self.by_rule[rule] += 1
            if rule in failed:
                across, up = grid.touched(box)
                places = [window for window in self.windows if across[window[0]] and up[window[1]]]
                self.others.append((rule, box, places))
        if markers != self.stock + judged or len(self.others) != judged:
            raise Unreadable(f"seed {seed}: violations.txt holds {markers} markers, {len(self.others)} outside the stock rules; "
                             f"the report gives {self.stock} stock and {judged} judged")
        self.failed = [item for item in self.items if item["status"] != "pass"]
        self.clean = (self.status == "pass" and not self.failed and judged == 0
                      and self.verdict in ("PASS", "PARTIAL"))


def picture(grid, seen, marked):
    """Rows from the north: '#' drawn, '.' not drawn, 'X' drawn with a marker outside the stock rules."""
    lines = []
    for row in reversed(range(grid.rows)):
        lines.append("".join("X" if (column, row) in marked else "#" if (column, row) in seen else "."
                             for column in range(grid.columns)))
    return lines


def judge(def_file, entries, goal):
    """Report lines and the exit status for runs given as SEED=FOLDER."""
    try:
        grid = Grid(*die_of(def_file))
        digest = hashlib.sha256(def_file.read_bytes()).hexdigest()
        md5 = hashlib.md5(def_file.read_bytes()).hexdigest()
        runs, layouts = [], set()
        for entry in entries:
            seed, _, folder = entry.partition("=")
            if not folder:
                raise Unreadable(f"{entry}: not SEED=FOLDER")
            run = Run(seed, folder, grid)
            read = {name: value for name, value in run.inputs.items() if name.endswith((".def", ".gds"))}
            if digest not in read.values():
                raise Unreadable(f"seed {seed}: the run read no DEF equal to {def_file}")
            layouts.add(tuple(sorted(read.values())))
            runs.append(run)
        if len(layouts) != 1:
            raise Unreadable("the runs read different DEF or GDS files")
    except Unreadable as error:
        return [f"DRC DRAWS FAIL: {error}"], 1

    lines = [f"layout {def_file}, md5 {md5}", f"die {grid.columns} x {grid.rows} = {grid.total} windows"]
    seen = set()
    for run in runs:
        seen |= set(run.windows)
        lines.append(f"seed {run.seed}: verdict {run.verdict}, drc {run.status}, {len(run.windows)} windows, "
                     f"{run.stock} stock markers, {len(run.others)} outside the stock rules; union {len(seen)}")
        lines += [f"  {item['name']} {item['status']}: {item.get('text', '')}" for item in run.failed]
    share = 100.0 * len(seen) / grid.total

    for run in runs:
        lines += ["", f"windows of seed {run.seed} (column.row from the south-west):"]
        names = [f"{column}.{row}" for column, row in sorted(run.windows)]
        lines += ["  " + " ".join(names[start:start + 16]) for start in range(0, len(names), 16)]

    lines += ["", "markers outside the stock rules (rule, box in um, windows, seed):"]
    others = [(run.seed, *other) for run in runs for other in run.others]
    for seed, rule, box, places in others:
        lines.append(f"  {rule} {' '.join(f'{value:g}' for value in box)} "
                     f"{' '.join(f'{column}.{row}' for column, row in places) or '-'} {seed}")
    if not others:
        lines.append("  none")

    lines += ["", "markers by rule over all seeds (rule, markers, seeds that found any):"]
    for rule in sorted({rule for run in runs for rule in run.by_rule}):
        found = [run for run in runs if run.by_rule[rule]]
        lines.append(f"  {rule} {sum(run.by_rule[rule] for run in found)} {len(found)}")

    marked = {place for _, _, _, places in others for place in places}
    lines += ["", "windows drawn, north at the top ('#' drawn, 'X' with a marker outside the stock rules):"]
    lines += ["  " + line for line in picture(grid, seen, marked)]
    lines += ["", f"windows drawn: {len(seen)} of {grid.total} ({share:.1f}%) by {len(runs)} seeds"]

    failed = [run.seed for run in runs if not run.clean]
    if failed:
        return lines + [f"DRC DRAWS FAIL: the drc item failed for seeds {' '.join(failed)}"], 1
    if goal is not None and share < goal:
        return lines + [f"DRC DRAWS FAIL: {share:.1f}% of the windows drawn, under {goal:g}%"], 1
    return lines + [f"DRC DRAWS PASS: {len(runs)} clean runs"], 0


def copy_run(source, target):
    """A copy of a run's report and markers, with its clips linked."""
    shutil.rmtree(target, ignore_errors=True)
    (target / "drc").mkdir(parents=True)
    shutil.copy(source / "report.json", target)
    shutil.copy(source / "drc" / "violations.txt", target / "drc")
    for clip in source.glob("drc/window*.gds"):
        os.link(clip, target / "drc" / clip.name)


def probe(def_file, entry, folder):
    """Bad copies of one clean run, each of which must fail for its own reason."""
    seed, _, source = entry.partition("=")
    source, folder = Path(source), Path(folder)
    cases = []

    copy_run(source, folder / "no_report")
    (folder / "no_report" / "report.json").unlink()
    cases.append(("report removed", f"{seed}={folder}/no_report", "no drc item read from"))

    cases.append(("run folder missing", f"{seed}={folder}/absent", "no run folder"))

    copy_run(source, folder / "garbled")
    with open(folder / "garbled" / "drc" / "violations.txt", "a") as markers:
        markers.write("M2.S.1 12.5 at 13\n")
    cases.append(("unread marker line", f"{seed}={folder}/garbled", "unread line in violations.txt"))

    # a marker of a rule outside the stock ones, in the run's first window, with the report failing it
    copy_run(source, folder / "failed")
    report = json.loads((folder / "failed" / "report.json").read_text())
    grid = Grid(*die_of(def_file))
    left, bottom, _, _ = grid.box(window_of(folder / "failed" / "drc" / "window0.gds", grid))
    marker = [round(left + 1.0, 3), round(bottom + 1.0, 3), round(left + 1.018, 3), round(bottom + 1.05, 3)]
    with open(folder / "failed" / "drc" / "violations.txt", "a") as markers:
        markers.write(f"M2.S.1 {' '.join(map(str, marker))}\n")
    check = report["checks"]["drc"]
    check["status"] = "fail"
    check["items"].append({"name": "rule/M2.S.1", "status": "fail", "text": "1 marker; stock blocks have none"})
    check["figures"]["drc_violations"]["value"] = 1
    report["figures"]["drc_violations"] = 1
    report["verdict"] = "FAIL"
    (folder / "failed" / "report.json").write_text(json.dumps(report))
    cases.append(("drc failed on a planted M2.S.1 marker", f"{seed}={folder}/failed",
                  f"the drc item failed for seeds {seed}"))

    missed = 0
    for name, run, expected in cases:
        lines, status = judge(def_file, [run], None)
        verdict = lines[-1]
        if status == 0 or not verdict.startswith("DRC DRAWS FAIL") or expected not in verdict:
            print("\n".join(lines))
            print(f"probe missed: {name}")
            missed += 1
        else:
            header = "markers outside the stock rules (rule, box in um, windows, seed):"
            listed = lines[lines.index(header) + 1:] if header in lines else []
            listed = [line.strip() for line in itertools.takewhile(bool, listed)]
            print(f"probe caught: {name}: {verdict}" + "".join(f"; listed {line}" for line in listed))
    return 1 if missed else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", type=Path, required=True, help="DEF of the layout that the runs checked")
    parser.add_argument("--goal", type=float, default=None, help="share of the die's windows to reach, in percent")
    parser.add_argument("--probe", metavar="FOLDER", help="build bad copies of the first run in FOLDER and check that each fails")
    parser.add_argument("runs", nargs="+", help="SEED=FOLDER, the --out folder of a run with --only drc")
    arguments = parser.parse_args()

    if arguments.probe:
        return probe(arguments.def_file, arguments.runs[0], arguments.probe)
    lines, status = judge(arguments.def_file, arguments.runs, arguments.goal)
    print("\n".join(lines))
    return status


if __name__ == "__main__":
    sys.exit(main())
