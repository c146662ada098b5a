#!/usr/bin/env python3
"""M4 horizontal spacing (40 nm) and width (44 nm) of the routed metal at the memories.

The memories are streamed from their LEF, whose signal pins stand 24 nm from the power stripes beside them and
are 24 nm wide. Markers whose edges lie wholly on those shapes belong to the memory view and are counted apart.
Any marker with an edge on the block's own metal fails.
"""
import argparse
import fnmatch
import sys

import klayout.db as kdb

SPACE_NM = 40
WIDTH_NM = 44


def horizontal_markers(pairs):
    # edges of the deck's rules run upright (angle 90): the distance is measured along x
    return [pair for pair in pairs.each() if pair.first.dx() == 0 and pair.second.dx() == 0]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("gds")
    parser.add_argument("--top", required=True)
    parser.add_argument("--memories", default="fakeram*", help="memory cells, as a glob pattern")
    parser.add_argument("--layer", default="40/0", help="M4 drawn")
    parser.add_argument("--pins", default="40/251", help="M4 pins")
    parser.add_argument("--plant", action="store_true",
                        help="first add a wire 30 nm from a memory's power stripe, to see the check fail")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    layout = kdb.Layout()
    layout.read(args.gds)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"check_macro_m4: no cell {args.top} in {args.gds}")
    layers = []
    for spec in (args.layer, args.pins):
        number, datatype = (int(value) for value in spec.split("/"))
        layers.append(layout.find_layer(number, datatype))
    if layers[0] is None:
        sys.exit(f"check_macro_m4: no layer {args.layer} in {args.gds}")
    dbu = layout.dbu

    # The block's metal near each memory: wires, pins and the vias' M4, which stand in cells of their own.
    # Markers count within 1 um of a memory. Shapes are taken from 2 um, so that no shape within 1 um
    # misses a neighbour that it merges with.
    margin = int(round(1.0 / dbu))
    boxes = []
    own = kdb.Region()
    memories = kdb.Region()
    instances = 0
    for instance in top.each_inst():
        if not fnmatch.fnmatchcase(instance.cell.name, args.memories):
            continue
        instances += 1
        boxes.append(instance.bbox().enlarged(margin, margin))
        near = instance.bbox().enlarged(2 * margin, 2 * margin)
        for layer in (index for index in layers if index is not None):
            memories.insert(kdb.Region(instance.cell.begin_shapes_rec(layer)).transformed(instance.cplx_trans))
            shapes = top.begin_shapes_rec_overlapping(layer, near)
            shapes.unselect_cells(args.memories)
            own.insert(shapes)
    if instances == 0:
        sys.exit("check_macro_m4: no memory instance found")
    if memories.is_empty():
        sys.exit("check_macro_m4: the memories have no M4 shapes")
    # the streamed wires carry their net as a property, which would keep them apart from their vias
    own.remove_properties()
    memories.remove_properties()
    own.merge()

    if args.plant:
        # a stub west of the first memory's pin column, 30 nm beside a stripe end
        stripe = max(memories.each(), key=lambda polygon: polygon.bbox().width()).bbox()
        stub = kdb.Box(stripe.left - int(round(0.030 / dbu)) - int(round(0.100 / dbu)), stripe.bottom,
                       stripe.left - int(round(0.030 / dbu)), stripe.bottom + int(round(0.024 / dbu)))
        own.insert(stub)

    metal = (own + memories).merged()
    boundary = memories.merged().edges()
    space = horizontal_markers(metal.space_check(int(round(SPACE_NM * 1e-3 / dbu)), False, kdb.Metrics.Projection))
    width = horizontal_markers(metal.width_check(int(round(WIDTH_NM * 1e-3 / dbu)), False, kdb.Metrics.Projection))

    results = {}
    for rule, pairs in (("M4.S.2", space), ("M4.W.5", width)):
        mine, view = [], 0
        for pair in pairs:
            if not any(box.contains(pair.bbox().p1) and box.contains(pair.bbox().p2) for box in boxes):
                continue
            edges = kdb.Edges([pair.first, pair.second])
            if (edges - boundary).is_empty():
                view += 1
            else:
                mine.append(pair)
        results[rule] = (mine, view)

    failed = False
    with open(args.report, "w") as report:
        report.write(f"memories {instances}, M4 shapes: block {own.count()}, memories {memories.count()}\n")
        for rule, (mine, view) in results.items():
            verdict = "FAIL" if mine else "PASS"
            failed |= bool(mine)
            report.write(f"{rule} {verdict} block {len(mine)} memory_view {view}\n")
            for pair in mine[:20]:
                box = pair.bbox()
                report.write(f"  at {box.center().x * dbu:.3f} {box.center().y * dbu:.3f}\n")
    print(open(args.report).read(), end="")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
