#!/usr/bin/env python3
"""Per-instance threshold-voltage report of a netlist, DEF or GDS.

Every instance is classed by the ASAP7 flavour suffix of its master. Tap,
fill and decap cells are counted apart and left out of the share, and macros
are listed on their own. The report fails on any SLVT instance, on an RVT
share of logic instances under the floor, and on any master it cannot
class. Given several designs, it also fails where they differ in an
instance's name or master; the listing follows the first design.
"""

import argparse
import collections
import gzip
import re
import sys

FLAVOURS = {"R": "RVT", "L": "LVT", "SL": "SLVT", "SRAM": "SRAM"}
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|FILLERxp5|DECAP)", re.I)
CELL = re.compile(r"^(\w+?)_ASAP7_75t_(R|L|SL|SRAM)$")
CLASSES = ("RVT", "LVT", "SLVT", "SRAM")


def open_text(path):
    return gzip.open(path, "rt") if path.endswith(".gz") else open(path)


def plain(name):
    """Instance name without escapes, as the DEF, the netlist and the GDS
    spell it differently."""
    return name.lstrip("\\").replace("\\", "")


def instances_from_verilog(path):
    text = open_text(path).read()
    text = re.sub(r"//[^\n]*|/\*.*?\*/", "", text, flags=re.S)
    modules = set(re.findall(r"\bmodule\s+(\w+)", text))
    keywords = {"module", "input", "output", "inout", "wire", "assign", "endmodule", "reg", "logic", "supply0", "supply1"}
    for master, name in re.findall(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$\[\]]*)\s*\(", text, flags=re.M):
        if master not in keywords and master not in modules:
            yield plain(name), master


def instances_from_def(path):
    inside = False
    for line in open_text(path):
        if line.startswith("COMPONENTS"):
            inside = True
        elif line.startswith("END COMPONENTS"):
            return
        elif inside:
            match = re.match(r"\s*-\s+(\S+)\s+(\S+)", line)
            if match:
                yield plain(match[1]), match[2]
    if not inside:
        raise ValueError(f"{path} has no COMPONENTS section")
    raise ValueError(f"{path} ends inside its COMPONENTS section")


def instances_from_gds(path):
    import klayout.db as db
    layout = db.Layout()
    layout.read(path)
    top = layout.top_cell()
    for instance in top.each_inst():
        # vias are placed as cells of their own in the merged GDS
        if instance.cell.name.upper().startswith("VIA"):
            continue
        # the GDS merge names each instance in property 1, as in the DEF
        name = instance.property(1)
        if name is None:
            raise ValueError(f"{path}: an instance of {instance.cell.name} at {instance.trans} has no name property")
        yield plain(str(name)), instance.cell.name


def read_design(path):
    if path.endswith((".def", ".def.gz")):
        found = instances_from_def(path)
    elif path.endswith(".gds"):
        found = instances_from_gds(path)
    else:
        found = instances_from_verilog(path)
    instances, repeated = {}, []
    for name, master in found:
        if name in instances:
            repeated.append(name)
        instances[name] = master
    if repeated:
        raise ValueError(f"{path}: {len(repeated)} instance names occur twice, the first {repeated[0]}")
    return instances


def classify(master, macros):
    """(Vt class, kind) of a master."""
    if master in macros:
        return "-", "macro"
    match = CELL.match(master)
    if not match:
        return "?", "unknown"
    return FLAVOURS[match[2]], "physical" if PHYSICAL.match(match[1]) else "logic"


def summarize(instances, macros):
    counts = {"logic": collections.Counter(), "physical": collections.Counter(),
              "macro": collections.Counter(), "unknown": collections.Counter()}
    for master in instances.values():
        vt, kind = classify(master, macros)
        counts[kind][master if kind in ("macro", "unknown") else vt] += 1
    return counts


def report(path, counts, floor):
    logic = counts["logic"]
    total = sum(logic.values())
    lines = [f"Vt of {path}", f"{'class':<8} {'logic':>10} {'share':>8} {'tap/fill':>10}"]
    for vt in CLASSES:
        share = 100.0 * logic[vt] / total if total else 0.0
        lines.append(f"{vt:<8} {logic[vt]:>10} {share:>7.2f}% {counts['physical'][vt]:>10}")
    lines.append(f"{'all':<8} {total:>10} {'':>8} {sum(counts['physical'].values()):>10}")
    lines.append("macros (apart): " + (", ".join(f"{name} {count}" for name, count in sorted(counts["macro"].items())) or "none"))

    faults = []
    if not total:
        faults.append("no logic instance found")
    slvt = logic["SLVT"] + counts["physical"]["SLVT"]
    if slvt:
        faults.append(f"{slvt} SLVT instances")
    share = 100.0 * logic["RVT"] / total if total else 0.0
    lines.append(f"RVT share of logic instances: {share:.2f}% (floor {floor:.0f}%)")
    if share < floor:
        faults.append(f"RVT share {share:.2f}% under the {floor:.0f}% floor")
    if counts["unknown"]:
        faults.append(f"unclassed masters: {dict(counts['unknown'])}")
    return lines, faults


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("designs", nargs="+", help="netlist (.v), placed or routed DEF (.def) or GDS (.gds)")
    parser.add_argument("--macro", action="append", default=["fakeregfile_128x64"])
    parser.add_argument("--rvt-floor", type=float, default=30.0, help="percent of logic instances")
    parser.add_argument("--listing", help="every instance of the first design (.gz to compress)")
    parser.add_argument("--summary", help="the report, also printed")
    args = parser.parse_args()
    macros = set(args.macro)

    lines, faults, designs = [], [], []
    for path in args.designs:
        try:
            instances = read_design(path)
        except (OSError, ValueError) as error:
            sys.exit(f"vt_report: {error}")
        designs.append((path, instances))
        found, failed = report(path, summarize(instances, macros), args.rvt_floor)
        lines += found + [""]
        faults += [f"{path}: {fault}" for fault in failed]

    first_path, first = designs[0]
    for path, instances in designs[1:]:
        missing = sorted(set(first) - set(instances))
        extra = sorted(set(instances) - set(first))
        changed = sorted(name for name in set(first) & set(instances) if first[name] != instances[name])
        lines.append(f"{path} against {first_path}: {len(missing)} instances missing, {len(extra)} more, "
                     f"{len(changed)} with another master")
        for name in (missing + extra + changed)[:10]:
            lines.append(f"  {name}: {first.get(name, 'absent')} / {instances.get(name, 'absent')}")
        if missing or extra or changed:
            faults.append(f"{path} differs from {first_path} in {len(missing) + len(extra) + len(changed)} instances")

    if args.listing:
        with (gzip.open(args.listing, "wt") if args.listing.endswith(".gz") else open(args.listing, "w")) as out:
            out.write(f"# instance master vt kind, every instance of {first_path}\n")
            for name in sorted(first):
                vt, kind = classify(first[name], macros)
                out.write(f"{name} {first[name]} {vt} {kind}\n")
        lines.append(f"listing: {args.listing} ({len(first)} instances of {first_path})")

    lines += [f"FAIL: {fault}" for fault in faults]
    lines.append("VT REPORT " + ("FAIL" if faults else "PASS"))
    text = "\n".join(lines) + "\n"
    if args.summary:
        with open(args.summary, "w") as out:
            out.write(text)
    print(text, end="")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
