#!/usr/bin/env python3
# ----------------------------------------------------------------------
# eco_patch.py  Logic patch from a layout netlist to a new netlist
# ----------------------------------------------------------------------
"""Finds the endpoints whose logic differs between the netlist of a routed
database and a netlist synthesized from changed RTL, and writes the cells
and connections that give the database the new logic.

Both netlists are simulated with the same random values on every register
output, macro output, pad output and input port, with the held inputs at
their values. An endpoint (a data pin of a register or clock gate, an input
of a macro or pad, an output port) differs when its values differ. The new
logic of each such endpoint is copied from the new netlist, gate by gate,
back to the first net whose values equal those of a net of the database,
which is then used as it is. Registers of the new netlist that the
database lacks are added; cells of the database left without loads are
removed. Equal values on random stimulus do not prove equal logic: the
patched database is proved against the new netlist afterwards."""

import argparse
import hashlib
import json
import re
import sys
from collections import defaultdict
from pathlib import Path

import numpy as np

WORDS = 64
ENDPOINT_INPUTS = {"D", "RESET_B", "GATE", "SET_B"}
SCAN_PINS = {"SCD", "SCE"}


class PatchError(Exception):
    pass


# ----------------------------------------------------------------------
# Liberty
# ----------------------------------------------------------------------
class Cell:
    def __init__(self, name):
        self.name = name
        self.inputs = []
        self.outputs = {}
        self.sequential = False
        self.buses = {}


def group_body(text, start):
    """The text of a Liberty group whose opening brace ends just before start."""
    depth, index = 1, start
    while depth and index < len(text):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
        index += 1
    return text[start:index]


def liberty_cells(paths):
    cells = {}
    for path in paths:
        text = Path(path).read_text()
        for match in re.finditer(r'\n\s*cell\s*\(\s*"?([\w$]+)"?\s*\)\s*\{', text):
            name = match.group(1)
            body = group_body(text, match.end())
            cell = Cell(name)
            cell.sequential = bool(re.search(r"\b(ff|latch|statetable|ff_bank|latch_bank)\s*\(", body)) \
                or "RM_IHPSG13" in name
            for bus in re.finditer(r'\bbus\s*\(\s*"?(\w+)"?\s*\)\s*\{', body):
                direction = re.search(r"direction\s*:\s*\"?(\w+)", group_body(body, bus.end()))
                cell.buses[bus.group(1)] = None
                if direction and direction.group(1) == "input":
                    cell.inputs.append(bus.group(1))
                elif direction:
                    cell.outputs[bus.group(1)] = None
            for pin in re.finditer(r'\bpin\s*\(\s*"?([\w\[\]]+)"?\s*\)\s*\{', body):
                pin_body = group_body(body, pin.end())
                direction = re.search(r"direction\s*:\s*\"?(\w+)", pin_body)
                function = re.search(r'\bfunction\s*:\s*"([^"]*)"', pin_body)
                if not direction:
                    continue
                if direction.group(1) == "input":
                    cell.inputs.append(pin.group(1))
                elif direction.group(1) in ("output", "inout"):
                    cell.outputs[pin.group(1)] = function.group(1) if function else None
            cells.setdefault(name, cell)
    return cells


def compile_function(text, inputs):
    expression = text.replace("!", "~").replace("*", "&").replace("+", "|")
    for name in re.findall(r"[A-Za-z_]\w*", expression):
        if name not in inputs:
            raise PatchError(f"function {text!r} names {name}, not an input")
    expression = re.sub(r"\b([A-Za-z_]\w*)\b", r"v['\1']", expression)
    if expression.strip() in ("1", "0"):
        constant = expression.strip() == "1"
        return lambda v: np.full(WORDS, np.uint64(0xFFFFFFFFFFFFFFFF) if constant else np.uint64(0))
    return eval("lambda v: " + expression)


# ----------------------------------------------------------------------
# Verilog
# ----------------------------------------------------------------------
class Netlist:
    def __init__(self):
        self.ports = {}
        self.instances = {}
        self.aliases = {}


TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*(?:\[\d+\])?|\d+'[bhd][0-9a-fA-FxXzZ]+|\d+|[{}(),.;:\[\]=]|\S")


def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    for token in TOKEN.findall(text):
        if token.startswith("\\"):
            yield token[1:]
        else:
            yield token


