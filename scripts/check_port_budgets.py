#!/usr/bin/env python3
"""Holds every port to its budget under the hand-off SDC, mode by mode and
corner by corner. Each TOP.MODE.CORNER.written.txt file of the views holds
one port a line (name, direction, setup and hold slack in ps or INF, slew)
as timed with the hand-off SDC. A negative slack, an unreadable line or a
missing mode and corner fails."""

import argparse
import math
import pathlib
import re
import sys

NAME = re.compile(r"^(?P<top>[^.]+)\.(?P<mode>[^.]+)\.(?P<corner>[^.]+)\.written\.txt$")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("work", type=pathlib.Path, help="the views' work folder")
    parser.add_argument("--modes", nargs="+", default=["func", "shift"])
    parser.add_argument("--corners", nargs="+", default=["ss", "tt", "ff"])
    parser.add_argument("--out", type=pathlib.Path)
    args = parser.parse_args()

    lines = ["mode   corner ports   worst setup (ps)  at                 worst hold (ps)  at"]
    failures = []
    for mode in args.modes:
        for corner in args.corners:
            files = [path for path in args.work.glob(f"*.{mode}.{corner}.written.txt") if NAME.match(path.name)]
            if len(files) != 1:
                failures.append(f"{mode} {corner}: {len(files)} hand-off slack files in {args.work}")
                continue
            worst = {"setup": (math.inf, "-"), "hold": (math.inf, "-")}
            ports = 0
            for number, line in enumerate(files[0].read_text().splitlines(), 1):
                words = line.split()
                if len(words) != 5:
                    failures.append(f"{files[0]}:{number}: unreadable line: {line}")
                    continue
                ports += 1
                port = words[0]
                for kind, text in (("setup", words[2]), ("hold", words[3])):
                    value = float(text)
                    if value < worst[kind][0]:
                        worst[kind] = (value, port)
                    if value < 0:
                        failures.append(f"{mode} {corner}: {port} {kind} {value:.1f} ps")
            if ports == 0:
                failures.append(f"{files[0]}: no port")
            lines.append(f"{mode:6} {corner:6} {ports:5}   {worst['setup'][0]:16.1f}  {worst['setup'][1]:18} "
                         f"{worst['hold'][0]:15.1f}  {worst['hold'][1]}")

    lines += [f"FAIL: {failure}" for failure in failures]
    lines.append("PORT BUDGETS FAIL" if failures else "PORT BUDGETS PASS")
    report = "\n".join(lines) + "\n"
    if args.out:
        args.out.write_text(report)
    print(report, end="")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
