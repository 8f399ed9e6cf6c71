#!/usr/bin/env python3
"""Picture of a routed change: the die, macros, keep-out and the cells that the change added,
or, with --spares, the spare cells and those that a change uses."""

import argparse
import sys

import numpy as np
import klayout.db as db
import klayout.lay as lay

FILL_PREFIXES = ("FILL", "DECAP", "TAP")
PLACEMENT_STATUS = ("PLACED", "FIXED", "COVER")
TURNED = ("E", "W", "FE", "FW")

MARGIN_PIXELS = 8
TEXT_PIXELS = 11
LINE_PIXELS = 18
BIN_PIXELS = 3
MARKER_PIXELS = 7
DENSITY_LEVELS = (0.15, 0.35, 0.55, 0.75)
GREYS = (0xf0f0f0, 0xe4e4e4, 0xd8d8d8, 0xcccccc, 0xc0c0c0)


class InputError(Exception):
    pass


def is_fill(master):
    return master.startswith(FILL_PREFIXES)


# cell library
def read_lefs(paths):
    """Macros as name: (class, width, height) and sites as name: (width, height), in microns."""
    macros = {}
    sites = {}
    for path in paths:
        try:
            with open(path) as handle:
                lines = handle.readlines()
        except OSError as error:
            raise InputError(f"cannot read LEF {path}: {error.strerror}")
        except UnicodeDecodeError:
            raise InputError(f"{path} is not a text LEF")
        owner = None
        block = None
        entry = {}
        for number, line in enumerate(lines, 1):
            words = line.replace(";", " ; ").split()
            if not words:
                continue
            if owner is None:
                if words[0] in ("MACRO", "SITE") and len(words) > 1:
                    owner = (words[0], words[1])
                    entry = {}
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
                entry["class"] = " ".join(word for word in words[1:] if word != ";")
            elif words[0] == "SIZE":
                try:
                    entry["size"] = (float(words[1]), float(words[3]))
                except (IndexError, ValueError):
                    raise InputError(f"{path}:{number}: cannot read the size of {owner[1]}")
            elif words[0] == "END" and words[1:2] == [owner[1]]:
                kind, name = owner
                if "size" not in entry or (kind == "MACRO" and "class" not in entry):
                    raise InputError(f"{path}: {kind.lower()} {name} has no SIZE or CLASS")
                if kind == "MACRO":
                    macros[name] = (entry["class"], *entry["size"])
                else:
                    sites[name] = entry["size"]
                owner = None
        if owner is not None:
            raise InputError(f"{path} ends inside {owner[0].lower()} {owner[1]}")
    if not macros:
        raise InputError("no macros in the LEF files " + " ".join(paths))
    return macros, sites


# layout
def read_def(path, names_only):
    """The DEF up to its nets. With names_only, only the component names are kept."""
    try:
        with open(path) as handle:
            return parse_def(handle, path, names_only)
    except OSError as error:
        raise InputError(f"cannot read DEF {path}: {error.strerror}")
    except UnicodeDecodeError:
        raise InputError(f"{path} is not a text DEF")


