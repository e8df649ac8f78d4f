#!/usr/bin/env python3
"""Power of mimo_dec at TT on a sign-off run's workload, by group of cells."""

import argparse
import json
import re
import sys
from collections import defaultdict

POWER_COLUMNS = ("instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w")
QUIET_COLUMNS = ("instance", "cell", "pin", "density", "duty")
PIN_COLUMNS = ("instance", "cell", "pin", "direction", "net", "density", "duty")

# largest difference from sign-off's own power of an instance
AGREEMENT = 0.01

# largest rise of a register with its scan input alone still, against its power
SCAN_INPUT_ALONE = 1e-4

# A register counts as gated when its clock pin toggles this much less than its clock.
GATED_MARGIN = 1e-3

CLOCK_KINDS = (
    ("trunk buffers", re.compile(r"clk_trunk_\d+$")),
    ("tree buffers", re.compile(r"clkbuf_")),
    ("ring clock delay buffers", re.compile(r"ring_clk_delay_\d+$")),
)
# shift_hold ahead of hold, since both names end alike
REPAIR_KINDS = (
    ("shift_hold", re.compile(r"shift_hold\d+$")),
    ("hold", re.compile(r"hold\d+$")),
    ("rebuffer", re.compile(r"rebuffer\d+$")),
    ("load_slew", re.compile(r"load_slew\d+$")),
    # gates that timing repair rebuilt in other cells
    ("remap", re.compile(r"remap\d+$")),
    ("wire", re.compile(r"wire\d+$")),
    ("input", re.compile(r"input\d+$")),
    ("output", re.compile(r"output\d+$")),
    ("scan enable tree", re.compile(r"scan_en_tree_\d+_\d+$")),
)
FLAT = re.compile(r"_\d+_$")
SPARE = re.compile(r"spare_x\d+y\d+_([A-Z]+\d*)_\d+$")
PASS_THROUGH = re.compile(r"(BUF|INV|CKINV|HB)")
THRESHOLD = re.compile(r"_ASAP7_75t_(R|L|SL)$")


class InputError(Exception):
    pass


def read_table(path, columns):
    try:
        with open(path) as handle:
            lines = handle.read().split("\n")
    except OSError as error:
        raise InputError(f"{path}: {error.strerror}")
    if lines and lines[-1] == "":
        lines.pop()
    if not lines:
        raise InputError(f"{path}: empty")
    header = lines[0].split("\t")
    missing = [column for column in columns if column not in header]
    if missing:
        raise InputError(f"{path}: no column {', '.join(missing)}")
    rows = []
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != len(header):
            raise InputError(f"{path} line {number}: {len(fields)} fields, {len(header)} expected")
        rows.append(dict(zip(header, fields)))
    if not rows:
        raise InputError(f"{path}: no rows")
    return rows


def number(path, row, column):
    try:
        return float(row[column])
    except ValueError:
        raise InputError(f"{path}: {row['instance']} has {column} '{row[column]}'")


def read_power(path):
    power = {}
    for row in read_table(path, POWER_COLUMNS):
        name = row["instance"]
        if name in power:
            raise InputError(f"{path}: {name} listed twice")
        values = tuple(number(path, row, column) for column in POWER_COLUMNS[2:])
        if abs(sum(values[:3]) - values[3]) > 1e-6 * abs(values[3]) + 1e-18:
            raise InputError(f"{path}: {name} total is not the sum of its parts")
        power[name] = (row["cell"], values)
    return power


def read_figures(path):
    try:
        with open(path) as handle:
            figures = json.load(handle)["figures"]
        return figures["power_mw"], figures["macro_power_mw"]
    except OSError as error:
        raise InputError(f"{path}: {error.strerror}")
    except (ValueError, KeyError, TypeError) as error:
        raise InputError(f"{path}: no power figures ({error})")


