#!/usr/bin/env python3
# ---------------------------------------------------------------
# dense_fields.py  Runs and tallies random-field cases
# ---------------------------------------------------------------
"""Runs the built testbench on every case of a folder written by
random_fields.py and tallies the figures of the dense-field table
(specification, section 9.1). Pixels lost come from the case's own
OVERFLOW_COUNT read, latencies from the testbench's record lines and
from its errors for records over the limit, which print no record line.
A run that stops at the testbench's error limit never makes the read and
counts as a field with pixels lost."""

import argparse
import json
import re
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

LIMIT = 80

RECORD = re.compile(r"^record \d+ 0x[0-9a-f]+ at [0-9.]+ ns, latency (\d+) cycles")
OVERFLOW = re.compile(r"SPI read of address 0x27 .* gave 0x([0-9A-Fa-f]{8})")
LATE = re.compile(r" took (\d+) core cycles from ")
SUMMARY = re.compile(r"^case \S+: \d+ records received")
ERROR = re.compile(r"^ERROR at [0-9.]+ ns: (.*)")


def run_case(bench, root, case_dir, name, extra):
    command = [str(bench), f"+case_dir={case_dir}", f"+case={name}", *extra, "+period_ns=10"]
    result = subprocess.run(command, cwd=root, capture_output=True, text=True, timeout=600)
    latencies = []
    lost = 0
    ended = False
    errors = []
    for line in result.stdout.splitlines():
        if match := RECORD.match(line):
            latencies.append(int(match.group(1)))
        elif SUMMARY.match(line):
            ended = True
        elif match := ERROR.match(line):
            errors.append(match.group(1))
            if late := LATE.search(line):
                latencies.append(int(late.group(1)))
            if found := OVERFLOW.search(line):
                lost = int(found.group(1), 16) & 0xFFFF
    verdict = "pass" if "BENCH PASS" in result.stdout else "fail"
    return {"case": name, "verdict": verdict, "lost": lost if ended else None,
            "latencies": latencies, "errors": errors}


def with_reads(source, target):
    """Copy of a case with an OVERFLOW_COUNT read every 2.6 us, placed ahead
    of the case's own commands so that the stimulus stays in time order."""
    target.mkdir(parents=True, exist_ok=True)
    (target / "expect.txt").write_text((source / "expect.txt").read_text())
    times = [42600.0 + 2600.0 * step for step in range(36)]
    lines = []
    for line in (source / "stim.txt").read_text().splitlines():
        words = line.split()
        if words and words[0] in ("frame", "spir", "end"):
            clear = float(words[1]) - (0.0 if words[0] == "frame" else 2600.0)
            while times and times[0] < clear:
                lines.append(f"spir {times.pop(0):.0f} 27 00000000 FFFFFFFF")
        lines.append(line)
    (target / "stim.txt").write_text("\n".join(lines) + "\n")


def first_loss(field):
    for error in field["errors"]:
        if found := OVERFLOW.search(error):
            return int(found.group(1), 16) & 0xFFFF
    return None


def tally(fields):
    read = [field for field in fields if field["lost"] is not None]
    clean = [field for field in read if field["lost"] == 0]
    late = [[cycles for cycles in field["latencies"] if cycles > LIMIT] for field in clean]
    return {
        "fields": len(fields),
        "fields_lost": len(fields) - len(clean),
        "fields_not_read": len(fields) - len(read),
        "fields_not_read_seen_losing": sum(1 for field in fields if field.get("probe")),
        "pixels_lost_read": sum(field["lost"] for field in read),
        "fields_late": sum(1 for cycles in late if cycles),
        "records_late": sum(len(cycles) for cycles in late),
        "fields_other_errors": sum(1 for field in clean if any(" took " not in error for error in field["errors"])),
        "worst_record": max((cycles for field in clean for cycles in field["latencies"]), default=None),
    }


def main():
    parser = argparse.ArgumentParser(description="Run random-field cases and tally the dense-field figures.")
    parser.add_argument("bench", type=Path, help="built testbench executable")
    parser.add_argument("cases", type=Path, help="folder of cases from random_fields.py")
    parser.add_argument("--jobs", type=int, default=1)
    parser.add_argument("--json", type=Path, help="per-field results")
    parser.add_argument("--probe", type=Path, help="folder for copies of cases that stopped before the read")
    parser.add_argument("--plusarg", action="append", default=[], help="plusarg for every run")
    args = parser.parse_args()

    root = Path(__file__).resolve().parent.parent
    names = sorted((path.name for path in args.cases.iterdir() if (path / "stim.txt").exists()),
                   key=lambda name: int(re.sub(r"\D", "", name.split("s", 1)[1]) or 0))
    with ThreadPoolExecutor(max_workers=args.jobs) as pool:
        fields = list(pool.map(lambda name: run_case(args.bench.resolve(), root, args.cases.resolve(),
                                                      name, args.plusarg), names))

    # Runs stopped by the error limit: repeat with reads during the frames
    stopped = [field for field in fields if field["lost"] is None]
    if args.probe and stopped:
        for field in stopped:
            with_reads(args.cases / field["case"], args.probe / field["case"])
        with ThreadPoolExecutor(max_workers=args.jobs) as pool:
            repeats = list(pool.map(lambda field: run_case(args.bench.resolve(), root, args.probe.resolve(),
                                                           field["case"], args.plusarg), stopped))
        for field, repeat in zip(stopped, repeats):
            field["probe"] = first_loss(repeat)

    for field in fields:
        late = [cycles for cycles in field["latencies"] if cycles > LIMIT]
        if field["lost"] is None or field["lost"] > 0 or late or field["verdict"] != "pass":
            lost = f"not read, {field.get('probe')} seen" if field["lost"] is None else field["lost"]
            print(f"{field['case']:10s} {field['verdict']:4s} lost {lost}, "
                  f"worst {max(field['latencies'], default='-')}, over {LIMIT}: {late}")
    summary = tally(fields)
    print(json.dumps(summary))
    if args.json:
        args.json.write_text(json.dumps({"summary": summary, "fields": fields}, indent=1))
    return 0


if __name__ == "__main__":
    sys.exit(main())
