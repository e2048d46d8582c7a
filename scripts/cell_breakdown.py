#!/usr/bin/env python3
# ------------------------------------------------------------------
# cell_breakdown.py  Cells, area and power of a layout by class
# ------------------------------------------------------------------
import argparse
import hashlib
import json
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

CLASSES = [
    ("logic", "logic from synthesis"),
    ("scan", "scan flops"),
    ("lockup", "scan lockup latches"),
    ("resized", "resized logic"),
    ("repair", "repair buffers"),
    ("remap", "remapped logic"),
    ("hold", "hold cells"),
    ("clock", "clock tree"),
    ("late_clock", "late-clock delay cells"),
    ("scan_enable", "scan enable tree"),
    ("eco", "ECO cells"),
    ("antenna", "antenna diodes"),
    ("tie", "tie cells"),
    ("tap", "taps"),
    ("fill", "fill and decap"),
    ("pad", "pads"),
    ("pad_fill", "pad fillers and corners"),
    ("bond", "bond pads"),
    ("macro", "macros"),
]
RING_CLASSES = {"pad", "pad_fill", "bond", "macro"}

# Names that the flow gives to the cells it inserts
INSERTED_NAMES = [
    ("repair", r"(rebuffer|fanout|load_slew|max_cap|max_length|wire|split)\d+"),
    ("remap", r"remap\d+"),
    ("hold", r"(input_)?hold\d+"),
    ("clock", r"clkbuf_\w+|clkload\d+|(shift|irq)_clkbuf\d+"),
    ("late_clock", r"(late|shift|read)_clkdelay\d+"),
    ("eco", r"eco\d+_cell_\d+|patch_tie_\d+"),
]
BUFFER_CLASSES = {"repair", "hold", "clock", "late_clock", "scan_enable"}
LOCKUP_NAME = r"scan_lockup_\d+_\d+"
SCAN_TIE_NAME = r"scan_(lockup_\d+_\d+|swap)_tie"
NAMES_BY_LEF_CLASS = {
    "fill": r"(FILLER|DECAP)_\w+",
    "tap": r"(TAP|PHY)_\w+",
    "antenna": r"ANTENNA_\w+",
    "pad_fill": r"IO_(FILL|CORNER)_\w+",
    "bond": r"IO_BOND_\S+",
}

POWER_LABELS = {"power_mw": "total", "clock_power_mw": "clock network"}
POWER_KINDS = ["internal_power_mw", "switching_power_mw", "leakage_power_mw"]

SCAN_ENABLE_PIN = "SCE"
SCAN_DATA_PIN = "SCD"
CLOCK_NET_PREFIX = "clknet_"
ORIENTATIONS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}


def fail(message):
    raise SystemExit("cell breakdown: %s" % message)


