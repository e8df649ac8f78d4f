#!/usr/bin/env python3
"""Holds a placed mimo_dec layout and the flow's settings to the floorplan and scan targets."""

import argparse
import collections
import gzip
import math
import re
import sys
from collections import defaultdict
from pathlib import Path

# Each outline's own targets (specification, sections Floorplan and Compact
# outline). The first outline was sized at RTL freeze for 46% start
# utilization and is held to its aspect; the compact outline is held to the
# bands of its floorplan: macro columns and rows, the central strip between
# the inner columns, and the pin bands.
OUTLINES = {
    "release": {"die": (318.492, 199.26), "aspect": 1.6, "utilization": 46, "spare_plan": "spare_plan.txt"},
    "compact": {"die": (236.79, 189.81), "aspect_range": (1.2, 1.6), "utilization": 65,
                "spare_plan": "spare_plan_compact.txt",
                "columns": {("w", "1"): 2.16, ("w", "0"): 43.416, ("e", "0"): 160.11, ("e", "1"): 201.366},
                "rows": {"a": 2.16, "b": 103.68},
                "central_strip": (77.746, 159.03),
                "pin_bands": {"south": (77.746, 159.03), "north": (77.746, 159.03), "west": (87.24, 102.6)}},
}
SLVT_SHARE = 0.28
CHAINS = 8
CHAIN_SPREAD = 4
PIN_LAYERS = {"M4", "M5", "M6", "M7"}
TOP_SIGNAL_LAYER = 7
WEST_PORTS = ("clk", "rst_n", "ring_clk", "ring_rst_n", "ring_", "scan_")
CENTRAL_MEMBERS = re.compile(r"^u_(rotate|fwht)\.")
FIRST_STAGE = re.compile(r"\.(meta(\[\d+\])?|stage1)\$")
MACRO_NAME = re.compile(r"h([01])_([ab])_([we])")


class Failures:
    def __init__(self):
        self.items = []

    def check(self, condition, text):
        print(("ok    " if condition else "FAIL  ") + text)
        if not condition:
            self.items.append(text)


def read_lef(paths):
    """Cell sizes and pin directions."""
    sizes = {}
    directions = defaultdict(dict)
    for path in paths:
        macro = pin = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
            elif words[0] == "SIZE" and macro:
                sizes[macro] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN" and macro:
                pin = words[1]
            elif words[0] == "DIRECTION" and macro and pin:
                directions[macro][pin] = words[1]
            elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                macro = pin = None
    return sizes, directions


def sections(text):
    found = {}
    for match in re.finditer(r"^(\w+) (\d+) ;\n(.*?)^END \1", text, re.S | re.M):
        found[match.group(1)] = match.group(3)
    return found


