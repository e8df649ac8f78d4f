#!/usr/bin/env python3
"""The layout's FF hold against sign-off's on every endpoint, by kind of path."""

import argparse
import statistics
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "flow"))
from hold_split import ParseError, read_facts  # noqa: E402


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--layout", required=True, type=Path, help="endpoints.tsv of a hold-check session")
    parser.add_argument("--signoff", required=True, type=Path, help="sign-off's timing/MODE/FF folder")
    parser.add_argument("--below", type=float, action="append", default=[],
                        help="also give the endpoints under this sign-off slack, ps (repeatable)")
    arguments = parser.parse_args()

    try:
        checks, ports, _ = read_facts(arguments.signoff / "sta.tsv")
    except (OSError, ParseError) as error:
        sys.exit(f"AGREEMENT FAIL: {error}")
    there = {}
    for check in checks:
        kind = "port" if check["endpoint_is_port"] or check["startpoint"] in ports else "register"
        if check["endpoint"] not in there or check["slack"] < there[check["endpoint"]][0]:
            there[check["endpoint"]] = (check["slack"], kind)

    lines = arguments.layout.read_text().strip().split("\n")
    if lines[0].split("\t") != ["endpoint", "slack", "startpoint"]:
        sys.exit(f"AGREEMENT FAIL: {arguments.layout}: heading not understood")
    rows = []
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != 3:
            sys.exit(f"AGREEMENT FAIL: {arguments.layout}:{number}: not understood: {line}")
        endpoint, slack = fields[0], float(fields[1])
        if endpoint not in there:
            continue
        rows.append((slack - there[endpoint][0], endpoint, there[endpoint][0], slack, there[endpoint][1]))
    missing = set(there) - {row[1] for row in rows}
    if missing:
        sys.exit(f"AGREEMENT FAIL: {len(missing)} sign-off endpoints not timed in the layout, such as {min(missing)}")

    print(f"layout {arguments.layout}")
    print(f"sign-off {arguments.signoff}")
    print("difference is the layout's slack less sign-off's, ps")
    for kind in ("register", "port"):
        for below in [None] + sorted(arguments.below):
            group = [row for row in rows if row[4] == kind and (below is None or row[2] < below)]
            label = "register to register" if kind == "register" else "port paths"
            label += "" if below is None else f", sign-off under {below:g} ps"
            if not group:
                print(f"{label}: none")
                continue
            low = min(group)
            high = max(group)
            print(f"{label}: {len(group)} endpoints, difference {low[0]:+.2f} to {high[0]:+.2f} ps, "
                  f"median {statistics.median(row[0] for row in group):+.2f}; largest at {high[1]} "
                  f"({high[2]:.2f} ps sign-off, {high[3]:.2f} ps layout)")


if __name__ == "__main__":
    main()
