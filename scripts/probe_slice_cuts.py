#!/usr/bin/env python3
"""Probe: the top's vias against the slices' own vias across the slices' edges.

A diagnostic, not a check: sign-off's DRC judges the layout. The slice's
abstract carries no cut layers, so the top's router cannot see the vias that
the slice places on its own pins. This probe reads the top's GDS (with the
slices merged), splits each cut layer into the shapes inside a tbm_slice
instance and all others, and lists every pair of a top shape and a slice shape
closer than the deck's spacing for that layer. It prints the count for each
layer and, for the first pairs, the two facing edges in um.

    $PYTHON_EXE scripts/probe_slice_cuts.py build/flow/igloo_tbm/results/asap7/igloo_tbm/base/6_final.gds
"""

import sys

import klayout.db as db

# GDS layer of each cut and its least spacing in nm (V3 on parallel tracks
# not aligned, V4 and V5 any direction, V6), as the sign-off deck states them
CUTS = {"V3": (35, 27), "V4": (45, 33), "V5": (55, 33), "V6": (65, 45)}


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: probe_slice_cuts.py TOP_GDS")
    layout = db.Layout()
    layout.read(sys.argv[1])
    top = layout.top_cell()
    if not layout.has_cell("tbm_slice"):
        sys.exit("probe_slice_cuts: the GDS holds no tbm_slice cell")
    to_um = db.CplxTrans(layout.dbu)
    for name, (number, space_nm) in CUTS.items():
        index = layout.find_layer(number, 0)
        if index is None:
            sys.exit(f"probe_slice_cuts: no layer {number}/0 ({name}) in the GDS")
        inside = db.Region()
        outside = db.Region()
        shapes = top.begin_shapes_rec(index)
        while not shapes.at_end():
            in_slice = any(layout.cell(element.cell_inst().cell_index).name == "tbm_slice"
                           for element in shapes.path())
            polygon = shapes.shape().polygon.transformed(shapes.trans())
            (inside if in_slice else outside).insert(polygon)
            shapes.next()
        distance = int(round(space_nm / 1000 / layout.dbu))
        pairs = list(outside.separation_check(inside, distance, False, db.Metrics.Euclidian).each())
        print(f"{name}: {inside.count()} slice cuts, {outside.count()} top cuts, "
              f"{len(pairs)} pairs closer than {space_nm} nm")
        for pair in pairs[:20]:
            print(f"  top edge {pair.first.transformed(to_um)}  slice edge {pair.second.transformed(to_um)}")


if __name__ == "__main__":
    main()
