#!/usr/bin/env python3
"""Single changes to the squarers' partial products, and how many of them move the search case's offsets."""

import os
import sys

import numpy as np

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "model"))

import gen_cases  # noqa: E402
import mimo_dec_model as model  # noqa: E402
import stimulus  # noqa: E402

CHANGES = ("stuck at 0", "stuck at 1", "inverted")


def terms():
    """Every partial product of one square as mdec_square_sum lays it out: kind, column, bits."""
    found = []
    for column in range(40):
        low = column - 19 if column > 19 else 0
        while 2 * low + 2 <= column:
            found.append(("cross", column, low, column - 1 - low))
            low += 1
        if 20 <= column <= 38:
            found.append(("negative", column, column - 20, 19))
        if column % 2 == 0 and column <= 38:
            found.append(("diagonal", column, column // 2, column // 2))
    return found


TERMS = terms()


def partial(kind, values, i, j):
    raw = np.asarray(values, dtype=np.int64) & ((1 << 20) - 1)
    if kind == "cross":
        return ((raw >> i) & 1) & ((raw >> j) & 1)
    if kind == "negative":
        return 1 - (((raw >> i) & 1) & ((raw >> j) & 1))
    return (raw >> i) & 1


def caught(cubes):
    """(TX, I or Q, term, change) whose change moves some transceiver's offset in some range bin."""
    moved = set()
    for cube in cubes:
        for t in range(model.TRANSCEIVERS):
            rows = stimulus.own_rows(cube[t, :, 0], t)            # (RX, IQ, 16 offsets, 4 TX)
            energies = np.sum(rows ** 2, axis=(0, 1, 3))
            found = model.winner(list(energies)) & 7
            for tx in range(4):
                for square in range(2):
                    values = rows[:, square, :, tx]
                    for index, (kind, column, i, j) in enumerate(TERMS):
                        bit = partial(kind, values, i, j)
                        for change, new in zip(CHANGES, (0 * bit, 0 * bit + 1, 1 - bit)):
                            key = (tx, square, index, change)
                            if key in moved:
                                continue
                            delta = ((new - bit) << column).sum(axis=0)
                            if delta.any() and model.winner(list(energies + delta)) & 7 != found:
                                moved.add(key)
    return moved


def main():
    cubes = gen_cases.search_cubes()
    total = 4 * 2 * len(TERMS) * len(CHANGES)
    print(f"{total} changes: {len(TERMS)} terms a square, I and Q, four squarers, {len(CHANGES)} changes each")
    print(f"search case, first five range bins: {len(caught(cubes[:5]))} move the offsets found")
    print(f"search case, all {len(cubes)} range bins: {len(caught(cubes))} move the offsets found")
    return 0


if __name__ == "__main__":
    sys.exit(main())