def net_name(parts):
    name = parts[0]
    if len(parts) == 4 and parts[1] == "[" and parts[3] == "]":
        return f"{name}[{parts[2]}]"
    if len(parts) != 1:
        raise PatchError(f"unread net {' '.join(parts)}")
    return name


def read_verilog(path, cells):
    netlist = Netlist()
    stream = list(tokens(Path(path).read_text()))
    index = 0
    widths = {}

    def take():
        nonlocal index
        index += 1
        return stream[index - 1]

    def expression():
        if stream[index] == "{":
            take()
            bits = []
            while stream[index] != "}":
                bits.extend(expression())
                if stream[index] == ",":
                    take()
            take()
            return bits
        parts = [take()]
        if index < len(stream) and stream[index] == "[":
            parts += [take(), take(), take()]
        name = net_name(parts)
        if re.fullmatch(r"\d+'b[01]", name):
            return ["1'b0" if name.endswith("0") else "1'b1"]
        if name in widths and "[" not in name:
            high, low = widths[name]
            step = -1 if high >= low else 1
            return [f"{name}[{bit}]" for bit in range(high, low + step, step)]
        return [name]

    while index < len(stream):
        word = take()
        if word in ("input", "output", "inout", "wire"):
            width = None
            if stream[index] == "[":
                take()
                high = int(take())
                take()
                low = int(take())
                take()
                width = (high, low)
            while True:
                name = take()
                if width:
                    widths[name] = width
                if word != "wire":
                    bits = [f"{name}[{b}]" for b in (range(width[0], width[1] - 1, -1) if width[0] >= width[1]
                                                   else range(width[0], width[1] + 1))] if width else [name]
                    for bit in bits:
                        netlist.ports[bit] = word
                if take() == ";":
                    break
        elif word == "assign":
            left = expression()
            if take() != "=":
                raise PatchError("unread assign")
            right = expression()
            take()
            for target, source in zip(left, right):
                netlist.aliases[target] = source
        elif word in ("module", "endmodule"):
            if word == "module":
                while take() != ";":
                    pass
        elif word in cells:
            name = take()
            if take() != "(":
                raise PatchError(f"instance {name}: no pin list")
            pins = {}
            while stream[index] != ")":
                if take() != ".":
                    raise PatchError(f"instance {name}: unread pin")
                pin = take()
                take()
                bits = expression() if stream[index] != ")" else []
                take()
                if stream[index] == ",":
                    take()
                cell = cells[word]
                if len(bits) == 1 and pin not in cell.buses:
                    pins[pin] = bits[0]
                else:
                    width = len(bits)
                    for offset, bit in enumerate(bits):
                        pins[f"{pin}[{width - 1 - offset}]"] = bit
            take()
            take()
            netlist.instances[name] = (word, pins)
        elif word == ";":
            continue
        else:
            raise PatchError(f"{path}: unread word {word} near token {index}")

    # Resolve assign chains to the driving net
    def resolve(net):
        seen = 0
        while net in netlist.aliases and seen < 100:
            net = netlist.aliases[net]
            seen += 1
        return net

    for name, (cell, pins) in netlist.instances.items():
        for pin, net in pins.items():
            pins[pin] = resolve(net)
    netlist.resolve = resolve
    return netlist


# ----------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------
def register_base(name):
    """A register's name without the flop kind that synthesis appends, which
    changes when an enable is mapped differently."""
    return re.sub(r"\$_[A-Z0-9_]+$", "", name)


def seeded(key):
    digest = hashlib.sha256(key.encode()).digest()
    return np.random.default_rng(int.from_bytes(digest[:8], "little")).integers(
        0, 2**64, size=WORDS, dtype=np.uint64)


ONES = np.full(WORDS, np.uint64(0xFFFFFFFFFFFFFFFF))
ZEROS = np.zeros(WORDS, dtype=np.uint64)


def base_pin(pin):
    return pin.split("[")[0]


