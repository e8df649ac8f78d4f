#!/usr/bin/env python3
"""Checks that a bench log failed on an egress beat that differs only in samples at the lower limit."""

import argparse
import re
import sys

FAILURE = re.compile(r"^BENCH FAIL: (?P<place>.*): expected tuser (?P<tuser>\w+) tlast (?P<tlast>\w+) "
                     r"tdata (?P<expected>[0-9a-fxzXZ]{128}), got tuser (?P<got_tuser>\w+) tlast (?P<got_tlast>\w+) "
                     r"tdata (?P<got>[0-9a-fxzXZ]{128});")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("log")
    parser.add_argument("--expected", required=True, help="the sample the bench expected, 4 hex digits")
    parser.add_argument("--got", required=True, help="the sample the design sent, 4 hex digits")
    args = parser.parse_args()

    with open(args.log) as log:
        lines = [line.strip() for line in log]
    failures = [line for line in lines if line.startswith("BENCH FAIL")]
    if not failures:
        sys.exit(f"{args.log}: no BENCH FAIL line")
    match = FAILURE.match(failures[0])
    if not match:
        sys.exit(f"{args.log}: the bench failed on something else: {failures[0][:300]}")
    if (match["tuser"], int(match["tlast"])) != (match["got_tuser"], int(match["got_tlast"], 2)):
        sys.exit(f"{args.log}: tuser or tlast differ at {match['place']}")

    expected = match["expected"]
    got = match["got"]
    limit = 0
    for field in range(32):
        sent = got[4 * field:4 * field + 4]
        wanted = expected[4 * field:4 * field + 4]
        if sent == wanted:
            continue
        if (wanted, sent) != (args.expected, args.got):
            sys.exit(f"{args.log}: field {field} expected {wanted}, got {sent}, at {match['place']}")
        limit += 1
    if limit == 0:
        sys.exit(f"{args.log}: no differing sample at {match['place']}")
    print(f"{limit} samples {args.got} where the bench expected {args.expected}, at {match['place']}")


if __name__ == "__main__":
    main()
