signoff-10: release 1.1 at b5f10bb, both grades with the release bars and the record compared
==============================================================================================

``make signoff SIGNOFF_FLAGS=--release`` ran in a fresh clone of commit b5f10bb, placed beside the project so
that the lock check compares the locked limits, with an empty build folder and an empty home. As the Makefile
does, it ran the two speed grades side by side (``make signoff-grade GRADE=850`` and ``GRADE=950``), four
threads each (``THREADS=4``), one log a grade. The run started at 09:19 and ended at 13:12 on 2026-12-24
(233 minutes of wall time) with exit status 0::

  make signoff-grade GRADE=850: every step passed
  make signoff-grade GRADE=950: every step passed

``--release`` applies the sign-off command's release bars (nothing may be open; ``report.json`` has
``"release": true`` at all six levels). The run was made without ``--record``, so ``record`` compared every
main figure with ``runs/signoff.csv`` as committed in a2e42be (signoff-9's figures) and passed at all six
levels. Commits after 0a776e8 change documents, run records, pictures and ``runs/signoff.csv`` only.

Verdict lines
-------------

::

  SIGNOFF PASS mlse_detector: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS mlse_bank: 30 passed; not applicable: frozen, antenna, rebuilt, faults
  SIGNOFF PASS mlse_bank_eco: 31 passed; not applicable: antenna, rebuilt, faults
  SIGNOFF PASS mlse_detector_950: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS mlse_bank_950: 30 passed; not applicable: frozen, antenna, rebuilt, faults
  SIGNOFF PASS mlse_bank_eco_950: 31 passed; not applicable: antenna, rebuilt, faults

The one check more than in signoff-9 at each level is ``record``. The kit has no antenna rules;
``signoff/pending`` is empty.

Figures
-------

Every figure read from the six ``report.json`` equals signoff-9's (run record signoff-9, table
"Figures"): setup at SS +0.066 / +0.186 / +0.070 ns (850 MHz: partition, top, ECO) and +0.060 / +0.142 /
+0.019 ns (950 MHz, the ECO's worst on ``est_power[11]``); hold at FF +0.012 / +0.012 / +0.012 and +0.008 /
+0.010 / +0.010 ns; power 33.58 / 273.72 / 273.82 and 35.88 / 292.96 / 293.04 mW; drop 0.61 / 0.60 / 0.60%
and 0.64 / 0.64 / 0.64%; placed cells 32,471 / 11,181 / 11,019 and 32,636 / 10,337 / 10,223. The partition's
and the 850 MHz top's ``final.gds`` have the same MD5 sum as in signoff-9's build.

The partition's timing views, read again
----------------------------------------

The sign-off command's closing notes now warn that a block's views written with several corners loaded
give the fast view the slow clock-to-output. The flow writes each view in a session of its own corner and
without port drivers (``flow/views.tcl``; the top's hand-off view likewise). Read in this run's partition
views, the clock-to-output of ``dec_valid`` (first table entry) is 331.7 ps in the slow view, 238.5 ps in the
typical and 185.7 ps in the fast view.

Further rule-deck draws (review)
--------------------------------

The rule deck checks a draw of windows of each die (36 of the partition's 120, 273 of the top's 1,365).
Beside the release run, ``signoff run ... --only drc --seed N`` drew other windows on signoff-9's 850 MHz
layouts in its own clone (0a776e8; the GDS equal to this run's by MD5), each into its own folder:

=================== ============================ ===========================================================
Level               draws                        result
=================== ============================ ===========================================================
``mlse_detector``   seeds 2 to 13 (two threads)  ``drc`` passed in each; with this run's draw, 98 of the 120
                                                 windows checked at least once (windows placed by the centre
                                                 of their M1 shapes on the 10 um grid, a project script
                                                 outside the repository)
``mlse_bank``       seeds 2, 3 (three threads)   ``drc`` passed in both (98 and 83 minutes); with this run's
                                                 draw, 571 distinct places among the 819 windows drawn
=================== ============================ ===========================================================

The placing merges a few windows of one draw (267 to 272 places for 273 windows at the top), so both
counts are approximate. A 14th partition draw was stopped unfinished. The 950 MHz layouts and the ECO revisions got no extra draws.
Windows outside every draw stay unchecked.
