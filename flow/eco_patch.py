#!/usr/bin/env python3
"""Functional patch of a metal-only ECO.

eco_patch.py --base BASE.v --new NEW.v --def BASE.def --liberty LIB [--liberty LIB ...]
             --hold NET=VALUE ... --work DIR --tcl PATCH.tcl --touched NETS.txt --report REPORT.txt

Finds the registers, macro inputs and outputs whose function differs between the base netlist and the
resynthesized one, takes the new logic of each from the resynthesized netlist back to nets that the base
already has, maps it onto the spare cells' masters with Yosys and ABC, gives each gate a spare cell of the
nearest cluster that has it, and writes the OpenROAD commands that rewire the base database.
"""
import argparse
import hashlib
import json
import math
import os
import random
import re
import subprocess
import sys
from collections import defaultdict

WIDTH = 1024
EXHAUSTIVE_SUPPORT = 20

# Yosys gate types that the spare cells give, with the spare master and its pins in Yosys's pin order
SPARE_GATES = {
    "$_NOT_": ("sg13g2_inv_1", ["A"], "Y"),
    "$_BUF_": ("sg13g2_buf_2", ["A"], "X"),
    "$_AND_": ("sg13g2_and2_1", ["A", "B"], "X"),
    "$_NAND_": ("sg13g2_nand2_1", ["A", "B"], "Y"),
    "$_OR_": ("sg13g2_or2_1", ["A", "B"], "X"),
    "$_NOR_": ("sg13g2_nor2_1", ["A", "B"], "Y"),
    "$_XOR_": ("sg13g2_xor2_1", ["A", "B"], "X"),
    "$_XNOR_": ("sg13g2_xnor2_1", ["A", "B"], "Y"),
    "$_MUX_": ("sg13g2_mux2_1", ["A0", "A1", "S"], "X"),
    "$_AOI3_": ("sg13g2_a21oi_1", ["A1", "A2", "B1"], "Y"),
    "$_OAI3_": ("sg13g2_o21ai_1", ["A1", "A2", "B1"], "Y"),
    "$_AOI4_": ("sg13g2_a22oi_1", ["A1", "A2", "B1", "B2"], "Y"),
}
YOSYS_PINS = {"$_NOT_": "A", "$_BUF_": "A", "$_MUX_": "ABS", "$_AOI3_": "ABC", "$_OAI3_": "ABC", "$_AOI4_": "ABCD"}
ABC_GATES = "AND,NAND,OR,NOR,XOR,XNOR,MUX,AOI3,OAI3,AOI4"


class PatchError(Exception):
    pass


def database_name(name):
    """A name as OpenROAD's database holds it, with its brackets escaped as in the DEF."""
    return name.replace("[", "\\[").replace("]", "\\]")


def plain(name):
    return name[1:].rstrip() if name.startswith("\\") else name.strip()


# Read the cells of a Liberty file: output functions, and whether the cell holds state
def read_liberty(paths):
    cells = {}
    for path in paths:
        text = open(path).read()
        for found in re.finditer(r'\n\s*cell\s*\(\s*"?([\w$]+)"?\s*\)\s*\{', text):
            name = found.group(1)
            depth, position = 1, found.end()
            while depth:
                opening, closing = text.find("{", position), text.find("}", position)
                if 0 <= opening < closing:
                    depth, position = depth + 1, opening + 1
                else:
                    depth, position = depth - 1, closing + 1
            body = text[found.end():position]
            state = bool(re.search(r"\n\s*(ff|latch|statetable)\s*\(", body)) or "clock_gating_integrated_cell" in body
            pins, functions = {}, {}
            for pin in re.finditer(r'\n\s*pin\s*\(\s*"?(\w+)"?\s*\)\s*\{(.*?)\n\s*\}', body, re.S):
                direction = re.search(r"direction\s*:\s*\"?(\w+)", pin.group(2))
                pins[pin.group(1)] = direction.group(1) if direction else "internal"
                function = re.search(r'\bfunction\s*:\s*"([^"]*)"', pin.group(2))
                if function:
                    functions[pin.group(1)] = function.group(1)
            for bus in re.finditer(r'\n\s*bus\s*\(\s*"?(\w+)"?\s*\)\s*\{(.*?)\bdirection\s*:\s*"?(\w+)', body, re.S):
                pins[bus.group(1)] = bus.group(3)
            # A cell without an output function (a macro) holds state as far as the comparison goes
            state = state or not functions
            cells[name] = {"state": state, "pins": pins, "functions": functions}
    return cells


