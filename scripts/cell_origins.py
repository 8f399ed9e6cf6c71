#!/usr/bin/env python3
"""Placed logic cells of a layout checkpoint by origin and threshold voltage."""

import argparse
import collections
import os
import re
import sys

# Checkpoints in the order the flow writes them
STAGES = ("1_floorplan", "2_scan", "3_pdn", "4_1_global", "4_2_stitched", "4_3_repaired",
          "4_place", "5_1_cts", "5_cts", "6_1_global", "6_route", "7_finish", "8_eco")
SCAN_STAGES = ("2_scan", "4_2_stitched")
GLOBAL_PLACEMENT = "4_1_global"

ORIGINS = ("synthesis", "scan", "tie cells, synthesis", "tie cells, split", "port buffers",
           "clock tree", "global placement repair", "design repair", "setup repair", "hold", "other")
VTS = (("R", "RVT"), ("L", "LVT"), ("SL", "SLVT"))

CLOCK_TREE = re.compile(r"^(clkbuf_|clkload\d|sram_clock\d)|_root$")
PORT_BUFFER = re.compile(r"^port_")
HOLD = re.compile(r"^hold\d+$")
DESIGN_REPAIR = re.compile(r"^(load\w*?|wire|fanout)\d+$")
TIMING_REPAIR = re.compile(r"^(rebuffer|remap|split|clone)\d+$")
SPLIT_TIE = re.compile(r"_\d+$")
VT_SUFFIX = re.compile(r"_(R|L|SL)$")
DRIVE = re.compile(r"^(.*)x(p?\d\w*)$")

PLACEMENT_STATUS = {"PLACED", "FIXED", "COVER"}
OTHER_KEYWORDS = {"SOURCE", "WEIGHT", "REGION", "EEQMASTER", "HALO", "ROUTEHALO", "PROPERTY",
                  "MASKSHIFT", "GENERATE", "FOREIGN"}


class InputError(Exception):
    pass


# cell library
def read_lefs(paths):
    macros = {}
    for path in paths:
        try:
            with open(path) as handle:
                lines = handle.read().splitlines()
        except OSError as error:
            raise InputError(f"cannot read LEF {path}: {error.strerror}")
        macro = None
        block = None
        for number, line in enumerate(lines, 1):
            words = line.replace(";", " ; ").split()
            if not words:
                continue
            if macro is None:
                if words[0] == "MACRO" and len(words) > 1:
                    macro = {"name": words[1], "class": None, "size": None}
                continue
            if block is not None:
                if words[0] == "END" and words[1:2] == block:
                    block = None
                continue
            if words[0] == "PIN":
                block = words[1:2]
            elif words[0] == "OBS":
                block = []
            elif words[0] == "CLASS":
                macro["class"] = " ".join(word for word in words[1:] if word != ";")
            elif words[0] == "SIZE":
                try:
                    macro["size"] = (float(words[1]), float(words[3]))
                except (IndexError, ValueError):
                    raise InputError(f"{path}:{number}: cannot read the size of {macro['name']}")
            elif words[0] == "END" and words[1:2] == [macro["name"]]:
                if macro["class"] is None or macro["size"] is None:
                    raise InputError(f"{path}: macro {macro['name']} has no CLASS or SIZE")
                known = macros.get(macro["name"])
                if known and (known["class"], known["size"]) != (macro["class"], macro["size"]):
                    raise InputError(f"{path}: macro {macro['name']} differs from an earlier LEF")
                macros[macro["name"]] = macro
                macro = None
        if macro is not None:
            raise InputError(f"{path} ends inside macro {macro['name']}")
    if not macros:
        raise InputError("no macros in the LEF files " + " ".join(paths))
    return macros


def kind_of(macro):
    words = macro["class"].split()
    if words[0] == "CORE" and (len(words) == 1 or words[1] in ("TIEHIGH", "TIELOW")):
        return "logic"
    if words[:2] == ["CORE", "WELLTAP"] or words[0] == "ENDCAP":
        return "tap"
    if words[:2] == ["CORE", "SPACER"]:
        return "filler"
    if words[:2] == ["CORE", "ANTENNACELL"]:
        return "antenna"
    if words[0] in ("BLOCK", "PAD", "RING", "COVER"):
        return "macro"
    raise InputError(f"macro {macro['name']} is of LEF class {macro['class']}, which this count does not sort")


