#!/usr/bin/env python3
"""Sort the failing setup endpoints of a timing run into classes by function.

Reads the endpoint table that scripts/grade_start_timing.tcl writes (one
line an endpoint, its worst path's stages) and prints, for each class, the
count, worst slack and total negative slack, the worst path's stages, and
the worst ten endpoints of the class "other". Any line that does not parse
stops it with exit status 1.
"""

import argparse
import re
import sys
from dataclasses import dataclass, field

COLUMNS = ["slack_ps", "endpoint", "end_kind", "startpoint", "start_kind", "group",
           "launch_ps", "capture_ps", "depth", "cell_ps", "wire_ps", "sram", "ports"]
KINDS = {"register", "sram", "port"}

BANK = r"^g_row\[\d+\]\.u_row\.g_bank\[\d+\]\.u_bank\."
CROSSBAR = r"^g_row\[\d+\]\.u_row\.u_xbar\."


@dataclass
class Class:
    name: str
    description: str
    start: str = ""
    end: str = ""
    start_kind: str = ""
    end_kind: str = ""
    rows: list = field(default_factory=list)

    def matches(self, row):
        if self.start_kind and row["start_kind"] != self.start_kind:
            return False
        if self.end_kind and row["end_kind"] != self.end_kind:
            return False
        if self.start and not re.search(self.start, row["startpoint"]):
            return False
        if self.end and not re.search(self.end, row["endpoint"]):
            return False
        return True


# Classes, first match wins
# Ports and SRAM pins come first, so that a path through one is counted by
# it whatever logic lies between.
def classes():
    return [
        Class("sk_tready", "sketch-stream ready input into the drain's head entry and read count",
              start=r"^sk_tready$", start_kind="port"),
        Class("port_input", "any other input port", start_kind="port"),
        Class("port_output", "output ports", end_kind="port"),
        Class("sram_read", "SRAM read data into the logic", start_kind="sram"),
        Class("sram_write", "SRAM address, data and enables", end_kind="sram"),
        Class("reset_fanout", "synchronized core reset into crossbar hits and clock-gate enables",
              start=r"^u_core_reset_sync\.synced_n\$"),
        Class("bank_update", "bank's forwarding selects and saturating add into R3 and the completion queue",
              start=BANK + r"((forward_r3|forward_r4|forward_ram)|(r3_word|r4_word)\[\d+\])\$",
              end=BANK + r"(r3_word\[\d+\]|g_completion\[\d+\]\.entry\[\d+\])\$"),
        Class("bank_queue", "bank's update queue and issue, written from the crossbar lanes",
              start=r"^g_row\[\d+\]\.u_row\.(u_xbar\.|g_bank\[\d+\]\.u_bank\.)",
              end=BANK + r"(g_queue\[\d+\]\.|queue_|u_r1_gate\.)"),
        Class("completion_readout", "bank's completion head and drain word into the crossbar's result registers",
              start=BANK, end=CROSSBAR),
        Class("merger_pop", "merger's pop selects into the crossbar's result registers and the banks' completion counts",
              start=r"^u_merger\.pop_lane[01]\[\d+\]\$", end=r"^g_row\[\d+\]\.u_row\.(u_xbar\.|g_bank\[\d+\]\.u_bank\.completion_)"),
        Class("merger", "merger's own head, mask and pointer registers",
              start=r"^u_merger\.", end=r"^u_merger\."),
        Class("estimate_join", "merger's beat result into the estimate join",
              start=r"^u_merger\.", end=r"^u_join\."),
        Class("tracker_order", "tracker's set order, valid and last-write registers, from the join and the tracker",
              end=r"^u_tracker\.(g_set\[\d+\]\.|last_write\[\d+\]\$)"),
        Class("drain", "drain's entries and its steering of the tracker's read-out",
              start=r"^u_drain\.", end=r"^(u_drain\.|u_tracker\.g_half\[\d+\]\.)"),
        Class("hash_stages", "front end's ingress key into the hash terms",
              start=r"^u_front\.u_ingress\.", end=r"^u_front\.u_hash\."),
        Class("front_buffer", "front end's beat buffer and dispatch credit",
              start=r"^u_front\.(u_hash|u_buffer|u_dispatch)\.", end=r"^u_front\.(u_buffer|u_dispatch)\."),
        Class("other", "none of the above"),
    ]


class ParseError(Exception):
    pass


def number(text, line_number, column):
    try:
        return float(text)
    except ValueError:
        raise ParseError(f"line {line_number}: {column} is not a number: {text!r}")


