# ----------------------------------------------------------------------
# stream_gds.py  Routed DEF to GDS with the kit's cell layouts
# ----------------------------------------------------------------------
"""Reads the routed DEF with its LEF views and writes one GDS in which
every placed cell carries the layout of the kit's own GDS."""

import argparse
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--tech", required=True, help="KLayout technology file (.lyt)")
    parser.add_argument("--map", required=True, help="layer map of the kit")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--gds", nargs="+", required=True, help="cell layouts")
    parser.add_argument("--top", required=True)
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    technology = db.Technology()
    technology.load(args.tech)
    options = technology.load_layout_options
    config = options.lefdef_config
    config.map_file = args.map
    config.lef_files = args.lef
    config.read_lef_with_def = False
    config.macro_layout_files = args.gds
    config.macro_resolution_mode = 0
    config.produce_cell_outlines = False
    config.produce_placement_blockages = False
    config.produce_regions = False

    layout = db.Layout()
    layout.read(args.def_file, options)

    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"stream: no cell {args.top} in {args.def_file}")

    # A placed cell that no GDS supplied would stand as its LEF abstract,
    # which no rule deck accepts, so it stops the stream.
    macros = set()
    for path in args.lef:
        with open(path) as lef:
            macros.update(line.split()[1] for line in lef if line.startswith("MACRO "))
    supplied = set()
    for path in args.gds:
        library = db.Layout()
        library.read(path)
        supplied.update(cell.name for cell in library.each_cell())
    placed = {layout.cell(index).name for index in top.each_child_cell()}
    missing = sorted(name for name in placed if name in macros and name not in supplied)
    if missing:
        sys.exit("stream: cells without a layout: " + " ".join(missing))

    for cell in list(layout.top_cells()):
        if cell.cell_index() != top.cell_index():
            cell.prune_cell()

    layout.write(args.output)
    print(f"stream: wrote {args.output} with {len(list(top.each_inst()))} instances")


if __name__ == "__main__":
    main()
