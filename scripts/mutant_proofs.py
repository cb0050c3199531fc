#!/usr/bin/env python3
"""Equivalence proofs for surviving mutants that no port can see.

Each mutant is written into a copy of the RTL under build/, and the changed unit is proved equal to
the original unit by the flow's equivalence checker (tools/mutant_equiv.sh). A unit is a set of real
partition modules wired as in the partition with every other signal left free (tb/mlse_proof_units.sv),
so outputs that agree for all inputs also agree inside the partition and at its ports.
"""

import argparse
import hashlib
import json
import shutil
import subprocess
import sys
import time
from dataclasses import dataclass
from pathlib import Path

REPOSITORY = Path(__file__).resolve().parents[1]
EQUIV = REPOSITORY / "tools" / "mutant_equiv.sh"
UNIT_FILE = "tb/mlse_proof_units.sv"

RESULTS = {0: "PROVED", 1: "DIFFERS", 2: "UNDECIDED"}


@dataclass(frozen=True)
class Unit:
    top: str
    modules: tuple


UNITS = {
    "fetch": Unit("mlse_fetch_unit", ("mlse_pass_scheduler", "mlse_sample_reader")),
    "sample": Unit("mlse_sample_unit", ("mlse_sample_writer", "mlse_pass_scheduler", "mlse_sample_reader")),
    "pass": Unit("mlse_pass_unit", ("mlse_pass_scheduler", "mlse_sample_reader", "mlse_level_table",
                                    "mlse_branch_metrics", "mlse_acs_engine", "mlse_traceback",
                                    "mlse_reorder_store", "mlse_output_sequencer", "mlse_decision_path",
                                    "mlse_clock_gate", "mlse_sram_128x64")),
}


@dataclass(frozen=True)
class Mutant:
    key: str
    unit: str
    file: str
    edits: tuple
    expect: str
    change: str


