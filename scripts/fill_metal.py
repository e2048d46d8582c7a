# ----------------------------------------------------------------------
# fill_metal.py  Metal1 to Metal5 fill
# ----------------------------------------------------------------------
"""Adds Metal1 to Metal5 fill to the top cell of a sealed GDS, outside the
macros and pad cells, dense enough that every 800 um window reaches the
minimum coverage of the kit's fill rules.

Metal1, Metal3, Metal4 and Metal5 take squares on a fixed pitch. Metal2,
whose short routing leaves narrow gaps of every length between the
memories, takes the free area itself, cut by a grid of cells no wider than
the kit's largest fill shape and opened to its smallest width. Where the
opening leaves a neck or a gap under the kit's fill width or space, that
part is cut out again. There the squares left a window of Metal2 at 24.4%
coverage (run 31), and the cut free area gives 33%. On Metal3 to Metal5 it took the windows over the pad
ring past the 75% maximum, so they keep the squares."""

import argparse
import multiprocessing
import sys

import klayout.db as db

# Kit layers (number, datatype)
METALS = {"Metal1": 8, "Metal2": 10, "Metal3": 30, "Metal4": 50, "Metal5": 67}
DRAWN = (0, 2, 29)
FILL = 22
NO_FILL = (23, 24)
EDGE_SEAL = (39, 0)
NO_METAL_FILL = (160, 0)

# Fill rules of the kit (um): width 1 to 5, 0.42 to metal, 0.42 between
# fill shapes. Each distance gets a margin.
FILL_WIDTH_RULE = 1.0
FILL_SPACE_RULE = 0.42
METAL_SPACE = 0.5
FILL_SPACE = 0.5
SQUARES = (2.0, 1.0)
MIN_WIDTH = 1.1
CELL = 5.0
CLEAN_ROUNDS = 10
GRID = 0.005

# Layers filled with squares; the others take the cut free area
SQUARE_LAYERS = ("Metal1", "Metal3", "Metal4", "Metal5")

# Pad cells keep their whole outline free of added fill, and the memory
# macros below Metal5, which the signal wires cross over them
KEEP_CELLS = ("sg13g2_IOPad", "sg13g2_Corner", "sg13g2_Filler", "bondpad")
MACRO_CELLS = ("RM_IHPSG13",)
MACRO_LAYERS = ("Metal1", "Metal2", "Metal3", "Metal4")

TILE = 400.0
HALO = 5.0


def fill_layer(job):
    """Fill squares of one metal layer, as (side, x, y) in database units."""
    path, name, layer = job
    layout = db.Layout()
    layout.read(path)
    top = layout.top_cell()
    dbu = layout.dbu

    def units(microns):
        return int(round(microns / dbu))

    def shapes(number, datatype, box):
        index = layout.find_layer(number, datatype)
        if index is None:
            return db.Region()
        return db.Region(top.begin_shapes_rec_touching(index, box))

    seal_index = layout.find_layer(*EDGE_SEAL)
    seal = db.Region(top.begin_shapes_rec(seal_index))
    seal.merge()
    frame = seal.holes()
    frame.size(-units(METAL_SPACE))

    kept_cells = KEEP_CELLS + (MACRO_CELLS if name in MACRO_LAYERS else ())
    kept = db.Region()
    for instance in top.each_inst():
        if layout.cell(instance.cell_index).name.startswith(kept_cells):
            kept.insert(instance.bbox())
    kept.merge()

    die = top.bbox()
    tiles = {}
    for row, y in enumerate(range(die.bottom, die.top, units(TILE))):
        for column, x in enumerate(range(die.left, die.right, units(TILE))):
            tiles[(row, column)] = db.Box(x, y, min(x + units(TILE), die.right), min(y + units(TILE), die.top))

    # Tile by tile, larger squares first and then smaller ones in what is
    # left. Squares placed in the neighbouring tiles count as fill, so the
    # fill spacing holds across tile edges.
    placed = {key: db.Region() for key in tiles}
    squares = []
    pieces = []
    for (row, column), tile in tiles.items():
        area = frame & db.Region(tile)
        area -= kept
        if area.is_empty():
            continue
        halo = tile.enlarged(units(HALO), units(HALO))
        blocked = db.Region()
        for datatype in DRAWN:
            blocked += shapes(layer, datatype, halo)
        blocked.size(units(METAL_SPACE), units(METAL_SPACE), 5)
        for datatype in NO_FILL:
            blocked += shapes(layer, datatype, halo)
        blocked += shapes(*NO_METAL_FILL, halo)
        area -= blocked
        if name not in SQUARE_LAYERS:
            pieces.append(cut_pieces(area, tile, units))
            continue
        kit_fill = shapes(layer, FILL, halo)
        for side in SQUARES:
            fills = kit_fill.dup()
            for near_row in (row - 1, row, row + 1):
                for near_column in (column - 1, column, column + 1):
                    if (near_row, near_column) in placed:
                        fills += placed[(near_row, near_column)] & db.Region(halo)
            free = area - fills.sized(units(FILL_SPACE))
            if free.is_empty():
                continue
            # A square fits where its centre lies in the free area shrunk by
            # half its side, which is far quicker to test than the square.
            pitch = units(side + FILL_SPACE)
            edge = units(side)
            half = edge // 2
            centres = free.sized(-half - 1, -half - 1, 5)
            if centres.is_empty():
                continue
            start_x = tile.left - tile.left % pitch
            start_y = tile.bottom - tile.bottom % pitch
            points = db.Region()
            for x in range(start_x, tile.right, pitch):
                for y in range(start_y, tile.top, pitch):
                    points.insert(db.Box(x + half - 1, y + half - 1, x + half + 1, y + half + 1))
            for polygon in points.inside(centres).each():
                box = polygon.bbox()
                corner_x = box.left + 1 - half
                corner_y = box.bottom + 1 - half
                squares.append((side, corner_x, corner_y))
                placed[(row, column)].insert(db.Box(corner_x, corner_y, corner_x + edge, corner_y + edge))
    return name, layer, squares, [polygon for region in pieces for polygon in region.each()]


