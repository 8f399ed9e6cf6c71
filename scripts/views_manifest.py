#!/usr/bin/env python3
"""Write the manifest of the hand-off views: each file with its size and
SHA-256, the commit of the checkout and the layout stage the views came
from. The file is rewritten only when its content changes."""

import argparse
import hashlib
import pathlib
import subprocess
import sys


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def commit():
    try:
        head = subprocess.run(["git", "rev-parse", "HEAD"], capture_output=True, text=True, check=True).stdout.strip()
        changes = subprocess.run(["git", "status", "--porcelain"], capture_output=True, text=True, check=True).stdout
    except (OSError, subprocess.CalledProcessError) as error:
        sys.exit(f"views_manifest: git failed: {error}")
    return f"{head} (dirty)" if changes.strip() else head


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("files", nargs="+", type=pathlib.Path)
    parser.add_argument("--views", required=True, type=pathlib.Path, help="folder that the paths are given from")
    parser.add_argument("--stage", required=True, type=pathlib.Path, help="the database the views were written from")
    parser.add_argument("--stamp", required=True, type=pathlib.Path, help="that stage's layout stamp")
    parser.add_argument("--note", action="append", default=[], metavar="FILE=TEXT")
    parser.add_argument("--release", required=True, help="the release that the views belong to")
    parser.add_argument("--out", required=True, type=pathlib.Path)
    args = parser.parse_args()

    missing = [str(path) for path in args.files + [args.stage, args.stamp] if not path.is_file()]
    if missing:
        sys.exit(f"views_manifest: missing {', '.join(missing)}")
    notes = dict(note.split("=", 1) for note in args.note)

    lines = ["# Written by scripts/views_manifest.py (make views); do not edit.",
             f"release: {args.release}",
             f"commit: {commit()}",
             f"stage: {args.stage.stem} ({args.stage}, {args.stage.stat().st_size} bytes, sha256 {sha256(args.stage)})",
             f"layout stamp: {args.stamp} {args.stamp.read_text().split()[0]}",
             "",
             f"{'bytes':>12}  {'sha256':<64}  file"]
    for path in args.files:
        name = path.relative_to(args.views).as_posix()
        lines.append(f"{path.stat().st_size:>12}  {sha256(path)}  {name}")
    if notes:
        lines += ["", "Notes"]
        lines += [f"{name}: {text}" for name, text in notes.items()]
    text = "\n".join(lines) + "\n"

    if args.out.is_file() and args.out.read_text() == text:
        print(f"views_manifest: {args.out} is current")
        return
    args.out.write_text(text)
    print(f"views_manifest: {args.out}: {len(args.files)} files")


if __name__ == "__main__":
    main()