# Edits are (original text, mutated text) pairs; each original text must occur exactly once.
# expect: "proved" for a proof that the make target runs, "open" for an attempt that ended
# without an answer, "differs" for the bad input of the self-test.
MUTANTS = (
    Mutant(
        key="mlse_detector-21",
        unit="fetch",
        file="rtl/mlse_sample_reader.sv",
        edits=((
            "        slot <= 2'(r);\n      end else begin\n",
            "        slot_q <= 2'(r);\n      end else begin\n        slot_q <= slot;\n",
        ), (
            "          slot <= (slot == 2'd0) ? 2'd2 : slot - 2'd1;\n",
            "          slot_q <= (slot == 2'd0) ? 2'd2 : slot - 2'd1;\n",
        ), (
            "    always_ff @(posedge clk) begin\n      if (!rst_n) begin\n        index <= 4'(r);\n",
            "    logic [1:0] slot_q;\n"
            "    assign slot = (r == 1) ? {slot_q[1], !slot_q[0]} : slot_q;\n\n"
            "    always_ff @(posedge clk) begin\n      if (!rst_n) begin\n        index <= 4'(r);\n",
        )),
        expect="proved",
        change="g_fetch[1].slot[0] inverted at the flop's output, its hold path included",
    ),
    Mutant(
        key="mlse_detector-26",
        unit="fetch",
        file="rtl/mlse_sample_reader.sv",
        edits=((
            "        slot_free = lead_step >= due_step;\n",
            "        slot_free = lead_step >= ((r == 1) ? {1'b0, due_step[6:0]} : due_step);\n",
        ),),
        expect="proved",
        change="g_fetch[1].due_step[7] stuck at 0 in 'lead_step >= due_step'",
    ),
    Mutant(
        key="mlse_detector-20",
        unit="sample",
        file="rtl/mlse_sample_reader.sv",
        edits=((
            "        if (data_valid && (data_engine == 3'(e)) && (data_slot == 2'(s))) begin\n"
            "          buffer[e][s] <= fill_data;\n",
            "        if ((data_valid || (e == 1 && s == 2)) && (data_engine == 3'(e)) && (data_slot == 2'(s))) begin\n"
            "          buffer[e][s] <= fill_data;\n",
        ),),
        expect="open",
        change="data_valid stuck at 1 in the write condition of buffer[1][2]",
    ),
    Mutant(
        key="mlse_detector-94",
        unit="sample",
        file="rtl/mlse_sample_reader.sv",
        edits=((
            "        if (data_valid && (data_engine == 3'(e)) && (data_slot == 2'(s))) begin\n"
            "          buffer[e][s] <= fill_data;\n",
            "        if (data_valid && ((data_engine == 3'(e)) || (e == 5 && s == 1)) && (data_slot == 2'(s))) begin\n"
            "          buffer[e][s] <= fill_data;\n",
        ),),
        expect="open",
        change="'data_engine == 3'(e)' stuck at 1 in the write condition of buffer[5][1]",
    ),
    Mutant(
        key="mlse_bank-5",
        unit="sample",
        file="rtl/mlse_sample_reader.sv",
        edits=((
            "        if (data_valid && (data_engine == 3'(e)) && (data_slot == 2'(s))) begin\n"
            "          buffer[e][s] <= fill_data;\n",
            "        if (data_valid && (((e == 4 && s == 2) ? (data_engine | 3'd4) : data_engine) == 3'(e)) &&\n"
            "            (data_slot == 2'(s))) begin\n"
            "          buffer[e][s] <= fill_data;\n",
        ),),
        expect="open",
        change="data_engine[2] stuck at 1 in the write condition of buffer[4][2]",
    ),
    Mutant(
        key="mlse_detector-105",
        unit="sample",
        file="rtl/mlse_sample_reader.sv",
        edits=((
            "(fetch_index[1] != 4'd1)",
            "(fetch_index[1] != 4'd0)",
        ),),
        expect="open",
        change="bit 0 of the constant inverted in 'fetch_index[1] != 4'd1' (also the top's mutant 90)",
    ),
    Mutant(
        key="mlse_bank-103",
        unit="sample",
        file="rtl/mlse_sample_reader.sv",
        edits=((
            "          next_pass <= 1'b1;\n        end\n      end\n    end\n",
            "          next_pass <= 1'b1;\n        end\n"
            "        if (r == 0) begin\n"
            "          index <= ((issue && last_engine && wrap) ? index + 4'd2 - 4'(WINDOW_WORDS) :\n"
            "                    (issue && last_engine) ? index + 4'd2 : index) ^ 4'd8;\n"
            "        end\n      end\n    end\n",
        ),),
        expect="open",
        change="bit 3 of g_fetch[0].index's next value inverted outside reset",
    ),
    Mutant(
        key="mlse_detector-2",
        unit="pass",
        file="rtl/mlse_decision_path.sv",
        edits=((
            "        end else if (ram_read[r] && read_address == 7'(FIRST_DECIDED + 1)) begin\n",
            "        end else if ((ram_read[r] && read_address == 7'(FIRST_DECIDED + 1)) != (r == 0)) begin\n",
        ),),
        expect="open",
        change="the clear condition of ram_held[0] inverted",
    ),
    Mutant(
        key="mlse_detector-17",
        unit="fetch",
        file="rtl/mlse_sample_reader.sv",
        edits=((
            "    assign last_engine = engine == 3'(LAST_ENGINE);\n",
            "    assign last_engine = (engine == 3'(LAST_ENGINE)) != (r == 1);\n",
        ),),
        expect="differs",
        change="g_fetch[1].last_engine inverted, which the bench catches",
    ),
)


def design_files():
    description = json.loads((REPOSITORY / "designs" / "mlse_detector.json").read_text())
    return description["files"]


def unit_files(unit, root):
    """The package, the unit's modules in the design's order, and the unit file, under root."""
    files = []
    for name in design_files():
        module = Path(name).stem
        if name.endswith("_pkg.sv") or module in unit.modules:
            files.append(root / name)
    files.append(root / UNIT_FILE)
    return files


def copy_sources(target):
    if target.exists():
        shutil.rmtree(target)
    shutil.copytree(REPOSITORY / "rtl", target / "rtl")
    (target / UNIT_FILE).parent.mkdir(parents=True)
    shutil.copy(REPOSITORY / UNIT_FILE, target / UNIT_FILE)


def apply_mutant(mutant, root):
    path = root / mutant.file
    text = path.read_text()
    for original, mutated in mutant.edits:
        count = text.count(original)
        if count != 1:
            raise SystemExit(f"{mutant.key}: the text to change occurs {count} times in {mutant.file}")
        text = text.replace(original, mutated)
    path.write_text(text)