def read_def(path):
    opener = gzip.open if str(path).endswith(".gz") else open
    with opener(path, "rt") as handle:
        text = handle.read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) / units for v in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
    rows = [(int(x) / units, int(y) / units, int(n), int(step) / units)
            for x, y, n, step in re.findall(r"^ROW \S+ \S+ (\S+) (\S+) \S+ DO (\d+) BY 1 STEP (\d+)", text, re.M)]
    parts = sections(text)

    components = {}
    for match in re.finditer(r"- (\S+) (\S+)(.*?);", parts.get("COMPONENTS", ""), re.S):
        name, master, rest = match.groups()
        place = re.search(r"\+ (PLACED|FIXED|COVER) \( (\S+) (\S+) \) (\S+)", rest)
        status = place.group(1) if place else "UNPLACED"
        x, y = (int(place.group(2)) / units, int(place.group(3)) / units) if place else (None, None)
        components[name.replace("\\", "")] = {
            "master": master, "status": status, "x": x, "y": y,
            "orient": place.group(4) if place else None}

    pins = {}
    for match in re.finditer(r"- (\S+) \+ NET (\S+)(.*?);", parts.get("PINS", ""), re.S):
        name, net, rest = match.groups()
        layer = re.search(r"\+ LAYER (\S+)", rest)
        place = re.search(r"\+ (?:PLACED|FIXED) \( (\S+) (\S+) \)", rest)
        pins[name.replace("\\", "")] = {
            "net": net.replace("\\", ""), "special": "+ SPECIAL" in rest,
            "layer": layer.group(1) if layer else None,
            "x": int(place.group(1)) / units if place else None,
            "y": int(place.group(2)) / units if place else None}

    nets = {}
    for match in re.finditer(r"^\s*- (\S+)(.*?);\s*$", parts.get("NETS", ""), re.S | re.M):
        name, body = match.groups()
        # Connections stand ahead of the first '+'; the points of routed
        # wires after it look alike.
        head = body.split(" + ")[0].split("\n+")[0]
        connections = [(inst.replace("\\", ""), pin) for inst, pin in re.findall(r"\( (\S+) (\S+) \)", head)]
        layers = set(re.findall(r"(?:ROUTED|NEW|FIXED|COVER) (M\d+)", body))
        nets[name.replace("\\", "")] = {"connections": connections, "layers": layers}

    regions = {}
    for name, body in re.findall(r"- (\S+)((?: \( \S+ \S+ \) \( \S+ \S+ \))+)", parts.get("REGIONS", "")):
        boxes = re.findall(r"\( (\S+) (\S+) \) \( (\S+) (\S+) \)", body)
        regions[name] = [[int(v) / units for v in box] for box in boxes]
    groups = {}
    for match in re.finditer(r"- (\S+)(.*?)(?:\+ REGION (\S+))?\s*;", parts.get("GROUPS", ""), re.S):
        name, body, region = match.groups()
        groups[name] = {"members": {m.replace("\\", "") for m in body.split()}, "region": region}

    blockages = [[int(v) / units for v in box] for box in re.findall(
        r"- PLACEMENT[^;]*?RECT \( (\S+) (\S+) \) \( (\S+) (\S+) \)", parts.get("BLOCKAGES", ""))]
    return {"die": die, "rows": rows, "components": components, "pins": pins, "nets": nets,
            "regions": regions, "groups": groups, "blockages": blockages}


def core_box(design):
    rows = design["rows"]
    return (min(r[0] for r in rows), min(r[1] for r in rows),
            max(r[0] + r[2] * r[3] for r in rows), max(r[1] for r in rows) + 0.27)


def is_tap(master):
    return master.startswith("TAPCELL")


def area_of(sizes, master):
    width, height = sizes[master]
    return width * height


def check_outline(design, sizes, floorplan, outline, failures):
    x1, y1, x2, y2 = design["die"]
    aspect = (x2 - x1) / (y2 - y1)
    die = outline["die"]
    if "aspect" in outline:
        failures.check(abs(aspect / outline["aspect"] - 1) <= 0.01,
                       f"die {x2 - x1:.3f} x {y2 - y1:.3f} um, aspect {aspect:.3f} (target {outline['aspect']})")
        failures.check(all(abs(size - frozen) < 0.001 for size, frozen in zip((x2 - x1, y2 - y1), die)),
                       f"die equals the frozen outline, {die[0]} x {die[1]} um")
    else:
        low, high = outline["aspect_range"]
        failures.check(low <= aspect <= high,
                       f"die {x2 - x1:.3f} x {y2 - y1:.3f} um, aspect {aspect:.3f} ({low} to {high})")
        failures.check(all(abs(size - want) < 0.001 for size, want in zip((x2 - x1, y2 - y1), die)),
                       f"die equals the outline's table, {die[0]} x {die[1]} um, {die[0] * die[1]:.0f} um2")
    cx1, cy1, cx2, cy2 = core_box(design)
    core = (cx2 - cx1) * (cy2 - cy1)

    if floorplan is not None:
        failures.check(floorplan["die"] == design["die"], "placed die equals the floorplan's")
        cells = macros = growth = 0.0
        for comp in floorplan["components"].values():
            master = comp["master"]
            if is_tap(master):
                continue
            if master.startswith("fakeram"):
                macros += area_of(sizes, master)
                continue
            cells += area_of(sizes, master)
            flop = re.match(r"DFFHQN(x\d+)(_ASAP7_75t_\w+)$", master)
            if flop:
                growth += area_of(sizes, f"SDFH{flop.group(1)}{flop.group(2)}") - area_of(sizes, master)
        start = (cells + growth + macros) / core
        print(f"info  start utilization {100 * start:.2f}% of the core, scan flops counted "
              f"({outline['utilization']}% when the outline was {'frozen' if 'aspect' in outline else 'derived'})")

    placed = sum(area_of(sizes, c["master"]) for c in design["components"].values())
    print(f"info  placed utilization {100 * placed / core:.2f}% (cells, taps and macros over the core)")


