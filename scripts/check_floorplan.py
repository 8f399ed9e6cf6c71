#!/usr/bin/env python3
"""Hold a placed jhelum_fsb DEF and the flow's settings to the floorplan and scan targets.

The outline, keep-out, pins and macros are read from the placed DEF. The
starting utilization is taken from the scan checkpoint's DEF, which holds the
synthesized netlist after the scan swap and nothing that placement added.
Chains are traced through the placed DEF's nets and clock trees. Every miss
is printed, and the script exits 1 if there is any.
"""

import argparse
import re
import subprocess
import sys

# Starting utilization may differ from the setting by the snapping of the
# outline to rows and sites only.
UTILIZATION_TOLERANCE = 0.005
# Repair buffers and the scan_en tree may add this much once placed.
PLACED_GROWTH = 0.08
ASPECT_TOLERANCE = 0.005

ORIENT_DEF = {"N": "R0", "FN": "MY", "S": "R180", "FS": "MX",
              "E": "R270", "W": "R90", "FE": "MX90", "FW": "MY90"}


class Misses:
    def __init__(self):
        self.items = []

    def check(self, ok, text):
        print(("ok    " if ok else "MISS  ") + text)
        if not ok:
            self.items.append(text)


def read_settings(path, stages):
    out = subprocess.run(["tclsh", path, *stages], capture_output=True, text=True, check=True).stdout
    settings = {}
    for line in out.splitlines():
        match = re.fullmatch(r"(\w+)\(([^)]*)\) ?(.*)", line)
        if not match:
            raise SystemExit(f"error: unparsed settings line: {line!r}")
        settings[(match.group(1), match.group(2))] = match.group(3)
    return settings


def read_lef(paths):
    macros = {}
    sites = {}
    name = None
    pin = None
    for path in paths:
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "SITE" and name is None:
                    site = words[1]
                elif words[0] == "SIZE" and name is None:
                    sites[site] = (float(words[1]), float(words[3]))
                elif words[0] == "MACRO":
                    name = words[1]
                    macros[name] = {"class": "", "size": (0.0, 0.0), "pins": {}}
                elif name and words[0] == "CLASS" and pin is None:
                    macros[name]["class"] = " ".join(words[1:]).rstrip(" ;")
                elif name and words[0] == "SIZE":
                    macros[name]["size"] = (float(words[1]), float(words[3]))
                elif name and words[0] == "PIN":
                    pin = words[1]
                elif name and pin and words[0] == "DIRECTION":
                    macros[name]["pins"][pin] = words[1]
                elif name and pin and words[0] == "LAYER":
                    layer = words[1]
                elif name and pin and words[0] == "RECT" and pin not in ("VDD", "VSS"):
                    low, high = float(words[2]), float(words[4])
                    macros[name].setdefault("pin_y", []).append((layer, (low + high) / 2))
                elif name and words[0] == "END" and len(words) > 1:
                    if words[1] == pin:
                        pin = None
                    elif words[1] == name:
                        name = None
    return macros, sites


def statements(lines, start, end_word):
    """Text of the ';'-ended statements of a DEF section."""
    text = []
    for line in lines[start + 1:]:
        if line.startswith("END " + end_word):
            break
        text.append(line)
    return [item.strip() for item in " ".join(text).split(" ;") if item.strip()]


