#!/usr/bin/env python3
# ------------------------------------------------------------------
# check_bus_plan.py  Bus plan held against a placed or routed DEF
# ------------------------------------------------------------------
import argparse
import csv
import glob
import os
import re
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent

LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
DATA_PINS = {"D"}
SEQUENTIAL_PINS = {"CLK", "GATE", "GATE_N"}
REPEATER_MASTERS = re.compile(r"^sg13g2_(buf|inv|dlygate)")
PASSIVE_MASTERS = re.compile(r"^sg13g2_(tie|antenna|fill|Filler|decap)")

# The scan tail enters each output pad through the kept scan mux, a path
# that exists only in shift mode, so it is not followed.
SCAN_ONLY = re.compile(r"u_scan_mux\.u_cell (A1|S)$")

# A route that reaches a macro pin ends just inside the outline, because
# the pins sit 0.26 um deep at the edge, so the outline is shrunk by this
# much before a wire counts as lying over the macro.
PIN_ACCESS_MARGIN = 1.0

SEGMENTS = ["channel", "crossing"]

# The macros block Metal1 to Metal4 over their whole area, so a net that
# is kept at or below Metal4 cannot pass over one.
BELOW_MACROS = "Metal4"

# The router gets no TopMetal1 in the channels and strips less a landing
# band along their edges (the flow's TOPMETAL_LANDING, in um), so TopMetal1
# outside them belongs to a crossing: over a macro, over a band between two
# macros, or coming down beside one.
LANDING_SETTING = "TOPMETAL_LANDING"

# Areas of the floorplan as the macro edges that bound them: west, south,
# east and north, each a macro and its edge or the core's own edge.
AREAS = {
    "west_strip":   (("core", "x0"), ("core", "y0"), ("u_lb_0", "x0"), ("core", "y1")),
    "channel_1":    (("u_lb_0", "x0"), ("u_lb_2", "y1"), ("u_lb_1", "x1"), ("u_lb_0", "y0")),
    "channel_2":    (("u_lb_4", "x0"), ("u_lb_6", "y1"), ("u_lb_5", "x1"), ("u_lb_4", "y0")),
    "adder_column": (("u_lb_1", "x1"), ("core", "y0"), ("u_resp_even", "x0"), ("core", "y1")),
    "channel_A":    (("u_resp_even", "x0"), ("u_resp_odd", "y1"), ("u_resp_even", "x1"), ("u_resp_even", "y0")),
    "channel_B":    (("u_rt_0", "x0"), ("u_rt_1", "y1"), ("u_rt_0", "x1"), ("u_rt_0", "y0")),
    "east_strip":   (("u_rt_0", "x1"), ("core", "y0"), ("core", "x1"), ("core", "y1")),
}


# ------------------------------------------------------------------
# Readers
# ------------------------------------------------------------------
def layer_range(text):
    low, _, high = text.partition("-")
    high = high or low
    if low not in LAYERS or high not in LAYERS or LAYERS.index(low) > LAYERS.index(high):
        return None
    return LAYERS[LAYERS.index(low):LAYERS.index(high) + 1]


