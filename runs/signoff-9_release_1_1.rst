signoff-9: release 1.1 at 0a776e8, both speed grades from one clean checkout (release run)
===========================================================================================

``make signoff SIGNOFF_FLAGS=--record`` ran in a fresh clone of commit 0a776e8, placed beside the project so
that the lock check compares the locked limits, with an empty build folder and an empty home. As the Makefile
does, it ran the two speed grades side by side, ``make signoff-grade GRADE=850`` and ``GRADE=950``, four
threads each (``THREADS=4``), one log a grade. Each grade synthesized and laid out its partition and top to
GDS, made the ECO revision from the top's routed database, ran the sign-off command at its three levels, and
then the cell count, the own checks of both revisions and the hand-off of both revisions; the 850 MHz side
also ran the checks that do not depend on the grade (self-tests, mutant proofs, grade design files). The run
started at 03:53 and ended at 08:03 (249 minutes of wall time) with exit status 0.

Commit 0a776e8 changes the top's estimates from the clock tree on (run record cts-4), so the top and ECO
layouts of both grades differ from release 1.0's and from signoff-8's, and their figures moved by more than
the record check's 2%. The run was therefore made with ``--record``: it wrote its figures to
``runs/signoff.csv``, and ``record`` is not applicable in a recording run. The file is committed beside
this record. The partitions came out byte-identical to signoff-8's (``final.def``, ``final.v``, LEF and
timing views of both grades compared) and their recorded figures are unchanged.

Verdict lines
-------------

::

  SIGNOFF PASS mlse_detector: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS mlse_bank: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
  SIGNOFF PASS mlse_bank_eco: 30 passed; not applicable: antenna, rebuilt, faults, record
  SIGNOFF PASS mlse_detector_950: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS mlse_bank_950: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
  SIGNOFF PASS mlse_bank_eco_950: 30 passed; not applicable: antenna, rebuilt, faults, record

``lock`` passed in all six, ``levels`` and ``goals`` in all four tops, ``frozen`` in both ECO revisions
(4 of 4 items each). The kit has no antenna rules. ``signoff/pending`` is empty. The end of the run::

  make signoff-grade GRADE=850: every step passed
  make signoff-grade GRADE=950: every step passed

Figures
-------

Read from each run's ``report.json``:

================================= ============= ============= ============= ============= ============= =============
Figure                            detector      bank          bank_eco      detector_950  bank_950      bank_eco_950
================================= ============= ============= ============= ============= ============= =============
period, core clock                1.176 ns      1.176 ns      1.176 ns      1.052 ns      1.052 ns      1.052 ns
setup slack, func, SS             +0.066 ns     +0.186 ns     +0.070 ns     +0.060 ns     +0.142 ns     +0.019 ns
hold slack, SS / FF (ns)          +0.030/+0.012 +0.043/+0.012 +0.043/+0.012 +0.023/+0.008 +0.030/+0.010 +0.031/+0.010
decision outputs, setup at SS     --            +0.193 ns     +0.147 ns     --            +0.170 ns     +0.105 ns
setup slack, shift, SS            +4.611 ns     +0.942 ns     +0.942 ns     +4.605 ns     +0.817 ns     +0.817 ns
static drop                       0.61%         0.60%         0.60%         0.64%         0.64%         0.64%
power, workload at TT             33.58 mW      273.72 mW     273.82 mW     35.88 mW      292.96 mW     293.04 mW
clock latency at SS               0.203 ns      0.664 ns      0.667 ns      0.201 ns      0.653 ns      0.660 ns
placed standard cells             32,471        11,181        11,019        32,636        10,337        10,223
synthesized cells                 29,619        4,815         4,815         30,101        4,814         4,814
ECO cells added, moved, resized   --            --            970           --            --            928
================================= ============= ============= ============= ============= ============= =============

Against signoff-8 (release 1.1's earlier run, at ba55777): top setup +0.137 -> +0.186 ns at 850 MHz and
+0.116 -> +0.142 ns at 950 MHz; ECO setup +0.045 -> +0.070 ns at 850 MHz and +0.030 -> +0.019 ns at 950 MHz;
top hold at FF +0.011 -> +0.012 and +0.010 -> +0.010 ns; top placed cells 11,844 -> 11,181 and 12,053 ->
10,337; ECO cells changed 980 -> 970 and 1,724 -> 928. The worst ECO path at 950 MHz is now an estimate input,
``est_power[11]`` to ``u_target_unit.accept_power_q[11]`` (+0.019 ns); the sample inputs, which held the worst
path before, no longer need the ECO's re-timing (none within 15 ps of the clock at placement, against 123).
The partition figures are signoff-8's.

Bench, coverage and mutants are unchanged: 4.8 decisions per cycle and 246 cycles of latency at both grades;
lines and branches 99.5% / 99.5% in the partition and 99.7% / 99.7% at the tops; mutants 86.7% / 90.0% (all /
control) in the partition and 96.7% / 90.0% at the tops. ``tb/`` and ``tests/cases/`` are those of the lock.

Own checks and hand-off
-----------------------

=================================== ===================================== =====================================
Check                               850 MHz                               950 MHz
=================================== ===================================== =====================================
cell count (partition, top, bank)   32,471 / 11,181 / 270,949; 32 SRAMs   32,636 / 10,337 / 271,425; 32 SRAMs
floorplan, partition / top / ECO    61 / 150 / 151 passed, 0 faults       61 / 150 / 151 passed, 0 faults
scan shift, partition / top / ECO   2 / 18 / 18 passed, 0 failed          2 / 18 / 18 passed, 0 failed
four-state reset                    passed                                passed
flat timing, base                   setup +47.4 ps, hold +12.2 ps         setup +47.8 ps, hold +9.6 ps
flat timing, ECO                    setup +45.5 ps, hold +12.2 ps         setup +23.8 ps, hold +9.6 ps
equivalence, ECO netlist to RTL     PASS                                  PASS
hand-off, base / ECO                52 / 52 files, manifests written      52 / 52 files, manifests written
=================================== ===================================== =====================================

Grade-independent steps (850 MHz side): the own-check self-test passed 6 of 6 (its two flat timing cases
included, which failed in signoff-8), floorplan, Vt and grade design self-tests 7 of 7 as expected, mutant
proofs 2 proved and their self-test not proved as it should be, hand-off self-test 4 of 4 bad inputs
refused, grade design files up to date.

Pictures
--------

``make images``, ``make images-grade GRADE=950`` and ``make images-eco`` ran on this run's build after it
ended and wrote the committed pictures of ``doc/images/``.
