#!/usr/bin/env python3
"""Netlist analysis of ECO 1: which registers changed, and the gates to copy."""

import argparse
import collections
import gzip
import random
import re
import sys

SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL|ASYNC|ICG)")
MACRO = re.compile(r"^fake")
TIES = {"TIEHI": ("H", 1), "TIELO": ("L", 0)}
WIDTH = 256
MASK = (1 << WIDTH) - 1


# Liberty pin directions and output functions, by cell
def read_liberty(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        widths = {match.group(1): int(match.group(2)) for match in
                  re.finditer(r"\btype\s*\(\s*\"?(\w+)\"?\s*\)\s*\{[^}]*?bit_width\s*:\s*(\d+)", text)}
        for match in re.finditer(r"\n\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)\s*\{", text):
            name = match.group(1)
            body = group_body(text, match.end())
            pins = {}
            for bus in re.finditer(r"\n\s*bus\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", body):
                chunk = body[bus.end():bus.end() + 400]
                direction = re.search(r"direction\s*:\s*\"?(\w+)", chunk)
                width = widths[re.search(r"bus_type\s*:\s*\"?(\w+)", chunk).group(1)]
                for index in range(width):
                    pins[f"{bus.group(1)}[{index}]"] = (direction.group(1) if direction else "input", None)
            for pin in re.finditer(r"\n\s*pin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", body):
                chunk = group_body(body, pin.end())
                chunk = re.sub(r"\n\s*(timing|internal_power)\s*\(.*", "", chunk, flags=re.S)
                direction = re.search(r"direction\s*:\s*\"?(\w+)", chunk)
                function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", chunk)
                pins[pin.group(1)] = (direction.group(1) if direction else "input",
                                      function.group(1) if function else None)
            cells.setdefault(name, pins)
    return cells


def group_body(text, start):
    depth = 1
    position = start
    while depth:
        brace = text.find("{", position)
        close = text.find("}", position)
        if brace != -1 and brace < close:
            depth += 1
            position = brace + 1
        else:
            depth -= 1
            position = close + 1
    return text[start:position]


def compile_function(text):
    expression = text.replace("!", "~").replace("*", "&").replace("+", "|")
    if re.search(r"[^\w\s~&|^()]", expression):
        raise ValueError(f"unparsed Liberty function {text!r}")
    return compile(expression, text, "eval")


# Structural Verilog as gatesyn writes it: one module, instances with named pins
def read_netlist(path):
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    ports = {}
    instances = {}
    statements = text.split(";")
    identifier = r"(\\\S+|[\w$]+)"
    for statement in statements:
        statement = statement.strip()
        declaration = re.match(r"^(input|output)\s+(\[(\d+):(\d+)\]\s+)?" + identifier + r"$", statement)
        if declaration:
            direction, _, high, low, name = declaration.groups()
            if high is None:
                ports[name] = direction
            else:
                for bit in range(min(int(low), int(high)), max(int(low), int(high)) + 1):
                    ports[f"{name}[{bit}]"] = direction
            continue
        instance = re.match(r"^" + identifier + r"\s+" + identifier + r"\s*\((.*)\)$", statement, flags=re.S)
        if not instance or instance.group(1) in ("module", "wire", "input", "output"):
            continue
        master, name, body = instance.groups()
        pins = {}
        for pin in re.finditer(r"\.(\w+)\s*\(\s*(\{[^}]*\}|\\\S+|[\w$]+(?:\s*\[\d+\])?)?\s*\)", body):
            value = pin.group(2)
            if value is None:
                continue
            if value.startswith("{"):
                bits = [clean(bit) for bit in value.strip("{}").split(",")]
                for index, net in enumerate(reversed(bits)):
                    pins[f"{pin.group(1)}[{index}]"] = net
            else:
                pins[pin.group(1)] = clean(value)
        instances[clean(name)] = (master, pins)
    return ports, instances


def clean(name):
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
    return re.sub(r"\s+", "", name)


class Design:
    def __init__(self, path, cells):
        self.ports, self.instances = read_netlist(path)
        self.cells = cells
        self.driver = {}
        self.loads = collections.defaultdict(list)
        for name, (master, pins) in self.instances.items():
            library = cells.get(master)
            if library is None:
                raise SystemExit(f"{path}: no Liberty view of {master} ({name})")
            for pin, net in pins.items():
                direction = library[pin][0] if pin in library else "input"
                if direction == "output":
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        for port, direction in self.ports.items():
            if direction == "input":
                self.driver[port] = ("", port)

    def kind(self, instance):
        master = self.instances[instance][0]
        if MACRO.match(master):
            return "macro"
        if SEQUENTIAL.match(master):
            return "sequential"
        return "gate"

    # Leaf names are the same in both netlists: a port, or INSTANCE/PIN of
    # a register, clock gate or macro output.
    def leaf(self, net):
        instance, pin = self.driver[net]
        if instance == "":
            return pin
        if self.kind(instance) != "gate":
            return f"{instance}/{pin}"
        return None

    # Points whose function is compared: every input of a register, clock
    # gate or macro but the clock, and every output port.
    def endpoints(self):
        points = {}
        for name, (master, pins) in self.instances.items():
            if self.kind(name) == "gate":
                continue
            for pin, net in pins.items():
                direction = self.cells[master].get(pin, ("input", None))[0]
                if direction == "input" and pin not in ("CLK", "clk", "CE_in") and not pin.endswith("clk"):
                    points[f"{name}/{pin}"] = net
        for port, direction in self.ports.items():
            if direction == "output":
                points[port] = port
        return points

    def order(self, subset=None):
        """Gates in an order where each comes after its drivers."""
        state = {}
        result = []
        for start in (self.instances if subset is None else subset):
            if self.kind(start) != "gate" or start in state:
                continue
            stack = [(start, False)]
            while stack:
                name, done = stack.pop()
                if done:
                    state[name] = 2
                    result.append(name)
                    continue
                if state.get(name):
                    continue
                state[name] = 1
                stack.append((name, True))
                master, pins = self.instances[name]
                for pin, net in pins.items():
                    if self.cells[master].get(pin, ("input",))[0] == "output":
                        continue
                    source = self.driver.get(net)
                    inside = subset is None or (source and source[0] in subset)
                    if inside and source and source[0] and self.kind(source[0]) == "gate" and not state.get(source[0]):
                        stack.append((source[0], False))
                    elif source and source[0] and state.get(source[0]) == 1:
                        raise SystemExit(f"combinational loop through {source[0]}")
        return result

    def simulate(self, leaf_values):
        values = {}
        for net, (instance, pin) in self.driver.items():
            if instance == "" or self.kind(instance) != "gate":
                values[net] = leaf_values(self.leaf(net))
        for name in self.order():
            master, pins = self.instances[name]
            library = self.cells[master]
            tie = TIES.get(master.split("x")[0])
            for pin, net in pins.items():
                direction, function = library.get(pin, ("input", None))
                if direction != "output":
                    continue
                if tie:
                    values[net] = MASK if tie[1] else 0
                    continue
                scope = {p: values.get(n, 0) for p, n in pins.items() if library.get(p, ("input",))[0] != "output"}
                values[net] = eval(FUNCTIONS[function], {}, scope) & MASK
        return values

    def cone(self, nets):
        """Gates in the fan-in of the nets, back to the leaves."""
        seen = set()
        stack = list(nets)
        gates = set()
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            instance, pin = self.driver.get(net, (None, None))
            if instance is None:
                raise SystemExit(f"net {net} has no driver")
            if instance == "" or self.kind(instance) != "gate":
                continue
            gates.add(instance)
            master, pins = self.instances[instance]
            for other, source in pins.items():
                if self.cells[master].get(other, ("input",))[0] != "output":
                    stack.append(source)
        return gates


    def support(self, net):
        """Leaves of a net's cone, and its gates in evaluation order."""
        gates = self.cone([net])
        leaves = set()
        for gate in gates:
            master, pins = self.instances[gate]
            for pin, source in pins.items():
                if self.cells[master].get(pin, ("input",))[0] != "output":
                    name = self.leaf(source)
                    if name is not None:
                        leaves.add(name)
        if not gates:
            leaves.add(self.leaf(net))
        return leaves, gates

    def evaluate(self, net, gates, leaf_values):
        values = {}
        for name in self.order(gates):
            master, pins = self.instances[name]
            library = self.cells[master]
            tie = TIES.get(master.split("x")[0])
            inputs = {}
            for pin, source in pins.items():
                if library.get(pin, ("input",))[0] != "output":
                    inputs[pin] = values[source] if source in values else leaf_values(self.leaf(source))
            for pin, target in pins.items():
                direction, function = library.get(pin, ("input", None))
                if direction == "output":
                    values[target] = (leaf_values(None) if tie[1] else 0) if tie else \
                        eval(FUNCTIONS[function], {}, inputs) & leaf_values(None)
        return values[net] if net in values else leaf_values(self.leaf(net))


FUNCTIONS = {}


# Every pattern of k leaves as k integers of 2**k bits
def exhaustive(names):
    width = 1 << len(names)
    table = {}
    for index, name in enumerate(names):
        block = 1 << index
        unit = ((1 << block) - 1) << block
        value = 0
        period = 2 * block
        repeated = unit
        span = period
        while span < width:
            repeated |= repeated << span
            span *= 2
        value = repeated & ((1 << width) - 1)
        table[name] = value
    table[None] = (1 << width) - 1
    return table


def register_functions(cells):
    for pins in cells.values():
        for direction, function in pins.values():
            if function and function not in FUNCTIONS:
                FUNCTIONS[function] = compile_function(function)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--old", required=True, help="netlist of the start database")
    parser.add_argument("--new", required=True, help="netlist of the ECO")
    parser.add_argument("--lib", action="append", required=True)
    parser.add_argument("--rounds", type=int, default=4, help="random rounds of 256 patterns")
    parser.add_argument("--module", action="append", default=[], help="instance prefix compared in depth")
    parser.add_argument("--exhaustive-leaves", type=int, default=22)
    parser.add_argument("--patch", required=True, help="patch for the netlist stage")
    parser.add_argument("--report", required=True)
    parser.add_argument("--estimate", required=True)
    args = parser.parse_args()

    cells = read_liberty(args.lib)
    register_functions(cells)
    old = Design(args.old, cells)
    new = Design(args.new, cells)
    old_points = old.endpoints()
    new_points = new.endpoints()

    # Random patterns on the leaves, the same in both netlists by name
    changed = set(point for point in new_points if point not in old_points)
    gone = sorted(point for point in old_points if point not in new_points)
    for round_number in range(args.rounds):
        pattern = random.Random(round_number)
        table = {}

        def leaf_values(name):
            if name not in table:
                table[name] = pattern.getrandbits(WIDTH)
            return table[name]

        old_values = old.simulate(leaf_values)
        new_values = new.simulate(leaf_values)
        for point, net in new_points.items():
            if point in old_points and old_values.get(old_points[point]) != new_values.get(net):
                changed.add(point)

    # Decoders hide from random patterns (an address is one in 4,096), so the
    # inputs of the modules that the patch touches are also compared by
    # their leaves and, where there are few enough, on every pattern.
    deep = {"same": 0, "leaves": 0, "exhaustive": 0, "random only": 0}
    for point, net in sorted(new_points.items()):
        if point in changed or point not in old_points or not point.startswith(tuple(args.module)):
            continue
        new_leaves, new_gates = new.support(net)
        old_leaves, old_gates = old.support(old_points[point])
        if new_leaves != old_leaves:
            changed.add(point)
            deep["leaves"] += 1
            continue
        if len(new_leaves) > args.exhaustive_leaves:
            deep["random only"] += 1
            continue
        table = exhaustive(sorted(new_leaves))
        if new.evaluate(net, new_gates, table.get) != old.evaluate(old_points[point], old_gates, table.get):
            changed.add(point)
            deep["exhaustive"] += 1
        else:
            deep["same"] += 1

    leaf_count = len(table)
    registers = collections.OrderedDict()
    for point in sorted(changed):
        instance = point.split("/")[0] if "/" in point else ""
        registers.setdefault(instance, []).append(point)

    # The cone of every changed input, and what it reads
    targets = [new_points[point] for point in sorted(changed) if "/" in point]
    new_cells = sorted(instance for instance in registers if instance and instance not in old.instances)
    gates = new.cone(targets)
    for instance in new_cells:
        master, pins = new.instances[instance]
        for pin, net in pins.items():
            if new.cells[master].get(pin, ("input",))[0] != "output" and net not in new.ports:
                gates |= new.cone([net])
    gates -= set(new_cells)
    ports_out = [point for point in changed if "/" not in point]
    if ports_out:
        raise SystemExit(f"output ports changed function, which this ECO does not carry: {ports_out}")

    # Old gates that feed only the changed inputs: an estimate of the sweep
    old_targets = [old_points[point] for point in changed if point in old_points]
    kept_targets = [net for point, net in old_points.items() if point not in changed]
    old_cone = old.cone(old_targets)
    shared = old.cone(kept_targets)
    swept = old_cone - shared

    # patch
    def reference(net):
        instance, pin = new.driver[net]
        if instance == "":
            return f"port:{pin}"
        if new.kind(instance) == "gate":
            return f"net:{net}"
        return f"pin:{instance}:{pin}"

    leaves = collections.Counter()
    with open(args.patch, "w") as out:
        out.write(f"# Written by scripts/eco1_netlist.py from {args.new}: new registers, copied gates and\n")
        out.write("# the inputs of changed registers, one object a line.\n")
        for instance in new_cells:
            master, pins = new.instances[instance]
            out.write(f"register {instance} {master}\n")
        for gate in sorted(gates):
            master, pins = new.instances[gate]
            out.write(f"gate {gate} {master}\n")
        for gate in sorted(gates):
            master, pins = new.instances[gate]
            for pin, net in sorted(pins.items()):
                if new.cells[master][pin][0] == "output":
                    out.write(f"connect {gate} {pin} net:{net}\n")
                else:
                    ref = reference(net)
                    leaves[ref.split(":")[0]] += 1
                    out.write(f"connect {gate} {pin} {ref}\n")
        for instance in new_cells:
            master, pins = new.instances[instance]
            for pin, net in sorted(pins.items()):
                direction = new.cells[master].get(pin, ("input",))[0]
                if direction == "output":
                    out.write(f"connect {instance} {pin} pin:{instance}:{pin}\n")
                elif net in ("clk", "pclk"):
                    out.write(f"clock {instance} {pin} {net}\n")
                elif net == "scan_en":
                    out.write(f"scan_enable {instance} {pin}\n")
                else:
                    out.write(f"connect {instance} {pin} {reference(net)}\n")
        for instance, points in registers.items():
            if not instance or instance in new_cells:
                continue
            for point in points:
                pin = point.split("/")[1]
                out.write(f"reconnect {instance} {pin} {reference(new_points[point])}\n")

    # report
    old_registers = sum(1 for name in old.instances if old.kind(name) == "sequential")
    new_registers = sum(1 for name in new.instances if new.kind(name) == "sequential")
    lines = [
        f"old netlist: {args.old}: {len(old.instances)} cells, {old_registers} registers and clock gates",
        f"new netlist: {args.new}: {len(new.instances)} cells, {new_registers} registers and clock gates",
        f"compared: {len(new_points)} register, clock gate, macro and output port inputs, "
        f"{args.rounds * WIDTH} random patterns on {leaf_count} leaves",
        f"inputs of the old netlist that the new one lacks: {len(gone)}",
        f"compared in depth under {', '.join(args.module)}: " + ", ".join(f"{count} {kind}" for kind, count in deep.items()),
        f"changed inputs: {len(changed)} on {len(registers)} cells "
        f"({len(new_cells)} new, {len([r for r in registers if r and r not in new_cells])} existing)",
    ]
    by_module = collections.Counter()
    for instance in registers:
        module = instance.split(".")[0] if instance else "(ports)"
        by_module[module, instance in new_cells] += 1
    for (module, is_new), count in sorted(by_module.items()):
        lines.append(f"  {module:20s} {'new' if is_new else 'changed':8s} {count:5d}")
    lines.append(f"copied gates: {len(gates)}; their input leaves: " +
                 ", ".join(f"{count} {kind}" for kind, count in sorted(leaves.items())))
    lines.append(f"old gates feeding only changed inputs (sweep estimate): {len(swept)}")
    lines.append("changed existing cells:")
    for instance, points in registers.items():
        if instance and instance not in new_cells:
            lines.append(f"  {instance}: {' '.join(point.split('/')[1] for point in points)}")
    lines.append("new cells:")
    for instance in new_cells:
        lines.append(f"  {instance} {new.instances[instance][0]}")
    with open(args.report, "w") as out:
        out.write("\n".join(lines) + "\n")
    print("\n".join(lines[:8 + len(by_module)]))

    # estimate of the layout figures
    nets = set()
    for gate in gates | set(new_cells):
        nets.update(new.instances[gate][1].values())
    reconnected = sum(len(points) for instance, points in registers.items() if instance and instance not in new_cells)
    swept_nets = set()
    for gate in swept:
        swept_nets.update(old.instances[gate][1].values())
    with open(args.estimate, "w") as out:
        out.write("# ECO 1 estimate from the netlist analysis (scripts/eco1_netlist.py), before the layout run\n")
        out.write(f"cells added: {len(gates) + len(new_cells)} ({len(new_cells)} registers and clock gates, "
                  f"{len(gates)} gates), before scan, clock and repair buffers\n")
        out.write(f"cells removed: {len(swept)} gates of the old netlist, plus the buffers that layout "
                  f"repair put on their nets\n")
        out.write("cells resized: 0\n")
        out.write(f"nets rerouted: about {len(nets) + len(swept_nets) + reconnected} "
                  f"({len(nets)} of the new cells, {len(swept_nets)} of the swept gates, {reconnected} register inputs)\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
