#!/usr/bin/env python3
# ----------------------------------------------------------------------
# eco_design.py  Design file of the patched source copy
# ----------------------------------------------------------------------
"""Writes the design file of the patched copy with every source, bench
and data path leading into the copy, so that the sign-off command reads
the patched files from the project's root."""

import argparse
import json
from pathlib import Path


def main():
    parser = argparse.ArgumentParser(description="Design file of the patched source copy.")
    parser.add_argument("--source", required=True, help="folder of the patched copy, from the project's root")
    parser.add_argument("--out", required=True)
    parser.add_argument("--miss", action="append", default=[], metavar="CASE",
                        help="a case that the release fails, listed as a miss")
    parser.add_argument("--out-judged", help="design file whose bench leaves out the runs of the listed misses")
    args = parser.parse_args()

    root = Path(args.source)
    design = json.loads((root / "design.json").read_text())

    def moved(path):
        if not (root / path).exists():
            raise SystemExit(f"eco_design: {path} is not in the patched copy")
        return f"{args.source}/{path}"

    design["files"] = [moved(path) for path in design["files"]]
    design["inc"] = [moved(path) for path in design.get("inc", [])]
    bench = design["bench"]
    for key in ("files", "inc", "data"):
        bench[key] = [moved(path) for path in bench.get(key, [])]

    # The bench runs from the project's root and reads its cases from
    # tests/cases unless a run names another folder.
    bench["plusargs"] = [f"{run} +case_dir={args.source}/tests/cases" for run in bench["plusargs"]]
    # The interface specification is not patched, so it stays where it is.
    design["model"] = moved(design["model"])
    Path(args.out).write_text(json.dumps(design, indent=2) + "\n")

    # Coverage and mutants need every run to pass, so
    # they are judged on a bench without the runs of the listed misses.
    if args.out_judged:
        misses = set(args.miss)
        kept, left_out = [], []
        for run in bench["plusargs"]:
            cases = set(run.split()[0].removeprefix("+case=").split(","))
            (left_out if cases & misses else kept).append(run)
        found = {case for run in left_out for case in run.split()[0].removeprefix("+case=").split(",")}
        if not misses <= found:
            raise SystemExit(f"eco_design: no run holds {sorted(misses - found)}")
        if any(set(run.split()[0].removeprefix("+case=").split(",")) - misses for run in left_out):
            raise SystemExit("eco_design: a run holds a listed miss beside other cases")
        bench["plusargs"] = kept
        Path(args.out_judged).write_text(json.dumps(design, indent=2) + "\n")


if __name__ == "__main__":
    main()
