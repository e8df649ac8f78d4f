#!/usr/bin/env python3
"""Holds the hand-off views of mimo_dec to the synthesized ports, the final DEF and each other."""

import argparse
import copy
import functools
import re
import sys
from pathlib import Path

TOP = "mimo_dec"
SUPPLY_PINS = {"VDD", "VSS"}
CLOCKS = ("clk", "ring_clk")
RESET_CLOCKS = {"rst_n": "clk", "ring_rst_n": "ring_clk"}
REPORTED_ARCS = (("clk", "m_axis_tvalid"), ("ring_clk", "ring_out_valid"))
PORT_DECLARATION = re.compile(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?([\w$]+)\s*;", re.M)
# The models print two decimals, and the paths report is rounded the same way.
NEED_TOLERANCE = 0.01


class Failures:
    def __init__(self, quiet=False):
        self.items = []
        self.keys = set()
        self.checked = set()
        self.quiet = quiet

    def check(self, key, condition, text):
        self.checked.add(key)
        if not self.quiet:
            print(("ok    " if condition else "FAIL  ") + text)
        if not condition:
            self.items.append(text)
            self.keys.add(key)

    def note(self, text):
        if not self.quiet:
            print("      " + text)

    def skip(self, text):
        if not self.quiet:
            print("not checked: " + text)


def netlist_ports(path):
    """Bit names and directions of the top module's ports."""
    text = Path(path).read_text()
    start = re.search(rf"^module\s+{TOP}\s*\(", text, re.M)
    if not start:
        raise SystemExit(f"{path}: no module {TOP}")
    end = text.index("endmodule", start.end())
    ports = {}
    for direction, msb, lsb, name in PORT_DECLARATION.findall(text[start.end():end]):
        if msb:
            low, high = sorted((int(msb), int(lsb)))
            for bit in range(low, high + 1):
                ports[f"{name}[{bit}]"] = direction
        else:
            ports[name] = direction
    return ports


def die_size(path):
    """Die width and height in microns from a DEF."""
    units = outline = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                units = int(words[3])
            elif words[:1] == ["DIEAREA"]:
                numbers = [int(word) for word in words if re.fullmatch(r"-?\d+", word)]
                outline = numbers
                break
    if units is None or outline is None or len(outline) != 4:
        raise SystemExit(f"{path}: no UNITS or two-point DIEAREA")
    return (outline[2] - outline[0]) / units, (outline[3] - outline[1]) / units


def def_pins(path):
    """{pin: [(layer, x0, y0, x1, y1)]} of a DEF's PINS section, in microns from the die's lower left corner."""
    text = Path(path).read_text()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \)", text, re.M)
    section = re.search(r"^PINS (\d+) ;\n(.*?)^END PINS", text, re.M | re.S)
    if not units or not die or not section:
        raise SystemExit(f"{path}: no UNITS, DIEAREA or PINS section")
    scale = int(units.group(1))
    left, bottom = int(die.group(1)), int(die.group(2))
    pins = {}
    for entry in re.split(r"^\s*- ", section.group(2), flags=re.M)[1:]:
        name = entry.split()[0]
        place = re.search(r"\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\w+) ;", entry)
        shapes = re.findall(r"\+ LAYER (\w+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry)
        if not place or not shapes or place.group(3) != "N":
            raise SystemExit(f"{path}: pin {name} has no shape or place, or is not placed N")
        x, y = int(place.group(1)) - left, int(place.group(2)) - bottom
        pins[name] = [(layer, (x + int(x0)) / scale, (y + int(y0)) / scale, (x + int(x1)) / scale,
                       (y + int(y1)) / scale) for layer, x0, y0, x1, y1 in shapes]
    if len(pins) != int(section.group(1)):
        raise SystemExit(f"{path}: PINS declares {section.group(1)} pins, {len(pins)} read")
    return pins


def read_abstract(path):
    """Size, pin directions, pin rectangles, pin layers and obstruction layers of the top macro."""
    size = None
    pins = {}
    rects = {}
    pin_layers = {}
    obstructions = set()
    macro = pin = None
    in_obstruction = False
    for line in Path(path).read_text().splitlines():
        words = line.replace(";", " ").split()
        if not words:
            continue
        if words[0] == "MACRO":
            macro = words[1]
        elif macro != TOP:
            continue
        elif words[0] == "SIZE":
            size = (float(words[1]), float(words[3]))
        elif words[0] == "PIN":
            pin = words[1]
            pins[pin] = None
            rects[pin] = []
            pin_layers[pin] = set()
        elif words[0] == "DIRECTION" and pin:
            pins[pin] = words[1].lower()
        elif words[0] == "OBS":
            in_obstruction = True
        elif words[0] == "LAYER" and in_obstruction:
            obstructions.add(words[1])
        elif words[0] == "LAYER" and pin:
            pin_layers[pin].add(words[1])
        elif words[0] == "RECT" and pin and not in_obstruction:
            rects[pin].append(tuple(float(word) for word in words[1:5]))
        elif words[0] == "END" and len(words) > 1 and words[1] == pin:
            pin = None
        elif words[0] == "END" and len(words) == 1 and in_obstruction:
            in_obstruction = False
    return size, pins, rects, pin_layers, obstructions


def groups(text, keyword):
    """(argument, body) of every Liberty group with this keyword, by brace matching."""
    found = []
    for match in re.finditer(rf"\b{keyword}\s*\(([^)]*)\)\s*\{{", text):
        depth = 1
        index = match.end()
        while depth:
            if index >= len(text):
                raise SystemExit(f"unbalanced braces in {keyword} group {match.group(1)}")
            depth += {"{": 1, "}": -1}.get(text[index], 0)
            index += 1
        found.append((match.group(1).strip().strip('"'), text[match.end():index - 1]))
    return found


# The probes check many copies of the same models, so each pin's timing
# groups are split once.
@functools.lru_cache(maxsize=None)
def timing_groups(pin_body):
    return tuple(groups(pin_body, "timing"))


def numbers(table_body):
    return [float(value) for value in re.findall(r"-?\d+(?:\.\d+)?(?:[eE]-?\d+)?",
                                                " ".join(re.findall(r'"([^"]*)"', table_body)))]


def read_model(path):
    """{pin: Liberty group body} of the top cell; the time unit must be ps."""
    text = Path(path).read_text()
    unit = re.search(r'time_unit\s*:\s*"([^"]+)"', text)
    if not unit or unit.group(1) != "1ps":
        raise SystemExit(f"{path}: time unit is not 1ps")
    cells = [body for name, body in groups(text, "cell") if name == TOP]
    if len(cells) != 1:
        raise SystemExit(f"{path}: expected one cell {TOP}, found {len(cells)}")
    return dict(groups(cells[0], "pin"))


def library_name(path):
    with open(path) as handle:
        for line in handle:
            match = re.match(r'\s*library\s*\(\s*"?([^")\s]+)"?\s*\)', line)
            if match:
                return match.group(1)
    raise SystemExit(f"{path}: no library group")


def minimum_periods(pins):
    """{clock: minimum period} in ps."""
    periods = {}
    for pin, body in pins.items():
        for _, timing in timing_groups(body):
            if re.search(r"timing_type\s*:\s*minimum_period\b", timing):
                values = [value for _, table in groups(timing, "rise_constraint") for value in numbers(table)]
                if not values:
                    raise SystemExit(f"minimum period of {pin} has no value")
                periods[pin] = max(values)
    return periods


def clock_to_output(pins):
    """{(clock, output pin): (least, largest) table entry of its clock-to-output arcs} in ps."""
    arcs = {}
    for pin, body in pins.items():
        if not re.search(r"direction\s*:\s*output", body):
            continue
        for _, timing in timing_groups(body):
            related = re.search(r'related_pin\s*:\s*"([^"]+)"', timing)
            kind = re.search(r"timing_type\s*:\s*(\w+)", timing)
            if not related or not kind or kind.group(1) != "rising_edge":
                continue
            values = [value for table in ("cell_rise", "cell_fall")
                      for _, table_body in groups(timing, table) for value in numbers(table_body)]
            if not values:
                raise SystemExit(f"arc {related.group(1)} to {pin} has no delay table")
            key = (related.group(1), pin)
            least, largest = arcs.get(key, (values[0], values[0]))
            arcs[key] = (min(least, *values), max(largest, *values))
    return arcs


def input_checks(pins, names):
    """{(pin, clock, timing type): {"rise": entries, "fall": entries}} of the setup and hold checks on these pins."""
    checks = {}
    for pin, body in pins.items():
        if pin not in names:
            continue
        for _, timing in timing_groups(body):
            related = re.search(r'related_pin\s*:\s*"([^"]+)"', timing)
            kind = re.search(r"timing_type\s*:\s*(setup|hold)_rising\b", timing)
            if not related or not kind:
                continue
            entries = checks.setdefault((pin, related.group(1), kind.group(1)), {"rise": [], "fall": []})
            for edge in ("rise", "fall"):
                entries[edge] += [value for _, table in groups(timing, f"{edge}_constraint") for value in numbers(table)]
    return checks


def read_reset_paths(paths):
    """{(corner, pin, edge): (clock, need)} from the functional model sessions' reset path reports."""
    needs = {}
    for path in paths:
        for line in Path(path).read_text().splitlines():
            if not line.strip() or line.startswith("#"):
                continue
            words = line.split()
            if len(words) != 6:
                raise SystemExit(f"{path}: cannot read line {line!r}")
            corner, pin, clock, edge, need, _ = words
            needs[(corner, pin, edge)] = (clock, float(need))
    return needs


def model_checks(failures, ports, slow_pins, fast_pins, mode, names):
    """Names, outputs, arc pairs, corner order and reset checks of one mode's pair of models."""
    prefix = "" if mode == "func" else f"{mode} models: "
    key = "" if mode == "func" else f"{mode} "
    expected = tuple(f"{TOP}_{corner}" if mode == "func" else f"{TOP}_{mode}_{corner}" for corner in ("slow", "fast"))
    failures.check(key + "names", tuple(names) == expected,
                   f"{prefix}libraries {names[0]} at SS and {names[1]} at FF, named for the mode and corner")
    slow = clock_to_output(slow_pins)
    fast = clock_to_output(fast_pins)
    outputs = sorted(name for name, direction in ports.items() if direction == "output")
    unmodelled = sorted(name for name in outputs if not any((clock, name) in slow for clock in CLOCKS))
    failures.check(key + "outputs", not unmodelled,
                   f"{prefix}{len(outputs)} outputs, {len(unmodelled)} without a clock arc at SS {unmodelled[:5]}")
    failures.check(key + "pairs", set(slow) == set(fast),
                   f"{prefix}{len(slow)} clock-to-output arcs at SS, {len(fast)} at FF, same pairs")
    common = sorted(slow.keys() & fast.keys())
    slower = [pair for pair in common if fast[pair][0] >= slow[pair][0] or fast[pair][1] >= slow[pair][1]]
    failures.check(key + "order", bool(common) and not slower,
                   f"{prefix}every FF clock-to-output arc below its SS arc, least and largest entry "
                   f"({len(slower)} not {slower[:3]})")
    for side, label in ((0, "least"), (1, "largest")):
        ratios = [fast[pair][side] / slow[pair][side] for pair in common]
        if ratios:
            failures.note(f"{prefix}FF over SS, {label} entry of each arc: {min(ratios):.2f} to {max(ratios):.2f}")
    slow_periods = minimum_periods(slow_pins)
    fast_periods = minimum_periods(fast_pins)
    for clock in CLOCKS:
        failures.check(f"{key}period {clock}", clock in slow_periods and clock in fast_periods
                       and fast_periods[clock] < slow_periods[clock],
                       f"{prefix}{clock} minimum period {slow_periods.get(clock)} ps at SS, "
                       f"{fast_periods.get(clock)} ps at FF")
    for pair in REPORTED_ARCS:
        if pair in slow and pair in fast:
            failures.note(f"{prefix}{pair[0]} to {pair[1]}: {slow[pair][0]:.1f} to {slow[pair][1]:.1f} ps at SS, "
                          f"{fast[pair][0]:.1f} to {fast[pair][1]:.1f} ps at FF")

    # reset pins
    missing = []
    for corner, pins in (("SS", slow_pins), ("FF", fast_pins)):
        checks = input_checks(pins, RESET_CLOCKS)
        for pin, clock in RESET_CLOCKS.items():
            for kind in ("setup", "hold"):
                entries = checks.get((pin, clock, kind), {})
                if not entries.get("rise") or not entries.get("fall"):
                    missing.append(f"{pin} {kind} {corner}")
    failures.check(key + "reset", not missing,
                   f"{prefix}rst_n and ring_rst_n with setup and hold against their own clocks at SS and FF "
                   f"({len(missing)} missing {missing[:4]})")
    if mode != "func":
        return

    # The block bounds the reset pins without clock latency. A setup check
    # that credits the clock tree (about 340 ps at SS) reads below zero here,
    # where a path plus a setup time cannot.
    credited = []
    for corner, pins in (("SS", slow_pins), ("FF", fast_pins)):
        checks = input_checks(pins, RESET_CLOCKS)
        for pin, clock in RESET_CLOCKS.items():
            entries = checks.get((pin, clock, "setup"), {})
            values = entries.get("rise", []) + entries.get("fall", [])
            if values and min(values) < 0:
                credited.append(f"{pin} {corner} {min(values)}")
    failures.check("reset credit", not credited,
                   f"rst_n and ring_rst_n setup at SS and FF not below 0 ps, no clock tree credited "
                   f"({len(credited)} below {credited[:4]})")


def reset_bound_checks(failures, slow_pins, fast_pins, needs):
    """The functional models' reset setup against the block's own pin-to-first-stage need."""
    for corner, label, pins in (("slow", "SS", slow_pins), ("fast", "FF", fast_pins)):
        checks = input_checks(pins, RESET_CLOCKS)
        for pin, clock in RESET_CLOCKS.items():
            least = {}
            need = {}
            for edge in ("rise", "fall"):
                entries = checks.get((pin, clock, "setup"), {}).get(edge, [])
                least[edge] = min(entries) if entries else None
                reported = needs.get((corner, pin, edge))
                need[edge] = reported[1] if reported and reported[0] == clock else None
            held = all(least[edge] is not None and need[edge] is not None
                       and least[edge] >= need[edge] - NEED_TOLERANCE for edge in need)
            failures.check("reset bound", held,
                           f"{pin} setup at {label}, least entry rise/fall {least['rise']}/{least['fall']} ps, "
                           f"not below the block's own path to the first stage plus setup "
                           f"{need['rise']}/{need['fall']} ps")


def scan_checks(failures, ports, slow_pins, fast_pins):
    """Chain ends in the shift models: scan_in checks and scan_out arcs at both corners."""
    scan_in = sorted(name for name, direction in ports.items() if name.startswith("scan_in[") and direction == "input")
    scan_out = sorted(name for name, direction in ports.items()
                      if name.startswith("scan_out[") and direction == "output")
    unchecked = []
    undriven = []
    for corner, pins in (("SS", slow_pins), ("FF", fast_pins)):
        checks = input_checks(pins, set(scan_in))
        for name in scan_in:
            for kind in ("setup", "hold"):
                if not any(entries["rise"] and entries["fall"] for (pin, _, which), entries in checks.items()
                           if pin == name and which == kind):
                    unchecked.append(f"{name} {kind} {corner}")
        arcs = clock_to_output(pins)
        undriven += [f"{name} {corner}" for name in scan_out if not any((clock, name) in arcs for clock in CLOCKS)]
    failures.check("scan in", bool(scan_in) and not unchecked,
                   f"shift models: {len(scan_in)} scan inputs with setup and hold against a clock at SS and FF "
                   f"({len(unchecked)} missing {unchecked[:4]})")
    failures.check("scan out", bool(scan_out) and not undriven,
                   f"shift models: {len(scan_out)} scan outputs with a clock arc at SS and FF "
                   f"({len(undriven)} missing {undriven[:4]})")


def run_checks(views, failures):
    ports = views["ports"]
    size, pins, rects, pin_layers, obstructions = views["abstract"]
    width, height = views["die"]

    # abstract against the netlist and the die
    failures.check("size", size is not None and abs(size[0] - width) < 1e-3 and abs(size[1] - height) < 1e-3,
                   f"abstract size {size} against die {width:.3f} x {height:.3f} um")
    missing = sorted(set(ports) - set(pins))
    extra = sorted(set(pins) - set(ports) - SUPPLY_PINS)
    failures.check("ports", not missing,
                   f"{len(ports)} netlist ports, {len(missing)} missing from the abstract {missing[:5]}")
    failures.check("extra pins", not extra, f"{len(extra)} abstract pins not in the netlist {extra[:5]}")
    failures.check("supply pins", SUPPLY_PINS <= set(pins), f"supply pins {sorted(SUPPLY_PINS)} in the abstract")
    wrong = sorted(name for name, direction in ports.items() if name in pins and pins[name] != direction)
    failures.check("directions", not wrong, f"{len(wrong)} pins with another direction than the netlist {wrong[:5]}")
    inside = []
    for name in ports:
        for x0, y0, x1, y1 in rects.get(name, []):
            if not (min(x0, y0) <= 1e-6 or abs(x1 - width) <= 1e-6 or abs(y1 - height) <= 1e-6):
                inside.append(name)
    no_shape = sorted(name for name in ports if name in pins and not rects.get(name))
    failures.check("boundary", not inside and not no_shape,
                   f"signal pins on the boundary ({len(inside)} off it {inside[:5]}, {len(no_shape)} without a shape)")

    # The pin tables of the integration notes come from the final DEF, so
    # every signal pin of the abstract must have the DEF's shape and layer.
    placed = views["def_pins"]
    moved = []
    for name in ports:
        if name not in pins:
            continue
        shapes = placed.get(name, [])
        expected = {tuple(round(value, 3) for value in shape[1:]) for shape in shapes}
        found = {tuple(round(value, 3) for value in rect) for rect in rects.get(name, [])}
        layers = {shape[0] for shape in shapes}
        if not expected or found != expected or pin_layers.get(name) != layers:
            moved.append(name)
    failures.check("pin places", not moved,
                   f"signal pins at the final DEF's shapes and layers ({len(moved)} differ {moved[:5]})")
    signal_layers = {f"M{index}" for index in range(1, 8)}
    failures.check("obstructions", signal_layers <= obstructions,
                   f"obstructions on M1 to M7 ({sorted(obstructions & signal_layers)})")
    open_layers = sorted(obstructions & {"M8", "M9"})
    failures.check("open supply layers", not open_layers,
                   f"no obstruction on M8 and M9, over the supply pins ({open_layers})")
    supply_layers = sorted({layer for name in SUPPLY_PINS for layer in pin_layers.get(name, ())})
    failures.check("supply layers", supply_layers == ["M8", "M9"], f"supply pins on M8 and M9 ({supply_layers})")
    high_signals = sorted(name for name in ports if set(pin_layers.get(name, ())) & {"M8", "M9"})
    failures.check("high signals", not high_signals, f"{len(high_signals)} signal pins on M8 or M9 {high_signals[:5]}")

    # models at SS and FF
    slow_pins, fast_pins = views["models"]["func"]
    model_checks(failures, ports, slow_pins, fast_pins, "func", views["libraries"]["func"])
    if views["needs"] is None:
        failures.skip("reset setup against the block's own paths (no --reset-paths given)")
    else:
        reset_bound_checks(failures, slow_pins, fast_pins, views["needs"])

    # shift models
    if "shift" not in views["models"]:
        failures.skip("shift models (no --shift-slow-lib and --shift-fast-lib given)")
    else:
        slow_pins, fast_pins = views["models"]["shift"]
        model_checks(failures, ports, slow_pins, fast_pins, "shift", views["libraries"]["shift"])
        scan_checks(failures, ports, slow_pins, fast_pins)


# probes: bad views that each check must fail on

def strip_timing(model, pin):
    """The pin with no timing groups."""
    model[pin] = model[pin].split("timing()")[0]


def retype(model, pin, old, new):
    model[pin] = model[pin].replace(f"timing_type : {old};", f"timing_type : {new};")


def lower_setup(model, pin, delta):
    """Every setup entry of the pin lowered by delta, as when the clock tree is credited."""
    def lower(match):
        return "values(" + re.sub(r"-?\d+(?:\.\d+)?", lambda number: f"{float(number.group(0)) - delta:.2f}",
                                  match.group(1)) + ")"

    body = model[pin]
    for _, timing in timing_groups(body):
        if re.search(r"timing_type\s*:\s*setup_rising\b", timing):
            body = body.replace(timing, re.sub(r"values\(([^)]*)\)", lower, timing))
    model[pin] = body


def set_abstract(views, index, value):
    abstract = list(views["abstract"])
    abstract[index] = value
    views["abstract"] = tuple(abstract)


def probes(views):
    """(check key, bad input, change) for every check."""
    size = views["abstract"][0]
    func_slow, func_fast = views["models"]["func"]
    shift_slow, shift_fast = views["models"]["shift"]
    return [
        ("size", "abstract one site wider than the die",
         lambda v: set_abstract(v, 0, (size[0] + 0.054, size[1]))),
        ("ports", "m_axis_tvalid left out of the abstract",
         lambda v: v["abstract"][1].pop("m_axis_tvalid")),
        ("extra pins", "a pin that the netlist does not have",
         lambda v: v["abstract"][1].update(spare_in="input")),
        ("supply pins", "no VSS pin",
         lambda v: v["abstract"][1].pop("VSS")),
        ("directions", "rst_n as an output",
         lambda v: v["abstract"][1].update(rst_n="output")),
        ("boundary", "rst_n's shape inside the die",
         lambda v: v["abstract"][2].update(rst_n=[(10.0, 10.0, 10.1, 10.1)])),
        ("pin places", "rst_n one M4 track (0.048 um) north of its place in the DEF",
         lambda v: v["abstract"][2].update(rst_n=[(x0, y0 + 0.048, x1, y1 + 0.048)
                                                  for x0, y0, x1, y1 in v["abstract"][2]["rst_n"]])),
        ("obstructions", "no obstruction on M3",
         lambda v: v["abstract"][4].discard("M3")),
        ("open supply layers", "the writer's fully blocked abstract (M8 and M9 obstructed)",
         lambda v: v["abstract"][4].update({"M8", "M9"})),
        ("supply layers", "VDD also on M7",
         lambda v: v["abstract"][3]["VDD"].add("M7")),
        ("high signals", "rst_n on M9",
         lambda v: v["abstract"][3]["rst_n"].add("M9")),
        ("names", "the shift model at SS given as the functional one",
         lambda v: v["libraries"].update(func=("mimo_dec_shift_slow", "mimo_dec_fast"))),
        ("outputs", "no arc to m_axis_tvalid at SS",
         lambda v: strip_timing(v["models"]["func"][0], "m_axis_tvalid")),
        ("pairs", "no arc to ring_out_valid at FF",
         lambda v: strip_timing(v["models"]["func"][1], "ring_out_valid")),
        ("order", "SS and FF models swapped",
         lambda v: v["models"].update(func=(func_fast, func_slow))),
        ("period clk", "no minimum period of clk at FF",
         lambda v: retype(v["models"]["func"][1], "clk", "minimum_period", "min_pulse_width")),
        ("period ring_clk", "no minimum period of ring_clk at SS",
         lambda v: retype(v["models"]["func"][0], "ring_clk", "minimum_period", "min_pulse_width")),
        ("reset", "no hold check on rst_n at FF",
         lambda v: retype(v["models"]["func"][1], "rst_n", "hold_rising", "hold_falling")),
        ("reset credit", "rst_n setup at SS crediting 340 ps of clock tree, as the writer gives it",
         lambda v: lower_setup(v["models"]["func"][0], "rst_n", 340.0)),
        ("reset bound", "ring_rst_n setup at FF crediting 5 ps of clock tree",
         lambda v: lower_setup(v["models"]["func"][1], "ring_rst_n", 5.0)),
        ("shift names", "the functional models given as the shift ones",
         lambda v: v["libraries"].update(shift=("mimo_dec_slow", "mimo_dec_fast"))),
        ("shift outputs", "no arc to m_axis_tlast at SS in shift",
         lambda v: strip_timing(v["models"]["shift"][0], "m_axis_tlast")),
        ("shift pairs", "no arc to ring_out_data[0] at FF in shift",
         lambda v: strip_timing(v["models"]["shift"][1], "ring_out_data[0]")),
        ("shift order", "shift SS and FF models swapped",
         lambda v: v["models"].update(shift=(shift_fast, shift_slow))),
        ("shift period clk", "no minimum period of clk at SS in shift",
         lambda v: retype(v["models"]["shift"][0], "clk", "minimum_period", "min_pulse_width")),
        ("shift period ring_clk", "no minimum period of ring_clk at FF in shift",
         lambda v: retype(v["models"]["shift"][1], "ring_clk", "minimum_period", "min_pulse_width")),
        ("shift reset", "no setup check on ring_rst_n at SS in shift",
         lambda v: retype(v["models"]["shift"][0], "ring_rst_n", "setup_rising", "setup_falling")),
        ("scan in", "no checks on scan_in[3] at SS in shift",
         lambda v: strip_timing(v["models"]["shift"][0], "scan_in[3]")),
        ("scan out", "no arc to scan_out[5] at FF in shift",
         lambda v: strip_timing(v["models"]["shift"][1], "scan_out[5]")),
    ]


def run_probes(views):
    baseline = Failures(quiet=True)
    run_checks(views, baseline)
    if baseline.items:
        print(f"the views fail {len(baseline.items)} checks as they are, so the probes cannot run: {baseline.items[:3]}")
        return 1
    found = probes(views)
    uncovered = sorted(baseline.checked - {key for key, _, _ in found})
    missed = []
    for key, description, change in found:
        # No probe changes the DEF's pins, so the copies share them.
        bad = copy.deepcopy(views, {id(views["def_pins"]): views["def_pins"]})
        change(bad)
        failures = Failures(quiet=True)
        run_checks(bad, failures)
        caught = key in failures.keys
        print(("ok    " if caught else "FAIL  ") + f"{key}: fails on {description}")
        if not caught:
            missed.append(key)
    for key in uncovered:
        print(f"FAIL  {key}: no probe")
    total = len(missed) + len(uncovered)
    print(f"PROBES PASS ({len(found)})" if not total else f"PROBES FAIL ({total})")
    return 1 if total else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--netlist", required=True, help="synthesized netlist")
    parser.add_argument("--slow-lib", required=True)
    parser.add_argument("--fast-lib", required=True)
    parser.add_argument("--shift-slow-lib", help="scan shift model at SS")
    parser.add_argument("--shift-fast-lib", help="scan shift model at FF")
    parser.add_argument("--reset-paths", action="append",
                        help="reset path report of a functional model session (once for each corner)")
    parser.add_argument("--probe", action="store_true",
                        help="check that every check fails on a bad copy of the views, instead of checking them")
    arguments = parser.parse_args()
    if bool(arguments.shift_slow_lib) != bool(arguments.shift_fast_lib):
        parser.error("--shift-slow-lib and --shift-fast-lib go together")
    if arguments.probe and not (arguments.shift_slow_lib and arguments.reset_paths):
        parser.error("--probe needs the shift models and the reset path reports")

    views = {
        "ports": netlist_ports(arguments.netlist),
        "abstract": read_abstract(arguments.lef),
        "die": die_size(arguments.def_file),
        "def_pins": def_pins(arguments.def_file),
        "models": {"func": (read_model(arguments.slow_lib), read_model(arguments.fast_lib))},
        "libraries": {"func": (library_name(arguments.slow_lib), library_name(arguments.fast_lib))},
        "needs": read_reset_paths(arguments.reset_paths) if arguments.reset_paths else None,
    }
    if arguments.shift_slow_lib:
        views["models"]["shift"] = (read_model(arguments.shift_slow_lib), read_model(arguments.shift_fast_lib))
        views["libraries"]["shift"] = (library_name(arguments.shift_slow_lib), library_name(arguments.shift_fast_lib))
    if arguments.probe:
        return run_probes(views)

    failures = Failures()
    run_checks(views, failures)
    print("VIEWS PASS" if not failures.items else f"VIEWS FAIL ({len(failures.items)})")
    return 1 if failures.items else 0


if __name__ == "__main__":
    sys.exit(main())
