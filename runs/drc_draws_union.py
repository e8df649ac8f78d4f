#!/usr/bin/env python3
"""Union of the windows listed in several reports of runs/drc_draws.py on one layout."""

import argparse
import re
import sys

LAYOUT = re.compile(r"^layout (\S+), md5 ([0-9a-f]{32})$")
DIE = re.compile(r"^die (\d+) x (\d+) = (\d+) windows$")
SEED_HEAD = re.compile(r"^windows of seed (\d+) \(column\.row from the south-west\):$")
SEED_LINE = re.compile(r"^seed (\d+): verdict \w+, drc pass, (\d+) windows, \d+ stock markers, 0 outside the stock rules;")
WINDOW = re.compile(r"^(\d+)\.(\d+)$")
GOAL_MISSED = re.compile(r"^DRC DRAWS FAIL: [\d.]+% of the windows drawn, under [\d.]+%$")


class Unreadable(Exception):
    pass


def read(path):
    """(DEF md5, die, {seed: windows}) of one report."""
    lines = open(path).read().splitlines()
    layout = [match for match in map(LAYOUT.match, lines) if match]
    die = [match for match in map(DIE.match, lines) if match]
    if len(layout) != 1 or len(die) != 1:
        raise Unreadable(f"{path}: no single layout and die line")
    verdict = [line for line in lines if line.startswith("DRC DRAWS ")]
    if len(verdict) != 1 or not (verdict[0].startswith("DRC DRAWS PASS") or GOAL_MISSED.match(verdict[0])):
        raise Unreadable(f"{path}: verdict {verdict or 'missing'}, not a pass or a missed goal alone")
    if "markers outside the stock rules (rule, box in um, windows, seed):" not in lines:
        raise Unreadable(f"{path}: no list of markers outside the stock rules")
    start = lines.index("markers outside the stock rules (rule, box in um, windows, seed):")
    if lines[start + 1] != "  none":
        raise Unreadable(f"{path}: markers outside the stock rules are listed")
    counts = {int(match.group(1)): int(match.group(2)) for match in map(SEED_LINE.match, lines) if match}
    seeds = {}
    current = None
    for line in lines:
        head = SEED_HEAD.match(line)
        if head:
            current = int(head.group(1))
            seeds[current] = set()
        elif current is not None and line.startswith("  "):
            for token in line.split():
                window = WINDOW.match(token)
                if not window:
                    raise Unreadable(f"{path}: seed {current}: unread window {token!r}")
                seeds[current].add((int(window.group(1)), int(window.group(2))))
        else:
            current = None
    if not seeds or set(seeds) != set(counts):
        raise Unreadable(f"{path}: seed lines {sorted(counts)} and window lists {sorted(seeds)} differ")
    for seed, windows in seeds.items():
        if len(windows) != counts[seed]:
            raise Unreadable(f"{path}: seed {seed} lists {len(windows)} windows, its line says {counts[seed]}")
    columns, rows, total = map(int, die[0].groups())
    return layout[0].group(2), (columns, rows, total), seeds


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("reports", nargs="+")
    arguments = parser.parse_args()
    try:
        found = [read(path) for path in arguments.reports]
        if len({md5 for md5, _, _ in found}) != 1 or len({die for _, die, _ in found}) != 1:
            raise Unreadable("the reports are of different layouts or dies")
        seeds = {}
        for _, _, listed in found:
            for seed, windows in listed.items():
                if seed in seeds:
                    raise Unreadable(f"seed {seed} is in more than one report")
                seeds[seed] = windows
    except (Unreadable, OSError) as error:
        print(f"DRC UNION FAIL: {error}")
        return 1

    md5, (columns, rows, total), _ = found[0]
    print(f"layout md5 {md5}, die {columns} x {rows} = {total} windows")
    union = set()
    for seed in sorted(seeds):
        union |= seeds[seed]
        print(f"seed {seed}: {len(seeds[seed])} windows; union {len(union)}")
    print("\nwindows drawn, north at the top ('#' drawn):")
    for row in reversed(range(rows)):
        print("  " + "".join("#" if (column, row) in union else "." for column in range(columns)))
    print(f"\nDRC UNION: {len(union)} of {total} windows ({100.0 * len(union) / total:.1f}%) by {len(seeds)} seeds")
    return 0


if __name__ == "__main__":
    sys.exit(main())
