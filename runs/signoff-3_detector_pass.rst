signoff-3 of the partition: SIGNOFF PASS
========================================

The partition's third whole run, ``signoff run signoff/mlse_detector.toml -j 4 --record``, on the
layout that ``make final-detector`` rebuilt at commit 56fde97, ended with:

::

  PASS  slack        36 of 36 items passed
  PASS  gatesim      24 of 24 items passed
  PASS  mutants      2 of 2 items passed
  SIGNOFF PASS mlse_detector: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Since signoff-2 the bench gained the stress and test_mode runs, which took the mutant score from
20 of 30 (with the workload run alone) to 26 of 30, and the partition's assertions are held off until
a reset has been seen, which the top's gate-level runs needed. The layout is the same as signoff-2's.

===================== ============ ============
Figure                signoff-2    signoff-3
===================== ============ ============
setup slack at SS     +0.066 ns    +0.066 ns
hold slack (FF)       +0.012 ns    +0.012 ns
drop (VDD)            0.61%        0.61%
lines / branches      99.5 / 98.9% 99.5 / 99.5%
mutants (all/control) 20/30, 17/20 26/30, 17/20
power                 33.56 mW     33.58 mW
===================== ============ ============

The rule deck samples windows of the die, so windows outside its draw are unchecked. The power and
drop rest on the SRAM's typical view and a run without cell delays, so they are estimates.
