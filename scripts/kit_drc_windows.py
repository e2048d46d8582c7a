# ----------------------------------------------------------------------
# kit_drc_windows.py  The kit's full rule decks on windows of the GDS
# ----------------------------------------------------------------------
"""Runs the kit's main rule deck with its recommended rules, and its extra
rule deck, on windows cut out of the chip's GDS.

On a chip of this size the sign-off command runs the main rules alone, as
a release run does, and leaves out the extra deck, which holds among others
the width and space rules of metal fill (M1Fil to M5Fil). This check runs
both decks on windows, which keeps each run short and lets windows run side
by side. The density rules are left out here: they need the whole die, and
the sign-off command runs them.

Windows overlap by twice MARGIN. A marker counts in the one window whose
own part, the window without the overlap, holds its centre, so that a
marker counts once and the shapes cut at a window's edge, which lie in the
overlap, count in none. Each window's run must end with its report, or the
check fails.

A rule whose item, minivet:drc:rule/NAME, the known-issues file lists
ends KNOWN, with its count; any other rule with a marker ends FAIL, and so
does a listed rule without markers after a run of every window, since the
list must say what is true. Seal.n is not judged in windows: it asks for an
unbroken ring of passivation around the seal ring, which every window cuts,
and the sign-off command's main-rule run checks it on the whole die. Its
markers are printed and not counted. So are markers that the decks report
inside the kit's own memory, pad, bond pad, corner and filler layouts,
which the sign-off command reads as black boxes; a marker between them and
the chip's own shapes counts.

Exit status: 0 when no window has a marker, 1 when an unlisted rule has
markers or a listed one has none, 3 when the listed rules alone have
markers (open), 2 when a run failed or a report could not be read."""

import argparse
import concurrent.futures
import json
import os
import re
import shutil
import subprocess
import sys
import xml.etree.ElementTree as ElementTree
from pathlib import Path

import klayout.db as db

MARGIN = 10.0
# The kit's own layouts, which the sign-off command reads as black boxes:
# memories, pad cells, bond pads, corner and pad-ring fillers
KIT_CELLS = ("RM_IHPSG13_", "bondpad_", "sg13g2_Corner", "sg13g2_Filler", "sg13g2_IOPad")
ITEM = "minivet:drc:rule/"
NOT_JUDGED = {"Seal.n": "needs the whole passivation ring, which a window cuts; "
                        "the sign-off command's main rules check it on the whole die"}
RUNNER = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2/libs.tech/klayout/tech/drc/run_drc.py"
NUMBER = re.compile(r"-?\d+(?:\.\d+)?")


def own_edges(die, columns, rows):
    """Edges of the windows' own parts: a grid over the die."""
    xs = [die.left + (die.right - die.left) * k / columns for k in range(columns + 1)]
    ys = [die.bottom + (die.top - die.bottom) * k / rows for k in range(rows + 1)]
    return xs, ys


def cut_window(gds, top_name, box, path):
    """Writes the part of the GDS inside box (um) as a layout of its own."""
    layout = db.Layout()
    layout.read(gds)
    top = layout.cell(top_name)
    if top is None:
        raise RuntimeError(f"no cell {top_name} in {gds}")
    clipped = layout.clip(top.cell_index(), db.DBox(*box))
    window = layout.cell(clipped)
    window.name = top_name + "_window"
    options = db.SaveLayoutOptions()
    options.add_cell(clipped)
    layout.write(str(path), options)
    # Cells of the kit's layouts in the window, their cut copies and every
    # cell below them
    kit = set()
    for instance in window.each_inst():
        cell = layout.cell(instance.cell_index)
        if cell.name.startswith(KIT_CELLS):
            kit.add(cell.name)
            kit.update(layout.cell(index).name for index in cell.called_cells())
    return top_name + "_window", kit


def cell_transforms(root):
    """Transformations from each cell of a report into its top cell. In deep
    mode a deck reports a marker in the cell that holds its shapes, in that
    cell's coordinates, and the report names the places of each cell."""
    references = {}
    for cell in root.find("cells") or []:
        name = cell.findtext("name")
        variant = (cell.findtext("variant") or "").strip()
        if variant:
            name = f"{name}:{variant}"
        refs = []
        for ref in cell.find("references") or []:
            refs.append((ref.findtext("parent"), db.DCplxTrans.from_s(ref.findtext("trans"))))
        references[name] = refs

    resolved = {}

    def resolve(name, depth=0):
        if name in resolved:
            return resolved[name]
        if depth > 50:
            raise RuntimeError(f"cell {name}: references nest too deep")
        refs = references.get(name)
        if refs is None:
            raise RuntimeError(f"marker in cell {name}, which the report does not place")
        if not refs:
            found = [db.DCplxTrans()]
        else:
            found = [outer * trans for parent, trans in refs for outer in resolve(parent, depth + 1)]
        resolved[name] = found
        return found

    return resolve


