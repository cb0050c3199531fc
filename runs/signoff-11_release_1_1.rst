signoff-11: a release run at 2d878bd, both grades with the release bars; the 950 MHz flat-timing check failed
==============================================================================================================

``make signoff SIGNOFF_FLAGS=--release`` ran in a fresh clone of commit 2d878bd, placed beside the project so
that the lock check compares the locked limits, with an empty build folder and an empty home. As the Makefile
does, it ran the two speed grades side by side (``make signoff-grade GRADE=850`` and ``GRADE=950``), four
threads each (``THREADS=4``), one log a grade. The run started at 21:59 on 2026-12-24 and ended at 02:18 on
2026-12-25 (259 minutes of wall time) with exit status 2::

  make signoff-grade GRADE=850: every step passed
  make signoff-grade GRADE=950: failed: own-checks own-checks-eco

All six configurations passed sign-off, but the 950 MHz grade's own flat-timing check failed at both
revisions, so this run is not a release: release 1.1 stays b5f10bb (signoff-10), and the setting that made
the difference, ``setup_repair_dont_use`` of the 950 MHz partition, went back to empty after the run (the
grade's partition then rebuilt with ``final.def`` byte-identical to signoff-10's).

2d878bd holds the flow change of run record place-7 (776c067: setup repair of the 950 MHz partition takes no
hold cells) and ``runs/signoff.csv`` with the grade's figures renewed from place-7's layouts by ``signoff run
... --only CHECKS --record``. This run was made without ``--record``, so ``record`` compared every main figure
with that file. ``--release`` applies the sign-off command's release bars (nothing may be open).

Verdict lines
-------------

::

  SIGNOFF PASS mlse_detector: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS mlse_bank: 30 passed; not applicable: frozen, antenna, rebuilt, faults
  SIGNOFF PASS mlse_bank_eco: 31 passed; not applicable: antenna, rebuilt, faults
  SIGNOFF PASS mlse_detector_950: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS mlse_bank_950: 30 passed; not applicable: frozen, antenna, rebuilt, faults
  SIGNOFF PASS mlse_bank_eco_950: 31 passed; not applicable: antenna, rebuilt, faults

``report.json`` has ``"release": true`` at all six; ``record`` passed at all six. The 950 MHz hand-off of
both revisions was built (52 files each) and the 850 MHz grade's own checks, hand-off, self-tests and
mutant proofs passed.

The kit has no antenna rules; ``signoff/pending`` is empty.

Figures
-------

Read from each run's ``report.json``:

================================= ============= ============= ============= ============= ============= =============
Figure                            detector      bank          bank_eco      detector_950  bank_950      bank_eco_950
================================= ============= ============= ============= ============= ============= =============
period, core clock                1.176 ns      1.176 ns      1.176 ns      1.052 ns      1.052 ns      1.052 ns
setup slack, func, SS             +0.066 ns     +0.186 ns     +0.070 ns     +0.071 ns     +0.103 ns     +0.010 ns
hold slack, SS / FF (ns)          +0.030/+0.012 +0.043/+0.012 +0.043/+0.012 +0.024/+0.009 +0.046/+0.011 +0.038/+0.011
decision outputs, setup at SS     --            +0.193 ns     +0.147 ns     --            +0.155 ns     +0.104 ns
setup slack, shift, SS            +4.611 ns     +0.942 ns     +0.942 ns     +4.607 ns     +0.813 ns     +0.813 ns
static drop                       0.61%         0.60%         0.60%         0.64%         0.64%         0.64%
power, workload at TT             33.58 mW      273.72 mW     273.82 mW     36.21 mW      292.89 mW     292.97 mW
clock latency at SS               0.203 ns      0.664 ns      0.667 ns      0.195 ns      0.636 ns      0.633 ns
placed standard cells             32,471        11,181        11,019        32,929        10,914        10,765
synthesized cells                 29,619        4,815         4,815         30,101        4,821         4,821
ECO cells added, moved, resized   --            --            970           --            --            984
================================= ============= ============= ============= ============= ============= =============

Against signoff-10 (b5f10bb): release 1.0's three configurations repeat every figure; the 850 MHz partition's,
top's and ECO revision's ``final.gds`` have the same MD5 sums as in signoff-10's build. At 950 MHz the partition gained 10 ps of setup (+0.060 to +0.071 ns; worst path now a branch metric,
``first_tap_terms[16]`` to engine 1's ``metrics[255]``; the worst ACS loop path has +79 ps) and 1 ps of hold
at FF. The top, laid out on the partition's new views, lost 39 ps of setup (+0.142 to +0.103 ns; worst path now
the reset pipeline into partition 7, ``u_reset_pipeline.stage[7].enable_q`` to ``u_detector_7/rst_n``) and
took 1,705 hold cells against 1,517. The ECO revision lost 9 ps (+0.019 to +0.010 ns, ``est_power[1]``, behind
six hold cells of the top's repair, 0.348 ns at SS, with +58 ps of hold at FF). The partition's views changed
little at their pins: the fast view's hold requirement at ``in_data`` fell from 67.7 to 61.3 ps (mean) and
the clock-to-output of ``dec_symbols`` from 166.9 to 162.8 ps (mean of the smallest entries); where the top's
extra hold cells sit was not traced.

The own check that failed
-------------------------

``make flat-timing GRADE=950`` (both netlists flat, each level's extraction, the top's constraints) read at FF,
in both modes and at both revisions::

  fast func hold: all paths worst -1.1 ps TNS -2.6 ps, 720 crossing endpoints worst 35.1 ps TNS 0.0 ps FAIL

A probe with the same inputs (``report_checks -path_delay min -slack_max 0``) named four paths, all in the
top's own AHB-Lite logic on ``hclk``: ``haddr[6]``, ``haddr[3]``, ``haddr[4]`` and one more into
``u_register_file.index_q[*]``, -1.1 to -0.2 ps. In the flat session the inputs launch from a reference at
69.4 ps of ``hclk`` insertion and the capture registers' clock arrives at 89.8 ps; sign-off's own run of the
same top read +11.4 ps of hold at FF as its worst and passed. On signoff-10's layout the flat check read +9.6
ps. The grade's top was laid out again on the new partition views, and its ``hclk`` tree came out later
(mean arrival at FF in the flow's clock report 88 ps against 72 ps). Why the flat session's reference sits
20 ps before the capture registers, where sign-off's does not, was not traced in this session; the crossing
paths between the levels kept +35 ps.

Further rule-deck draws (review)
--------------------------------

Beside the release run, ``signoff run signoff/mlse_detector_950.toml --only drc --seed N -j 2`` drew other
windows on the new 950 MHz partition (the scratch checkout of run record place-7, whose ``final.gds`` has the
same MD5 sum as this run's): seeds 2 to 7, 36 windows each, all passed. The distinct windows were not counted.
The run's 950 MHz top and ECO layouts got no extra draws. These layouts are not released; release 1.1's are
signoff-10's, whose extra draws are in run record drc-1.