def check_macros(design, sizes, outline, failures):
    x1, y1, x2, y2 = design["die"]
    middle_x = (x1 + x2) / 2
    middle_y = (y1 + y2) / 2
    macros = {n: c for n, c in design["components"].items() if c["master"].startswith("fakeram")}
    failures.check(len(macros) == 8, f"{len(macros)} SRAM macros (8)")
    columns = defaultdict(list)
    for name, comp in sorted(macros.items()):
        found = MACRO_NAME.search(name)
        if not found:
            failures.check(False, f"macro {name} names no half, group and side")
            continue
        half, group, side = found.groups()
        width, height = sizes[comp["master"]]
        centre_x = comp["x"] + width / 2
        centre_y = comp["y"] + height / 2
        want = "FN" if side == "w" else "N"
        failures.check(comp["orient"] == want, f"macro {name} orientation {comp['orient']} ({want}: pins to the centre)")
        failures.check((centre_x < middle_x) == (side == "w"), f"macro {name} on the {'west' if side == 'w' else 'east'} side")
        failures.check((centre_y < middle_y) == (group == "a"), f"macro {name} in the {'south' if group == 'a' else 'north'} row")
        failures.check(comp["status"] == "FIXED", f"macro {name} fixed")
        if "columns" in outline:
            want_x = outline["columns"][(side, half)]
            want_y = outline["rows"][group]
            failures.check(abs(comp["x"] - want_x) < 0.001 and abs(comp["y"] - want_y) < 0.001,
                           f"macro {name} at ({comp['x']:.3f}, {comp['y']:.3f}), table ({want_x:.3f}, {want_y:.3f})")
        columns[(side, half)].append(centre_x)
        # keep-out round the macro
        box = (comp["x"], comp["y"], comp["x"] + width, comp["y"] + height)
        covered = any(b[0] < box[0] and b[1] < box[1] and b[2] > box[2] and b[3] > box[3] for b in design["blockages"])
        failures.check(covered, f"macro {name} has a placement keep-out beyond its edges")
    outer_west = min(columns[("w", "1")] or [0]) < min(columns[("w", "0")] or [0])
    outer_east = max(columns[("e", "1")] or [0]) > max(columns[("e", "0")] or [0])
    failures.check(outer_west and outer_east, "half 1 in the outer columns, half 0 in the inner columns")


def check_pins(design, outline, failures):
    x1, y1, x2, y2 = design["die"]
    edges = {}
    for name, pin in design["pins"].items():
        if pin["special"]:
            continue
        if pin["x"] is None:
            failures.check(False, f"pin {name} is not placed")
            continue
        distances = {"west": pin["x"] - x1, "east": x2 - pin["x"], "south": pin["y"] - y1, "north": y2 - pin["y"]}
        edges[name] = min(distances, key=distances.get)
    wrong_layer = sorted(n for n, p in design["pins"].items() if not p["special"] and p["layer"] not in PIN_LAYERS)
    failures.check(not wrong_layer, f"signal pins on {'/'.join(sorted(PIN_LAYERS))} " + (f"(not: {wrong_layer[:5]})" if wrong_layer else ""))

    def side_of(prefixes):
        return {n: e for n, e in edges.items() if n.startswith(prefixes)}

    for prefixes, want in ((("s0_", "s1_", "s2_", "s3_"), "south"), (("m_axis_",), "north"), (WEST_PORTS, "west")):
        found = side_of(prefixes)
        wrong = sorted(n for n, e in found.items() if e != want)
        failures.check(found and not wrong, f"{len(found)} pins of {'/'.join(p.rstrip('_') for p in prefixes)} on the {want} edge"
                       + (f" (not: {wrong[:5]})" if wrong else ""))
    spans = []
    for port in range(4):
        xs = [design["pins"][n]["x"] for n in edges if n.startswith(f"s{port}_")]
        spans.append((min(xs), max(xs)) if xs else (0, 0))
    ordered = all(spans[i][1] < spans[i + 1][0] for i in range(3))
    failures.check(ordered, "ingress ports s0 to s3 in order from west to east")
    for edge, (low, high) in outline.get("pin_bands", {}).items():
        along = {n: design["pins"][n]["y" if edge == "west" else "x"] for n, e in edges.items() if e == edge}
        outside = sorted(n for n, value in along.items() if not low <= value <= high)
        failures.check(along and not outside, f"{len(along)} {edge} pins within {low} to {high} um"
                       + (f" (not: {outside[:5]})" if outside else ""))


