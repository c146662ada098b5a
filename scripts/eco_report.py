#!/usr/bin/env python3
"""Instances that an ECO added, removed, resized and moved, with the outline, pins and memories held."""

import argparse
import collections
import re
import sys

COMPONENT = re.compile(r"^-\s+(\S+)\s+(\S+)(.*?);", re.S)
PLACEMENT = re.compile(r"\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
PIN = re.compile(r"^-\s+(\S+)\s+(.*?);", re.S)
FILLER = re.compile(r"^FILLER")
SIZE = re.compile(r"^(.*?)x(\d+p?\d*)(f?)_ASAP7_75t_(R|L|SL)$")


def sections(path):
    """Die area, components and pins of a DEF, each statement joined onto one line."""
    die = None
    parts = {"COMPONENTS": [], "PINS": []}
    inside = None
    statement = []
    with open(path) as text:
        for line in text:
            words = line.split()
            if not words:
                continue
            if words[0] == "DIEAREA":
                die = line.strip()
            elif words[0] in parts and inside is None:
                inside = words[0]
            elif words[0] == "END" and len(words) > 1 and words[1] == inside:
                inside = None
            elif inside:
                statement.append(line.strip())
                if line.rstrip().endswith(";"):
                    parts[inside].append(" ".join(statement))
                    statement = []
    return die, parts["COMPONENTS"], parts["PINS"]


def components(statements):
    placed = {}
    for statement in statements:
        match = COMPONENT.match(statement)
        if not match:
            raise SystemExit(f"eco_report: unparsed component: {statement[:80]}")
        name, master, rest = match.groups()
        where = PLACEMENT.search(rest)
        placed[name] = (master, where.groups() if where else None)
    return placed


def pins(statements):
    shapes = {}
    for statement in statements:
        match = PIN.match(statement)
        if not match:
            raise SystemExit(f"eco_report: unparsed pin: {statement[:80]}")
        shapes[match.group(1)] = " ".join(match.group(2).split())
    return shapes


def family(master):
    """Function of a cell without its drive strength and threshold flavour."""
    match = SIZE.match(master)
    return match.group(1) if match else master


def plant(eco_path, out_path):
    """Copy of the DEF with the first memory moved by 54 nm, one placement site."""
    moved = False
    with open(eco_path) as text, open(out_path, "w") as out:
        for line in text:
            if not moved and re.search(r"\sfakeram", line) and line.lstrip().startswith("-"):
                out.write(line)
                line = next(text)
                match = re.search(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
                if match is None:
                    raise SystemExit("eco_report: no placement on the line after the first memory")
                x = int(match.group(1)) + 54
                line = line[:match.start()] + f"( {x} {match.group(2)} )" + line[match.end():]
                moved = True
            out.write(line)
    if not moved:
        raise SystemExit("eco_report: no memory to move")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--base", required=True, help="DEF of the routed database before the change")
    parser.add_argument("--eco", required=True, help="DEF after the change")
    parser.add_argument("--plant", help="write a copy of --eco with one memory moved, and stop")
    args = parser.parse_args()
    if args.plant:
        plant(args.eco, args.plant)
        return 0

    base_die, base_components, base_pins = sections(args.base)
    eco_die, eco_components, eco_pins = sections(args.eco)
    before = components(base_components)
    after = components(eco_components)
    failures = []

    counts = collections.Counter()
    for name, (master, where) in after.items():
        if FILLER.match(master):
            continue
        if name not in before:
            counts["added"] += 1
            counts[f"added {family(master)}"] += 1
            continue
        old_master, old_where = before[name]
        if old_master != master:
            counts["resized" if family(old_master) == family(master) else "changed"] += 1
        if old_where != where:
            counts["moved"] += 1
        if old_master == master and old_where == where:
            counts["unchanged"] += 1
    for name, (master, _) in before.items():
        if not FILLER.match(master) and name not in after:
            counts["removed"] += 1
    fillers = (sum(1 for master, _ in before.values() if FILLER.match(master)),
               sum(1 for master, _ in after.values() if FILLER.match(master)))

    memories = [name for name, (master, _) in before.items() if master.startswith("fakeram")]
    shifted = [name for name in memories if name not in after or after[name] != before[name]]
    if base_die != eco_die:
        failures.append(f"outline: {base_die} became {eco_die}")
    if shifted:
        failures.append(f"memories: {len(shifted)} of {len(memories)} moved or changed, first {shifted[0]}")
    before_pins = pins(base_pins)
    after_pins = pins(eco_pins)
    changed_pins = sorted(set(before_pins) ^ set(after_pins)) + \
        sorted(name for name in set(before_pins) & set(after_pins) if before_pins[name] != after_pins[name])
    if changed_pins:
        failures.append(f"pins: {len(changed_pins)} differ, first {changed_pins[0]}")

    cells = sum(1 for master, _ in before.values() if not FILLER.match(master))
    print(f"cells before the change {cells} (fillers {fillers[0]}, after {fillers[1]})")
    for key in ("added", "removed", "resized", "changed", "moved", "unchanged"):
        print(f"{key:10s} {counts[key]:7d}")
    for key in sorted(key for key in counts if key.startswith("added ")):
        print(f"  {key[6:]:24s} {counts[key]:5d}")
    print(f"memories   {len(memories) - len(shifted)} of {len(memories)} in place")
    print(f"pins       {len(before_pins) - len(changed_pins)} of {len(before_pins)} unchanged")
    for failure in failures:
        print(f"FAIL {failure}")
    if not failures:
        print("PASS outline, pins and memories unchanged")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