def vt_of(master):
    match = VT_SUFFIX.search(master)
    if not match:
        raise InputError(f"logic master {master} has no threshold voltage suffix (_R, _L or _SL)")
    return match[1]


def family_of(master):
    cell = VT_SUFFIX.sub("", master).removesuffix("_ASAP7_75t")
    match = DRIVE.match(cell)
    return match[1] if match else cell


# checkpoint
def read_def(path, macros):
    """Every component of the DEF as name: (master, placed)."""
    try:
        with open(path) as handle:
            return read_components(handle, path, macros)
    except OSError as error:
        raise InputError(f"cannot read DEF {path}: {error.strerror}")
    except UnicodeDecodeError:
        raise InputError(f"{path} is not a text DEF")


def read_components(handle, path, macros):
    units = None
    declared = None
    components = {}
    statement = []
    for number, line in enumerate(handle, 1):
        words = line.split()
        if declared is None:
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                units = whole_number(words[3:4], path, number)
            elif words[:1] == ["COMPONENTS"]:
                declared = whole_number(words[1:2], path, number)
            continue
        if words[:2] == ["END", "COMPONENTS"]:
            break
        statement += words
        if not statement or statement[-1] != ";":
            continue
        name, master, placed = parse_component(statement, path, number)
        if master not in macros:
            raise InputError(f"{path}:{number}: master {master} of {name} is in none of the LEF files")
        if name in components:
            raise InputError(f"{path}:{number}: component {name} is listed twice")
        components[name] = (master, placed)
        statement = []
    else:
        if declared is None:
            raise InputError(f"{path} has no COMPONENTS section")
        raise InputError(f"{path} ends inside its COMPONENTS section")
    if statement:
        raise InputError(f"{path}: unfinished component at the end of COMPONENTS: {' '.join(statement)}")
    if units is None:
        raise InputError(f"{path} has no UNITS DISTANCE MICRONS line ahead of COMPONENTS")
    if len(components) != declared:
        raise InputError(f"{path} declares {declared} components and lists {len(components)}")
    return units, components


def whole_number(words, path, number):
    if not words or not words[0].isdigit():
        raise InputError(f"{path}:{number}: expected a whole number")
    return int(words[0])


def parse_component(words, path, number):
    if len(words) < 4 or words[0] != "-":
        raise InputError(f"{path}:{number}: cannot parse component: {' '.join(words)}")
    name, master = words[1], words[2]
    placed = False
    position = 3
    while words[position] != ";":
        if words[position] != "+" or position + 1 >= len(words):
            raise InputError(f"{path}:{number}: cannot parse component: {' '.join(words)}")
        keyword = words[position + 1]
        if keyword in PLACEMENT_STATUS:
            place = words[position + 2:position + 7]
            if len(place) < 5 or place[0] != "(" or place[3] != ")" or place[4] in ("+", ";") or \
                    not all(re.fullmatch(r"-?\d+", value) for value in place[1:3]):
                raise InputError(f"{path}:{number}: cannot parse the placement of {name}")
            placed = True
            position += 7
        elif keyword == "UNPLACED":
            position += 2
        elif keyword in OTHER_KEYWORDS:
            position += 2
            while words[position] not in ("+", ";"):
                position += 1
        else:
            raise InputError(f"{path}:{number}: unknown keyword {keyword} in component {name}")
    return name, master, placed


# origins
def is_tie(master, macros):
    return macros[master]["class"] in ("CORE TIEHIGH", "CORE TIELOW")


def origin_by_stage(stage, name, master, macros):
    if stage == STAGES[0]:
        return "tie cells, synthesis" if is_tie(master, macros) else "synthesis"
    if is_tie(master, macros):
        return "tie cells, split"
    if PORT_BUFFER.search(name):
        return "port buffers"
    if CLOCK_TREE.search(name):
        return "clock tree"
    if HOLD.match(name):
        return "hold"
    if DESIGN_REPAIR.match(name):
        return "design repair"
    if TIMING_REPAIR.match(name):
        return "global placement repair" if stage == GLOBAL_PLACEMENT else "setup repair"
    if stage in SCAN_STAGES:
        return "scan"
    return "other"


