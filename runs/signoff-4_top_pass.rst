signoff-4 of the top: SIGNOFF PASS
==================================

The top's fourth whole run, ``signoff run signoff/mlse_bank.toml -j 4 --record``, judged the layout
that ``make final-bank`` rebuilt at commit 56fde97 with the configuration of commit 84f3143. The
partition's own run (signoff-3 of the partition) had passed on the same GDS and RTL just before.

::

  PASS  crossings    6 of 6 items passed
  PASS  gatesim      24 of 24 items passed
  PASS  drc          3 of 3 items passed
  PASS  levels       1 of 1 items passed
  SIGNOFF PASS mlse_bank: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Two misses of signoff-3 were closed before it. The crossing check had found the raw resets reaching
two staged reset flops, because synthesis folded the reset synchronizers' test-mode bypass into their
D logic. Synthesis now keeps the borders of ``mlse_reset_sync``, so the bypass stays inside the
synchronizer. The gate-level runs had stopped in their first cycle on a partition assertion, because
they start the top's reset pipeline released. The partition's checks are now armed by a key that
reset loads. A first start of this run on the new layout showed both checks clean and failed only
on their stale pending rows, so it was stopped, the rows were removed, and the run was started again.

===================== ============== ==============
Figure                signoff-3      signoff-4
===================== ============== ==============
crossings             2 reset stages pass
gatesim               fails at 1 ns  24 of 24
setup slack at SS     +0.154 ns      +0.175 ns
hold slack (FF)       +0.013 ns      +0.011 ns
drop (VDD)            0.60%          0.60%
mutants (all/control) 28/30, 18/20   28/30, 18/20
===================== ============== ==============

The whole die draws 274 mW in the drop analysis, with each partition at its own run's 33.56 mW. The
rule deck samples windows of the die, so windows outside its draw are unchecked.
