#!/usr/bin/env python3
"""FF hold of a sign-off run, register to register apart from the port paths."""

import argparse
import math
import re
import sys
from pathlib import Path

# Record kinds of the timing facts (sta.tsv). Only slack, worst, port, sdc
# and end are read; any other kind stops the parse, so that a new record
# is looked at before it is passed over.
KNOWN_KINDS = {
    "call", "cell", "cell_arc", "clock", "derived", "diode", "end", "included", "loaded", "macro_pin",
    "nearest", "no_view", "origin", "pad", "pin_latency", "port", "reference", "register", "sdc", "sink",
    "slack", "unannotated", "warning", "width", "worst",
}
SIDES = {"min", "max"}


class ParseError(Exception):
    pass


def number(text, where):
    try:
        value = float(text)
    except ValueError:
        raise ParseError(f"{where}: '{text}' is not a number") from None
    if not math.isfinite(value):
        raise ParseError(f"{where}: '{text}' is not a finite number")
    return value


def read_facts(path):
    """Hold checks, ports, minimum port delays and the worst hold of one sta.tsv."""
    checks = []
    ports = {}
    min_delays = {}
    worst = None
    ended = False
    with open(path) as handle:
        for index, line in enumerate(handle, 1):
            where = f"{path}:{index}"
            fields = line.rstrip("\n").split("\t")
            kind = fields[0]
            if ended:
                raise ParseError(f"{where}: line after the end record")
            if kind not in KNOWN_KINDS:
                raise ParseError(f"{where}: record kind '{kind}' not understood")
            if kind == "end":
                if len(fields) != 1:
                    raise ParseError(f"{where}: end record not understood: {line.strip()}")
                ended = True
            elif kind == "slack":
                if len(fields) != 7 or fields[1] not in SIDES or fields[3] not in ("0", "1") or not fields[5]:
                    raise ParseError(f"{where}: slack record not understood: {line.strip()}")
                if fields[1] == "min":
                    if not fields[6]:
                        raise ParseError(f"{where}: hold check without a startpoint: {line.strip()}")
                    checks.append({
                        "role": fields[2],
                        "endpoint_is_port": fields[3] == "1",
                        "slack": number(fields[4], where) * 1000.0,
                        "endpoint": fields[5],
                        "startpoint": fields[6],
                    })
            elif kind == "worst":
                if len(fields) != 3 or fields[1] not in SIDES:
                    raise ParseError(f"{where}: worst record not understood: {line.strip()}")
                if fields[1] == "min":
                    worst = number(fields[2], where) * 1000.0
            elif kind == "port":
                if len(fields) < 6 or fields[2] not in ("input", "output", "tristate", "bidirect"):
                    raise ParseError(f"{where}: port record not understood: {line.strip()}")
                ports[fields[1]] = fields[2]
            elif kind == "sdc" and len(fields) > 1 and fields[1] in ("set_input_delay", "set_output_delay"):
                options = fields[3:]
                targets = [field for field in options if field.startswith("ports:")]
                if len(targets) != 1 or not options or options[-1] != targets[0]:
                    raise ParseError(f"{where}: {fields[1]} not understood: {line.strip()}")
                value = number(fields[2], where) * 1000.0
                if "-max" in options and "-min" not in options:
                    continue
                for port in targets[0][len("ports:"):].split():
                    key = (fields[1], port)
                    min_delays[key] = min(value, min_delays.get(key, value))
    if not ended:
        raise ParseError(f"{path}: no end record, the file is cut short")
    if not checks:
        raise ParseError(f"{path}: no hold check")
    if worst is None:
        raise ParseError(f"{path}: no worst hold record")
    if not ports:
        raise ParseError(f"{path}: no port record")
    least = min(check["slack"] for check in checks)
    if abs(least - worst) > 0.01:
        raise ParseError(f"{path}: worst hold record {worst:.3f} ps, least hold check {least:.3f} ps")
    return checks, ports, min_delays


def read_report(path):
    """(endpoint pin, slack in ps) of each path in a hold report, and the
    timer's messages ahead of the first path."""
    text = Path(path).read_text()
    blocks = re.split(r"^(?=Startpoint: )", text, flags=re.M)
    messages = [line for line in blocks[0].splitlines() if line.strip()]
    for line in messages:
        if not re.match(r"^\[(?:WARNING|INFO) [A-Z]+-\d+\] ", line):
            raise ParseError(f"{path}: line ahead of the first path not understood: {line}")
    paths = []
    for block in blocks[1:]:
        head = block.splitlines()[0]
        if not re.search(r"^Path Type: min$", block, re.M):
            raise ParseError(f"{path}: path '{head}' is no min path")
        arrival = re.search(r"^.*\s(\S+) \([^)]*\)\n\s+-?[0-9.]+\s+data arrival time$", block, re.M)
        slack = re.findall(r"^\s+(-?[0-9.]+)\s+slack \((?:MET|VIOLATED)\)$", block, re.M)
        if not arrival or len(slack) != 1:
            raise ParseError(f"{path}: path '{head}' gives no endpoint pin or slack")
        paths.append((arrival.group(1), number(slack[0], path) * 1000.0))
    if not paths:
        raise ParseError(f"{path}: no path")
    return paths, messages