def simulate(netlist, cells, held, functions):
    values = {"1'b0": ZEROS, "1'b1": ONES}
    drivers = {}
    for name, (cell_name, pins) in netlist.instances.items():
        cell = cells[cell_name]
        for pin, net in pins.items():
            if base_pin(pin) in cell.outputs or pin in cell.outputs:
                drivers[net] = (name, pin)

    for port, direction in netlist.ports.items():
        if direction == "input":
            values[port] = ONES if held.get(port) == 1 else ZEROS if port in held else seeded("port " + port)

    # Leaves: outputs of sequential cells, keyed by instance and pin
    for name, (cell_name, pins) in netlist.instances.items():
        cell = cells[cell_name]
        if not cell.sequential:
            continue
        for pin, net in pins.items():
            if base_pin(pin) in cell.outputs or pin in cell.outputs:
                key = register_base(name)
                if pin in ("Q_N", "QN"):
                    values[net] = ~seeded(f"leaf {key} Q")
                else:
                    values[net] = seeded(f"leaf {key} {pin}")

    state = {}
    order = []
    order_seen = set()
    sys.setrecursionlimit(100000)

    def visit(net):
        stack = [(net, False)]
        while stack:
            current, done = stack.pop()
            if current in values:
                continue
            if done:
                name, pin = drivers[current]
                cell_name, pins = netlist.instances[name]
                cell = cells[cell_name]
                inputs = {p: values[pins[p]] if pins.get(p) in values else ZEROS for p in cell.inputs}
                for out_pin, function in cell.outputs.items():
                    if out_pin in pins:
                        values[pins[out_pin]] = functions[(cell_name, out_pin)](inputs)
                if name not in order_seen:
                    order_seen.add(name)
                    order.append(name)
                state[current] = 2
                continue
            if current not in drivers:
                values[current] = seeded("undriven " + current)
                continue
            if state.get(current) == 1:
                raise PatchError(f"combinational loop through {current}")
            state[current] = 1
            stack.append((current, True))
            name, pin = drivers[current]
            cell_name, pins = netlist.instances[name]
            for input_pin in cells[cell_name].inputs:
                source = pins.get(input_pin)
                if source is not None and source not in values:
                    stack.append((source, False))

    for net in list(drivers):
        visit(net)
    return values, drivers, order


def signature(values):
    return values.tobytes()


# ----------------------------------------------------------------------
# Endpoints
# ----------------------------------------------------------------------
def endpoints(netlist, cells):
    """Endpoint pins: data inputs of sequential cells, inputs of macros and
    pads, and output ports."""
    result = {}
    for name, (cell_name, pins) in netlist.instances.items():
        cell = cells[cell_name]
        if not cell.sequential:
            continue
        for pin, net in pins.items():
            if base_pin(pin) in cell.inputs or pin in cell.inputs:
                if pin in ("CLK", "GCLK") or pin in SCAN_PINS:
                    continue
                result[(name, pin)] = net
    for port, direction in netlist.ports.items():
        if direction == "output":
            result[("port", port)] = netlist.resolve(port)
    return result


def input_loads(netlist, cells):
    """The input pins on each net, as (instance, pin)."""
    loads = defaultdict(list)
    for name, (cell_name, pins) in netlist.instances.items():
        cell = cells[cell_name]
        for pin, net in pins.items():
            if base_pin(pin) in cell.inputs or pin in cell.inputs:
                loads[net].append((name, pin))
    return loads


def braced(items):
    return " ".join("{" + str(item) + "}" for item in items)


def write_tcl(path, patch, nets):
    """Lists that the layout script reads: new nets, copied cells with
    their connections, rewired endpoints, added registers and removed
    cells. Constant inputs name 1'b0 or 1'b1."""
    lines = ["# Written by scripts/eco_patch.py, do not edit"]
    lines.append("set patch_nets [list " + braced(sorted(nets)) + "]")
    lines.append("set patch_cells [list \\")
    for name, copy in sorted(patch["instances"].items()):
        pins = [item for pin_net in sorted(copy["pins"].items()) for item in pin_net]
        lines.append(f"  [list {{{name}}} {copy['cell']} [list {braced(pins)}]] \\")
    lines.append("]")
    lines.append("set patch_rewires [list \\")
    for rewire in patch["rewires"]:
        lines.append(f"  [list {{{rewire['instance']}}} {rewire['pin']} {{{rewire['net']}}}] \\")
    lines.append("]")
    lines.append("set patch_registers [list \\")
    for register in patch["added_registers"]:
        pins = [item for pin_net in sorted(register["pins"].items()) for item in pin_net]
        lines.append(f"  [list {{{register['instance']}}} {register['cell']} [list {braced(pins)}] "
                     f"[list {braced(register['clock_peers'])}] [list {braced(register['reset_peers'])}]] \\")
    lines.append("]")
    lines.append("set patch_removed [list " + braced(patch["removed_cells"]) + "]")
    lines.append("set patch_renamed [list " + " ".join(
        "[list {%s} {%s}]" % (old, new) for old, new in patch["renamed_registers"]) + "]")
    Path(path).write_text("\n".join(lines) + "\n")