def markers(report, kit=frozenset()):
    """(rule, inside, x0, y0, x1, y1) of each marker of a report, in um of
    the top cell, where inside tells that the marker lies in a cell of the
    kit's layouts; a marker in a cell placed several times gives one for
    each place.
    The runner's merged report can hold a marker twice, from two parts of a
    deck: each counts once."""
    tree = ElementTree.parse(report)
    root = tree.getroot()
    transforms = cell_transforms(root)
    found = []
    items = root.find("items")
    if items is None:
        raise RuntimeError(f"{report}: no items section")
    for item in items.findall("item"):
        rule = (item.findtext("category") or "").strip().strip("'")
        cell = (item.findtext("cell") or "").strip()
        values = item.find("values")
        text = " ".join(value.text or "" for value in values.findall("value")) if values is not None else ""
        numbers = [float(n) for n in NUMBER.findall(text.split(":", 1)[-1])]
        if not rule or not cell or len(numbers) < 2 or len(numbers) % 2:
            raise RuntimeError(f"{report}: marker without a rule, a cell or a place: {rule!r} {cell!r} {text!r}")
        inside = cell.split(":")[0] in kit
        for trans in transforms(cell):
            points = [trans * db.DPoint(x, y) for x, y in zip(numbers[0::2], numbers[1::2])]
            xs = [round(point.x, 4) for point in points]
            ys = [round(point.y, 4) for point in points]
            found.append((rule, inside, min(xs), min(ys), max(xs), max(ys)))
    return sorted(set(found))


