#!/usr/bin/env python3
"""Build the ASAP7 platform without SLVT from the installed kit.

Every kit file is copied into the output folder, except the SLVT Liberty,
LEF, GDS and mapping files. Files that mix threshold flavours (the
multi-bit flop LEFs, Liberty files, cell lists) lose their SLVT cells and
keep the rest byte for byte. The SLVT implant layers of the technology LEF,
the layer properties and the DRC deck are mask layers, not cells, and stay
as shipped so that the kit's decks apply unchanged. The script ends with a
scan of the generated tree and exits 1 if any SLVT name is left.
"""

import argparse
import gzip
import os
import re
import shutil
import sys

# Kit files carry the flavour as a name token: _SLVT_ in Liberty, _SL_ in
# LEF and GDS, _SL.v in the synthesis mapping files.
SLVT_FILE = re.compile(r"(?:^|[_.])(?:SLVT|SL)(?:[_.]|$)")

# Cell names end in _ASAP7_75t_SL; paths name the flavour as _SL_ or _SLVT_.
SLVT_TEXT = re.compile(r"_SL(?![A-Za-z0-9])|SLVT", re.IGNORECASE)
SLVT_CELL = re.compile(r"\b\w+_ASAP7_75t_SL\b")

# Mask layers named SLVT in the technology and deck files. They describe the
# process, not a cell, and must stay for the kit's DRC deck and layer map.
LAYER_LINES = [
    ("lef/asap7_tech_1x_201209.lef", re.compile(r"^\s*(LAYER|END)\s+SLVT[NP]\s*$")),
    ("KLayout/asap7.lyp", re.compile(r"^\s*<name>97\s+/\s+0\s+SLVT drawing</name>\s*$")),
    ("drc/asap7.lydrc", re.compile(r"^slvt = input\(97, 0\)$")),
    ("drc/asap7.lydrc", re.compile(r"^###\s+NSELECT/PSELECT\s+LVT/SLVT/SRAMVT$")),
    ("drc/asap7.lydrc", re.compile(r"^\(\(lvt &amp; slvt\).*VT layers \(LVT, SLVT, and SRAMVT\) may not overlap\"\)$")),
    ("drc/asap7.lydrc", re.compile(r"^all_drawing = \[.*:slvt, .*\]$")),
]


# Views that the design needs from the generated platform
REQUIRED = [
    "lef/asap7_tech_1x_201209.lef",
    "lef/asap7sc7p5t_28_L_1x_220121a.lef",
    "lef/asap7sc7p5t_28_R_1x_220121a.lef",
    "lef/fakeregfile_128x64.lef",
    "lib/NLDM/fakeregfile_128x64.lib",
] + [
    f"lib/NLDM/asap7sc7p5t_{group}_{vt}_{corner}_nldm_{date}"
    for vt in ("LVT", "RVT")
    for corner in ("SS", "TT", "FF")
    for group, date in (("AO", "211120.lib.gz"), ("INVBUF", "220122.lib.gz"), ("OA", "211120.lib.gz"),
                        ("SEQ", "220123.lib"), ("SIMPLE", "211120.lib.gz"))
    if not (group == "SIMPLE" and vt == "RVT" and corner == "FF")
] + ["lib/NLDM/asap7sc7p5t_SIMPLE_RVT_FF_nldm_250407.lib.gz"]


def is_slvt_file(relative):
    return bool(SLVT_FILE.search(os.path.basename(relative)))


def read_bytes(path):
    with open(path, "rb") as handle:
        data = handle.read()
    if path.endswith(".gz"):
        data = gzip.decompress(data)
    return data


def write_bytes(path, data, like):
    if path.endswith(".gz"):
        # mtime 0 keeps the output the same from run to run
        data = gzip.compress(data, mtime=0)
    with open(path, "wb") as handle:
        handle.write(data)
    shutil.copymode(like, path)


