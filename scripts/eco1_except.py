#!/usr/bin/env python3
"""Print the [frozen] except list of ECO 1 from the change's lists: every
cell that the netlist stage removed, and every new clock sink or clock cell
(the new flops, the new clock gate and the buffer behind it)."""

import argparse
import re
import sys

SINK = re.compile(r"^(SDF|DFF|ICG)")


def names(path):
    entries = []
    for number, line in enumerate(open(path), 1):
        if not line.strip() or line.startswith("#"):
            continue
        words = line.split()
        if len(words) != 2:
            sys.exit(f"{path}:{number}: unreadable line: {line.rstrip()}")
        entries.append((words[0].replace("\\", ""), words[1]))
    if not entries:
        sys.exit(f"{path}: no cell")
    return entries


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--removed", required=True)
    parser.add_argument("--added", required=True)
    parser.add_argument("--def", dest="final", required=True, help="the change's final DEF, for the clock buffers")
    parser.add_argument("--clock-prefix", default="eco1_count_clock_buffer")
    args = parser.parse_args()

    removed = [name for name, _ in names(args.removed)]
    sinks = [name for name, master in names(args.added) if SINK.match(master)]
    buffers = sorted(set(re.findall(rf"- ({re.escape(args.clock_prefix)}\S*) ", open(args.final).read())))
    if not buffers:
        sys.exit(f"{args.final}: no cell named {args.clock_prefix}*")
    print("except = [")
    for name in removed + sinks + buffers:
        print(f'  "{name}",')
    print("]")
    print(f"# {len(removed)} removed, {len(sinks)} new sinks and clock gates, {len(buffers)} clock buffers",
          file=sys.stderr)


if __name__ == "__main__":
    main()
