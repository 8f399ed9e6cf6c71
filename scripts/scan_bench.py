#!/usr/bin/env python3
"""Write the chain parameters of the scan shift bench from the chain list and the netlist.

For each chain the list gives its ports, clock and flops in shift order. The
polarity is the parity of the flops whose scan path leaves by QN and of the
inverters between one stage and the next, as the netlist shows them. Only the
form of the list and the presence of its flops are checked here; the
simulation checks that the netlist shifts as the list says.
"""

import argparse
import re
import sys

CHAIN_LINE = re.compile(
    r"^chain (\d+) clock (\S+) in (\S+) out (\S+) length (\d+)$")
PIN = re.compile(r"\.(\w+)\(\s*(\\\S+|[^()\s]*)\s*\)")
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*)\)\s*$", re.S)
ASSIGN = re.compile(r"^\s*assign\s+(\\\S+|[\w\[\]]+)\s*=\s*(\\\S+|[\w\[\]']+)\s*$", re.S)


class ChainError(Exception):
    pass


def net_name(text):
    """A net as the netlist writes it, escapes and bit selects kept as text."""
    text = text.strip()
    if text.startswith("\\"):
        return text[1:]
    return text


def read_chains(path):
    chains = {}
    current = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.rstrip("\n")
            if not line.strip() or line.startswith("#"):
                continue
            match = CHAIN_LINE.match(line)
            if match:
                index = int(match.group(1))
                if index in chains:
                    raise ChainError(f"{path}:{number}: chain {index} listed twice")
                current = {
                    "index": index,
                    "clock": match.group(2),
                    "in": match.group(3),
                    "out": match.group(4),
                    "length": int(match.group(5)),
                    "flops": [],
                }
                chains[index] = current
                continue
            if current is None or " " in line.strip():
                raise ChainError(f"{path}:{number}: line not understood: {line!r}")
            current["flops"].append(line.strip())
    if not chains:
        raise ChainError(f"{path}: no chain found")
    for index, chain in sorted(chains.items()):
        if len(chain["flops"]) != chain["length"]:
            raise ChainError(f"{path}: chain {index} gives length {chain['length']} "
                             f"but lists {len(chain['flops'])} flops")
        if chain["in"] != f"scan_in[{index}]" or chain["out"] != f"scan_out[{index}]":
            raise ChainError(f"{path}: chain {index} runs from {chain['in']} to {chain['out']}, "
                             f"not from scan_in[{index}] to scan_out[{index}]")
    expected = list(range(len(chains)))
    if sorted(chains) != expected:
        raise ChainError(f"{path}: chains {sorted(chains)} are not numbered 0 to {len(chains) - 1}")
    return [chains[index] for index in expected]


def read_netlist(path):
    """Cells by instance name, and the aliases of continuous assignments."""
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"//[^\n]*", "", text)
    body = text.split(");", 1)[1] if text.lstrip().startswith("module") else text
    cells = {}
    aliases = {}
    for statement in body.split(";"):
        statement = statement.strip()
        if not statement or statement.startswith(("input", "output", "wire", "inout", "endmodule", "module")):
            continue
        match = ASSIGN.match(statement)
        if match:
            aliases[net_name(match.group(1))] = net_name(match.group(2))
            continue
        match = INSTANCE.match(statement)
        if match:
            pins = {pin: net_name(net) for pin, net in PIN.findall(match.group(3))}
            cells[net_name(match.group(2))] = (match.group(1), pins)
    return cells, aliases