def read_def(path):
    with open(path) as handle:
        lines = handle.read().splitlines()
    design = {"components": {}, "pins": {}, "nets": {}, "blockages": [], "rows": []}
    for index, line in enumerate(lines):
        words = line.split()
        if not words:
            continue
        if words[0] == "UNITS":
            design["units"] = float(words[3])
        elif words[0] == "DIEAREA":
            numbers = [float(value) for value in re.findall(r"-?\d+", line)]
            xs, ys = numbers[0::2], numbers[1::2]
            design["die"] = (min(xs), min(ys), max(xs), max(ys))
        elif words[0] == "TRACKS":
            design.setdefault("tracks", {})[(words[8], words[1])] = (float(words[2]), float(words[6]))
        elif words[0] == "ROW":
            design["rows"].append((words[2], float(words[3]), float(words[4]), int(words[7]), float(words[11])))
        elif words[0] == "COMPONENTS":
            for item in statements(lines, index, "COMPONENTS"):
                match = re.match(r"- (\S+) (\S+) .*\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\w+)", item)
                if match:
                    design["components"][match.group(1)] = (
                        match.group(2), float(match.group(4)), float(match.group(5)), match.group(6), match.group(3))
                else:
                    name, master = item.split()[1:3]
                    design["components"][name] = (master, None, None, None, "UNPLACED")
        elif words[0] == "PINS":
            for item in statements(lines, index, "PINS"):
                name = item.split()[1]
                layer = re.search(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", item)
                placed = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)", item)
                net = re.search(r"\+ NET (\S+)", item)
                direction = re.search(r"\+ DIRECTION (\w+)", item)
                design["pins"][name] = {
                    "net": net.group(1) if net else None,
                    "direction": direction.group(1) if direction else None,
                    "special": "+ SPECIAL" in item,
                    "layer": layer.group(1) if layer else None,
                    "box": tuple(float(v) for v in layer.groups()[1:]) if layer else None,
                    "at": (float(placed.group(1)), float(placed.group(2))) if placed else None,
                }
        elif words[0] == "NETS":
            for item in statements(lines, index, "NETS"):
                name = item.split()[1]
                head = item.split(" + ")[0]
                design["nets"][name] = re.findall(r"\( (\S+) (\S+) \)", head)
        elif words[0] == "BLOCKAGES":
            for item in statements(lines, index, "BLOCKAGES"):
                rect = [float(v) for v in re.findall(r"-?\d+", item.split("RECT", 1)[1])][:4]
                layer = re.search(r"- LAYER (\S+)", item)
                design["blockages"].append((layer.group(1) if layer else "PLACEMENT", tuple(rect)))
    return design


def box_of(component, macros, units):
    master, x, y, orient, _ = component
    width, height = macros[master]["size"]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (x / units, y / units, x / units + width, y / units + height)


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def covers(outer, inner):
    return outer[0] <= inner[0] and outer[1] <= inner[1] and outer[2] >= inner[2] and outer[3] >= inner[3]


def plain(name):
    return name.replace("\\", "")


def core_box(design, sites):
    """Core as the bounding box of the rows, whose sites give their height."""
    units = design["units"]
    boxes = [(x / units, y / units, (x + count * step) / units, y / units + sites[site][1])
             for site, x, y, count, step in design["rows"]]
    return tuple(function(box[index] for box in boxes) for index, function in enumerate((min, min, max, max)))


