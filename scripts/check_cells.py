#!/usr/bin/env python3
"""Logic cells of a layout by threshold flavour, against the largest SLVT share."""
import argparse
import collections
import re
import sys

PHYSICAL = re.compile(r"^(TAPCELL|TAPCELL_WITH_FILLER|FILLER|FILLERxp5|DECAPx\d+b?)_ASAP7_75t_(R|L|SL)$")
FLAVOUR = re.compile(r"_ASAP7_75t_(R|L|SL)$")
NAMES = {"R": "RVT", "L": "LVT", "SL": "SLVT"}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--macros", default="^fakeram")
    parser.add_argument("--max-slvt-pct", type=float, default=25.0)
    args = parser.parse_args()

    macros = re.compile(args.macros)
    flavours = collections.Counter()
    physical = 0
    others = collections.Counter()
    inside = False
    with open(args.def_file) as def_file:
        for line in def_file:
            words = line.split()
            if not words:
                continue
            if words[0] == "COMPONENTS":
                inside = True
            elif words[:2] == ["END", "COMPONENTS"]:
                break
            elif inside and words[0] == "-":
                master = words[2]
                if PHYSICAL.match(master):
                    physical += 1
                elif macros.search(master):
                    others["macro"] += 1
                elif FLAVOUR.search(master):
                    flavours[FLAVOUR.search(master).group(1)] += 1
                else:
                    others[master] += 1
    if not inside:
        sys.exit(f"check_cells: no COMPONENTS in {args.def_file}")
    unknown = sorted(name for name in others if name != "macro")
    logic = sum(flavours.values())
    if unknown or logic == 0:
        print(f"FAIL cells of no known flavour: {', '.join(unknown) or 'no logic cells'}")
        sys.exit(1)

    print(f"logic cells {logic}, macros {others['macro']}, taps, fillers and decaps {physical}")
    for flavour in ("L", "R", "SL"):
        print(f"{NAMES[flavour]:5s} {flavours[flavour]:7d} {100 * flavours[flavour] / logic:5.1f} %")
    share = 100 * flavours["SL"] / logic
    verdict = "PASS" if share <= args.max_slvt_pct else "FAIL"
    print(f"{verdict} SLVT share {share:.1f} % of logic cells, limit {args.max_slvt_pct:g} %")
    sys.exit(0 if verdict == "PASS" else 1)


if __name__ == "__main__":
    main()
