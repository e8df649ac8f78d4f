#!/usr/bin/env python3
"""Stand-in for an ECO patch: a routed DEF with the wiring of some nets dropped."""

import argparse
import fnmatch
import re
import sys

OUTPUTS = {"Y", "Q", "QN", "CON", "SN", "GCLK"}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True, help="routed base DEF")
    parser.add_argument("--registers", default="u_scale.*", help="register instances, * as wildcard")
    parser.add_argument("--count", type=int, default=256, help="registers taken, northernmost first")
    parser.add_argument("--out-def", required=True)
    parser.add_argument("--out-nets", required=True)
    args = parser.parse_args()

    with open(args.def_file) as stream:
        text = stream.read()
    start = text.index("\nNETS ")
    end = text.index("\nEND NETS")

    # places and connections
    place = {}
    for match in re.finditer(r"\n    - (\S+) \S+ (?:\+ SOURCE \S+ )?\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \)",
                             text[:start]):
        place[match.group(1)] = int(match.group(3))
    entries = re.findall(r"\n    - (\S+) (.*?);(?=\n)", text[start:end], re.S)
    pins = {}
    net_of = {}
    for name, body in entries:
        header = re.split(r"\n\s+\+ ", body)[0]
        pins[name] = re.findall(r"\( (\S+) (\S+) \)", header)
        for instance, pin in pins[name]:
            net_of[(instance, pin)] = name
    instance_pins = {}
    for (instance, pin), name in net_of.items():
        instance_pins.setdefault(instance, []).append((pin, name))

    # D-pin nets of the northernmost registers, and their drivers' input nets
    registers = [instance for (instance, pin) in net_of
                 if pin == "D" and fnmatch.fnmatchcase(instance, args.registers)]
    registers.sort(key=lambda instance: (-place[instance], instance))
    chosen = set()
    for register in registers[:args.count]:
        d_net = net_of[(register, "D")]
        chosen.add(d_net)
        for instance, pin in pins[d_net]:
            if instance != "PIN" and pin in OUTPUTS:
                chosen.update(name for input_pin, name in instance_pins[instance] if input_pin not in OUTPUTS)
    if not chosen:
        sys.exit(f"no register matches {args.registers}")

    # wiring dropped
    dropped = 0

    def drop(match):
        nonlocal dropped
        name, body = match.group(1), match.group(2)
        if name not in chosen or "+ ROUTED" not in body:
            return match.group(0)
        dropped += 1
        return f"\n    - {name} {body[:body.index(chr(10) + '      + ROUTED')]} ;"

    nets = re.sub(r"\n    - (\S+) (.*?);(?=\n)", drop, text[start:end], flags=re.S)
    with open(args.out_def, "w") as stream:
        stream.write(text[:start] + nets + text[end:])
    with open(args.out_nets, "w") as stream:
        stream.write("".join(f"{name}\n" for name in sorted(chosen)))
    print(f"{min(args.count, len(registers))} registers, {len(chosen)} nets, wiring dropped on {dropped}")


if __name__ == "__main__":
    main()
