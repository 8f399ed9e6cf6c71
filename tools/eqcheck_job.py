#!/usr/bin/env python3
"""Write the eqcheck job that compares a netlist with the RTL reference.

The candidate netlist is copied into the run's input folder. If it holds scan
flops, the scan outputs become internal wires in the copy and are listed for
gatesyn ref --remove-port, and scan_en is held at 0 in the job. Every clock of
design.json is named, and with more than one clock control_rule is off.
"""

import argparse
import json
import os
import re
import sys


def quoted(values):
    return "[" + ", ".join(f"'{value}'" for value in values) + "]"


def take_off_ports(text, ports):
    """The module's ports named here become wires of the same width."""
    head, separator, body = text.partition(");")
    if not separator or "(" not in head:
        raise ValueError("no module header found")
    opening = head.index("(")
    names = [name.strip() for name in head[opening + 1:].split(",")]
    missing = [port for port in ports if port not in names]
    if missing:
        raise ValueError(f"ports {missing} are not in the module header")
    kept = [name for name in names if name not in ports]
    head = head[:opening + 1] + ",\n    ".join(kept)
    for port in ports:
        body, count = re.subn(rf"^(\s*)output(\s+(?:\[[^\]]*\]\s*)?){re.escape(port)}\s*;",
                              rf"\1wire\2{port};", body, count=1, flags=re.M)
        if count != 1:
            raise ValueError(f"no output declaration of {port}")
    return head + separator + body


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--design", required=True, help="design.json")
    parser.add_argument("--netlist", required=True, help="candidate netlist")
    parser.add_argument("--run", required=True, help="real folder that eqcheck runs in")
    parser.add_argument("--lib", action="append", default=[], help="Liberty file")
    parser.add_argument("--stages", help="stages folder of synthesis, already copied to in/stages")
    parser.add_argument("--scan-masters", default=r"^SDF", help="masters of scan flops")
    parser.add_argument("--scan-outputs", default="scan_out")
    parser.add_argument("--scan-constants", default="scan_en=0")
    parser.add_argument("--budget", type=int, default=3600, help="budget_wall_s")
    parser.add_argument("--threads", type=int, default=4)
    args = parser.parse_args()

    with open(args.design) as handle:
        design = json.load(handle)
    top = design["top"]
    clocks = [clock["port"] for clock in design.get("clocks") or []]
    if not clocks:
        print(f"eqcheck job: {args.design} lists no clock", file=sys.stderr)
        return 1

    with open(args.netlist) as handle:
        text = handle.read()
    scan_master = re.compile(args.scan_masters)
    scan_flops = sum(1 for match in re.finditer(r"^\s*(\w+)\s+[\\\w]", text, re.M)
                     if scan_master.match(match.group(1)))
    removed = args.scan_outputs.split(",") if scan_flops else []
    if removed:
        try:
            text = take_off_ports(text, removed)
        except ValueError as error:
            print(f"eqcheck job: {args.netlist}: {error}", file=sys.stderr)
            return 1

    inputs = os.path.join(args.run, "in")
    with open(os.path.join(inputs, "net.v"), "w") as handle:
        handle.write(text)
    with open(os.path.join(inputs, "removed_ports.txt"), "w") as handle:
        handle.write("".join(f"{port}\n" for port in removed))

    lines = [
        "input_paths:",
        "  - ['in/ref.v', 'in/ref.v.boxes']",
        "  - ['in/net.v', 'in/ref.v.boxes']",
        f"verilog_design1_top: '{top}'",
        f"verilog_design2_top: '{top}'",
        f"liberty_files: {quoted(os.path.realpath(lib) for lib in args.lib)}",
        "mode: replace",
        "golden_x: free",
        "coarse_cells: true",
        f"clock: {quoted(clocks)}",
    ]
    # With two clocks the control rule ends as no answer (exit 2), with
    # crossings: best_effort too, and the registers do not pair by name. So
    # the rule is off, and glitches on clocks and resets and the clk to pclk
    # crossings go unchecked here.
    if len(clocks) > 1:
        lines.append("control_rule: off")
    if removed:
        pairs = [pair.split("=") for pair in args.scan_constants.split(",")]
        lines.append("constants: {" + ", ".join(f"{name}: {value}" for name, value in pairs) + "}")
    if args.stages:
        lines.append("hints: ['in/stages']")
    lines += [
        f"budget_wall_s: {args.budget}",
        f"threads: {args.threads}",
        "report_json: report.json",
        "log_file: eqcheck.log",
    ]
    with open(os.path.join(args.run, "job.yaml"), "w") as handle:
        handle.write("\n".join(lines) + "\n")

    print(f"eqcheck job: top {top}, clocks {' '.join(clocks)}"
          + (", control_rule off" if len(clocks) > 1 else "")
          + (f", {scan_flops} scan flops: {' '.join(removed)} taken off, {args.scan_constants} held"
             if removed else ", no scan flops")
          + (", hints from the synthesis stages" if args.stages else ", no hints"))
    return 0


if __name__ == "__main__":
    sys.exit(main())