class Tracer:
    def __init__(self, cells, aliases, args):
        self.cells = cells
        self.aliases = aliases
        self.buffers = re.compile(args.buffer_cells)
        self.inverters = re.compile(args.inverter_cells)
        self.drivers = {}
        for name, (master, pins) in cells.items():
            if self.buffers.match(master) or self.inverters.match(master):
                if args.gate_output in pins:
                    self.drivers[pins[args.gate_output]] = name
        self.gate_input = args.gate_input
        self.buffers_passed = 0
        self.inverters_passed = 0

    def inversions_before(self, net):
        """Inverters between a net and the nearest driver that is no buffer or inverter."""
        count = 0
        seen = set()
        while True:
            while net in self.aliases and net not in seen:
                seen.add(net)
                net = self.aliases[net]
            gate = self.drivers.get(net)
            if gate is None or gate in seen:
                return count
            seen.add(gate)
            master, pins = self.cells[gate]
            if self.inverters.match(master):
                count += 1
                self.inverters_passed += 1
            else:
                self.buffers_passed += 1
            net = pins.get(self.gate_input)
            if net is None:
                raise ChainError(f"{gate} ({master}) has no pin {self.gate_input}")


def chain_polarity(chain, cells, tracer, args):
    inversions = 0
    for flop in chain["flops"]:
        if flop not in cells:
            raise ChainError(f"chain {chain['index']}: flop {flop} is not in the netlist")
        master, pins = cells[flop]
        if args.scan_input not in pins:
            raise ChainError(f"chain {chain['index']}: {flop} ({master}) has no scan input {args.scan_input}")
        inversions += tracer.inversions_before(pins[args.scan_input])
        if args.inverting_output in pins:
            inversions += 1
        elif args.plain_output not in pins:
            raise ChainError(f"chain {chain['index']}: {flop} ({master}) drives neither "
                             f"{args.plain_output} nor {args.inverting_output}")
    inversions += tracer.inversions_before(chain["out"])
    return inversions % 2


def write_parameters(path, chains, polarities, clocks):
    def array(values):
        return "'{" + ", ".join(values) + "}"

    lines = [
        "// Generated by scripts/scan_bench.py from the chain list and the netlist; do not edit.",
        f"localparam int CHAINS = {len(chains)};",
        f"localparam int CHAIN_LENGTH [CHAINS] = {array(str(chain['length']) for chain in chains)};",
        f"localparam bit CHAIN_INVERTS [CHAINS] = {array(str(polarity) for polarity in polarities)};",
        f"localparam bit CHAIN_ON_PCLK [CHAINS] = {array(str(int(chain['clock'] in clocks)) for chain in chains)};",
        f"localparam int LONGEST_CHAIN = {max(chain['length'] for chain in chains)};",
        "",
    ]
    with open(path, "w") as handle:
        handle.write("\n".join(lines))


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--chains", required=True, help="chain list of the scan stitching")
    parser.add_argument("--netlist", required=True, help="Verilog netlist written after stitching")
    parser.add_argument("--out", required=True, help="SystemVerilog include with the chain parameters")
    parser.add_argument("--pclk-clocks", default="apb_clk", help="clock names of the chains shifted by pclk")
    parser.add_argument("--buffer-cells", default=r"^(BUF|HB)", help="masters that pass the scan data")
    parser.add_argument("--inverter-cells", default=r"^(INV|CKINV)", help="masters that invert it")
    parser.add_argument("--gate-input", default="A")
    parser.add_argument("--gate-output", default="Y")
    parser.add_argument("--scan-input", default="SI")
    parser.add_argument("--plain-output", default="Q")
    parser.add_argument("--inverting-output", default="QN")
    args = parser.parse_args()

    try:
        chains = read_chains(args.chains)
        cells, aliases = read_netlist(args.netlist)
        tracer = Tracer(cells, aliases, args)
        polarities = [chain_polarity(chain, cells, tracer, args) for chain in chains]
    except (ChainError, OSError) as error:
        print(f"scan bench: {error}", file=sys.stderr)
        return 1

    write_parameters(args.out, chains, polarities, args.pclk_clocks.split(","))
    print(f"scan bench: {tracer.buffers_passed} buffers and {tracer.inverters_passed} inverters on the scan paths")
    for chain, polarity in zip(chains, polarities):
        print(f"scan bench: chain {chain['index']:2d} on {chain['clock']:8s} "
              f"{chain['length']:5d} flops, {'inverting' if polarity else 'non-inverting'}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