def read_plan(path):
    with open(path, newline="") as handle:
        rows = list(csv.DictReader(line for line in handle if line.strip() and not line.startswith("#")))
    columns = ["bus", "source", "sink", "station", "stations", "source_area", "station_area", "sink_area",
               "layers", "read_reach", "read_repeaters"]
    if not rows or any(column not in rows[0] for column in columns):
        raise SystemExit("bus plan %s: expected the columns %s" % (path, ", ".join(columns)))
    plan = []
    for row in rows:
        name = row["bus"].strip()
        match = re.fullmatch(r"(\d+)(?:-(\d+))?", row["stations"].strip())
        layers = {}
        for term in row["layers"].split():
            segment, _, text = term.partition("=")
            if segment not in SEGMENTS or layer_range(text) is None:
                raise SystemExit("bus plan %s: row %s has the layer term %s" % (path, name, term))
            layers[segment] = layer_range(text)
        areas = []
        for term in row["station_area"].split():
            if term == "-":
                continue
            area, _, pattern = term.partition("=")
            if area not in AREAS:
                raise SystemExit("bus plan %s: row %s names the unknown area %s" % (path, name, area))
            areas.append((area, re.compile(pattern) if pattern else None))
        ends = {}
        for column in ("source_area", "sink_area"):
            ends[column] = row[column].strip()
            if ends[column] != "-" and ends[column] not in AREAS:
                raise SystemExit("bus plan %s: row %s names the unknown area %s" % (path, name, ends[column]))
        reach, repeaters = row["read_reach"].strip(), row["read_repeaters"].strip()
        if not match or not layers or not re.fullmatch(r"-|\d+(\.\d+)?", reach) \
                or not re.fullmatch(r"-|\d+", repeaters):
            raise SystemExit("bus plan %s: row %s cannot be read" % (path, name))
        plan.append({
            "bus": name,
            "source": re.compile(row["source"].strip()),
            "sink": re.compile(row["sink"].strip()),
            "station": None if row["station"].strip() == "-" else re.compile(row["station"].strip()),
            "stations": (int(match.group(1)), int(match.group(2) or match.group(1))),
            "station_area": areas,
            "source_area": None if ends["source_area"] == "-" else ends["source_area"],
            "sink_area": None if ends["sink_area"] == "-" else ends["sink_area"],
            "layers": layers,
            "read_reach": None if reach == "-" else float(reach),
            "read_repeaters": None if repeaters == "-" else int(repeaters),
        })
    return plan


def read_lefs(paths):
    masters = {}
    vias = {}
    name = None
    pin = None
    via = None
    for path in paths:
        with open(path, errors="replace") as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0].upper() == "VIA" and len(words) >= 2 and name is None:
                    via = words[1]
                    vias[via] = []
                elif via and words[0] == "LAYER":
                    vias[via].append(words[1].rstrip(";"))
                elif via and words[0] == "END" and len(words) > 1 and words[1] == via:
                    via = None
                elif words[0] == "MACRO":
                    name = words[1]
                    masters[name] = {"class": "", "size": (0.0, 0.0), "inputs": set(), "outputs": set(),
                                     "pins": {}}
                elif name and words[0] == "CLASS" and not masters[name]["class"]:
                    masters[name]["class"] = words[1].rstrip(";")
                elif name and words[0] == "SIZE":
                    masters[name]["size"] = (float(words[1]), float(words[3]))
                elif name and words[0] == "PIN":
                    pin = words[1]
                elif name and pin and words[0] == "RECT" and pin not in masters[name]["pins"]:
                    masters[name]["pins"][pin] = tuple(float(word) for word in words[1:5])
                elif name and pin and words[0] == "DIRECTION":
                    kind = "outputs" if words[1].startswith("OUTPUT") else "inputs"
                    masters[name][kind].add(pin)
                elif name and pin and words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
                elif name and words[0] == "END" and len(words) > 1 and words[1] == name:
                    name = None
                    pin = None
    for master in masters.values():
        master["sequential"] = bool(master["inputs"] & SEQUENTIAL_PINS)
    return masters, vias


def section(text, name):
    match = re.search(r"^%s\s+\d+\s*;(.*?)^END\s+%s\b" % (name, name), text, re.M | re.S)
    return match.group(1) if match else None


def read_def(path):
    text = Path(path).read_text()
    units = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text)
    design = {"scale": float(units.group(1)) if units else 1000.0, "components": {}, "nets": {},
              "routes": {}, "vias": {}, "rows": []}
    for match in re.finditer(r"^ROW\s+\S+\s+\S+\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)"
                             r"\s+STEP\s+(\d+)\s+(\d+)", text, re.M):
        x, y, count_x, count_y, step_x, step_y = (int(value) for value in match.groups())
        design["rows"].append((x, y, x + count_x * max(step_x, 1), y + count_y * max(step_y, 1)))
    components = section(text, "COMPONENTS")
    nets = section(text, "NETS")
    if components is None or nets is None:
        raise SystemExit("%s: no COMPONENTS or NETS section" % path)

    for statement in (section(text, "VIAS") or "").split(";"):
        match = re.match(r"\s*-\s+(\S+)", statement)
        if match:
            design["vias"][match.group(1)] = re.findall(r"\+\s+LAYERS\s+(\S+)\s+\S+\s+(\S+)", statement)

    for statement in components.split(";"):
        words = statement.split()
        if len(words) < 3 or words[0] != "-":
            continue
        component = {"master": words[2], "location": None, "orient": None}
        for index, word in enumerate(words):
            if word in ("PLACED", "FIXED", "COVER") and words[index + 1] == "(":
                component["location"] = (int(words[index + 2]), int(words[index + 3]))
                component["orient"] = words[index + 5]
        design["components"][words[1].replace("\\", "")] = component

    for statement in nets.split(";"):
        match = re.match(r"\s*-\s+(\S+)", statement)
        if not match:
            continue
        name = match.group(1).replace("\\", "")
        head, _, body = statement.partition(" + ")
        pins = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head[match.end():])
        design["nets"][name] = [(inst.replace("\\", ""), pin.replace("\\", "")) for inst, pin in pins if inst != "PIN"]
        if "ROUTED" in body:
            design["routes"][name] = body
    return design