def cut_pieces(area, tile, units):
    """The free area of a tile, cut by a grid of CELL um cells that lie
    FILL_SPACE apart, without the parts narrower than MIN_WIDTH. The tile's
    edges lie on the grid, so pieces of neighbouring tiles keep the spacing
    as well."""
    cells = db.Region()
    gap = units(FILL_SPACE) // 2
    pitch = units(CELL)
    for x in range(tile.left, tile.right, pitch):
        for y in range(tile.bottom, tile.top, pitch):
            cells.insert(db.Box(x + gap, y + gap, min(x + pitch, tile.right) - gap,
                                min(y + pitch, tile.top) - gap))
    half = units(MIN_WIDTH) // 2
    free = area & cells
    found = free.sized(-half, -half, 5).sized(half, half, 5) & free
    return clean_pieces(found, half, units)


def fill_faults(pieces, units):
    """Width and space faults of fill pieces against the kit's fill rules,
    with Euclidean distances, so corner to corner as well. Pieces that
    touch at a corner only are separate polygons here, so that the space
    check finds them."""
    metric = db.Metrics.Euclidian
    return (pieces.width_check(units(FILL_WIDTH_RULE), False, metric)
            + pieces.space_check(units(FILL_SPACE_RULE), False, metric))


def clean_pieces(found, half, units):
    """The pieces without the faults that the opening leaves: where two
    parts of the free area meet only across a corner, the opening joins
    them by a neck narrower than the fill width, or leaves them closer
    than the fill space. Each fault's box is cut out with FILL_SPACE around
    it, widened to the drawing grid, which keeps the pieces' edges upright
    and on the grid, and the pieces are opened again, until none is left."""
    pieces = found.merged(True, 0)
    for _ in range(CLEAN_ROUNDS):
        faults = fill_faults(pieces, units)
        if faults.is_empty():
            return pieces
        cut = db.Region()
        grid = units(GRID)
        for fault in faults.each():
            # A fault's edges can end off the drawing grid, where a check
            # projects one edge onto another: the box is widened to it.
            box = fault.bbox().enlarged(units(FILL_SPACE), units(FILL_SPACE))
            cut.insert(db.Box(box.left // grid * grid, box.bottom // grid * grid,
                              -(-box.right // grid) * grid, -(-box.top // grid) * grid))
        found = found - cut
        found = found.sized(-half, -half, 5).sized(half, half, 5) & found
        pieces = found.merged(True, 0)
    raise RuntimeError(f"fill: {faults.count()} faults left after {CLEAN_ROUNDS} rounds")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("input")
    parser.add_argument("output")
    args = parser.parse_args()

    jobs = [(args.input, name, layer) for name, layer in METALS.items()]
    with multiprocessing.Pool(len(jobs)) as pool:
        results = pool.map(fill_layer, jobs)

    layout = db.Layout()
    layout.read(args.input)
    top = layout.top_cell()
    dbu = layout.dbu
    if layout.find_layer(*EDGE_SEAL) is None:
        sys.exit("fill: no seal ring in " + args.input)
    area = top.dbbox().width() * top.dbbox().height()
    for name, layer, squares, pieces in results:
        cells = {}
        for side in sorted({side for side, _, _ in squares}):
            cell = layout.create_cell(f"{name.lower()}_fill_{side:.0f}um")
            edge = int(round(side / dbu))
            cell.shapes(layout.layer(layer, FILL)).insert(db.Box(0, 0, edge, edge))
            cells[side] = cell.cell_index()
        filled = 0.0
        for side, x, y in squares:
            top.insert(db.CellInstArray(cells[side], db.Trans(x, y)))
            filled += side * side
        if pieces:
            cell = layout.create_cell(f"{name.lower()}_fill_pieces")
            target = cell.shapes(layout.layer(layer, FILL))
            for polygon in pieces:
                target.insert(polygon)
                filled += polygon.area() * dbu * dbu
            top.insert(db.CellInstArray(cell.cell_index(), db.Trans()))
        print(f"fill: {name} {len(squares)} squares, {len(pieces)} pieces, {filled / 1e6:.3f} mm2, "
              f"{100.0 * filled / area:.2f} % of the die")
    layout.write(args.output)


if __name__ == "__main__":
    main()
