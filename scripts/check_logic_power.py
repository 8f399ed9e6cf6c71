#!/usr/bin/env python3
"""Logic power of a sign-off run (total on the workload less the SRAMs) against a bar in mW."""
import argparse
import json
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report", help="report.json of a whole sign-off run")
    parser.add_argument("--max", type=float, required=True, help="bar in mW")
    parser.add_argument("--out")
    args = parser.parse_args()

    try:
        figures = json.load(open(args.report))["figures"]
        total = float(figures["power_mw"])
        macros = float(figures["macro_power_mw"])
    except (OSError, ValueError, KeyError, TypeError) as error:
        sys.exit(f"logic power: cannot read power_mw and macro_power_mw from {args.report}: {error!r}")

    logic = total - macros
    verdict = "PASS" if logic <= args.max else "FAIL"
    line = (f"logic power {logic:.2f} mW (power_mw {total:.3f} less macro_power_mw {macros:.3f}) "
            f"against at most {args.max:g} mW: {verdict}")
    print(line)
    if args.out:
        with open(args.out, "w") as out:
            out.write(line + "\n")
    sys.exit(0 if verdict == "PASS" else 1)


if __name__ == "__main__":
    main()
