"""Check a routed DEF against its keep-out: no wire or via, signal or
supply, on a layer inside that layer's blockage, and no cell inside a
placement blockage. Only the layers given are checked; wires count with a
margin for their half width and via enclosures."""

import argparse
import re
import sys

POINT = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)")
VIA_LAYERS = re.compile(r"VIA(\d)(\d)", re.IGNORECASE)


def statements(text, section):
    match = re.search(rf"^{section}\b.*?^END {section}\b", text, re.S | re.M)
    if not match:
        return []
    body = match.group(0).split("\n", 1)[1]
    return [item.strip() for item in body.split(";") if item.strip()]


def inside(box, x, y, margin):
    return box[0] - margin < x < box[2] + margin and box[1] - margin < y < box[3] + margin


def segment_hits(box, a, b, margin):
    x0, x1 = sorted((a[0], b[0]))
    y0, y1 = sorted((a[1], b[1]))
    return x0 < box[2] + margin and x1 > box[0] - margin and y0 < box[3] + margin and y1 > box[1] - margin


def routed_items(statement):
    """(layer, width, points, via) for each ROUTED or NEW part of a net
    statement; width is 0 where the part gives none, as in regular nets."""
    for part in re.split(r"\+\s*(?:ROUTED|FIXED|COVER|SHIELD\s+\S+)|\bNEW\b", statement)[1:]:
        words = part.split()
        if not words:
            continue
        layer = words[0]
        width = int(words[1]) if len(words) > 1 and words[1].isdigit() else 0
        points, last = [], None
        for match in POINT.finditer(part):
            x = last[0] if match.group(1) == "*" else int(match.group(1))
            y = last[1] if match.group(2) == "*" else int(match.group(2))
            last = (x, y)
            points.append(last)
        tail = part[part.rfind(")") + 1:].split() if ")" in part else []
        via = next((word for word in tail if VIA_LAYERS.search(word)), None)
        yield layer, width, points, via


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--layers", nargs="+", default=["M1", "M2", "M3", "M4"])
    parser.add_argument("--margin-um", type=float, default=0.012)
    args = parser.parse_args()

    text = open(args.def_file).read()
    units = int(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text).group(1))
    margin = args.margin_um * units

    layer_boxes, place_boxes = {}, []
    for item in statements(text, "BLOCKAGES"):
        rects = [tuple(int(v) for v in rect) for rect in re.findall(r"RECT\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", item)]
        layer = re.search(r"-\s*LAYER\s+(\S+)", item)
        if layer and layer.group(1) in args.layers:
            layer_boxes.setdefault(layer.group(1), []).extend(rects)
        elif re.search(r"-\s*PLACEMENT", item):
            place_boxes.extend(rects)
    if not any(layer_boxes.values()):
        sys.exit(f"check_keepout: {args.def_file} has no blockage on {', '.join(args.layers)}; nothing to check against")

    faults = []
    for section in ("NETS", "SPECIALNETS"):
        for statement in statements(text, section):
            name = statement.split()[1] if statement.startswith("-") else "?"
            for layer, width, points, via in routed_items(statement):
                reach = max(margin, width / 2)
                layers = {layer}
                if via:
                    low, high = VIA_LAYERS.search(via).groups()
                    layers = {f"M{low}", f"M{high}"}
                for each in layers & layer_boxes.keys():
                    for box in layer_boxes[each]:
                        hit = any(inside(box, *point, reach) for point in points) if len(points) < 2 else \
                            any(segment_hits(box, a, b, reach) for a, b in zip(points, points[1:]))
                        if hit:
                            faults.append(f"{section.lower()} {name} on {each} inside the blockage {box}")

    for statement in statements(text, "COMPONENTS"):
        match = re.match(r"-\s+(\S+)\s+(\S+).*?\+\s*(?:PLACED|FIXED|FIRM)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement, re.S)
        if not match:
            continue
        name, master, x, y = match.group(1), match.group(2), int(match.group(3)), int(match.group(4))
        for box in place_boxes:
            if inside(box, x, y, 0):
                faults.append(f"cell {name} ({master}) inside the placement blockage {box}")

    boxes = {layer: [[round(v / units, 3) for v in box] for box in found] for layer, found in layer_boxes.items()}
    print(f"check_keepout: blockages {boxes}, placement {len(place_boxes)}")
    for fault in faults[:50]:
        print(f"  {fault}")
    if faults:
        sys.exit(f"check_keepout: {len(faults)} faults in {args.def_file}")
    print(f"check_keepout: {args.def_file}: nothing inside the keep-out")


if __name__ == "__main__":
    main()
