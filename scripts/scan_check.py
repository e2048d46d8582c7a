#!/usr/bin/env python3
# ----------------------------------------------------------------------
# scan_check.py  Scan shift simulation against the chain report
# ----------------------------------------------------------------------

import argparse
import re
import subprocess
import sys
from pathlib import Path

CHAIN_COUNT = 8

SUMMARY_HEADER = re.compile(r"^chain\s+scan_in\s+scan_out\s+length\s+lockups\b")
SUMMARY_ROW = re.compile(
    r"^(?P<chain>\d+)\s+pix_data\[(?P<scan_in>\d+)\]\s+rec_data\[(?P<scan_out>\d+)\]"
    r"\s+(?P<length>\d+)\s+(?P<lockups>\d+)\s+\S+\s+\S+\s+\S+$")
ORDER_HEADER = re.compile(r"^chain\s+index\s+kind\s+instance\b")
ORDER_ROW = re.compile(
    r"^(?P<chain>\d+)\s+(?P<index>\d+|-)\s+(?P<kind>flop|lockup)\s+\S+\s+\S+"
    r"\s+-?[0-9.]+\s+-?[0-9.]+$")
EXCLUDED_ROW = re.compile(r"^excluded\s+\S+\s")

RESULT_ROW = re.compile(
    r"^scan chain (?P<chain>\d+): length (?P<length>\d+), (?P<compared>\d+) bits compared,"
    r" (?P<mismatches>\d+) mismatches$")
PASS_LINE = "SCAN CHECK PASS"


class ReportError(Exception):
    pass


# ----------------------------------------------------------------------
# Chain report
# ----------------------------------------------------------------------
def read_report(path):
    lengths = {}
    flops = {}
    section = None
    for number, line in enumerate(Path(path).read_text().splitlines(), start=1):
        text = line.strip()
        if not text or text.startswith("#"):
            if not text and section == "summary":
                section = None
            continue
        if SUMMARY_HEADER.match(text):
            section = "summary"
            continue
        if ORDER_HEADER.match(text):
            section = "order"
            continue
        if EXCLUDED_ROW.match(text):
            continue

        if section == "summary":
            row = SUMMARY_ROW.match(text)
            if not row:
                raise ReportError(f"{path}:{number}: unparsed chain line: {text}")
            chain = int(row["chain"])
            if int(row["scan_in"]) != chain or int(row["scan_out"]) != chain:
                raise ReportError(
                    f"{path}:{number}: chain {chain} runs from pix_data[{row['scan_in']}]"
                    f" to rec_data[{row['scan_out']}]")
            if chain in lengths:
                raise ReportError(f"{path}:{number}: chain {chain} listed twice")
            lengths[chain] = int(row["length"])
        elif section == "order":
            row = ORDER_ROW.match(text)
            if not row:
                raise ReportError(f"{path}:{number}: unparsed order line: {text}")
            if row["kind"] == "flop":
                chain = int(row["chain"])
                flops[chain] = flops.get(chain, 0) + 1
        else:
            raise ReportError(f"{path}:{number}: line outside any table: {text}")

    if sorted(lengths) != list(range(CHAIN_COUNT)):
        raise ReportError(f"{path}: chains {sorted(lengths)}, expected 0 to {CHAIN_COUNT - 1}")
    for chain, length in sorted(lengths.items()):
        if length < 1:
            raise ReportError(f"{path}: chain {chain} is empty")
        if flops.get(chain, 0) != length:
            raise ReportError(
                f"{path}: chain {chain} has length {length} but {flops.get(chain, 0)} flops in its order")
    return [lengths[chain] for chain in range(CHAIN_COUNT)]


def write_header(path, lengths):
    values = ", ".join(str(length) for length in lengths)
    Path(path).parent.mkdir(parents=True, exist_ok=True)
    Path(path).write_text(
        "// Written from the chain report, one length a chain in scan_in order\n"
        f"localparam int CHAIN_COUNT = {len(lengths)};\n"
        f"localparam int CHAIN_LENGTH [CHAIN_COUNT] = '{{{values}}};\n")


# ----------------------------------------------------------------------
# Simulation log
# ----------------------------------------------------------------------
def check_log(text, lengths):
    failures = []
    results = {}
    for line in text.splitlines():
        row = RESULT_ROW.match(line.strip())
        if row:
            results[int(row["chain"])] = row
    for chain, length in enumerate(lengths):
        row = results.get(chain)
        if row is None:
            failures.append(f"chain {chain}: no result in the log")
        elif int(row["length"]) != length:
            failures.append(f"chain {chain}: the bench ran length {row['length']}, the report has {length}")
        elif int(row["mismatches"]) != 0 or int(row["compared"]) == 0:
            failures.append(f"chain {chain}: {row['mismatches']} of {row['compared']} bits wrong")
    if PASS_LINE not in text.splitlines():
        failures.append("the bench did not report a pass")
    return failures


def main():
    parser = argparse.ArgumentParser(description="Scan shift simulation against the chain report.")
    parser.add_argument("--report", required=True, help="chain report of the placed design")
    parser.add_argument("--header", required=True, help="chain lengths for the testbench")
    parser.add_argument("--log", required=True, help="simulation log")
    parser.add_argument("--timeout", type=int, default=1200, help="seconds")
    parser.add_argument("command", nargs=argparse.REMAINDER, help="-- simulation command")
    args = parser.parse_args()

    command = args.command[1:] if args.command[:1] == ["--"] else args.command
    if not command:
        parser.error("no simulation command after --")

    try:
        lengths = read_report(args.report)
    except (OSError, ReportError) as error:
        print(f"scan check: FAIL: {error}")
        return 1
    write_header(args.header, lengths)
    print(f"scan check: {len(lengths)} chains, lengths {', '.join(map(str, lengths))}")

    try:
        with open(args.log, "w") as log:
            result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT,
                                    timeout=args.timeout, check=False)
        status = result.returncode
    except (OSError, subprocess.TimeoutExpired) as error:
        print(f"scan check: FAIL: the simulation did not finish: {error}")
        return 1

    text = Path(args.log).read_text(errors="replace")
    failures = check_log(text, lengths)
    if status != 0:
        failures.insert(0, f"the simulation exited with status {status}")
    for line in text.splitlines():
        if line.startswith("scan chain "):
            print(line)
    if failures:
        for failure in failures:
            print(f"scan check: FAIL: {failure}")
        print(f"scan check: log in {args.log}")
        return 1
    print("scan check: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