def cell_area(design, macros, physical_classes):
    cells = 0.0
    blocks = 0.0
    for master, *_ in design["components"].values():
        lef = macros[master]
        area = lef["size"][0] * lef["size"][1]
        if lef["class"].startswith("BLOCK"):
            blocks += area
        elif lef["class"] not in physical_classes:
            cells += area
    return cells, blocks


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--def", dest="placed", required=True, help="placed DEF")
    parser.add_argument("--start-def", required=True, help="DEF after the scan swap, before placement")
    parser.add_argument("--platform", required=True, help="platform folder with lef/")
    parser.add_argument("--settings", default="flow/settings.tcl")
    parser.add_argument("--chains", help="chain list written by the stitch step")
    parser.add_argument("--before-stitch", action="store_true",
                        help="the DEF is from before stitching: chains are not judged, and say so")
    arguments = parser.parse_args()

    settings = read_settings(arguments.settings, ["flow", "floorplan", "scan"])
    setting = lambda stage, name: settings[(stage, name)]
    lefs = [f"{arguments.platform}/lef/{name}" for name in setting("flow", "cell_lefs").split()]
    macros, sites = read_lef(lefs)
    design = read_def(arguments.placed)
    start = read_def(arguments.start_def)
    units = design["units"]
    misses = Misses()
    physical = {"CORE WELLTAP", "CORE ENDCAP PRE", "CORE ENDCAP POST", "CORE SPACER"}

    # outline
    die = tuple(v / units for v in design["die"])
    die_width, die_height = die[2] - die[0], die[3] - die[1]
    aspect = float(setting("floorplan", "aspect"))
    misses.check(abs(die_width / die_height - aspect) <= ASPECT_TOLERANCE,
                 f"die {die_width:.3f} x {die_height:.3f} um, aspect {die_width / die_height:.4f} "
                 f"(target {aspect} +- {ASPECT_TOLERANCE})")
    core = core_box(start, sites)
    pinned = setting("floorplan", "core_area").split()
    if len(pinned) == 4:
        core = tuple(float(v) for v in pinned)
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    print(f"info  core {core[2] - core[0]:.3f} x {core[3] - core[1]:.3f} um at ({core[0]:.3f} {core[1]:.3f})")

    # utilization
    target = float(setting("floorplan", "utilization"))
    cells, blocks = cell_area(start, macros, physical)
    start_utilization = (cells + blocks) / core_area
    if len(pinned) == 4:
        # The outline was sized at RTL freeze for the target on the netlist of
        # then. A later netlist of the same RTL may only shrink into it.
        misses.check(start_utilization <= target + UTILIZATION_TOLERANCE,
                     f"starting utilization {100 * start_utilization:.2f} % "
                     f"({cells:.0f} um2 cells after scan + {blocks:.0f} um2 macros) in the outline fixed at "
                     f"RTL freeze for {100 * target:.0f} % (at most {100 * (target + UTILIZATION_TOLERANCE):.1f} %)")
    else:
        misses.check(abs(start_utilization - target) <= UTILIZATION_TOLERANCE,
                     f"starting utilization {100 * start_utilization:.2f} % "
                     f"({cells:.0f} um2 cells after scan + {blocks:.0f} um2 macros; target {100 * target:.0f} % "
                     f"+- {100 * UTILIZATION_TOLERANCE:.1f} points)")
    cells, blocks = cell_area(design, macros, physical)
    placed = (cells + blocks) / core_area
    misses.check(placed <= target + PLACED_GROWTH,
                 f"placed utilization {100 * placed:.2f} % (at most {100 * (target + PLACED_GROWTH):.0f} %)")
    unplaced = [name for name, item in design["components"].items() if item[4] == "UNPLACED"]
    misses.check(not unplaced, f"every instance placed ({len(unplaced)} unplaced)")

    # keep-out
    width, height = (float(v) for v in setting("floorplan", "keepout").split())
    keepout = (die[2] - width, die[1], die[2], die[1] + height)
    inside = [name for name, item in design["components"].items()
              if item[1] is not None and overlaps(box_of(item, macros, units), keepout)]
    misses.check(not inside, f"keep-out ({keepout[0]:.3f} {keepout[1]:.3f}) to ({keepout[2]:.3f} {keepout[3]:.3f}) free of cells ({len(inside)} inside"
                 + (f", such as {plain(inside[0])})" if inside else ")"))
    rows = [name for name, x, y, count, step in design["rows"]
            if overlaps((x / units, y / units, (x + count * step) / units, y / units + 0.001), keepout)]
    misses.check(not rows, f"keep-out free of rows ({len(rows)} inside)")
    blocked = {layer for layer, rect in design["blockages"]
               if covers(tuple(v / units for v in rect), keepout)}
    for layer in ("PLACEMENT", "M1", "M2", "M3", "M4"):
        misses.check(layer in blocked, f"keep-out covered by a {layer} blockage")

    # pins
    off_edge = 0
    north_layer = setting("floorplan", "pin_layer_north")
    side_layer = setting("floorplan", "pin_layer_west_east")
    for name, pin in sorted(design["pins"].items()):
        if pin["special"]:
            continue
        if pin["at"] is None:
            misses.check(False, f"pin {plain(name)} is placed")
            off_edge += 1
            continue
        x = pin["at"][0] / units
        y = pin["at"][1] / units
        box = (x + pin["box"][0] / units, y + pin["box"][1] / units, x + pin["box"][2] / units, y + pin["box"][3] / units)
        if name.startswith("desc_"):
            edge, layer, ok = "west", side_layer, abs(box[0] - die[0]) < 1e-6
        elif name.startswith("sk_"):
            edge, layer, ok = "east", side_layer, abs(box[2] - die[2]) < 1e-6
        else:
            edge, layer, ok = "north", north_layer, abs(box[3] - die[3]) < 1e-6
        ok = ok and pin["layer"] == layer and not overlaps(box, keepout)
        if not ok:
            off_edge += 1
            misses.check(False, f"pin {plain(name)} on the {edge} edge on {layer}, outside the keep-out "
                                f"(at {x:.3f} {y:.3f} on {pin['layer']})")
    signal_pins = [name for name, pin in design["pins"].items() if not pin["special"]]
    misses.check(off_edge == 0, f"{len(signal_pins)} signal pins on their edges and layers, outside the keep-out "
                                f"({off_edge} not)")

    # macros
    master = setting("floorplan", "macro_master")
    pattern = re.compile(setting("floorplan", "macro_path"))
    bands = int(setting("floorplan", "bands"))
    pairs = int(setting("floorplan", "pairs"))
    band_height = (core[3] - core[1]) / bands
    band_x0 = core[0] + float(setting("floorplan", "west_column"))
    band_x1 = core[2] - float(setting("floorplan", "east_column"))
    slot = (band_x1 - band_x0) / pairs
    site_width = sites[setting("flow", "site")][0]
    found = 0
    for name, item in sorted(design["components"].items()):
        if item[0] != master:
            continue
        found += 1
        match = pattern.fullmatch(name)
        if not match:
            misses.check(False, f"macro {plain(name)} has a row and bank in its name")
            continue
        row, bank = int(match.group(1)), int(match.group(2))
        box = box_of(item, macros, units)
        orient = ORIENT_DEF[item[3]]
        pair = bank // 2
        band = (band_x0 + pair * slot, core[3] - (row + 1) * band_height,
                band_x0 + (pair + 1) * slot, core[3] - row * band_height)
        half = (band[0], band[1], band[0] + slot / 2, band[3]) if bank % 2 == 0 else \
               (band[0] + slot / 2, band[1], band[2], band[3])
        wanted = "MY" if bank % 2 == 0 else "R0"
        ok = orient == wanted and covers(band, box) and covers(half, box) and row < bands and pair < pairs
        misses.check(ok, f"macro row {row} bank {bank} {orient} (wanted {wanted}) at ({box[0]:.3f} {box[1]:.3f}) "
                         f"in band {row} pair {pair}")
        site_steps = (box[0] - core[0]) / site_width
        start, step = design["tracks"][("M4", "Y")]
        off_track = [y for layer, y in macros[master].get("pin_y", [])
                     if layer == "M4" and 0.5 < (item[2] + y * units - start) % step < step - 0.5]
        misses.check(abs(site_steps - round(site_steps)) < 1e-6 and not off_track,
                     f"macro row {row} bank {bank} on the site grid and its M4 pins on tracks "
                     f"({len(off_track)} pins off)")
    misses.check(found == bands * pairs * 2, f"{found} {master} macros (planned {bands * pairs * 2})")

    # layers
    low, high = setting("flow", "signal_layers").split("-")
    supply = setting("flow", "supply_layers")
    misses.check(re.fullmatch(r"M[1-7]", low) is not None and high == "M7",
                 f"signal layers {low}-{high} within M1 to M7, up to M7")
    misses.check(supply == "M8-M9", f"supply-only layers {supply} (M8-M9)")

    # scan chains
    if arguments.before_stitch:
        print("note  scan chains not judged: the DEF is from before stitching")
    else:
        check_chains(arguments.chains, design, macros, settings, misses)

    if misses.items:
        print(f"FAIL  {len(misses.items)} misses")
        return 1
    print("PASS  floorplan and scan targets met")
    return 0