# Read a flat Verilog netlist: instances with their pin connections, and the ports
def read_netlist(path):
    text = open(path).read()
    instances = {}
    for found in re.finditer(r"^\s*(\w+)\s+(\\\S+\s|\w\S*)\s*\((.*?)\);", text, re.M | re.S):
        master, name, body = found.group(1), plain(found.group(2)), found.group(3)
        if master in ("module", "input", "output", "wire", "inout"):
            continue
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\(\s*(\{.*?\}|\\\S+\s|[^)\s]*)\s*\)", body, re.S):
            if net.startswith("{"):
                parts = [plain(part) for part in re.findall(r"\\\S+\s|[^,\s{}]+", net)]
                pins.update({f"{pin}[{len(parts) - 1 - index}]": part for index, part in enumerate(parts)})
            else:
                pins[pin] = plain(net)
        instances[name] = (master, {pin: net for pin, net in pins.items() if net})
    ports = {"input": set(), "output": set()}
    for kind, vector, names in re.findall(r"^\s*(input|output)\s+(\[\d+:\d+\]\s+)?([^;]+);", text, re.M):
        for name in names.split(","):
            name = plain(name)
            if vector:
                high, low = map(int, re.findall(r"\d+", vector))
                ports[kind] |= {f"{name}[{bit}]" for bit in range(min(high, low), max(high, low) + 1)}
            else:
                ports[kind].add(name)
    if not instances:
        raise PatchError(f"{path} holds no instances")
    return instances, ports


def python_function(function, pins):
    expression = function.replace("!", "~").replace("*", "&").replace("+", "|")
    expression = re.sub(r"\b1\b", "ONES", expression)
    names = set(re.findall(r"[A-Za-z_]\w*", expression)) - {"ONES"}
    if names - set(pins):
        return None
    return expression


class Design:
    """A netlist with the functions of its gates, evaluated on bit-parallel random values."""

    def __init__(self, path, cells, hold):
        self.instances, self.ports = read_netlist(path)
        self.drivers, self.loads = {}, defaultdict(list)
        self.gates, self.leaves = {}, {}
        unknown = set()
        for name, (master, pins) in self.instances.items():
            cell = cells.get(master)
            if cell is None:
                unknown.add(master)
                cell = {"state": True, "pins": {}, "functions": {}}
            for pin, net in pins.items():
                direction = cell["pins"].get(pin.split("[")[0], "output" if pin in ("Q", "Y", "X") else "input")
                if direction == "output":
                    self.drivers[net] = (name, pin)
                    function = cell["functions"].get(pin)
                    expression = python_function(function, [p for p, d in cell["pins"].items() if d == "input"]) if function else None
                    if cell["state"] or expression is None:
                        self.leaves[net] = ("pin", name, pin)
                    else:
                        inputs = {p: pins.get(p) for p in re.findall(r"[A-Za-z_]\w*", expression) if p != "ONES"}
                        self.gates[net] = (expression, inputs, name)
                elif direction in ("input", "inout"):
                    self.loads[net].append((name, pin))
        for net in self.ports["input"]:
            if net not in self.drivers:
                self.leaves[net] = ("port", net)
        self.hold = hold
        self.unknown = unknown
        self.values = {}

    def leaf_value(self, key):
        if key[0] == "port" and key[1] in self.hold:
            return self.hold[key[1]]
        seed = int.from_bytes(hashlib.sha256(repr(key).encode()).digest()[:8], "little")
        return random.Random(seed).getrandbits(WIDTH)

    def value(self, net, mask=(1 << WIDTH) - 1, leaf_values=None, memo=None):
        """Value of a net, with iterative evaluation of its fan-in."""
        memo = self.values if memo is None else memo
        stack = [net]
        while stack:
            top = stack[-1]
            if top in memo:
                stack.pop()
                continue
            if top is None or (top not in self.gates and top not in self.leaves):
                memo[top] = 0  # An undriven net reads 0
                stack.pop()
                continue
            if top in self.leaves:
                memo[top] = leaf_values(self.leaves[top]) if leaf_values else self.leaf_value(self.leaves[top])
                stack.pop()
                continue
            expression, inputs, _ = self.gates[top]
            waiting = [other for other in inputs.values() if other not in memo]
            if waiting:
                if len(stack) > 200000:
                    raise PatchError(f"a combinational loop through {top}")
                stack.extend(waiting)
                continue
            values = {pin: memo[other] for pin, other in inputs.items()} | {"ONES": mask}
            memo[top] = eval(expression, {}, values) & mask
            stack.pop()
        return memo[net]

    def support(self, net):
        """Leaves and gates of a net's fan-in cone."""
        leaves, gates, stack, seen = set(), [], [net], set()
        while stack:
            top = stack.pop()
            if top in seen:
                continue
            seen.add(top)
            if top in self.gates:
                gates.append(top)
                stack.extend(self.gates[top][1].values())
            elif top in self.leaves:
                leaves.add(self.leaves[top])
        return leaves, gates


