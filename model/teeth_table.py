# ---------------------------------------------------------------
# teeth_table.py  Cases of the alternating-teeth table
# ---------------------------------------------------------------
import argparse
import sys
from pathlib import Path

import make_cases as base
import minivet_model as model
import more_cases
from make_cases import identity_set

# Tooth pitch, teeth, line width, blanking and zigzag step of each row. The
# wide combs take a zigzag of two-pixel runs, which keeps their first row
# within the 254 labels.
ROWS = [
    (4, 24, 256, 16, 1),
    (4, 48, 256, 16, 1),
    (4, 96, 512, 16, 1),
    (4, 101, 512, 8, 1),
    (8, 48, 512, 16, 1),
    (8, 96, 1024, 16, 2),
    (12, 48, 768, 16, 2),
]


def table_case(pitch, teeth, width, blanking, step, linked):
    name = f"teeth_{pitch}x{teeth}_{'linked' if linked else 'unlinked'}"
    case = base.Case(name, [f"{teeth} teeth at every {pitch}th column alternating with lone pixels, "
                            f"W = {width}, {blanking} blanking cycles, 90 MHz pixel clock, no pixel lost"])
    start, end = identity_set()
    case.write_set(200, 0, start, end, at=1000.0)
    pixels = more_cases.alternating_frame(width, teeth, pitch, linked, step)
    finish = case.frame(pixels, blanking, at=40000.0, expect_foreground=pixels > 0)
    case.read(model.ADDR_OVERFLOW_COUNT, at=finish + 10000.0)
    case.read(model.ADDR_RECORD_COUNT)
    return case


def main():
    parser = argparse.ArgumentParser(description="Write the cases of the alternating-teeth table.")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    for row in ROWS:
        for linked in (False, True):
            case = table_case(*row, linked)
            records, _ = case.write_files(Path(args.out))
            print(f"{case.name:24s} {records:3d} records")
    return 0


if __name__ == "__main__":
    sys.exit(main())
