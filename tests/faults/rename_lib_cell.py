#!/usr/bin/env python3
"""Deliberate test bug: the block's cell renamed in a built Liberty model."""

import argparse
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lib", default="build/views/mimo_dec_slow.lib")
    arguments = parser.parse_args()

    path = Path(arguments.lib)
    text = path.read_text()
    old = 'cell ("mimo_dec")'
    if text.count(old) != 1:
        print(f"{path}: no single {old}")
        return 1
    path.write_text(text.replace(old, 'cell ("mimo_dec_renamed")'))
    print(f"{path}: cell mimo_dec renamed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