def check_chains(path, design, macros, settings, misses):
    if not path:
        misses.check(False, "a chain list is given (--chains)")
        return
    core_chains = int(settings[("scan", "core_chains")])
    apb_chain = int(settings[("scan", "apb_chain")])
    clocks = {"clk": settings[("scan", "core_clock")], "pclk": settings[("scan", "apb_clock")]}
    chains = {}
    with open(path) as handle:
        for line in handle:
            if line.startswith("#") or not line.strip():
                continue
            words = line.split()
            if words[0] == "chain":
                current = int(words[1])
                chains[current] = {"clock": words[3], "in": words[5], "out": words[7], "flops": []}
            else:
                chains[current]["flops"].append(words[0])
    misses.check(sorted(chains) == list(range(core_chains + 1)),
                 f"{len(chains)} chains numbered 0 to {core_chains} (planned {core_chains + 1})")

    # each component's pin to net, each net's driver
    components = {plain(name): item for name, item in design["components"].items()}
    pin_net = {}
    driver = {}
    for net, pins in design["nets"].items():
        for inst, pin in pins:
            if inst == "PIN":
                port = design["pins"].get(pin) or design["pins"].get(plain(pin)) or {}
                if port.get("direction") == "INPUT":
                    driver[net] = ("PIN", plain(pin))
                continue
            inst = plain(inst)
            pin_net[(inst, pin)] = net
            master = components[inst][0]
            if macros[master]["pins"].get(pin) == "OUTPUT":
                driver[net] = (inst, pin)

    def clock_root(inst):
        """Port at the root of the clock of a flop, through buffers, inverters and clock gates."""
        net = pin_net.get((inst, "CLK"))
        for _ in range(64):
            if net not in driver:
                return None
            source, pin = driver[net]
            if source == "PIN":
                return pin
            master = components[source][0]
            inputs = [name for name, kind in macros[master]["pins"].items() if kind == "INPUT"]
            step = "CLK" if master.startswith("ICG") else (inputs[0] if len(inputs) == 1 else None)
            if step is None:
                return None
            net = pin_net.get((source, step))
        return None

    def outputs_of(inst):
        master = components[inst][0]
        return [pin for pin, kind in macros[master]["pins"].items() if kind == "OUTPUT"]

    loads = {}
    for net, pins in design["nets"].items():
        loads[net] = [(plain(inst), pin) for inst, pin in pins if inst != "PIN"]

    def reach(net):
        """Nets that carry this net's value through repair buffers, with an even count of inverters."""
        found = {net: 0}
        todo = [net]
        while todo:
            current = todo.pop()
            for inst, pin in loads.get(current, []):
                master = components[inst][0]
                invert = master.startswith("INV")
                # Hold delay cells on a scan hop pass the chain on as buffers do.
                if not (invert or master.startswith(("BUF", "HB"))):
                    continue
                for out in outputs_of(inst):
                    following = pin_net.get((inst, out))
                    if following and following not in found and len(found) < 256:
                        found[following] = found[current] ^ invert
                        todo.append(following)
        return {name for name, parity in found.items() if parity == 0}

    seen = set()
    for number, chain in sorted(chains.items()):
        flops = chain["flops"]
        wanted = settings[("scan", "apb_clock")] if number == apb_chain else settings[("scan", "core_clock")]
        roots = {clock_root(flop) for flop in flops}
        domains = {clocks.get(root, root) for root in roots}
        misses.check(domains == {wanted} and chain["clock"] == wanted,
                     f"chain {number}: {len(flops)} flops, all on {wanted} (found {sorted(map(str, domains))})")
        broken = []
        net = pin_net.get(("PIN", chain["in"]))
        expected = next((n for n, pins in design["nets"].items()
                         if any(i == "PIN" and plain(p) == chain["in"] for i, p in pins)), None)
        for flop in flops:
            if flop in seen:
                broken.append(f"{flop} twice")
            seen.add(flop)
            if flop not in components or not components[flop][0].startswith("SDF"):
                broken.append(f"{flop} is no scan flop")
                continue
            if expected is None or pin_net.get((flop, "SI")) not in reach(expected):
                broken.append(f"SI of {flop}")
            expected = pin_net.get((flop, "QN"))
        ends = [plain(p) for net in (reach(expected) if expected else [])
                for i, p in design["nets"].get(net, []) if i == "PIN"]
        if chain["out"] not in ends:
            broken.append(f"{chain['out']} not on the last QN")
        misses.check(not broken, f"chain {number}: stitched {chain['in']} to {chain['out']}"
                     + (f" ({len(broken)} breaks, such as {broken[0]})" if broken else ""))


if __name__ == "__main__":
    sys.exit(main())