def check_region(design, outline, failures):
    members = [n for n in design["components"] if CENTRAL_MEMBERS.match(n)]
    failures.check(bool(members), f"{len(members)} rotation and Hadamard cells")
    boxes = design["regions"].get("central", [])
    failures.check(bool(boxes), "central region defined")
    if "central_strip" in outline and boxes:
        low, high = outline["central_strip"]
        x1, y1, x2, y2 = design["die"]
        inside = all(low <= b[0] and b[2] <= high for b in boxes)
        centred = any(b[0] <= (x1 + x2) / 2 <= b[2] and b[1] <= (y1 + y2) / 2 <= b[3] for b in boxes)
        failures.check(inside and centred, f"central region within the strip {low} to {high} um, on the die centre")
    group = design["groups"].get("central", {"members": set()})
    outside = []
    ungrouped = []
    for name in members:
        comp = design["components"][name]
        if name not in group["members"]:
            ungrouped.append(name)
        if comp["x"] is None or not any(b[0] <= comp["x"] <= b[2] and b[1] <= comp["y"] <= b[3] for b in boxes):
            outside.append(name)
    failures.check(not ungrouped, f"every rotation and Hadamard cell bound to the central region" + (f" (not: {ungrouped[:3]})" if ungrouped else ""))
    failures.check(not outside, f"every rotation and Hadamard cell inside the central region" + (f" ({len(outside)} outside, such as {outside[:3]})" if outside else ""))


def check_layers(design, flow_dir, failures):
    settings = (flow_dir / "setup.tcl").read_text()
    found = re.search(r"set signal_layers M(\d+)-M(\d+)", settings)
    failures.check(found and int(found.group(2)) <= TOP_SIGNAL_LAYER, f"flow routes signals on M{found.group(1)}-M{found.group(2)}" if found else "flow names its signal layers")
    used = set()
    for net in design["nets"].values():
        used |= net["layers"]
    high = sorted(l for l in used if int(l[1:]) > TOP_SIGNAL_LAYER)
    failures.check(not high, "signal wiring on M1-M7 only" + (f" (also {high})" if high else ""))


def check_thresholds(design, failures):
    cells = [c for c in design["components"].values()
             if not c["master"].startswith(("fakeram", "FILLER")) and not is_tap(c["master"])]
    slvt = sum(1 for c in cells if c["master"].endswith("_SL"))
    share = slvt / len(cells)
    failures.check(share <= SLVT_SHARE, f"SLVT cells {slvt} of {len(cells)}, {100 * share:.1f}% (at most {100 * SLVT_SHARE:.0f}%)")


