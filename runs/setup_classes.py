#!/usr/bin/env python3
"""Setup endpoints of a sign-off run below a slack threshold, by cause class.

Reads the timer's endpoint table (timing/MODE/CORNER/sta.tsv) of a sign-off
run, takes each endpoint's worst setup slack, and counts the endpoints under
--below by class, with the worst slack of each. A class is found from the
endpoint's and the startpoint's names; anything that matches no class is
listed as 'other' with its names, so nothing is dropped.
"""
import argparse
import re
import sys

CLASSES = [
    ("clk/ring_clk scan paths", lambda e, s: e.endswith("/SI") and
        ("scan_lockup" in s or (s.startswith("scan_in") and "u_ring_node." in e))),
    ("search energy (own to power)", lambda e, s: e.startswith("u_search.power") and s.startswith("u_search.own")),
    ("clock-gate enables", lambda e, s: "u_icg/ENA" in e or "/ENA" in e),
    ("search other", lambda e, s: e.startswith("u_search.") or s.startswith("u_search.")),
    ("rotation into butterflies", lambda e, s: e.startswith("u_fwht.stage") and s.startswith("u_rotate.")),
    ("butterflies among themselves", lambda e, s: e.startswith("u_fwht.rows_out") and s.startswith("u_fwht.stage")),
    ("ingress data ports", lambda e, s: bool(re.match(r"s\d_axis_t(data|valid|last)", s))),
    ("tready outputs", lambda e, s: bool(re.match(r"s\d_axis_tready$", e))),
    ("egress ports", lambda e, s: e.startswith("m_axis_") or s.startswith("m_axis_")),
    ("ring ports", lambda e, s: e.startswith("ring_out") or s.startswith("ring_in")),
    ("scan ports", lambda e, s: e.startswith("scan_out") or s.startswith("scan_in")),
    ("configuration crossings", lambda e, s: "u_config_cdc" in e or "u_config_cdc" in s),
]


def main():
    ap = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    ap.add_argument("--tsv", required=True, help="timing/MODE/CORNER/sta.tsv of a sign-off run")
    ap.add_argument("--below", type=float, required=True, help="slack threshold in ns")
    ap.add_argument("--list", type=int, default=3, help="endpoints listed per class")
    args = ap.parse_args()

    worst = {}
    rows = 0
    with open(args.tsv) as f:
        for line in f:
            cols = line.rstrip("\n").split("\t")
            if cols[0] != "slack" or cols[1] != "max":
                continue
            if len(cols) != 7:
                sys.exit(f"unparsed slack row: {line!r}")
            rows += 1
            slack, end, start = float(cols[4]), cols[5], cols[6]
            if end not in worst or slack < worst[end][0]:
                worst[end] = (slack, start)
    if rows == 0:
        sys.exit(f"no setup slack rows in {args.tsv}")

    classes = {}
    for end, (slack, start) in worst.items():
        if slack >= args.below:
            continue
        name = next((n for n, test in CLASSES if test(end, start)), "other")
        classes.setdefault(name, []).append((slack, end, start))

    total = sum(len(v) for v in classes.values())
    print(f"{args.tsv}: {len(worst)} setup endpoints, {total} below {args.below * 1000:.0f} ps")
    print(f"{'class':32s} {'endpoints':>9s} {'worst ps':>9s}")
    for name, items in sorted(classes.items(), key=lambda kv: min(kv[1])[0]):
        items.sort()
        print(f"{name:32s} {len(items):9d} {items[0][0] * 1000:9.1f}")
        for slack, end, start in items[:args.list]:
            print(f"    {slack * 1000:7.1f}  {start} -> {end}")


if __name__ == "__main__":
    main()
