#!/usr/bin/env python3
"""Clock power of the spare flops at TT, from the Liberty: the internal
energy of the flop's CLK pin for the state that the ties hold (D, SI and SE
low, so QN high), and the charge of the pin itself, at each clock's rate."""

import argparse
import re
import sys

STATE = {"D": False, "SI": False, "SE": False, "QN": True}


def cell_text(path, cell):
    text = open(path).read()
    start = text.find(f"cell ({cell})")
    if start < 0:
        sys.exit(f"{path}: no cell {cell}")
    end = text.find("\n  cell (", start + 1)
    return text[start:end if end > 0 else len(text)]


def pin_text(cell, pin):
    start = cell.find(f"pin ({pin})")
    if start < 0:
        sys.exit(f"no pin {pin}")
    end = cell.find("\n    pin (", start + 1)
    return cell[start:end if end > 0 else len(cell)]


def holds(condition):
    expression = condition.replace("!", " not ").replace("*", " and ").replace("+", " or ")
    for name, value in STATE.items():
        expression = re.sub(rf"\b{name}\b", str(value), expression)
    if re.search(r"[A-Za-z_]\w*", re.sub(r"\b(not|and|or|True|False)\b", "", expression)):
        sys.exit(f"unparsed condition {condition}")
    return eval(expression)


def table_value(block, slew):
    index = re.search(r'index_1 \("([^"]+)"\)', block)
    values = re.search(r'values \(\s*\\?\s*"([^"]+)"', block)
    if not values:
        sys.exit(f"no values in {block[:80]}")
    numbers = [float(value) for value in values.group(1).split(",")]
    if not index:
        return numbers[0]
    points = [float(value) for value in index.group(1).split(",")]
    nearest = min(range(len(points)), key=lambda position: abs(points[position] - slew))
    return numbers[nearest]


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--lib", required=True, help="sequential Liberty at TT")
    parser.add_argument("--cell", default="SDFHx1_ASAP7_75t_R")
    parser.add_argument("--spares", required=True, help="spare list")
    parser.add_argument("--report", required=True, help="the spare stage's report, with each flop's clock")
    parser.add_argument("--sdc", required=True, help="functional constraints, for the clock periods (ps)")
    parser.add_argument("--slew", type=float, default=20.0, help="clock slew at the flops (ps)")
    parser.add_argument("--volts", type=float, default=0.7)
    args = parser.parse_args()

    clock = pin_text(cell_text(args.lib, args.cell), "CLK")
    capacitance = float(re.search(r"\n\s*capacitance : ([0-9.]+);", clock).group(1))
    energy = {"rise": [], "fall": []}
    for block in clock.split("internal_power ()")[1:]:
        when = re.search(r'when : "([^"]+)"', block)
        if when and not holds(when.group(1)):
            continue
        for edge in energy:
            part = re.search(rf"{edge}_power \([^)]*\) \{{(.*?)\}}", block, re.S)
            if part:
                energy[edge].append(table_value(part.group(1), args.slew))
    if not energy["rise"] or not energy["fall"]:
        sys.exit(f"{args.lib}: no internal power of {args.cell}/CLK for the tied state")
    # Several arcs can match one state; the largest is taken.
    internal = max(energy["rise"]) + max(energy["fall"])

    sdc = open(args.sdc).read()
    periods = {}
    for variable, value in re.findall(r"^set (\w+_period) (\d+)", sdc, re.M):
        periods[variable] = float(value)
    ports = {}
    for variable, port in re.findall(r"create_clock -name \S+ -period \$(\w+) \[get_ports (\w+)\]", sdc):
        ports[port] = periods[variable]
    if not ports:
        sys.exit(f"{args.sdc}: no clock read")

    spares = {line.split()[0] for line in open(args.spares) if line.strip() and not line.startswith("#")}
    flops = re.findall(r"^\s+(\S+)\s+CLK on \S+\s+\((\w+)\)", open(args.report).read(), re.M)
    flops = [(name, port) for name, port in flops if name in spares]
    if not flops:
        sys.exit(f"{args.report}: no spare flop with its clock")

    print(f"{args.cell} CLK at TT, {args.slew:.0f} ps slew, D, SI and SE low: internal {internal:.3f} fJ a cycle, "
          f"pin {capacitance:.3f} fF, {capacitance * args.volts ** 2:.3f} fJ a cycle at {args.volts} V")
    total = 0.0
    for port, period in sorted(ports.items()):
        count = sum(1 for _, flop_port in flops if flop_port == port)
        each = (internal + capacitance * args.volts ** 2) / period * 1e3
        total += count * each
        print(f"{port}: {count} spare flops at {1e3 / period:.3f} GHz, {each:.3f} uW each, {count * each:.2f} uW")
    print(f"spare flops: {len(flops)}, clock power {total:.2f} uW at TT (without the leaf wire they add)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
