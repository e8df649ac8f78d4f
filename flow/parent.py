#!/usr/bin/env python3
"""Timing parent of mimo_dec: the block among its neighbours' registers, as Verilog and SDC."""

import argparse
import re
import sys
from pathlib import Path

FLOP = "DFFHQNx1_ASAP7_75t_R"
BLOCK = "u_block"

# Each port of the block by interface: the neighbour that drives or captures
# it, and the neighbour's clock. The first pattern that matches a port wins.
# Clocks and test controls are ports of the parent itself.
INTERFACES = (
    (r"s[0-3]_axis_(tdata|tvalid|tlast)", "ingress", "doppler", "clk"),
    (r"s[0-3]_axis_tready", "ingress ready", "doppler", "clk"),
    (r"m_axis_(tdata|tuser|tvalid|tlast)", "egress", "angle", "clk"),
    (r"m_axis_tready", "egress ready", "angle", "clk"),
    (r"ring_in_(valid|data)", "ring in", "ring_prev", "ring_clk"),
    (r"ring_out_(valid|data)", "ring out", "ring_next", "ring_clk"),
    (r"scan_in", "scan in", "scan_source", "clk"),
    (r"scan_out", "scan out", "scan_sink", "clk"),
    (r"rst_n", "core reset", "reset_source", "clk"),
    (r"ring_rst_n", "ring reset", "reset_source", "ring_clk"),
    (r"clk|ring_clk", "clock", None, None),
    (r"scan_en|scan_mode", "test control", None, None),
)

# The parent's side of each timed port (ps): a launching neighbour's clock
# to output plus its wire, or a capturing neighbour's wire plus setup, as
# the specification's budgets and the block's constraints leave it. The
# minimum is 0 ps everywhere. In the functional mode each reset has no
# budget of its own: the block bounds the whole path from its source to the
# first synchronizer stage by one period of that stage's clock, so the
# source launches at 0 ps and takes the bound below.
BUDGETS = {
    "func": {"ingress": 650, "ingress ready": 650, "egress": 400, "egress ready": 400,
             "ring in": 4000, "ring out": 4000, "scan in": 100, "scan out": 100,
             "core reset": 0, "ring reset": 0},
    "shift": {"ingress": 4000, "ingress ready": 4000, "egress": 4000, "egress ready": 4000,
              "ring in": 4000, "ring out": 4000, "scan in": 4000, "scan out": 4000,
              "core reset": 4000, "ring reset": 4000},
}

# Mean clock arrival at the block's port registers after its clock pin (ps),
# as sign-off measured it on each layout, from the integration notes:
# section Release 1.3 for runs r31 and r32, section Clocks of the derivative
# for run r51. The parent's tree reaches each neighbour that much after the
# block's pin, so that the neighbours are clocked with the port registers.
# Sign-off drives each clock pin through a BUFx2, so a parent that drives
# the pin harder reaches the port registers sooner than these figures. A
# grade's base layout has its ECO layout's clock trees and takes its figures.
LATENCIES = {
    "1g0": {"source": "Integration notes, section Release 1.3 (sign-off run r31)",
            "slow": {"clk": 307.0, "ring_clk": 312.0}, "fast": {"clk": 193.0, "ring_clk": 183.0}},
    "1g1": {"source": "Integration notes, section Release 1.3 (sign-off run r32)",
            "slow": {"clk": 293.0, "ring_clk": 293.0}, "fast": {"clk": 185.0, "ring_clk": 173.0}},
    "compact": {"source": "Integration notes, section Clocks of the derivative (sign-off run r51)",
                "slow": {"clk": 268.8, "ring_clk": 280.1}, "fast": {"clk": 166.2, "ring_clk": 164.0}},
}
PERIODS = {"1g0": 1000, "1g1": 909, "compact": 1000}


def read_ports(netlist):
    """{name: (direction, width)} of module mimo_dec in a Verilog netlist."""
    text = Path(netlist).read_text()
    module = re.search(r"^module mimo_dec\s*\((.*?)\);(.*?)^endmodule", text, re.M | re.S)
    if not module:
        raise SystemExit(f"{netlist}: no module mimo_dec")
    header = [name.strip() for name in module.group(1).split(",")]
    ports = {}
    for direction, msb, lsb, name in re.findall(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;",
                                                module.group(2), re.M):
        if direction == "inout":
            raise SystemExit(f"{netlist}: inout port {name} has no neighbour")
        if msb and int(lsb) != 0:
            raise SystemExit(f"{netlist}: port {name} does not start at bit 0")
        ports[name] = (direction, int(msb) + 1 if msb else 0)
    if sorted(header) != sorted(ports):
        raise SystemExit(f"{netlist}: the port list and the declarations differ")
    return ports