# ------------------------------------------------------------------
# Connectivity
# ------------------------------------------------------------------
class Netlist:
    def __init__(self, design, masters):
        self.components = design["components"]
        self.masters = masters
        self.net_of = {}
        self.loads = {}
        self.driver = {}
        self.outputs = {}
        missing = set()
        for net, pins in design["nets"].items():
            for inst, pin in pins:
                master = masters.get(self.components.get(inst, {}).get("master"))
                if master is None:
                    missing.add(self.components.get(inst, {}).get("master", inst))
                    continue
                self.net_of[(inst, pin)] = net
                if pin in master["outputs"]:
                    self.driver[net] = (inst, pin)
                    self.outputs.setdefault(inst, []).append(net)
                else:
                    self.loads.setdefault(net, []).append((inst, pin))
        self.missing = missing
        self.terminals = "\n".join("%s %s" % key for key in self.net_of)

    def master(self, inst):
        return self.masters[self.components[inst]["master"]]

    def is_station(self, inst, bus):
        return bus["station"] is not None and bus["station"].search(inst) is not None

    def cone(self, start_nets, bus):
        # Nets, endpoints and longest repeater run reached through logic
        reached = {}
        endpoints = set()
        stack = [(net, 0) for net in start_nets]
        while stack:
            net, run = stack.pop()
            if reached.get(net, -1) >= run:
                continue
            reached[net] = run
            for inst, pin in self.loads.get(net, ()):
                terminal = "%s %s" % (inst, pin)
                if bus["sink"].search(terminal):
                    endpoints.add(("sink", terminal))
                    continue
                master = self.master(inst)
                if master["class"] != "CORE" or PASSIVE_MASTERS.match(self.components[inst]["master"]) \
                        or SCAN_ONLY.search(terminal):
                    continue
                if master["sequential"]:
                    if pin in DATA_PINS:
                        endpoints.add(("flop", inst))
                    continue
                step = run + 1 if REPEATER_MASTERS.match(self.components[inst]["master"]) else 0
                for out in self.outputs.get(inst, ()):
                    stack.append((out, step))
        return reached, endpoints

    def trace(self, bus):
        starts = {}
        for terminal in matching(self.terminals, bus["source"]):
            inst, pin = terminal.split(" ", 1)
            if pin in self.master(inst)["outputs"] and self.net_of[(inst, pin)] in self.loads:
                starts.setdefault(inst, set()).add(self.net_of[(inst, pin)])
        sinks = set(matching(self.terminals, bus["sink"]))
        result = {"starts": len(starts), "source_insts": set(starts), "sinks": sinks, "depth": {},
                  "stations": set(), "nets": {}}
        if not starts or not sinks:
            return result

        # Register stages, breadth first from all sources at once. Every
        # sink and station keeps the depth at which it is first reached, so
        # the enable loops of a stalled pipeline add no stage.
        visited = set(starts)
        level = set().union(*starts.values())
        forward = {}
        depth = 0
        while level and depth <= bus["stations"][1] + 1:
            reached, endpoints = self.cone(level, bus)
            for net, run in reached.items():
                forward[net] = max(forward.get(net, 0), run)
            level = set()
            for kind, name in endpoints:
                if kind == "sink":
                    result["depth"].setdefault(name, depth)
                elif name not in visited and self.is_station(name, bus):
                    visited.add(name)
                    result["stations"].add(name)
                    level.update(self.outputs.get(name, ()))
            depth += 1

        # Bus nets lie on a path that ends at a sink.
        backward = set()
        stack = [self.net_of[tuple(terminal.split(" ", 1))] for terminal in result["depth"]]
        while stack:
            net = stack.pop()
            if net in backward or net not in forward:
                continue
            backward.add(net)
            driver = self.driver.get(net)
            if driver is None or driver[0] in starts:
                continue
            inst = driver[0]
            master = self.master(inst)
            if master["sequential"]:
                if self.is_station(inst, bus):
                    stack.extend(self.net_of[(inst, pin)] for pin in DATA_PINS if (inst, pin) in self.net_of)
                continue
            stack.extend(self.net_of[(inst, pin)] for pin in master["inputs"] if (inst, pin) in self.net_of)
        result["nets"] = {net: forward[net] for net in backward}
        return result


