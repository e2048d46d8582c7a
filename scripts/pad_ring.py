#!/usr/bin/env python3
# ------------------------------------------------------------------
# pad_ring.py  Pad ring rules, placement commands and pad list
# ------------------------------------------------------------------
import argparse
import csv
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent

# Package and ring
EDGES = ("west", "south", "east", "north")
PADS_PER_EDGE = 18
ROW_NAMES = {"west": "IO_WEST", "south": "IO_SOUTH", "east": "IO_EAST", "north": "IO_NORTH"}

# Pad cells
INPUT_CELL = "sg13g2_IOPadIn"
OUTPUT_CELL = "sg13g2_IOPadOut16mA"
SUPPLY_CELLS = {
    "VDD": "sg13g2_IOPadVdd",
    "VSS": "sg13g2_IOPadVss",
    "IOVDD": "sg13g2_IOPadIOVdd",
    "IOVSS": "sg13g2_IOPadIOVss",
}
SUPPLY_COUNTS = {"VDD": 10, "VSS": 10, "IOVDD": 9, "IOVSS": 9}
MAX_OUTPUTS_BETWEEN_PAIRS = 4

# Signal pads by edge
SIGNAL_EDGES = {
    "west": ["pix_clk", "pix_lv", "pix_fv"] + ["pix_data[%d]" % i for i in range(12)],
    "east": ["rec_clk", "rec_valid", "frame_irq"] + ["rec_data[%d]" % i for i in range(8)],
    "north": ["clk", "rst_n", "test_mode", "scan_en"],
    "south": ["spi_sclk", "spi_cs_n", "spi_mosi", "spi_miso"],
}
OUTPUTS = {"rec_clk", "rec_valid", "frame_irq", "spi_miso"} | {"rec_data[%d]" % i for i in range(8)}
RECORD_PADS = {"rec_clk", "rec_valid"} | {"rec_data[%d]" % i for i in range(8)}


class Pad:
    def __init__(self, row, line):
        self.line = line
        self.edge = row["edge"].strip()
        self.position = int(row["position"])
        self.instance = row["instance"].strip()
        self.cell = row["cell"].strip()
        self.net = row["net"].strip()
        self.direction = row["direction"].strip()
        self.pin = 0

    @property
    def is_supply(self):
        return self.direction == "supply"


def read_table(path):
    with open(path, newline="") as handle:
        lines = [line for line in handle if not line.startswith("#")]
    reader = csv.DictReader(lines)
    expected = ["edge", "position", "instance", "cell", "net", "direction"]
    if reader.fieldnames != expected:
        raise SystemExit("%s: header must be %s" % (path, ",".join(expected)))
    return [Pad(row, number) for number, row in enumerate(reader, 2)]


def bonding_order(pads):
    """Pin 1 is the northernmost west pad, counting counter-clockwise
    seen from above. Table positions count from the south or west end."""
    by_edge = {edge: sorted((p for p in pads if p.edge == edge), key=lambda p: p.position) for edge in EDGES}
    ring = (list(reversed(by_edge["west"])) + by_edge["south"] + by_edge["east"]
            + list(reversed(by_edge["north"])))
    for pin, pad in enumerate(ring, 1):
        pad.pin = pin
    return ring


