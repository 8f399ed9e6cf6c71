#!/usr/bin/env python3
"""Opens by metal alone in the regular nets of a routed DEF.

A net is open when its pins and wire shapes fall into more than one group
of touching shapes: pins left apart, or wire that touches none of them.
"""

import argparse
import re
import sys
from collections import defaultdict

from eco_route_def import Def, DefError, def_name, read_names, split_net

POINT = re.compile(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)")
PLACEMENT = re.compile(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)")
CONNECTION = re.compile(r"\( (\S+) (\S+) \)")
ORIENTATIONS = ("N", "S", "E", "W", "FN", "FS", "FE", "FW")


def place(orient, width, height, x, y):
    """Point of a cell or pin in its placed orientation, with the placed
    box's lower left corner at 0 0 (width and height 0 for a pin origin)."""
    if orient == "N":
        return x, y
    if orient == "S":
        return width - x, height - y
    if orient == "FN":
        return width - x, y
    if orient == "FS":
        return x, height - y
    if orient == "W":
        return height - y, x
    if orient == "E":
        return y, width - x
    if orient == "FW":
        return height - y, width - x
    if orient == "FE":
        return y, x
    raise DefError(f"orientation {orient} not understood")


def place_rect(orient, width, height, rect, dx, dy):
    x1, y1 = place(orient, width, height, rect[0], rect[1])
    x2, y2 = place(orient, width, height, rect[2], rect[3])
    return (min(x1, x2) + dx, min(y1, y2) + dy, max(x1, x2) + dx, max(y1, y2) + dy)


class Lef:
    """Routing layers, vias and macro pin shapes, in DEF units."""

    def __init__(self, paths, units):
        self.units = units
        self.layers = {}
        self.order = []
        self.vias = {}
        self.macros = {}
        for path in paths:
            self.read(path)

    def number(self, text):
        return round(float(text) * self.units)

    def read(self, path):
        with open(path) as handle:
            lines = [line.split("#", 1)[0].split() for line in handle]
        block = None
        name = None
        layer = None
        pin = None
        section = None
        for fields in lines:
            if not fields:
                continue
            word = fields[0]
            if block is None:
                if word in ("LAYER", "VIA", "MACRO", "VIARULE", "NONDEFAULTRULE", "SITE", "UNITS", "PROPERTYDEFINITIONS", "SPACING"):
                    block = word
                    name = fields[1] if len(fields) > 1 else word
                    if word == "LAYER":
                        self.layers.setdefault(name, {"type": None, "width": None})
                        if name not in self.order:
                            self.order.append(name)
                    elif word == "VIA":
                        self.vias[name] = []
                    elif word == "MACRO":
                        self.macros[name] = {"size": None, "pins": {}}
                        pin = None
                        section = None
                continue
            if word == "END" and len(fields) > 1 and fields[1] == name and pin is None:
                block = None
                continue
            if block == "LAYER":
                entry = self.layers[name]
                if word == "TYPE" and entry["type"] is None:
                    entry["type"] = fields[1]
                elif word == "WIDTH" and entry["width"] is None:
                    entry["width"] = self.number(fields[1])
            elif block == "VIA":
                if word == "LAYER":
                    layer = fields[1]
                elif word == "RECT":
                    values = [self.number(value) for value in fields[1:5]]
                    self.vias[name].append((layer, tuple(values)))
                elif word == "POLYGON":
                    raise DefError(f"{path}: polygon in via {name}")
            elif block == "MACRO":
                macro = self.macros[name]
                if word == "SIZE":
                    macro["size"] = (self.number(fields[1]), self.number(fields[3]))
                elif word == "PIN" and section is None:
                    pin = fields[1]
                    macro["pins"][pin] = []
                elif word == "PORT" and pin is not None:
                    section = "PORT"
                elif word == "OBS":
                    section = "OBS"
                elif word == "END" and len(fields) == 1:
                    section = None
                elif word == "END" and pin is not None and fields[1] == pin:
                    pin = None
                elif section == "PORT" and word == "LAYER":
                    layer = fields[1]
                elif section == "PORT" and word == "RECT":
                    values = fields[1:]
                    if values[0] == "MASK":
                        values = values[2:]
                    macro["pins"][pin].append((layer, tuple(self.number(value) for value in values[:4])))
                elif section == "PORT" and word in ("POLYGON", "VIA"):
                    raise DefError(f"{path}: {word} in pin {pin} of {name}")

    def routing(self, layer):
        entry = self.layers.get(layer)
        if entry is None or entry["type"] != "ROUTING":
            raise DefError(f"layer {layer} is not a routing layer of the LEF")
        return entry