def matching(text, pattern):
    # Whole lines of the terminal list that the pattern matches
    line = re.compile(r"^[^\n]*?(?:%s)[^\n]*$" % pattern.pattern, re.M)
    return [match.group(0) for match in line.finditer(text)]


# ------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------
def via_layers(name, design, lef_vias):
    if name in design["vias"] and design["vias"][name]:
        bottom, top = design["vias"][name][0]
        return [bottom, top]
    metals = [layer for layer in lef_vias.get(name, ()) if layer in LAYERS]
    return [metals[0], metals[-1]] if metals else None


def route_shapes(body, design, lef_vias):
    # Wires and vias of one net as (layer, box) in DEF units
    shapes = []
    tokens = body.replace("(", " ( ").replace(")", " ) ").split()
    layer = None
    point = None
    index = 0
    while index < len(tokens):
        token = tokens[index]
        if token in ("ROUTED", "NEW", "FIXED", "COVER"):
            layer = tokens[index + 1]
            point = None
            index += 2
            continue
        if token == "(" and layer:
            values = []
            index += 1
            while tokens[index] != ")":
                values.append(tokens[index])
                index += 1
            index += 1
            x = point[0] if values[0] == "*" and point else int(values[0])
            y = point[1] if values[1] == "*" and point else int(values[1])
            if point is not None:
                shapes.append((layer, (min(point[0], x), min(point[1], y), max(point[0], x), max(point[1], y))))
            point = (x, y)
            continue
        if token == "RECT" and point:
            numbers = [int(tokens[index + k]) for k in (2, 3, 4, 5)]
            shapes.append((layer, (point[0] + numbers[0], point[1] + numbers[1],
                                   point[0] + numbers[2], point[1] + numbers[3])))
            index += 7
            continue
        if token in ("+", "USE", "SIGNAL", "CLOCK", "SHAPE", "STRIPE", "TAPER", "VIRTUAL", "MASK", "SOURCE",
                     "TIMING", "NETLIST", "WEIGHT", "PROPERTY") or token.startswith("MASK"):
            index += 1
            continue
        if point is not None and layer:
            layers = via_layers(token, design, lef_vias)
            if layers is None:
                raise ValueError("unknown via %s" % token)
            for via_layer in layers:
                shapes.append((via_layer, (point[0], point[1], point[0], point[1])))
            layer = layers[1] if layers[0] == layer else layer
        index += 1
    return shapes


def macro_boxes(design, masters):
    scale = design["scale"]
    margin = PIN_ACCESS_MARGIN * scale
    boxes = []
    for name, component in design["components"].items():
        master = masters.get(component["master"])
        if not master or master["class"] != "BLOCK" or not component["location"]:
            continue
        width, height = (value * scale for value in master["size"])
        if component["orient"] in ("E", "W", "FE", "FW"):
            width, height = height, width
        x, y = component["location"]
        boxes.append((name, (x + margin, y + margin, x + width - margin, y + height - margin)))
    return boxes


def over(box, area):
    return box[0] < area[2] and area[0] < box[2] and box[1] < area[3] and area[1] < box[3]


# ------------------------------------------------------------------
# Places
# ------------------------------------------------------------------
def component_box(component, master, scale):
    width, height = (value * scale for value in master["size"])
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    x, y = component["location"]
    return (x, y, x + width, y + height)