# ------------------------------------------------------------------
# LEF masters
# ------------------------------------------------------------------
def read_lefs(paths):
    masters = {}
    for path in paths:
        try:
            lines = Path(path).read_text(errors="replace").splitlines()
        except OSError as error:
            fail("LEF not read: %s" % error)
        macro = pin = None
        in_obs = in_properties = False
        for number, line in enumerate(lines, 1):
            words = line.replace(";", " ; ").split()
            if not words or words[0].startswith("#"):
                continue
            where = "%s line %d" % (path, number)
            if in_properties:
                in_properties = words[:2] != ["END", "PROPERTYDEFINITIONS"]
                continue
            if macro is None:
                in_properties = words[0] == "PROPERTYDEFINITIONS"
                if words[0] == "MACRO":
                    if len(words) < 2:
                        fail("%s: MACRO without a name" % where)
                    macro = {"name": words[1], "class": None, "size": None, "pins": {}}
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == macro["name"] and pin is None:
                if macro["class"] is None or macro["size"] is None:
                    fail("%s: macro %s has no CLASS or SIZE" % (where, macro["name"]))
                known = masters.get(macro["name"])
                if known and known["size"] != macro["size"]:
                    fail("%s: macro %s given twice with different sizes" % (where, macro["name"]))
                masters[macro["name"]] = macro
                macro = None
                in_obs = False
            elif pin is not None:
                if words[0] == "END" and len(words) > 1 and words[1] == pin["name"]:
                    macro["pins"][pin["name"]] = pin
                    pin = None
                elif words[0] == "DIRECTION" and len(words) > 1:
                    pin["direction"] = words[1]
                elif words[0] == "USE" and len(words) > 1:
                    pin["use"] = words[1]
            elif in_obs:
                in_obs = words[0] != "END"
            elif words[0] == "CLASS" and macro["class"] is None:
                macro["class"] = " ".join(word for word in words[1:] if word != ";")
            elif words[0] == "SIZE":
                try:
                    if len(words) < 4 or words[2] != "BY":
                        raise ValueError
                    macro["size"] = (float(words[1]), float(words[3]))
                except ValueError:
                    fail("%s: SIZE not read: %s" % (where, line.strip()))
            elif words[0] == "PIN":
                if len(words) < 2:
                    fail("%s: PIN without a name" % where)
                pin = {"name": words[1], "direction": "INPUT", "use": "SIGNAL"}
            elif words[0] == "OBS":
                in_obs = True
        if macro is not None:
            fail("%s ends inside macro %s" % (path, macro["name"]))
    for master in masters.values():
        width, height = master["size"]
        master["area"] = width * height
        signals = [pin for pin in master["pins"].values() if pin["use"] not in ("POWER", "GROUND")]
        master["inputs"] = {pin["name"] for pin in signals if pin["direction"] == "INPUT"}
        master["outputs"] = {pin["name"] for pin in signals if pin["direction"] == "OUTPUT"}
        master["signals"] = {pin["name"] for pin in signals}
        core = master["class"] in ("CORE", "CORE TIEHIGH", "CORE TIELOW")
        master["repeater"] = core and len(master["inputs"]) == 1 and master["signals"] == \
            master["inputs"] | master["outputs"] and len(master["outputs"]) == 1
        master["tie"] = core and not master["inputs"] and len(master["outputs"]) == 1 and \
            master["signals"] == master["outputs"]
        master["scan"] = {SCAN_ENABLE_PIN, SCAN_DATA_PIN} <= master["inputs"]
    return masters


# ------------------------------------------------------------------
# Synthesized netlist
# ------------------------------------------------------------------
def read_netlist(path):
    try:
        text = Path(path).read_text(errors="replace")
    except OSError as error:
        fail("netlist not read: %s" % error)
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    if len(re.findall(r"^\s*module\b", text, re.M)) != 1 or len(re.findall(r"\bendmodule\b", text)) != 1:
        fail("%s: the netlist must hold exactly one flat module, with its end" % path)
    text = re.sub(r"\bendmodule\b", ";", text)
    instance = re.compile(r"([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(.*\)", re.S)
    cells = {}
    for statement in text.split(";"):
        statement = statement.strip()
        if not statement:
            continue
        keyword = statement.split(None, 1)[0]
        if keyword in ("module", "input", "output", "inout", "wire", "assign", "supply0", "supply1", "tri"):
            continue
        match = instance.fullmatch(statement)
        if not match:
            fail("%s: statement not read: %s" % (path, statement[:120]))
        name = match.group(2).lstrip("\\")
        if name in cells:
            fail("%s: instance %s given twice" % (path, name))
        cells[name] = match.group(1)
    if not cells:
        fail("%s: no cell instances" % path)
    return cells


