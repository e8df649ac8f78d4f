#!/usr/bin/env python3
"""Shapes of the listed nets that come closer to a non-default-rule net than its rule's spacing."""

import argparse
import sys
from collections import Counter, defaultdict

BUCKET = 2000


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--shapes", required=True, help="output of runs/ndr_spacing.tcl")
    parser.add_argument("--nets", help="nets to check, one a line; all others by default")
    args = parser.parse_args()

    chosen = None
    if args.nets:
        with open(args.nets) as stream:
            chosen = set(stream.read().split())

    # shapes of rule nets in buckets, other shapes in a list
    buckets = defaultdict(list)
    others = []
    with open(args.shapes) as stream:
        for line in stream:
            net, spacing, layer, *box = line.split()
            box = tuple(int(value) for value in box)
            if int(spacing):
                for column in range(box[0] // BUCKET, box[2] // BUCKET + 1):
                    for row in range(box[1] // BUCKET, box[3] // BUCKET + 1):
                        buckets[(layer, column, row)].append((net, int(spacing), box))
            elif chosen is None or net in chosen:
                others.append((net, layer, box))
    if not buckets:
        sys.exit("no net with a non-default rule")

    # edge or corner distance against the rule's spacing
    pairs = set()
    for net, layer, box in others:
        reach = 100
        for column in range((box[0] - reach) // BUCKET, (box[2] + reach) // BUCKET + 1):
            for row in range((box[1] - reach) // BUCKET, (box[3] + reach) // BUCKET + 1):
                for rule_net, spacing, rule_box in buckets.get((layer, column, row), ()):
                    dx = max(rule_box[0] - box[2], box[0] - rule_box[2], 0)
                    dy = max(rule_box[1] - box[3], box[1] - rule_box[3], 0)
                    distance = (dx * dx + dy * dy) ** 0.5 if dx and dy else max(dx, dy)
                    if distance < spacing:
                        pairs.add((net, rule_net, layer, round(distance), spacing))
    print(f"{len(others)} shapes checked, {len(pairs)} closer than the rule's spacing")
    for layer, count in sorted(Counter(pair[2] for pair in pairs).items()):
        print(f"  {layer}: {count}")
    for net, rule_net, layer, distance, spacing in sorted(pairs)[:10]:
        print(f"  {net} to {rule_net} on {layer}: {distance} nm, rule {spacing} nm")


if __name__ == "__main__":
    main()