def check(pads):
    errors = []

    # Edges and positions
    for pad in pads:
        if pad.edge not in EDGES:
            errors.append("line %d: unknown edge '%s'" % (pad.line, pad.edge))
    for edge in EDGES:
        positions = sorted(p.position for p in pads if p.edge == edge)
        if positions != list(range(1, PADS_PER_EDGE + 1)):
            errors.append("%s edge: positions must be 1..%d once each, found %s"
                          % (edge, PADS_PER_EDGE, positions))
    names = [p.instance for p in pads]
    for name in sorted(set(n for n in names if names.count(n) > 1)):
        errors.append("instance %s appears more than once" % name)

    # Cells and directions
    for pad in pads:
        if pad.is_supply:
            wanted = SUPPLY_CELLS.get(pad.net)
            if wanted is None:
                errors.append("line %d: supply net '%s' is not one of %s"
                              % (pad.line, pad.net, ", ".join(SUPPLY_CELLS)))
        elif pad.direction == "in":
            wanted = INPUT_CELL
        elif pad.direction == "out":
            wanted = OUTPUT_CELL
        else:
            errors.append("line %d: direction '%s' is not in, out or supply" % (pad.line, pad.direction))
            continue
        if wanted and pad.cell != wanted:
            errors.append("line %d: %s needs cell %s, not %s" % (pad.line, pad.net, wanted, pad.cell))
        if not pad.is_supply and (pad.net in OUTPUTS) != (pad.direction == "out"):
            errors.append("line %d: %s has the wrong direction '%s'" % (pad.line, pad.net, pad.direction))

    # Signal set and sides
    signals = [p for p in pads if not p.is_supply]
    if len(signals) != 34:
        errors.append("%d signal pads, the package needs 34" % len(signals))
    for edge, wanted in SIGNAL_EDGES.items():
        found = sorted(p.net for p in signals if p.edge == edge)
        if found != sorted(wanted):
            missing = sorted(set(wanted) - set(found))
            extra = sorted(set(found) - set(wanted))
            errors.append("%s edge signals: missing %s, not allowed here %s" % (edge, missing, extra))

    # Supply counts
    for net, wanted in SUPPLY_COUNTS.items():
        found = sum(1 for p in pads if p.is_supply and p.net == net)
        if found != wanted:
            errors.append("%d %s pads, the specification needs %d" % (found, net, wanted))

    # I/O pairs and output runs, around the whole ring
    ring = bonding_order(pads)
    paired = set()
    pairs = 0
    for index, pad in enumerate(ring):
        after = ring[(index + 1) % len(ring)]
        if (pad.edge == after.edge and {pad.net, after.net} == {"IOVDD", "IOVSS"}
                and pad.pin not in paired and after.pin not in paired):
            paired.update((pad.pin, after.pin))
            pairs += 1
    for pad in ring:
        if pad.net in ("IOVDD", "IOVSS") and pad.pin not in paired:
            errors.append("pin %d (%s) has no partner beside it" % (pad.pin, pad.instance))
    if pairs != SUPPLY_COUNTS["IOVDD"]:
        errors.append("%d I/O pairs, the specification needs %d" % (pairs, SUPPLY_COUNTS["IOVDD"]))
    if paired:
        start = min(paired)
        rotated = ring[start - 1:] + ring[:start - 1]
        run = []
        for pad in rotated + [rotated[0]]:
            if pad.pin in paired:
                if len(run) > MAX_OUTPUTS_BETWEEN_PAIRS:
                    errors.append("%d outputs between I/O pairs: %s" % (len(run), ", ".join(run)))
                run = []
            elif pad.direction == "out":
                run.append(pad.net)

    # Clock pads
    west = sorted((p for p in pads if p.edge == "west"), key=lambda p: p.position)
    middle = {PADS_PER_EDGE // 2, PADS_PER_EDGE // 2 + 1}
    clock = [p.position for p in west if p.net == "pix_clk"]
    if not clock or clock[0] not in middle:
        errors.append("pix_clk must sit in the middle of the west edge (position %s), found %s"
                      % (" or ".join(str(m) for m in sorted(middle)), clock))
    record = [p.net for p in sorted(pads, key=lambda p: p.pin) if p.net in RECORD_PADS]
    if "rec_clk" in record:
        count = len(record)
        middle = {(count - 1) // 2, count // 2}
        if record.index("rec_clk") not in middle:
            errors.append("rec_clk must sit in the middle of the record pads, order is %s" % ", ".join(record))
    return errors


def write_tcl(pads, path):
    lines = [
        "# " + "-" * 66,
        "# %s  Pad ring, generated by scripts/pad_ring.py" % path.name,
        "# " + "-" * 66,
        "# Needs SEAL_MARGIN and BONDPAD_DEPTH, in microns, in the environment.",
        "",
        "set pad_ring_db [ord::get_db]",
        "set pad_ring_block [ord::get_db_block]",
        "set pad_ring_micron [$pad_ring_block getDbUnitsPerMicron]",
        "",
        "# Pad rows",
        "set pad_depth [expr {[[$pad_ring_db findMaster %s] getHeight] / double($pad_ring_micron)}]" % INPUT_CELL,
        "make_fake_io_site -name IOLibSite -width 1 -height $pad_depth",
        "make_fake_io_site -name IOLibCSite -width $pad_depth -height $pad_depth",
        "make_io_sites -horizontal_site IOLibSite -vertical_site IOLibSite -corner_site IOLibCSite \\",
        "  -offset [expr {$::env(SEAL_MARGIN) + $::env(BONDPAD_DEPTH)}]",
        "",
        "# Pad lookup",
        "# A signal pad must connect to its own port, so a renamed wrapper or a",
        "# swapped pad stops the floorplan here.",
        "proc pad_ring_instance {name port} {",
        "  set block [ord::get_db_block]",
        "  set found {}",
        "  foreach inst [$block getInsts] {",
        "    set inst_name [$inst getName]",
        "    if {[string match sg13g2_IOPad* [[$inst getMaster] getName]] &&",
        "        ($inst_name eq $name || [string first \"$name.\" $inst_name] == 0 ||",
        "         [string first \"$name/\" $inst_name] == 0)} {",
        "      lappend found $inst",
        "    }",
        "  }",
        "  if {[llength $found] != 1} {",
        "    error \"pad ring: [llength $found] pad cells match instance $name\"",
        "  }",
        "  set inst [lindex $found 0]",
        "  if {$port ne \"\"} {",
        "    set bterm [$block findBTerm $port]",
        "    set pad_pin [$inst findITerm pad]",
        "    if {$bterm eq \"NULL\" || [$pad_pin getNet] eq \"NULL\" ||",
        "        [[$pad_pin getNet] getName] ne [[$bterm getNet] getName]} {",
        "      error \"pad ring: [$inst getName] is not the pad of port $port\"",
        "    }",
        "  }",
        "  return [$inst getName]",
        "}",
        "",
        "# Slot placement",
        "# Each edge is cut into %d equal slots between its corners, and the pad" % PADS_PER_EDGE,
        "# is centred in its slot. place_pad takes the pad's lower end.",
        "set ::pad_ring_names {}",
        "proc pad_ring_place {row_name slot name port} {",
        "  set block [ord::get_db_block]",
        "  set inst_name [pad_ring_instance $name $port]",
        "  set width [[[$block findInst $inst_name] getMaster] getWidth]",
        "  foreach row [$block getRows] {",
        "    if {[$row getName] eq $row_name} {",
        "      set box [$row getBBox]",
        "      if {$row_name in {IO_NORTH IO_SOUTH}} {",
        "        set low [$box xMin]",
        "        set high [$box xMax]",
        "      } else {",
        "        set low [$box yMin]",
        "        set high [$box yMax]",
        "      }",
        "      set micron [$block getDbUnitsPerMicron]",
        "      set pitch [expr {double($high - $low) / %d}]" % PADS_PER_EDGE,
        "      set start [expr {round(($low + ($slot - 0.5) * $pitch - $width / 2.0) / $micron)}]",
        "      place_pad -row $row_name -location $start $inst_name",
        "      lappend ::pad_ring_names $inst_name",
        "      return",
        "    }",
        "  }",
        "  error \"pad ring: no pad row $row_name\"",
        "}",
    ]
    for edge in EDGES:
        lines += ["", "# %s edge" % edge.capitalize()]
        for pad in sorted((p for p in pads if p.edge == edge), key=lambda p: p.position):
            port = "" if pad.is_supply else pad.net
            lines.append("pad_ring_place %-8s %2d %-18s {%s}" % (ROW_NAMES[edge], pad.position, pad.instance, port))
    lines += [
        "",
        "# Corners and fillers",
        "# Fillers also keep supply pads from abutting their neighbours.",
        "place_corners sg13g2_Corner",
        "foreach row {IO_NORTH IO_EAST IO_SOUTH IO_WEST} {",
        "  place_io_fill -row $row sg13g2_Filler10000 sg13g2_Filler4000 sg13g2_Filler2000 \\",
        "    sg13g2_Filler1000 sg13g2_Filler400 sg13g2_Filler200",
        "}",
        "connect_by_abutment",
        "",
        "# Bond pads",
        "# The bond pad is centred on the pad's width, outside its outer edge.",
        "set bond_width [expr {[[$pad_ring_db findMaster bondpad_70x70] getWidth] / double($pad_ring_micron)}]",
        "set pad_width [expr {[[$pad_ring_db findMaster %s] getWidth] / double($pad_ring_micron)}]" % INPUT_CELL,
        "place_bondpad -bond bondpad_70x70 \\",
        "  -offset [list [expr {($pad_width - $bond_width) / 2.0}] [expr {-$::env(BONDPAD_DEPTH)}]] \\",
        "  $::pad_ring_names",
        "remove_io_rows",
    ]
    path.write_text("\n".join(lines) + "\n")


def write_doc(pads, path, table):
    ring = sorted(pads, key=lambda p: p.pin)
    kinds = {"in": "input", "out": "output", "supply": "supply"}
    header = ("Pin", "Edge", "Position", "Signal or supply", "Direction", "Cell", "Instance")
    rows = [(str(p.pin), p.edge, str(p.position), p.net, kinds[p.direction], p.cell, p.instance) for p in ring]
    widths = [max(len(r[i]) for r in rows + [header]) for i in range(len(header))]
    rule = "  ".join("=" * w for w in widths)

    def line(cells):
        return "  ".join(c.ljust(w) for c, w in zip(cells, widths)).rstrip()

    counts = {net: sum(1 for p in pads if p.net == net) for net in SUPPLY_COUNTS}
    text = [
        ".. " + "-" * 66,
        ".. pad_list.rst  Pads of minivet in bonding order",
        ".. " + "-" * 66,
        ".. Generated by scripts/pad_ring.py from %s. Edit the table, not this file." % table,
        "",
        "==================",
        "minivet pad list",
        "==================",
        "",
        "1. Package and bonding order",
        "============================",
        "",
        "The die sits in a 72-lead ceramic quad flat pack with 18 pads on each edge.",
        "Pin 1 is the northernmost pad of the west edge. Seen from above, the pins",
        "count counter-clockwise: down the west edge, east along the south edge, up",
        "the east edge and west along the north edge. Pin 1 bonds to lead 1 and every",
        "later pin to the next lead in the same direction.",
        "",
        "The position of a pad counts from 1 at the south end of the west and east",
        "edges and at the west end of the north and south edges. Each edge is cut into",
        "18 equal slots between its corner cells, and every pad is centred in its slot.",
        "",
        "2. Supplies",
        "===========",
        "",
        "The ring holds %d signal pads, %d core VDD and %d core VSS pads, and %d I/O"
        % (sum(1 for p in pads if not p.is_supply), counts["VDD"], counts["VSS"], counts["IOVDD"]),
        "supply pairs (IOVDD beside IOVSS). No more than %d output pads lie between two"
        % MAX_OUTPUTS_BETWEEN_PAIRS,
        "I/O pairs anywhere around the ring. The script that writes this list fails",
        "on a table that breaks these counts or the edge assignment.",
        "",
        "3. Pads",
        "========",
        "",
        "The table below lists every pad in bonding order.",
        "",
        rule,
        line(header),
        rule,
    ]
    text += [line(r) for r in rows]
    text += [rule, ""]
    path.write_text("\n".join(text))


def main():
    parser = argparse.ArgumentParser(description="Check the pad table and write the pad ring and pad list.")
    parser.add_argument("build_dir", nargs="?", help="folder that gets pad_ring.tcl")
    parser.add_argument("--table", default=str(ROOT / "flow" / "pad_table.csv"))
    parser.add_argument("--doc", default=str(ROOT / "doc" / "pad_list.rst"))
    parser.add_argument("--check", action="store_true", help="check the table and write nothing")
    args = parser.parse_args()

    table = Path(args.table)
    pads = read_table(table)
    errors = check(pads)
    for error in errors:
        print("pad ring: %s" % error, file=sys.stderr)
    if errors:
        print("pad ring: FAIL, %d rule(s) broken in %s" % (len(errors), table), file=sys.stderr)
        return 1
    print("pad ring: %d pads pass the rules" % len(pads))
    if args.check:
        return 0
    if not args.build_dir:
        parser.error("a build folder is needed unless --check is given")

    build = Path(args.build_dir)
    build.mkdir(parents=True, exist_ok=True)
    write_tcl(pads, build / "pad_ring.tcl")
    try:
        shown = table.resolve().relative_to(ROOT)
    except ValueError:
        shown = table
    write_doc(pads, Path(args.doc), shown)
    print("pad ring: wrote %s and %s" % (build / "pad_ring.tcl", args.doc))
    return 0


if __name__ == "__main__":
    sys.exit(main())