def split_mode(folder):
    checks, ports, min_delays = read_facts(folder / "sta.tsv")
    slacks = {}
    for check in checks:
        slacks.setdefault(check["endpoint"], []).append(check["slack"])
    report, messages = read_report(folder / "hold.rpt")
    for endpoint, slack in report:
        if endpoint not in slacks:
            raise ParseError(f"{folder / 'hold.rpt'}: endpoint {endpoint} has no hold check in sta.tsv")
        # The report gives 0.1 ps, the facts a thousandth of that.
        if min(abs(slack - value) for value in slacks[endpoint]) > 0.06:
            raise ParseError(f"{folder / 'hold.rpt'}: {endpoint} at {slack:.1f} ps, sta.tsv "
                             f"{', '.join(f'{value:.3f}' for value in slacks[endpoint])} ps")
    least = min(check["slack"] for check in checks)
    if min(slack for _, slack in report) - least > 0.06:
        raise ParseError(f"{folder / 'hold.rpt'}: worst path {min(slack for _, slack in report):.1f} ps, "
                         f"sta.tsv {least:.3f} ps")

    groups = {"register": [], "input": [], "output": []}
    for check in checks:
        endpoint_port = check["endpoint_is_port"]
        if endpoint_port != (check["endpoint"] in ports):
            raise ParseError(f"{folder / 'sta.tsv'}: endpoint {check['endpoint']} is marked "
                             f"{'a port' if endpoint_port else 'a pin'} against the port records")
        if endpoint_port:
            if ports[check["endpoint"]] == "input":
                raise ParseError(f"{folder / 'sta.tsv'}: hold check ends at input port {check['endpoint']}")
            check["budget"] = min_delays.get(("set_output_delay", check["endpoint"]))
            groups["output"].append(check)
        elif check["startpoint"] in ports:
            check["budget"] = min_delays.get(("set_input_delay", check["startpoint"]))
            groups["input"].append(check)
        else:
            groups["register"].append(check)
    for kind in ("input", "output"):
        for check in groups[kind]:
            if check["budget"] is None:
                port = check["startpoint"] if kind == "input" else check["endpoint"]
                raise ParseError(f"{folder / 'sta.tsv'}: port {port} has no minimum {kind} delay")
    if not groups["register"]:
        raise ParseError(f"{folder / 'sta.tsv'}: no register-to-register hold check")
    return groups, len(report), messages


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--run", required=True, type=Path, help="sign-off run folder")
    parser.add_argument("--mode", action="append", help="modes to read (default: func and shift)")
    parser.add_argument("--corner", default="FF")
    parser.add_argument("--bound", type=float, help="least register-to-register hold slack, ps")
    arguments = parser.parse_args()
    modes = arguments.mode or ["func", "shift"]

    print(f"FF hold by kind of path, sign-off run {arguments.run}")
    failures = []
    for mode in modes:
        folder = arguments.run / "timing" / mode / arguments.corner
        try:
            groups, reported, messages = split_mode(folder)
        except (OSError, ParseError) as error:
            print(f"HOLD SPLIT FAIL: {mode}: {error}")
            return 1
        counts = ", ".join(f"{len(groups[kind])} {label}" for kind, label in
                           (("register", "register to register"), ("input", "from input ports"),
                            ("output", "to output ports")))
        print(f"mode {mode}, {arguments.corner}: {counts}; {reported} report paths agree with sta.tsv")
        for message in messages:
            print(f"  note: hold.rpt begins with {message}")
        for kind, label in (("register", "register to register"), ("input", "input port to register"),
                            ("output", "register to output port")):
            if not groups[kind]:
                print(f"  {label:<24} none")
                continue
            check = min(groups[kind], key=lambda item: item["slack"])
            line = f"  {label:<24} {check['slack']:+.2f} ps at {check['endpoint']} from {check['startpoint']}"
            if kind == "input":
                line += f", min input delay {check['budget']:.0f} ps"
            elif kind == "output":
                line += f", min output delay {check['budget']:.0f} ps"
            print(line)
        buses = {}
        for kind in ("input", "output"):
            for check in groups[kind]:
                port = check["startpoint"] if kind == "input" else check["endpoint"]
                bus = re.sub(r"\[\d+\]$", "[*]", port)
                if bus not in buses or check["slack"] < buses[bus]["slack"]:
                    buses[bus] = check
        for bus in sorted(buses):
            check = buses[bus]
            print(f"    {bus:<22} {check['slack']:+.2f} ps at {check['endpoint']} from {check['startpoint']}")
        if arguments.bound is not None:
            check = min(groups["register"], key=lambda item: item["slack"])
            if check["slack"] < arguments.bound:
                failures.append(f"{mode}: register to register {check['slack']:+.2f} ps at {check['endpoint']} "
                                f"from {check['startpoint']}, under {arguments.bound:g} ps")

    if arguments.bound is None:
        print("register-to-register bound: none for this layout")
        return 0
    for failure in failures:
        print(f"HOLD SPLIT FAIL: {failure}")
    if failures:
        return 1
    print(f"HOLD SPLIT PASS: register to register at least {arguments.bound:g} ps in {' and '.join(modes)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
