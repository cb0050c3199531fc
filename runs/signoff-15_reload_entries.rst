signoff-15: both grades with the mended reload of TARGET_P entries
==================================================================

The run judges the register file of run record repair-3 at commit f38e482, with the flow of bf6e58e, at both
grades and both revisions. The layouts are those of ``make final-bank final-eco`` of run record repair-3; the
partitions' layouts were rebuilt with that flow and came out byte for byte the same as signoff-14's (DEF
checksums). It ran in the project's checkout, four threads a run:

* ``make signoff SIGNOFF_FLAGS=--record`` from 12:34 on 2026-12-26. Both partitions passed, and the partition
  power check passed at both grades (30.33 and 32.34 mW, as the tops' configurations give). The run was then
  stopped at 13:11, so that the four tops could run side by side rather than base after ECO.
* ``make signoff-bank`` and ``make signoff-eco`` with ``SIGNOFF_FLAGS=--record`` for both grades, side by side
  from 13:11. The 950 MHz ECO's run was killed by the kernel for lack of memory in its first minutes (four top
  runs need more than the machine's 47 GB); it was started again at 13:50 and stopped at 14:00 for the same
  reason, and ran alone from 14:08.
* The rest of ``make signoff-grade`` at each grade once its tops had passed: ``SIGNOFF_STEPS="partition-power-check
  cell-count own-checks own-checks-eco handoff"``, which at 850 MHz adds the self-tests, the mutant proofs and
  the grade description check.

Verdict lines
-------------

::

  SIGNOFF PASS mlse_detector: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS mlse_bank: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
  SIGNOFF PASS mlse_bank_eco: 30 passed; not applicable: antenna, rebuilt, faults, record
  SIGNOFF PASS mlse_detector_950: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS mlse_bank_950: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
  SIGNOFF PASS mlse_bank_eco_950: 30 passed; not applicable: antenna, rebuilt, faults, record
  make signoff-grade GRADE=850: every step passed
  make signoff-grade GRADE=950: every step passed

Figures
-------

======================================= =============================== ===============================
Figure                                  850 MHz: partition / top / ECO  950 MHz: partition / top / ECO
======================================= =============================== ===============================
setup at SS (ns)                        +0.046 / +0.170 / +0.055        +0.068 / +0.006 / +0.010
hold at FF (ns)                         +0.012 / +0.011 / +0.011        +0.009 / +0.011 / +0.009
power at TT (mW)                        30.33 / 247.86 / 248.13         32.34 / 264.53 / 264.66
top cell area (um2)                     1,327.1 / 1,372.5               1,351.0 / 1,358.9
IR drop, worse rail                     0.54% / 0.54% / 0.54%           0.55% / 0.58% / 0.58%
ECO instances (added / moved / resized) 1,311 (719 / 307 / 285)         1,219 (641 / 281 / 297)
flat timing, base and ECO (ps)          +46.2 / +11.1, +46.2 / +11.1    +5.8 / +9.5, +9.8 / +8.6 ps (own)
placed cells: partition / top / bank    33,353 / 9,259 / 276,083        33,100 / 9,411 / 274,211
======================================= =============================== ===============================

Coverage is 99.5% of lines and 99.5% of branches at the partition and 99.7% and 99.7% at the top. The
partition's mutants are 26 of 30 and 18 of 20 at both grades, as in signoff-14, and the top's 29 of 30 and 18
of 20, with three survivors in the partition's sample reader, numbered 4, 90 and 103 in this draw: the same lines and
conditions as signoff-14's 4, 91 and 107. The 950 MHz
base's +6 ps runs from the status pipeline's flop of partition 7's activity, at the east end of the row,
through ten repeaters to the status snapshot in the west block::

  Startpoint: u_status_pipeline.stage[0].active_q[7]$_DFF_P_
  Endpoint: u_core_control.snapshot_q[15]$_DFFE_PP_
                                        0.0058   slack (MET)

The 950 MHz ECO's trim of hold cells on the estimate inputs and its repair of tight sample inputs found
nothing to change on these layouts (``hold cells: 0 sized down``, ``0 inputs of eq_count_* eq_data_* within 15
ps of the clock open to repair``). Both are rules of the ECO stage, not patches of an earlier layout, and stay in
it.

Not checked
-----------

As in signoff-14: crosstalk, LVS beyond sign-off's pin check, antennas (the kit has no rules), DRC windows
outside the deck's draws, and the SRAM beyond its typical view.
