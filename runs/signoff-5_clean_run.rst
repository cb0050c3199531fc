signoff-5: the base revision from a clean checkout
==================================================

``make signoff SIGNOFF_FLAGS=--record`` ran in a fresh clone of commit 921b20b with an empty build
folder and an empty home. It synthesized and laid out both levels, ran the sign-off command at
``mlse_detector`` and ``mlse_bank`` and then the own checks.

::

  SIGNOFF PASS mlse_detector: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS mlse_bank: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
  scan: mlse_detector: 2 passed, 0 failed
  scan: mlse_bank: 18 passed, 0 failed
  reset check: passed, no unknown control output or register after reset
  flat timing: top extracted, partition extracted, status 0
  selftest flat net without parasitics: FAIL (exit 0, expected a failure saying 'loaded nets without parasitics')

The lock is not applicable in a clone outside the project's folder, where the locked copies can't be
compared. The layout came out the same as the layout of signoff-3 and signoff-4: the partition's
routed DEF has the same checksum, the top again has 11,967 placed standard cells, and the recorded
figures rewrote ``runs/signoff.csv`` without a change. The run took 73 minutes to the end of the
top's sign-off (partition 21 minutes, top 44 minutes).

The own checks passed, but their self-test did not. The flat timing check is meant to stop when a
loaded net has no parasitics, and the self-test drops one top net from the SPEF to see it fail. With
this layout the net it picks drives a partition's ``rst_n``, and the check still passed. In the flat
view a top net that enters a partition is one net, and the partition's SPEF, read under the
instance's path, annotates it, so ``report_parasitic_annotation`` no longer lists it. The earlier
self-tests had picked a net that stayed in the top.

The flat timing script now also holds each SPEF to its own level's nets: every top net with a load,
tie nets aside, must have a ``*D_NET`` in the top's SPEF, and every net of the first partition
instance one in the partition's SPEF. On this run's files the slow func session passes with the
full SPEF (setup +47.4 ps, hold +30.8 ps) and stops on the spoiled one::

  flat timing: 1 loaded nets without parasitics in the top SPEF, such as net6326

The self-test of ``make selftest``, which follows in ``make signoff``, did not run after the miss.
