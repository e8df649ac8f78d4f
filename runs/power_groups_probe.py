#!/usr/bin/env python3
"""Copy of a power-groups input (sign-off run and session tables) with cells taken out or a fault planted."""

import argparse
import re
import shutil
import sys
from pathlib import Path

SPARE = re.compile(r"spare_x\d+y\d+_[A-Z]+\d*_\d+$")
TABLES = ("power_given.tsv", "power_quiet.tsv", "quiet_pins.tsv", "pins.tsv")


def filtered(source, target, dropped):
    lines = Path(source).read_text().split("\n")
    kept = [lines[0]] + [line for line in lines[1:] if line and line.split("\t", 1)[0] not in dropped]
    Path(target).write_text("\n".join(kept) + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--run", required=True, type=Path, help="sign-off run folder")
    parser.add_argument("--tables", required=True, type=Path, help="folder of the power session's tables")
    parser.add_argument("--out", required=True, type=Path, help="new folder: run/ and tables/ below it")
    parser.add_argument("--drop-spares", action="store_true", help="take every spare cell out")
    parser.add_argument("--drop", action="append", default=[], help="take this instance out, repeatable")
    parser.add_argument("--raise-quiet",
                        help="register that draws 1%% more with its data pins still than in the first pass")
    args = parser.parse_args()

    if args.out.exists():
        sys.exit(f"{args.out} exists")
    given = [line.split("\t", 1)[0] for line in (args.tables / "power_given.tsv").read_text().split("\n")[1:] if line]
    dropped = set(args.drop)
    if args.drop_spares:
        dropped |= {name for name in given if SPARE.match(name)}
    unknown = dropped - set(given)
    if unknown:
        sys.exit(f"not in the tables: {sorted(unknown)[:3]}")

    (args.out / "run" / "power").mkdir(parents=True)
    (args.out / "tables").mkdir()
    shutil.copy(args.run / "report.json", args.out / "run" / "report.json")
    filtered(args.run / "power" / "instances.tsv", args.out / "run" / "power" / "instances.tsv", dropped)
    for table in TABLES:
        filtered(args.tables / table, args.out / "tables" / table, dropped)

    if args.raise_quiet:
        first = {line.split("\t", 1)[0]: line.split("\t")
                 for line in (args.out / "tables" / "power_given.tsv").read_text().split("\n")[1:] if line}
        if args.raise_quiet not in first:
            sys.exit(f"{args.raise_quiet} not in the tables")
        fields = first[args.raise_quiet]
        total = float(fields[5])
        fields[2] = repr(float(fields[2]) + 0.01 * total)
        fields[5] = repr(1.01 * total)
        path = args.out / "tables" / "power_quiet.tsv"
        lines = [("\t".join(fields) if line.split("\t", 1)[0] == args.raise_quiet else line)
                 for line in path.read_text().split("\n")]
        path.write_text("\n".join(lines))
    print(f"{args.out}: {len(dropped)} instances taken out"
          + (f", {args.raise_quiet} drawing 1% more with its data pins still" if args.raise_quiet else ""))


if __name__ == "__main__":
    main()
