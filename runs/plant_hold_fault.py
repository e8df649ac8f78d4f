#!/usr/bin/env python3
"""Copy of a sign-off run's FF hold reports with one planted fault."""

import argparse
import re
import shutil
import sys
from pathlib import Path


def plant_slack(folder, slack_ps):
    """Sets the worst register-to-register hold check to slack_ps, in the
    facts and the report alike, and returns its endpoint."""
    facts = folder / "sta.tsv"
    lines = facts.read_text().split("\n")
    ports = {line.split("\t")[1] for line in lines if line.startswith("port\t")}
    worst = None
    for index, line in enumerate(lines):
        fields = line.split("\t")
        if fields[:3] == ["slack", "min", "hold"] and fields[3] == "0" and fields[6] not in ports:
            if worst is None or float(fields[4]) < float(lines[worst].split("\t")[4]):
                worst = index
    if worst is None:
        sys.exit(f"{facts}: no register-to-register hold check")
    fields = lines[worst].split("\t")
    endpoint = fields[5]
    fields[4] = f"{slack_ps / 1000.0:.6f}"
    lines[worst] = "\t".join(fields)
    for index, line in enumerate(lines):
        if line.startswith("worst\tmin\t") and float(line.split("\t")[2]) > slack_ps / 1000.0:
            lines[index] = f"worst\tmin\t{slack_ps / 1000.0:.6f}"
    facts.write_text("\n".join(lines))

    # The report's path to the same endpoint gets the same slack.
    report = folder / "hold.rpt"
    blocks = report.read_text().split("Startpoint: ")
    for number, block in enumerate(blocks):
        if f" {endpoint} (" in block and "data arrival time" in block:
            state = "MET" if slack_ps >= 0 else "VIOLATED"
            blocks[number], count = re.subn(r"-?[0-9.]+(\s+)slack \((?:MET|VIOLATED)\)",
                                            f"{slack_ps / 1000.0:.4f}\\1slack ({state})", block)
            if count != 1:
                sys.exit(f"{report}: the path to {endpoint} has {count} slack lines")
            break
    else:
        sys.exit(f"{report}: no path to {endpoint}, so the fault cannot be planted alike in both files")
    report.write_text("Startpoint: ".join(blocks))
    return endpoint


def plant_garble(folder):
    """Makes the slack of the first hold check unreadable, and returns its endpoint."""
    facts = folder / "sta.tsv"
    lines = facts.read_text().split("\n")
    for index, line in enumerate(lines):
        fields = line.split("\t")
        if fields[:3] == ["slack", "min", "hold"]:
            fields[4] = "n/a"
            lines[index] = "\t".join(fields)
            facts.write_text("\n".join(lines))
            return fields[5]
    sys.exit(f"{facts}: no hold check")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--run", required=True, type=Path, help="sign-off run folder")
    parser.add_argument("--out", required=True, type=Path, help="folder for the copy, emptied first")
    parser.add_argument("--mode", default="func", help="mode that gets the fault")
    parser.add_argument("--fault", choices=("slack", "garble"), required=True)
    parser.add_argument("--slack", type=float, default=5.0, help="planted slack, ps")
    arguments = parser.parse_args()

    shutil.rmtree(arguments.out, ignore_errors=True)
    for mode in ("func", "shift"):
        source = arguments.run / "timing" / mode / "FF"
        target = arguments.out / "timing" / mode / "FF"
        target.mkdir(parents=True)
        for name in ("sta.tsv", "hold.rpt"):
            shutil.copy(source / name, target / name)

    folder = arguments.out / "timing" / arguments.mode / "FF"
    if arguments.fault == "slack":
        print(plant_slack(folder, arguments.slack))
    else:
        print(plant_garble(folder))


if __name__ == "__main__":
    main()
