#!/usr/bin/env python3
"""MANIFEST of a revision's hand-off folder: each file, what it is and where it came from."""

import argparse
import hashlib
import json
import os
import sys

VIEWS = {"SS": "slow", "TT": "typical", "FF": "fast"}


def fail(message):
    sys.exit(f"manifest: {message}")


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def pairs(values):
    result = {}
    for value in values:
        key, _, path = value.partition("=")
        if not path:
            fail(f"{value} is not MODE=FILE")
        result[key] = path
    return result


def check_run(run, layout_root):
    """Verdict of a sign-off run, after comparing the files it judged with those handed off."""
    report_path = os.path.join(run, "report.json")
    if not os.path.isfile(report_path):
        fail(f"{report_path} does not exist: run the sign-off first")
    with open(report_path) as stream:
        report = json.load(stream)
    verdict = report.get("verdict")
    if verdict != "PASS":
        fail(f"{report_path} gives {verdict}, not PASS")
    compared = changed = 0
    for key, recorded in sorted(report.get("inputs", {}).items()):
        # Layout files and constraints are what the hand-off carries or is written from.
        if key.startswith("build/"):
            path = os.path.join(layout_root, key[len("build/"):])
        elif key.startswith("constraints/"):
            path = key
        else:
            continue
        if not os.path.isfile(path) or sha256(path) != recorded:
            if os.path.normpath(path) == key:
                fail(f"{path} has changed since {run} judged it: run the sign-off again")
            fail(f"{path} is not the {key} that {run} judged: run the sign-off again")
        compared += 1
    passed = sum(1 for check in report["checks"].values() if check.get("status") == "pass")
    return f"SIGNOFF {verdict}, {passed} checks passed, {compared} layout and constraint files as judged"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--layout-root", required=True, help="folder that the runs' build/ paths name")
    parser.add_argument("--top-run", required=True)
    parser.add_argument("--partition-run", required=True)
    parser.add_argument("--runs-only", action="store_true", help="compare the runs with the layout files and stop")
    parser.add_argument("--folder")
    parser.add_argument("--revision")
    parser.add_argument("--top")
    parser.add_argument("--partition")
    parser.add_argument("--top-layout")
    parser.add_argument("--partition-layout")
    parser.add_argument("--top-sdc", nargs="+", metavar="MODE=FILE")
    parser.add_argument("--partition-sdc", nargs="+", metavar="MODE=FILE")
    parser.add_argument("--report-corners", nargs="+")
    parser.add_argument("--rails", nargs="+")
    arguments = parser.parse_args()

    if arguments.runs_only:
        for run in (arguments.top_run, arguments.partition_run):
            print(f"manifest: {run}: {check_run(run, arguments.layout_root)}")
        return
    for name, value in vars(arguments).items():
        if value is None:
            fail(f"--{name.replace('_', '-')} is missing")

    top, partition = arguments.top, arguments.partition
    runs = {top: arguments.top_run, partition: arguments.partition_run}
    layouts = {top: arguments.top_layout, partition: arguments.partition_layout}
    sdcs = {top: pairs(arguments.top_sdc), partition: pairs(arguments.partition_sdc)}
    verdicts = {name: check_run(run, arguments.layout_root) for name, run in runs.items()}

    # What each file is, and where it came from
    files = {
        f"gds/{top}.gds": ("layout of the top, the partitions merged", f"{layouts[top]}/final.gds"),
        f"gds/{partition}.gds": ("layout of the partition", f"{layouts[partition]}/final.gds"),
        f"lef/{top}.lef": ("abstract of the routed top", f"flow/handoff/abstract.tcl on {layouts[top]}/final.odb"),
        f"lef/{partition}.lef": ("abstract of the partition", f"{layouts[partition]}/{partition}.lef"),
    }
    for name in (top, partition):
        files[f"netlist/{name}.v"] = ("routed netlist", f"flow/handoff/abstract.tcl on {layouts[name]}/final.odb")
        files[f"netlist/{name}.pg.v"] = ("routed netlist with supplies",
                                         f"flow/handoff/abstract.tcl on {layouts[name]}/final.odb")
        for corner, view in VIEWS.items():
            files[f"spef/{name}_{corner}.spef"] = (f"parasitics at {corner}", f"{runs[name]}/parasitics/{corner}.spef")
            if name == top:
                files[f"lib/{name}_{view}.lib"] = (
                    f"timing view at {corner}",
                    f"flow/handoff/timing_view.tcl on {layouts[name]}/final.odb, {sdcs[name]['func']}, "
                    f"{runs[name]}/parasitics/{corner}.spef")
            else:
                files[f"lib/{name}_{view}.lib"] = (f"timing view at {corner}", f"{layouts[name]}/{name}_{view}.lib")
        for mode, sdc in sdcs[name].items():
            files[f"sdc/{name}_{mode}.sdc"] = (f"stand-alone constraints of mode {mode}",
                                               f"flow/handoff/sdc.tcl from {sdc} on {layouts[name]}/final.odb")
            for corner in arguments.report_corners:
                for check in ("setup", "hold"):
                    files[f"reports/{name}/timing/{mode}/{corner}/{check}.rpt"] = (
                        f"{check} paths, mode {mode}, {corner}", f"{runs[name]}/timing/{mode}/{corner}/{check}.rpt")
        for rail in arguments.rails:
            files[f"reports/{name}/ir/{rail}.rpt"] = (f"static IR drop of {rail}", f"{runs[name]}/ir/{rail}.log")
            files[f"reports/{name}/ir/{rail}.voltage.csv"] = (f"voltage at each node of {rail}",
                                                              f"{runs[name]}/ir/{rail}.voltage.csv")
            files[f"reports/{name}/ir/{rail}.current.csv"] = (f"current in each segment of {rail}",
                                                              f"{runs[name]}/ir/{rail}.current.csv")

    present = set()
    for root, folders, names in os.walk(arguments.folder):
        for name in names:
            present.add(os.path.relpath(os.path.join(root, name), arguments.folder))
    present.discard("MANIFEST")
    missing = sorted(set(files) - present)
    if missing:
        fail(f"{len(missing)} files are missing from {arguments.folder}, the first {missing[0]}")
    extra = sorted(present - set(files))
    if extra:
        fail(f"{len(extra)} files in {arguments.folder} are not described, the first {extra[0]}")

    lines = [f"Hand-off of revision {arguments.revision}: top {top}, partition {partition}", ""]
    lines.append("Sign-off runs")
    for name, run in runs.items():
        lines.append(f"  {run}: {verdicts[name]}")
    lines.append("")
    rows = [("file", "bytes", "content", "from")]
    for path in sorted(files):
        size = os.path.getsize(os.path.join(arguments.folder, path))
        rows.append((path, str(size), *files[path]))
    widths = [max(len(row[column]) for row in rows) for column in range(3)]
    for row in rows:
        lines.append("  ".join(cell.ljust(width) for cell, width in zip(row[:3], widths)) + "  " + row[3])
    with open(os.path.join(arguments.folder, "MANIFEST"), "w") as stream:
        stream.write("\n".join(lines) + "\n")
    print(f"manifest: {len(files)} files in {arguments.folder}; {'; '.join(f'{run} {verdicts[name]}' for name, run in runs.items())}")


if __name__ == "__main__":
    main()