# ----------------------------------------------------------------------
# Single gate
# ----------------------------------------------------------------------
# Gates that put a signal g into a net n: the kind, the master and the
# pins that take n and g. Their functions are checked against Liberty.
GATE_KINDS = [
    ("n&g", "sg13g2_and2_1", "A", "B", "X"),
    ("n&~g", "sg13g2_nor2b_1", "B_N", "A", "Y"),
    ("n|g", "sg13g2_or2_1", "A", "B", "X"),
    ("n|~g", "sg13g2_nand2b_1", "A_N", "B", "Y"),
]


def single_gate(layout, cells, functions, values, drivers, order, changed, layout_ends, new_ends, new_values,
                cone_limit):
    """Every net n of the layout and gate of n with one other net g of the
    layout that, put in front of all loads of n but its scan pins, gives
    every endpoint the values of the new netlist. The required values of
    n follow from simulating n's fanout at 0 and at 1; g is then any net
    outside that fanout whose values give them."""
    rank = {name: index for index, name in enumerate(order)}
    loads = input_loads(layout, cells)
    ends_of_net = defaultdict(list)
    for key, net in layout_ends.items():
        if key in new_ends:
            ends_of_net[net].append(key)
    changed_keys = set(changed)
    targets = {key: new_values[net] for key, net in new_ends.items()}

    def cone(net):
        """Combinational cells in the fanout of net, in evaluation order, or
        None past the limit."""
        seen, stack = set(), [net]
        while stack:
            current = stack.pop()
            for name, pin in loads.get(current, []):
                cell = cells[layout.instances[name][0]]
                if cell.sequential or name in seen:
                    continue
                seen.add(name)
                if len(seen) > cone_limit:
                    return None
                for out_pin in cell.outputs:
                    out_net = layout.instances[name][1].get(out_pin)
                    if out_net:
                        stack.append(out_net)
        return sorted(seen, key=lambda name: rank.get(name, -1))

    def matches(net, forced, cells_in_order):
        local = {net: forced}
        for name in cells_in_order:
            cell_name, pins = layout.instances[name]
            cell = cells[cell_name]
            inputs = {}
            for p in cell.inputs:
                source = pins.get(p)
                inputs[p] = local[source] if source in local else values.get(source, ZEROS)
            for out_pin in cell.outputs:
                if out_pin in pins:
                    local[pins[out_pin]] = functions[(cell_name, out_pin)](inputs)
        good = ONES.copy()
        reached = set()
        for end_net, value in local.items():
            for key in ends_of_net.get(end_net, []):
                reached.add(key)
                good &= ~(value ^ targets[key])
        return good, reached, set(local)

    # Candidates: the nets in the fanin of every changed endpoint
    fanin = None
    for key in changed:
        seen, stack = set(), [layout_ends[key]]
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            driver = drivers.get(net)
            if driver is None:
                continue
            cell_name, pins = layout.instances[driver[0]]
            if cells[cell_name].sequential:
                continue
            for p in cells[cell_name].inputs:
                if pins.get(p) is not None:
                    stack.append(pins[p])
        fanin = seen if fanin is None else fanin & seen
    port_nets = {layout.resolve(port) for port, direction in layout.ports.items() if direction == "output"}
    candidates = sorted(net for net in (fanin or set()) if net in drivers and net not in port_nets)

    names = sorted(net for net in values if net in drivers)
    matrix = np.stack([values[net] for net in names])
    constant = (matrix == 0).all(axis=1) | (matrix == ONES).all(axis=1)
    choices, skipped = [], 0
    for net in candidates:
        cells_in_order = cone(net)
        if cells_in_order is None:
            skipped += 1
            continue
        good0, reached, cone_nets = matches(net, ZEROS, cells_in_order)
        if not changed_keys <= reached:
            continue
        good1, _, _ = matches(net, ONES, cells_in_order)
        if not ((good0 | good1) == ONES).all():
            continue
        need1 = good1 & ~good0
        need0 = good0 & ~good1
        value = values[net]
        blocked = np.array([name in cone_nets for name in names])
        for kind, master, pin_n, pin_g, pin_out in GATE_KINDS:
            if kind == "n&g":
                fits = (need1 & ~value == 0).all()
                ok = ((matrix & need1) == need1).all(axis=1) & ((matrix & (value & need0)) == 0).all(axis=1)
            elif kind == "n&~g":
                fits = (need1 & ~value == 0).all()
                ok = ((matrix & need1) == 0).all(axis=1) & \
                    ((matrix & (value & need0)) == (value & need0)).all(axis=1)
            elif kind == "n|g":
                fits = (need0 & value == 0).all()
                rest = need1 & ~value
                ok = ((matrix & rest) == rest).all(axis=1) & ((matrix & need0) == 0).all(axis=1)
            else:
                fits = (need0 & value == 0).all()
                rest = need1 & ~value
                ok = ((matrix & rest) == 0).all(axis=1) & ((matrix & need0) == need0).all(axis=1)
            if not fits:
                continue
            ok &= ~constant & ~blocked
            for index in np.nonzero(ok)[0]:
                other = names[index]
                if other == net:
                    continue
                gate = functions[(master, pin_out)]({pin_n: value, pin_g: values[other]})
                if not (((gate & need1) == need1).all() and ((gate & need0) == 0).all()):
                    raise PatchError(f"{master} does not give {kind}")
                moved = sorted((name, pin) for name, pin in loads[net] if pin not in SCAN_PINS)
                choices.append({"net": net, "signal": other, "kind": kind, "cell": master,
                                "pins": {pin_n: net, pin_g: other}, "output": pin_out, "loads": moved})
    return choices, len(candidates), skipped


