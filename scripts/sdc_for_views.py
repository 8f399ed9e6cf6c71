#!/usr/bin/env python3
"""Write a mode's constraints for the hand-off views as a file that stands
alone: every port delay a number against its clock, with no source command
and no helper procedure.

The input is write_sdc's output after the clock tree. Port delays there count
from the clock arrival at a reference pin, and the arrival file gives that
pin's early and late rising arrival at the corner. Each delay takes the
arrival that is pessimistic for its check: an input delay becomes delay +
late (-max) or delay + early (-min), an output delay becomes delay - early
(-max) or delay - late (-min). With --no-driving-cells the set_driving_cell
lines are left out, for the timing model. Port slew limits pass through as
they are, and the count of set_max_transition lines is printed.
"""

import argparse
import pathlib
import re
import sys

PORT_DELAY = re.compile(
    r"^(?P<command>set_input_delay|set_output_delay) (?P<delay>-?\d+(?:\.\d+)?) "
    r"-clock \[get_clocks \{(?P<clock>[^}]+)\}\] -(?P<side>min|max) -add_delay "
    r"-reference_pin \[get_pins \{(?P<pin>[^}]+)\}\] (?P<ports>\[get_ports \{[^}]+\}\])$"
)
REFUSED = re.compile(r"-reference_pin|^\s*source\b|^\s*proc\b|at_mean_arrival|mean_clock_arrival|clock_tree_built")
DRIVER = re.compile(r"^\s*set_driving_cell\b")
SLEW_LIMIT = re.compile(r"^\s*set_max_transition\b")


def read_arrivals(path):
    arrivals = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if not line.strip():
            continue
        fields = line.split("\t")
        try:
            pin, clock, early, late = fields
            arrivals[(pin, clock)] = (float(early), float(late))
        except ValueError:
            sys.exit(f"sdc_for_views: {path}:{number}: unreadable line: {line}")
    if not arrivals:
        sys.exit(f"sdc_for_views: {path} holds no arrival")
    return arrivals


def commands(lines):
    """Lines joined across trailing backslashes, one command an entry."""
    command = []
    for line in lines:
        command.append(line)
        if not line.endswith("\\"):
            yield "\n".join(command)
            command = []
    if command:
        yield "\n".join(command)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("sdc", type=pathlib.Path, help="write_sdc output, or a file this script wrote")
    parser.add_argument("--arrivals", type=pathlib.Path, help="reference pin, clock, early and late arrival (ps), tab-separated")
    parser.add_argument("--no-driving-cells", action="store_true")
    parser.add_argument("--title", required=True, help="first line of the written file")
    parser.add_argument("--out", required=True, type=pathlib.Path)
    args = parser.parse_args()

    arrivals = read_arrivals(args.arrivals) if args.arrivals else {}
    lines = args.sdc.read_text().splitlines()

    # write_sdc's own banner names the tool and its libraries; the title
    # line replaces it
    while lines and lines[0].startswith("#"):
        lines.pop(0)

    text, resolved, dropped, slew_limits, faults = [], 0, 0, 0, []
    for command in commands(lines):
        match = PORT_DELAY.match(command)
        if match:
            key = (match["pin"], match["clock"])
            if key not in arrivals:
                faults.append(f"no arrival of {match['clock']} at {match['pin']}")
                continue
            early, late = arrivals[key]
            delay = float(match["delay"])
            if match["command"] == "set_input_delay":
                value = delay + (late if match["side"] == "max" else early)
            else:
                value = delay - (early if match["side"] == "max" else late)
            text.append(f"{match['command']} {value:.4f} -clock [get_clocks {{{match['clock']}}}] "
                        f"-{match['side']} -add_delay {match['ports']}")
            resolved += 1
        elif DRIVER.match(command) and args.no_driving_cells:
            dropped += 1
        elif REFUSED.search(command):
            faults.append(f"left unresolved: {command}")
        else:
            slew_limits += bool(SLEW_LIMIT.match(command))
            text.append(command)

    if args.arrivals and not resolved:
        faults.append("no port delay with a reference pin found")
    if args.no_driving_cells and not dropped:
        faults.append("no set_driving_cell found to leave out")
    if faults:
        for fault in faults[:20]:
            print(f"sdc_for_views: {fault}")
        sys.exit(f"sdc_for_views: {len(faults)} faults in {args.sdc}")

    header = [f"# {args.title}",
              f"# Written by scripts/sdc_for_views.py from {args.sdc.name}.",
              "set_cmd_units -time ps -capacitance fF"]
    args.out.parent.mkdir(parents=True, exist_ok=True)
    args.out.write_text("\n".join(header + text) + "\n")
    print(f"sdc_for_views: {args.out}: {resolved} port delays made numbers, {dropped} set_driving_cell lines left out, "
          f"{slew_limits} set_max_transition lines kept")


if __name__ == "__main__":
    main()
