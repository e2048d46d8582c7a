# ----------------------------------------------------------------------
# check_top_metal2.py  Wide-line space of TopMetal2 on the whole GDS
# ----------------------------------------------------------------------
"""Checks the kit's recommended rule TM2.bR on the drawn TopMetal2 of the
whole GDS: beside a line wider than 5.0 um, over a parallel run of more
than 50.0 um, the space is at least 5.0 um.

The kit's main rule deck runs this rule as a separation between TopMetal2
and its own wide part, with shielding, and so reports no pair of two wide
lines: on this chip's power grid of release 1.4, two rings and 27 pairs of
8 um straps 4 um apart, it gave no marker on the whole die. This check
takes every pair of TopMetal2 edges closer than 5.0 um with a projection of
more than 50.0 um, and keeps the pairs of which one edge lies on a part of
a line wider than 5.0 um.

Exit status: 0 when no pair is found, 1 when one is, 2 when the GDS has no
such top cell or no TopMetal2."""

import argparse
import sys

import klayout.db as db

TOP_METAL2 = (134, 0)
WIDE = 5.0
SPACE = 5.0
RUN = 50.0
ITEM = "minivet:drc:rule/TM2.bR"


def wide_line_pairs(region, dbu):
    """Edge pairs of the rule's faults in a merged region."""
    def units(microns):
        return int(round(microns / dbu))

    half = units(WIDE / 2)
    # Parts wider than WIDE: an opening by half of it in each direction
    wide = region.sized(-half, -half, 2).sized(half, half, 2) & region
    close = region.space_check(units(SPACE), False, db.Metrics.Euclidian, 90, units(RUN) + 1, None)
    wide_edges = wide.edges()
    faults = []
    for pair in close.each():
        edges = db.Edges([pair.first, pair.second])
        if not edges.interacting(wide).is_empty() or not edges.inside_part(wide_edges.extents(0)).is_empty():
            faults.append(pair)
    return faults


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n\n")[0])
    parser.add_argument("--gds", required=True)
    parser.add_argument("--top", required=True)
    args = parser.parse_args()

    layout = db.Layout()
    layout.read(args.gds)
    top = layout.cell(args.top)
    index = layout.find_layer(*TOP_METAL2)
    if top is None or index is None:
        print(f"FAIL     {ITEM}: no cell {args.top} or no TopMetal2 in {args.gds}")
        sys.exit(2)
    region = db.Region(top.begin_shapes_rec(index))
    region.merge()
    if region.is_empty():
        print(f"FAIL     {ITEM}: no TopMetal2 shape in {args.gds}")
        sys.exit(2)
    faults = wide_line_pairs(region, layout.dbu)
    places = []
    for pair in faults:
        centre = pair.bbox().center()
        places.append((centre.x * layout.dbu, centre.y * layout.dbu, pair.distance() * layout.dbu))
    places.sort()
    print(f"top metal2: {region.count()} TopMetal2 polygons read from {args.gds}")
    if places:
        shown = "; ".join(f"({x:.2f}, {y:.2f}) {d:.2f} um" for x, y, d in places[:5])
        print(f"FAIL     {ITEM}: {len(places)} pairs under {SPACE} um beside a line over {WIDE} um, "
              f"run over {RUN} um, at {shown}")
        sys.exit(1)
    print(f"PASS     {ITEM}: no pair under {SPACE} um beside a line over {WIDE} um over a run of {RUN} um")


if __name__ == "__main__":
    main()
