#!/usr/bin/env python3
"""Holds the flow's last stage summary to zero slack and zero router markers.

The summary is the file that the layout stages write (lines such as
``extracted: setup_wns 25.2 ps`` or ``detailed: router violations 0``). We read
the last value of each figure. A negative slack or a router marker fails,
unless signoff/pending lists the project's own key for it.
"""

import argparse
import re
import sys

KEYS = {
    "setup_wns": "layout_setup",
    "setup_tns": "layout_setup",
    "hold_wns_ss": "layout_hold",
    "hold_tns_ss": "layout_hold",
    "hold_wns_ff": "layout_hold",
    "hold_tns_ff": "layout_hold",
    "router violations": "layout_router_drc",
    "between fixed shapes": "layout_router_drc",
    "antenna violations": "layout_antenna",
}


def pending_keys(path):
    keys = set()
    try:
        lines = open(path).read().splitlines()
    except FileNotFoundError:
        return keys
    for line in lines:
        line = line.strip()
        if line and not line.startswith("#"):
            keys.add(line.split()[0])
    return keys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("summary", help="a stage summary written by the layout flow")
    parser.add_argument("--pending", default="signoff/pending")
    parser.add_argument("--need", nargs="*", default=["setup_wns", "hold_wns_ff"],
                        help="figures that must be present")
    args = parser.parse_args()

    figures = {}
    pattern = re.compile(r"^(\w+):\s+(.+?)\s+(-?[0-9.]+)(\s+ps)?\s*$")
    for line in open(args.summary):
        match = pattern.match(line.strip())
        if not match:
            print(f"FAIL: unparsed line in {args.summary}: {line.rstrip()}")
            return 1
        figures[match[2]] = float(match[3])

    pending = pending_keys(args.pending)
    failures = [f"{name} missing from {args.summary}" for name in args.need if name not in figures]
    for name, value in figures.items():
        key = KEYS.get(name)
        bad = value < 0 if "wns" in name or "tns" in name else value > 0
        if key is None or not bad:
            print(f"ok    {name} {value:g}")
        elif key in pending:
            print(f"open  {name} {value:g} (listed in {args.pending} as {key})")
        else:
            failures.append(f"{name} {value:g}, and {args.pending} has no row {key}")
    for failure in failures:
        print(f"FAIL: {failure}")
    print("STAGE CHECK " + ("FAIL" if failures else "PASS"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
