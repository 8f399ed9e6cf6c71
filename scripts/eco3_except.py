#!/usr/bin/env python3
"""Print the [frozen] except list of ECO 3 from the change's list of used
spares, each name with the function that it serves, and the spare flops
that the status crossing's entry must name."""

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

    print("except = [")
    for name, master, function in used:
        print(f'  "{name}",  # {master}, {function}')
    print("]")
    flops = [name for name, master, function in used if master.startswith("SDF")]
    print()
    print("# spare flops of the status crossing:")
    for name, master, function in used:
        if master.startswith("SDF") and "status" in function:
            print(f'#   "{name}"  ({function})')
    if len(flops) != 3:
        sys.exit(f"{args.used}: {len(flops)} spare flops, where the change uses 3")
    return 0


if __name__ == "__main__":
    sys.exit(main())