def parse_def(handle, path, names_only):
    layout = {"design": None, "units": None, "die": None, "rows": [], "blockages": [],
              "components": set() if names_only else {}}
    section = None
    declared = None
    statement = []
    finished = False
    for number, line in enumerate(handle, 1):
        words = line.split()
        if not words:
            continue
        if section is None:
            keyword = words[0]
            if keyword == "COMPONENTS":
                declared = whole_number(words[1:2], path, number)
                section = "COMPONENTS"
            elif keyword == "BLOCKAGES":
                section = "BLOCKAGES"
            elif keyword in ("SPECIALNETS", "NETS") and finished:
                break
            elif keyword == "END" and words[1:2] == ["DESIGN"]:
                break
            elif not names_only:
                read_header(words, layout, path, number)
            elif keyword == "UNITS":
                read_header(words, layout, path, number)
            continue
        if words[0] == "END" and words[1:2] == [section]:
            if statement:
                raise InputError(f"{path}:{number}: unfinished statement at the end of {section}")
            if section == "COMPONENTS":
                finished = True
            section = None
            continue
        statement += words
        if statement[-1] != ";":
            continue
        if section == "COMPONENTS":
            add_component(statement, layout["components"], path, number)
        elif not names_only:
            layout["blockages"] += blockage_shapes(statement, path, number)
        statement = []
    else:
        if section is not None:
            raise InputError(f"{path} ends inside its {section} section")
    if declared is None or not finished:
        raise InputError(f"{path} has no complete COMPONENTS section")
    if len(layout["components"]) != declared:
        raise InputError(f"{path} declares {declared} components and lists {len(layout['components'])}")
    if layout["units"] is None:
        raise InputError(f"{path} has no UNITS DISTANCE MICRONS line")
    if not names_only and (layout["die"] is None or not layout["rows"]):
        raise InputError(f"{path} has no DIEAREA or no ROW")
    return layout


def read_header(words, layout, path, number):
    try:
        if words[0] == "DESIGN" and layout["design"] is None:
            layout["design"] = words[1]
        elif words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
            layout["units"] = whole_number(words[3:4], path, number)
        elif words[0] == "DIEAREA":
            layout["die"] = points_of(words[1:], path, number)
        elif words[0] == "ROW":
            if words[6] != "DO" or words[8] != "BY" or words[10] != "STEP":
                raise ValueError
            layout["rows"].append((words[2], int(words[3]), int(words[4]), int(words[7]), int(words[9]),
                                   int(words[11]), int(words[12])))
    except (IndexError, ValueError):
        raise InputError(f"{path}:{number}: cannot parse {' '.join(words)}")


def whole_number(words, path, number):
    if not words or not words[0].isdigit():
        raise InputError(f"{path}:{number}: expected a whole number")
    return int(words[0])


def points_of(words, path, number):
    points = []
    position = 0
    while position < len(words) and words[position] == "(":
        try:
            x = points[-1][0] if words[position + 1] == "*" else int(words[position + 1])
            y = points[-1][1] if words[position + 2] == "*" else int(words[position + 2])
            if words[position + 3] != ")":
                raise ValueError
        except (IndexError, ValueError):
            raise InputError(f"{path}:{number}: cannot parse the points in {' '.join(words)}")
        points.append((x, y))
        position += 4
    if len(points) < 2:
        raise InputError(f"{path}:{number}: expected two or more points in {' '.join(words)}")
    return points


def add_component(words, components, path, number):
    if len(words) < 4 or words[0] != "-":
        raise InputError(f"{path}:{number}: cannot parse component: {' '.join(words)}")
    name, master = words[1], words[2]
    if name in components:
        raise InputError(f"{path}:{number}: component {name} is listed twice")
    if isinstance(components, set):
        components.add(name)
        return
    place = None
    for position, word in enumerate(words):
        if word in PLACEMENT_STATUS and words[position - 1] == "+":
            place = words[position + 1:position + 6]
            break
    if place is not None:
        if len(place) < 5 or place[0] != "(" or place[3] != ")":
            raise InputError(f"{path}:{number}: cannot parse the placement of {name}")
        try:
            place = (int(place[1]), int(place[2]), place[4])
        except ValueError:
            raise InputError(f"{path}:{number}: cannot parse the placement of {name}")
    components[name] = (master, place)


def blockage_shapes(words, path, number):
    shapes = []
    for position, word in enumerate(words):
        if word in ("RECT", "POLYGON"):
            end = position + 1
            while end < len(words) and words[end] == "(":
                end += 4
            shapes.append(tuple(points_of(words[position + 1:end], path, number)))
    return shapes


