#!/usr/bin/env python3
"""Figures of ECO 1 from the start and final DEFs: cells added, removed,
resized and moved, nets routed again, and the scan chain lengths."""

import argparse
import hashlib
import re
import sys

COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)(.*)$")
PLACE = re.compile(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")


def read_def(path):
    cells = {}
    wires = {}
    section = None
    current = None
    pending = ""
    digest = None
    segments = []

    def close_net():
        if current is not None:
            wires[current] = hashlib.sha1("\n".join(sorted(segments)).encode()).hexdigest() if segments else None

    with open(path) as handle:
        for line in handle:
            if line.startswith("COMPONENTS "):
                section = "components"
                continue
            if line.startswith("END COMPONENTS"):
                section = None
                continue
            if line.startswith("NETS "):
                section = "nets"
                continue
            if line.startswith("END NETS"):
                close_net()
                section = None
                continue
            if section == "components":
                pending += line
                if ";" not in line:
                    continue
                match = COMPONENT.match(pending.replace("\n", " "))
                pending = ""
                if not match:
                    raise SystemExit(f"{path}: unparsed component line {line.strip()}")
                name, master, rest = match.groups()
                place = PLACE.search(rest)
                cells[name] = (master, place.groups()[1:] if place else None)
            elif section == "nets":
                stripped = line.strip()
                if stripped.startswith("- "):
                    close_net()
                    current = stripped.split()[1]
                    segments = []
                    continue
                for part in re.split(r"\+\s*ROUTED|\bNEW\b", stripped):
                    part = part.strip().rstrip(";").strip()
                    if part and (part[0] == "M" or part.startswith("V")):
                        segments.append(part)
    if not cells or not wires:
        raise SystemExit(f"{path}: no components or nets read")
    return cells, wires


def chain_lengths(path):
    lengths = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"^chain (\d+) clock (\S+) .* length (\d+)", line)
            if match:
                lengths[int(match.group(1))] = (match.group(2), int(match.group(3)))
    if not lengths:
        raise SystemExit(f"{path}: no chains")
    return lengths


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--start", required=True)
    parser.add_argument("--final", required=True)
    parser.add_argument("--start-chains", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--fillers", required=True, help="fill cell masters, left out of the counts")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    fillers = set(args.fillers.split())
    start_cells, start_wires = read_def(args.start)
    final_cells, final_wires = read_def(args.final)

    def logic(cells):
        return {name: entry for name, entry in cells.items() if entry[0] not in fillers}

    start = logic(start_cells)
    final = logic(final_cells)
    added = sorted(set(final) - set(start))
    removed = sorted(set(start) - set(final))
    common = set(start) & set(final)
    resized = sorted(name for name in common if start[name][0] != final[name][0])
    moved = sorted(name for name in common if start[name][1] != final[name][1])
    rerouted = sorted(name for name, wire in final_wires.items()
                      if wire is not None and start_wires.get(name) != wire)
    fill_start = len(start_cells) - len(start)
    fill_final = len(final_cells) - len(final)

    lines = [
        f"start: {args.start}, {len(start)} cells and {fill_start} fill cells, {len(start_wires)} nets",
        f"final: {args.final}, {len(final)} cells and {fill_final} fill cells, {len(final_wires)} nets",
        f"cells added: {len(added)}",
        f"cells removed: {len(removed)}",
        f"cells resized: {len(resized)}",
        f"cells moved: {len(moved)}",
        f"nets rerouted: {len(rerouted)} (new nets and nets whose wiring differs)",
        f"nets removed: {len(set(start_wires) - set(final_wires))}",
    ]
    before = chain_lengths(args.start_chains)
    after = chain_lengths(args.chains)
    for chain in sorted(after):
        clock, length = after[chain]
        lines.append(f"chain {chain} {clock}: {before.get(chain, ('', 0))[1]} -> {length}")
    for title, names in (("added", added), ("removed", removed), ("resized", resized), ("moved", moved)):
        lines.append(f"{title} cells:")
        for name in names:
            lines.append(f"  {name} {final.get(name, start.get(name))[0]}")
    with open(args.out, "w") as out:
        out.write("\n".join(lines) + "\n")
    print("\n".join(lines[:8 + len(after)]))
    return 1 if moved else 0


if __name__ == "__main__":
    sys.exit(main())