class Design:
    """What the check needs of a DEF: placed cells, pin shapes, via shapes,
    wire rules and the net entries."""

    def __init__(self, path, lef_paths):
        self.text = Def(path)
        lines = self.text.lines
        units = None
        for line in lines[:self.text.vias.head]:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
        if units is None:
            raise DefError(f"{path}: no UNITS line before VIAS")
        self.lef = Lef(lef_paths, units)
        self.vias = {name: self.lef_via(name) for name in self.lef.vias}
        for name, entry in self.text.vias.entries.items():
            self.vias[name] = self.def_via(name, entry)
        self.rules = self.read_rules(lines)
        self.cells = self.read_components(lines)
        self.terminals = self.read_pins(lines)

    def layer_index(self, layer):
        return self.lef.order.index(layer)

    def lef_via(self, name):
        shapes = [(layer, rect) for layer, rect in self.lef.vias[name]
                  if self.lef.layers.get(layer, {}).get("type") == "ROUTING"]
        return self.via_ends(name, shapes)

    def via_ends(self, name, shapes):
        layers = sorted({layer for layer, _ in shapes}, key=self.layer_index)
        if len(layers) != 2:
            raise DefError(f"via {name} does not join two routing layers")
        return layers[0], layers[1], shapes

    def def_via(self, name, entry):
        fields = entry.replace(";", " ").split()[2:]
        values = {}
        shapes = []
        index = 0
        while index < len(fields):
            if fields[index] != "+":
                raise DefError(f"via {name}: {fields[index]} not understood")
            key = fields[index + 1]
            if key == "RECT":
                layer = fields[index + 2]
                numbers = [int(value) for value in fields[index + 3:index + 11] if value not in "()"]
                shapes.append((layer, tuple(numbers[:4])))
                index += 11
            elif key in ("VIARULE", "PATTERN"):
                values[key] = fields[index + 2]
                index += 3
            elif key in ("CUTSIZE", "CUTSPACING", "ROWCOL", "ORIGIN"):
                values[key] = [int(value) for value in fields[index + 2:index + 4]]
                index += 4
            elif key in ("LAYERS",):
                values[key] = fields[index + 2:index + 5]
                index += 5
            elif key in ("ENCLOSURE", "OFFSET"):
                values[key] = [int(value) for value in fields[index + 2:index + 6]]
                index += 6
            else:
                raise DefError(f"via {name}: + {key} not understood")
        if "VIARULE" in values:
            bottom, _, top = values["LAYERS"]
            cut_x, cut_y = values["CUTSIZE"]
            space_x, space_y = values["CUTSPACING"]
            rows, columns = values["ROWCOL"]
            origin_x, origin_y = values.get("ORIGIN", [0, 0])
            offsets = values.get("OFFSET", [0, 0, 0, 0])
            enclosure = values["ENCLOSURE"]
            half_x = (columns * cut_x + (columns - 1) * space_x) / 2
            half_y = (rows * cut_y + (rows - 1) * space_y) / 2
            for layer, ex, ey, ox, oy in ((bottom, enclosure[0], enclosure[1], offsets[0], offsets[1]),
                                          (top, enclosure[2], enclosure[3], offsets[2], offsets[3])):
                x = origin_x + ox
                y = origin_y + oy
                shapes.append((layer, (x - half_x - ex, y - half_y - ey, x + half_x + ex, y + half_y + ey)))
        shapes = [(layer, rect) for layer, rect in shapes if self.lef.layers.get(layer, {}).get("type") == "ROUTING"]
        return self.via_ends(name, shapes)

    def read_rules(self, lines):
        rules = {}
        head = next((index for index, line in enumerate(lines) if line.startswith("NONDEFAULTRULES ")), None)
        if head is None:
            return rules
        name = None
        for line in lines[head + 1:]:
            fields = line.split()
            if line.startswith("END NONDEFAULTRULES"):
                break
            if fields[:1] == ["-"]:
                name = fields[1]
                rules[name] = {}
            elif fields[:2] == ["+", "LAYER"] and "WIDTH" in fields:
                rules[name][fields[2]] = int(fields[fields.index("WIDTH") + 1])
        return rules

    def read_components(self, lines):
        cells = {}
        head = next(index for index, line in enumerate(lines) if line.startswith("COMPONENTS "))
        for line in lines[head + 1:]:
            if line.startswith("END COMPONENTS"):
                break
            fields = line.split()
            if fields[:1] != ["-"]:
                raise DefError(f"component line not understood: {line.rstrip()}")
            match = PLACEMENT.search(line)
            location = (match.group(4), int(match.group(2)), int(match.group(3))) if match else None
            cells[def_name(fields[1])] = (fields[2], location)
        return cells

    def read_pins(self, lines):
        terminals = {}
        head = next(index for index, line in enumerate(lines) if line.startswith("PINS "))
        entry = []
        for line in lines[head + 1:]:
            if line.startswith("END PINS"):
                break
            if line.lstrip().startswith("- ") and entry:
                self.read_pin(entry, terminals)
                entry = []
            entry.append(line)
        if entry:
            self.read_pin(entry, terminals)
        return terminals

    def read_pin(self, entry, terminals):
        fields = " ".join(entry).replace(";", " ").split()
        name = def_name(fields[1])
        shapes = []
        pending = []
        index = 2
        while index < len(fields):
            if fields[index] == "LAYER":
                layer = fields[index + 1]
                numbers = [int(value) for value in fields[index + 2:index + 10] if value not in "()"]
                pending.append((layer, tuple(numbers[:4])))
                index += 10
            elif fields[index] in ("PLACED", "FIXED", "COVER"):
                x, y, orient = int(fields[index + 2]), int(fields[index + 3]), fields[index + 5]
                shapes += [(layer, place_rect(orient, 0, 0, rect, x, y)) for layer, rect in pending]
                pending = []
                index += 6
            else:
                index += 1
        terminals[name] = [(layer, rect) for layer, rect in shapes
                           if self.lef.layers.get(layer, {}).get("type") == "ROUTING"]

    def cell_pin(self, cell, pin):
        if cell not in self.cells:
            raise DefError(f"no component {cell}")
        master, location = self.cells[cell]
        if location is None:
            raise DefError(f"component {cell} is not placed")
        macro = self.lef.macros.get(master)
        if macro is None or pin not in macro["pins"]:
            raise DefError(f"no pin {pin} on {master} in the LEF")
        orient, x, y = location
        width, height = macro["size"]
        return [(layer, place_rect(orient, width, height, rect, x, y)) for layer, rect in macro["pins"][pin]]


