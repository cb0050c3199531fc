#!/usr/bin/env python3
"""Placed standard cells of the partition, the top's own logic and the whole bank, from routed DEFs."""

import argparse
import re
import sys
from collections import Counter

# Fillers and taps are no logic, and macros are counted apart.
NOT_LOGIC = re.compile(r"^(FILLER|FILLERxp5|TAPCELL|DECAP)")


def components(path):
    masters = Counter()
    expected = None
    inside = False
    with open(path) as stream:
        for line in stream:
            if line.startswith("COMPONENTS"):
                expected = int(line.split()[1])
                inside = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            if inside and line.lstrip().startswith("- "):
                fields = line.split()
                masters[fields[2]] += 1
    if expected is None:
        sys.exit(f"count: no COMPONENTS section in {path}")
    if sum(masters.values()) != expected:
        sys.exit(f"count: {path} declares {expected} components, {sum(masters.values())} read")
    return masters


def split(masters, macros):
    logic = sum(n for m, n in masters.items() if not NOT_LOGIC.match(m) and m not in macros)
    fill = sum(n for m, n in masters.items() if NOT_LOGIC.match(m))
    blocks = {m: masters[m] for m in macros if m in masters}
    return logic, fill, blocks


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--partition", required=True, help="routed DEF of the partition")
    parser.add_argument("--top", required=True, help="routed DEF of the top")
    parser.add_argument("--sram", default="fakeram7_128x64")
    parser.add_argument("--partition-master", default="mlse_detector")
    args = parser.parse_args()

    part_logic, part_fill, part_blocks = split(components(args.partition), {args.sram})
    top_logic, top_fill, top_blocks = split(components(args.top), {args.partition_master, args.sram})
    copies = top_blocks.get(args.partition_master, 0)
    if copies == 0:
        sys.exit(f"count: no {args.partition_master} instance in {args.top}")
    srams = part_blocks.get(args.sram, 0) * copies + top_blocks.get(args.sram, 0)

    print(f"partition standard cells {part_logic} (fillers and taps {part_fill} not counted)")
    print(f"top standard cells {top_logic} (fillers and taps {top_fill} not counted)")
    print(f"partitions {copies}")
    print(f"bank standard cells {part_logic * copies + top_logic}")
    print(f"bank SRAMs {srams}")


if __name__ == "__main__":
    main()
