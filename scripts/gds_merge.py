#!/usr/bin/env python3
import argparse
import collections
import os
import re
import sys

import klayout.db as kdb


def read_components(path):
    design = None
    masters = collections.Counter()
    inside = False
    with open(path) as def_file:
        for line in def_file:
            words = line.split()
            if not words:
                continue
            if words[0] == "DESIGN":
                design = words[1]
            elif words[0] == "COMPONENTS":
                inside = True
            elif words[:2] == ["END", "COMPONENTS"]:
                break
            elif inside and words[0] == "-":
                masters[words[2]] += 1
    return design, masters


def cell_names(path):
    layout = kdb.Layout()
    layout.read(path)
    return {cell.name for cell in layout.each_cell()}


def main():
    parser = argparse.ArgumentParser(description="Stream a routed DEF out as GDS with the cells' own layouts.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--tech", required=True, help="KLayout technology (.lyt) with the LEF/DEF layer map")
    parser.add_argument("--lef", action="append", required=True, help="technology LEF first, then the cells")
    parser.add_argument("--gds", action="append", required=True)
    parser.add_argument("--empty", default="^$",
                        help="masters without GDS that stay as empty cells, for the layout that assembly supplies")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # The technology's LEF paths count from the DEF's folder, so they are replaced by absolute ones.
    # Every master is first drawn from its LEF, and the cell libraries then overwrite those they hold.
    technology = kdb.Technology()
    technology.load(args.tech)
    options = technology.load_layout_options
    config = options.lefdef_config
    config.lef_files = [os.path.abspath(path) for path in args.lef]
    config.read_lef_with_def = False
    config.macro_resolution_mode = 1
    options.lefdef_config = config

    layout = kdb.Layout()
    layout.read(args.def_file, options)
    overwrite = kdb.LoadLayoutOptions()
    overwrite.cell_conflict_resolution = kdb.LoadLayoutOptions.OverwriteCell
    for path in args.gds:
        layout.read(path, overwrite)

    design, masters = read_components(args.def_file)
    top = layout.cell(design) if design else None
    if top is None:
        sys.exit(f"gds_merge: no top cell {design} in the streamed layout")

    drawn = set()
    for path in args.gds:
        drawn |= cell_names(path)
    empty = re.compile(args.empty)
    for master in masters:
        cell = layout.cell(master)
        if empty.search(master) and master not in drawn and cell is not None:
            cell.clear_shapes()

    # library cells that the design does not use
    for cell in layout.top_cells():
        if cell.name != design:
            cell.prune_cell()

    placed = collections.Counter(instance.cell.name for instance in top.each_inst())
    failures = [f"{cell.name} is a second top cell" for cell in layout.top_cells() if cell.name != design]
    for master, count in sorted(masters.items()):
        if placed[master] != count:
            failures.append(f"{master}: {count} in the DEF, {placed[master]} in the top cell")
        cell = layout.cell(master)
        if cell is None:
            failures.append(f"{master} has no cell")
        elif master not in drawn and empty.search(master):
            if not cell.bbox().empty():
                failures.append(f"{master} is not empty")
        elif cell.bbox().empty():
            failures.append(f"{master} is empty")
        elif master not in drawn:
            failures.append(f"{master} has no GDS")

    # Without the time of writing in the header, the same layout gives the same file, so that the
    # hand-off manifest can be compared between runs.
    options = kdb.SaveLayoutOptions()
    options.gds2_write_timestamps = False
    layout.write(args.out, options)

    boxes = sorted(master for master in masters if master not in drawn and empty.search(master))
    print(f"top cell {design}: {sum(placed[m] for m in masters)} of {sum(masters.values())} instances, "
          f"{len(masters)} masters")
    print(f"masters left empty: {', '.join(boxes) if boxes else 'none'}")
    for failure in failures:
        print(f"FAIL {failure}")
    if failures:
        sys.exit(1)
    print(f"wrote {args.out}")


if __name__ == "__main__":
    main()