class Sum:
    def __init__(self):
        self.count = 0
        self.values = [0.0, 0.0, 0.0, 0.0]

    def add(self, values, count=1):
        self.count += count
        self.values = [total + value for total, value in zip(self.values, values)]


def unit_of(name):
    return name.split(".")[0] if name.startswith("u_") else "(top)"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--run", required=True, help="sign-off run folder")
    parser.add_argument("--tables", required=True, help="folder of the power session's tables")
    args = parser.parse_args()
    try:
        report(args.run, args.tables)
    except InputError as error:
        print(f"POWER GROUPS FAIL: {error}")
        return 1
    return 0


def report(run, tables):
    reference = read_power(f"{run}/power/instances.tsv")
    power_mw, macro_power_mw = read_figures(f"{run}/report.json")
    given = read_power(f"{tables}/power_given.tsv")
    quiet = read_power(f"{tables}/power_quiet.tsv")
    quiet_pins = read_table(f"{tables}/quiet_pins.tsv", QUIET_COLUMNS)
    pin_rows = read_table(f"{tables}/pins.tsv", PIN_COLUMNS)

    # first pass against sign-off
    for name, table in (("sign-off", reference), ("second pass", quiet)):
        if set(table) != set(given):
            extra = sorted(set(table) - set(given))[:3]
            absent = sorted(set(given) - set(table))[:3]
            raise InputError(f"first pass and {name} list other instances (only in {name}: {extra}, "
                             f"only in the first pass: {absent})")
    worst = (0.0, None)
    for name, (cell, values) in given.items():
        other = reference[name][1][3]
        if values[3] == other:
            continue
        difference = abs(values[3] - other) / max(abs(values[3]), abs(other))
        worst = max(worst, (difference, name))
    if worst[0] > AGREEMENT:
        name = worst[1]
        raise InputError(f"{name} differs from sign-off by {100 * worst[0]:.2f}% "
                         f"({given[name][1][3]:.4g} W here, {reference[name][1][3]:.4g} W in sign-off)")

    # connectivity
    cells = {}
    pins = defaultdict(dict)
    driver = {}
    loads = defaultdict(list)
    for row in pin_rows:
        instance, pin, net = row["instance"], row["pin"], row["net"]
        if instance != "-":
            cells[instance] = row["cell"]
            pins[instance][pin] = row
        if net == "-":
            continue
        drives = row["direction"] == ("INPUT" if instance == "-" else "OUTPUT")
        if drives:
            if net in driver:
                raise InputError(f"net {net} has two drivers")
            driver[net] = (instance, pin)
        elif instance != "-":
            loads[net].append(instance)
    port_density = {row["pin"]: row["density"] for row in pin_rows if row["instance"] == "-"}

    registers = {row["instance"] for row in quiet_pins}

    # The spare flops are registers to the power session; here they stand
    # with the other spare cells, so that the register groups hold the design's.
    spares = {name for name in given if SPARE.match(name)}
    spare_flops = registers & spares
    registers -= spare_flops

    # groups
    kinds = {}
    for name, (cell, values) in given.items():
        if cell.startswith("fakeram"):
            kind = ("macro",)
        elif name not in pins:
            kind = ("physical",)
        elif name in spares:
            kind = ("spare", "flops" if name in spare_flops else SPARE.match(name).group(1))
        elif cell.startswith("ICG"):
            kind = ("clock", "clock gates")
        elif name in registers:
            kind = ("register",)
        elif clock := next((label for label, pattern in CLOCK_KINDS if pattern.match(name)), None):
            kind = ("clock", clock)
        elif repair := next((label for label, pattern in REPAIR_KINDS if pattern.match(name)), None):
            kind = ("repair", repair)
        elif name.startswith("u_"):
            kind = ("named", unit_of(name))
        elif FLAT.match(name):
            kind = ("flat",)
        else:
            raise InputError(f"{name} ({cell}) fits no group")
        kinds[name] = kind
        if kind[0] != "register" and name not in spare_flops and quiet[name][1] != values:
            raise InputError(f"{name} is no register, but its power differs between the passes")
        if kind[0] == "physical" and values[3] != 0.0:
            raise InputError(f"{name} ({cell}) has no signal pin but draws {values[3]:.3g} W")

    def net_of(instance, pin):
        try:
            return pins[instance][pin]["net"]
        except KeyError:
            raise InputError(f"{instance} has no pin {pin}")

    def fanout(instance):
        return [load for row in pins[instance].values()
                if row["direction"] == "OUTPUT" and row["net"] != "-" for load in loads[row["net"]]]

    def fanin(instance):
        return [driver[row["net"]][0] for row in pins[instance].values()
                if row["direction"] == "INPUT" and row["net"] in driver]

    def trace_clock(net):
        gate = None
        seen = set()
        while True:
            if net in seen or net not in driver:
                raise InputError(f"clock net {net} leads to no clock port")
            seen.add(net)
            instance, pin = driver[net]
            if instance == "-":
                return pin, gate
            cell = cells[instance]
            if cell.startswith("ICG"):
                gate = gate or instance
                net = net_of(instance, "CLK")
            elif PASS_THROUGH.match(cell):
                net = net_of(instance, "A")
            else:
                raise InputError(f"clock net {net} is driven by {instance} ({cell})")

    # clock tree by branch
    # Ungated buffers are apart by whether a clock gate lies below them.
    clock_cells = {name for name, kind in kinds.items() if kind[0] == "clock"}
    feeds_gate = {}

    def above_gate(name):
        if name not in feeds_gate:
            feeds_gate[name] = False
            for load in fanout(name):
                if load in clock_cells and (cells[load].startswith("ICG") or above_gate(load)):
                    feeds_gate[name] = True
        return feeds_gate[name]

    clock_rows = defaultdict(Sum)
    for name in clock_cells:
        is_gate = cells[name].startswith("ICG")
        root, gate = trace_clock(net_of(name, "CLK" if is_gate else "A"))
        if is_gate:
            branch = name
        elif gate:
            branch = gate
        else:
            branch = f"{root}, ungated{', above gates' if above_gate(name) else ''}"
        clock_rows[(kinds[name][1], branch)].add(given[name][1])

    # registers: clock pin part from the second pass, data part the difference
    # A register whose scan input alone toggles can read a few pW more with
    # it still (9 ppm of its power at most on r29 and r51), where the kit's
    # scan flops hold negative internal power on SI. Up to 100 ppm that is
    # taken as it is and counted; any other rise stops.
    data_densities = defaultdict(dict)
    for row in quiet_pins:
        data_densities[row["instance"]][row["pin"]] = float(row["density"])
    scan_input_alone = []

    def data_part_of(name):
        part = tuple(full - clock for full, clock in zip(given[name][1], quiet[name][1]))
        if min(part) < -1e-6 * given[name][1][3]:
            if (any(density > 0 for pin, density in data_densities[name].items() if pin != "SI")
                    or min(part) < -SCAN_INPUT_ALONE * given[name][1][3]):
                raise InputError(f"{name} draws more with its data pins still")
            scan_input_alone.append((name, part[3]))
        return part

    register_rows = defaultdict(Sum)
    register_gates = defaultdict(int)
    branch_registers = defaultdict(Sum)
    disagreements = []
    for name in registers:
        root, gate = trace_clock(net_of(name, "CLK"))
        density = float(pins[name]["CLK"]["density"])
        gated = density < (1 - GATED_MARGIN) * float(port_density[root])
        if gated != (gate is not None):
            disagreements.append(name)
        register_gates[(root, gate, gated)] += 1
        branch_registers[gate].add(quiet[name][1])
        clocking = f"{root}, {'gated' if gated else 'ungated'}"
        clock_part = quiet[name][1]
        data_part = data_part_of(name)
        register_rows[(unit_of(name), clocking, "clock pin")].add(clock_part)
        register_rows[(unit_of(name), clocking, "data")].add(data_part)
    spare_data = {name: data_part_of(name) for name in spare_flops}

    # Flat cells take the unit that owns most of the registers, SRAMs and
    # clock gates in their fanout cone; with none there, in their fanin cone.
    endpoints = sorted(name for name, kind in kinds.items()
                       if kind[0] in ("register", "macro") or kind == ("clock", "clock gates"))
    endpoint_bit = {name: 1 << index for index, name in enumerate(endpoints)}
    unit_mask = defaultdict(int)
    for name, bit in endpoint_bit.items():
        unit_mask[unit_of(name)] |= bit
    traversable = {name for name, kind in kinds.items() if kind[0] in ("flat", "named", "repair")}

    loops = 0

    def cone(start, step, memo):
        nonlocal loops
        stack = [start]
        open_ = set()
        while stack:
            instance = stack[-1]
            if instance in memo:
                stack.pop()
                continue
            if instance not in open_:
                open_.add(instance)
                stack.extend(next_ for next_ in step(instance)
                             if next_ in traversable and next_ not in memo and next_ not in open_)
                continue
            # A neighbour still open closes a loop, which adds nothing here.
            bits = 0
            for next_ in step(instance):
                if next_ in endpoint_bit:
                    bits |= endpoint_bit[next_]
                elif next_ in memo:
                    bits |= memo[next_]
                elif next_ in open_:
                    loops += 1
            memo[instance] = bits
            stack.pop()
        return memo[start]

    forward, backward = {}, {}
    flat_rows = defaultdict(Sum)
    shared = Sum()
    ports_only = []
    for name, kind in kinds.items():
        if kind[0] != "flat":
            continue
        bits = cone(name, fanout, forward) or cone(name, fanin, backward)
        counts = sorted(((-(bits & mask).bit_count(), unit) for unit, mask in unit_mask.items()
                         if bits & mask))
        if not counts:
            ports_only.append(name)
            flat_rows["(ports only)"].add(given[name][1])
            continue
        flat_rows[counts[0][1]].add(given[name][1])
        if len(counts) > 1:
            shared.add(given[name][1])

    # tables
    mw = 1e3

    def line(label, total, width=46):
        values = "".join(f"{value * mw:11.3f}" for value in total.values)
        return f"{label:<{width}}{total.count:>8}{values}"

    heading = f"{'group':<46}{'count':>8}{'internal':>11}{'switching':>11}{'leakage':>11}{'total':>11}"
    rule = "-" * len(heading)

    def section(title, rows, count=None):
        print(title)
        print(heading)
        print(rule)
        total = Sum()
        for label, values in rows:
            print(line(label, values))
            total.add(values.values, values.count)
        if count is not None:
            total.count = count
        print(rule)
        print(line("total", total))
        print()
        return total

    summary = defaultdict(Sum)
    for name, kind in kinds.items():
        if kind[0] == "register":
            summary["registers, clock pin part"].add(quiet[name][1])
            summary["registers, data part"].add(
                tuple(full - clock for full, clock in zip(given[name][1], quiet[name][1])))
        else:
            summary[kind[0]].add(given[name][1])
    labels = {"clock": "clock tree", "registers, clock pin part": "registers, clock pin part",
              "registers, data part": "registers, data part", "named": "combinational, named cells",
              "flat": "combinational, flat cells", "repair": "repair and port buffers"}
    if spares:
        labels["spare"] = "spare cells"

    print(f"Power at TT on the workload of {run}, in mW; tables from {tables}")
    print(f"first pass against sign-off's instances: largest difference {100 * worst[0]:.2f}% "
          f"({worst[1]}), limit {100 * AGREEMENT:.0f}%")
    print()
    print("The data part is the first pass less the second, for the same registers as the clock pin part.")
    logic = section("Logic and clock", [(labels[key], summary[key]) for key in labels],
                    sum(summary[key].count for key in labels) - summary["registers, data part"].count)
    reference_logic = power_mw - macro_power_mw
    reference_instances = sum(values[3] for name, (cell, values) in reference.items()
                              if not cell.startswith("fakeram")) * mw
    print(f"sign-off logic and clock (power_mw - macro_power_mw): {reference_logic:.3f} mW; "
          f"its instances without SRAMs: {reference_instances:.3f} mW")
    print(f"residue, this table less sign-off: {logic.values[3] * mw - reference_logic:+.4f} mW")
    print(f"SRAMs here from their Liberty view alone: {summary['macro'].count} instances, "
          f"{summary['macro'].values[3] * mw:.3f} mW (not in the table)")
    print(f"fill and tap cells: {summary['physical'].count} instances, no power")
    if scan_input_alone:
        print(f"registers whose scan input alone toggles and whose data part is negative: {len(scan_input_alone)}, "
              f"{sum(power for name, power in scan_input_alone) * 1e12:.1f} pW in all, the largest at "
              f"{min(scan_input_alone, key=lambda item: item[1])[0]}")
    print()

    section("Clock tree by kind and branch (a branch is named by its clock gate)",
            [(f"{kind}, {branch}", clock_rows[(kind, branch)]) for kind, branch in sorted(clock_rows)])

    print("Clock gates")
    print(f"{'gate':<26}{'root':<10}{'parent':<10}{'enabled':>9}{'registers':>11}{'SRAMs':>7}"
          f"{'tree mW':>9}{'reg. clock pin mW':>19}")
    macros_by_gate = defaultdict(int)
    for name, kind in kinds.items():
        if kind[0] == "macro":
            macros_by_gate[trace_clock(net_of(name, "clk"))[1]] += 1
    for gate in sorted(name for name in clock_cells if cells[name].startswith("ICG")):
        root, parent = trace_clock(net_of(gate, "CLK"))
        enabled = float(pins[gate]["GCLK"]["density"]) / float(pins[gate]["CLK"]["density"])
        tree = sum(clock_rows[(kind, gate)].values[3] for kind, label in CLOCK_KINDS + (("clock gates", None),))
        print(f"{gate:<26}{root:<10}{parent or '-':<10}{enabled:>9.3f}{branch_registers[gate].count:>11}"
              f"{macros_by_gate[gate]:>7}{tree * mw:>9.3f}{branch_registers[gate].values[3] * mw:>19.3f}")
    print("enabled: the gated clock's density over its clock pin's, on the workload")
    print()

    section("Registers by unit, clocking and part",
            [(f"{unit}, {clocking}, {part}", register_rows[(unit, clocking, part)])
             for unit, clocking, part in sorted(register_rows)], len(registers))
    print("register clocks, by root, nearest clock gate and clock pin density")
    for (root, gate, gated), count in sorted(register_gates.items(), key=lambda item: str(item[0])):
        print(f"  {root:<9} {gate or '-':<26} {'gated' if gated else 'ungated':<8} {count:>6}")
    print(f"registers whose density and clock gate disagree: {len(disagreements)}")
    print()

    if spares:
        by_type = defaultdict(Sum)
        for name, kind in kinds.items():
            if kind[0] == "spare":
                by_type[kind[1]].add(given[name][1])
        section("Spare cells by type", [(label, by_type[label]) for label in sorted(by_type)])

        if spare_flops:
            # Each clock tree cell's power is shared evenly among the clock sinks
            # below it, gates and their registers included.
            sink_count = {}

            def sinks(name):
                if name not in sink_count:
                    sink_count[name] = 0
                    sink_count[name] = sum(sinks(load) if load in clock_cells else 1 for load in fanout(name))
                return sink_count[name]

            rows = defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0])
            for name in sorted(spare_flops):
                root, gate = trace_clock(net_of(name, "CLK"))
                if gate:
                    raise InputError(f"spare flop {name} is clocked through {gate}")
                clock_part = quiet[name][1][3]
                data_part = spare_data[name][3]
                net = net_of(name, "CLK")
                shares = []
                while driver[net][0] != "-":
                    instance = driver[net][0]
                    if instance not in clock_cells:
                        raise InputError(f"spare flop {name}: clock net {net} is driven by {instance}, no clock cell")
                    shares.append(given[instance][1][3] / sinks(instance))
                    net = net_of(instance, "CLK" if cells[instance].startswith("ICG") else "A")
                row = rows[root]
                row[0] += 1
                row[1] += clock_part
                row[2] += data_part
                row[3] += shares[0]
                row[4] += sum(shares)

            uw = 1e6
            print("Spare flops and their clock, in uW")
            print(f"{'clock':<10}{'count':>7}{'clock pin':>11}{'data':>9}{'leaf share':>12}"
                  f"{'tree share':>12}{'total':>10}")
            every = [0, 0.0, 0.0, 0.0, 0.0]
            for root in sorted(rows):
                every = [total + value for total, value in zip(every, rows[root])]
            for label, row in [(root, rows[root]) for root in sorted(rows)] + [("all", every)]:
                print(f"{label:<10}{row[0]:>7}{row[1] * uw:>11.2f}{row[2] * uw:>9.2f}{row[3] * uw:>12.2f}"
                      f"{row[4] * uw:>12.2f}{(row[1] + row[2] + row[4]) * uw:>10.2f}")
            print("clock pin: the flops' own power with D, SI, SE and QN held still; data: the rest of their own power")
            print("leaf share: each driving leaf buffer's power over its clock sinks; tree share: every tree")
            print("cell from the flop up to its clock port, each over the clock sinks below it; total: own power")
            print("and tree share")
            register_clock = summary["registers, clock pin part"].values[3] + every[1]
            tree = summary["clock"].values[3]
            logic = sum(summary[key].values[3] for key in ("clock", "registers, clock pin part", "registers, data part",
                                                           "named", "flat", "repair", "spare"))
            total = every[1] + every[2] + every[4]
            print(f"against the block: clock pin part of all registers {register_clock * uw:.1f}, clock tree and gates "
                  f"{tree * uw:.1f}, logic and clock {logic * uw:.1f} uW; spare flops' clock pins "
                  f"{100 * every[1] / register_clock:.2f}%, their tree share {100 * every[4] / tree:.2f}%, "
                  f"their total {100 * total / logic:.2f}%")
            print()

    units = sorted({kind[1] for kind in kinds.values() if kind[0] == "named"} | set(flat_rows))
    combinational = []
    for unit in units:
        if unit in {kind[1] for kind in kinds.values() if kind[0] == "named"}:
            named = Sum()
            for name, kind in kinds.items():
                if kind == ("named", unit):
                    named.add(given[name][1])
            combinational.append((f"{unit}, named", named))
        if unit in flat_rows:
            combinational.append((f"{unit}, flat cells assigned", flat_rows[unit]))
    section("Combinational logic by unit", combinational)
    print(line("flat cells whose cone reaches more than one unit", shared, 48))
    print(f"loops cut in the cone search: {loops}")
    print()

    repair = defaultdict(Sum)
    for name, kind in kinds.items():
        if kind[0] == "repair":
            repair[kind[1]].add(given[name][1])
    section("Repair and port buffers by kind",
            [(label, repair[label]) for label, pattern in REPAIR_KINDS if label in repair])

    threshold = defaultdict(Sum)
    for name, (cell, values) in given.items():
        if kinds[name][0] in ("macro", "physical"):
            continue
        match = THRESHOLD.search(cell)
        if not match:
            raise InputError(f"{name} ({cell}) has no threshold class")
        threshold[match.group(1)].add(values)
    section("Logic and clock by threshold class",
            [(f"_{vt}", threshold[vt]) for vt in ("R", "L", "SL")])



if __name__ == "__main__":
    sys.exit(main())