def drop_lef_macros(text):
    """Remove MACRO ... END blocks of SLVT cells from a LEF file."""
    removed = []
    kept = []
    skipping = None
    for line in text.splitlines(keepends=True):
        words = line.split()
        if skipping is None and len(words) >= 2 and words[0] == "MACRO" and SLVT_CELL.fullmatch(words[1]):
            skipping = words[1]
            removed.append(skipping)
            continue
        if skipping is not None:
            if len(words) >= 2 and words[0] == "END" and words[1] == skipping:
                skipping = None
            continue
        kept.append(line)
    if skipping is not None:
        raise SystemExit(f"error: LEF macro {skipping} has no END line")
    text = "".join(kept)
    # the blank line that separated a removed macro from the next one
    text = re.sub(r"\n{3,}", "\n\n", text)
    return text, removed


def drop_liberty_cells(text):
    """Remove cell (NAME) { ... } groups of SLVT cells from a Liberty file."""
    removed = []
    pieces = []
    position = 0
    header = re.compile(r"^[ \t]*cell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", re.MULTILINE)
    for match in header.finditer(text):
        if match.start() < position or not SLVT_CELL.fullmatch(match.group(1)):
            continue
        depth = 0
        index = match.end() - 1
        while True:
            character = text[index]
            if character == "{":
                depth += 1
            elif character == "}":
                depth -= 1
                if depth == 0:
                    break
            index += 1
        end = text.find("\n", index)
        end = len(text) if end < 0 else end + 1
        pieces.append(text[position:match.start()])
        position = end
        removed.append(match.group(1))
    pieces.append(text[position:])
    return "".join(pieces), removed


def drop_list_lines(text):
    """Remove lines of a cell list that name an SLVT cell."""
    removed = []
    kept = []
    for line in text.splitlines(keepends=True):
        if SLVT_CELL.search(line):
            removed.append(line.strip())
        else:
            kept.append(line)
    return "".join(kept), removed


def filter_for(relative):
    if relative.endswith(".lef"):
        return drop_lef_macros
    if relative.endswith((".lib", ".lib.gz")):
        return drop_liberty_cells
    if relative.endswith(".cells"):
        return drop_list_lines
    return None


def may_hold_slvt(data):
    """Quick screen of raw bytes before the line-by-line scan (regexes are slow on Liberty)."""
    lower = data.lower()
    if b"slvt" in lower:
        return True
    index = lower.find(b"_sl")
    while index >= 0:
        if not lower[index + 3:index + 4].isalnum():
            return True
        index = lower.find(b"_sl", index + 3)
    return False


def layer_line(relative, line):
    return any(relative == path and pattern.match(line) for path, pattern in LAYER_LINES)


def leftovers(root):
    """Every SLVT name still in the tree, as (file, line number, text)."""
    found = []
    kept_layers = []
    for folder, _, names in os.walk(root):
        for name in sorted(names):
            path = os.path.join(folder, name)
            relative = os.path.relpath(path, root)
            if relative == "MANIFEST.txt":
                continue
            if is_slvt_file(relative):
                found.append((relative, 0, "file name"))
            data = read_bytes(path)
            if not may_hold_slvt(data):
                continue
            if b"\0" in data[:4096] and not relative.endswith((".lib", ".lib.gz")):
                # GDS and other binary files: look for cell names in the raw bytes
                for match in re.finditer(rb"\w+_ASAP7_75t_SL(?![A-Za-z0-9])|SLVT", data):
                    found.append((relative, 0, match.group(0).decode(errors="replace")))
                continue
            text = data.decode("utf-8", errors="replace")
            for number, line in enumerate(text.splitlines(), 1):
                if not SLVT_TEXT.search(line):
                    continue
                if layer_line(relative, line):
                    kept_layers.append((relative, number, line.strip()))
                else:
                    found.append((relative, number, line.strip()[:160]))
    return found, kept_layers


