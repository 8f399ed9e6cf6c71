#!/usr/bin/env python3
"""Write the design description of a patched copy, with its paths under the copy."""
import argparse
import json
import os
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("design", help="design.json of the patched copy")
    parser.add_argument("--root", required=True, help="folder of the copy, relative to the project")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    design = json.load(open(args.design))
    root = args.root.rstrip("/")

    def moved(path):
        if not os.path.exists(os.path.join(root, path)):
            sys.exit(f"eco design: {path} is not in the copy {root}")
        return f"{root}/{path}"

    design["files"] = [moved(path) for path in design["files"]]
    design["inc"] = [moved(path) for path in design.get("inc") or []]
    bench = design["bench"]
    for key in ("files", "inc", "data"):
        bench[key] = [moved(path) for path in bench.get(key) or []]
    design["model"] = moved(design["model"])

    with open(args.out, "w") as out:
        json.dump(design, out, indent=1)
        out.write("\n")


if __name__ == "__main__":
    main()