def check_chains(design, directions, failures):
    """Follows every chain from its scan_in pin, through buffers and a lockup latch, to its scan_out pin."""
    components = design["components"]
    loads = defaultdict(list)
    output_net = {}
    for net_name, net in design["nets"].items():
        for inst, pin in net["connections"]:
            if inst == "PIN":
                continue
            direction = directions.get(components[inst]["master"], {}).get(pin)
            if direction == "OUTPUT":
                output_net[(inst, pin)] = net_name
            else:
                loads[net_name].append((inst, pin))
    out_pin = {n: p["net"] for n, p in design["pins"].items()}
    port_of_net = defaultdict(list)
    for name, net in out_pin.items():
        port_of_net[net].append(name)

    def reaches_port(net, port):
        """Whether a net reaches the port through buffers and inverters alone."""
        queue = [net]
        visited = set()
        while queue:
            current = queue.pop(0)
            if current is None or current in visited or len(visited) > 4096:
                continue
            visited.add(current)
            if port in port_of_net[current]:
                return True
            for inst, pin in loads[current]:
                if re.match(r"(BUF|HB|INV|CKINV)", components[inst]["master"]) and pin == "A":
                    queue.append(output_net.get((inst, "Y")))
        return False

    def next_stage(net):
        """The scan input or lockup latch that a net reaches, through buffers and inverters."""
        queue = [net]
        visited = set()
        while queue:
            current = queue.pop(0)
            if current is None or current in visited or len(visited) > 4096:
                continue
            visited.add(current)
            for inst, pin in loads[current]:
                master = components[inst]["master"]
                if pin == "SI":
                    return inst, output_net.get((inst, "QN")), True
                if master.startswith("DLL") and pin == "D":
                    return inst, output_net.get((inst, "Q")), False
            for inst, pin in loads[current]:
                master = components[inst]["master"]
                if re.match(r"(BUF|HB|INV|CKINV)", master) and pin == "A":
                    queue.append(output_net.get((inst, "Y")))
        return None

    flops = {n for n, c in components.items() if c["master"].startswith("SDFH")}
    seen = set()
    lengths = []
    for index in range(CHAINS):
        net = out_pin.get(f"scan_in[{index}]")
        length = 0
        last = None
        ended = False
        for _ in range(len(flops) + 1000):
            if net is None:
                break
            if f"scan_out[{index}]" in port_of_net[net] or reaches_port(net, f"scan_out[{index}]"):
                ended = True
                break
            step = next_stage(net)
            if step is None:
                break
            inst, net, is_flop = step
            if is_flop:
                if inst in seen:
                    break
                seen.add(inst)
                length += 1
                last = inst
        failures.check(ended, f"chain {index}: scan_in[{index}] to scan_out[{index}] through {length} flops")
        if ended and last:
            failures.check(not FIRST_STAGE.search(last), f"chain {index} ends on {last}, no synchronizer first stage")
        lengths.append(length)
    missing = len(flops - seen)
    failures.check(missing == 0, f"every scan flop on a chain ({missing} of {len(flops)} left out)")
    if lengths:
        failures.check(max(lengths) - min(lengths) <= CHAIN_SPREAD,
                       f"chains balanced within {CHAIN_SPREAD} flops ({min(lengths)} to {max(lengths)})")
    plain = sorted(n for n, c in components.items() if c["master"].startswith("DFF"))
    failures.check(not plain, f"no flop without scan" + (f" (found {plain[:3]})" if plain else ""))
    return seen


SPARE_MASTERS = {"INV": "INVx1", "BUF2": "BUFx2", "BUF4": "BUFx4", "NAND2": "NAND2x1", "NOR2": "NOR2x1",
                 "AND2": "AND2x2", "OR2": "OR2x2", "XOR2": "XOR2x1", "XNOR2": "XNOR2x1", "AOI21": "AOI21x1",
                 "OAI21": "OAI21x1", "AND4": "AND4x1", "OR4": "OR4x1", "MUX2": "AO22x1", "FLOP": "SDFHx1",
                 "FLOPR": "SDFHx1", "TIELO": "TIELOx1"}
SPARE_NAME = re.compile(r"^(spare_x\d+y\d+)_([A-Z0-9]+)_\d+$")

# Spare gates are LVT; spare flops take the threshold of most of the
# design's flops, and the clock of the logic round their cluster.
SPARE_THRESHOLD = {"FLOP": "R", "FLOPR": "R"}
FLOP_CLOCKS = {"FLOP": "clk", "FLOPR": "ring_clk"}
PASS_THROUGH = re.compile(r"(BUF|HB|INV|CKINV)")
TT_LIBRARIES = (("AO", "211120"), ("INVBUF", "220122"), ("OA", "211120"), ("SEQ", "220123"), ("SIMPLE", "211120"))
LEAKAGE_UNITS = {"1pW": 1e-12, "1nW": 1e-9, "1uW": 1e-6, "1mW": 1e-3}