def center(box):
    return ((box[0] + box[2]) / 2.0, (box[1] + box[3]) / 2.0)


def pin_center(component, master, pin, scale):
    # Pin of a block in DEF units, for the orientations that rows allow
    x0, y0, x1, y1 = (value * scale for value in master["pins"][pin])
    width, height = (value * scale for value in master["size"])
    x, y = (x0 + x1) / 2.0, (y0 + y1) / 2.0
    if component["orient"] in ("S", "FN"):
        x = width - x
    if component["orient"] in ("S", "FS"):
        y = height - y
    return (component["location"][0] + x, component["location"][1] + y)


def floorplan_areas(design, masters):
    rows = design["rows"]
    if not rows:
        return {}
    heights = sorted({row[1] for row in rows})
    row_height = min((b - a for a, b in zip(heights, heights[1:]) if b > a), default=0)
    edges = {"core": {"x0": min(row[0] for row in rows), "y0": min(row[1] for row in rows),
                      "x1": max(row[2] for row in rows), "y1": max(row[1] for row in rows) + row_height}}
    for name, component in design["components"].items():
        master = masters.get(component["master"])
        if master and master["class"] == "BLOCK" and component["location"]:
            box = component_box(component, master, design["scale"])
            short = name.rsplit(".", 2)[-2] if name.count(".") >= 1 else name
            edges[short] = dict(zip(("x0", "y0", "x1", "y1"), box))
    areas = {}
    for area, bounds in AREAS.items():
        if all(macro in edges for macro, _ in bounds):
            areas[area] = tuple(edges[macro][edge] for macro, edge in bounds)
    return areas


def inside(point, box):
    return box[0] <= point[0] <= box[2] and box[1] <= point[1] <= box[3]


# ------------------------------------------------------------------
# Check
# ------------------------------------------------------------------
def span(values):
    low, high = min(values), max(values)
    return "%d" % low if low == high else "%d-%d" % (low, high)


def default_lefs():
    platform = os.environ.get("PLATFORM_DIR") or os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                               "platforms", "ihp-sg13g2")
    sram = os.environ.get("SRAM_DIR") or os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2",
                                                       "libs.ref", "sg13g2_sram")
    paths = [os.path.join(platform, "lef", name) for name in
             ("sg13g2_tech.lef", "sg13g2_stdcell.lef", "sg13g2_io.lef", "bondpad_70x70.lef")]
    return paths + sorted(glob.glob(os.path.join(sram, "lef", "RM_IHPSG13_*.lef")))


def read_paths(netlist, design, masters, starts):
    # Repeaters and distance from each source pin to the register behind it
    scale = design["scale"]
    result = []
    for inst, nets in starts.items():
        component = design["components"][inst]
        for net in nets:
            pin = netlist.driver[net][1]
            origin = pin_center(component, masters[component["master"]], pin, scale)
            stack = [(net, 0)]
            seen = set()
            while stack:
                current, repeaters = stack.pop()
                if current in seen:
                    continue
                seen.add(current)
                for load, load_pin in netlist.loads.get(current, ()):
                    master = netlist.master(load)
                    if master["sequential"] and load_pin in DATA_PINS:
                        box = component_box(design["components"][load], master, scale)
                        point = center(box)
                        distance = (abs(point[0] - origin[0]) + abs(point[1] - origin[1])) / scale
                        result.append((pin, load, repeaters, distance))
                    elif REPEATER_MASTERS.match(design["components"][load]["master"]):
                        stack.extend((out, repeaters + 1) for out in netlist.outputs.get(load, ()))
                    else:
                        result.append((pin, load, None, None))
    return result


def write_nets(plan, netlist, path):
    # Buses without a crossing get their channel layers up to the highest
    # layer that the macros block, so that the router keeps them off the
    # macros. Every bus must be found, or the layout would go unbound.
    lines = []
    for bus in plan:
        if "crossing" in bus["layers"]:
            continue
        channel = bus["layers"]["channel"]
        high = channel[-1] if LAYERS.index(channel[-1]) <= LAYERS.index(BELOW_MACROS) else BELOW_MACROS
        if LAYERS.index(channel[0]) > LAYERS.index(high):
            print("FAIL     %-16s no channel layer below the macros" % bus["bus"])
            return 1
        nets = netlist.trace(bus)["nets"]
        if not nets:
            print("FAIL     %-16s no nets found" % bus["bus"])
            return 1
        lines.extend("%s %s %s %s" % (bus["bus"], channel[0], high, net) for net in sorted(nets))
        print("%-16s %5d nets on %s-%s" % (bus["bus"], len(nets), channel[0], high))
    Path(path).write_text("".join(line + "\n" for line in lines))
    return 0


