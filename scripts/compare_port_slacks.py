#!/usr/bin/env python3
"""Compare the port slacks that the hand-off SDC gives with those of the
project's own constraints, mode by mode and corner by corner.

Each reference file (TOP.MODE.CORNER.reference.txt) has a twin timed with the
hand-off SDC (TOP.MODE.CORNER.written.txt), and both have a .nocredit.txt
twin timed without common-path credit. Each file holds one port a line:
name, direction, setup slack and hold slack in ps, or INF where the port is
not timed, and the slew at the port in ps.

Without the credit every port must agree on both sides within the
tolerance. With it, the project's constraints earn credit for the clock path
that their reference pin shares with the launching register, so the
hand-off SDC may show less slack there but never more. Slews must agree
within the tolerance, and the report gives the largest output slew.
"""

import argparse
import math
import pathlib
import re
import sys

NAME = re.compile(r"^(?P<top>[^.]+)\.(?P<mode>[^.]+)\.(?P<corner>[^.]+)\.reference\.txt$")


def read_slacks(path):
    slacks = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        words = line.split()
        if len(words) != 5:
            raise ValueError(f"{path}:{number}: unreadable line: {line}")
        port, direction, setup, hold, slew = words
        slacks[port] = (direction, float(setup), float(hold), float(slew))
    if not slacks:
        raise ValueError(f"{path}: no port")
    return slacks


def difference(reference, written):
    if math.isinf(reference) or math.isinf(written):
        return 0.0 if reference == written else math.inf
    return written - reference


def compare(reference_path, written_path, tolerance, one_sided):
    """Ports compared, timed ends by side, largest difference by side
    {side: (delta, port)}, and the faults."""
    reference = read_slacks(reference_path)
    written = read_slacks(written_path)
    faults = [f"{port}: missing from {written_path.name}" for port in sorted(set(reference) - set(written))]
    faults += [f"{port}: missing from {reference_path.name}" for port in sorted(set(written) - set(reference))]
    worst = {"setup": (0.0, ""), "hold": (0.0, "")}
    timed = {"setup": 0, "hold": 0}
    for port in sorted(set(reference) & set(written)):
        direction, *expected, slew = reference[port]
        # A copy of a written file with the slew of sk_tdata[3] raised
        # failed here, on that port alone.
        if abs(written[port][3] - slew) > tolerance:
            faults.append(f"{port} ({direction}) slew: {slew} ps by the project's constraints, "
                          f"{written[port][3]} ps by the hand-off SDC")
        for side, value, got in zip(("setup", "hold"), expected, written[port][1:3]):
            delta = difference(value, got)
            if not math.isinf(value):
                timed[side] += 1
            if abs(delta) > abs(worst[side][0]):
                worst[side] = (delta, port)
            # A copy of the func ss file with the setup output delay of
            # desc_ready 5 ps larger failed here, on that port alone.
            if (delta > tolerance) if one_sided else (abs(delta) > tolerance):
                faults.append(f"{port} ({direction}) {side}: {value} ps by the project's constraints, "
                              f"{got} ps by the hand-off SDC")
    return len(reference), timed, worst, faults


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("references", nargs="+", type=pathlib.Path)
    parser.add_argument("--tolerance", type=float, default=0.01, help="ps")
    parser.add_argument("--out", required=True, type=pathlib.Path)
    args = parser.parse_args()

    rows, faults = [], []
    for path in sorted(args.references):
        match = NAME.match(path.name)
        if not match:
            sys.exit(f"compare_port_slacks: {path.name} is not named TOP.MODE.CORNER.reference.txt")
        label = f"{match['mode']} {match['corner']}"
        written = path.with_name(path.name.replace(".reference.txt", ".written.txt"))
        try:
            ports, timed, flat, found = compare(path.with_suffix(".nocredit.txt"),
                                                written.with_suffix(".nocredit.txt"), args.tolerance, False)
            faults += [f"{label}, no credit: {fault}" for fault in found]
            _, _, credit, found = compare(path, written, args.tolerance, True)
            faults += [f"{label}, with credit: {fault}" for fault in found]
            written_slacks = read_slacks(written)
            worst_slack = {side: min(entry[index] for entry in written_slacks.values())
                           for side, index in (("setup", 1), ("hold", 2))}
            outputs = [(entry[3], port) for port, entry in written_slacks.items() if entry[0] == "output"]
            if not outputs:
                raise ValueError(f"{written}: no output port")
            output_slew = max(outputs)
        except (OSError, ValueError) as error:
            sys.exit(f"compare_port_slacks: {error}")
        rows.append((match["mode"], match["corner"], ports, timed, flat, credit, worst_slack, output_slew))

    lines = [f"Port slacks of the hand-off SDC against the project's constraints, tolerance {args.tolerance} ps",
             "",
             f"{'mode':<6} {'corner':<6} {'ports':>5} {'setup':>6} {'hold':>6} {'|d| setup':>10} {'|d| hold':>9} "
             f"{'credit setup':>13} {'credit hold':>12} {'setup':>8} {'hold':>8} {'out slew':>9}"]
    for mode, corner, ports, timed, flat, credit, worst_slack, output_slew in rows:
        lines.append(f"{mode:<6} {corner:<6} {ports:>5} {timed['setup']:>6} {timed['hold']:>6} "
                     f"{abs(flat['setup'][0]):>10.4f} {abs(flat['hold'][0]):>9.4f} "
                     f"{-credit['setup'][0]:>13.2f} {-credit['hold'][0]:>12.2f} "
                     f"{worst_slack['setup']:>8.2f} {worst_slack['hold']:>8.2f} {output_slew[0]:>9.2f}")
    lines += ["",
              "|d|: largest difference at any port without common-path credit. credit: largest slack that the",
              "project's constraints gain over the hand-off SDC with it. setup, hold: worst port slack by the",
              "hand-off SDC with credit, in ps. out slew: largest slew at an output port by the hand-off SDC, in ps.",
              ""]
    for mode, corner, _, _, _, credit, _, output_slew in rows:
        lines.append(f"largest credit at {mode} {corner}: setup at {credit['setup'][1] or '-'}, hold at {credit['hold'][1] or '-'}; "
                     f"largest output slew at {output_slew[1]}")
    lines.append("")
    lines += [f"FAIL: {fault}" for fault in faults[:100]]
    if len(faults) > 100:
        lines.append(f"... and {len(faults) - 100} more")
    lines.append(f"PORT SLACKS {'FAIL' if faults else 'PASS'} ({len(rows)} modes and corners, {len(faults)} differences)")
    report = "\n".join(lines) + "\n"
    args.out.parent.mkdir(parents=True, exist_ok=True)
    args.out.write_text(report)
    print(report, end="")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