def wire_shapes(design, name, head, wiring):
    """Wire shapes of a net as a list of groups, each a list of (layer, rect)
    that are joined by construction (a via's two ends)."""
    rule = None
    match = re.search(r"\+ NONDEFAULTRULE (\S+)", head)
    if match:
        rule = design.rules.get(match.group(1))
        if rule is None:
            raise DefError(f"net {name}: no rule {match.group(1)}")
    tokens = wiring.replace("(", " ( ").replace(")", " ) ").split()
    groups = []
    layer = None
    width = None
    previous = None
    index = 0

    def segment(start, end):
        (x1, y1, extension1), (x2, y2, extension2) = start, end
        half = width / 2
        if (x1, y1) == (x2, y2):
            box = (x1 - half, y1 - half, x1 + half, y1 + half)
        elif y1 == y2:
            left, right = (start, end) if x1 < x2 else (end, start)
            box = (left[0] - left[2], y1 - half, right[0] + right[2], y1 + half)
        elif x1 == x2:
            low, high = (start, end) if y1 < y2 else (end, start)
            box = (x1 - half, low[1] - low[2], x1 + half, high[1] + high[2])
        else:
            raise DefError(f"net {name}: diagonal wire")
        groups.append([(layer, box)])

    while index < len(tokens):
        token = tokens[index]
        if token in ("+", ";"):
            index += 1
        elif token in ("ROUTED", "FIXED", "COVER", "NOSHIELD", "NEW"):
            layer = tokens[index + 1]
            design.lef.routing(layer)
            width = rule.get(layer) if rule else None
            index += 2
            if index < len(tokens) and tokens[index] == "TAPER":
                width = None
                index += 1
            elif index < len(tokens) and tokens[index] == "TAPERRULE":
                width = design.rules.get(tokens[index + 1], {}).get(layer)
                index += 2
            if width is None:
                width = design.lef.routing(layer)["width"]
            previous = None
        elif token == "(":
            end = tokens.index(")", index)
            values = tokens[index + 1:end]
            if len(values) not in (2, 3):
                raise DefError(f"net {name}: point {' '.join(values)} not understood")
            x = previous[0] if values[0] == "*" else int(values[0])
            y = previous[1] if values[1] == "*" else int(values[1])
            extension = int(values[2]) if len(values) == 3 else width / 2
            point = (x, y, extension)
            if previous is not None:
                segment(previous, point)
            previous = point
            index = end + 1
        elif token == "RECT":
            values = [int(value) for value in tokens[index + 2:index + 6]]
            x, y = previous[0], previous[1]
            groups.append([(layer, (x + values[0], y + values[1], x + values[2], y + values[3]))])
            index += 7
        elif token == "VIRTUAL":
            end = tokens.index(")", index)
            values = tokens[index + 2:end]
            previous = (previous[0] if values[0] == "*" else int(values[0]),
                        previous[1] if values[1] == "*" else int(values[1]), width / 2)
            index = end + 1
        elif token == "MASK":
            index += 2
        elif token in design.vias:
            if previous is None:
                raise DefError(f"net {name}: via {token} without a point")
            bottom, top, shapes = design.vias[token]
            index += 1
            if index < len(tokens) and tokens[index] in ORIENTATIONS:
                if tokens[index] != "N":
                    raise DefError(f"net {name}: via {token} in orientation {tokens[index]}")
                index += 1
            x, y = previous[0], previous[1]
            groups.append([(via_layer, (rect[0] + x, rect[1] + y, rect[2] + x, rect[3] + y))
                           for via_layer, rect in shapes])
            layer = top if layer == bottom else bottom
            width = (rule.get(layer) if rule else None) or design.lef.routing(layer)["width"]
            previous = (x, y, width / 2)
        else:
            raise DefError(f"net {name}: {token} not understood in its wiring")
    return groups


