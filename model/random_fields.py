#!/usr/bin/env python3
# ---------------------------------------------------------------
# random_fields.py  Random foreground fields for dense-field runs
# ---------------------------------------------------------------
"""Writes cases of three 128 x 16 frames of random foreground at one
density, for the dense-field study of the specification (section 9.1).
Frame k of seed s is drawn from default_rng(10 s + k). The cases are not
part of the testbench: they are written to a folder outside tests/ and
run with +case_dir."""

import argparse
import sys
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parent))
import make_cases as base  # noqa: E402
import minivet_model as model  # noqa: E402
from make_cases import KH, flat, identity_set, mask_of  # noqa: E402

WIDTH = 128
HEIGHT = 16


def field(seed, density):
    rng = np.random.default_rng(seed)
    pixels = flat(WIDTH, HEIGHT, 100)
    foreground = rng.random((HEIGHT, WIDTH)) < density
    foreground[:, :8] = False
    foreground[:, WIDTH - 9:] = False
    foreground[:KH, :] = False
    pixels[foreground] = 1200
    return pixels


def main():
    parser = argparse.ArgumentParser(description="Random foreground fields at one density.")
    parser.add_argument("density", type=float)
    parser.add_argument("out", type=Path)
    parser.add_argument("seeds", type=int, nargs="+")
    args = parser.parse_args()

    args.out.mkdir(parents=True, exist_ok=True)
    tag = f"d{round(args.density * 100):02d}s"
    refused = 0
    for seed in args.seeds:
        case = base.Case(f"{tag}{seed}", [f"random field at {args.density:.2f}"])
        start, end = identity_set()
        case.write_set(200, 0, start, end, at=1000.0)
        finish = 40000.0
        for frame in range(3):
            pixels = field(seed * 10 + frame, args.density)
            finish = case.frame(pixels, HEIGHT, at=finish if frame == 0 else finish + 5000.0,
                                expect_foreground=mask_of(pixels, 100))
        case.read(model.ADDR_OVERFLOW_COUNT, at=finish + 10000.0)
        case.read(model.ADDR_RECORD_COUNT)
        try:
            print(seed, case.write_files(args.out))
        except base.CaseError as error:
            print(seed, "refused:", error)
            refused += 1
    print(f"{len(args.seeds) - refused} cases written, {refused} refused")


if __name__ == "__main__":
    main()
