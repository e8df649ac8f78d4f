#!/usr/bin/env python3
"""Holds the hand-off views of mimo_dec to the synthesized ports, the die and each other."""

import argparse
import re
import sys
from pathlib import Path

TOP = "mimo_dec"
SUPPLY_PINS = {"VDD", "VSS"}
CLOCKS = ("clk", "ring_clk")
REPORTED_ARCS = (("clk", "m_axis_tvalid"), ("ring_clk", "ring_out_valid"))
PORT_DECLARATION = re.compile(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?([\w$]+)\s*;", re.M)


class Failures:
    def __init__(self):
        self.items = []

    def check(self, condition, text):
        print(("ok    " if condition else "FAIL  ") + text)
        if not condition:
            self.items.append(text)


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


def numbers(table_body):
    return [float(value) for value in re.findall(r"-?\d+(?:\.\d+)?(?:[eE]-?\d+)?",
                                                " ".join(re.findall(r'"([^"]*)"', table_body)))]


def read_model(path):
    """Pins of the top cell, each with its Liberty group body; the time unit must be ps."""
    text = Path(path).read_text()
    unit = re.search(r'time_unit\s*:\s*"([^"]+)"', text)
    if not unit or unit.group(1) != "1ps":
        raise SystemExit(f"{path}: time unit is not 1ps")
    cells = [body for name, body in groups(text, "cell") if name == TOP]
    if len(cells) != 1:
        raise SystemExit(f"{path}: expected one cell {TOP}, found {len(cells)}")
    return groups(cells[0], "pin")


def minimum_periods(pins):
    """{clock: minimum period} in ps."""
    periods = {}
    for pin, body in pins:
        for _, timing in groups(body, "timing"):
            if re.search(r"timing_type\s*:\s*minimum_period\b", timing):
                values = [value for _, table in groups(timing, "rise_constraint") for value in numbers(table)]
                if not values:
                    raise SystemExit(f"minimum period of {pin} has no value")
                periods[pin] = max(values)
    return periods


def clock_to_output(pins):
    """{(clock, output pin): (least, largest) table entry of its clock-to-output arcs} in ps."""
    arcs = {}
    for pin, body in pins:
        if not re.search(r"direction\s*:\s*output", body):
            continue
        for _, timing in groups(body, "timing"):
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


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--netlist", required=True, help="synthesized netlist")
    parser.add_argument("--slow-lib", required=True)
    parser.add_argument("--fast-lib", required=True)
    arguments = parser.parse_args()
    failures = Failures()

    # abstract against the netlist and the die
    ports = netlist_ports(arguments.netlist)
    size, pins, rects, pin_layers, obstructions = read_abstract(arguments.lef)
    width, height = die_size(arguments.def_file)
    failures.check(size is not None and abs(size[0] - width) < 1e-3 and abs(size[1] - height) < 1e-3,
                   f"abstract size {size} against die {width:.3f} x {height:.3f} um")
    missing = sorted(set(ports) - set(pins))
    extra = sorted(set(pins) - set(ports) - SUPPLY_PINS)
    failures.check(not missing, f"{len(ports)} netlist ports, {len(missing)} missing from the abstract {missing[:5]}")
    failures.check(not extra, f"{len(extra)} abstract pins not in the netlist {extra[:5]}")
    failures.check(SUPPLY_PINS <= set(pins), f"supply pins {sorted(SUPPLY_PINS)} in the abstract")
    wrong = sorted(name for name, direction in ports.items() if name in pins and pins[name] != direction)
    failures.check(not wrong, f"{len(wrong)} pins with another direction than the netlist {wrong[:5]}")
    inside = []
    for name in ports:
        for x0, y0, x1, y1 in rects.get(name, []):
            if not (min(x0, y0) <= 1e-6 or abs(x1 - width) <= 1e-6 or abs(y1 - height) <= 1e-6):
                inside.append(name)
    no_shape = sorted(name for name in ports if name in pins and not rects.get(name))
    failures.check(not inside and not no_shape,
                   f"signal pins on the boundary ({len(inside)} off it {inside[:5]}, {len(no_shape)} without a shape)")
    signal_layers = {f"M{index}" for index in range(1, 8)}
    failures.check(signal_layers <= obstructions, f"obstructions on M1 to M7 ({sorted(obstructions & signal_layers)})")
    open_layers = sorted(obstructions & {"M8", "M9"})
    failures.check(not open_layers, f"no obstruction on M8 and M9, over the supply pins ({open_layers})")
    supply_layers = sorted({layer for name in SUPPLY_PINS for layer in pin_layers.get(name, ())})
    failures.check(supply_layers == ["M8", "M9"], f"supply pins on M8 and M9 ({supply_layers})")
    high_signals = sorted(name for name in ports if set(pin_layers.get(name, ())) & {"M8", "M9"})
    failures.check(not high_signals, f"{len(high_signals)} signal pins on M8 or M9 {high_signals[:5]}")

    # models at SS and FF
    slow_pins = read_model(arguments.slow_lib)
    fast_pins = read_model(arguments.fast_lib)
    slow = clock_to_output(slow_pins)
    fast = clock_to_output(fast_pins)
    outputs = sorted(name for name, direction in ports.items() if direction == "output")
    unmodelled = sorted(name for name in outputs if not any((clock, name) in slow for clock in CLOCKS))
    failures.check(not unmodelled, f"{len(outputs)} outputs, {len(unmodelled)} without a clock arc at SS {unmodelled[:5]}")
    failures.check(set(slow) == set(fast), f"{len(slow)} clock-to-output arcs at SS, {len(fast)} at FF, same pairs")
    common = sorted(slow.keys() & fast.keys())
    slower = [key for key in common if fast[key][0] >= slow[key][0] or fast[key][1] >= slow[key][1]]
    failures.check(bool(common) and not slower,
                   f"every FF clock-to-output arc below its SS arc, least and largest entry ({len(slower)} not {slower[:3]})")
    for side, label in ((0, "least"), (1, "largest")):
        ratios = [fast[key][side] / slow[key][side] for key in common]
        if ratios:
            print(f"      FF over SS, {label} entry of each arc: {min(ratios):.2f} to {max(ratios):.2f}")
    slow_periods = minimum_periods(slow_pins)
    fast_periods = minimum_periods(fast_pins)
    for clock in CLOCKS:
        failures.check(clock in slow_periods and clock in fast_periods
                       and fast_periods[clock] < slow_periods[clock],
                       f"{clock} minimum period {slow_periods.get(clock)} ps at SS, {fast_periods.get(clock)} ps at FF")
    for key in REPORTED_ARCS:
        if key in slow and key in fast:
            print(f"      {key[0]} to {key[1]}: {slow[key][0]:.1f} to {slow[key][1]:.1f} ps at SS, "
                  f"{fast[key][0]:.1f} to {fast[key][1]:.1f} ps at FF")

    print("VIEWS PASS" if not failures.items else f"VIEWS FAIL ({len(failures.items)})")
    return 1 if failures.items else 0


if __name__ == "__main__":
    sys.exit(main())
