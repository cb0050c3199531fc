"""Design descriptions of the 950 MHz speed grade, generated from release 1.0's.

The grade differs from release 1.0 only in the core clock's period, which sign-off hands to the
bench, so designs/NAME_950.json is designs/NAME.json with the core clock at 1.052 ns. The files
are generated: edit release 1.0's description and run this script (make grade-designs); with
--check it fails where a committed file differs from what it would write.
"""
import argparse
import json
import pathlib
import sys

LEVELS = ("mlse_detector", "mlse_bank")
CORE_CLOCK = "clk"
# Core clock period of the grade in ns, as in constraints/speed_grade.tcl
GRADES = {"950": 1.052}


def graded(text, period_ns):
    design = json.loads(text)
    clocks = [clock for clock in design["clocks"] if clock["port"] == CORE_CLOCK]
    if len(clocks) != 1:
        raise SystemExit(f"grade designs: expected one clock on port {CORE_CLOCK}, found {len(clocks)}")
    clocks[0]["period_ns"] = period_ns
    clocks[0]["target_ns"] = period_ns
    return json.dumps(design, indent=2) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--check", action="store_true", help="compare with the committed files, write nothing")
    parser.add_argument("--designs", default="designs")
    args = parser.parse_args()
    root = pathlib.Path(args.designs)
    stale = []
    for grade, period_ns in GRADES.items():
        for level in LEVELS:
            source = root / f"{level}.json"
            target = root / f"{level}_{grade}.json"
            text = graded(source.read_text(), period_ns)
            if args.check:
                if not target.exists() or target.read_text() != text:
                    stale.append(str(target))
                else:
                    print(f"grade designs: {target} matches {source}")
            else:
                target.write_text(text)
                print(f"grade designs: wrote {target}")
    if stale:
        print("grade designs: FAIL, out of date: " + ", ".join(stale))
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