# ------------------------------------------------------------------
# DEF components and nets
# ------------------------------------------------------------------
def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def read_component(statement, where):
    words = statement.split()
    if len(words) < 3 or words[0] != "-" or words[2].startswith(("+", "(")):
        fail("%s: component not read: %s" % (where, " ".join(words)[:120]))
    status = "UNPLACED" if "+" not in words else None
    index = 3
    while index < len(words):
        if words[index] != "+" or index + 1 == len(words):
            fail("%s: component %s not read at '%s'" % (where, words[1], " ".join(words[index:index + 3])))
        keyword = words[index + 1]
        index += 2
        if keyword in ("PLACED", "FIXED", "COVER"):
            point = words[index:index + 5]
            if len(point) < 5 or point[0] != "(" or point[3] != ")" or point[4] not in ORIENTATIONS \
                    or not all(re.fullmatch(r"-?\d+", value) for value in point[1:3]):
                fail("%s: component %s has a location that is not read" % (where, words[1]))
            status = keyword
            index += 5
        elif keyword == "UNPLACED":
            status = keyword
        while index < len(words) and words[index] != "+":
            index += 1
    return unescape(words[1]), words[2], status or "UNPLACED"


def read_def(path):
    components = {}
    nets = {}
    declared = {}
    counted = Counter()
    connection = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
    section = net = None
    statement = []
    try:
        handle = open(path, errors="replace")
    except OSError as error:
        fail("DEF not read: %s" % error)
    with handle:
        for number, line in enumerate(handle, 1):
            if section is None:
                words = line.split()
                if words and words[0] in ("COMPONENTS", "NETS", "SPECIALNETS"):
                    if len(words) != 3 or not words[1].isdigit() or words[2] != ";":
                        fail("%s line %d: section head not read: %s" % (path, number, line.strip()))
                    section = words[0]
                    declared[section] = int(words[1])
                continue
            if not line.strip():
                continue
            if line.lstrip().startswith("END " + section):
                if statement or net:
                    fail("%s line %d: %s ends inside a statement" % (path, number, section))
                section = None
                continue

            if section == "COMPONENTS":
                if not statement:
                    start = number
                statement.append(line)
                if ";" in line:
                    name, master, status = read_component(" ".join(statement).replace(";", " "),
                                                          "%s line %d" % (path, start))
                    if name in components:
                        fail("%s line %d: component %s given twice" % (path, start, name))
                    components[name] = (master, status)
                    statement = []
                continue

            # Connections come before the first option of a net.
            if net is None:
                start = number
                words = line.split(None, 2)
                if len(words) < 2 or words[0] != "-":
                    fail("%s line %d: net not read: %s" % (path, number, line.strip()[:120]))
                net = {"name": unescape(words[1]), "pins": None, "use": None, "text": ""}
                line = words[2] if len(words) > 2 else ""
            if net["pins"] is None:
                head, plus, rest = line.partition("+")
                head, semicolon, _ = head.partition(";")
                net["text"] += " " + head
                if plus or semicolon:
                    left = connection.sub("", net["text"]).strip()
                    if left:
                        fail("%s line %d: net %s has connections not read: %s" % (path, start, net["name"], left[:80]))
                    net["pins"] = [(unescape(instance), pin) for instance, pin in connection.findall(net["text"])]
                    line = plus + rest
            if net["use"] is None and "USE" in line:
                use = re.search(r"\+\s*USE\s+(\w+)", line)
                net["use"] = use.group(1) if use else None
            if ";" in line:
                counted[section] += 1
                known = nets.setdefault(net["name"], net)
                if known is not net:
                    known["pins"] += net["pins"]
                    known["use"] = known["use"] or net["use"]
                net = None
    if section is not None:
        fail("%s ends inside its %s section" % (path, section))
    if "COMPONENTS" not in declared:
        fail("%s has no COMPONENTS section" % path)
    if "NETS" not in declared:
        fail("%s has no NETS section" % path)
    if len(components) != declared["COMPONENTS"]:
        fail("%s declares %d components and lists %d" % (path, declared["COMPONENTS"], len(components)))
    for section in ("NETS", "SPECIALNETS"):
        if counted[section] != declared.get(section, 0):
            fail("%s declares %d %s and lists %d" % (path, declared[section], section, counted[section]))
    return components, nets


# ------------------------------------------------------------------
# Structure from the nets
# ------------------------------------------------------------------
def output_nets(nets, components, masters):
    driven = defaultdict(list)
    for net in nets.values():
        for instance, pin in net["pins"]:
            if instance in components and pin in masters[components[instance][0]]["outputs"]:
                driven[instance].append(net)
    return driven


