#!/usr/bin/env python3
"""Short excerpt of a sign-off run's report.json for the runs folder.

A tool's own coded message quoted in an item's text is left out and named
only as such; the run's log holds it.
"""

import argparse
import json
import re
import sys

TOOL_MESSAGE = re.compile(r"\[(?:ERROR|WARNING|INFO) [A-Z]+-\d+\][^;]*")

# figures quoted in every excerpt, when the run has them
FIGURES = ("setup_slack_ns", "hold_slack_ns", "clock_skew_ns", "port_skew_ns", "clock_latency_ns",
           "placed_cells", "synth_cells", "utilisation_pct", "die_width_um", "die_height_um",
           "drc_violations", "power_mw", "leakage_power_mw", "macro_power_mw", "ir_drop_pct",
           "lines_percent", "branches_percent", "mutants_percent", "wire_length_um",
           "bench_rangebin_cycles", "bench_search_cycles")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("report", help="report.json of the run")
    parser.add_argument("--run", required=True, help="run name for the title line")
    args = parser.parse_args()

    with open(args.report) as handle:
        report = json.load(handle)
    checks = report["checks"]
    if not checks:
        sys.exit(f"{args.report}: no checks")

    print(f"Excerpt of the sign-off report of {args.run}, written by runs/excerpt.py from its report.json.")
    print(f"signoff {report['version']}, {report['name']}: verdict {report['verdict']}")
    print()
    for name, check in checks.items():
        print(f"{check['status'].upper():5} {name}")
        for item in check.get("items", []):
            if item["status"] != "pass":
                print(f"      {item['status']}: {item['name']}: {TOOL_MESSAGE.sub('(a coded message of the tool, in the log)', item['text'])}")

    figures = {}
    for check in checks.values():
        for name, figure in check.get("figures", {}).items():
            figures.setdefault(name, figure["value"])
    figures.update({name: value for name, value in report.get("figures", {}).items()
                    if not isinstance(value, dict)})
    print()
    for name in FIGURES:
        if name in figures:
            value = figures[name]
            print(f"{name:24} {value:.6g}" if isinstance(value, float) else f"{name:24} {value}")
    missing = [name for name in FIGURES if name not in figures]
    if missing:
        print("not in this run: " + ", ".join(missing))


if __name__ == "__main__":
    main()
