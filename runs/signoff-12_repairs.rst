signoff-12: both grades on the repaired RTL, at 7d3f59e
=======================================================

``make signoff SIGNOFF_FLAGS=--record`` ran in the project's checkout at commit 7d3f59e (the interface and
integration documents and the pending list's row text changed beside it), with the layouts that ``make
final-bank final-eco`` had built from 30da327 for both grades, four threads each. Make found every layout up
to date, so each grade ran its sign-off steps, the cell count, the own checks and the hand-off. The run
started at 17:20 on 2026-12-25; the 950 MHz grade ended at 20:01 and the 850 MHz grade at 20:06.

Verdict lines
-------------

::

  SIGNOFF FAIL mlse_detector (not signed off): 27 passed; failed: goals
  SIGNOFF FAIL mlse_bank (not signed off): 27 passed; failed: levels, goals
  SIGNOFF FAIL mlse_bank_eco (not signed off): 28 passed; failed: levels, goals
  SIGNOFF FAIL mlse_detector_950 (not signed off): 27 passed; failed: goals
  SIGNOFF FAIL mlse_bank_950 (not signed off): 27 passed; failed: levels, goals
  SIGNOFF FAIL mlse_bank_eco_950 (not signed off): 28 passed; failed: levels, goals

The only goal that fails is power::

  fail power_mw: 33.717 (at most 33.58)          mlse_detector
  fail power_mw: 274.98 (at most 273.83)         mlse_bank
  fail power_mw: 275.18 (at most 273.83)         mlse_bank_eco
  fail power_mw: 36.158 (at most 35.89)          mlse_detector_950
  fail power_mw: 295.09 (at most 293.05)         mlse_bank_950
  fail power_mw: 295.18 (at most 293.05)         mlse_bank_eco_950

``levels`` fails at the tops because the partition's own run failed (``build/signoff/mlse_detector/report.json
says FAIL``). The pending list holds only the locked row ``*``, whose key names no check, so nothing failing
counts as open. Every other check passed at every level: timing, electrical, clocks, drop, DRC, LVS,
equivalence, crossings, the bench, gate-level simulation, coverage, mutants and ``frozen``. ``record`` wrote
each level's figures into ``runs/signoff.csv`` (15 a level) and compared none.

Steps of ``make signoff-grade``:

* 950 MHz: ``make signoff-grade GRADE=950: failed: signoff-detector signoff-bank signoff-eco handoff``. The
  cell count, ``own-checks`` and ``own-checks-eco`` passed; the hand-off stopped at its first check, which
  refuses layouts without a passing sign-off run.
* 850 MHz: ``make signoff-grade GRADE=850: failed: signoff-detector signoff-bank signoff-eco handoff
  own-checks-selftest handoff-selftest``. The cell count, ``own-checks``, ``own-checks-eco``, the floorplan,
  Vt and grade self-tests (``selftest``, 10 of 10), the mutant proofs and their self-test, and
  ``grade-designs-check`` passed. The hand-off stopped as at 950 MHz. Its self-test refused three of its four
  bad inputs as it should; the fourth, a run compared with missing layout files, was refused for another
  reason, because its premise is a passing partition run (``manifest: build/signoff/mlse_detector/report.json
  gives FAIL, not PASS``). The own checks' self-test failed one case: slowing the worst crossing path by
  fifty times one top net's load left its slack at +28.4 ps (the check still failed overall, at -57.5 ps on
  other paths), because that path, into ``u_detector_7/rst_n``, keeps 200 ps on this layout. The self-test
  now loads that net two hundred times (0646776), and ``make own-checks-selftest`` run again after the run
  passed 6 of 6, the crossing slack at -1,241.6 ps.

Figures
-------

======================  ==========  ==========  ==========  ==========  ===========  ==========
Configuration           Setup SS    Hold FF     Power, mW   Drop VDD    Cell area    Cells
======================  ==========  ==========  ==========  ==========  ===========  ==========
mlse_detector           +0.045 ns   +0.011 ns   33.717      0.61%       4,650.8      32,594
mlse_bank               +0.198 ns   +0.011 ns   274.98      0.60%       1,369.0      10,306
mlse_bank_eco           +0.061 ns   +0.011 ns   275.18      0.60%       1,386.9      10,441
mlse_detector_950       +0.038 ns   +0.010 ns   36.158      0.64%       4,692.6      32,841
mlse_bank_950           +0.061 ns   +0.005 ns   295.09      0.64%       1,370.8      10,720
mlse_bank_eco_950       +0.015 ns   +0.012 ns   295.18      0.64%       1,357.2      10,580
======================  ==========  ==========  ==========  ==========  ===========  ==========

Coverage 99.5% of lines and branches in the partition and 99.7% at the top; mutants 26 of 30 and 18 of 20 in
the partition, 28 of 30 and 18 of 20 at the top. The top's new survivor is mutant 12, in the round-robin of
changed entries (``first_dirty``); the refresh masks it within the interface's 26-cycle bound. The bench gives
4.8 decisions a cycle and a latency of 246 cycles at both grades.

The own flat timing check (``make flat-timing``, ``make own-checks-eco``), worst over all paths, func mode:

=================  ================  ================
Revision           setup SS          hold FF
=================  ================  ================
850 MHz base       +44.9 ps          +11.2 ps
850 MHz ECO        +44.9 ps          +11.2 ps
950 MHz base       +37.8 ps          +4.7 ps
950 MHz ECO        +14.8 ps          +9.9 ps
=================  ================  ================

The scan shift check passed all 18 top chains and both partition chains at each grade, the four-state reset
check passed, and the 17 two-state runs passed.

Why power is over
-----------------

See run record repair-1, section "Partition power": the repair of the partition's power-up reset clocks the
partition while the bank's core reset lasts (about 0.15 mW of the workload), the new layout adds about
0.12 mW, and recovery with less setup kept gains nothing.