def run_equiv(arguments, log):
    started = time.monotonic()
    result = subprocess.run([str(EQUIV)] + [str(argument) for argument in arguments], cwd=REPOSITORY,
                            stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    log.write_text(result.stdout)
    verdict = result.stdout.strip().splitlines()[-1] if result.stdout.strip() else ""
    return result.returncode, verdict, time.monotonic() - started


def sources_digest(unit):
    digest = hashlib.sha256()
    for path in unit_files(unit, REPOSITORY) + sorted((REPOSITORY / "tools").glob("mutant_*")):
        digest.update(path.read_bytes())
    return digest.hexdigest()


def prepare_unit(name, build):
    """Synthesizes the original unit and proves the netlist against its RTL, once for each version of them."""
    unit = UNITS[name]
    folder = build / "units" / name
    marker = folder / "proved"
    digest = sources_digest(unit)
    if marker.exists() and marker.read_text().split()[0] == digest:
        return folder
    copy_sources(folder / "src")
    code, verdict, seconds = run_equiv(["unit", unit.top, folder] + unit_files(unit, folder / "src"),
                                       folder / "unit.log")
    print(f"unit {name}: {RESULTS.get(code, 'FAILED')} in {seconds:.0f} s: {verdict}", flush=True)
    if code != 0:
        raise SystemExit(f"unit {name}: the original netlist is not proved against its RTL; see {folder}")
    marker.write_text(f"{digest} {verdict}\n")
    return folder


def prove(mutant, build):
    unit_folder = prepare_unit(mutant.unit, build)
    folder = build / mutant.key
    copy_sources(folder / "src")
    apply_mutant(mutant, folder / "src")
    unit = UNITS[mutant.unit]
    code, verdict, seconds = run_equiv(["prove", unit.top, unit_folder, folder / "work"]
                                       + unit_files(unit, folder / "src"), folder / "prove.log")
    result = RESULTS.get(code, "FAILED")
    print(f"{result} {mutant.key} ({mutant.change}) on unit {mutant.unit} in {seconds:.0f} s: {verdict}",
          flush=True)
    return result


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--build", type=Path, default=REPOSITORY / "build" / "mutants" / "proofs",
                        help="work folder (default: build/mutants/proofs)")
    parser.add_argument("--mutant", action="append", choices=[mutant.key for mutant in MUTANTS],
                        help="prove only this mutant (repeatable)")
    parser.add_argument("--open", action="store_true", help="also run the attempts that ended without an answer")
    parser.add_argument("--selftest", action="store_true",
                        help="run only the bad input, a mutant that the bench catches, which must not prove")
    arguments = parser.parse_args()
    build = arguments.build.resolve()
    build.mkdir(parents=True, exist_ok=True)

    if arguments.selftest:
        chosen = [mutant for mutant in MUTANTS if mutant.expect == "differs"]
    elif arguments.mutant:
        chosen = [mutant for mutant in MUTANTS if mutant.key in arguments.mutant]
    else:
        wanted = ("proved", "open") if arguments.open else ("proved",)
        chosen = [mutant for mutant in MUTANTS if mutant.expect in wanted]

    failures = []
    undecided = []
    proved_open = []
    for mutant in chosen:
        result = prove(mutant, build)
        wanted = "DIFFERS" if mutant.expect == "differs" else "PROVED"
        if mutant.expect == "open" and result == "UNDECIDED":
            undecided.append(mutant.key)
        elif mutant.expect == "open" and result == "PROVED":
            proved_open.append(mutant.key)
        elif result != wanted:
            failures.append(f"{mutant.key}: {result}, expected {wanted}")

    for failure in failures:
        print(f"FAIL {failure}")
    for key in undecided:
        print(f"OPEN {key}: no answer, so it stays an open survivor")
    for key in proved_open:
        print(f"NEW PROOF {key}: proved, but still listed as open in this script")
    if arguments.selftest:
        print("selftest " + ("FAIL" if failures else "PASS: the bad input was not proved"))
        return 1 if failures else 0
    if failures:
        print("mutant proofs FAIL")
        return 1
    if undecided or proved_open:
        # An attempt without an answer is no pass: the target fails and names what stays open.
        print(f"mutant proofs NOT PASSED: {len(chosen) - len(undecided) - len(proved_open)} as expected, "
              f"{len(undecided)} undecided, {len(proved_open)} newly proved")
        return 2
    print(f"mutant proofs PASS: {len(chosen)} run")
    return 0


if __name__ == "__main__":
    sys.exit(main())
