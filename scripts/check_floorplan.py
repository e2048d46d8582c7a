#!/usr/bin/env python3
# ------------------------------------------------------------------
# check_floorplan.py  Placed design against floorplan and scan targets
# ------------------------------------------------------------------
import argparse
import csv
import glob
import os
import re
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent

# Targets
# The outline is set so that the placed chip, scan and placement repair
# included, fills 53% of the core. Half a point either way allows for the
# snap of rows and sites and for repair buffers that come and go.
UTILIZATION_MIN = 0.525
UTILIZATION_MAX = 0.535
MACRO_COUNT = 12
MACRO_ORIENTATIONS = {"N", "FS"}
CHAIN_COUNT = 8
CHAIN_SPREAD = 2
SIGNAL_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1"]
SUPPLY_ONLY_LAYERS = ["TopMetal2"]
BUFFER_MASTERS = re.compile(r"^sg13g2_(buf|dlygate)")
INVERTER_MASTERS = re.compile(r"^sg13g2_inv_")
# The scan-out mux that a chain's tail buffer feeds, where repair has
# taken the buffer out of a final DEF
SCAN_OUT_MUX = ("u_core.gen_scan_out\\[%d\\].u_scan_mux.u_cell", "A1")


class Results:
    def __init__(self, pending):
        self.pending = pending
        self.failed = []
        self.passed = []
        self.listed = []

    def item(self, key, ok, text):
        if ok:
            self.passed.append(key)
            print("PASS     %-26s %s" % (key, text))
        elif key in self.pending:
            self.listed.append(key)
            print("PENDING  %-26s %s" % (key, text))
        else:
            self.failed.append(key)
            print("FAIL     %-26s %s" % (key, text))


# ------------------------------------------------------------------
# Readers
# ------------------------------------------------------------------
def read_lefs(paths):
    masters = {}
    name = None
    pin = None
    for path in paths:
        with open(path, errors="replace") as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "SITE" and name is None and len(words) == 2:
                    name = "site " + words[1]
                    masters[name] = {"class": "SITE", "size": (0.0, 0.0), "outputs": set()}
                elif words[0] == "MACRO":
                    name = words[1]
                    masters[name] = {"class": "", "size": (0.0, 0.0), "outputs": set()}
                elif name and words[0] == "CLASS" and not masters[name]["class"]:
                    masters[name]["class"] = " ".join(words[1:]).rstrip(";").strip()
                elif name and words[0] == "SIZE":
                    masters[name]["size"] = (float(words[1]), float(words[3]))
                elif name and words[0] == "PIN":
                    pin = words[1]
                elif name and pin and words[0] == "DIRECTION" and words[1].startswith("OUTPUT"):
                    masters[name]["outputs"].add(pin)
                elif name and words[0] == "END" and len(words) > 1 and words[1] == name:
                    name = None
                    pin = None
    return masters