def main():
    parser = argparse.ArgumentParser(description="Hold a placed or routed DEF to the bus plan.")
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--plan", default=str(ROOT / "flow" / "bus_plan.csv"))
    parser.add_argument("--lef", action="append", help="LEF files (default: the kit's)")
    parser.add_argument("--nets", help="write the nets of the buses without a crossing and their layers, "
                                       "and check nothing")
    args = parser.parse_args()

    for path in [args.def_path, args.plan] + (args.lef or default_lefs()):
        if not Path(path).is_file():
            print("FAIL     bus_plan                   missing %s" % path)
            return 1
    plan = read_plan(args.plan)
    masters, lef_vias = read_lefs(args.lef or default_lefs())
    design = read_def(args.def_path)
    netlist = Netlist(design, masters)
    if netlist.missing:
        print("FAIL     bus_plan                   no LEF for %s" % ", ".join(sorted(netlist.missing)[:4]))
        return 1
    if args.nets:
        return write_nets(plan, netlist, args.nets)
    routed = bool(design["routes"])
    scale = design["scale"]
    macros = macro_boxes(design, masters)
    areas = floorplan_areas(design, masters)
    missing_areas = sorted(set(AREAS) - set(areas))
    if missing_areas:
        print("FAIL     bus_plan                   no macros for the areas %s" % ", ".join(missing_areas))
        return 1
    if routed and LANDING_SETTING not in os.environ:
        print("FAIL     bus_plan                   %s is not set" % LANDING_SETTING)
        return 1
    margin = float(os.environ.get(LANDING_SETTING, "0")) * scale
    landing_free = [(box[0] + margin, box[1] + margin, box[2] - margin, box[3] - margin) for box in areas.values()]
    failed = 0

    for bus in plan:
        result = netlist.trace(bus)
        problems = []
        if not result["starts"] or not result["sinks"]:
            problems.append("missing: %d sources, %d sinks" % (result["starts"], len(result["sinks"])))
        elif not result["depth"]:
            problems.append("no path from source to sink")
        else:
            unreached = len(result["sinks"]) - len(result["depth"])
            if unreached:
                first = sorted(result["sinks"] - set(result["depth"]))[0]
                problems.append("%d of %d sink pins not reached, first %s" % (unreached, len(result["sinks"]), first))
            low, high = bus["stations"]
            depths = result["depth"].values()
            if min(depths) < low or max(depths) > high:
                problems.append("stations %s, planned %s" % (span(depths), "%d-%d" % (low, high) if low != high else low))
        repeaters = max(result["nets"].values(), default=0)

        # Stations and sink registers in their areas
        placed_wrong = []
        for inst in sorted(result["stations"]):
            area = next((name for name, pattern in bus["station_area"]
                         if pattern is None or pattern.search(inst)), None)
            if area is None:
                placed_wrong.append((inst, "no area"))
                continue
            component = design["components"][inst]
            if not component["location"] or not inside(
                    center(component_box(component, netlist.master(inst), scale)), areas[area]):
                placed_wrong.append((inst, area))
        if placed_wrong:
            problems.append("%d of %d stations outside their area, first %s (%s)"
                            % (len(placed_wrong), len(result["stations"]), *placed_wrong[0]))
        ends = {"source": result["source_insts"], "sink": {terminal.split(" ", 1)[0] for terminal in result["depth"]}}
        for end, insts in ends.items():
            area = bus[end + "_area"]
            if not area:
                continue
            registers = {inst for inst in insts if netlist.master(inst)["sequential"]}
            outside = sorted(inst for inst in registers if not inside(
                center(component_box(design["components"][inst], netlist.master(inst), scale)), areas[area]))
            if not registers:
                problems.append("no %s registers for %s" % (end, area))
            elif outside:
                problems.append("%d of %d %s registers outside %s, first %s"
                                % (len(outside), len(registers), end, area, outside[0]))

        # Read registers behind the source pins
        read_text = ""
        if bus["read_reach"] is not None or bus["read_repeaters"] is not None:
            starts = {}
            for terminal in matching(netlist.terminals, bus["source"]):
                inst, pin = terminal.split(" ", 1)
                if pin in netlist.master(inst)["outputs"] and netlist.net_of[(inst, pin)] in netlist.loads:
                    starts.setdefault(inst, set()).add(netlist.net_of[(inst, pin)])
            paths = read_paths(netlist, design, masters, starts)
            logic = [path for path in paths if path[2] is None]
            registered = [path for path in paths if path[2] is not None]
            if logic:
                problems.append("%d source pins drive logic before a register, first %s" % (len(logic), logic[0][0]))
            if not registered:
                problems.append("no read register")
            else:
                farthest = max(registered, key=lambda path: path[3])
                buffered = max(registered, key=lambda path: path[2])
                read_text = " before %d reach %.1f" % (buffered[2], farthest[3])
                if bus["read_reach"] is not None and farthest[3] > bus["read_reach"]:
                    count = sum(path[3] > bus["read_reach"] for path in registered)
                    problems.append("%d read registers beyond %g um, farthest %s at %.1f um"
                                    % (count, bus["read_reach"], farthest[1], farthest[3]))
                if bus["read_repeaters"] is not None and buffered[2] > bus["read_repeaters"]:
                    count = sum(path[2] > bus["read_repeaters"] for path in registered)
                    problems.append("%d read paths with repeaters, %d at most (%s), limit %d"
                                    % (count, buffered[2], buffered[0], bus["read_repeaters"]))

        # Layers by segment
        layers_text = "not routed" if not routed else "-"
        if routed and result["nets"]:
            used = {segment: {} for segment in SEGMENTS}
            unrouted = 0
            unread = []
            first_wrong = {}
            for net in result["nets"]:
                body = design["routes"].get(net)
                if body is None:
                    unrouted += 1
                    continue
                try:
                    shapes = route_shapes(body, design, lef_vias)
                except (ValueError, IndexError) as error:
                    unread.append("%s (%s)" % (net, error))
                    continue
                for layer, box in shapes:
                    macro = next((name for name, area in macros if over(box, area)), None)
                    segment = "crossing" if macro else "channel"
                    if layer == "TopMetal1" and not macro and not any(
                            inside(center(box), area) for area in landing_free):
                        segment = "crossing"
                    used[segment][layer] = used[segment].get(layer, 0) + 1
                    if layer not in bus["layers"].get(segment, ()):
                        key = (segment, layer)
                        if key not in first_wrong:
                            first_wrong[key] = (net, macro.rsplit(".", 2)[-2] if macro else None)
            for (segment, layer), (net, macro) in sorted(first_wrong.items(),
                                                        key=lambda item: (item[0][0], LAYERS.index(item[0][1]))):
                allowed = bus["layers"].get(segment)
                plan_text = "%s-%s" % (allowed[0], allowed[-1]) if allowed else "none"
                problems.append("%s %s outside %s (%s%s, %d shapes)" % (
                    segment, layer, plan_text, net, " over " + macro if macro else "", used[segment][layer]))
            if unrouted:
                problems.append("%d nets without routing" % unrouted)
            if unread:
                problems.append("%d routes not read, first %s" % (len(unread), unread[0]))
            layers_text = " ".join(
                "%s %s" % (segment, " ".join("%s:%d" % (layer, used[segment][layer])
                                            for layer in LAYERS if layer in used[segment]))
                for segment in SEGMENTS if used[segment])

        stations_text = span(result["depth"].values()) if result["depth"] else "-"
        print("%-8s %-16s stations %-4s (%4d regs) nets %5d repeaters %2d%s layers %s%s" % (
            "FAIL" if problems else "PASS", bus["bus"], stations_text, len(result["stations"]),
            len(result["nets"]), repeaters, read_text, layers_text,
            "; " + "; ".join(problems) if problems else ""))
        failed += bool(problems)

    print("bus plan: %d of %d buses %s on %s DEF %s" % (
        len(plan) - failed, len(plan), "match", "routed" if routed else "placed", args.def_path))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
