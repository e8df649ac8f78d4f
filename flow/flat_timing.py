#!/usr/bin/env python3
"""Tables of the block timed flat in its parent and from its models, with the model bound and flat hold."""

import argparse
import hashlib
import math
import re
import statistics
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import hold_split  # noqa: E402

WAYS = ("flat", "model")
MODES = ("func", "shift")
CORNERS = ("slow", "fast")
CHECKS = (("setup", "setup_ps"), ("hold", "hold_ps"))
INTERFACES = ("ingress", "ingress ready", "egress", "egress ready", "ring in", "ring out", "scan in", "scan out",
              "core reset", "ring reset")
# checks that the parent's constraints waive, as the block's do: hold from
# either reset's source, and hold on chain 0's entry into the ring domain
WAIVED = {("func", "hold", "rst_n"), ("func", "hold", "ring_rst_n"), ("func", "hold", "scan_in[0]")}
PORT_FIELDS = ["port", "interface", "setup_ps", "setup_endpoint", "hold_ps", "hold_endpoint", "wire_ps"]


class Failure(Exception):
    pass


def slack(text, where):
    try:
        value = float(text)
    except ValueError:
        raise Failure(f"{where}: '{text}' is not a slack") from None
    if not math.isfinite(value):
        raise Failure(f"{where}: '{text}' is not a finite slack")
    return value


def read_table(path, fields):
    if not path.is_file():
        raise Failure(f"{path} not found")
    lines = path.read_text().splitlines()
    if not lines or lines[0].split("\t") != fields:
        raise Failure(f"{path}: header is not {' '.join(fields)}")
    rows = []
    for number, line in enumerate(lines[1:], 2):
        values = line.split("\t")
        if len(values) != len(fields):
            raise Failure(f"{path}:{number}: {len(values)} fields, {len(fields)} expected")
        rows.append(dict(zip(fields, values)))
    return rows


def read_summary(path):
    if not path.is_file():
        raise Failure(f"{path} not found, the session stopped")
    text = path.read_text()
    match = re.search(r"^worst setup (\S+) ps, worst hold (\S+) ps$", text, re.M)
    if not match:
        raise Failure(f"{path}: no worst setup and hold line")
    return slack(match.group(1), path), slack(match.group(2), path)


def read_arrivals(path):
    """{clock: (registers, mean arrival, neighbours' latency)} of a flat session's summary."""
    found = {}
    for clock, count, mean, latency in re.findall(
            r"^mean (\S+) arrival at (\d+) port registers (\S+) ps, neighbours' latency (\S+) ps$",
            path.read_text(), re.M):
        found[clock] = (int(count), slack(mean, path), slack(latency, path))
    if sorted(found) != ["clk", "ring_clk"]:
        raise Failure(f"{path}: no mean arrival at the port registers of both clocks")
    return found


def read_session(folder, mode, ports):
    """{port: {check: slack or None}} of one session, every parent port present."""
    rows = read_table(folder / "ports.tsv", PORT_FIELDS)
    found = {}
    for number, row in enumerate(rows, 2):
        where = f"{folder / 'ports.tsv'}:{number}"
        if row["port"] not in ports:
            raise Failure(f"{where}: port {row['port']} is no port of the parent")
        if row["interface"] != ports[row["port"]]:
            raise Failure(f"{where}: {row['port']} under {row['interface']}, the parent says {ports[row['port']]}")
        values = {}
        for check, field in CHECKS:
            if row[field] == "none":
                if (mode, check, row["port"]) not in WAIVED:
                    raise Failure(f"{where}: {row['port']} has no {check} path")
                values[check] = None
            else:
                if (mode, check, row["port"]) in WAIVED:
                    raise Failure(f"{where}: {row['port']} has a {check} path that the constraints waive")
                values[check] = slack(row[field], where)
        values["wire"] = slack(row["wire_ps"], where)
        found[row["port"]] = values
    missing = sorted(set(ports) - set(found))
    if missing:
        raise Failure(f"{folder / 'ports.tsv'}: {len(missing)} ports not timed, such as {missing[0]}")
    return found


def register_hold(folder):
    rows = read_table(folder / "register_hold.tsv", ["endpoint", "slack_ps", "startpoint"])
    if not rows:
        raise Failure(f"{folder / 'register_hold.tsv'}: no register-to-register hold path")
    slacks = {}
    for number, row in enumerate(rows, 2):
        if not row["endpoint"].startswith("u_block/"):
            raise Failure(f"{folder / 'register_hold.tsv'}:{number}: endpoint {row['endpoint']} outside the block")
        slacks[row["endpoint"][len("u_block/"):]] = (slack(row["slack_ps"], folder), row["startpoint"])
    return slacks


