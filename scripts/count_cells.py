#!/usr/bin/env python3
"""Placed standard cells of the partition, the top's own logic and the whole bank, from routed DEFs."""

import argparse
import re
import sys
from collections import Counter

# Fillers and taps are no logic, and macros are counted apart.
NOT_LOGIC = re.compile(r"^(FILLER|FILLERxp5|TAPCELL|DECAP)")

# Hold cells (HB*) by the step that placed them, from the instance name the
# router gives (its last hierarchical part)
HOLD_CELL = re.compile(r"^HB\d")
ROLES = (
    ("hold repair", re.compile(r"^hold\d+$")),
    ("setup repair", re.compile(r"^(rebuffer|split|clone|gate_clone)\d+$")),
    ("limit repair", re.compile(r"^(load_slew|max_cap|max_length|wire|fanout)\d+$")),
    ("port buffers", re.compile(r"^(input|output)\d+$")),
)


def role(name):
    leaf = name.replace("\\/", "/").split("/")[-1]
    for label, pattern in ROLES:
        if pattern.match(leaf):
            return label
    return "other"


def components(path, hold=None):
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
                if hold is not None and HOLD_CELL.match(fields[2]):
                    hold[role(fields[1])] += 1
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

    part_hold, top_hold = Counter(), Counter()
    part_logic, part_fill, part_blocks = split(components(args.partition, part_hold), {args.sram})
    top_logic, top_fill, top_blocks = split(components(args.top, top_hold), {args.partition_master, args.sram})
    copies = top_blocks.get(args.partition_master, 0)
    if copies == 0:
        sys.exit(f"count: no {args.partition_master} instance in {args.top}")
    srams = part_blocks.get(args.sram, 0) * copies + top_blocks.get(args.sram, 0)

    print(f"partition standard cells {part_logic} (fillers and taps {part_fill} not counted)")
    print(f"top standard cells {top_logic} (fillers and taps {top_fill} not counted)")
    print(f"partitions {copies}")
    print(f"bank standard cells {part_logic * copies + top_logic}")
    print(f"bank SRAMs {srams}")
    labels = [label for label, _ in ROLES] + ["other"]
    for level, hold in (("partition", part_hold), ("top", top_hold)):
        roles = ", ".join(f"{label} {hold[label]}" for label in labels)
        print(f"{level} hold cells {sum(hold.values())}: {roles}")


if __name__ == "__main__":
    main()
