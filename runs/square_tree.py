#!/usr/bin/env python3
"""The search's squarer tree (mdec_square_sum) in Python: which bits of one adder's inputs are fixed by structure."""

import argparse
import sys

import numpy as np

WIDTH = 40


def cross_first(column):
    return column - 19 if column > 19 else 0


def cross_count(column):
    count = 0
    low = cross_first(column)
    while 2 * low + 2 <= column:
        count += 1
        low += 1
    return count


def negative_count(column):
    return 1 if 20 <= column <= 38 else 0


def height(column):
    return cross_count(column) + negative_count(column) + (1 if column % 2 == 0 and column <= 38 else 0)


def column_bits(column):
    return 2 * height(column) + (1 if column == 21 else 0)


ROWS = max(column_bits(column) for column in range(WIDTH))


def rows_after(level):
    rows = ROWS
    for _ in range(level):
        rows -= rows // 3
    return rows


LEVELS = next(level for level in range(64) if rows_after(level) <= 2)


def partial_bit(place, column, bit):
    """Bit of partial row place in column, from bit(square, index); None marks a spare place."""
    h = height(column)
    square = 0 if place < h else 1
    item = place - square * h
    low = cross_first(column) + item
    if place >= 2 * h:
        return None
    if item < cross_count(column):
        return bit(square, low) & bit(square, column - 1 - low)
    if item == cross_count(column) and negative_count(column):
        return 1 - (bit(square, column - 20) & bit(square, 19))
    return bit(square, column // 2)


def spare_bit(place, column):
    return 1 if column == 21 and place == 2 * height(column) else 0


def reduce(rows, add, majority, watch=None):
    """Carry-save levels as the RTL writes them; watch (level, adder) returns that adder's three inputs."""
    seen = None
    for level in range(LEVELS):
        count = rows_after(level)
        out = [None] * (count - count // 3)
        for t in range(count // 3):
            x, y, z = rows[3 * t], rows[3 * t + 1], rows[3 * t + 2]
            if watch == (level, t):
                seen = (x, y, z)
            out[2 * t] = [add(x[k], y[k], z[k]) for k in range(WIDTH)]
            out[2 * t + 1] = [0] + [majority(x[k], y[k], z[k]) for k in range(WIDTH - 1)]
        for row in range(3 * (count // 3), count):
            out[row - count // 3] = rows[row]
        rows = out
    return rows, seen


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("level", type=int)
    parser.add_argument("adder", type=int)
    parser.add_argument("bit", type=int)
    options = parser.parse_args()

    # the model against I^2 + Q^2 on random samples
    rng = np.random.default_rng(1)
    samples = rng.integers(-(1 << 19), 1 << 19, size=(2, 20000))
    raw = samples & ((1 << 20) - 1)
    rows = [[spare_bit(place, k) if partial_bit(place, k, lambda s, i: 0) is None
             else partial_bit(place, k, lambda s, i: (raw[s] >> i) & 1) for k in range(WIDTH)]
            for place in range(ROWS)]
    rows, _ = reduce(rows, lambda a, b, c: a ^ b ^ c, lambda a, b, c: (a & b) | (a & c) | (b & c))
    total = sum(np.asarray(rows[0][k]) << k for k in range(WIDTH)) + sum(np.asarray(rows[1][k]) << k
                                                                           for k in range(WIDTH))
    if not np.all(total % (1 << WIDTH) == (samples[0] ** 2 + samples[1] ** 2) % (1 << WIDTH)):
        print("MODEL FAIL: the tree does not give I^2 + Q^2")
        return 1

    # bits fixed by structure: None is a bit that depends on the samples
    def add(a, b, c):
        return None if None in (a, b, c) else a ^ b ^ c

    def majority(a, b, c):
        for value in (0, 1):
            if [a, b, c].count(value) >= 2:
                return value
        return None

    rows = [[spare_bit(place, k) if partial_bit(place, k, lambda s, i: 0) is None else None for k in range(WIDTH)]
            for place in range(ROWS)]
    _, seen = reduce(rows, add, majority, (options.level, options.adder))
    if seen is None:
        print(f"no adder {options.adder} at level {options.level}")
        return 1
    print(f"{LEVELS} levels from {ROWS} rows; the tree gives I^2 + Q^2 on 20,000 random samples")
    for name, row in zip("xyz", seen):
        value = row[options.bit]
        print(f"level {options.level} adder {options.adder} {name}[{options.bit}]: "
              f"{'depends on the samples' if value is None else f'always {value}'}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
