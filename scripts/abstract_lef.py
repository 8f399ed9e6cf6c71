#!/usr/bin/env python3
"""Finish the block's LEF abstract from the final DEF.

The router's abstract gives the signal pins, the supply pins on the top
layer only and a blockage over the whole die on every layer in use. Here the
supply pins get every strap of the supply layers, those layers lose their
blanket blockage so that the chip's grid can reach the straps, and the
DEF's routing blockages (the keep-out) are written out as obstructions.
"""

import argparse
import pathlib
import re
import sys

POINT = r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)\s*\)"
STRIPE = re.compile(rf"(?:\+\s*ROUTED|NEW)\s+(\S+)\s+(\d+)\s+\+\s*SHAPE\s+STRIPE\s+{POINT}\s+{POINT}")
NET = re.compile(r"^\s*-\s+(\S+)\s")


def def_sections(path):
    """The DEF's units, die box, routing blockages and special wiring lines."""
    units, die, blockages, special = None, None, [], []
    section = None
    with open(path) as stream:
        for line in stream:
            if section is None:
                if line.startswith("UNITS DISTANCE MICRONS"):
                    units = int(line.split()[3])
                elif line.startswith("DIEAREA"):
                    die = [int(value) for value in re.findall(r"-?\d+", line)]
                elif line.startswith("BLOCKAGES"):
                    section = "BLOCKAGES"
                elif line.startswith("SPECIALNETS"):
                    section = "SPECIALNETS"
            elif line.startswith(f"END {section}"):
                section = None
            elif section == "BLOCKAGES":
                match = re.search(r"-\s*LAYER\s+(\S+).*?RECT\s*" + POINT + r"\s*" + POINT, line)
                if match:
                    blockages.append((match[1], *[int(value) for value in match.groups()[1:]]))
            elif section == "SPECIALNETS":
                special.append(line)
    if units is None or die is None:
        sys.exit(f"abstract_lef: {path} has no UNITS or DIEAREA")
    return units, die, blockages, special


def straps(special, nets, layers):
    """{net: [(layer, x0, y0, x1, y1)]} of the stripes on the given layers.
    Special wiring ends where its points end, without extension."""
    found = {net: [] for net in nets}
    net = None
    for line in special:
        match = NET.match(line)
        if match:
            net = match[1]
        stripe = STRIPE.search(line)
        if not stripe or net not in found or stripe[1] not in layers:
            continue
        layer, width = stripe[1], int(stripe[2])
        x0, y0, x1, y1 = (int(value) for value in stripe.groups()[2:])
        half = width // 2
        if y0 == y1:
            box = (min(x0, x1), y0 - half, max(x0, x1), y0 + half)
        elif x0 == x1:
            box = (x0 - half, min(y0, y1), x0 + half, max(y0, y1))
        else:
            sys.exit(f"abstract_lef: a diagonal stripe of {net}: {line.strip()}")
        found[net].append((layer, *box))
    return found


def microns(value, units):
    return f"{value / units:.4f}".rstrip("0").rstrip(".")


def rect_lines(boxes, units, indent):
    lines = []
    for layer in sorted({box[0] for box in boxes}, key=lambda name: int(name[1:])):
        lines.append(f"{indent}LAYER {layer} ;")
        for _, *box in sorted(b for b in boxes if b[0] == layer):
            lines.append(f"{indent}  RECT  {' '.join(microns(value, units) for value in box)} ;")
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("lef", type=pathlib.Path, help="the router's abstract")
    parser.add_argument("--def", dest="def_file", required=True, type=pathlib.Path)
    parser.add_argument("--supply-layers", nargs="+", default=["M8", "M9"])
    parser.add_argument("--out", required=True, type=pathlib.Path)
    args = parser.parse_args()

    units, die, blockages, special = def_sections(args.def_file)
    text = args.lef.read_text()
    supplies = re.findall(r"^  PIN (\S+)\n(?:(?!  END).*\n)*?\s*USE (?:POWER|GROUND) ;", text, re.M)
    if not supplies:
        sys.exit(f"abstract_lef: {args.lef} has no supply pin")
    found = straps(special, supplies, set(args.supply_layers))
    faults = [f"{net} has no strap on {layer}" for net in supplies for layer in args.supply_layers
              if not any(box[0] == layer for box in found[net])]
    if not blockages:
        faults.append(f"{args.def_file} has no routing blockage")
    if faults:
        sys.exit("abstract_lef: " + "; ".join(faults))

    # supply pins: every strap on the supply layers
    for net in supplies:
        block = re.search(rf"^  PIN {re.escape(net)}\n.*?^  END {re.escape(net)}\n", text, re.M | re.S)
        head = re.match(r"(.*?^    PORT\n)", block[0], re.M | re.S)[1]
        ours = {(box[0], *(microns(value, units) for value in box[1:])) for box in found[net]}
        layer = None
        for line in block[0].splitlines():
            match = re.match(r"\s*LAYER (\S+) ;", line) or re.match(r"\s*RECT\s+(\S+) (\S+) (\S+) (\S+) ;", line)
            if match and line.strip().startswith("LAYER"):
                layer = match[1]
            elif match and (layer, *(microns(round(float(value) * units), units) for value in match.groups())) not in ours:
                sys.exit(f"abstract_lef: {net} has a pin shape on {layer} that is no strap of the DEF: {line.strip()}")
        port = rect_lines(found[net], units, "      ")
        text = text.replace(block[0], head + "\n".join(port) + f"\n    END\n  END {net}\n")

    # obstructions: the blanket kept on every other layer, the keep-out added
    obs = re.search(r"^  OBS\n(.*?)^  END\n", text, re.M | re.S)
    if not obs:
        sys.exit(f"abstract_lef: {args.lef} has no OBS")
    kept, layer = [], None
    for line in obs[1].splitlines():
        match = re.match(r"\s*LAYER (\S+) ;", line)
        if match:
            layer = match[1]
        if layer not in args.supply_layers:
            kept.append(line)
    groups, current = {}, None
    for line in kept:
        match = re.match(r"\s*LAYER (\S+) ;", line)
        if match:
            current = match[1]
            groups.setdefault(current, [])
        elif current and line.strip():
            groups[current].append(line.strip())
    for name, *box in blockages:
        if name in args.supply_layers:
            continue
        groups.setdefault(name, []).append(f"RECT  {' '.join(microns(value, units) for value in box)} ;")
    body = []
    for name, rects in groups.items():
        body.append(f"    LAYER {name} ;")
        body += [f"     {rect}" for rect in rects]
    text = text.replace(obs[0], "  OBS\n" + "\n".join(body) + "\n  END\n")

    args.out.write_text(text)
    counts = ", ".join(f"{net} {len(found[net])}" for net in supplies)
    keepout = sorted({name for name, *_ in blockages})
    print(f"abstract_lef: {args.out}: supply straps as pins ({counts}), keep-out on {' '.join(keepout)}")


if __name__ == "__main__":
    main()