def build(kit, out):
    if os.path.realpath(out).startswith(os.path.realpath(kit) + os.sep):
        raise SystemExit("error: the output folder must lie outside the kit")
    if os.path.exists(out):
        shutil.rmtree(out)
    os.makedirs(out)

    removed_files = []
    removed_cells = []
    copied = 0
    for folder, subfolders, names in os.walk(kit):
        subfolders.sort()
        relative_folder = os.path.relpath(folder, kit)
        os.makedirs(os.path.join(out, relative_folder), exist_ok=True)
        for name in sorted(names):
            source = os.path.join(folder, name)
            relative = os.path.normpath(os.path.join(relative_folder, name))
            target = os.path.join(out, relative)
            if is_slvt_file(relative):
                removed_files.append((relative, os.path.getsize(source)))
                continue
            process = filter_for(relative)
            if process is not None:
                data = read_bytes(source)
                text = data.decode("utf-8", errors="surrogateescape")
                if may_hold_slvt(data) and SLVT_CELL.search(text):
                    text, cells = process(text)
                    write_bytes(target, text.encode("utf-8", errors="surrogateescape"), source)
                    removed_cells.append((relative, cells))
                    copied += 1
                    continue
            shutil.copyfile(source, target)
            shutil.copymode(source, target)
            copied += 1
    return removed_files, removed_cells, copied


def write_manifest(out, kit, removed_files, removed_cells, kept_layers, copied):
    lines = [
        f"ASAP7 platform without SLVT, generated by tech/make_platform.py from {kit}",
        f"{copied} files copied, {len(removed_files)} SLVT files removed.",
        "",
        "Removed files:",
    ]
    lines += [f"  {path}  ({size} bytes)" for path, size in removed_files]
    lines += ["", "SLVT cells removed from mixed files:"]
    for path, cells in removed_cells:
        lines.append(f"  {path}: {len(cells)} cells")
        lines += [f"    {cell}" for cell in cells]
    lines += [
        "",
        "config.mk names no SLVT file or cell. Its Vt lists are built from",
        "ASAP7_USE_VT (default RVT); with SLVT there they would point at the removed",
        "files, so only LVT and RVT can be selected.",
        "",
        "SLVT mask layers kept as shipped (process layers, not cells):",
    ]
    lines += [f"  {path}:{number}: {text}" for path, number, text in kept_layers]
    with open(os.path.join(out, "MANIFEST.txt"), "w") as handle:
        handle.write("\n".join(lines) + "\n")
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    parser.add_argument("--kit", default=os.path.join(flow_home, "platforms", "asap7"),
                        help="installed ASAP7 platform (read only)")
    parser.add_argument("--out", default="build/platform/asap7_noslvt",
                        help="folder to generate")
    arguments = parser.parse_args()

    kit = os.path.abspath(arguments.kit)
    if not os.path.isfile(os.path.join(kit, "config.mk")):
        raise SystemExit(f"error: {kit} is not a platform folder")

    removed_files, removed_cells, copied = build(kit, arguments.out)
    found, kept_layers = leftovers(arguments.out)
    lines = write_manifest(arguments.out, kit, removed_files, removed_cells, kept_layers, copied)
    print("\n".join(lines[:2]))
    for path, _ in removed_files:
        print(f"removed {path}")
    for path, cells in removed_cells:
        print(f"removed {len(cells)} SLVT cells from {path}")

    missing = [path for path in REQUIRED if not os.path.isfile(os.path.join(arguments.out, path))]
    for path in missing:
        print(f"error: required view missing: {path}", file=sys.stderr)

    if found:
        for path, number, text in found:
            print(f"SLVT left: {path}:{number}: {text}", file=sys.stderr)
        print(f"error: {len(found)} SLVT names left in {arguments.out}", file=sys.stderr)
    if found or missing:
        return 1
    print(f"no SLVT name left in {arguments.out} ({len(kept_layers)} mask layer lines kept)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