def interface(name):
    for pattern, kind, neighbour, clock in INTERFACES:
        if re.fullmatch(pattern, name):
            return kind, neighbour, clock
    raise SystemExit(f"port {name} belongs to no interface of the parent")


def bits(name, width):
    return [name] if width == 0 else [f"{name}[{bit}]" for bit in range(width)]


def wire(bit):
    return bit.replace("[", "_").replace("]", "")


def patterns(rows):
    """Instance patterns of some neighbours, a bus's bits as one pattern."""
    return " ".join(sorted({re.sub(r"_\d+$", "_*", row["instance"]) if row["name"].endswith("]") else row["instance"]
                            for row in rows}))


def write_netlist(path, ports, rows):
    lines = ["module mimo_dec_parent (clk, ring_clk, scan_en, scan_mode);",
             "  input clk;", "  input ring_clk;", "  input scan_en;", "  input scan_mode;", ""]
    for row in rows:
        lines.append(f"  wire {row['wire']};")
    lines.append("")

    # neighbours' registers
    for row in rows:
        if row["direction"] == "input":
            lines.append(f"  {FLOP} {row['instance']} (.CLK({row['clock']}), .D(), .QN({row['wire']}));")
        else:
            lines.append(f"  {FLOP} {row['instance']} (.CLK({row['clock']}), .D({row['wire']}), .QN());")
    lines.append("")

    # the block
    connections = []
    for name, (direction, width) in sorted(ports.items()):
        kind = interface(name)[0]
        if kind in ("clock", "test control"):
            connections.append(f".{name}({name})")
        elif width == 0:
            connections.append(f".{name}({wire(name)})")
        else:
            connections.append(f".{name}({{{', '.join(wire(bit) for bit in reversed(bits(name, width)))}}})")
    lines.append(f"  mimo_dec {BLOCK} (")
    lines.append(",\n".join(f"    {connection}" for connection in connections))
    lines.append("  );")
    lines.append("endmodule")
    Path(path).write_text("\n".join(lines) + "\n")