def read_endpoints(path):
    rows = []
    header = False
    with open(path) as source:
        for line_number, line in enumerate(source, 1):
            line = line.rstrip("\n")
            if line.startswith("#"):
                continue
            fields = line.split("\t")
            if not header:
                if fields != COLUMNS:
                    raise ParseError(f"line {line_number}: header is not {' '.join(COLUMNS)}")
                header = True
                continue
            if len(fields) != len(COLUMNS):
                raise ParseError(f"line {line_number}: {len(fields)} fields, not {len(COLUMNS)}: {line!r}")
            row = dict(zip(COLUMNS, fields))
            for column in ("slack_ps", "launch_ps", "cell_ps", "wire_ps"):
                row[column] = number(row[column], line_number, column)
            row["capture_ps"] = None if row["capture_ps"] == "-" else number(row["capture_ps"], line_number, "capture_ps")
            if not row["depth"].isdigit():
                raise ParseError(f"line {line_number}: depth is not a count: {row['depth']!r}")
            row["depth"] = int(row["depth"])
            if row["end_kind"] not in KINDS or row["start_kind"] not in KINDS:
                raise ParseError(f"line {line_number}: unknown pin kind in {line!r}")
            if row["sram"] not in ("yes", "no"):
                raise ParseError(f"line {line_number}: sram is {row['sram']!r}, not yes or no")
            if not row["endpoint"] or not row["startpoint"]:
                raise ParseError(f"line {line_number}: empty endpoint or startpoint")
            if row["slack_ps"] > 0:
                raise ParseError(f"line {line_number}: slack {row['slack_ps']} is not failing")
            rows.append(row)
    if not header:
        raise ParseError("no header line")
    return rows


# The summary line of the same run must agree with the table.
def check_summary(path, rows):
    with open(path) as source:
        for line in source:
            found = re.match(r"^setup worst_ps (\S+) tns_ps (\S+) failing (\d+) ", line)
            if found:
                count = int(found.group(3))
                tns = float(found.group(2))
                if count != len(rows):
                    raise ParseError(f"{path}: {count} failing endpoints, the table has {len(rows)}")
                total = sum(row["slack_ps"] for row in rows)
                if abs(total - tns) > 0.05 * len(rows) + 0.1:
                    raise ParseError(f"{path}: TNS {tns} ps, the table sums to {total:.1f} ps")
                return
    raise ParseError(f"{path}: no setup line")


def stages(row):
    capture = "-" if row["capture_ps"] is None else f"{row['capture_ps']:.1f}"
    return (f"launch {row['launch_ps']:.1f} ps, {row['depth']} cells, cell {row['cell_ps']:.1f} ps, "
            f"wire {row['wire_ps']:.1f} ps, capture {capture} ps, SRAM {row['sram']}, ports {row['ports']}")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("endpoints", help="PREFIX.setup.tsv from the timing script")
    parser.add_argument("--summary", help="PREFIX.summary.txt of the same run, checked against the table")
    parser.add_argument("--other", type=int, default=10, help="worst endpoints of 'other' to list")
    arguments = parser.parse_args()

    try:
        rows = read_endpoints(arguments.endpoints)
        if arguments.summary:
            check_summary(arguments.summary, rows)
    except (OSError, ParseError) as error:
        print(f"grade classes: {arguments.endpoints}: {error}", file=sys.stderr)
        return 1

    table = classes()
    for row in rows:
        next(entry for entry in table if entry.matches(row)).rows.append(row)

    print(f"# classes of {len(rows)} failing setup endpoints in {arguments.endpoints}")
    print(f"{'class':<20} {'count':>6} {'worst_ps':>9} {'tns_ps':>10}  description")
    for entry in table:
        worst = min((row["slack_ps"] for row in entry.rows), default=None)
        tns = sum(row["slack_ps"] for row in entry.rows)
        print(f"{entry.name:<20} {len(entry.rows):>6} {'-' if worst is None else f'{worst:.1f}':>9} "
              f"{tns:>10.1f}  {entry.description}")
    print(f"{'total':<20} {len(rows):>6} {min((r['slack_ps'] for r in rows), default=0):>9.1f} "
          f"{sum(r['slack_ps'] for r in rows):>10.1f}")

    print("\n# worst path of each class")
    for entry in table:
        if not entry.rows:
            continue
        row = min(entry.rows, key=lambda row: row["slack_ps"])
        print(f"{entry.name}: {row['slack_ps']:.1f} ps, {row['startpoint']} to {row['endpoint']}")
        print(f"  {stages(row)}")

    print("\n# patterns, in the order they are tried")
    for entry in table:
        terms = [f"{key} {value}" for key, value in (("start_kind", entry.start_kind), ("start", entry.start),
                                                     ("end_kind", entry.end_kind), ("end", entry.end)) if value]
        print(f"{entry.name}: {', '.join(terms) if terms else 'anything left'}")

    other = sorted(table[-1].rows, key=lambda row: row["slack_ps"])[:arguments.other]
    print(f"\n# worst {len(other)} of class other")
    for row in other:
        print(f"{row['slack_ps']:.1f}\t{row['startpoint']}\t{row['endpoint']}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