def net_faults(design, name, entry):
    head, wiring = split_net(entry)
    if re.search(r"\+ USE (POWER|GROUND)\b", head):
        return None
    terminals = []
    for first, second in CONNECTION.findall(head.split("+", 1)[0]):
        first, second = def_name(first), def_name(second)
        if first == "PIN":
            terminals.append((f"PIN {second}", design.terminals.get(second, [])))
        elif first != "*":
            terminals.append((f"{first}/{second}", design.cell_pin(first, second)))
    groups = [shapes for _, shapes in terminals]
    wires = wire_shapes(design, name, head, wiring) if wiring else []
    groups += wires
    if len(terminals) < 2 and not wires:
        return None

    parent = list(range(len(groups)))

    def find(item):
        while parent[item] != item:
            parent[item] = parent[parent[item]]
            item = parent[item]
        return item

    by_layer = defaultdict(list)
    for group, shapes in enumerate(groups):
        for layer, rect in shapes:
            by_layer[layer].append((rect, group))
    for shapes in by_layer.values():
        shapes.sort()
        for index, (rect, group) in enumerate(shapes):
            for other, other_group in shapes[index + 1:]:
                if other[0] > rect[2]:
                    break
                if other[1] <= rect[3] and rect[1] <= other[3]:
                    first, second = find(group), find(other_group)
                    if first != second:
                        parent[first] = second

    parts = defaultdict(list)
    for index, (label, _) in enumerate(terminals):
        parts[find(index)].append(label)
    floating = {find(index) for index in range(len(terminals), len(groups))} - set(parts)
    faults = []
    if len(parts) > 1:
        faults.append("open: " + " | ".join(" ".join(labels) for labels in parts.values()))
    if floating:
        faults.append(f"{len(floating)} pieces of wire touch no pin")
    return faults


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", action="append", required=True, help="technology LEF first, then the cells'")
    parser.add_argument("--expected", help="nets whose faults are expected, one a line (the nets still to route)")
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()
    try:
        expected = set(read_names(arguments.expected)) if arguments.expected else set()
        design = Design(arguments.def_path, arguments.lef)
        found = {}
        checked = 0
        for name in design.text.nets.names:
            faults = net_faults(design, name, design.text.nets.entries[name])
            if faults is None:
                continue
            checked += 1
            if faults:
                found[name] = faults
    except (DefError, OSError, ValueError, IndexError) as error:
        print(f"eco_route_opens: FAIL: {error}", file=sys.stderr)
        return 1

    unexpected = sorted(name for name in found if name not in expected)
    lines = [f"def: {arguments.def_path}", f"nets checked: {checked}",
             f"nets with faults: {len(found)}, of them expected: {len(found) - len(unexpected)}", ""]
    for name in sorted(found):
        for fault in found[name]:
            lines.append(f"{'expected' if name in expected else 'FAIL'}: {name}: {fault}")
    with open(arguments.report, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    if unexpected:
        for name in unexpected[:10]:
            print(f"eco_route_opens: FAIL: {name}: {'; '.join(found[name])}", file=sys.stderr)
        print(f"eco_route_opens: FAIL: {len(unexpected)} nets with faults, see {arguments.report}", file=sys.stderr)
        return 1
    print(f"eco_route_opens: {checked} nets checked, {len(found)} with faults, all expected")
    return 0


if __name__ == "__main__":
    sys.exit(main())