def read_leakage(platform):
    """Leakage at TT in W of every cell and of the SRAM, from Liberty.

    A cell's figure is its cell_leakage_power, or else its leakage_power group
    without a condition, or else the mean of its conditional groups, each on VDD.
    """
    paths = [platform / "lib" / "NLDM" / f"asap7sc7p5t_{group}_{vt}_TT_nldm_{release}.lib"
             for group, release in TT_LIBRARIES for vt in ("RVT", "LVT", "SLVT")]
    paths.append(platform / "lib" / "NLDM" / "fakeram7_256x256.lib")
    leakage = {}
    for path in paths:
        if not path.exists():
            path = path.with_name(path.name + ".gz")
        if not path.exists():
            raise FileNotFoundError(f"no TT Liberty {path}")
        opener = gzip.open if path.name.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        unit = re.search(r'leakage_power_unit\s*:\s*"?(\w+)"?', text)
        if not unit or unit.group(1) not in LEAKAGE_UNITS:
            raise ValueError(f"{path}: no leakage unit")
        scale = LEAKAGE_UNITS[unit.group(1)]
        for part in re.split(r"\n\s*cell\s*\(", text)[1:]:
            name = part[:part.index(")")].strip().strip('"')
            own = re.search(r"^\s*cell_leakage_power\s*:\s*([-+.e\d]+)", part, re.M)
            if own:
                leakage[name] = float(own.group(1)) * scale
                continue
            states = []
            default = None
            for body in re.findall(r"leakage_power\s*\(\)\s*\{(.*?)\}", part, re.S):
                pg = re.search(r"related_pg_pin\s*:\s*(\w+)", body)
                if pg and pg.group(1) != "VDD":
                    continue
                value = float(re.search(r"value\s*:\s*([-+.e\d]+)", body).group(1)) * scale
                if "when" in body:
                    states.append(value)
                else:
                    default = value
            if default is not None or states:
                leakage[name] = default if default is not None else sum(states) / len(states)
    return leakage


def spare_master(kind):
    return f"{SPARE_MASTERS.get(kind, '?')}_ASAP7_75t_{SPARE_THRESHOLD.get(kind, 'L')}"


def connectivity(design, directions):
    """Driver and loads of every net, and the net on every instance pin."""
    components = design["components"]
    driver = {}
    loads = defaultdict(list)
    pin_net = {}
    for net_name, net in design["nets"].items():
        for inst, pin in net["connections"]:
            if inst == "PIN":
                loads[net_name].append((inst, pin))
                continue
            pin_net[(inst, pin)] = net_name
            if directions.get(components[inst]["master"], {}).get(pin) == "OUTPUT":
                driver[net_name] = (inst, pin)
            else:
                loads[net_name].append((inst, pin))
    return driver, loads, pin_net


def source_port(net, design, driver, pin_net):
    """The port that a net comes from through buffers and inverters, and the first other cell met."""
    components = design["components"]
    for _ in range(256):
        if net is None:
            return None, "an open pin"
        ports = [pin for inst, pin in design["nets"].get(net, {"connections": []})["connections"] if inst == "PIN"]
        if net not in driver:
            return (ports[0], None) if ports else (None, f"undriven net {net}")
        inst, _ = driver[net]
        master = components[inst]["master"]
        if not PASS_THROUGH.match(master):
            return None, f"{inst} ({master})"
        net = pin_net.get((inst, "A"))
    return None, "a loop"


def scan_loads(net, design, loads, pin_net):
    """Loads reached from a net through buffers and inverters that are neither a scan input nor scan_out."""
    components = design["components"]
    others = []
    queue = [net]
    seen = set()
    while queue:
        current = queue.pop()
        if current is None or current in seen:
            continue
        seen.add(current)
        for inst, pin in loads[current]:
            if inst == "PIN":
                if not pin.startswith("scan_out"):
                    others.append(pin)
                continue
            master = components[inst]["master"]
            if pin == "SI" or (master.startswith("DLL") and pin == "D"):
                continue
            if PASS_THROUGH.match(master) and pin == "A":
                queue.append(pin_net.get((inst, "Y")))
                continue
            others.append(f"{inst}/{pin}")
    return others


