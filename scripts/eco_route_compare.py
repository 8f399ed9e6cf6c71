#!/usr/bin/env python3
"""Nets whose wiring differs between two DEFs of one block.

With --nets, every net that is not listed must be byte for byte the same,
and so must all text outside the NETS and VIAS sections; any other
difference fails. Without it the differences are only reported.
"""

import argparse
import sys

from eco_route_def import Def, DefError, read_names, split_net


def first_difference(one, other):
    for number, (left, right) in enumerate(zip(one.splitlines(), other.splitlines()), 1):
        if left != right:
            return f"line {number} of the piece: {left[:100]!r} against {right[:100]!r}"
    return "one piece is longer"


def compare(before, after, listed):
    faults = []
    rows = []

    pieces = ("before VIAS", "between VIAS and NETS", "after NETS")
    for piece, one, other in zip(pieces, before.outside(), after.outside()):
        if one != other:
            faults.append(f"text {piece} differs, {first_difference(one, other)}")

    for via in before.vias.names:
        if via not in after.vias.entries:
            faults.append(f"via {via} is missing")
        elif after.vias.entries[via] != before.vias.entries[via]:
            faults.append(f"via {via} is defined differently")
    added_vias = [via for via in after.vias.names if via not in before.vias.entries]

    old = set(before.nets.names)
    new = set(after.nets.names)
    for name in sorted(new - old):
        _, wiring = split_net(after.nets.entries[name])
        rows.append((name, "added", "wired" if wiring else "no wire"))
    for name in sorted(old - new):
        _, wiring = split_net(before.nets.entries[name])
        rows.append((name, "removed", "wired" if wiring else "no wire"))
    for name in before.nets.names:
        if name not in new:
            continue
        one = before.nets.entries[name]
        other = after.nets.entries[name]
        if one == other:
            continue
        head, wiring = split_net(one)
        other_head, other_wiring = split_net(other)
        change = []
        if head != other_head:
            change.append("connections")
        if wiring != other_wiring:
            change.append("wiring")
        if not change:
            change.append("layout of the entry")
        rows.append((name, "changed", " and ".join(change)))

    if listed is not None:
        for name in listed:
            if name not in old or name not in new:
                faults.append(f"listed net {name} is not in both DEFs")
        for name, kind, change in rows:
            if kind != "changed":
                faults.append(f"net {name} {kind}")
            elif name not in listed:
                faults.append(f"net {name} is not listed and its {change} changed")
            elif change != "wiring":
                faults.append(f"listed net {name}: its {change} changed")
    return rows, added_vias, faults


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--before", required=True)
    parser.add_argument("--after", required=True)
    parser.add_argument("--nets", help="nets allowed to change their wiring, one a line")
    parser.add_argument("--report", help="file for the table of changed nets")
    arguments = parser.parse_args()
    try:
        listed = read_names(arguments.nets) if arguments.nets else None
        rows, added_vias, faults = compare(Def(arguments.before), Def(arguments.after), listed)
    except (DefError, OSError) as error:
        print(f"eco_route_compare: FAIL: {error}", file=sys.stderr)
        return 1

    changed = sum(1 for _, kind, change in rows if kind == "changed" and "wiring" in change)
    rerouted = changed + sum(1 for _, kind, change in rows if kind != "changed" and change == "wired")
    lines = [f"before: {arguments.before}", f"after: {arguments.after}"]
    lines.append(f"nets rerouted: {rerouted} (wiring changed on {changed} nets in both files, the rest added or removed with wiring)")
    lines.append(f"nets added: {sum(1 for row in rows if row[1] == 'added')}, removed: {sum(1 for row in rows if row[1] == 'removed')}")
    lines.append(f"via definitions added: {len(added_vias)}")
    if listed is not None:
        lines.append(f"nets listed: {len(listed)}, faults: {len(faults)}")
    lines.append("")
    lines.append(f"{'net':<60} {'kind':<8} change")
    lines += [f"{name:<60} {kind:<8} {change}" for name, kind, change in rows]
    if faults:
        lines.append("")
        label = "FAIL" if listed is not None else "differs"
        lines += [f"{label}: {fault}" for fault in faults]
    text = "\n".join(lines) + "\n"
    if arguments.report:
        with open(arguments.report, "w") as handle:
            handle.write(text)
    summary = f"eco_route_compare: {rerouted} nets rerouted"
    if listed is None:
        print(summary)
        return 0
    if faults:
        for fault in faults[:20]:
            print(f"eco_route_compare: FAIL: {fault}", file=sys.stderr)
        if len(faults) > 20:
            print(f"eco_route_compare: {len(faults) - 20} more faults in the report", file=sys.stderr)
        return 1
    print(f"{summary}, all listed; every other net and all text outside NETS and VIAS unchanged")
    return 0


if __name__ == "__main__":
    sys.exit(main())
