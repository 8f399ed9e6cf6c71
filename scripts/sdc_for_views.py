"""Write one mode's constraints as a single file without set_driving_cell,
for the timing views: a driving cell would be counted into every arc of the
model. Files that the mode sources from constraints/ are written inline."""

import argparse
import pathlib
import re
import sys

SOURCE = re.compile(r"^\s*source\s+(constraints/\S+)\s*$")
DRIVER = re.compile(r"^\s*set_driving_cell\b")


def commands(lines):
    """Lines joined across trailing backslashes, one command an entry."""
    command = []
    for line in lines:
        command.append(line)
        if not line.rstrip("\n").endswith("\\"):
            yield "".join(command)
            command = []
    if command:
        yield "".join(command)


def inline(path, root, dropped):
    text = []
    for command in commands((root / path).read_text().splitlines(keepends=True)):
        match = SOURCE.match(command)
        if match:
            text.append(f"# {match.group(1)}\n")
            text.extend(inline(match.group(1), root, dropped))
        elif DRIVER.match(command):
            dropped.append(command.strip())
        else:
            text.append(command)
    return text


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("sdc", help="mode file, relative to the project root")
    parser.add_argument("--root", default=".", type=pathlib.Path)
    parser.add_argument("--out", required=True, type=pathlib.Path)
    args = parser.parse_args()
    dropped = []
    text = inline(args.sdc, args.root, dropped)
    if not dropped:
        sys.exit(f"sdc_for_views: {args.sdc} sets no driving cell; nothing to remove")
    header = f"# Written by scripts/sdc_for_views.py from {args.sdc}, without its {len(dropped)} set_driving_cell lines.\n"
    args.out.write_text(header + "".join(text))
    print(f"sdc_for_views: {args.out}: {len(dropped)} set_driving_cell lines removed")


if __name__ == "__main__":
    main()
