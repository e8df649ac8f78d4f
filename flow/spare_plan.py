#!/usr/bin/env python3
"""Derives the spare-cell plan from a placed layout and writes flow/spare_plan.txt.

Usage: spare_plan.py --def PLACED.def --floorplan FLOORPLAN.def --out flow/spare_plan.txt
"""
import argparse
import collections
import math
import re
import sys

# cluster grid: 12 columns and 8 rows over the core
COLUMNS = 12
ROWS = 8

# a grid cell with fewer placed cells than this gets no cluster
MIN_CELLS = 40

# control and repair kit, one or two per cluster
# One cell of each function that the netlist's logic is built from; the
# counts are printed beside it. The kit has no 2-to-1 mux cell, so AO22
# with an inverter on the select stands in for one.
CONTROL_TYPES = {
    "INV": ("INVx1", r"^INVx\d"),
    "BUF2": ("BUFx2", r"^BUFx2$"),
    "BUF4": ("BUFx4", r"^BUFx[34]f?$"),
    "NAND2": ("NAND2x1", r"^NAND2x"),
    "NOR2": ("NOR2x1", r"^NOR2x"),
    "AND2": ("AND2x2", r"^AND2x"),
    "OR2": ("OR2x2", r"^OR2x"),
    "XOR2": ("XOR2x1", r"^XOR2x"),
    "XNOR2": ("XNOR2x1", r"^XNOR2x"),
    "AOI21": ("AOI21x1", r"^AOI21x"),
    "OAI21": ("OAI21x1", r"^OAI21x"),
    "AND4": ("AND4x1", r"^AND4x"),
    "OR4": ("OR4x1", r"^OR4x"),
    "MUX2": ("AO22x1", r"^AO22x"),
}

# a site with more cells than this share of the mean gets two kits
DENSE = 1.25

# lane-wide datapath kit, one per value of a served register group
# A fix that decodes one 16-bit value takes four 4-input gates on the bits
# and a fifth to join them, then a 2-input gate, an OAI21 and an inverter
# to apply the result. It reads the registers' outputs, where the slack is
# (the flops have only QN, so a bit that the value tests for 0 is an AND
# input): three AND4 and two OR4 cover a value whose tested bits are mostly
# zeros, the usual case for the limits and zero of a signed value.
VALUE_KIT = {"AND4": 3, "OR4": 2, "NAND2": 1, "OAI21": 1, "INV": 1}

# served register groups: instance pattern, and the value that a register
# bit belongs to
GROUPS = {
    "scale": (r"^u_scale\.rows_out\\\[(\d+)\\\]", lambda bit: int(bit) // 16),
    "search": (r"^u_search\.own\\\[(\d)\\\]\\\[(\d+)\\\]", None),
    "ingress": (r"^u_ingress(\d)\.entry_data\\\[\d\\\]\\\[(\d+)\\\]", None),
}

# each cluster's tie cells drive at most this many spare inputs
TIE_FANOUT = 24

INPUTS = {"INV": 1, "BUF2": 1, "BUF4": 1, "NAND2": 2, "NOR2": 2, "AND2": 2, "OR2": 2, "XOR2": 2,
          "XNOR2": 2, "AOI21": 3, "OAI21": 3, "AND4": 4, "OR4": 4, "MUX2": 4}

COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s.*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")


def read_def(path):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) / units for v in re.search(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text).groups()]
    cells = []
    body = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    for line in body.split(";"):
        match = COMPONENT.search(line.replace("\n", " "))
        if match:
            name, master, x, y = match.groups()
            cells.append((name, master, int(x) / units, int(y) / units))
    blockages = []
    if "\nBLOCKAGES" in text:
        part = text[text.index("\nBLOCKAGES"):text.index("END BLOCKAGES")]
        for box in re.findall(r"PLACEMENT RECT \( (\d+) (\d+) \) \( (\d+) (\d+) \)", part):
            blockages.append([int(v) / units for v in box])
    return die, cells, blockages


