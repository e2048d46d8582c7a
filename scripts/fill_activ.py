# ----------------------------------------------------------------------
# fill_activ.py  Activ and GatPoly fill between the placed cells
# ----------------------------------------------------------------------
"""Adds Activ fill squares, each under a GatPoly fill square, to the top cell
of a sealed GDS, inside the seal ring and outside every cell that has
front-end layers."""

import argparse
import sys

import klayout.db as db

# Kit layers (number, datatype)
ACTIV_FILL = (1, 22)
GATPOLY_FILL = (5, 22)
EDGE_SEAL = (39, 0)
ACTIV = (1, 0)
GATPOLY = (5, 0)
CONT = (6, 0)
NWELL = (31, 0)

# Fill square and its spacing (um), as the kit's own Activ fill draws them
SQUARE = 3.4
SPACING = 1.6

# Largest spacing that the Activ fill rules ask from other layers (um),
# from PWell block edges
KEEP_OUT = 1.5

# GatPoly fill overhang of each Activ square (um). The cells alone gave
# 14.71% GatPoly over the die in run 14, under the 15% that rule GFil.g
# asks. The overhang meets the 0.18 um end cap of GFil.j, and leaves 1.2 um
# between squares (GFil.c, 0.8) and 1.3 um to the cells (GFil.f, 1.1).
GATPOLY_OVERHANG = 0.2


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("input")
    parser.add_argument("output")
    args = parser.parse_args()

    layout = db.Layout()
    layout.read(args.input)
    top = layout.top_cell()
    dbu = layout.dbu

    def units(microns):
        return int(round(microns / dbu))

    def top_region(layer):
        index = layout.find_layer(*layer)
        if index is None:
            return db.Region()
        return db.Region(top.shapes(index))

    seal_index = layout.find_layer(*EDGE_SEAL)
    if seal_index is None:
        sys.exit("fill: no seal ring in " + args.input)
    seal = db.Region(top.begin_shapes_rec(seal_index))
    seal.merge()
    frame = seal.holes()
    if frame.is_empty():
        sys.exit("fill: the seal ring encloses nothing")
    frame.size(-units(KEEP_OUT))

    # Every instance keeps its whole outline, because the rows hold no gap
    # that is wide enough for a square between the well edges.
    # Cells with front-end layers keep their whole outline. The seal ring
    # spans the die, so only its own shapes keep fill away, and the metal
    # fill cells keep none.
    front_end = [layout.find_layer(*layer) for layer in (ACTIV, GATPOLY, CONT, NWELL)]
    front_end = [index for index in front_end if index is not None]
    occupied = db.Region()
    for instance in top.each_inst():
        cell = layout.cell(instance.cell_index)
        if not cell.bbox(seal_index).empty():
            for index in front_end:
                occupied += db.Region(cell.begin_shapes_rec(index)).transformed(instance.cplx_trans)
        elif any(not cell.bbox(index).empty() for index in front_end):
            occupied.insert(instance.bbox())
    for layer in (ACTIV, GATPOLY, CONT, NWELL):
        occupied += top_region(layer)
    occupied.merge()
    occupied.size(units(KEEP_OUT))

    free = frame - occupied

    # Squares on a fixed grid over the die, kept where the whole square
    # lies in the free area.
    pitch = units(SQUARE + SPACING)
    side = units(SQUARE)
    die = top.bbox()
    grid = db.Region()
    for x in range(die.left, die.right - side, pitch):
        for y in range(die.bottom, die.top - side, pitch):
            grid.insert(db.Box(x, y, x + side, y + side))
    squares = grid.inside(free)

    square = layout.create_cell("activ_fill_square")
    square.shapes(layout.layer(*ACTIV_FILL)).insert(db.Box(0, 0, side, side))
    overhang = units(GATPOLY_OVERHANG)
    square.shapes(layout.layer(*GATPOLY_FILL)).insert(
        db.Box(-overhang, -overhang, side + overhang, side + overhang))
    for box in squares.each():
        corner = box.bbox().p1
        top.insert(db.CellInstArray(square.cell_index(), db.Trans(corner.x, corner.y)))

    count = sum(1 for instance in top.each_inst() if instance.cell_index == square.cell_index())
    filled = count * SQUARE * SQUARE
    die = top.dbbox()
    poly = count * (SQUARE + 2 * GATPOLY_OVERHANG) ** 2
    print(f"fill: {count} Activ squares, {filled / 1e6:.3f} mm2, "
          f"{100.0 * filled / (die.width() * die.height()):.2f} % of the die")
    print(f"fill: {count} GatPoly squares, {poly / 1e6:.3f} mm2, "
          f"{100.0 * poly / (die.width() * die.height()):.2f} % of the die")
    layout.write(args.output)


if __name__ == "__main__":
    main()
