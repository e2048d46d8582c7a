#!/usr/bin/env python3
# ----------------------------------------------------------------------
# equiv_job.py  Inputs and job file of an eqcheck proof
# ----------------------------------------------------------------------

import argparse
import re
import shutil
import sys
from pathlib import Path

# Findings of gatesyn ref after which an x of the reference may take any value
DONT_CARE_FINDINGS = {"x", "undriven", "full_case", "parallel_case"}


class JobError(Exception):
    pass


def read_findings(path):
    kinds = set()
    for line in Path(path).read_text().splitlines():
        if line.strip():
            kinds.add(line.split()[0])
    if "stop" in kinds:
        raise JobError(f"{path}: gatesyn ref wrote no reference")
    return kinds


def net_text(net):
    return net + " " if net.startswith("\\") else net


# ----------------------------------------------------------------------
# Held inputs at the core side of their pads
# ----------------------------------------------------------------------
# The pad cells are compared as boxes, so a constant on a port does not
# reach the core through them. Each held input is therefore also tied at
# the core pin of its pad, in the reference and the netlist alike.
def tie_pad_outputs(path, held):
    text = Path(path).read_text()
    ties = []
    for instance, value in held:
        pattern = re.compile(r"(\bsg13g2_IOPadIn\s+\\" + re.escape(instance) + r"\s+\()(.*?)(\);)", re.S)
        matches = list(pattern.finditer(text))
        if len(matches) != 1:
            raise JobError(f"{path}: {len(matches)} input pads named {instance}")
        match = matches[0]
        core_pin = re.search(r"\.p2c\(\s*(.*?)\s*\)", match.group(2), re.S)
        if core_pin is None or not core_pin.group(1):
            raise JobError(f"{path}: pad {instance} has no core connection")
        connections = match.group(2)[:core_pin.start(1)] + match.group(2)[core_pin.end(1):]
        text = text[:match.start(2)] + connections + text[match.end(2):]
        ties.append(f"  assign {net_text(core_pin.group(1))} = 1'b{value};\n")
    end = text.rfind("endmodule")
    if end < 0:
        raise JobError(f"{path}: no endmodule")
    Path(path).write_text(text[:end] + "".join(ties) + text[end:])


# ----------------------------------------------------------------------
# Scan lockup latches
# ----------------------------------------------------------------------
# A lockup latch has no partner in the synthesized netlist, and a paired
# proof refuses it. Its output reaches nothing but scan inputs, which the
# held scan enable masks, so it is replaced by a wire from its input.
LATCH_CELL = re.compile(r"\b(sg13g2_dl(?!ygate)\w+)\s+(\\\S+\s|\w+)\s*\((.*?)\);", re.S)


def pin_net(connections, pin):
    found = re.search(r"\." + pin + r"\(\s*(.*?)\s*\)", connections, re.S)
    return found.group(1) if found and found.group(1) else None


INSTANCE = re.compile(r"\b(sg13g2_\w+)\s+(\\\S+\s|\w+)\s*\((.*?)\);", re.S)
CONNECTION = re.compile(r"\.(\w+)\(\s*(.*?)\s*\)", re.S)


def net_loads(text):
    loads = {}
    for match in INSTANCE.finditer(text):
        for pin, net in CONNECTION.findall(match.group(3)):
            if net:
                loads.setdefault(net, []).append((match.group(1), match.group(2).strip(), pin))
    return loads


def reaches_scan_inputs_only(net, loads, assigned):
    # Buffers and inverters that repair put on the way, and the hold cells
    # of the final netlist's shift paths, are followed to their loads, since
    # the scan inputs that they end at are masked in either polarity.
    # Antenna diodes are loads without function.
    if net in assigned:
        return False
    pins = [load for load in loads.get(net, []) if load[2] not in ("Q", "X", "Y")]
    if not pins:
        return False
    for cell, instance, pin in pins:
        if pin == "SCD" or cell.startswith("sg13g2_antenna"):
            continue
        if cell.startswith(("sg13g2_buf_", "sg13g2_inv_", "sg13g2_dlygate")) and pin == "A":
            outputs = [net for net, users in loads.items()
                       if (cell, instance, "X") in users or (cell, instance, "Y") in users]
            if len(outputs) != 1 or not reaches_scan_inputs_only(outputs[0], loads, assigned):
                return False
            continue
        return False
    return True


def bypass_lockup_latches(path, golden_path):
    text = Path(path).read_text()
    golden = Path(golden_path).read_text()
    latches = [match for match in LATCH_CELL.finditer(text)
               if not re.search(r"(^|\s)" + re.escape(match.group(2).strip()) + r"(\s|\()", golden)]
    if not latches:
        return 0
    loads = net_loads(text)
    # Nets named in an assign or among the ports count as seen.
    assigned = set()
    for statement in re.findall(r"\bassign\b(.*?);", text, re.S):
        assigned.update(re.findall(r"\\\S+|\w+", statement))
    header = re.search(r"\bmodule\s+\w+\s*\((.*?)\);", text, re.S)
    if header:
        assigned.update(re.findall(r"\w+", header.group(1)))
    bypasses = []
    for match in latches:
        name = match.group(2).strip()
        data = pin_net(match.group(3), "D")
        output = pin_net(match.group(3), "Q")
        if data is None or output is None:
            raise JobError(f"{path}: latch {name} lacks a D or Q connection")
        if not reaches_scan_inputs_only(output, loads, assigned):
            raise JobError(f"{path}: latch {name} drives more than scan inputs")
        bypasses.append((match, data, output))
    for match, data, output in reversed(bypasses):
        text = text[:match.start()] + text[match.end():]
    end = text.rfind("endmodule")
    wires = "".join(f"  assign {net_text(output)} = {net_text(data)};\n" for _, data, output in bypasses)
    Path(path).write_text(text[:end] + wires + text[end:])
    return len(bypasses)


