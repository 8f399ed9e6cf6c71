#!/usr/bin/env python3
"""Write a grade's design description from a patched copy's: its own clock period and SDC."""
import argparse
import json
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("design", help="design.json of the patched copy")
    parser.add_argument("--clock", action="append", default=[], metavar="PORT=NS", help="period of a clock port")
    parser.add_argument("--sdc", action="append", default=[], help="the grade's SDC files, in order")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    design = json.load(open(args.design))
    clocks = {clock["port"]: clock for clock in design["clocks"]}
    for item in args.clock:
        port, _, period = item.partition("=")
        if port not in clocks:
            sys.exit(f"grade design: no clock port {port}")
        clocks[port]["period_ns"] = float(period)
        clocks[port]["target_ns"] = float(period)
    if args.sdc:
        design["flow"]["sdc"] = args.sdc

    with open(args.out, "w") as out:
        json.dump(design, out, indent=1)
        out.write("\n")


if __name__ == "__main__":
    main()