def exhaustive_equal(left, left_net, right, right_net, leaves, inverted):
    """Compare two nets on every value of their common leaves."""
    order = sorted(leaves)
    size = 1 << len(order)
    mask = (1 << size) - 1
    columns = {}
    for index, key in enumerate(order):
        block = (1 << (1 << index)) - 1
        pattern = 0
        period = 1 << (index + 1)
        for start in range(1 << index, size, period):
            pattern |= block << start
        columns[key] = pattern
    a = left.value(left_net, mask, columns.get, {})
    b = right.value(right_net, mask, columns.get, {})
    return a == (b ^ mask if inverted else b)


def read_components(path):
    """Placed instances of a DEF: name to master and lower-left corner in microns."""
    places = {}
    units = None
    inside = False
    with open(path) as stream:
        for line in stream:
            if units is None and line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            if line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside:
                found = re.match(r"^\s*- (\S+) (\S+) .*?\+ (?:PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \)", line)
                if found:
                    name, master, x, y = found.groups()
                    places[name.replace("\\", "")] = (master, int(x) / units, int(y) / units)
    if not places:
        raise PatchError(f"{path} has no placed components")
    return places


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True)
    parser.add_argument("--new", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--hold", action="append", default=[])
    parser.add_argument("--work", required=True)
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--touched", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--slack", required=True)
    parser.add_argument("--max-fanout", type=int, required=True)
    args = parser.parse_args()
    os.makedirs(args.work, exist_ok=True)
    report = []

    def say(line):
        print(f"eco_patch: {line}", flush=True)
        report.append(line)

    # Read both netlists
    cells = read_liberty(args.liberty)
    hold = {}
    for item in args.hold:
        net, value = item.split("=")
        hold[net] = (1 << WIDTH) - 1 if value == "1" else 0
    base = Design(args.base, cells, hold)
    new = Design(args.new, cells, hold)
    say(f"base {len(base.instances)} instances, resynthesized {len(new.instances)} instances")
    for design, label in ((base, "base"), (new, "resynthesized")):
        if design.unknown:
            say(f"{label}: cells without a Liberty function, taken as leaves: {' '.join(sorted(design.unknown))}")

    # Compare every end of the resynthesized netlist with the base on the same random leaf values
    ends = []
    for name, (master, pins) in sorted(new.instances.items()):
        cell = cells.get(master)
        if cell and not cell["state"] and not master.startswith("sg13g2_IOPad"):
            continue
        if name not in base.instances:
            raise PatchError(f"{name} ({master}) of the resynthesized netlist is not in the base; a metal-only ECO adds no register")
        base_pins = base.instances[name][1]
        for pin, net in sorted(pins.items()):
            if net in new.drivers and new.drivers[net] == (name, pin):
                continue
            if pin not in base_pins:
                continue
            ends.append(((name, pin), net, base_pins[pin]))
    for port in sorted(new.ports["output"]):
        ends.append((("port", port), port, port))
    changed = []
    for key, new_net, base_net in ends:
        if new.value(new_net) != base.value(base_net):
            changed.append((key, new_net, base_net))
    say(f"{len(ends)} register, macro and port inputs compared, {len(changed)} differ")
    if not changed:
        raise PatchError("no input differs between the netlists: nothing to patch")
    for (name, pin), _, base_net in changed:
        say(f"changed: {name}/{pin} (base net {base_net})")

    # Index the base's nets by value, to reuse logic that the base already has
    # Spare cells and constants are left out: a far cluster's tie is no source for new logic.
    by_value = defaultdict(list)
    for net in list(base.gates) + list(base.leaves):
        driver = base.drivers.get(net, ("", ""))[0]
        if driver.startswith("spare_") or (net in base.gates and not base.gates[net][1]):
            continue
        by_value[base.value(net)].append(net)
    full = (1 << WIDTH) - 1

    def base_equivalent(net):
        """A base net with the same function as a net of the resynthesized netlist, and whether it is inverted."""
        value = new.value(net)
        leaves, _ = new.support(net)
        if len(leaves) > EXHAUSTIVE_SUPPORT:
            return None
        for inverted, wanted in ((False, value), (True, value ^ full)):
            for candidate in sorted(by_value.get(wanted, []), key=lambda other: (other not in base.leaves, len(base.loads[other]))):
                if base.support(candidate)[0] - leaves:
                    continue
                if exhaustive_equal(new, net, base, candidate, leaves | base.support(candidate)[0], inverted):
                    return candidate, inverted
        return None

    places = read_components(args.def_file)
    slack = {}
    with open(args.slack) as stream:
        for line in stream:
            name, value = line.split()
            slack[name.replace("\\", "")] = float(value) if value not in ("INF", "inf") else math.inf

    def register_copy(net, key):
        """The register's output or a buffered copy of it, whichever has the most setup slack on the base's placement estimates.
        A load added to a register's own net falls on its most critical path: on u_mem_bist.background it took the path to the
        macros' data inputs from +0.45 to +0.09 ns at sign-off, where a copy on another branch had 2 ns to spare."""
        copies = {other for other in by_value.get(base.value(net), []) if other in slack and base.support(other)[0] == {key}}
        copies = {other for other in copies | {net} if fanout(other) < args.max_fanout}
        if not copies:
            raise PatchError(f"every copy of {net} already drives {args.max_fanout} inputs")
        return min(copies, key=lambda other: (-slack.get(other, -math.inf), other))

    def fanout(net):
        """Inputs on a net, the antenna diodes left out, as sign-off counts them."""
        return sum(not base.instances[name][0].startswith("sg13g2_antenna") for name, _ in base.loads[net])

    # Take the new logic of each changed input back to nets that the base has
    cone_gates, cone_inputs, cone_outputs = {}, {}, {}
    reused = {}

    def build(net):
        if net in cone_gates or net in cone_inputs:
            return
        if net in new.leaves:
            kind = new.leaves[net]
            if kind[0] == "port":
                cone_inputs[net] = (kind[1], False)
                return
            _, name, pin = kind
            base_pins = base.instances.get(name, (None, {}))[1]
            if pin not in base_pins:
                raise PatchError(f"leaf {name}/{pin} has no net in the base")
            cone_inputs[net] = (register_copy(base_pins[pin], kind), False)
            return
        match = None if not new.gates[net][1] else base_equivalent(net)
        if match and fanout(match[0]) >= args.max_fanout:
            match = None
        if match:
            cone_inputs[net] = match
            reused[net] = match
            return
        cone_gates[net] = new.gates[net]
        for other in new.gates[net][1].values():
            build(other)

    for key, new_net, base_net in changed:
        match = base_equivalent(new_net)
        if match and not match[1] and fanout(match[0]) < args.max_fanout:
            cone_outputs[key] = ("net", match[0])
            continue
        build(new_net)
        cone_outputs[key] = ("cone", new_net)
    say(f"new logic: {len(cone_gates)} gates of the resynthesized netlist, {len(cone_inputs)} inputs from the base "
        f"({len(reused)} of them logic that the base already has)")
    for net, (base_net, inverted) in sorted(cone_inputs.items()):
        margin = f", {slack[base_net]:.3f} ns of setup slack on estimates" if base_net in slack else ""
        say(f"input: {net} from base net {base_net}{' inverted' if inverted else ''}{margin}")

    # Write the new logic as a module and map it onto the spare masters
    names = {}

    def symbol(net):
        return names.setdefault(net, f"n{len(names)}")

    inputs = sorted(cone_inputs)
    outputs = sorted({net for kind, net in cone_outputs.values() if kind == "cone"})
    lines = ["module eco_cone (" + ", ".join([symbol(net) for net in inputs] + [f"{symbol(net)}_out" for net in outputs]) + ");"]
    lines += [f"  input {symbol(net)};" for net in inputs]
    lines += [f"  output {symbol(net)}_out;" for net in outputs]
    lines += [f"  wire {symbol(net)};" for net in cone_gates]
    for net, (expression, pins, _) in cone_gates.items():
        verilog = re.sub(r"[A-Za-z_]\w*", lambda m: "1'b1" if m.group(0) == "ONES" else symbol(pins[m.group(0)]), expression)
        lines.append(f"  assign {symbol(net)} = {verilog};")
    lines += [f"  assign {symbol(net)}_out = {symbol(net)};" for net in outputs]
    lines.append("endmodule")
    cone_file = os.path.join(args.work, "cone.v")
    mapped_file = os.path.join(args.work, "cone_mapped.json")
    with open(cone_file, "w") as stream:
        stream.write("\n".join(lines) + "\n")
    script = (f"read_verilog {cone_file}; synth -flatten -top eco_cone; "
              f"abc -g {ABC_GATES}; opt_clean -purge; write_json {mapped_file}")
    result = subprocess.run(["yosys", "-q", "-p", script], capture_output=True, text=True, env=dict(os.environ, TMPDIR="/tmp"))
    if result.returncode != 0:
        raise PatchError(f"yosys failed: {result.stderr.strip()[-400:]}")
    module = json.load(open(mapped_file))["modules"]["eco_cone"]
    bits = {}
    for port, data in module["ports"].items():
        bits.update({bit: port for bit in data["bits"]})
    gates = []
    for cell_name, cell in sorted(module["cells"].items()):
        if cell["type"] not in SPARE_GATES:
            raise PatchError(f"ABC gave {cell['type']}, which no spare cell provides")
        gates.append(cell)
    say(f"mapped onto the spare masters: {len(gates)} gates "
        + " ".join(f"{SPARE_GATES[t][0]}x{sum(g['type'] == t for g in gates)}" for t in sorted({g['type'] for g in gates})))

    # Give each gate a spare cell of the nearest cluster
    spares = defaultdict(lambda: defaultdict(list))
    for name, (master, x, y) in places.items():
        found = re.match(r"^(spare_\d+)_", name)
        if not found or master == "sg13g2_sdfrbpq_1" or master.startswith("sg13g2_tie"):
            continue
        used = any(net and net in base.loads for pin, net in base.instances.get(name, (None, {}))[1].items()
                   if base.drivers.get(net) == (name, pin))
        if used:
            continue
        spares[found.group(1)][master].append(name)
    anchors = []
    for net, (base_net, _) in cone_inputs.items():
        driver = base.drivers.get(base_net)
        if driver and driver[0] in places:
            anchors.append(places[driver[0]][1:])
    for key in cone_outputs:
        if key[0] in places:
            anchors.append(places[key[0]][1:])
    if not anchors:
        raise PatchError("no placed cell to measure distances from")
    centre = (sum(x for x, _ in anchors) / len(anchors), sum(y for _, y in anchors) / len(anchors))

    def cluster_centre(cluster):
        points = [places[name][1:] for names in spares[cluster].values() for name in names]
        return sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points)

    def distance(point):
        return math.hypot(point[0] - centre[0], point[1] - centre[1])

    needed = defaultdict(int)
    for cell in gates:
        needed[SPARE_GATES[cell["type"]][0]] += 1
    clusters = sorted(spares, key=lambda cluster: distance(cluster_centre(cluster)))
    chosen = {}
    whole = [c for c in clusters if all(len(spares[c][master]) >= count for master, count in needed.items())]
    say(f"logic centre ({centre[0]:.1f}, {centre[1]:.1f}) um; nearest cluster with every master: "
        + (f"{whole[0]} at {distance(cluster_centre(whole[0])):.1f} um" if whole else "none"))
    for index, cell in enumerate(gates):
        master = SPARE_GATES[cell["type"]][0]
        for cluster in (whole[:1] if whole else []) + clusters:
            if spares[cluster][master]:
                chosen[index] = spares[cluster][master].pop(0)
                break
        else:
            raise PatchError(f"no spare {master} is left")

    # Write the rewiring
    new_nets = {}

    def net_of(bit):
        if bit in ("0", "1"):
            raise PatchError("the mapped logic uses a constant")
        if bit in bits:
            port = bits[bit]
            if port.endswith("_out"):
                return None
            original = next(net for net in inputs if symbol(net) == port)
            base_net, inverted = cone_inputs[original]
            if inverted:
                raise PatchError(f"{original} matched an inverted base net; the cone should carry the inverter")
            return base_net
        return new_nets.setdefault(bit, f"eco_net_{len(new_nets)}")

    output_nets = {}
    for index, cell in enumerate(gates):
        output_bit = cell["connections"]["Y"][0]
        if output_bit in bits and bits[output_bit].endswith("_out"):
            output_nets[bits[output_bit]] = new_nets.setdefault(output_bit, f"eco_net_{len(new_nets)}")
    tcl = ["# Rewiring of the ECO, written by flow/eco_patch.py", "set block [ord::get_db_block]"]
    touched = set()
    used = []
    for index, cell in enumerate(gates):
        master, pins, output_pin = SPARE_GATES[cell["type"]]
        spare = chosen[index]
        order = YOSYS_PINS.get(cell["type"], "AB")
        connections = {pin: net_of(cell["connections"][letter][0]) for pin, letter in zip(pins, order)}
        connections[output_pin] = net_of(cell["connections"]["Y"][0]) or output_nets[bits[cell["connections"]["Y"][0]]]
        for pin, net in connections.items():
            old = base.instances[spare][1].get(pin)
            if old:
                touched.add(old)
            touched.add(net)
            tcl.append(f"eco_connect {{{database_name(spare)}}} {pin} {{{database_name(net)}}}")
        x, y = places[spare][1:]
        used.append(f"{spare} {master} {spare.split('_')[1]} {x:.2f} {y:.2f} {distance((x, y)):.1f} "
                    + " ".join(f"{pin}={net}" for pin, net in sorted(connections.items())))
    for key, (kind, net) in sorted(cone_outputs.items()):
        if kind == "cone" and f"{symbol(net)}_out" not in output_nets:
            raise PatchError(f"no mapped gate drives the new logic of {key[0]}/{key[1]}")
        target = net if kind == "net" else output_nets[f"{symbol(net)}_out"]
        name, pin = key
        if name == "port":
            raise PatchError(f"output port {pin} changed; the patch rewires only cell pins")
        old = base.instances[name][1].get(pin)
        touched |= {old, target}
        tcl.append(f"eco_connect {{{database_name(name)}}} {pin} {{{database_name(target)}}}")
    for net in sorted(set(new_nets.values())):
        tcl.insert(2, f"eco_create_net {{{net}}}")
    with open(args.tcl, "w") as stream:
        stream.write("\n".join(tcl) + "\n")
    with open(args.touched, "w") as stream:
        stream.write("\n".join(sorted(database_name(n) for n in touched if n)) + "\n")
    say(f"{len(used)} spare cells used, {len(new_nets)} new nets, {len(touched)} nets touched")
    for line in used:
        say(f"spare: {line}")
    with open(args.report, "w") as stream:
        stream.write("\n".join(report) + "\n")


if __name__ == "__main__":
    try:
        main()
    except PatchError as error:
        print(f"eco_patch: FAIL {error}")
        sys.exit(1)
