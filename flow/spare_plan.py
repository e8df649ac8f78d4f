#!/usr/bin/env python3
"""Derives the spare-cell plan of an outline from a placed layout without spares.

Usage: spare_plan.py --def PLACED.def --floorplan FLOORPLAN.def [--outline compact] --out flow/spare_plan_OUTLINE.txt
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

# spare flops, in the outlines that have them
# Each cluster gets one, and a cluster that finds fewer than FLOPS_IN_REACH
# flops of its own clock within REACH um of its site takes more until it
# does. A cluster whose grid cell holds mostly ring_clk registers gets
# ring_clk flops (FLOPR), every other cluster clk flops (FLOP).
FLOP_OUTLINES = ("compact",)
FLOPS_IN_REACH = 4
REACH = 30.0
FLOP_MASTER = "SDFHx1"
FLOP_THRESHOLD = "R"

INPUTS = {"INV": 1, "BUF2": 1, "BUF4": 1, "NAND2": 2, "NOR2": 2, "AND2": 2, "OR2": 2, "XOR2": 2,
          "XNOR2": 2, "AOI21": 3, "OAI21": 3, "AND4": 4, "OR4": 4, "MUX2": 4, "FLOP": 1, "FLOPR": 1}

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


def read_def_extras(path):
    """The central region's box and the registers on ring_clk."""
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    region = re.search(r"^\s*- central \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text, re.M)
    ring_clock = re.search(r"^\s*- ring_clk \((.*?);", text[text.index("\nNETS"):], re.M | re.S)
    if not region or not ring_clock:
        sys.exit(f"spare plan: {path} has no central region or no ring_clk net")
    ring = {inst for inst, pin in re.findall(r"\( (\S+) (\S+) \)", "(" + ring_clock.group(1)) if pin == "CLK"}
    return [int(v) / units for v in region.groups()], ring


def bands_of(die, blockages, region):
    """The floorplan's bands, from the macros' keep-outs and the central region."""
    middle_x = (die[0] + die[2]) / 2
    middle_y = (die[1] + die[3]) / 2
    strip = (max(b[2] for b in blockages if b[2] < middle_x), min(b[0] for b in blockages if b[0] > middle_x))
    gap = (max(b[3] for b in blockages if b[3] < middle_y), min(b[1] for b in blockages if b[1] > middle_y))
    edges = sorted({(b[0], b[2]) for b in blockages})
    channels = [(left[1], right[0]) for left, right in zip(edges, edges[1:])
                if right[0] > left[1] and not (left[1] == strip[0] and right[0] == strip[1])]
    return {"strip": strip, "gap": gap, "channels": channels, "region": region}


def band_of(bands, x, y, clock):
    if clock == "ring_clk":
        return "ring corner"
    if bands["strip"][0] <= x <= bands["strip"][1]:
        if y < bands["region"][1]:
            return "ingress band"
        if y > bands["region"][3]:
            return "egress band"
        return "central region"
    if bands["gap"][0] <= y <= bands["gap"][1]:
        return "row gap"
    if any(low <= x <= high for low, high in bands["channels"]):
        return "pin channels"
    return "elsewhere"


def base_type(master):
    return re.sub(r"_ASAP7_75t_\w+$", "", master)


def plan_flops(args, logic, sites, plan, grid_of, blockages, die):
    """Adds FLOP or FLOPR to every cluster and returns the plan's header line for them."""
    region, _ = read_def_extras(args.floorplan)
    _, ring = read_def_extras(args.def_file)
    bands = bands_of(die, blockages, region)
    print(f"bands: central strip x {bands['strip'][0]:.3f} to {bands['strip'][1]:.3f} um, row gap y "
          f"{bands['gap'][0]:.3f} to {bands['gap'][1]:.3f} um, pin channels x "
          + ", ".join(f"{low:.3f} to {high:.3f}" for low, high in bands["channels"])
          + f" um, central region ({region[0]:.3f}, {region[1]:.3f}) to ({region[2]:.3f}, {region[3]:.3f}) um")

    # the design's flops: threshold, and clock by grid cell
    flops = [(name, master, x, y) for name, master, x, y in logic if master.startswith("SDFH")]
    thresholds = collections.Counter(re.sub(r"^.*_ASAP7_75t_", "", master) for _, master, _, _ in flops)
    vt = thresholds.most_common(1)[0][0]
    print(f"design flops {len(flops)}: " + ", ".join(f"{k}VT {v}" for k, v in sorted(thresholds.items()))
          + f"; spare flops {FLOP_MASTER}_ASAP7_75t_{vt}")
    if vt != FLOP_THRESHOLD:
        sys.exit(f"spare plan: most flops are {vt}VT, and flow/spare_flops.tcl makes {FLOP_THRESHOLD}VT spare flops")
    domains = collections.defaultdict(collections.Counter)
    for name, _, x, y in flops:
        domains[grid_of(x, y)]["ring_clk" if name in ring else "clk"] += 1
    print(f"ring_clk flops {sum(c['ring_clk'] for c in domains.values())} of {len(flops)}")
    clock = {site: "ring_clk" if domains[site]["ring_clk"] > domains[site]["clk"] else "clk" for site in sites}

    count = {site: 1 for site in sites}

    def in_reach(site):
        return sum(count[other] for other in sites if clock[other] == clock[site]
                   and math.hypot(sites[other][0] - sites[site][0], sites[other][1] - sites[site][1]) <= REACH)

    for site in sorted(sites):
        while in_reach(site) < FLOPS_IN_REACH:
            count[site] += 1
    for site in sites:
        plan[site]["FLOPR" if clock[site] == "ring_clk" else "FLOP"] = count[site]
        plan[site]["_band"] = band_of(bands, *sites[site], clock[site])
        plan[site]["_reach"] = in_reach(site)
        plan[site]["_domains"] = domains[site]

    # every band, and the fewest flops in reach of any of its clusters
    by_band = collections.defaultdict(list)
    for site in sites:
        by_band[plan[site]["_band"]].append(site)
    for band, members in sorted(by_band.items()):
        fewest = min(plan[site]["_reach"] for site in members)
        print(f"band {band}: {len(members)} clusters, {sum(count[site] for site in members)} flops, "
              f"at least {fewest} in reach of each cluster")
        if band == "elsewhere":
            sys.exit(f"spare plan: clusters outside every band: {members}")
        if fewest < FLOPS_IN_REACH:
            sys.exit(f"spare plan: band {band} has a cluster with {fewest} flops in reach")
    return [f"# FLOP: {FLOP_MASTER}_ASAP7_75t_{vt} on clk, FLOPR: the same on ring_clk; scan flops with D tied low"]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--floorplan", required=True)
    parser.add_argument("--outline", default="release")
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

    flop_lines = []
    if args.outline in FLOP_OUTLINES:
        flop_lines = plan_flops(args, logic, sites, plan, grid_of, blockages, die)

    # the plan
    lines = ["# Spare-cell plan, generated by flow/spare_plan.py from a placed layout. Do not edit.",
             f"# grid {COLUMNS} x {ROWS}, pitch {pitch_x:.3f} x {pitch_y:.3f} um",
             "# cluster x_um y_um then TYPE=count (LVT cells; TIELO ties the inputs)"] + flop_lines
    gates = 0
    ties = 0
    spare_flops = 0
    for site in sorted(plan):
        entry = plan[site]
        kinds = {k: v for k, v in entry.items() if not k.startswith("_")}
        inputs = sum(INPUTS[k] * v for k, v in kinds.items())
        tie = math.ceil(inputs / TIE_FANOUT)
        flop_count = kinds.get("FLOP", 0) + kinds.get("FLOPR", 0)
        gates += sum(kinds.values()) - flop_count
        spare_flops += flop_count
        ties += tie
        name = f"spare_x{site[0]:02d}y{site[1]:02d}"
        fields = " ".join(f"{k}={v}" for k, v in kinds.items()) + f" TIELO={tie}"
        lines.append(f"{name} {sites[site][0]:.3f} {sites[site][1]:.3f} {fields}")
        served = entry.get("_values", {})
        flops = ""
        if "_band" in entry:
            domains = entry["_domains"]
            flops = (f", {flop_count} flops; {entry['_band']} ({domains['clk']} clk and {domains['ring_clk']} "
                     f"ring_clk flops), {entry['_reach']} spare flops in reach")
        print(f"{name} at ({sites[site][0]:6.1f}, {sites[site][1]:6.1f}) {density[site]:5d} cells, "
              f"{entry['_kits']} kit(s), values {dict(served)}, {sum(kinds.values()) - flop_count} gates, "
              f"{tie} ties{flops}")
    flops = f", {spare_flops} flops" if spare_flops else ""
    print(f"total: {len(plan)} clusters, {gates} gates{flops} and {ties} tie cells, "
          f"{100.0 * (gates + spare_flops + ties) / len(logic):.2f}% of the placed cells")
    with open(args.out, "w") as out:
        out.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