def write_single_gate(args, layout, cells, functions, values, drivers, order, changed, layout_ends, new_ends,
                      new_values, new_registers, renames):
    if new_registers or renames:
        raise PatchError(f"a single gate adds no register: the new netlist has {len(new_registers)} "
                         f"more and {len(renames)} renamed")
    if changed:
        choices, tried, skipped = single_gate(layout, cells, functions, values, drivers, order, changed,
                                              layout_ends, new_ends, new_values, args.cone_limit)
        if not choices:
            raise PatchError(f"no single gate gives the {len(changed)} changed endpoints their new logic "
                             f"({tried} nets tried, {skipped} past the fanout limit)")
    else:
        choices, tried, skipped = [], 0, 0
    patch = {
        "changed_endpoints": len(changed),
        "endpoints": [f"{n}/{p}" for n, p in changed],
        "choices": choices,
        "summary": {"endpoints_changed": len(changed), "nets_tried": tried, "nets_past_limit": skipped,
                    "choices": len(choices), "nets_with_a_choice": len({c["net"] for c in choices})},
    }
    Path(args.out).write_text(json.dumps(patch, indent=1))
    lines = ["# Written by scripts/eco_patch.py --single-gate, do not edit",
             "set patch_nets {}", "set patch_cells {}", "set patch_rewires {}", "set patch_registers {}",
             "set patch_removed {}", "set patch_renamed {}",
             f"set patch_prefix {args.prefix}", "set patch_choices [list \\"]
    for choice in choices:
        pins = [item for pin_net in sorted(choice["pins"].items()) for item in pin_net]
        moved = [item for load in choice["loads"] for item in load]
        lines.append(f"  [list {{{choice['net']}}} {{{choice['signal']}}} {choice['kind']} {choice['cell']} "
                     f"[list {braced(pins)}] {choice['output']} [list {braced(moved)}]] \\")
    lines.append("]")
    Path(args.tcl).write_text("\n".join(lines) + "\n")
    print(json.dumps(patch["summary"]))
    return 0


