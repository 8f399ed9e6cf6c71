#!/usr/bin/env python3
"""List the spares that ECO 3 uses, each with its master and the function
that it serves, from the edit stage's list, and check that the change uses
the three spare flops of the plan."""

import argparse
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--used", required=True, help="the edit stage's list: instance, master, function")
    args = parser.parse_args()

    used = []
    for number, line in enumerate(open(args.used), 1):
        if not line.strip() or line.startswith("#"):
            continue
        words = line.split(maxsplit=2)
        if len(words) != 3:
            sys.exit(f"{args.used}:{number}: unreadable line: {line.rstrip()}")
        used.append([word.strip() for word in words])
    if not used:
        sys.exit(f"{args.used}: no spare")

    for name, master, function in used:
        print(f"{name:28} {master:22} {function}")
    flops = [name for name, master, function in used if master.startswith("SDF")]
    if len(flops) != 3:
        sys.exit(f"{args.used}: {len(flops)} spare flops, where the change uses 3")
    print(f"{len(used)} spares used, {len(flops)} of them flops: {' '.join(flops)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