def quoted(items):
    return "[" + ", ".join(f"'{item}'" for item in items) + "]"


def main():
    parser = argparse.ArgumentParser(description="Writes the inputs and job file of a proof.")
    parser.add_argument("--run-dir", required=True, help="real folder in which eqcheck runs")
    golden = parser.add_mutually_exclusive_group(required=True)
    golden.add_argument("--reference", help="reference from gatesyn ref, with its .boxes file")
    golden.add_argument("--golden-netlist", help="netlist proved before, whose registers pair")
    parser.add_argument("--findings", help="findings of gatesyn ref")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--stages", help="folder of synthesis stages, used as hints")
    parser.add_argument("--lib", action="append", default=[], required=True)
    parser.add_argument("--clock", action="append", default=[], required=True)
    parser.add_argument("--hold", action="append", default=[], metavar="PORT=VALUE")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--budget", type=int, default=1200, help="wall seconds")
    args = parser.parse_args()
    if args.reference and not args.findings:
        parser.error("--reference needs --findings")

    run_dir = Path(args.run_dir)
    if run_dir.resolve() != run_dir.absolute():
        print(f"equiv job: {run_dir} must be a real path, eqcheck refuses links")
        return 1

    try:
        kinds = read_findings(args.findings) if args.reference else set()
        held = []
        for item in args.hold:
            port, _, value = item.partition("=")
            if value not in ("0", "1"):
                raise JobError(f"--hold {item}: the value must be 0 or 1")
            held.append((port, value))
        pads = [(f"u_pad_{port}.u_pad", value) for port, value in held]

        # Inputs one folder below the working folder
        if run_dir.exists():
            shutil.rmtree(run_dir)
        inputs = run_dir / "in"
        inputs.mkdir(parents=True)
        shutil.copy(args.netlist, inputs / "net.v")
        hints = []
        bypassed = 0
        if args.reference:
            shutil.copy(args.reference, inputs / "ref.v")
            shutil.copy(args.reference + ".boxes", inputs / "ref.v.boxes")
            golden_files = ["in/ref.v", "in/ref.v.boxes"]
            candidate_files = ["in/net.v", "in/ref.v.boxes"]
            if args.stages and Path(args.stages).is_dir():
                shutil.copytree(args.stages, inputs / "stages")
                hints = ["in/stages"]
            else:
                print("equiv job: no synthesis stages, the proof runs without hints")
        else:
            shutil.copy(args.golden_netlist, inputs / "ref.v")
            golden_files = ["in/ref.v"]
            candidate_files = ["in/net.v"]
            bypassed = bypass_lockup_latches(inputs / "net.v", inputs / "ref.v")
        tie_pad_outputs(inputs / "ref.v", pads)
        tie_pad_outputs(inputs / "net.v", pads)
    except (OSError, JobError) as error:
        print(f"equiv job: {error}")
        return 1

    constants = ", ".join(f"{port}: {value}" for port, value in held)
    lines = [
        "input_paths:",
        f"  - {quoted(golden_files)}",
        f"  - {quoted(candidate_files)}",
        f"verilog_design1_top: {args.top}",
        f"verilog_design2_top: {args.top}",
        f"liberty_files: {quoted(args.lib)}",
    ]

    # The reference against its synthesis may move, merge or recode
    # registers. A later netlist keeps every register of the one before.
    if args.reference:
        golden_x = "dont_care" if kinds & DONT_CARE_FINDINGS else "free"
        lines += ["mode: replace", f"golden_x: {golden_x}", "coarse_cells: true"]
        summary = f"golden_x {golden_x}, hints {hints or 'none'}"
    else:
        lines += ["registers: paired"]
        summary = f"registers paired, {bypassed} lockup latches bypassed"

    # Several clocks need control_rule off, so glitches and crossings are
    # left to the sign-off crossing check.
    lines += [f"clock: {quoted(args.clock)}", "control_rule: off"]
    if held:
        lines.append(f"constants: {{{constants}}}")
    if hints:
        lines.append(f"hints: {quoted(hints)}")
    lines += [
        f"threads: {args.threads}",
        f"budget_wall_s: {args.budget}",
        "report_json: report.json",
        "log_file: eqcheck.log",
    ]
    (run_dir / "job.yaml").write_text("\n".join(lines) + "\n")
    print(f"equiv job: {run_dir / 'job.yaml'}, {summary}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
