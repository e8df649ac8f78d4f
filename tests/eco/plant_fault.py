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
    parser.add_argument("--fault", required=True, choices=["clock-segment", "cell-move"])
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
