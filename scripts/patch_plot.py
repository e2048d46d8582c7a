#!/usr/bin/env python3
# ----------------------------------------------------------------------
# patch_plot.py  Placement picture of a patched layout
# ----------------------------------------------------------------------
"""Draws the cells of a patched DEF over its start DEF: cells of the
start in grey, macros and pads in dark grey, cells that the patch added in
red and start cells that it moved in blue. Writes a PNG and prints the
counts, which the picture's caption gives."""

import argparse
import re
import struct
import sys
import zlib
from pathlib import Path

import numpy as np

COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s.*?\+\s+(PLACED|FIXED|LOCKED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")


def components(path):
    cells = {}
    units = None
    die = None
    inside = False
    for line in Path(path).read_text().splitlines():
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = int(line.split()[3])
        elif line.startswith("DIEAREA"):
            numbers = [int(n) for n in re.findall(r"-?\d+", line)]
            die = numbers[:4] if len(numbers) >= 4 else None
        elif line.startswith("COMPONENTS"):
            inside = True
        elif line.startswith("END COMPONENTS"):
            inside = False
        elif inside:
            match = COMPONENT.match(line)
            if match:
                name, master, _status, x, y = match.groups()
                cells[name] = (master, int(x), int(y))
    if units is None or die is None or not cells:
        raise SystemExit(f"patch_plot: {path} has no units, die area or placed components")
    return cells, units, die


def write_png(path, image):
    height, width, _ = image.shape
    raw = b"".join(b"\x00" + image[row].tobytes() for row in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    Path(path).write_bytes(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header)
                           + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description="Placement picture of a patched layout.")
    parser.add_argument("--start", required=True)
    parser.add_argument("--patched", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--width", type=int, default=900)
    parser.add_argument("--window", nargs=4, type=float, metavar=("X0", "Y0", "X1", "Y1"),
                        help="part of the die in um; the whole die if not given")
    args = parser.parse_args()

    start, units, die = components(args.start)
    patched, _, _ = components(args.patched)
    x0, y0, x1, y1 = ([v * units for v in args.window] if args.window else die)
    scale = args.width / (x1 - x0)
    height = int(round((y1 - y0) * scale))
    image = np.full((height, args.width, 3), 255, dtype=np.uint8)

    def dot(x, y, colour, size):
        column = int((x - x0) * scale)
        row = height - 1 - int((y - y0) * scale)
        if 0 <= column < args.width and 0 <= row < height:
            image[max(0, row - size):row + size + 1, max(0, column - size):column + size + 1] = colour

    added = [name for name in patched if name not in start]
    removed = [name for name in start if name not in patched]
    moved = [name for name, (_, x, y) in patched.items()
             if name in start and start[name][1:] != (x, y) and not name.startswith("FILLER")]
    for name, (master, x, y) in patched.items():
        if master.startswith("sg13g2_fill") or name in added or name in moved:
            continue
        big = master.startswith("RM_") or "IOPad" in master or "bondpad" in master
        dot(x, y, (90, 90, 90) if big else (200, 200, 200), 1 if big else 0)
    for name in moved:
        dot(*patched[name][1:], (30, 60, 220), 2)
    for name in added:
        if not patched[name][0].startswith("sg13g2_fill"):
            dot(*patched[name][1:], (220, 30, 30), 1)
    write_png(args.out, image)
    fill_added = sum(1 for name in added if patched[name][0].startswith("sg13g2_fill"))
    print(f"patch_plot: {len(added) - fill_added} cells added (and {fill_added} fillers), "
          f"{len(removed)} removed, {len(moved)} start cells moved; {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