def origin_by_name(name, master, macros):
    if is_tie(master, macros):
        return "tie cells, split" if SPLIT_TIE.search(name) else "tie cells, synthesis"
    for pattern, origin in ((PORT_BUFFER, "port buffers"), (CLOCK_TREE, "clock tree"), (HOLD, "hold"),
                            (DESIGN_REPAIR, "design repair"), (TIMING_REPAIR, "setup repair")):
        if pattern.search(name):
            return origin
    return "synthesis"


def logic_cells(components, macros):
    return {name: master for name, (master, _) in components.items() if kind_of(macros[master]) == "logic"}


# tables
def outline(master, macros, units):
    width, height = macros[master]["size"]
    return round(width * units) * round(height * units)


def number(value):
    return f"{value:,}"


def area(value, units):
    return f"{value / units / units:,.3f}"


def origin_table(cells, macros, units):
    counts = collections.Counter()
    areas = collections.Counter()
    for origin, master in cells:
        vt = vt_of(master)
        size = outline(master, macros, units)
        for key in ((origin, vt), (origin, "all"), ("total", vt), ("total", "all")):
            counts[key] += 1
            areas[key] += size
    vts = [(suffix, label) for suffix, label in VTS if suffix != "SL" or counts[("total", "SL")]]
    header = ["origin", "cells", "area um2"] + \
        [column for _, label in vts for column in (f"{label} cells", f"{label} um2")]
    rows = []
    for origin in ORIGINS + ("total",):
        row = [origin, number(counts[(origin, "all")]), area(areas[(origin, "all")], units)]
        for suffix, _ in vts:
            row += [number(counts[(origin, suffix)]), area(areas[(origin, suffix)], units)]
        rows.append(row)
    lines = layout(header, rows)
    total_cells = counts[("total", "all")]
    total_area = areas[("total", "all")]
    if total_cells:
        lines.append("Share of the total: " + ", ".join(
            f"{label} {100 * counts[('total', suffix)] / total_cells:.2f}% of cells and "
            f"{100 * areas[('total', suffix)] / total_area:.2f}% of area" for suffix, label in vts))
    return lines


def layout(header, rows):
    widths = [max(len(row[column]) for row in [header] + rows) for column in range(len(header))]
    lines = []
    for index, row in enumerate([header] + rows):
        cells = [row[0].ljust(widths[0])] + [value.rjust(width) for value, width in zip(row[1:], widths[1:])]
        lines.append("  ".join(cells).rstrip())
        if index == 0 or row[0] == ORIGINS[-1]:
            lines.append("  ".join("-" * width for width in widths))
    return lines


