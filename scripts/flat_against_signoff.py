#!/usr/bin/env python3
"""Set the flat check's worst paths inside the top beside sign-off's slack for the same paths."""

import argparse
import re
import sys
from pathlib import Path

TOP_LINE = re.compile(r"^(\w+) (\w+) top (setup|hold) (\S+): worst (-?[\d.]+) ps from (\S+) to (\S+)$")
CORNERS = {"slow": "SS", "fast": "FF"}


def sign_off_slacks(table):
    """{(check, endpoint, startpoint): slack in ps} from a sign-off timing table."""
    slacks = {}
    for line in table.read_text().splitlines():
        fields = line.split("\t")
        if len(fields) == 7 and fields[0] == "slack":
            check = fields[2].split()[-1]
            key = (check, fields[5], fields[6])
            slack = float(fields[4]) * 1000.0
            slacks[key] = min(slack, slacks.get(key, slack))
    return slacks


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--flat", required=True, type=Path, help="folder of the flat check's reports")
    parser.add_argument("--signoff", required=True, type=Path, help="sign-off run folder of the same top")
    parser.add_argument("--tolerance", type=float, default=2.0, help="largest difference, in ps")
    args = parser.parse_args()

    rows = 0
    apart = 0
    for report in sorted(args.flat.glob("*_*.txt")):
        for line in report.read_text().splitlines():
            match = TOP_LINE.match(line)
            if not match:
                continue
            corner, mode, check, clock, flat, start, end = match.groups()
            table = args.signoff / "timing" / mode / CORNERS[corner] / "sta.tsv"
            if not table.exists():
                sys.exit(f"compare: no sign-off table {table}")
            signed = sign_off_slacks(table).get((check, end, start))
            rows += 1
            if signed is None:
                print(f"{corner} {mode} {check} {clock}: flat {float(flat):.1f} ps, no such path in {table}")
                apart += 1
                continue
            difference = float(flat) - signed
            verdict = "ok" if abs(difference) <= args.tolerance else "APART"
            apart += verdict != "ok"
            print(f"{corner} {mode} {check} {clock}: flat {float(flat):.1f} ps, sign-off {signed:.1f} ps, "
                  f"difference {difference:+.1f} ps {verdict} ({start} to {end})")
    if not rows:
        sys.exit(f"compare: no worst-path line in {args.flat}")
    if apart:
        sys.exit(f"compare: {apart} of {rows} paths differ by more than {args.tolerance} ps or are missing")
    print(f"compare: {rows} paths within {args.tolerance} ps")


if __name__ == "__main__":
    main()