def table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    return "\n".join(lines + [rule])


def signed(value):
    return "none" if value is None else f"{value:+.2f}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--run", required=True, type=Path, help="flat-timing folder with parent/ and the sessions")
    parser.add_argument("--bound", required=True, type=float, help="most a model may read above flat timing, ps")
    parser.add_argument("--signoff", required=True, type=Path, help="sign-off run of the block alone")
    parser.add_argument("--def", dest="def_file", required=True, type=Path, help="the layout's final DEF")
    arguments = parser.parse_args()

    failures = []
    try:
        parent = read_table(arguments.run / "parent" / "ports.tsv", ["port", "direction", "interface", "neighbour", "clock"])
        ports = {row["port"]: row["interface"] for row in parent}
        directions = {row["port"]: row["direction"] for row in parent}
        for kind in INTERFACES:
            if kind not in ports.values():
                raise Failure(f"the parent has no port of interface {kind}")
        sessions = {}
        worst = {}
        for way in WAYS:
            for mode in MODES:
                for corner in CORNERS:
                    folder = arguments.run / f"{way}_{mode}_{corner}"
                    worst[(way, mode, corner)] = read_summary(folder / "summary.rpt")
                    sessions[(way, mode, corner)] = read_session(folder, mode, ports)
        registers = {mode: register_hold(arguments.run / f"flat_{mode}_fast") for mode in MODES}
        arrivals = {corner: read_arrivals(arguments.run / f"flat_func_{corner}" / "summary.rpt") for corner in CORNERS}
        alone = {}
        for mode in MODES:
            groups, _, _ = hold_split.split_mode(arguments.signoff / "timing" / mode / "FF")
            alone[mode] = {}
            for check in groups["register"]:
                previous = alone[mode].get(check["endpoint"])
                if previous is None or check["slack"] < previous[0]:
                    alone[mode][check["endpoint"]] = (check["slack"], check["startpoint"])
    except (Failure, hold_split.ParseError, OSError) as error:
        print(f"FLAT TIMING FAIL: {error}")
        return 1

    checksum = hashlib.md5(arguments.def_file.read_bytes()).hexdigest()
    print(f"mimo_dec in its timing parent, flat and from its models: {arguments.run}")
    print(f"layout {arguments.def_file} (md5 {checksum}), block alone from sign-off run {arguments.signoff}")
    print(f"model bound: a model may read at most {arguments.bound:.2f} ps more slack than flat timing")
    print()

    # worst of each session over the whole parent
    rows = []
    for way in WAYS:
        for mode in MODES:
            for corner in CORNERS:
                setup, hold = worst[(way, mode, corner)]
                rows.append((way, mode, "SS" if corner == "slow" else "FF", f"{setup:+.2f}", f"{hold:+.2f}"))
                if way == "flat" and hold < 0:
                    failures.append(f"flat hold {hold:+.2f} ps in the parent, {mode} mode at "
                                    f"{'SS' if corner == 'slow' else 'FF'}, below 0 ps")
    print("Worst slack over the whole parent (ps)")
    print(table(("Block", "Mode", "Corner", "Setup", "Hold"), rows))
    print()

    # the neighbours' clocks against the block's port registers
    rows = []
    for corner in CORNERS:
        for clock in ("clk", "ring_clk"):
            count, mean, latency = arrivals[corner][clock]
            rows.append((clock, "SS" if corner == "slow" else "FF", str(count), f"{mean:.2f}", f"{latency:.2f}",
                         f"{latency - mean:+.2f}"))
    print("Clock arrival in the flat parent, functional mode (ps): the block's port registers on the ports' worst "
          "setup paths, midway between early and late, against the neighbours' latency")
    print(table(("Clock", "Corner", "Registers", "Mean arrival", "Neighbours", "Neighbours - mean"), rows))
    print()

    # each interface, its worst port
    for mode in MODES:
        rows = []
        for kind in INTERFACES:
            members = [port for port, owner in ports.items() if owner == kind]
            row = [kind, str(len(members))]
            for check, corner in (("setup", "slow"), ("hold", "fast")):
                flat = sessions[("flat", mode, corner)]
                model = sessions[("model", mode, corner)]
                timed = [port for port in members if flat[port][check] is not None]
                if not timed:
                    if all((mode, check, port) in WAIVED for port in members):
                        row += ["waived", "-", "-", "-"]
                        continue
                    failures.append(f"{mode}: interface {kind} has no {check} path")
                    row += ["none", "-", "-", "-"]
                    continue
                port = min(timed, key=lambda name: flat[name][check])
                row += [port, signed(flat[port][check]), signed(model[port][check]),
                        signed(model[port][check] - flat[port][check])]
            # the most optimistic reading of the model, over every bit, check and corner
            spread = []
            for corner in CORNERS:
                for check, _ in CHECKS:
                    for port in members:
                        flat = sessions[("flat", mode, corner)][port][check]
                        model = sessions[("model", mode, corner)][port][check]
                        if (flat is None) != (model is None):
                            failures.append(f"{mode} {corner}: {port} {check} is timed "
                                            f"{'flat' if model is None else 'in the model'} alone")
                        elif flat is not None:
                            spread.append((model - flat, port, check, corner))
            high = max(spread) if spread else None
            low = min(spread) if spread else None
            row.append("-" if high is None else f"{high[0]:+.2f} ({high[1]} {high[2]} "
                       f"{'SS' if high[3] == 'slow' else 'FF'})")
            row.append("-" if low is None else f"{low[0]:+.2f}")
            rows.append(row)
            if high is not None and high[0] > arguments.bound:
                failures.append(f"{mode}: model more optimistic than flat by {high[0]:.2f} ps at {high[1]} "
                                f"({high[2]}, {'SS' if high[3] == 'slow' else 'FF'}), over the bound of "
                                f"{arguments.bound:.2f} ps")
        print(f"Mode {mode}: worst port of each interface, setup at SS and hold at FF, flat and from the model (ps)")
        print(table(("Interface", "Bits", "Setup port", "Flat", "Model", "Model - flat", "Hold port", "Flat", "Model",
                     "Model - flat", "Most optimistic model - flat, all bits, checks and corners",
                     "Most pessimistic"), rows))
        print()

    # the port nets, which a model lumps into its pins
    for direction, label in (("input", "a neighbour and the block's first cell"),
                             ("output", "the block's last cell and a neighbour")):
        wire, port = max((values["wire"], port) for port, values in sessions[("flat", "func", "slow")].items()
                         if directions[port] == direction)
        print(f"Largest late wire between {label}, flat at SS: {wire:.2f} ps ({port})")
    print()

    # flat hold at every port, both corners
    for mode in MODES:
        for corner in CORNERS:
            flat = sessions[("flat", mode, corner)]
            low = min((values["hold"], port) for port, values in flat.items() if values["hold"] is not None)
            if low[0] < 0:
                failures.append(f"flat hold {low[0]:+.2f} ps at {low[1]}, {mode} mode at "
                                f"{'SS' if corner == 'slow' else 'FF'}, below 0 ps")

    # register to register inside the block, flat against the block alone
    rows = []
    for mode in MODES:
        flat = registers[mode]
        here = min(flat.items(), key=lambda item: item[1][0])
        there = min(alone[mode].items(), key=lambda item: item[1][0])
        common = sorted(set(flat) & set(alone[mode]))
        if not common:
            failures.append(f"{mode}: no register-to-register endpoint both flat and in the sign-off run")
            continue
        differences = sorted(flat[endpoint][0] - alone[mode][endpoint][0] for endpoint in common)
        worst_twenty = sorted(alone[mode], key=lambda name: alone[mode][name][0])[:20]
        twenty = [flat[name][0] - alone[mode][name][0] for name in worst_twenty if name in flat]
        rows.append((mode, f"{len(flat)}", f"{here[1][0]:+.2f} ({here[0]})", f"{there[1][0]:+.2f} ({there[0]})",
                     signed(flat[there[0]][0]) if there[0] in flat else "not timed", str(len(common)),
                     f"{differences[0]:+.2f} / {statistics.median(differences):+.2f} / {differences[-1]:+.2f}",
                     f"{min(twenty):+.2f} to {max(twenty):+.2f}" if twenty else "-"))
        if here[1][0] < 0:
            failures.append(f"flat register-to-register hold {here[1][0]:+.2f} ps at {here[0]}, {mode} mode")
    print("Register-to-register hold at FF inside the block: flat in the parent against sign-off's block alone (ps)")
    print(table(("Mode", "Endpoints flat", "Worst flat", "Worst alone (sign-off)", "Flat at that endpoint",
                 "Endpoints in both", "Flat - alone, least / median / most", "Flat - alone, sign-off's 20 worst"),
                rows))
    print()

    for failure in failures:
        print(f"FLAT TIMING FAIL: {failure}")
    if failures:
        return 1
    print("FLAT TIMING PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
