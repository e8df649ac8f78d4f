#!/usr/bin/env python3
"""Copy of an ECO DEF with one planted fault, for the probes of the ECO wiring check."""

import argparse
import re
import sys

# vertical segment of a path, as the router writes it
VERTICAL = re.compile(r"^(      (?:\+ ROUTED|NEW) M[2-7] \( )(\d+)( \d+ \) \( \* \d+ \))$", re.M)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--fault", required=True, choices=["clock-segment", "cell-move", "pin-cover"])
    parser.add_argument("--nets", help="changed nets, for pin-cover")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    with open(args.def_file) as stream:
        text = stream.read()

    # One clock net's first vertical segment goes two tracks east.
    if args.fault == "clock-segment":
        start = text.index("\nNETS ")
        for entry in re.finditer(r"\n    - (\S+) ([^\n]*\+ USE CLOCK.*?) ;(?=\n)", text[start:], re.S):
            segment = VERTICAL.search(entry.group(2))
            if segment:
                break
        else:
            sys.exit("no clock net with a vertical segment")
        offset = start + entry.start(2) + segment.start(2)
        moved = str(int(segment.group(2)) + 72)
        text = text[:offset] + moved + text[offset + len(segment.group(2)):]
        name = entry.group(1)

    # The driver of the first changed net is covered on M2 by a ground
    # shape of one row's height, which leaves its output pin without access.
    elif args.fault == "pin-cover":
        with open(args.nets) as stream:
            first = sorted(line.strip() for line in stream if line.strip())[0]
        driver = re.search(rf"^    - {re.escape(first)} .*?\( (\S+) Y \)", text, re.M)
        if not driver:
            sys.exit(f"no driver on pin Y of {first}")
        name = driver.group(1)
        cell = re.search(rf"^    - {re.escape(name)} \S+ (?:\+ SOURCE \S+ )?\+ PLACED \( (\d+) (\d+) \)", text, re.M)
        ground = re.search(r"^    - VSS \( .*\n      \+ ROUTED [^\n]*\n", text, re.M)
        if not cell or not ground:
            sys.exit(f"no place for {name} or no ground wiring")
        x, y = int(cell.group(1)), int(cell.group(2))
        cover = f"      NEW M2 270 ( {x} {y + 135} ) ( {x + 1100} {y + 135} )\n"
        text = text[:ground.end()] + cover + text[ground.end():]
        name = f"{name}/Y"

    # One logic cell goes one site east.
    else:
        cell = re.search(r"^    - (\S+) (?!FILLER|TAPCELL)\S+ (?:\+ SOURCE \S+ )?\+ PLACED \( (\d+) ", text, re.M)
        if not cell:
            sys.exit("no placed logic cell")
        text = text[:cell.start(2)] + str(int(cell.group(2)) + 54) + text[cell.end(2):]
        name = cell.group(1)

    with open(args.out, "w") as stream:
        stream.write(text)
    print(name)


if __name__ == "__main__":
    main()
