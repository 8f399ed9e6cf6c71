#!/usr/bin/env python3
"""Per-instance threshold-voltage report of a netlist, DEF or GDS.

We count every standard-cell instance by its ASAP7 flavour suffix. Tap, fill
and decap cells are counted apart and left out of the share, and macros are
listed on their own. The report fails on any SLVT instance, on an RVT share
of logic instances under the floor, and on any cell it cannot classify.
"""

import argparse
import collections
import gzip
import re
import sys

FLAVOURS = {"R": "RVT", "L": "LVT", "SL": "SLVT", "SRAM": "SRAM"}
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|FILLERxp5|DECAP)", re.I)
CELL = re.compile(r"^(\w+?)_ASAP7_75t_(R|L|SL|SRAM)$")


def open_text(path):
    return gzip.open(path, "rt") if path.endswith(".gz") else open(path)


def masters_from_verilog(path):
    text = open_text(path).read()
    text = re.sub(r"//[^\n]*|/\*.*?\*/", "", text, flags=re.S)
    modules = set(re.findall(r"\bmodule\s+(\w+)", text))
    keywords = {"module", "input", "output", "inout", "wire", "assign", "endmodule", "reg", "logic", "supply0", "supply1"}
    for master, _ in re.findall(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$\[\]]*)\s*\(", text, flags=re.M):
        if master not in keywords and master not in modules:
            yield master


def masters_from_def(path):
    inside = False
    for line in open_text(path):
        if line.startswith("COMPONENTS"):
            inside = True
        elif line.startswith("END COMPONENTS"):
            return
        elif inside:
            match = re.match(r"\s*-\s+(\S+)\s+(\S+)", line)
            if match:
                yield match[2]


def masters_from_gds(path):
    import klayout.db as db
    layout = db.Layout()
    layout.read(path)
    top = layout.top_cell()
    for instance in top.each_inst():
        # vias are placed as cells of their own in the merged GDS
        if not instance.cell.name.upper().startswith("VIA"):
            yield instance.cell.name


def classify(masters, macros):
    counts = collections.Counter()
    physical = collections.Counter()
    macro_counts = collections.Counter()
    unknown = collections.Counter()
    for master in masters:
        match = CELL.match(master)
        if master in macros:
            macro_counts[master] += 1
        elif match and PHYSICAL.match(match[1]):
            physical[FLAVOURS[match[2]]] += 1
        elif match:
            counts[FLAVOURS[match[2]]] += 1
        else:
            unknown[master] += 1
    return counts, physical, macro_counts, unknown


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("design", help="netlist (.v), placed or routed DEF (.def) or GDS (.gds)")
    parser.add_argument("--macro", action="append", default=["fakeregfile_128x64"])
    parser.add_argument("--rvt-floor", type=float, default=30.0, help="percent of logic instances")
    args = parser.parse_args()

    if args.design.endswith((".def", ".def.gz")):
        masters = masters_from_def(args.design)
    elif args.design.endswith(".gds"):
        masters = masters_from_gds(args.design)
    else:
        masters = masters_from_verilog(args.design)
    counts, physical, macros, unknown = classify(list(masters), set(args.macro))

    logic = sum(counts.values())
    print(f"Vt report of {args.design}")
    print(f"{'flavour':<8} {'instances':>10} {'share':>8}")
    for flavour in ("RVT", "LVT", "SLVT", "SRAM"):
        share = 100.0 * counts[flavour] / logic if logic else 0.0
        print(f"{flavour:<8} {counts[flavour]:>10} {share:>7.2f}%")
    print(f"{'logic':<8} {logic:>10}")
    print(f"tap, fill and decap (apart): {dict(physical) or 0}")
    print(f"macros (apart): {dict(macros) or 0}")

    failures = []
    if logic == 0:
        failures.append("no logic instance found")
    if counts["SLVT"] or physical["SLVT"]:
        failures.append(f"{counts['SLVT'] + physical['SLVT']} SLVT instances")
    rvt_share = 100.0 * counts["RVT"] / logic if logic else 0.0
    if rvt_share < args.rvt_floor:
        failures.append(f"RVT share {rvt_share:.2f}% under the {args.rvt_floor:.0f}% floor")
    if unknown:
        failures.append(f"unclassified masters: {dict(unknown)}")
    for failure in failures:
        print(f"FAIL: {failure}")
    print("VT REPORT " + ("FAIL" if failures else "PASS"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
