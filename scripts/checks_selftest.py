#!/usr/bin/env python3
"""Run the scan shift, reset and flat timing checks on spoiled copies of their inputs; each must fail."""

import argparse
import json
import os
import re
import shlex
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "scripts"))
import scan_shift  # noqa: E402

PLATFORM = Path(os.environ.get("PLATFORM_DIR", Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7"))
CELL_MODELS = sorted((PLATFORM / "verilog" / "stdcell").glob("asap7sc7p5t_*.v")) + [PLATFORM / "verilog" / "stdcell" / "empty.v"]
SRAM_MODEL = ROOT / "sim" / "fakeram7_128x64.sv"


def level_netlist(level):
    routed = ROOT / "build" / level / "final.v"
    return routed if routed.exists() else ROOT / "build" / level / "5_detail_place.v"


def expect_failure(name, result, says):
    output = result.stdout + result.stderr
    if result.returncode == 0 or not re.search(says, output):
        print(f"selftest {name}: FAIL (exit {result.returncode}, expected a failure saying {says!r})")
        print(output[-2000:])
        return False
    print(f"selftest {name}: ok (exit {result.returncode}, says {says!r})")
    return True


def edit_instance(text, instance, pin, net):
    """Reconnect one pin of one instance in a netlist text."""
    name = re.escape("\\" + instance + " ") if not re.fullmatch(r"[A-Za-z_]\w*", instance) else re.escape(instance) + r"\s"
    match = re.search(name + r"\s*\(", text)
    end = text.index(";", match.start())
    body, count = re.subn(r"\." + pin + r"\([^)]*\)", f".{pin}({net})", text[match.start():end])
    if count != 1:
        raise ValueError(f"{instance} has no single pin {pin}")
    return text[:match.start()] + body + text[end:]


def scan_run(args, work, top, netlist, partition=None):
    command = [sys.executable, str(ROOT / "scripts" / "scan_shift.py"), "--simulator", args.simulator,
               "--top", top, "--netlist", str(netlist), "--work", str(work),
               "--harness", str(ROOT / "tb" / "scan" / f"{'bank' if partition else 'detector'}_shift_tb.sv"),
               "--harness-top", f"{'bank' if partition else 'detector'}_shift_tb"]
    if partition:
        command += ["--partition", str(partition)]
    for model in CELL_MODELS + [SRAM_MODEL]:
        command += ["--model", str(model)]
    return subprocess.run(command, capture_output=True, text=True)


def scan_tests(args, build):
    results = []
    partition = level_netlist("mlse_detector")
    text = partition.read_text()
    modules = scan_shift.Parser(text).modules()
    detector = modules["mlse_detector"]
    scan_shift.connect(detector, scan_shift.read_models([str(path) for path in CELL_MODELS + [SRAM_MODEL]]), {})
    chain = scan_shift.trace(detector, "scan_in[1]", {}, {})

    # one chain link cut: a flop's scan input tied low
    flop = chain.flops[len(chain.flops) // 2]
    spoiled = build / "scan_cut.v"
    spoiled.write_text(edit_instance(text, flop, "SI", "1'b0"))
    results.append(expect_failure("scan link cut", scan_run(args, build / "scan_cut", "mlse_detector", spoiled),
                                  "broken after"))

    # one flop held in capture: the trace is whole, so only the shift can find it
    spoiled = build / "scan_capture.v"
    spoiled.write_text(edit_instance(text, flop, "SE", "1'b0"))
    results.append(expect_failure("scan flop in capture", scan_run(args, build / "scan_capture", "mlse_detector", spoiled),
                                  "first known bit after|nothing known came out|bits wrong"))

    # two top chains of different clocks crossed over
    bank_netlist = level_netlist("mlse_bank")
    bank_text = bank_netlist.read_text()
    modules.update(scan_shift.Parser(bank_text).modules())
    top = modules["mlse_bank"]
    scan_shift.connect(top, scan_shift.read_models([str(path) for path in CELL_MODELS + [SRAM_MODEL]]), {"mlse_detector": detector})
    core = scan_shift.trace(top, "scan_in[16]", {}, {}).flops
    fabric = scan_shift.trace(top, "scan_in[17]", {}, {}).flops
    if len(core) < 3 or len(fabric) < 3:
        print("selftest: west block chains too short to cross")
        return results + [False]
    core_flop, fabric_flop = core[len(core) // 2], fabric[len(fabric) // 2]
    core_net = top.cells[core_flop][1]["SI"][0]
    fabric_net = top.cells[fabric_flop][1]["SI"][0]
    spoiled_text = edit_instance(bank_text, core_flop, "SI", fabric_net)
    spoiled_text = edit_instance(spoiled_text, fabric_flop, "SI", core_net)
    spoiled = build / "scan_crossed.v"
    spoiled.write_text(spoiled_text)
    results.append(expect_failure("scan chains crossed", scan_run(args, build / "scan_crossed", "mlse_bank", spoiled, partition),
                                  "mixes clocks"))
    return results


def reset_tests(args, build):
    # The output sequencer's bank flags lose their reset, so dec_valid stays unknown.
    files = json.loads((ROOT / "designs" / "mlse_bank.json").read_text())["files"]
    copy = build / "rtl_no_reset"
    shutil.rmtree(copy, ignore_errors=True)
    shutil.copytree(ROOT / "rtl", copy)
    sequencer = copy / "mlse_output_sequencer.sv"
    text = sequencer.read_text()
    if text.count("      full <= '0;\n") != 1:
        print("selftest: cannot find the reset of the output sequencer's bank flags")
        return [False]
    sequencer.write_text(text.replace("      full <= '0;\n", "", 1))
    sources = [str(copy / Path(name).name) if name.startswith("rtl/") else str(ROOT / name) for name in files]
    command = shlex.split(args.simulator) + sources + [str(SRAM_MODEL), str(ROOT / "sim" / "ICGx1_ASAP7_75t_R.sv"),
                                                       str(ROOT / "tb" / "reset" / "reset_x_tb.sv"), "--top", "reset_x_tb"]
    result = subprocess.run(command, capture_output=True, text=True, cwd=build)
    return [expect_failure("reset removed", result, "dec_valid_0 unknown")]


def flat_tests(args, build):
    results = []
    checks = ROOT / args.checks_dir / "flat"
    top_spef = checks / "mlse_bank_estimated.spef"
    partition_spef = checks / "mlse_detector_estimated.spef"
    if (ROOT / "build" / "mlse_detector" / "final.v").exists():
        partition_spef = checks / "mlse_detector_extracted.spef"
    if (ROOT / "build" / "mlse_bank" / "final.v").exists():
        top_spef = checks / "mlse_bank_extracted.spef"
    for needed in (top_spef, partition_spef):
        if not needed.exists():
            print(f"selftest: missing {needed}; run make flat-timing first")
            return [False]
    environment = dict(os.environ, PLATFORM_DIR=str(PLATFORM), FLAT_CORNER="slow", FLAT_MODE="func",
                       PARTITION_MODULE="mlse_detector", PARTITION_COUNT="8",
                       TOP_NETLIST=str(level_netlist("mlse_bank")), PARTITION_NETLIST=str(level_netlist("mlse_detector")),
                       PARTITION_SPEF=str(partition_spef), PARASITICS="spoiled copy", PROPAGATED_CLOCKS="0",
                       SDC_FILE=str(ROOT / "constraints" / "mlse_bank_func.sdc"))

    # From the project's root, as make runs the check: the constraints read the speed grade's file by a
    # path from there.
    def session(name, spef):
        run = dict(environment, TOP_SPEF=str(spef), FLAT_REPORT=str(build / f"flat_{name}.txt"))
        return subprocess.run(shlex.split(args.timer) + [str(ROOT / "scripts" / "flat_timing.tcl")],
                              capture_output=True, text=True, env=run, cwd=ROOT)

    # The net that drives the worst crossing path into a partition is found from the clean run's report.
    report = (checks / "slow_func.txt").read_text() if (checks / "slow_func.txt").exists() else ""
    points = [line.split()[-2] for line in report.split("Path Type: max", 1)[-1].split("Path Type:", 1)[0].splitlines()
              if re.search(r" [\^v] \S+/\S+ \(", line)]
    entry = next((index for index in range(1, len(points))
                  if points[index].startswith("u_detector_") and not points[index - 1].startswith("u_detector_")), None)
    if entry is None:
        print("selftest: the worst crossing path of the clean slow func report does not enter a partition")
        return [False]
    netlist = level_netlist("mlse_bank").read_text()
    text = top_spef.read_text()

    def net_block(driver):
        """Start and end of the top SPEF's *D_NET of the net that the top cell driver drives, or None."""
        match = re.search(r"\s\\?" + re.escape(driver) + r"\s*\([^;]*?\.Y\(([^)]*)\)", netlist)
        if not match:
            print(f"selftest: cannot find the output net of {driver}")
            return None
        net = match.group(1)
        index = re.search(r"^\*(\d+) " + re.escape(net) + r"$", text, re.M)
        if not index:
            print(f"selftest: {net} is not in {top_spef}")
            return None
        start = text.index(f"*D_NET *{index.group(1)} ")
        return start, text.index("*END", start) + len("*END\n")

    # the parasitics of the net that enters the partition missing
    entering = net_block(points[entry - 1].split("/")[0])
    if entering is None:
        return [False]
    start, end = entering
    dropped = build / "top_net_dropped.spef"
    dropped.write_text(text[:start] + text[end:])
    results.append(expect_failure("flat net without parasitics", session("dropped", dropped), "loaded nets without parasitics"))

    # A net one stage before it, wholly in the top, two hundred times heavier, which slows the crossing path
    # past its slack: the worst crossing path of the 850 MHz top of run record repair-1 keeps 200 ps, and
    # fifty times the load left it at +28 ps. The entering net itself won't do: in the flat view the
    # partition's SPEF, read under the instance's path, annotates it last.
    if entry < 2 or points[entry - 2].startswith("u_detector_"):
        print("selftest: the worst crossing path has no top net before the one that enters the partition")
        return results + [False]
    upstream = net_block(points[entry - 2].split("/")[0])
    if upstream is None:
        return results + [False]
    start, end = upstream
    block = []
    section = None
    for line in text[start:end].split("\n"):
        parts = line.split()
        if line.startswith("*D_NET"):
            parts[2] = repr(float(parts[2]) * 200)
            line = " ".join(parts)
        elif line.startswith("*"):
            section = line.split()[0] if parts else section
        elif section == "*CAP" and parts:
            parts[-1] = repr(float(parts[-1]) * 200)
            line = " ".join(parts)
        block.append(line)
    slowed = build / "top_net_slowed.spef"
    slowed.write_text(text[:start] + "\n".join(block) + text[end:])
    result = session("slowed", slowed)
    crossing = re.search(r"crossing endpoints worst (-[\d.]+) ps", result.stdout)
    results.append(expect_failure("flat crossing path slowed", result, "negative slack at slow func")
                   and crossing is not None)
    if crossing is None:
        print("selftest flat crossing path slowed: the crossing slack did not go negative")
    return results


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--simulator", default=os.environ.get("SIM", ""))
    parser.add_argument("--timer", default="")
    parser.add_argument("--checks-dir", default="build/checks")
    args = parser.parse_args()
    if not args.simulator or not args.timer:
        print("selftest: the simulator and the timer must be given")
        return 1
    build = ROOT / args.checks_dir / "selftest"
    build.mkdir(parents=True, exist_ok=True)

    results = scan_tests(args, build) + reset_tests(args, build) + flat_tests(args, build)
    failed = results.count(False)
    print(f"selftest: {len(results) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
