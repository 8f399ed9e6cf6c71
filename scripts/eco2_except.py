#!/usr/bin/env python3
"""Print the [frozen] except list of ECO 2 from the change's spare list: the
spares that the kept checks see as changes, each checked against the final
DEF. Those are the spare flops (new registers and clock sinks) and the
spare clock gates; sign-off refuses a name that matches no change, and the
spare gates and ties change neither the logic nor the clock trees."""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from eco1_except import SINK, names  # noqa: E402


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--spares", required=True, help="spare list: instance and master a line")
    parser.add_argument("--def", dest="final", required=True, help="the change's final DEF")
    args = parser.parse_args()

    spares = [name for name, master in names(args.spares) if SINK.match(master)]
    placed = set(re.findall(r"^\s*- (\S+) \S+ .*\+ PLACED", open(args.final).read(), re.M))
    missing = [name for name in spares if name not in placed]
    if missing:
        sys.exit(f"{args.final}: {len(missing)} spares not placed, such as {missing[0]}")
    print("except = [")
    for name in spares:
        print(f'  "{name}",')
    print("]")
    print(f"# {len(spares)} spare flops and clock gates", file=sys.stderr)


if __name__ == "__main__":
    main()
