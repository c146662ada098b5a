#!/usr/bin/env python3
"""Constant inputs on logic cells, and logic whose output nothing reads, in a routed DEF."""

import argparse
import collections
import re
import sys

TIE = re.compile(r"^TIE(HI|LO)x")
SEQUENTIAL = re.compile(r"^(SDF|DFF|DHL|DLL|ICG)")
BUFFER = re.compile(r"^BUF")
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")


def is_logic(master):
    return master.endswith(("_R", "_L", "_SL"))


def pin_directions(lef_paths):
    directions = {}
    for path in lef_paths:
        macro = pin = None
        with open(path) as text:
            for line in text:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                    directions[macro] = {}
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "DIRECTION" and macro and pin:
                    directions[macro][pin] = words[1]
                elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = pin = None
    return directions


def read_def(path):
    """Masters of the components and the connections of each net, before its routing."""
    masters = {}
    nets = {}
    section = None
    net = None
    with open(path) as text:
        for number, line in enumerate(text, 1):
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] in ("COMPONENTS", "NETS"):
                    section = words[0]
                continue
            if net is None and words[:2] == ["END", section]:
                section = None
                continue
            if section == "COMPONENTS":
                if words[0] == "-":
                    masters[words[1]] = words[2]
                continue
            if net is None:
                if words[0] != "-" or len(words) < 2:
                    sys.exit(f"check_constants: {path}:{number}: net expected: {line.strip()[:80]}")
                net = words[1]
                nets[net] = {"pins": [], "done": False}
                line = line.split(None, 2)[2] if len(words) > 2 else ""
            entry = nets[net]
            if not entry["done"]:
                head = line.split("+", 1)
                entry["pins"] += CONNECTION.findall(head[0])
                entry["done"] = len(head) > 1
            if line.rstrip().endswith(";"):
                net = None
    if not masters or not nets:
        sys.exit(f"check_constants: {path}: no COMPONENTS or NETS section")
    return masters, {name: entry["pins"] for name, entry in nets.items()}


def plant(path, out_path, masters, nets, directions):
    """A copy in which a tie cell drives an inverter and one logic cell's only load is gone."""
    buffer = dead_net = dead_load = None
    for name, pins in nets.items():
        cells = [(instance, masters.get(instance, "")) for instance, pin in pins if instance != "PIN"]
        if buffer is None and any(TIE.match(master) for _, master in cells):
            buffer = next((instance for instance, master in cells if BUFFER.match(master)), None)
        if dead_net is None and len(pins) == 2 and all(instance != "PIN" for instance, _ in pins):
            loads = [(instance, pin) for instance, pin in pins
                     if directions.get(masters[instance], {}).get(pin) == "INPUT"]
            drivers = [masters[instance] for instance, pin in pins
                       if directions.get(masters[instance], {}).get(pin) == "OUTPUT"]
            single = len(drivers) == 1 and list(directions[drivers[0]].values()).count("OUTPUT") == 1
            if single and len(loads) == 1 and re.match(r"^(NAND|NOR|AND|OR)", masters[loads[0][0]]):
                dead_net, dead_load = name, loads[0]
    if buffer is None or dead_net is None:
        sys.exit("check_constants: nothing to plant in this layout")
    section = None
    net = None
    with open(path) as text, open(out_path, "w") as out:
        for line in text:
            words = line.split()
            if words and section is None and words[0] in ("COMPONENTS", "NETS"):
                section = words[0]
            elif words and words[:2] == ["END", section]:
                section = None
            elif section == "COMPONENTS" and words[:2] == ["-", buffer]:
                line = line.replace(f" {masters[buffer]} ", " " + re.sub("^BUFx[0-9a-z]+", "INVx1", masters[buffer]) + " ", 1)
            elif section == "NETS" and words[:1] == ["-"]:
                net = words[1]
            if section == "NETS" and net == dead_net:
                line = re.sub(r"\(\s*%s\s+%s\s*\)" % (re.escape(dead_load[0]), dead_load[1]), "", line)
            out.write(line)
    print(f"planted: tie load {buffer} made an inverter, load {dead_load[0]}/{dead_load[1]} cut from {dead_net}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--plant", help="write a faulty copy of the DEF here and stop")
    args = parser.parse_args()

    directions = pin_directions(args.lef)
    masters, nets = read_def(args.def_file)
    if args.plant:
        plant(args.def_file, args.plant, masters, nets, directions)
        return
    unknown = sorted({master for master in masters.values() if master not in directions})
    if unknown:
        sys.exit(f"check_constants: masters without a LEF: {', '.join(unknown[:5])}")

    constant_inputs = []
    counts = collections.Counter()
    read = set()
    for name, pins in nets.items():
        drivers = []
        loads = []
        ports = 0
        for instance, pin in pins:
            if instance == "PIN":
                ports += 1
                continue
            direction = directions[masters[instance]].get(pin)
            if direction is None:
                sys.exit(f"check_constants: {masters[instance]} has no pin {pin} (net {name})")
            if direction == "OUTPUT":
                drivers.append(instance)
            elif direction == "INPUT":
                loads.append((instance, pin))
        if loads or ports:
            read.update(drivers)
        for driver in drivers:
            master = masters[driver]
            if not TIE.match(master):
                continue
            counts["tie cells"] += 1
            for instance, pin in loads:
                load_master = masters[instance]
                if SEQUENTIAL.match(load_master) or BUFFER.match(load_master) or not is_logic(load_master):
                    counts["tie loads on registers, buffers and memories"] += 1
                else:
                    constant_inputs.append(f"{driver} ({master}) -> {instance}/{pin} ({load_master})")

    # a cell is unread when none of its outputs reaches a load or a port
    unread = []
    for instance, master in sorted(masters.items()):
        outputs = [pin for pin, direction in directions[master].items() if direction == "OUTPUT"]
        if not outputs or not is_logic(master):
            continue
        counts["logic cells with outputs"] += 1
        if instance not in read:
            unread.append(f"{instance} ({master})")

    for key in sorted(counts):
        print(f"{key:46s} {counts[key]:7d}")
    for finding in constant_inputs:
        print(f"constant input: {finding}")
    for finding in unread:
        print(f"unread cell: {finding}")
    failed = bool(constant_inputs or unread)
    print(f"{'FAIL' if failed else 'PASS'} {len(constant_inputs)} constant inputs on logic cells, "
          f"{len(unread)} logic cells that nothing reads")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