def base_type(master):
    return re.sub(r"_ASAP7_75t_\w+$", "", master)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--floorplan", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    die, cells, _ = read_def(args.def_file)
    _, _, blockages = read_def(args.floorplan)
    margin = 4 * 0.27
    core = [margin, margin, die[2] - margin, die[3] - margin]
    pitch_x = (core[2] - core[0]) / COLUMNS
    pitch_y = (core[3] - core[1]) / ROWS

    logic = [c for c in cells if not re.match(r"^(FILLER|TAPCELL|fakeram|DECAP)", c[1])]
    print(f"placed cells {len(logic)} (taps, fillers and macros aside)")

    # control kit from the netlist's counts
    counts = collections.Counter()
    for _, master, _, _ in logic:
        name = base_type(master)
        for kind, (_, pattern) in CONTROL_TYPES.items():
            if re.match(pattern, name):
                counts[kind] += 1
    total = sum(counts.values())
    print("netlist counts of the kit's functions: " + ", ".join(f"{k} {counts[k]}" for k in CONTROL_TYPES))
    kit = {kind: 1 for kind in CONTROL_TYPES}
    print("control kit: " + ", ".join(f"{k} {v}" for k, v in kit.items()))

    # cells in each grid cell
    def grid_of(x, y):
        column = min(COLUMNS - 1, max(0, int((x - core[0]) // pitch_x)))
        row = min(ROWS - 1, max(0, int((y - core[1]) // pitch_y)))
        return column, row

    density = collections.Counter(grid_of(x, y) for _, _, x, y in logic)
    sites = {}
    for column in range(COLUMNS):
        for row in range(ROWS):
            if density[(column, row)] < MIN_CELLS:
                continue
            x = core[0] + (column + 0.5) * pitch_x
            y = core[1] + (row + 0.5) * pitch_y
            inside = [(cx, cy) for _, _, cx, cy in logic if grid_of(cx, cy) == (column, row)]
            blocked = any(b[0] <= x <= b[2] and b[1] <= y <= b[3] for b in blockages)
            if blocked:
                # the grid point lies on a macro: take the median of the cells around it
                x = sorted(p[0] for p in inside)[len(inside) // 2]
                y = sorted(p[1] for p in inside)[len(inside) // 2]
            sites[(column, row)] = [x, y]
    mean = sum(density[s] for s in sites) / len(sites)
    print(f"grid {COLUMNS} x {ROWS}, pitch {pitch_x:.2f} x {pitch_y:.2f} um, {len(sites)} sites with "
          f"{MIN_CELLS} cells or more, mean {mean:.0f} cells a site")

    plan = {}
    for site in sites:
        kits = 2 if density[site] > DENSE * mean else 1
        plan[site] = {kind: count * kits for kind, count in kit.items()}
        plan[site]["_kits"] = kits

    # value kits at the nearest site to each value's registers
    for group, (pattern, value_of) in GROUPS.items():
        values = collections.defaultdict(list)
        for name, _, x, y in logic:
            match = re.match(pattern, name)
            if not match:
                continue
            if group == "scale":
                key = value_of(match.group(1))
            else:
                key = (match.group(1), int(match.group(2)) // (20 if group == "search" else 16))
            values[key].append((x, y))
        if not values:
            sys.exit(f"spare plan: no register of group {group} found")
        for key, points in values.items():
            cx = sum(p[0] for p in points) / len(points)
            cy = sum(p[1] for p in points) / len(points)
            site = min(sites, key=lambda s: math.hypot(sites[s][0] - cx, sites[s][1] - cy))
            for kind, count in VALUE_KIT.items():
                plan[site][kind] += count
            plan[site].setdefault("_values", collections.Counter())[group] += 1
        print(f"group {group}: {len(values)} values, {len(values) * sum(VALUE_KIT.values())} gates")

    # the plan
    lines = ["# Spare-cell plan, generated by flow/spare_plan.py from a placed layout. Do not edit.",
             f"# grid {COLUMNS} x {ROWS}, pitch {pitch_x:.3f} x {pitch_y:.3f} um",
             "# cluster x_um y_um then TYPE=count (LVT cells; TIELO ties the inputs)"]
    gates = 0
    ties = 0
    for site in sorted(plan):
        entry = plan[site]
        kinds = {k: v for k, v in entry.items() if not k.startswith("_")}
        inputs = sum(INPUTS[k] * v for k, v in kinds.items())
        tie = math.ceil(inputs / TIE_FANOUT)
        gates += sum(kinds.values())
        ties += tie
        name = f"spare_x{site[0]:02d}y{site[1]:02d}"
        fields = " ".join(f"{k}={v}" for k, v in kinds.items()) + f" TIELO={tie}"
        lines.append(f"{name} {sites[site][0]:.3f} {sites[site][1]:.3f} {fields}")
        served = entry.get("_values", {})
        print(f"{name} at ({sites[site][0]:6.1f}, {sites[site][1]:6.1f}) {density[site]:5d} cells, "
              f"{entry['_kits']} kit(s), values {dict(served)}, {sum(kinds.values())} gates, {tie} ties")
    print(f"total: {len(plan)} clusters, {gates} gates and {ties} tie cells, "
          f"{100.0 * (gates + ties) / len(logic):.2f}% of the placed cells")
    with open(args.out, "w") as out:
        out.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