def polygon_of(points):
    """A DEF rectangle or polygon; two points are the corners of a rectangle."""
    if len(points) == 2:
        (x1, y1), (x2, y2) = points
        points = [(x1, y1), (x2, y1), (x2, y2), (x1, y2)]
    return db.Polygon([db.Point(x, y) for x, y in points])


# comparison
def new_cells(start, final, macros):
    logic = []
    fill = []
    for name, (master, place) in final["components"].items():
        if name in start["components"]:
            continue
        if master not in macros:
            raise InputError(f"master {master} of new cell {name} is in none of the LEF files")
        if place is None:
            raise InputError(f"new cell {name} ({master}) is not placed")
        (fill if is_fill(master) else logic).append((name, master, place))
    return sorted(logic), sorted(fill)


def write_list(path, final_path, start_path, logic, fill, units):
    lines = [f"# Cells of {final_path} that {start_path} does not have",
             f"# {len(logic)} logic cells, {len(fill)} fill, decap and tap cells",
             "# name master kind x y orientation (placement origin in microns)"]
    for kind, cells in (("logic", logic), ("fill", fill)):
        for name, master, (x, y, orient) in cells:
            lines.append(f"{name} {master} {kind} {x / units:.3f} {y / units:.3f} {orient}")
    try:
        with open(path, "w") as handle:
            handle.write("\n".join(lines) + "\n")
    except OSError as error:
        raise InputError(f"cannot write {path}: {error.strerror}")


def spare_groups(final, spares_path, used_path):
    """The used spares and the others, each as (name, master, place)."""
    def names(path):
        try:
            with open(path) as handle:
                return [line.split()[0] for line in handle if line.strip() and not line.startswith("#")]
        except OSError as error:
            raise InputError(f"cannot read {path}: {error.strerror}")
    spares = names(spares_path)
    used = set(names(used_path)) if used_path else set()
    if not spares:
        raise InputError(f"{spares_path} names no spare")
    missing = sorted(set(spares) - set(final["components"])) + sorted(used - set(spares))
    if missing:
        raise InputError(f"spare {missing[0]} is not a spare of {final['design'] or 'the design'}")
    cells = {name: (name, *final["components"][name]) for name in spares}
    taken = [cells[name] for name in spares if name in used]
    free = [cells[name] for name in spares if name not in used]
    groups = [(f"used spare ({len(taken)})", taken)] if used_path else []
    groups.append((f"spare ({len(free)})", free))
    title = f"{len(spares)} spare cells, {len(taken)} of them used by the change (red)" if used_path \
        else f"{len(spares)} spare cells (red)"
    return groups, title


# picture
def footprint(master, place, macros):
    _, width, height = macros[master]
    if place[2] in TURNED:
        width, height = height, width
    return width, height


def core_box(final, sites):
    box = db.Box()
    for site, x, y, count_x, count_y, step_x, step_y in final["rows"]:
        if site not in sites:
            raise InputError(f"row site {site} is in none of the LEF files")
        units = final["units"]
        width, height = (round(size * units) for size in sites[site])
        box += db.Box(x, y, x + (count_x - 1) * step_x + width, y + (count_y - 1) * step_y + height)
    return box


