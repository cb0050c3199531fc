#!/usr/bin/env python3
"""Hold each top configuration's partition power entry to the partition's own sign-off figure."""

import argparse
import json
import re
import sys
from pathlib import Path

ENTRY = re.compile(r"^(macro_mw\.(\S+)[ \t]*=[ \t]*)([0-9.]+)[ \t]*$", re.M)


def sign_off_power(report):
    if not report.exists():
        sys.exit(f"partition power: no sign-off report {report}")
    data = json.loads(report.read_text())
    power = data.get("figures", {}).get("power_mw")
    if not isinstance(power, (int, float)):
        sys.exit(f"partition power: {report} gives no power_mw figure")
    return data.get("top", data.get("name")), round(float(power), 2)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--report", required=True, type=Path, help="report.json of the partition's sign-off run")
    parser.add_argument("--config", required=True, type=Path, action="append", help="top configuration")
    parser.add_argument("--module", default="mlse_detector")
    parser.add_argument("--write", action="store_true", help="write the figure into the configurations")
    args = parser.parse_args()

    top, power = sign_off_power(args.report)
    if top != args.module:
        sys.exit(f"partition power: {args.report} is a run of {top}, not {args.module}")

    failed = 0
    for config in args.config:
        text = config.read_text()
        entries = [match for match in ENTRY.finditer(text) if match.group(2) == args.module]
        if len(entries) != 1:
            sys.exit(f"partition power: {config} has {len(entries)} macro_mw.{args.module} entries, 1 expected")
        entry = entries[0]
        written = float(entry.group(3))
        if args.write:
            text = text[:entry.start()] + f"{entry.group(1)}{power:.2f}" + text[entry.end():]
            config.write_text(text)
            print(f"partition power: {config} macro_mw.{args.module} {written:.2f} -> {power:.2f} mW")
        elif abs(written - power) > 0.001:
            print(f"FAIL {config}: macro_mw.{args.module} = {written:.2f} mW, sign-off of the partition gives {power:.2f} mW")
            failed += 1
        else:
            print(f"pass {config}: macro_mw.{args.module} = {written:.2f} mW, as the partition's sign-off gives")
    if failed:
        sys.exit(f"partition power: {failed} configurations differ from {args.report}")


if __name__ == "__main__":
    main()