def scan_enable_tree(port, nets, components, masters, driven):
    port_nets = [net for net in nets.values() if ("PIN", port) in net["pins"]]
    if len(port_nets) != 1:
        fail("scan enable port %s is on %d nets" % (port, len(port_nets)))
    starts = []
    for instance, pin in port_nets[0]["pins"]:
        master = masters[components[instance][0]] if instance in components else None
        if master and master["class"].startswith("PAD"):
            starts += driven.get(instance, [])
    if not starts:
        fail("scan enable port %s reaches no pad output" % port)

    # A repeater belongs to the tree when a scan enable pin lies below it.
    tree = set()
    reached = 0

    def below(net, path):
        nonlocal reached
        found = False
        for instance, pin in net["pins"]:
            if instance not in components or instance in path:
                continue
            master = masters[components[instance][0]]
            if pin == SCAN_ENABLE_PIN and pin in master["inputs"]:
                reached += 1
                found = True
            elif master["repeater"] and pin in master["inputs"]:
                if any([below(next_net, path | {instance}) for next_net in driven.get(instance, [])]):
                    tree.add(instance)
                    found = True
        return found

    sys.setrecursionlimit(10000)
    for net in starts:
        below(net, frozenset())
    return tree, reached


# ------------------------------------------------------------------
# Classes
# ------------------------------------------------------------------
def lef_group(master):
    kind = master["class"].split()
    if kind[0] == "BLOCK":
        return "macro"
    if kind[0] == "PAD":
        return "pad_fill" if kind[1:] == ["SPACER"] else "pad"
    if kind[0] == "COVER":
        return "bond"
    if kind[0] == "ENDCAP" or kind == ["CORE", "WELLTAP"]:
        return "tap"
    if kind == ["CORE", "SPACER"]:
        return "fill"
    if kind == ["CORE", "ANTENNACELL"]:
        return "antenna"
    if kind[0] == "CORE" and (kind[1:] in ([], ["TIEHIGH"], ["TIELOW"])):
        return None
    fail("master %s has the class %s, which is not known here" % (master["name"], master["class"]))


def scan_twin(master, masters):
    twin = re.sub(r"_(d\w+)$", r"_s\1", master)
    if twin == master or twin not in masters or not masters[twin]["scan"]:
        fail("no scan twin of %s in the LEFs" % master)
    return twin


def inserted_class(name):
    return next((group for group, pattern in INSERTED_NAMES if re.fullmatch(pattern, name)), None)