def run_window(job):
    """Cuts one window and runs both decks on it; returns its markers."""
    name, gds, top_name, box, own, folder, threads = job
    folder = Path(folder)
    shutil.rmtree(folder, ignore_errors=True)
    folder.mkdir(parents=True)
    window_gds = folder / f"{name}.gds"
    cell, kit = cut_window(gds, top_name, box, window_gds)
    command = [sys.executable, str(RUNNER), f"--path={window_gds}", f"--topcell={cell}",
               f"--run_dir={folder}", f"--mp={threads}", f"--density_thr={threads}", "--no_density"]
    with open(folder / "run.log", "w") as log:
        status = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT).returncode
    # The runner merges the reports of all decks and parts into one, and
    # each deck and part logs its end.
    reports = sorted(folder.glob("*_full.lyrdb"))
    logs = sorted(log for log in folder.glob(f"{name}_*.log"))
    unfinished = [log.name for log in logs if "completed in" not in log.read_text(errors="replace")]
    ran_extra = any("maximal" in log.name for log in logs)
    if len(reports) != 1 or not logs or unfinished or not ran_extra:
        problem = ("no merged report" if len(reports) != 1 else
                   "no deck log" if not logs else
                   "no extra deck log" if not ran_extra else
                   "unfinished: " + ", ".join(unfinished))
        return name, None, f"{problem} (runner exit {status}, {folder / 'run.log'})"
    counted = []
    for report in reports:
        try:
            found = markers(report, kit)
        except (RuntimeError, ElementTree.ParseError) as error:
            return name, None, str(error)
        for rule, inside, x0, y0, x1, y1 in found:
            cx, cy = (x0 + x1) / 2, (y0 + y1) / 2
            if own[0] <= cx < own[2] and own[1] <= cy < own[3]:
                counted.append((rule, inside, cx, cy))
    return name, counted, None


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n\n")[0])
    parser.add_argument("--gds", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True, help="folder for the windows and reports")
    parser.add_argument("--grid", type=int, default=5, help="windows a side")
    parser.add_argument("--jobs", type=int, default=4, help="windows run side by side")
    parser.add_argument("--threads", type=int, default=3, help="parts of each deck run")
    parser.add_argument("--only", nargs="*", default=None,
                        help="window names (rRcC) to run, the others are not run")
    parser.add_argument("--known", required=True, help="known-issues file: lines of ITEM TEXT")
    args = parser.parse_args()

    known = {}
    for line in Path(args.known).read_text().splitlines():
        if line.startswith(ITEM):
            name, _, text = line.partition(" ")
            known[name[len(ITEM):]] = text.strip()

    layout = db.Layout()
    layout.read(args.gds)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"kit drc: no cell {args.top} in {args.gds}")
    die = top.dbbox()
    xs, ys = own_edges(die, args.grid, args.grid)
    jobs = []
    for row in range(args.grid):
        for column in range(args.grid):
            name = f"r{row}c{column}"
            if args.only is not None and name not in args.only:
                continue
            own = (xs[column], ys[row], xs[column + 1], ys[row + 1])
            # The die's own edges are no cut, so the outer windows' own
            # parts reach past them.
            own_open = (own[0] if column else own[0] - 1.0, own[1] if row else own[1] - 1.0,
                        own[2] if column < args.grid - 1 else own[2] + 1.0,
                        own[3] if row < args.grid - 1 else own[3] + 1.0)
            box = (max(die.left, own[0] - 2 * MARGIN), max(die.bottom, own[1] - 2 * MARGIN),
                   min(die.right, own[2] + 2 * MARGIN), min(die.top, own[3] + 2 * MARGIN))
            jobs.append((name, args.gds, args.top, box, own_open, os.path.join(args.out, name), args.threads))

    failed = []
    counted = {}
    with concurrent.futures.ProcessPoolExecutor(args.jobs) as pool:
        for name, found, error in pool.map(run_window, jobs):
            if error:
                failed.append(f"{name}: {error}")
                print(f"kit drc: {name}: FAILED to run: {error}", flush=True)
                continue
            counted[name] = found
            print(f"kit drc: {name}: {len(found)} markers", flush=True)

    rules = {}
    kit_rules = {}
    for name, found in counted.items():
        for rule, inside, x, y in found:
            (kit_rules if inside else rules).setdefault(rule, []).append((x, y, name))
    summary = {"gds": args.gds, "windows_run": sorted(counted), "windows_failed": failed,
               "windows_not_run": args.grid * args.grid - len(jobs),
               "rules": {rule: {"markers": len(places), "first": places[:5]} for rule, places in sorted(rules.items())},
               "inside_kit_cells": {rule: {"markers": len(places), "first": places[:5]}
                                    for rule, places in sorted(kit_rules.items())}}
    Path(args.out, "summary.json").write_text(json.dumps(summary, indent=1) + "\n")
    not_run = args.grid * args.grid - len(jobs)
    scope = f"{len(counted)} of {args.grid * args.grid} windows run" + (f", {not_run} not run" if not_run else "")
    unlisted = []
    listed = []
    for rule, places in sorted(rules.items()):
        shown = "; ".join(f"({x:.2f}, {y:.2f})" for x, y, _ in places[:3])
        if rule in NOT_JUDGED:
            state = "NOT JUDGED"
        elif rule in known:
            state = "KNOWN"
            listed.append(rule)
        else:
            state = "FAIL"
            unlisted.append(rule)
        print(f"{state:<10} {ITEM}{rule}: {len(places)} markers, at {shown}")
    for rule, places in sorted(kit_rules.items()):
        shown = "; ".join(f"({x:.2f}, {y:.2f})" for x, y, _ in places[:3])
        print(f"{'KIT CELL':<10} {ITEM}{rule}: {len(places)} markers inside the kit's layouts, at {shown}")
    if kit_rules:
        print("kit drc: markers inside the kit's memory, pad, bond pad, corner and filler layouts are printed "
              "and not counted: the sign-off command reads these layouts as black boxes")
    for rule, reason in NOT_JUDGED.items():
        print(f"kit drc: {rule} is not judged in windows: {reason}")
    stale = [rule for rule in known if rule not in rules] if not not_run and not failed else []
    for rule in stale:
        print(f"FAIL       {ITEM}{rule}: listed as a known issue, and no window has a marker")
    if failed:
        print(f"kit drc: FAIL, {len(failed)} windows could not be checked; {scope}")
        sys.exit(2)
    if unlisted or stale:
        print(f"kit drc: FAIL, {sum(len(rules[r]) for r in unlisted)} markers of {len(unlisted)} unlisted rules, "
              f"{len(stale)} listed rules without markers; {scope}")
        sys.exit(1)
    if listed:
        print(f"kit drc: OPEN, {sum(len(rules[r]) for r in listed)} markers of {len(listed)} rules "
              f"that the known issues list; {scope}")
        sys.exit(3)
    print(f"kit drc: {'PASS' if not not_run else 'PASS on the windows run'}, no marker; {scope}")


if __name__ == "__main__":
    main()