def check_spares(design, flow_dir, outline, sizes, directions, leakage, chained, failures):
    plan = {}
    sites = {}
    for line in (flow_dir / outline["spare_plan"]).read_text().splitlines():
        if line.startswith("#") or not line.strip():
            continue
        cluster, x, y, *fields = line.split()
        sites[cluster] = (float(x), float(y))
        plan[cluster] = {k: int(v) for k, v in (f.split("=") for f in fields)}
    components = design["components"]
    driver, loads, pin_net = connectivity(design, directions)
    found = collections.defaultdict(collections.Counter)
    wrong_master = []
    spread = collections.defaultdict(float)
    cluster_area = collections.Counter()
    cluster_leakage = collections.Counter()
    type_area = collections.Counter()
    type_leakage = collections.Counter()
    flops = {}
    for name, comp in components.items():
        match = SPARE_NAME.match(name)
        if not match:
            continue
        cluster, kind = match.groups()
        found[cluster][kind] += 1
        if comp["master"] != spare_master(kind):
            wrong_master.append(name)
        if cluster in sites and comp["x"] is not None:
            spread[cluster] = max(spread[cluster], abs(comp["x"] - sites[cluster][0]) + abs(comp["y"] - sites[cluster][1]))
        area = area_of(sizes, comp["master"]) if comp["master"] in sizes else 0.0
        cluster_area[cluster] += area
        cluster_leakage[cluster] += leakage.get(comp["master"], 0.0)
        type_area[kind] += area
        type_leakage[kind] += leakage.get(comp["master"], 0.0)
        if kind in FLOP_CLOCKS:
            flops[name] = (cluster, kind)

    # a gate is in use once a pin leaves the tie net, a flop once its D does
    used = set()
    for net, body in design["nets"].items():
        if "_low_" in net:
            continue
        for inst, pin in body["connections"]:
            match = SPARE_NAME.match(inst)
            if match and match.group(2) not in ("TIELO", *FLOP_CLOCKS):
                used.add((match.group(1), inst))
    for name, (cluster, _) in flops.items():
        if not re.match(rf"{cluster}_low_\d+$", pin_net.get((name, "D"), "")):
            used.add((cluster, name))
    used_by_cluster = collections.Counter(cluster for cluster, _ in used)

    totals = collections.Counter()
    for cluster in sorted(plan):
        totals.update(found[cluster])
        counts = " ".join(f"{k}={found[cluster][k]}" for k in plan[cluster])
        print(f"info  {cluster} at ({sites[cluster][0]:.1f}, {sites[cluster][1]:.1f}): {counts}, "
              f"{used_by_cluster[cluster]} in use, spread {spread[cluster]:.1f} um, "
              f"{cluster_area[cluster]:.2f} um2, {cluster_leakage[cluster] * 1e9:.1f} nW")
    missing = [c for c in plan if not found[c]]
    short = [c for c in plan if found[c] and any(found[c][k] != v for k, v in plan[c].items())]
    extra = sorted(set(found) - set(plan))
    failures.check(not missing, f"spare clusters {len(plan) - len(missing)} of {len(plan)}" + (f" (missing: {missing[:5]})" if missing else ""))
    failures.check(not short, "every spare cluster holds its planned types and counts" + (f" (not: {short[:5]})" if short else ""))
    failures.check(not extra, "no spare outside the plan" + (f" (found: {extra[:5]})" if extra else ""))
    failures.check(not wrong_master, "every spare keeps its planned cell" + (f" (not: {wrong_master[:5]})" if wrong_master else ""))

    # spare flops: chain, clock, tied data input, scan-only output
    planned_flops = sum(v for fields in plan.values() for k, v in fields.items() if k in FLOP_CLOCKS)
    if planned_flops:
        off_chain = sorted(name for name in flops if name not in chained)
        failures.check(not off_chain, f"spare flops on a scan chain {len(flops) - len(off_chain)} of {len(flops)}"
                       + (f" (off: {off_chain[:5]})" if off_chain else ""))
        wrong_clock = []
        for name, (cluster, kind) in sorted(flops.items()):
            port, stop = source_port(pin_net.get((name, "CLK")), design, driver, pin_net)
            if port != FLOP_CLOCKS[kind]:
                wrong_clock.append(f"{name} from {port or stop}")
        failures.check(not wrong_clock, "every spare flop on its cluster's clock, ungated (FLOP clk, FLOPR ring_clk)"
                       + (f" (not: {wrong_clock[:3]})" if wrong_clock else ""))
        untied = []
        for name, (cluster, _) in sorted(flops.items()):
            net = pin_net.get((name, "D"), "")
            tie = driver.get(net, ("", ""))[0]
            if not (re.match(rf"{cluster}_low_\d+$", net) and re.match(rf"{cluster}_TIELO_\d+$", tie)):
                untied.append(f"{name} on {net or 'no net'}")
        failures.check(not untied, "every spare flop's D tied low by its cluster's tie cells"
                       + (f" (not: {untied[:3]})" if untied else ""))
        no_enable = []
        for name in sorted(flops):
            port, stop = source_port(pin_net.get((name, "SE")), design, driver, pin_net)
            if port != "scan_en":
                no_enable.append(f"{name} from {port or stop}")
        failures.check(not no_enable, "every spare flop's SE on scan_en"
                       + (f" (not: {no_enable[:3]})" if no_enable else ""))
        functional = []
        for name in sorted(flops):
            others = scan_loads(pin_net.get((name, "QN")), design, loads, pin_net)
            if others:
                functional.append(f"{name} to {others[0]}")
        failures.check(not functional, "every spare flop's QN feeds only scan inputs or scan_out"
                       + (f" (not: {functional[:3]})" if functional else ""))

    # report by type, and the spares' share of the placed cells
    print(f"info  spares by type: {'type':<6} {'cell':<22} {'count':>6} {'area um2':>9} {'leakage nW':>11}")
    for kind in SPARE_MASTERS:
        if totals[kind]:
            print(f"info                  {kind:<6} {spare_master(kind):<22} {totals[kind]:>6} "
                  f"{type_area[kind]:>9.2f} {type_leakage[kind] * 1e9:>11.1f}")
    cells = [c for c in components.values()
             if not is_tap(c["master"]) and not c["master"].startswith(("FILLER", "DECAP", "fakeram"))]
    unknown = sorted({c["master"] for c in cells if c["master"] not in leakage})
    failures.check(not unknown, "every placed cell has a TT leakage in Liberty" + (f" (not: {unknown[:3]})" if unknown else ""))
    all_area = sum(area_of(sizes, c["master"]) for c in cells)
    all_leakage = sum(leakage.get(c["master"], 0.0) for c in cells)
    macro_leakage = sum(leakage.get(c["master"], 0.0) for c in components.values() if c["master"].startswith("fakeram"))
    spare_count = sum(totals.values())
    spare_area = sum(type_area.values())
    spare_leakage = sum(type_leakage.values())
    gates = sum(v for k, v in totals.items() if k != "TIELO" and k not in FLOP_CLOCKS)
    flop_count = sum(totals[k] for k in FLOP_CLOCKS)
    print(f"info  spares: {gates} gates, {flop_count} flops and {totals['TIELO']} tie cells in "
          f"{sum(1 for counts in found.values() if counts)} clusters, "
          f"{len(used)} in use")
    print(f"info  spare share of the placed cells (taps, fill and SRAMs aside): {spare_count} of {len(cells)} cells "
          f"({100 * spare_count / max(len(cells), 1):.2f}%), {spare_area:.1f} of {all_area:.1f} um2 "
          f"({100 * spare_area / max(all_area, 1e-9):.2f}%), {spare_leakage * 1e6:.2f} of {all_leakage * 1e6:.2f} uW "
          f"of leakage at TT ({100 * spare_leakage / max(all_leakage, 1e-18):.2f}%; "
          f"{100 * spare_leakage / max(all_leakage + macro_leakage, 1e-18):.3f}% with the SRAMs' {macro_leakage * 1e6:.1f} uW)")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="placed", required=True, help="placed DEF")
    parser.add_argument("--floorplan", help="DEF of the floorplan stage, for the start utilization")
    parser.add_argument("--platform", required=True, help="ASAP7 platform folder")
    parser.add_argument("--flow", default=str(Path(__file__).parent), help="flow script folder")
    parser.add_argument("--outline", default="", help="outline name, empty for the first outline")
    args = parser.parse_args()
    outline = OUTLINES[args.outline or "release"]

    platform = Path(args.platform)
    lefs = [platform / "lef" / f"asap7sc7p5t_28_{vt}_1x_220121a.lef" for vt in ("R", "L", "SL")]
    lefs.append(platform / "lef" / "fakeram7_256x256.lef")
    sizes, directions = read_lef(lefs)
    design = read_def(args.placed)
    floorplan = read_def(args.floorplan) if args.floorplan else None

    failures = Failures()
    check_outline(design, sizes, floorplan, outline, failures)
    check_macros(design, sizes, outline, failures)
    check_pins(design, outline, failures)
    check_region(design, outline, failures)
    check_layers(design, Path(args.flow), failures)
    check_thresholds(design, failures)
    chained = check_chains(design, directions, failures)
    try:
        leakage = read_leakage(platform)
    except (OSError, ValueError) as error:
        failures.check(False, f"TT leakage read from Liberty ({error})")
        leakage = {}
    check_spares(design, Path(args.flow), outline, sizes, directions, leakage, chained, failures)

    if failures.items:
        print(f"FLOORPLAN FAIL: {len(failures.items)} targets missed")
        return 1
    print("FLOORPLAN PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