def classify(components, synthesized, masters, tree, clock_drivers):
    """Class of each component and the area it adds over its synthesized master."""
    rows = {}
    notes = Counter()
    for name, (master_name, _) in components.items():
        master = masters[master_name]
        origin = synthesized.get(name)
        area = master["area"]
        added = {}

        group = lef_group(master)
        if group in ("macro", "pad"):
            if origin != master_name:
                fail("%s %s (%s) is not in the synthesized netlist as such" % (group, name, master_name))
        elif group in NAMES_BY_LEF_CLASS:
            if not re.fullmatch(NAMES_BY_LEF_CLASS[group], name):
                fail("%s %s has a name that the flow does not give to its class" % (master_name, name))
            added[group] = area
        elif master["tie"]:
            group = "tie"
            load = re.match(r"(.+)_\d+$", name)
            # A tie split off for a repair buffer keeps that buffer's name,
            # though a later repair may have removed the buffer.
            repair_load = load and re.fullmatch(dict(INSERTED_NAMES)["repair"], load.group(1))
            if origin != master_name:
                if not (re.fullmatch(SCAN_TIE_NAME, name) or load and load.group(1) in components
                        or repair_load):
                    fail("tie cell %s has a name that the flow does not give" % name)
                added[group] = area
        elif name in tree:
            group = "scan_enable"
            if origin is None and inserted_class(name) is None:
                fail("component %s (%s) has a name that the flow does not give" % (name, master_name))
            added[group] = area - (masters[origin]["area"] if origin else 0.0)
        elif re.fullmatch(LOCKUP_NAME, name) and origin is None:
            group = "lockup"
            added[group] = area
        elif origin is not None:
            before = masters[origin]
            if origin == master_name:
                group = "logic"
            elif master["scan"] and not before["scan"]:
                group = "scan"
                twin = scan_twin(origin, masters)
                if masters[twin]["signals"] != master["signals"]:
                    fail("scan flop %s became %s, which is not a size of %s" % (name, master_name, twin))
                added["scan"] = masters[twin]["area"] - before["area"]
                if twin != master_name:
                    added["resized"] = area - masters[twin]["area"]
                    notes["resized scan flops"] += 1
            elif master["signals"] == before["signals"]:
                group = "resized"
                added[group] = area - before["area"]
            else:
                fail("synthesized cell %s changed from %s to %s, which has other pins" % (name, origin, master_name))
        else:
            group = inserted_class(name)
            if group is None and name in clock_drivers:
                group = "clock"
            if group is None:
                fail("component %s (%s) has a name that the flow does not give" % (name, master_name))
            added[group] = area
        if group in BUFFER_CLASSES and not master["repeater"]:
            fail("%s %s is a %s, not a buffer or an inverter" % (dict(CLASSES)[group], name, master_name))
        rows[name] = (group, area, added)
    return rows, notes


# ------------------------------------------------------------------
# Sign-off power
# ------------------------------------------------------------------
def digest(path):
    hasher = hashlib.sha256()
    try:
        with open(path, "rb") as handle:
            for block in iter(lambda: handle.read(1 << 20), b""):
                hasher.update(block)
    except OSError as error:
        fail("DEF not read: %s" % error)
    return hasher.hexdigest()


def read_power(path):
    try:
        report = json.loads(Path(path).read_text())
    except (OSError, ValueError) as error:
        fail("sign-off report not read: %s" % error)
    figures = report.get("figures") if isinstance(report, dict) else None
    checks = report.get("checks") if isinstance(report, dict) else None
    if not isinstance(figures, dict) or not isinstance(checks, dict) or not isinstance(checks.get("power"), dict):
        fail("%s has no power check with figures" % path)
    keys = ["power_mw", "clock_power_mw"]
    keys += [key for key in figures if key.endswith("_power_mw") and key not in keys + POWER_KINDS]
    power = {"groups": [], "kinds": []}
    for key in keys + [key for key in POWER_KINDS if key in figures]:
        value = figures.get(key)
        if isinstance(value, bool) or not isinstance(value, (int, float)):
            fail("%s has no power figure %s" % (path, key))
        label = POWER_LABELS.get(key, key[:-len("_power_mw")])
        power["kinds" if key in POWER_KINDS else "groups"].append((label, value))
    inputs = report.get("inputs")
    return {**power, "verdict": report.get("verdict", "not given"),
            "status": checks["power"].get("status", "not given"), "notes": checks["power"].get("notes", []),
            "workload": figures.get("workload_ns"),
            "digests": set(inputs.values()) if isinstance(inputs, dict) else set()}


# ------------------------------------------------------------------
# Tables
# ------------------------------------------------------------------
def ruled(title):
    return ["", "-" * 66, title, "-" * 66]


def number(value, places=2, sign=""):
    return "{:{},.{}f}".format(value, sign, places)


def share(value, whole, places=2):
    return "%.*f" % (places, 100.0 * value / whole) if whole else "-"


