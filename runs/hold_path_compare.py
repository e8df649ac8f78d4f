#!/usr/bin/env python3
"""One hold path as two timers report it, stage by stage (path.rpt of runs/hold_trace.tcl)."""

import argparse
import re
import sys
from pathlib import Path

POINT = re.compile(r"^\s*(?:(\d+)\s+([0-9.]+)\s+)?([0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+([v^])\s+(\S+)\s+\((\S+)\)$")
ADJUST = re.compile(r"^\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(clock uncertainty|clock reconvergence pessimism|library hold time)$")


def read_path(path):
    """Launch and capture points {pin: (cap, slew, delay, arrival)} in order, and the adjustments."""
    lines = Path(path).read_text().splitlines()
    slack = re.match(r"slack (-?[0-9.]+) ps", lines[0])
    if not slack:
        sys.exit(f"{path}: first line gives no slack")
    sides = [[], []]
    adjustments = {}
    side = 0
    for line in lines[1:]:
        if line.startswith("===="):
            break
        if "data arrival time" in line:
            side = 1
            continue
        match = POINT.match(line)
        if match:
            fanout, cap, slew, delay, arrival, edge, pin, cell = match.groups()
            sides[side].append((pin, edge, float(cap) if cap else None, float(slew), float(delay), float(arrival)))
            continue
        match = ADJUST.match(line)
        if match:
            adjustments[match.group(3)] = float(match.group(1))
    if not sides[0] or not sides[1] or len(adjustments) != 3:
        sys.exit(f"{path}: launch, capture or adjustments not found")
    return float(slack.group(1)), sides, adjustments


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--first", required=True)
    parser.add_argument("--second", required=True)
    arguments = parser.parse_args()
    first = read_path(arguments.first)
    second = read_path(arguments.second)

    for side, label in ((0, "launch clock and data"), (1, "capture clock")):
        pins = [point[0] for point in first[1][side]]
        if pins != [point[0] for point in second[1][side]]:
            sys.exit(f"the two reports take other pins on the {label}")
        print(f"{label}: pin, edge, load (fF), slew, delay, arrival, first / second / difference (ps)")
        for one, two in zip(first[1][side], second[1][side]):
            load = "-" if one[2] is None else f"{one[2]:.2f} / {two[2]:.2f}"
            print(f"  {one[0]} {one[1]}  load {load}  slew {one[3]:.2f} / {two[3]:.2f}  "
                  f"delay {one[4]:.2f} / {two[4]:.2f} / {one[4] - two[4]:+.2f}  "
                  f"arrival {one[5]:.2f} / {two[5]:.2f} / {one[5] - two[5]:+.2f}")

    # The last pin that launch and capture share splits the clock paths.
    launch = [point[0] for point in first[1][0]]
    capture = [point[0] for point in first[1][1]]
    shared = 0
    while shared < min(len(launch), len(capture)) and launch[shared] == capture[shared]:
        shared += 1
    if shared == 0:
        sys.exit("the clock paths share no pin")
    # The launch register's clock pin is the one ahead of its output.
    clock_end = next((index for index in range(len(launch) - 1)
                      if re.search(r"/QN?$", launch[index + 1])
                      and launch[index].rsplit("/", 1)[0] == launch[index + 1].rsplit("/", 1)[0]), None)
    if clock_end is None:
        sys.exit("no launch register on the path")

    def arrival(result, side, index):
        return result[1][side][index][5]

    def part(result):
        split_launch = arrival(result, 0, shared - 1)
        split_capture = arrival(result, 1, shared - 1)
        return {
            "launch branch": arrival(result, 0, clock_end) - split_launch,
            "data": arrival(result, 0, -1) - arrival(result, 0, clock_end),
            "capture branch": arrival(result, 1, -1) - split_capture,
            "shared clock, early": split_launch,
            "shared clock, late": split_capture,
            "clock reconvergence pessimism": result[2]["clock reconvergence pessimism"],
            "library hold time": result[2]["library hold time"],
            "clock uncertainty": result[2]["clock uncertainty"],
        }

    one, two = part(first), part(second)
    print(f"clock paths part after {launch[shared - 1]}")
    print("part of the slack: first / second / effect of the difference on slack (ps)")
    total = 0.0
    for name, sign in (("shared clock, early", 1), ("launch branch", 1), ("data", 1), ("shared clock, late", -1),
                       ("capture branch", -1), ("clock uncertainty", -1), ("clock reconvergence pessimism", -1),
                       ("library hold time", -1)):
        effect = sign * (one[name] - two[name])
        total += effect
        print(f"  {name:<30} {one[name]:8.2f} / {two[name]:8.2f} / {effect:+.2f}")
    print(f"  {'slack':<30} {first[0]:8.2f} / {second[0]:8.2f} / {first[0] - second[0]:+.2f} (parts add to {total:+.2f})")


if __name__ == "__main__":
    main()