def stage_changes(before, after):
    added = sum(1 for name in after if name not in before)
    removed = sum(1 for name in before if name not in after)
    resized = other_family = swapped = 0
    for name, master in after.items():
        old = before.get(name)
        if old is None or old == master:
            continue
        if vt_of(old) != vt_of(master):
            swapped += 1
        else:
            resized += 1
            other_family += family_of(old) != family_of(master)
    return added, removed, resized, other_family, swapped


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("checkpoint", help="DEF of the layout checkpoint, e.g. build/layout/8_eco.def")
    parser.add_argument("lefs", nargs="+", help="LEF files of every master in the DEF")
    parser.add_argument("--out", help="also write the tables to this file")
    options = parser.parse_args()
    if options.out and os.path.exists(options.out):
        os.remove(options.out)

    macros = read_lefs(options.lefs)

    # earlier checkpoints beside this one
    folder = os.path.dirname(options.checkpoint) or "."
    stage = os.path.basename(options.checkpoint).removesuffix(".def")
    earlier = STAGES[:STAGES.index(stage)] if stage in STAGES else ()
    found = [name for name in earlier if os.path.exists(os.path.join(folder, name + ".def"))]
    missing = [name for name in earlier if name not in found]
    by_name_only = stage not in STAGES or (stage != STAGES[0] and not found)
    checkpoints = [(name, os.path.join(folder, name + ".def")) for name in found] + [(stage, options.checkpoint)]

    # A name that leaves and later comes back takes the stage it came back in.
    # Cells of the first checkpoint read are classed by name when the
    # floorplan checkpoint is not there to show what synthesis gave.
    origins = {}
    history = []
    for name, path in checkpoints:
        units, components = read_def(path, macros)
        logic = logic_cells(components, macros)
        by_name = by_name_only or (not history and name != STAGES[0])
        origins = {cell: origins.get(cell) or
                   (origin_by_name(cell, master, macros) if by_name else origin_by_stage(name, cell, master, macros))
                   for cell, master in logic.items()}
        history.append((name, units, logic))

    # placed logic cells
    placed = []
    unplaced = 0
    others = collections.defaultdict(lambda: [0, 0])
    for name, (master, is_placed) in components.items():
        kind = kind_of(macros[master])
        if kind != "logic":
            others[kind][0] += 1
            others[kind][1] += outline(master, macros, units)
        elif is_placed:
            placed.append((origins[name], master))
        else:
            unplaced += 1

    lines = [f"Cell origins of {options.checkpoint}", ""]
    lines.append(f"LEF files: {' '.join(os.path.basename(path) for path in options.lefs)}")
    if by_name_only:
        lines.append(f"{options.checkpoint} is not a checkpoint of the flow or has no earlier checkpoint "
                     "beside it, so the origin comes from instance names alone. Scan cells count as "
                     "synthesis and the rebuffer cells of global placement count as setup repair.")
    else:
        lines.append("Origin is the checkpoint from which each instance name is held without a break, "
                     "with its name and master there.")
        lines.append(f"Checkpoints read: {' '.join(name for name, _ in checkpoints)}")
        if missing:
            lines.append(f"Checkpoints missing from {folder}: {' '.join(missing)}")
        if history[0][0] != STAGES[0]:
            lines.append(f"Without {STAGES[0]}, the cells of {history[0][0]} are classed by instance name alone.")
    lines.append("Area is the LEF outline of every placed logic cell, tie cells included. "
                 "Tap, boundary, filler and decap cells and macros are left out of the table:")
    labels = {"tap": "tap and boundary cells", "filler": "filler and decap cells",
              "antenna": "antenna diodes", "macro": "macros"}
    for kind, label in labels.items():
        count, size = others.get(kind, (0, 0))
        lines.append(f"  {label}: {number(count)} ({area(size, units)} um2)")
    lines.append(f"Logic cells not placed, also left out: {number(unplaced)}")
    lines.append("")
    lines += origin_table(placed, macros, units)

    unknown = [name for name, (_, is_placed) in components.items() if is_placed and origins.get(name) == "other"]
    if unknown:
        lines.append(f"{number(len(unknown))} cells match no origin, e.g. {' '.join(unknown[:5])}")

    if len(history) > 1:
        lines += ["", "Logic cells by checkpoint, placed or not. A resized cell keeps its name and Vt and "
                  "takes another master. Under other family are the resized cells whose new master is "
                  "another cell type, as in the scan flop swap.", ""]
        header = ["checkpoint", "cells", "area um2", "added", "removed", "resized", "other family", "Vt swaps"]
        rows = []
        previous = None
        for name, stage_units, cells in history:
            size = sum(outline(master, macros, stage_units) for master in cells.values())
            row = [name, number(len(cells)), area(size, stage_units)]
            if previous is None:
                row += ["-"] * 5
            else:
                row += [number(value) for value in stage_changes(previous, cells)]
            rows.append(row)
            previous = cells
        lines += layout(header, rows)

    text = "\n".join(lines) + "\n"
    sys.stdout.write(text)
    if options.out:
        os.makedirs(os.path.dirname(options.out) or ".", exist_ok=True)
        with open(options.out, "w") as handle:
            handle.write(text)


if __name__ == "__main__":
    try:
        main()
    except InputError as error:
        sys.exit(f"cell origins: {error}")
