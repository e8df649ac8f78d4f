#!/usr/bin/env python3
"""Clock power of the spare flops at TT, from the power session's tables (make power-groups) on a sign-off run."""

import argparse
import csv
import re
import sys
from collections import defaultdict

SPARE_FLOP = re.compile(r"^spare_x\d+y\d+_(FLOPR?)_\d+$")
CLOCK_BUFFER = re.compile(r"^(clkbuf_|clk_trunk_|ring_clk_delay_)")
AGREEMENT = 0.01


def read_rows(path):
    try:
        with open(path) as handle:
            rows = list(csv.DictReader(handle, delimiter="\t"))
    except OSError as error:
        sys.exit(f"SPARE FLOP POWER FAIL: {path}: {error.strerror}")
    if not rows:
        sys.exit(f"SPARE FLOP POWER FAIL: {path}: no rows")
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--run", required=True, help="sign-off run folder")
    parser.add_argument("--tables", required=True, help="folder of the power session's tables")
    args = parser.parse_args()

    reference = {row["instance"]: float(row["total_w"]) for row in read_rows(f"{args.run}/power/instances.tsv")}
    given = {row["instance"]: row for row in read_rows(f"{args.tables}/power_given.tsv")}
    quiet = {row["instance"]: row for row in read_rows(f"{args.tables}/power_quiet.tsv")}
    pins = read_rows(f"{args.tables}/pins.tsv")

    flops = sorted(name for name in given if SPARE_FLOP.match(name))
    if not flops:
        sys.exit("SPARE FLOP POWER FAIL: no spare flop in the tables")
    for name in flops:
        if name not in reference or name not in quiet:
            sys.exit(f"SPARE FLOP POWER FAIL: {name} missing from sign-off's instances or the second pass")
        here, there = float(given[name]["total_w"]), reference[name]
        if abs(here - there) > AGREEMENT * max(here, there):
            sys.exit(f"SPARE FLOP POWER FAIL: {name} {here:.4g} W here, {there:.4g} W in sign-off")

    # leaf nets: driver, loads and clock density
    driver = {}
    loads = defaultdict(list)
    clock_net = {}
    density = {}
    for row in pins:
        if row["net"] == "-" or row["instance"] == "-":
            continue
        if row["direction"] == "OUTPUT":
            driver[row["net"]] = row["instance"]
        else:
            loads[row["net"]].append(row["instance"])
        if row["instance"] in flops and row["pin"] == "CLK":
            clock_net[row["instance"]] = row["net"]
            density[row["instance"]] = float(row["density"])

    # clock pin part: the second pass, with D, SI, SE and QN still
    # leaf share: each leaf buffer's power over its loads, for every spare flop it drives
    totals = defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0])
    for name in flops:
        kind = SPARE_FLOP.match(name).group(1)
        net = clock_net.get(name)
        leaf = driver.get(net)
        if not leaf or not CLOCK_BUFFER.match(leaf):
            sys.exit(f"SPARE FLOP POWER FAIL: {name} is clocked from {leaf or 'no driver'}, no tree buffer")
        total = totals[kind]
        total[0] += 1
        total[1] += float(quiet[name]["total_w"])
        total[2] += float(given[name]["total_w"]) - float(quiet[name]["total_w"])
        total[3] += float(given[leaf]["total_w"]) / len(loads[net])
        total[4] += density[name]

    print(f"Spare flops at TT on the workload of {args.run}, tables from {args.tables}, in uW")
    print(f"agreement with sign-off's instance power: every spare flop within {100 * AGREEMENT:.0f}%")
    print(f"{'type':<6}{'count':>6}{'clock pin':>11}{'data':>8}{'leaf share':>12}{'total':>9}{'clock MHz':>11}")
    overall = [0, 0.0, 0.0, 0.0]
    for kind in sorted(totals):
        count, clock_pin, data, leaf, transitions = totals[kind]
        print(f"{kind:<6}{count:>6}{clock_pin * 1e6:>11.2f}{data * 1e6:>8.2f}{leaf * 1e6:>12.2f}"
              f"{(clock_pin + data + leaf) * 1e6:>9.2f}{transitions / count / 2e6:>11.1f}")
        overall = [a + b for a, b in zip(overall, (count, clock_pin, data, leaf))]
    count, clock_pin, data, leaf = overall
    print(f"{'all':<6}{count:>6}{clock_pin * 1e6:>11.2f}{data * 1e6:>8.2f}{leaf * 1e6:>12.2f}"
          f"{(clock_pin + data + leaf) * 1e6:>9.2f}")
    registers = {row["instance"] for row in read_rows(f"{args.tables}/quiet_pins.tsv")}
    register_pins = sum(float(quiet[name]["total_w"]) for name in registers)
    tree = sum(float(row["total_w"]) for name, row in given.items()
               if CLOCK_BUFFER.match(name) or row["cell"].startswith("ICG"))
    logic = sum(float(row["total_w"]) for row in given.values() if not row["cell"].startswith("fakeram"))
    print(f"against the block: clock pin part of all {len(registers)} registers {register_pins * 1e6:.1f}, "
          f"clock tree and gates {tree * 1e6:.1f}, logic and clock {logic * 1e6:.1f}; spare flops "
          f"{100 * clock_pin / register_pins:.2f}%, {100 * leaf / tree:.2f}% and {100 * (clock_pin + data + leaf) / logic:.2f}%")
    print("clock pin: the flops' own power with D, SI, SE and QN held still (internal at CLK and leakage); "
          "data: the rest; leaf share: each driving tree buffer's power divided by its loads")
    return 0


if __name__ == "__main__":
    sys.exit(main())