def write_sdc(path, mode, part, rows):
    period = PERIODS[part] if mode == "func" else 10000
    latency = LATENCIES[part]
    budgets = BUDGETS[mode]
    launching = sorted({row["kind"] for row in rows if row["direction"] == "input"}, key=list(budgets).index)
    capturing = sorted({row["kind"] for row in rows if row["direction"] == "output"}, key=list(budgets).index)
    lines = [f"# mimo_dec timing parent, {mode} mode, layout {part} (times in ps; written by flow/parent.py)", ""]

    lines += ["# clocks",
              f"create_clock -name clk -period {period} [get_ports clk]",
              "create_clock -name ring_clk -period 10000 [get_ports ring_clk]",
              "set_clock_uncertainty -setup 30 [all_clocks]",
              "set_clock_uncertainty -hold 10 [all_clocks]",
              "set_propagated_clock [all_clocks]", ""]

    lines += ["# neighbours' clock latency",
              "# The block's clock pins are the parent's roots, at 0 ps, and each neighbour is balanced to the",
              "# block's mean clock arrival at its port registers, as an ideal latency at its clock pin:",
              f"# {latency['source']}.",
              "set corner $::env(CORNER)",
              "set latencies {" + " ".join(f"{corner} {{clk {latency[corner]['clk']} ring_clk "
                                          f"{latency[corner]['ring_clk']}}}" for corner in ("slow", "fast")) + "}"]
    for clock in ("clk", "ring_clk"):
        cells = patterns(row for row in rows if row["clock"] == clock)
        lines.append(f"set_clock_latency [dict get $latencies $corner {clock}] "
                     f"[get_pins -of_objects [get_cells {{{cells}}}] -filter \"name == CLK\"]")
    lines.append("")

    lines += ["# test controls"]
    value = 0 if mode == "func" else 1
    lines += [f"set_case_analysis {value} [get_ports scan_mode]", f"set_case_analysis {value} [get_ports scan_en]", ""]

    lines += ["# on-chip variation, as the block's sign-off",
              "# A model takes these derates like the block's cells. Its clock-to-output arcs are written without",
              "# them, and its setup and hold checks include them but take no -cell_check derate here.",
              "set_timing_derate -early 0.95 -cell_delay", "set_timing_derate -late 1.05 -cell_delay",
              "set_timing_derate -early 0.95 -net_delay", "set_timing_derate -late 1.05 -net_delay",
              "set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_256x256]",
              "set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_256x256]",
              "# The neighbours' arcs are set below to the parent's side itself, so they take no derate.",
              "set neighbours [get_cells {doppler_* angle_* ring_prev_* ring_next_* scan_source_* scan_sink_* reset_source_*}]",
              "foreach type {cell_delay cell_check} {",
              "  set_timing_derate -early -$type 1.0 $neighbours",
              "  set_timing_derate -late -$type 1.0 $neighbours",
              "}",
              ""]

    lines += ["# the parent's side of each interface",
              "# A launching neighbour's clock to output is set to the whole budget late and 0 ps early, and a",
              "# capturing neighbour's setup and hold checks to the whole budget and 0 ps. The neighbours take",
              "# no derate and the parent's wires have 1 milliohm and no capacitance (parent.spef), so the",
              "# parent's side is exactly the budget, late and early.",
              "proc launch {cells late} {",
              "  foreach cell [get_cells $cells] {",
              "    set name [get_full_name $cell]",
              "    set_assigned_delay -cell -max -from [get_pins $name/CLK] -to [get_pins $name/QN] $late",
              "    set_assigned_delay -cell -min -from [get_pins $name/CLK] -to [get_pins $name/QN] 0",
              "  }",
              "}",
              "proc capture {cells setup} {",
              "  foreach cell [get_cells $cells] {",
              "    set name [get_full_name $cell]",
              "    set_assigned_check -setup -from [get_pins $name/CLK] -to [get_pins $name/D] $setup",
              "    set_assigned_check -hold -from [get_pins $name/CLK] -to [get_pins $name/D] 0",
              "  }",
              "}"]
    for kind in launching:
        group = [row for row in rows if row["kind"] == kind and row["direction"] == "input"]
        lines.append(f"launch {{{patterns(group)}}} {budgets[kind]} ;# {kind}, {len(group)} bits")
    for kind in capturing:
        group = [row for row in rows if row["kind"] == kind and row["direction"] == "output"]
        lines.append(f"capture {{{patterns(group)}}} {budgets[kind]} ;# {kind}, {len(group)} bits")
    lines.append("")

    if mode == "func":
        resets = {row["name"]: row for row in rows if row["kind"] in ("core reset", "ring reset")}
        lines += ["# resets",
                  "# Each reset is asynchronous. The whole path from its source to the first synchronizer stage",
                  "# takes one period of that stage's clock, and hold does not apply (views note, section Reset pins)."]
        for name, clock, bound in (("rst_n", "clk", period), ("ring_rst_n", "ring_clk", 10000)):
            instance = resets[name]["instance"]
            lines += [f"set_max_delay {bound} -ignore_clock_latency -from [get_cells {instance}] -to [get_clocks {clock}] ;# bound of one period",
                      f"set_false_path -hold -from [get_cells {instance}] -to [get_clocks {clock}] ;# no hold from an asynchronous source"]
        lines.append("")

        source = next(row["instance"] for row in rows if row["name"] == "scan_in[0]")
        lines += ["# scan chain 0 between the clocks",
                  "# Chain 0 starts on ring_clk, while every scan source is on clk. The block bounds this entry by one",
                  "# ring period with no hold check, and so does the parent.",
                  f"set_max_delay 10000 -ignore_clock_latency -from [get_cells {source}] -to [get_clocks ring_clk] ;# bound of one ring period",
                  f"set_false_path -hold -from [get_cells {source}] -to [get_clocks ring_clk] ;# no hold across asynchronous clocks",
                  ""]

        lines += ["# the block's own crossings, flat only",
                  "# These are the block's functional exceptions inside it (constraints of the functional mode,",
                  "# section configuration and status crossings). A model has no such paths.",
                  f"set ring_to_core [get_pins -quiet {{{BLOCK}/*u_config_ack_sync.meta*/D {BLOCK}/*u_status_req_sync.meta*/D}}]",
                  f"set ring_hold [get_cells -quiet {{{BLOCK}/*hold_search_enable* {BLOCK}/*hold_shift* {BLOCK}/*hold_frame_last* {BLOCK}/*hold_offsets*}}]",
                  f"set core_to_ring [get_pins -quiet {{{BLOCK}/*u_config_req_sync.meta*/D {BLOCK}/*u_status_ack_sync.meta*/D}}]",
                  f"set core_hold [get_cells -quiet {{{BLOCK}/*hold_tlast_error* {BLOCK}/*hold_frame_offsets*}}]",
                  f"set lockup_latches [get_cells -quiet {BLOCK}/scan_lockup_*]",
                  "if {[llength $ring_to_core]} {",
                  f"  set_max_delay {period} -ignore_clock_latency -from [get_clocks ring_clk] -to $ring_to_core",
                  "  set_false_path -hold -from [get_clocks ring_clk] -to $ring_to_core",
                  f"  set_max_delay {period} -ignore_clock_latency -from $ring_hold -to [get_clocks clk]",
                  "  set_false_path -hold -from $ring_hold -to [get_clocks clk]",
                  "  set_max_delay 10000 -ignore_clock_latency -from [get_clocks clk] -to $core_to_ring",
                  "  set_false_path -hold -from [get_clocks clk] -to $core_to_ring",
                  "  set_max_delay 10000 -ignore_clock_latency -from $core_hold -to [get_clocks ring_clk]",
                  "  set_false_path -hold -from $core_hold -to [get_clocks ring_clk]",
                  f"  set_max_delay {period} -ignore_clock_latency -from $lockup_latches -to [get_clocks clk]",
                  "  set_false_path -hold -from $lockup_latches -to [get_clocks clk]",
                  "}", ""]
    Path(path).write_text("\n".join(lines))


