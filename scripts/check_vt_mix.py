#!/usr/bin/env python3
"""Count the cells of a gate netlist by kind and threshold voltage, and hold SLVT to its share."""
import argparse
import collections
import re
import sys

CELL = re.compile(r"^[A-Za-z0-9]+_ASAP7_75t_(L|R|SL|SRAM)$")
INSTANCE = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_$]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$\[\].]*)\s*\(")
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "reg", "endmodule", "supply0", "supply1"}
PHYSICAL = ("TAPCELL", "FILLER", "DECAP")
VT_NAMES = {"L": "LVT", "R": "RVT", "SL": "SLVT", "SRAM": "SRAM"}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--max-slvt", type=float, default=35.0, help="largest SLVT share of logic and flops, in percent")
    parser.add_argument("--macros", default="fakeram7_128x64,mlse_detector", help="masters that are macros or blocks")
    args = parser.parse_args()
    macros = set(args.macros.split(","))

    modules = set()
    instances = []
    with open(args.netlist) as netlist:
        text = netlist.read()
    modules.update(re.findall(r"^\s*module\s+(\S+?)\s*[(;]", text, re.M))
    for line in text.splitlines():
        match = INSTANCE.match(line)
        if match and match.group(1) not in KEYWORDS:
            instances.append(match.group(1))
    if not instances:
        sys.exit(f"check_vt_mix: no cell instances found in {args.netlist}")

    counts = collections.Counter()
    by_vt = collections.Counter()
    for master in instances:
        if master in macros:
            counts["macros"] += 1
            continue
        if master in modules:
            counts["hierarchy"] += 1
            continue
        match = CELL.match(master)
        if not match:
            sys.exit(f"check_vt_mix: {master} is neither a kit cell nor a known macro")
        if master.startswith(PHYSICAL):
            counts["physical"] += 1
            continue
        if master.startswith(("DFF", "SDF", "DHL", "DLL", "ASYNC")):
            counts["flops"] += 1
        elif master.startswith("ICG"):
            counts["clock gates"] += 1
        elif master.startswith(("TIEHI", "TIELO")):
            counts["ties"] += 1
        else:
            counts["logic"] += 1
        by_vt[VT_NAMES[match.group(1)]] += 1

    standard = sum(by_vt.values())
    slvt = 100.0 * by_vt["SLVT"] / standard if standard else 0.0
    print(f"netlist         {args.netlist}")
    for kind in ("logic", "flops", "clock gates", "ties", "macros", "physical"):
        print(f"{kind:<15} {counts[kind]}")
    for vt in ("LVT", "RVT", "SLVT"):
        share = 100.0 * by_vt[vt] / standard if standard else 0.0
        print(f"{vt:<15} {by_vt[vt]} ({share:.1f}%)")
    if standard == 0:
        sys.exit("check_vt_mix: FAIL, no standard cells")
    if slvt > args.max_slvt:
        sys.exit(f"check_vt_mix: FAIL, SLVT is {slvt:.1f}% of the standard cells, above {args.max_slvt:.0f}%")
    print(f"check_vt_mix: PASS, SLVT {slvt:.1f}% of {standard} standard cells (at most {args.max_slvt:.0f}%)")


if __name__ == "__main__":
    main()
