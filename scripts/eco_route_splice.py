#!/usr/bin/env python3
"""Copy the wiring of the listed nets from the scratch routing DEF into the patched DEF."""

import argparse
import re
import sys

from eco_route_def import Def, DefError, read_names, split_net, via_names


CONNECTION = re.compile(r"\(\s*\S+\s+\S+\s*\)")


def splice(patched, routed, names):
    for name in names:
        if name not in patched.nets.entries:
            raise DefError(f"{patched.path}: no net {name}")
        if name not in routed.nets.entries:
            raise DefError(f"{routed.path}: no net {name}, or it was written as a special net")

    # The connections of a listed net must read the same in both files, so
    # that only its wiring changes.
    wiring = {}
    for name in names:
        head, _ = split_net(patched.nets.entries[name])
        routed_head, routed_wiring = split_net(routed.nets.entries[name])
        if head != routed_head:
            raise DefError(f"net {name}: connections or properties differ between the patched and the scratch DEF")
        if not routed_wiring and len(CONNECTION.findall(head)) > 1:
            raise DefError(f"net {name}: no wiring in {routed.path}")
        wiring[name] = routed_wiring

    # vias that the new wiring takes from the scratch DEF's definitions
    added = []
    for name in names:
        for via in sorted(via_names(wiring[name], routed.vias.entries)):
            text = routed.vias.entries[via]
            if via in patched.vias.entries:
                if patched.vias.entries[via].split() != text.split():
                    raise DefError(f"via {via} is defined differently in the patched and the scratch DEF")
            elif via not in added:
                added.append(via)

    before, between, after = patched.outside()
    out = [before, f"VIAS {patched.vias.declared + len(added)} ;\n"]
    out += [patched.vias.entries[via] for via in patched.vias.names]
    out += [routed.vias.entries[via] for via in added]
    out += [between, patched.lines[patched.nets.head]]
    for name in patched.nets.names:
        entry = patched.nets.entries[name]
        if name in wiring and wiring[name]:
            head, _ = split_net(entry)
            entry = head + wiring[name]
        elif name in wiring:
            # A net left with one pin keeps no wire.
            entry = routed.nets.entries[name]
        out.append(entry)
    out.append(after)
    return "".join(out), added


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--patched", required=True, help="patched DEF, the stage's input")
    parser.add_argument("--routed", required=True, help="DEF of the scratch session after routing")
    parser.add_argument("--nets", required=True, help="listed nets, one a line")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()
    try:
        names = read_names(arguments.nets)
        patched = Def(arguments.patched)
        routed = Def(arguments.routed)
        text, added = splice(patched, routed, names)
    except (DefError, OSError) as error:
        print(f"eco_route_splice: FAIL: {error}", file=sys.stderr)
        return 1
    with open(arguments.out, "w", encoding="latin-1", newline="") as handle:
        handle.write(text)
    print(f"eco_route_splice: wiring of {len(names)} nets written to {arguments.out}, {len(added)} via definitions added")
    return 0


if __name__ == "__main__":
    sys.exit(main())