def density_boxes(final, macros, die, scale):
    """Standard cell area by bin, as boxes by grey level with equal bins of a row merged."""
    units = final["units"]
    bin_size = max(1, round(BIN_PIXELS / scale * units))
    columns = -(-die.width() // bin_size)
    rows = -(-die.height() // bin_size)
    centres_x = []
    centres_y = []
    areas = []
    for name, (master, place) in final["components"].items():
        if place is None or is_fill(master):
            continue
        if master not in macros:
            raise InputError(f"master {master} of {name} is in none of the LEF files")
        if not macros[master][0].startswith("CORE"):
            continue
        width, height = footprint(master, place, macros)
        centres_x.append(place[0] + width * units / 2)
        centres_y.append(place[1] + height * units / 2)
        areas.append(width * height)
    area = np.zeros((rows, columns))
    column = np.clip(((np.array(centres_x) - die.left) // bin_size).astype(int), 0, columns - 1)
    row = np.clip(((np.array(centres_y) - die.bottom) // bin_size).astype(int), 0, rows - 1)
    np.add.at(area, (row, column), np.array(areas))
    level = np.digitize(area / (bin_size / units) ** 2, DENSITY_LEVELS) + 1
    level[area == 0] = 0

    boxes = {grey: [] for grey in range(1, len(GREYS) + 1)}
    for index in range(rows):
        start = 0
        values = level[index]
        for end in range(1, columns + 1):
            if end == columns or values[end] != values[start]:
                if values[start]:
                    boxes[values[start]].append(db.Box(die.left + start * bin_size, die.bottom + index * bin_size,
                                                       die.left + end * bin_size, die.bottom + (index + 1) * bin_size))
                start = end
    return boxes, len(areas)


# Marked groups: label, fill and frame colours, and cells as (name, master, place)
MARKER_STYLES = ((0xff0000, 0xc00000), (0x2060ff, 0x1030a0))


def draw(final, groups, title, macros, sites, width, out):
    units = final["units"]
    die_polygon = polygon_of(final["die"])
    die = die_polygon.bbox()
    core = core_box(final, sites)
    scale = (width - 2 * MARGIN_PIXELS) / (die.width() / units)
    pixel = units / scale
    band = 2 * LINE_PIXELS + MARGIN_PIXELS
    height = round(die.height() / units * scale + band + 2 * MARGIN_PIXELS)

    layout = db.Layout()
    layout.dbu = 1 / units
    top = layout.create_cell(final["design"] or "picture")
    styles = []

    def layer(number, fill_color, frame_color, dither, line_width=1):
        styles.append((number, fill_color, frame_color, dither, line_width))
        return layout.layer(number, 0)

    # cell density
    density, standard_cells = density_boxes(final, macros, die, scale)
    density_layers = []
    for grey, boxes in density.items():
        density_layers.append(layer(grey, GREYS[grey - 1], GREYS[grey - 1], 0, 0))
        shapes = top.shapes(density_layers[-1])
        for box in boxes:
            shapes.insert(box)

    # macros and keep-out
    macro_layer = layer(20, 0x9fb8e0, 0x1f3f8f, 0)
    blocks = 0
    block_masters = set()
    for name, (master, place) in final["components"].items():
        if place is None or not macros.get(master, ("",))[0].startswith("BLOCK"):
            continue
        block_width, block_height = footprint(master, place, macros)
        top.shapes(macro_layer).insert(db.Box(place[0], place[1], place[0] + round(block_width * units),
                                              place[1] + round(block_height * units)))
        blocks += 1
        block_masters.add(master)
    keepout_layer = layer(21, 0xd07020, 0xa04000, 5)
    for points in set(final["blockages"]):
        top.shapes(keepout_layer).insert(polygon_of(points))

    # outlines
    core_layer = layer(30, 0x000000, 0x20a020, 1)
    die_layer = layer(31, 0x000000, 0x000000, 1, 2)
    top.shapes(core_layer).insert(core)
    top.shapes(die_layer).insert(die_polygon)

    # marked cells, the first group's layer last so that it is drawn on top
    half = round(MARKER_PIXELS * pixel / 2)
    marker_layers = [None] * len(groups)
    for index in reversed(range(len(groups))):
        marker_layers[index] = layer(40 + index, *MARKER_STYLES[index], 0)
    for (label, cells), marker_layer in zip(groups, marker_layers):
        for name, master, place in cells:
            cell_width, cell_height = footprint(master, place, macros)
            x = place[0] + round(cell_width * units / 2)
            y = place[1] + round(cell_height * units / 2)
            top.shapes(marker_layer).insert(db.Box(x - half, y - half, x + half, y + half))

    # title and legend
    text_layer = layer(50, 0x000000, 0x000000, 0, 0)
    generator = db.TextGenerator.default_generator()
    magnification = TEXT_PIXELS * pixel / (generator.height() * generator.dbu() / layout.dbu)
    left = die.left
    first_line = die.top + MARGIN_PIXELS * pixel + LINE_PIXELS * pixel
    second_line = die.top + MARGIN_PIXELS * pixel
    title = f"{final['design'] or 'design'}: {title}"

    def text(string, x, y):
        region = generator.text(string, layout.dbu, magnification)
        region.transform(db.Trans(round(x), round(y)))
        top.shapes(text_layer).insert(region)
        return region.bbox().right

    text(title, left, first_line)
    x = left
    swatch = round(TEXT_PIXELS * pixel * 0.8)
    legend = tuple((marker_layer, label) for (label, cells), marker_layer in zip(groups, marker_layers)) + (
        (macro_layer, f"{', '.join(sorted(block_masters))} ({blocks})"),
        (keepout_layer, "keep-out"), (density_layers[2], f"standard cells ({standard_cells:,})"),
        (die_layer, "die"), (core_layer, "core"))
    for swatch_layer, label in legend:
        top.shapes(swatch_layer).insert(db.Box(round(x), round(second_line), round(x) + swatch, round(second_line) + swatch))
        x = text(label, x + swatch + 4 * pixel, second_line) + 14 * pixel

    # image
    view = lay.LayoutView()
    view.show_layout(layout, False)
    view.clear_layers()
    for number, fill_color, frame_color, dither, line_width in styles:
        properties = lay.LayerProperties()
        properties.source = f"{number}/0@1"
        properties.fill_color = fill_color
        properties.frame_color = frame_color
        properties.dither_pattern = dither
        properties.width = line_width
        view.insert_layer(view.end_layers(), properties)
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.max_hier()
    target = db.DBox(die.left / units - MARGIN_PIXELS / scale, die.bottom / units - MARGIN_PIXELS / scale,
                     die.right / units + MARGIN_PIXELS / scale, die.top / units + (band + MARGIN_PIXELS) / scale)
    view.save_image_with_options(out, width, height, 0, 1, 0, target, False)
    return blocks, standard_cells


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--start", help="DEF before the change")
    parser.add_argument("--final", required=True, help="routed DEF after the change")
    parser.add_argument("--lef", action="append", required=True, help="LEF file (repeat for each)")
    parser.add_argument("--out", required=True, help="PNG to write")
    parser.add_argument("--list", help="text file for the new cells")
    parser.add_argument("--spares", help="spare list (name master a line): marks the spares in place of new cells")
    parser.add_argument("--used", help="with --spares, the spares that a change uses (name first on a line)")
    parser.add_argument("--width", type=int, default=800, help="picture width in pixels")
    args = parser.parse_args()

    try:
        if args.width < 100:
            raise InputError(f"--width {args.width} is too small for a picture")
        macros, sites = read_lefs(args.lef)
        final = read_def(args.final, names_only=False)
        if args.spares:
            groups, title = spare_groups(final, args.spares, args.used)
        else:
            if not args.start or not args.list:
                raise InputError("--start and --list are needed unless --spares is given")
            start = read_def(args.start, names_only=True)
            if start["units"] != final["units"]:
                raise InputError(f"{args.start} and {args.final} have different DEF units")
            logic, fill = new_cells(start, final, macros)
            if not logic:
                raise InputError(f"{args.final} has no logic cell that {args.start} does not have")
            write_list(args.list, args.final, args.start, logic, fill, final["units"])
            groups = [("new logic cell", logic)]
            title = f"{len(logic)} new logic cells (red), {len(fill)} new fill, decap and tap cells (not drawn)"
        blocks, standard_cells = draw(final, groups, title, macros, sites, args.width, args.out)
    except InputError as error:
        print(f"eco1_picture: {error}", file=sys.stderr)
        return 1
    print(f"eco1_picture: {title}; {blocks} macros and {standard_cells} standard cells drawn in {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