def write_spef(path, rows):
    # Each wire of the parent joins its neighbour's pin to the block's pin through 1 milliohm and no
    # capacitance, so that the block's own parasitics of the port net reach the neighbour.
    lines = ['*SPEF "ieee 1481-1999"', '*DESIGN "mimo_dec_parent"', '*DATE ""', '*VENDOR ""',
             '*PROGRAM "flow/parent.py"', '*VERSION ""', '*DESIGN_FLOW "NAME_SCOPE LOCAL" "PIN_CAP NONE"',
             "*DIVIDER /", "*DELIMITER :", "*BUS_DELIMITER []", "*T_UNIT 1 NS", "*C_UNIT 1 PF",
             "*R_UNIT 1 OHM", "*L_UNIT 1 HENRY", ""]
    for port in ("clk", "ring_clk", "scan_en", "scan_mode"):
        lines += [f"*D_NET {port} 0", "*CONN", f"*P {port} I", f"*I {BLOCK}:{port} I",
                  "*RES", f"1 {port} {BLOCK}:{port} 0.001", "*END", ""]
    for row in rows:
        driver, load = (f"{row['instance']}:QN", f"{BLOCK}:{row['name']}")
        if row["direction"] == "output":
            driver, load = (f"{BLOCK}:{row['name']}", f"{row['instance']}:D")
        lines += [f"*D_NET {row['wire']} 0", "*CONN", f"*I {driver} O", f"*I {load} I",
                  "*RES", f"1 {driver} {load} 0.001", "*END", ""]
    Path(path).write_text("\n".join(lines))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True, help="the block's final netlist")
    parser.add_argument("--part", required=True, choices=sorted(LATENCIES), help="grade, or the derivative's outline")
    parser.add_argument("--out", required=True, type=Path, help="folder for parent.v, the SDCs and ports.tsv")
    arguments = parser.parse_args()

    ports = read_ports(arguments.netlist)
    rows = []
    for name, (direction, width) in sorted(ports.items()):
        kind, neighbour, clock = interface(name)
        if neighbour is None:
            if direction != "input":
                raise SystemExit(f"{name} is a {kind} but not an input")
            continue
        for bit in bits(name, width):
            rows.append({"name": bit, "direction": direction, "kind": kind, "clock": clock,
                         "wire": wire(bit), "instance": f"{neighbour}_{wire(bit)}"})
    for kind in BUDGETS["func"]:
        if not any(row["kind"] == kind for row in rows):
            raise SystemExit(f"{arguments.netlist}: no port of interface {kind}")

    arguments.out.mkdir(parents=True, exist_ok=True)
    write_netlist(arguments.out / "parent.v", ports, rows)
    write_spef(arguments.out / "parent.spef", rows)
    for mode in BUDGETS:
        write_sdc(arguments.out / f"parent_{mode}.sdc", mode, arguments.part, rows)
    with open(arguments.out / "ports.tsv", "w") as handle:
        handle.write("port\tdirection\tinterface\tneighbour\tclock\n")
        for row in rows:
            handle.write(f"{row['name']}\t{row['direction']}\t{row['kind']}\t{row['instance']}\t{row['clock']}\n")
    print(f"parent of {len(ports)} ports, {len(rows)} neighbour registers, in {arguments.out}")


if __name__ == "__main__":
    sys.exit(main())
