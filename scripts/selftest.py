#!/usr/bin/env python3
"""Run the project's own layout checks on spoiled copies of their inputs; each must fail."""

import json
import os
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
BUILD = ROOT / "build" / "selftest"
LEVEL = "mlse_detector"
PLACED = ROOT / "build" / LEVEL / "5_detail_place.def"
SETTINGS = ROOT / "flow" / LEVEL / "settings.tcl"
LIMITS = ROOT / "signoff" / f"{LEVEL}.limits.toml"
PLATFORM = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7"
LEFS = [PLATFORM / "lef" / "asap7_tech_1x_201209.lef"] + [
    PLATFORM / "lef" / f"asap7sc7p5t_28_{flavour}_1x_220121a.lef" for flavour in ("R", "L", "SL")
] + [PLATFORM / "lef" / "fakeram7_128x64.lef"]


def floorplan_check(def_file, settings):
    command = [sys.executable, str(ROOT / "scripts" / "check_floorplan.py"), "--def", str(def_file),
               "--settings", str(settings), "--limits", str(LIMITS)]
    for lef in LEFS:
        command += ["--lef", str(lef)]
    return subprocess.run(command, capture_output=True, text=True)


def vt_check(netlist, cap):
    command = [sys.executable, str(ROOT / "scripts" / "check_vt_mix.py"), "--max-slvt", str(cap), str(netlist)]
    return subprocess.run(command, capture_output=True, text=True)


def expect(name, result, should_pass, says):
    output = result.stdout + result.stderr
    passed = result.returncode == 0
    if passed != should_pass or (says and says not in output):
        print(f"selftest {name}: FAIL (exit {result.returncode}, expected {'pass' if should_pass else 'failure'}"
              f"{', saying ' + repr(says) if says else ''})")
        print(output[-2000:])
        return False
    print(f"selftest {name}: ok (exit {result.returncode})")
    return True


def main():
    BUILD.mkdir(parents=True, exist_ok=True)
    for needed in [PLACED, SETTINGS, LIMITS, *LEFS]:
        if not needed.exists():
            print(f"selftest: missing {needed}")
            return 1

    results = []

    # clean inputs pass
    results.append(expect("floorplan clean", floorplan_check(PLACED, SETTINGS), True, ""))

    # clock pin moved to the wrong edge in the settings
    settings = SETTINGS.read_text()
    spoiled, count = re.subn(r"^set pins_north \{", "set pins_north {clk ", settings, flags=re.M)
    spoiled = re.sub(r"^(set pins_south \{)clk ", r"\1", spoiled, flags=re.M)
    if count != 1:
        print("selftest: could not spoil the pin sides")
        return 1
    bad_settings = BUILD / "settings_pin_side.tcl"
    bad_settings.write_text(spoiled)
    results.append(expect("floorplan pin side", floorplan_check(PLACED, bad_settings), False, "clk"))

    # one SRAM turned so that its pins face the core edge
    placed = PLACED.read_text()
    spoiled, count = re.subn(r"(u_sample_ram_0\S* fakeram7_128x64 \+ \w+ \( \d+ \d+ \) )(\w+)",
                             lambda match: match.group(1) + ("N" if match.group(2) != "N" else "FN"),
                             placed, count=1)
    if count != 1:
        print("selftest: could not find the sample RAM in the placed DEF")
        return 1
    bad_def = BUILD / "placed_macro_turned.def"
    bad_def.write_text(spoiled)
    results.append(expect("floorplan macro orientation", floorplan_check(bad_def, SETTINGS), False, ""))

    # SLVT cap far below the netlist's share
    netlist = ROOT / "build" / LEVEL / "synth.v"
    results.append(expect("vt mix clean", vt_check(netlist, 35), True, "PASS"))
    results.append(expect("vt mix cap", vt_check(netlist, 0.5), False, ""))

    # design descriptions of the 950 MHz grade: a clean copy passes, one with release 1.0's period fails
    designs = BUILD / "designs"
    designs.mkdir(parents=True, exist_ok=True)
    for source in (ROOT / "designs").glob("*.json"):
        (designs / source.name).write_text(source.read_text())
    grade_check = [sys.executable, str(ROOT / "scripts" / "grade_designs.py"), "--check", "--designs", str(designs)]
    results.append(expect("grade designs clean", subprocess.run(grade_check, capture_output=True, text=True),
                          True, "matches"))
    stale = designs / "mlse_bank_950.json"
    stale.write_text(stale.read_text().replace('"period_ns": 1.052', '"period_ns": 1.176', 1))
    results.append(expect("grade designs stale", subprocess.run(grade_check, capture_output=True, text=True),
                          False, "out of date: "))

    # partition power entry of a top configuration: equal to the sign-off figure passes, 0.02 mW apart fails
    config = BUILD / "mlse_bank.toml"
    config.write_text((ROOT / "signoff" / "mlse_bank.toml").read_text())
    report = BUILD / "partition_report.json"
    power_check = [sys.executable, str(ROOT / "scripts" / "partition_power.py"), "--report", str(report),
                   "--config", str(config)]
    written = re.search(r"^macro_mw\.mlse_detector\s*=\s*([0-9.]+)", config.read_text(), re.M)
    if written is None:
        print("selftest: no partition power entry in signoff/mlse_bank.toml")
        results.append(False)
    else:
        power = float(written.group(1))
        report.write_text(json.dumps({"top": "mlse_detector", "figures": {"power_mw": power + 0.001}}))
        results.append(expect("partition power clean", subprocess.run(power_check, capture_output=True, text=True),
                              True, "as the partition's sign-off gives"))
        report.write_text(json.dumps({"top": "mlse_detector", "figures": {"power_mw": power + 0.02}}))
        results.append(expect("partition power stale", subprocess.run(power_check, capture_output=True, text=True),
                              False, "differ from"))
        before = config.read_text()
        written_run = subprocess.run(power_check + ["--write"], capture_output=True, text=True)
        after = config.read_text()
        changed = [pair for pair in zip(before.split("\n"), after.split("\n")) if pair[0] != pair[1]]
        if len(before.split("\n")) != len(after.split("\n")) or len(changed) != 1:
            print(f"selftest partition power write: FAIL ({len(changed)} lines changed, "
                  f"{len(before.split(chr(10)))} -> {len(after.split(chr(10)))} lines)")
            results.append(False)
        else:
            results.append(expect("partition power written", subprocess.run(power_check, capture_output=True, text=True),
                                  True, "as the partition's sign-off gives") and written_run.returncode == 0)

    failed = results.count(False)
    print(f"{len(results) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
