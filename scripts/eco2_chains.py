#!/usr/bin/env python3
"""Hold the scan flops of a DEF to the chain list and the spare rule.

Every scan flop must be in a chain, except a spare: a cell of the spare
list, named with the spare prefix, whose D, SI and SE are each on a net
driven by a low tie cell. A spare may not be in a chain. Every miss is
printed, and the script exits 1 if there is any.
"""

import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_floorplan import Misses, plain, read_def, read_lef, read_settings  # noqa: E402

TIED_PINS = ("D", "SI", "SE")


def read_chains(path):
    flops = set()
    chains = 0
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if words[0] == "chain":
                chains += 1
            else:
                flops.add(words[0])
    if not chains or not flops:
        raise SystemExit(f"{path}: no chain read")
    return flops


def read_spares(path):
    spares = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if len(words) != 2:
                raise SystemExit(f"{path}:{number}: unreadable line: {line.rstrip()}")
            spares[plain(words[0])] = words[1]
    if not spares:
        raise SystemExit(f"{path}: no spare read")
    return spares


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--platform", required=True, help="platform folder with lef/")
    parser.add_argument("--chains", required=True)
    parser.add_argument("--spares", required=True, help="spare list: instance and master a line")
    parser.add_argument("--settings", default="flow/settings.tcl")
    parser.add_argument("--prefix", default="spare_")
    parser.add_argument("--tie", default="TIELO")
    parser.add_argument("--used", help="spares that a change uses (instance first on a line): their flops must be in a chain")
    arguments = parser.parse_args()

    settings = read_settings(arguments.settings, ["flow"])
    lefs = [f"{arguments.platform}/lef/{name}" for name in settings[("flow", "cell_lefs")].split()]
    macros, _ = read_lef(lefs)
    design = read_def(arguments.layout)
    chained = read_chains(arguments.chains)
    spares = read_spares(arguments.spares)
    misses = Misses()

    components = {plain(name): item for name, item in design["components"].items()}
    pin_net = {}
    driver = {}
    for net, pins in design["nets"].items():
        for inst, pin in pins:
            if inst == "PIN":
                continue
            inst = plain(inst)
            pin_net[(inst, pin)] = net
            if macros[components[inst][0]]["pins"].get(pin) == "OUTPUT":
                driver[net] = inst

    missing = sorted(name for name in spares if name not in components)
    misses.check(not missing, f"{len(spares)} spares of the list in the DEF ({len(missing)} missing"
                 + (f", such as {missing[0]})" if missing else ")"))

    flops = sorted(name for name, item in components.items() if item[0].startswith("SDF"))
    out_of_chains = [name for name in flops if name not in chained]
    spare_flops = []
    functional = []
    for name in out_of_chains:
        untied = [pin for pin in TIED_PINS
                  if not components.get(driver.get(pin_net.get((name, pin))), ("",))[0].startswith(arguments.tie)]
        if name in spares and name.startswith(arguments.prefix) and not untied:
            spare_flops.append(name)
        else:
            reason = "not a spare" if name not in spares or not name.startswith(arguments.prefix) else \
                f"{', '.join(untied)} not tied low"
            functional.append(f"{name} ({reason})")
    used = set()
    if arguments.used:
        used = {line.split()[0] for line in open(arguments.used) if line.strip() and not line.startswith("#")}
        missing = sorted(used - set(spares))
        if missing:
            sys.exit(f"eco2_chains: {missing[0]} of {arguments.used} is no spare of {arguments.spares}")
    chained_spares = sorted(name for name in spares if name in chained and name not in used)
    unchained_used = sorted(name for name in used if name in spare_flops)

    print(f"info  {len(flops)} scan flops, {len(flops) - len(out_of_chains)} in chains, {len(out_of_chains)} out")
    misses.check(not functional, f"every scan flop out of the chains is a spare tied low on D, SI and SE "
                 f"({len(spare_flops)} spares, {len(functional)} others"
                 + (f", such as {functional[0]})" if functional else ")"))
    misses.check(not chained_spares, f"no unused spare in a chain ({len(chained_spares)} in one)")
    if arguments.used:
        misses.check(not unchained_used, f"every used spare flop in a chain ({len(unchained_used)} out)")

    if misses.items:
        print(f"FAIL  {len(misses.items)} misses")
        return 1
    print("PASS  scan flops in chains or tied spares")
    return 0


if __name__ == "__main__":
    sys.exit(main())