def main():
    parser = argparse.ArgumentParser(description="Logic patch from a layout netlist to a new netlist.")
    parser.add_argument("--layout", required=True, help="netlist written from the routed database")
    parser.add_argument("--new", required=True, help="netlist synthesized from the changed RTL")
    parser.add_argument("--lib", action="append", required=True)
    parser.add_argument("--hold", action="append", default=[], metavar="PORT=VALUE")
    parser.add_argument("--scan-twin", action="append", default=[], metavar="CELL=SCAN_CELL")
    parser.add_argument("--prefix", default="eco1")
    parser.add_argument("--single-gate", action="store_true",
                        help="write the patch as one new gate on one net, every choice for the layout tool")
    parser.add_argument("--cone-limit", type=int, default=20000,
                        help="largest fanout, in cells, of a net tried for the single gate")
    parser.add_argument("--out", required=True, help="patch as JSON")
    parser.add_argument("--tcl", required=True, help="patch as Tcl lists for the layout tool")
    args = parser.parse_args()

    cells = liberty_cells(args.lib)
    functions = {}
    for cell in cells.values():
        for pin, function in list(cell.outputs.items()):
            if cell.sequential or function is None:
                continue
            try:
                functions[(cell.name, pin)] = compile_function(function, cell.inputs)
            except PatchError:
                cell.outputs[pin] = None
    for cell in cells.values():
        if not cell.sequential and any(f is None for f in cell.outputs.values()):
            cell.sequential = True
    held = {}
    for item in args.hold:
        port, value = item.split("=")
        held[port] = int(value)
    twins = dict(item.split("=") for item in args.scan_twin)

    layout = read_verilog(args.layout, cells)
    new = read_verilog(args.new, cells)
    # Registers whose flop kind changed keep their place under the new name.
    layout_only = {register_base(name): name for name, (cell, _) in layout.instances.items()
                   if cells[cell].sequential and name not in new.instances}
    renames = {}
    for name, (cell, _) in new.instances.items():
        if cells[cell].sequential and name not in layout.instances and register_base(name) in layout_only:
            renames[name] = layout_only[register_base(name)]
    for new_name, old_name in renames.items():
        layout.instances[new_name] = layout.instances.pop(old_name)

    layout_values, layout_drivers, layout_order = simulate(layout, cells, held, functions)
    new_values, new_drivers, _ = simulate(new, cells, held, functions)

    # Nets of the layout by their values, driven nets first
    by_value = {}
    for net, value in layout_values.items():
        if net in layout_drivers:
            by_value.setdefault(signature(value), net)

    layout_ends = endpoints(layout, cells)
    new_ends = endpoints(new, cells)
    new_registers = [name for name, (cell, _) in new.instances.items()
                     if cells[cell].sequential and name not in layout.instances]
    removed_registers = [name for name, (cell, _) in layout.instances.items()
                         if cells[cell].sequential and name not in new.instances
                         and not name.startswith("scan_")]

    changed = []
    for key, net in sorted(new_ends.items()):
        name, pin = key
        if name in new_registers:
            changed.append(key)
            continue
        layout_net = layout_ends.get(key)
        if layout_net is None:
            raise PatchError(f"endpoint {name}/{pin} of the new netlist has no partner in the layout")
        if signature(new_values[net]) != signature(layout_values[layout_net]):
            changed.append(key)

    if args.single_gate:
        return write_single_gate(args, layout, cells, functions, layout_values, layout_drivers, layout_order,
                                 changed, layout_ends, new_ends, new_values, new_registers, renames)

    # Copy the new logic back to nets that the layout already has
    instances = {}
    nets = {}
    mapped = {}
    counter = [0]

    def fresh(kind):
        counter[0] += 1
        return f"{args.prefix}_{kind}_{counter[0]}"

    def layout_net_for(net):
        if net in mapped:
            return mapped[net]
        if net in ("1'b0", "1'b1"):
            raise PatchError("a constant reaches a copied pin")
        driver = new_drivers.get(net)
        if driver is not None:
            dname, dpin = driver
            dcell = cells[new.instances[dname][0]]
            if dcell.sequential:
                if dname in layout.instances:
                    layout_pins = layout.instances[dname][1]
                    if dpin not in layout_pins:
                        raise PatchError(f"{dname}/{dpin} is not connected in the layout")
                    mapped[net] = ("net", layout_pins[dpin])
                    return mapped[net]
                mapped[net] = ("new", fresh("net"))
                nets[mapped[net][1]] = net
                return mapped[net]
        elif net in new.ports:
            mapped[net] = ("net", net)
            return mapped[net]
        value = new_values[net]
        match = by_value.get(signature(value))
        if match is not None and not (value == ZEROS).all() and not (value == ONES).all():
            mapped[net] = ("net", match)
            return mapped[net]
        if driver is None:
            raise PatchError(f"net {net} has no driver in the new netlist")
        dname, dpin = driver
        cell_name, pins = new.instances[dname]
        out_net = fresh("net")
        mapped[net] = ("new", out_net)
        nets[out_net] = net
        copy = fresh("cell")
        connections = {dpin: out_net}
        instances[copy] = {"cell": cell_name, "pins": connections, "from": dname}
        for input_pin in cells[cell_name].inputs:
            source = pins.get(input_pin)
            if source is None:
                continue
            if source in ("1'b0", "1'b1"):
                connections[input_pin] = source
                continue
            kind, target = layout_net_for(source)
            connections[input_pin] = target
        return mapped[net]

    rewires = []
    for name, pin in changed:
        if name in new_registers and pin == "RESET_B":
            continue
        net = new_ends[(name, pin)]
        if net in ("1'b0", "1'b1"):
            target = net
        else:
            target = layout_net_for(net)[1]
        rewires.append({"instance": name, "pin": pin, "net": target,
                        "old": layout_ends.get((name, pin))})

    # Added registers: the scan twin of their cell, with the new netlist's
    # connections; clock, reset and scan pins are taken from the nearest
    # register of the layout that shares the new netlist's clock net.
    added = []
    for name in new_registers:
        cell_name, pins = new.instances[name]
        connections = {}
        siblings = {}
        for pin, net in pins.items():
            if pin in ("CLK", "RESET_B"):
                peers = [other for other, (other_cell, other_pins) in new.instances.items()
                         if other != name and other in layout.instances and other_pins.get(pin) == net
                         and "D" in other_pins and "Q" in cells[other_cell].outputs]
                module = name.rsplit(".", 1)[0] + "."
                local = [other for other in peers if other.startswith(module)]
                if not peers:
                    raise PatchError(f"added register {name}: no register of the layout shares its {pin} net")
                siblings[pin] = local or peers
            elif base_pin(pin) in cells[cell_name].outputs or pin in cells[cell_name].outputs:
                connections[pin] = layout_net_for(net)[1] if net in mapped else mapped.setdefault(
                    net, ("new", fresh("net")))[1]
            else:
                continue
        added.append({"instance": name, "cell": twins.get(cell_name, cell_name), "pins": connections,
                      "clock_peers": siblings.get("CLK", []),
                      "reset_peers": siblings.get("RESET_B", [])})
        for pin, net in connections.items():
            nets.setdefault(net, pins[pin])

    # Cells of the layout that lose every load
    loads = defaultdict(set, {net: set(pins) for net, pins in input_loads(layout, cells).items()})
    for port, direction in layout.ports.items():
        if direction == "output":
            loads[layout.resolve(port)].add(("port", port))
    for rewire in rewires:
        loads[rewire["old"]].discard((rewire["instance"], rewire["pin"]))
    for copy in instances.values():
        for pin, net in copy["pins"].items():
            if pin in cells[copy["cell"]].inputs:
                loads[net].add((None, pin))
    removed = []
    queue = sorted({r["old"] for r in rewires if r["old"]})
    while queue:
        net = queue.pop()
        if loads[net] or net not in layout_drivers:
            continue
        name, pin = layout_drivers[net]
        cell_name, pins = layout.instances[name]
        cell = cells[cell_name]
        if cell.sequential or name in removed:
            continue
        outputs = [n for p, n in pins.items() if p in cell.outputs]
        if any(loads[n] for n in outputs):
            continue
        removed.append(name)
        for input_pin in cell.inputs:
            source = pins.get(input_pin)
            if source:
                loads[source].discard((name, input_pin))
                queue.append(source)

    patch = {
        "changed_endpoints": len(changed),
        "endpoints": [f"{n}/{p}" for n, p in changed],
        "rewires": rewires,
        "instances": instances,
        "added_registers": added,
        "removed_cells": sorted(removed),
        "removed_registers_unhandled": removed_registers,
        "renamed_registers": [[old, new_name] for new_name, old in sorted(renames.items())],
        "summary": {
            "endpoints_changed": len(changed),
            "cells_copied": len(instances),
            "registers_added": len(added),
            "cells_removed": len(removed),
            "nets_reused": sum(1 for kind, _ in mapped.values() if kind == "net"),
            "registers_renamed": len(renames),
        },
    }
    Path(args.out).write_text(json.dumps(patch, indent=1))
    write_tcl(args.tcl, patch, nets)
    print(json.dumps(patch["summary"]))
    if removed_registers:
        print(f"registers of the layout that the new netlist lacks: {removed_registers[:10]}")
        return 1
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except PatchError as error:
        print(f"eco_patch: {error}")
        sys.exit(1)
