#!/usr/bin/env python3
"""Deliberate test bug: every cell of one spare cluster renamed out of the plan in a built DEF."""

import argparse
import re
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", default="build/final/final.def")
    parser.add_argument("--cluster", default="spare_x05y06")
    arguments = parser.parse_args()

    path = Path(arguments.def_file)
    text = path.read_text()
    renamed, count = re.subn(rf"\b{arguments.cluster}_", "cell_kept_", text)
    if not count:
        print(f"{path}: no cell of {arguments.cluster}")
        return 1
    path.write_text(renamed)
    print(f"renamed {count} names of {arguments.cluster}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