def main():
    parser = argparse.ArgumentParser(description="Cells, area and power of a DEF by class.")
    parser.add_argument("--def", dest="def_path", required=True, help="DEF of a stage")
    parser.add_argument("--netlist", required=True, help="synthesized netlist")
    parser.add_argument("--lef", nargs="+", required=True, help="cell, pad and macro LEFs")
    parser.add_argument("--core-area-um2", type=float, help="core area, for the utilization")
    parser.add_argument("--signoff", help="report.json of a sign-off run, for power")
    parser.add_argument("--scan-enable-port", default="scan_en")
    parser.add_argument("--out", help="file for the tables")
    args = parser.parse_args()

    # A table of an earlier run must not outlive a failed one.
    if args.out:
        Path(args.out).unlink(missing_ok=True)

    power = read_power(args.signoff) if args.signoff else None
    if power and digest(args.def_path) not in power["digests"]:
        fail("%s is not the DEF that the sign-off run of %s read" % (args.def_path, args.signoff))
    masters = read_lefs(args.lef)
    synthesized = read_netlist(args.netlist)
    for name, master in synthesized.items():
        if master not in masters:
            fail("synthesized cell %s has the master %s, which no LEF gives" % (name, master))
    components, nets = read_def(args.def_path)
    for name, (master, _) in components.items():
        if master not in masters:
            fail("component %s has the master %s, which no LEF gives" % (name, master))

    driven = output_nets(nets, components, masters)
    tree, reached = scan_enable_tree(args.scan_enable_port, nets, components, masters, driven)
    if not reached and any(masters[master]["scan"] for master, _ in components.values()):
        fail("the scan enable port %s reaches no scan enable pin" % args.scan_enable_port)
    clock_drivers = {instance for instance, driven_nets in driven.items()
                     if any(net["name"].startswith(CLOCK_NET_PREFIX) for net in driven_nets)}
    rows, notes = classify(components, synthesized, masters, tree, clock_drivers)

    # Sums by class
    cells = Counter()
    area = Counter()
    added = Counter()
    for group, cell_area, parts in rows.values():
        cells[group] += 1
        area[group] += cell_area
        for part, value in parts.items():
            added[part] += value
    statuses = Counter(status for _, status in components.values())

    standard = [key for key, _ in CLASSES if key not in RING_CLASSES]
    logic = [key for key in standard if key != "fill"]
    kept = [name for name in synthesized if name in rows and rows[name][0] in logic]
    removed = [name for name, master in synthesized.items()
               if name not in rows and lef_group(masters[master]) not in RING_CLASSES]
    synthesized_area = sum(masters[master]["area"] for master in synthesized.values()
                           if lef_group(masters[master]) not in RING_CLASSES)
    removed_area = sum(masters[synthesized[name]]["area"] for name in removed)
    cell_area = sum(area[key] for key in logic)
    macro_area = area["macro"]

    stage = Path(args.def_path).resolve()
    lines = ["-" * 66, "Cell breakdown of %s, %s" % (stage.stem, stage.parent.name), "-" * 66,
             "DEF          %s" % args.def_path,
             "netlist      %s" % args.netlist,
             "components   %d (%s)" % (len(components),
                                      ", ".join("%d %s" % (count, status.lower())
                                                for status, count in sorted(statuses.items())))]

    # Cells by class
    lines += ruled("Cells by class")
    layout = "%-30s %8s %14s %14s"
    lines.append(layout % ("class", "cells", "area um2", "added um2"))
    for key, label in CLASSES:
        lines.append(layout % (label, cells[key], number(area[key]), number(added[key])))
        if key == "tap":
            lines.append(layout % ("standard cells without fill", sum(cells[k] for k in logic),
                                   number(cell_area), number(sum(added[k] for k in logic))))
        if key == "fill":
            lines.append(layout % ("standard cells", sum(cells[k] for k in standard),
                                   number(sum(area[k] for k in standard)), number(sum(added[k] for k in standard))))
    lines.append(layout % ("all components", len(rows), number(sum(area.values())), number(sum(added.values()))))
    lines.append("")
    lines.append("Added area is what a cell has over its synthesized master, or all of it")
    lines.append("for a cell that synthesis did not make.")
    resized_flops = notes["resized scan flops"]
    if resized_flops:
        lines.append("Resized logic adds the later resizing of %d scan flops, which count" % resized_flops)
        lines.append("as scan flops.")

    # Area from synthesis to this DEF
    inserted = [name for name, row in rows.items()
                if row[0] in logic and row[0] != "lockup" and name not in synthesized]
    walk = synthesized_area - removed_area + sum(added[key] for key in logic)
    if abs(walk - cell_area) > 0.01:
        fail("the area from synthesis adds up to %.2f um2, not %.2f um2" % (walk, cell_area))
    lines += ruled("Standard cell area from synthesis")
    layout = "%-42s %8s %14s"
    lines.append(layout % ("", "cells", "area um2"))
    lines.append(layout % ("synthesized", len(kept) + len(removed), number(synthesized_area)))
    lines.append(layout % ("removed by the repairs", -len(removed), number(-removed_area, sign="+")))
    lines.append(layout % ("scan flop swap", cells["scan"], number(added["scan"], sign="+")))
    lines.append(layout % ("scan lockup latches", cells["lockup"], number(added["lockup"], sign="+")))
    lines.append(layout % ("resizing", cells["resized"] + resized_flops, number(added["resized"], sign="+")))
    lines.append(layout % ("inserted by the layout", len(inserted),
                           number(sum(added[key] for key in logic if key not in ("scan", "lockup", "resized")),
                                  sign="+")))
    lines.append(layout % ("standard cells without fill", sum(cells[k] for k in logic), number(cell_area)))
    lines.append("")
    lines.append("The swap and resizing rows count changed cells, not added ones.")

    # Utilization
    lines += ruled("Utilization of the core")
    layout = "%-42s %14s %8s"
    lines.append(layout % ("", "area um2", "core %"))
    core = args.core_area_um2
    lines.append(layout % ("standard cells without fill", number(cell_area), share(cell_area, core)))
    lines.append(layout % ("macros", number(macro_area), share(macro_area, core)))
    lines.append(layout % ("standard cells and macros", number(cell_area + macro_area),
                           share(cell_area + macro_area, core)))
    lines.append(layout % ("core", number(args.core_area_um2) if args.core_area_um2 else "not given", ""))

    # Clock network
    clock_cells = {instance for instance, driven_nets in driven.items()
                   if any(net["use"] == "CLOCK" for net in driven_nets)} | clock_drivers
    clock_cells |= {name for name, row in rows.items() if row[0] in ("clock", "late_clock")}
    clock_cells = {name for name in clock_cells if rows[name][0] not in RING_CLASSES}
    by_master = Counter(components[name][0] for name in clock_cells)
    lines += ruled("Clock network cells by master")
    layout = "%-30s %8s %14s"
    lines.append(layout % ("master", "cells", "area um2"))
    for master, count in sorted(by_master.items()):
        lines.append(layout % (master, count, number(count * masters[master]["area"])))
    lines.append(layout % ("all", len(clock_cells), number(sum(rows[name][1] for name in clock_cells))))
    lines.append("")
    lines.append("These are the cells that drive a clock net, with the clock tree and")
    lines.append("late-clock delay cells.")

    # Power
    if power:
        total = power["groups"][0][1]
        lines += ruled("Power on the sign-off workload")
        lines.append("report       %s" % args.signoff)
        lines.append("verdict      %s, power check %s" % (power["verdict"], power["status"]))
        if power["workload"] is not None:
            lines.append("workload     %.1f ns" % power["workload"])
        lines.append("")
        layout = "%-30s %10s %8s"
        lines.append(layout % ("group", "mW", "total %"))
        for label, value in power["groups"]:
            lines.append(layout % (label, "%.3f" % value, share(value, total, 1)))
        if power["kinds"]:
            lines.append("")
            for label, value in power["kinds"]:
                lines.append(layout % (label, "%.3f" % value, share(value, total, 1)))
            lines.append("")
            lines.append("The last rows split the same total by kind.")
        lines += ["Note: %s." % note for note in power["notes"]]

    text = "\n".join(line.rstrip() for line in lines) + "\n"
    sys.stdout.write(text)
    if args.out:
        Path(args.out).write_text(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