def read_def(path):
    design = {"components": {}, "blockages": [], "pins": {}, "nets": {}, "rows": [], "wired_layers": set()}
    text = Path(path).read_text()
    units = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text)
    scale = float(units.group(1)) if units else 1000.0
    design["scale"] = scale
    die = re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    if die:
        design["die"] = tuple(int(v) / scale for v in die.groups())
    for row in re.finditer(r"^ROW\s+(\S+)\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+(\S+)\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)",
                           text, re.M):
        name, site, x, y, _, count_x, count_y, step_x, step_y = row.groups()
        design["rows"].append((site, int(x) / scale, int(y) / scale, int(count_x), int(count_y),
                               int(step_x) / scale, int(step_y) / scale))

    def section(name):
        match = re.search(r"^%s\s+\d+\s*;(.*?)^END\s+%s" % (name, name), text, re.M | re.S)
        return match.group(1) if match else None

    design["sections"] = {name: section(name) is not None for name in ("COMPONENTS", "NETS", "PINS")}
    for statement in (section("COMPONENTS") or "").split(";"):
        words = statement.split()
        if len(words) < 3 or words[0] != "-":
            continue
        component = {"master": words[2], "status": None, "location": None, "orient": None}
        for index, word in enumerate(words):
            if word in ("PLACED", "FIXED", "COVER") and words[index + 1] == "(":
                component["status"] = word
                component["location"] = (int(words[index + 2]) / scale, int(words[index + 3]) / scale)
                component["orient"] = words[index + 5]
        design["components"][words[1]] = component
    for statement in (section("BLOCKAGES") or "").split(";"):
        words = statement.split()
        if len(words) >= 2 and words[0] == "-" and words[1] == "PLACEMENT" and "+ SOFT" not in statement \
                and "+ PARTIAL" not in statement:
            numbers = [int(v) / scale for v in re.findall(r"-?\d+", statement.split("RECT", 1)[-1])]
            if len(numbers) >= 4:
                design["blockages"].append(tuple(numbers[:4]))
    for statement in (section("PINS") or "").split(";"):
        match = re.match(r"\s*-\s+(\S+)\s+\+\s+NET\s+(\S+)", statement)
        if not match:
            continue
        placed = re.search(r"\+\s+(PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement)
        location = (int(placed.group(2)) / scale, int(placed.group(3)) / scale) if placed else None
        design["pins"].setdefault(match.group(2), []).append(location)
    nets = section("NETS") or ""
    for statement in nets.split(";"):
        match = re.match(r"\s*-\s+(\S+)", statement)
        if not match:
            continue
        body = statement.split("+", 1)
        pins = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", body[0])
        design["nets"][match.group(1)] = [(inst, pin) for inst, pin in pins if inst != "PIN"]
        if len(body) > 1:
            for layer in re.findall(r"(?:ROUTED|NEW)\s+(\S+)", body[1]):
                design["wired_layers"].add(layer)
    return design


def read_settings(paths):
    settings = {}
    for path in paths:
        for line in Path(path).read_text().splitlines():
            match = re.match(r"\s*(?:export\s+)?(\w+)\s*[?:]?=\s*(.*?)\s*$", line)
            if match and not line.lstrip().startswith("#"):
                settings[match.group(1)] = match.group(2)
    return settings


def read_pending(path):
    keys = set()
    if path and Path(path).exists():
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if words and not words[0].startswith("#") and ":" not in words[0]:
                keys.add(words[0])
    return keys


def read_chains(path):
    chains = {}
    order = {}
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if not words or words[0].startswith("#") or words[0] == "chain":
            continue
        if words[0] == "excluded":
            continue
        if len(words) == 8 and words[1].startswith("pix_data"):
            chains[int(words[0])] = {"scan_in": words[1], "scan_out": words[2], "length": int(words[3]),
                                     "lockups": int(words[4]), "first": words[5], "last": words[6],
                                     "tail": words[7]}
        elif len(words) == 7 and words[2] in ("flop", "lockup"):
            order.setdefault(int(words[0]), []).append((words[2], words[3]))
    return chains, order


# ------------------------------------------------------------------
# Geometry
# ------------------------------------------------------------------
def box_of(component, masters):
    width, height = masters[component["master"]]["size"]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    x, y = component["location"]
    return (x, y, x + width, y + height)


def overlaps(first, second, tolerance=0.0):
    # Edges that meet within the tolerance do not overlap.
    return (first[0] < second[2] - tolerance and second[0] < first[2] - tolerance
            and first[1] < second[3] - tolerance and second[1] < first[3] - tolerance)


def nearest_edge(box, die):
    centre_x = (box[0] + box[2]) / 2
    centre_y = (box[1] + box[3]) / 2
    distances = {"west": centre_x - die[0], "east": die[2] - centre_x,
                 "south": centre_y - die[1], "north": die[3] - centre_y}
    return min(distances, key=distances.get), centre_x, centre_y


# ------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------
def check_floorplan(design, masters, settings, results):
    die = design.get("die")
    if not die:
        results.item("floorplan.die", False, "no DIEAREA in the DEF")
        return
    width, height = die[2] - die[0], die[3] - die[1]
    results.item("floorplan.die_square", abs(width - height) < 0.01, "die %.2f x %.2f um" % (width, height))

    site = settings.get("PLACE_SITE", "CoreSite")
    core_rows = [row for row in design["rows"] if row[0] == site]
    row_height = masters.get("site " + site, {}).get("size", (0.0, 0.0))[1]
    if not core_rows:
        results.item("floorplan.utilization", False, "no core rows in the DEF")
        return
    core = (min(r[1] for r in core_rows), min(r[2] for r in core_rows),
            max(r[1] + r[3] * r[5] for r in core_rows),
            max(r[2] + row_height for r in core_rows))
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    cell_area = 0.0
    missing = set()
    for component in design["components"].values():
        master = masters.get(component["master"])
        if master is None:
            missing.add(component["master"])
            continue
        # Fill of a final DEF, antenna diodes and taps are left out
        if master["class"] in ("CORE", "BLOCK"):
            cell_area += master["size"][0] * master["size"][1]
    if missing:
        results.item("floorplan.masters", False, "no LEF for %s" % ", ".join(sorted(missing)))
    utilization = cell_area / core_area
    results.item("floorplan.utilization", UTILIZATION_MIN <= utilization <= UTILIZATION_MAX,
                 "%.1f%% of a %.0f x %.0f um core, target %.1f%% to %.1f%%"
                 % (100 * utilization, core[2] - core[0], core[3] - core[1],
                    100 * UTILIZATION_MIN, 100 * UTILIZATION_MAX))

    # Macros
    macros = {name: c for name, c in design["components"].items()
              if masters.get(c["master"], {}).get("class") == "BLOCK"}
    bad = [name for name, c in macros.items() if c["orient"] not in MACRO_ORIENTATIONS]
    unplaced = [name for name, c in macros.items() if c["location"] is None]
    results.item("floorplan.macro_count", len(macros) == MACRO_COUNT, "%d macros, %d planned" % (len(macros), MACRO_COUNT))
    results.item("floorplan.macro_orientation", not bad and not unplaced and macros,
                 "no macros" if not macros else "R0 or MX only" if not bad and not unplaced else
                 "not R0 or MX: %s; unplaced: %s" % (", ".join(bad), ", ".join(unplaced)))
    outside = [name for name, c in macros.items() if c["location"] and not (
        core[0] - 0.01 <= box_of(c, masters)[0] and box_of(c, masters)[2] <= core[2] + 0.01
        and core[1] - 0.01 <= box_of(c, masters)[1] and box_of(c, masters)[3] <= core[3] + 0.01)]
    results.item("floorplan.macro_in_core", not outside, "outside the core: %s" % ", ".join(outside) if outside else
                 "every macro inside the core")

    # Halos and keep-outs
    halo_text = settings.get("MACRO_HALO")
    if halo_text is None:
        results.item("floorplan.halo", False, "the flow's settings give no MACRO_HALO")
        return
    halo = float(halo_text)
    halos = [(name, (b[0] - halo, b[1] - halo, b[2] + halo, b[3] + halo))
             for name, b in ((n, box_of(c, masters)) for n, c in macros.items() if c["location"])]
    cells = [(name, box_of(c, masters)) for name, c in design["components"].items()
             if c["location"] and masters.get(c["master"], {}).get("class") == "CORE"]
    # Locations are whole database units, so a cell that ends on the halo
    # edge can come out a rounding error inside it. Half a unit is allowed.
    tolerance = 0.5 / design["scale"]
    intruders = [(cell, macro) for cell, box in cells for macro, area in halos if overlaps(box, area, tolerance)]
    results.item("floorplan.halo", not intruders,
                 "%d cells inside a %.1f um macro halo%s" % (len(intruders), halo,
                                                            ", first %s at %s" % intruders[0] if intruders else ""))
    blocked = [cell for cell, box in cells for area in design["blockages"] if overlaps(box, area)]
    results.item("floorplan.keepouts", design["blockages"] and not blocked,
                 "%d keep-outs, %d cells inside them" % (len(design["blockages"]), len(blocked)))


def check_pads(design, masters, table, results):
    die = design.get("die")
    with open(table, newline="") as handle:
        rows = list(csv.DictReader(line for line in handle if not line.startswith("#")))
    misplaced = []
    edges = {}
    for row in rows:
        found = [name for name, c in design["components"].items()
                 if c["master"] == row["cell"] and (name == row["instance"] or name.startswith(row["instance"] + ".")
                                                    or name.startswith(row["instance"] + "/"))]
        if len(found) != 1 or design["components"][found[0]]["location"] is None:
            misplaced.append("%s not found once, placed" % row["instance"])
            continue
        edge, x, y = nearest_edge(box_of(design["components"][found[0]], masters), die)
        if edge != row["edge"]:
            misplaced.append("%s on the %s edge, table says %s" % (row["instance"], edge, row["edge"]))
        edges.setdefault(row["edge"], []).append((int(row["position"]), x if row["edge"] in ("north", "south") else y,
                                                  row["instance"]))
    for edge, pads in edges.items():
        by_position = [name for _, _, name in sorted(pads)]
        by_location = [name for _, _, name in sorted(pads, key=lambda p: p[1])]
        if by_position != by_location:
            misplaced.append("%s edge order differs from the table" % edge)
    results.item("pads.sides", not misplaced and len(rows) == 72,
                 "; ".join(misplaced[:4]) if misplaced else "%d pads on their table edge and in order" % len(rows))

    # Port terminals on the side of their pad
    wrong = []
    for row in rows:
        if row["direction"] == "supply":
            continue
        locations = design["pins"].get(row["net"], [])
        if not locations or None in locations:
            wrong.append("%s has no placed terminal" % row["net"])
            continue
        for location in locations:
            edge, _, _ = nearest_edge(location + location, die)
            if edge != row["edge"]:
                wrong.append("%s terminal on the %s edge" % (row["net"], edge))
    results.item("pins.sides", not wrong, "; ".join(wrong[:4]) if wrong else "every signal terminal beside its pad")


def check_layers(design, settings, results):
    low = settings.get("MIN_ROUTING_LAYER")
    high = settings.get("MAX_ROUTING_LAYER")
    ok = low in SIGNAL_LAYERS and high in SIGNAL_LAYERS and SIGNAL_LAYERS.index(low) <= SIGNAL_LAYERS.index(high)
    results.item("routing.layers", ok, "signals on %s to %s, allowed %s to %s"
                 % (low, high, SIGNAL_LAYERS[0], SIGNAL_LAYERS[-1]))
    wired = sorted(design["wired_layers"] & set(SUPPLY_ONLY_LAYERS))
    results.item("routing.supply_only", not wired, "signal wires on %s" % ", ".join(wired) if wired else
                 "no signal wire on %s" % ", ".join(SUPPLY_ONLY_LAYERS))


def check_chains(design, masters, table, report, results):
    if not Path(report).exists():
        results.item("scan.chains", False, "no chain report %s" % report)
        return
    chains, order = read_chains(report)
    components = design["components"]
    scan_flops = {name for name, c in components.items() if c["master"].startswith("sg13g2_sdf")}
    problems = []
    if sorted(chains) != list(range(CHAIN_COUNT)):
        problems.append("chains %s, expected 0..%d" % (sorted(chains), CHAIN_COUNT - 1))
    for index, chain in chains.items():
        if chain["scan_in"] != "pix_data[%d]" % index or chain["scan_out"] != "rec_data[%d]" % index:
            problems.append("chain %d runs from %s to %s" % (index, chain["scan_in"], chain["scan_out"]))
        flops = [name for kind, name in order.get(index, []) if kind == "flop"]
        if len(flops) != chain["length"] or not flops or flops[0] != chain["first"] or flops[-1] != chain["last"]:
            problems.append("chain %d: summary and order list differ" % index)
    listed = [name for elements in order.values() for kind, name in elements if kind == "flop"]
    if len(listed) != len(set(listed)):
        problems.append("%d flops listed twice" % (len(listed) - len(set(listed))))
    if set(listed) != scan_flops:
        problems.append("%d scan flops of the DEF in no chain, %d listed flops not scan flops in the DEF"
                        % (len(scan_flops - set(listed)), len(set(listed) - scan_flops)))
    results.item("scan.chains", not problems, "; ".join(problems[:4]) if problems else
                 "%d chains hold all %d scan flops" % (len(chains), len(scan_flops)))
    lengths = [chain["length"] for chain in chains.values()]
    if lengths:
        results.item("scan.balance", max(lengths) - min(lengths) <= CHAIN_SPREAD,
                     "lengths %d to %d, spread allowed %d" % (min(lengths), max(lengths), CHAIN_SPREAD))

    # Connections in the DEF, through buffers
    if not design["sections"]["NETS"]:
        results.item("scan.connections", False, "the DEF has no NETS section")
        return
    net_of = {}
    driver_of = {}
    for net, pins in design["nets"].items():
        for inst, pin in pins:
            net_of[(inst, pin)] = net
            master = masters.get(components.get(inst, {}).get("master"), {})
            if pin in master.get("outputs", ()):
                driver_of[net] = (inst, pin)

    # Repair buffers, hold cells and inverter pairs on the way are passed;
    # an odd number of inverters is a break.
    def source(inst, pin):
        net = net_of.get((inst, pin))
        inverted = False
        for _ in range(32):
            driver = driver_of.get(net)
            if driver is None:
                return None
            master = components[driver[0]]["master"]
            if INVERTER_MASTERS.match(master):
                inverted = not inverted
            elif not BUFFER_MASTERS.match(master):
                return ("inverted",) + driver if inverted else driver
            net = net_of.get((driver[0], "A"))
        return None

    with open(table, newline="") as handle:
        pads = {row["net"]: row["instance"] for row in csv.DictReader(l for l in handle if not l.startswith("#"))}
    broken = []
    for index, chain in sorted(chains.items()):
        head = pads.get(chain["scan_in"], "")
        expected = None
        for kind, name in order.get(index, []):
            if kind == "lockup":
                if components.get(name, {}).get("master") != "sg13g2_dllrq_1":
                    broken.append("chain %d: lockup %s missing" % (index, name))
                    break
                got = source(name, "D")
                if got != expected:
                    broken.append("chain %d: %s takes %s" % (index, name, got))
                    break
                expected = (name, "Q")
                continue
            got = source(name, "SCD")
            if expected is None:
                if not got or got[1] != "p2c" or not (got[0] == head or got[0].startswith(head + ".")):
                    broken.append("chain %d: %s takes %s, not the pad of %s" % (index, name, got, chain["scan_in"]))
                    break
            elif got != expected:
                broken.append("chain %d: %s takes %s, expected %s" % (index, name, got, expected))
                break
            expected = (name, "Q")
        else:
            tail = (chain["tail"], "A")
            if chain["tail"] not in components:
                tail = (SCAN_OUT_MUX[0] % index, SCAN_OUT_MUX[1])
            if source(*tail) != expected:
                broken.append("chain %d: tail %s takes %s" % (index, tail[0], source(*tail)))
    results.item("scan.connections", not broken and chains, "; ".join(broken[:3]) if broken else
                 "every chain connected from its pad to its tail")


def main():
    parser = argparse.ArgumentParser(description="Check the placed design against the floorplan and scan targets.")
    parser.add_argument("--def", dest="def_file", required=True, help="placed DEF")
    parser.add_argument("--chains", required=True, help="chain report of the stitch")
    parser.add_argument("--table", default=str(ROOT / "flow" / "pad_table.csv"))
    parser.add_argument("--settings", nargs="+", default=[str(ROOT / "flow" / "config.mk")])
    parser.add_argument("--pending", default=str(ROOT / "signoff" / "pending"))
    parser.add_argument("--lef", nargs="*", help="LEF files; the kit's cells, pads and SRAMs by default")
    args = parser.parse_args()

    lefs = args.lef
    if not lefs:
        platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "ihp-sg13g2", "lef")
        sram = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref", "sg13g2_sram", "lef")
        lefs = [os.path.join(platform, name) for name in ("sg13g2_stdcell.lef", "sg13g2_io.lef", "bondpad_70x70.lef")]
        lefs += sorted(glob.glob(os.path.join(sram, "RM_IHPSG13_*.lef")))
    for path in [args.def_file, args.table] + args.settings + lefs:
        if not Path(path).exists():
            print("FAIL     %-26s %s is missing" % ("inputs", path))
            return 1

    pending = read_pending(args.pending)
    results = Results(pending)
    masters = read_lefs(lefs)
    design = read_def(args.def_file)
    if not design["components"]:
        print("FAIL     %-26s %s holds no components" % ("inputs", args.def_file))
        return 1
    settings = read_settings(args.settings)

    check_floorplan(design, masters, settings, results)
    check_pads(design, masters, args.table, results)
    check_layers(design, settings, results)
    check_chains(design, masters, args.table, args.chains, results)

    stale = sorted(key for key in pending if key in results.passed)
    for key in stale:
        print("FAIL     %-26s passes, so its row in %s must go" % (key, args.pending))
    if results.failed or stale:
        print("floorplan check: FAIL (%d)" % (len(results.failed) + len(stale)))
        return 1
    if results.listed:
        print("floorplan check: OPEN, listed in %s: %s" % (args.pending, ", ".join(results.listed)))
        return 0
    print("floorplan check: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
