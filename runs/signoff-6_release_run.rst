signoff-6: both revisions from a clean checkout (release run)
=============================================================

``make signoff SIGNOFF_FLAGS=--record`` ran in a fresh clone of commit 02c90bf, placed beside the project
so that the lock check compares the locked limits, with an empty build folder and an empty home. It
synthesized and laid out the partition and the top to GDS, made the ECO revision from the top's routed
database, ran the sign-off command at ``mlse_detector``, ``mlse_bank`` and ``mlse_bank_eco``, and then
the cell count, the own checks of both revisions, their self-tests, the mutant proofs and the hand-off
of both revisions. It started at 08:32 and ended at 12:10 (``THREADS=4``; four equivalence attempts ran
beside it from 09:13 to 09:52, which slowed the top's mutants and rule deck).

Verdict lines
-------------

::

  SIGNOFF PASS mlse_detector: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS mlse_bank: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
  SIGNOFF PASS mlse_bank_eco: 30 passed; not applicable: antenna, rebuilt, faults, record

``lock`` passed at all three levels, ``levels`` and ``goals`` at both tops (the outline goal
``die_area_um2`` at 129,074 of at most 129,100 um2 and 11,759 of at most 11,760 um2). ``record`` is
not applicable in a run with ``--record``, which wrote the figures; of ``runs/signoff.csv`` only the
base top's rows changed, because its layout changed with the scan stitch of commit 3453f3d after the
last recorded run. The kit has no antenna rules. ``signoff/pending`` is empty.

Figures
-------

================================= ==================== ==================== ====================
Figure                            mlse_detector        mlse_bank            mlse_bank_eco
================================= ==================== ==================== ====================
setup slack, func, SS             +0.066 ns            +0.137 ns            +0.045 ns
hold slack, SS / FF               +0.030 / +0.012 ns   +0.027 / +0.011 ns   +0.032 / +0.011 ns
setup slack, shift, SS            +4.611 ns            +0.946 ns            +0.946 ns
static drop, VDD / VSS            0.61% / 0.59%        0.60% / 0.59%        0.60% / 0.59%
power, workload at TT             33.58 mW             273.96 mW            274.03 mW
placed standard cells             32,471               11,844               11,584
synthesized cells                 29,619               4,815                4,815 (unchanged)
utilization                       54.4%                75.6%                75.6%
lines / branches covered          99.5% / 99.5%        99.7% / 99.7%        99.7% / 99.7%
mutants, all / control            86.7% / 90.0%        96.7% / 90.0%        96.7% / 90.0%
rule deck windows                 36 of 120            273 of 1,365         273 of 1,365
================================= ==================== ==================== ====================

The ECO's frozen check kept logic, clock tree, outline and ports with 0 changes each and counted 392
cells added, 274 moved, 314 resized and 652 removed; its goals hold each of the first three and
their sum, ``eco_cells`` = 980, against at most 2,000. The ECO's timing items name the decision ports
with +0.185 ns of output setup at SS (``dec_symbols_0[3]``, partition 0) and the estimate inputs with
+0.045 ns (``est_power[8]``). The ECO steps gave the same decision slack as eco-3 (run record
eco-1): before repair, partition 0 at -1546.1 ps and partition 7 at +211.8 ps at SS; after, +142.4 ps
and +211.9 ps, on the flow's own extraction.

Own checks
----------

=================================== ======================================================================
Check                               Result
=================================== ======================================================================
cell count                          partition 32,471, top 11,844, bank 271,612 standard cells, 32 SRAMs
                                    (fillers and taps not counted)
floorplan, partition / top / ECO    0 faults: 61 / 150 / 151 checks passed
scan shift, partition               2 passed, 0 failed
scan shift, top and ECO             18 passed, 0 failed each; chains 3,192 to 3,258 flops, 536 and 383
four-state reset                    passed, no unknown control output or register after reset
flat timing, base                   setup +47.4 ps (slow func), hold +12.2 ps (fast), crossings +270.2 /
                                    +45.4 ps
flat timing, ECO                    setup +32.8 ps (slow func), hold +10.9 ps (fast), crossings +270.2 /
                                    +46.4 ps
equivalence, ECO netlist to RTL     PASS (partition compared at its pins, scan inputs held low)
own-check self-test                 5 passed, 1 failed (see below)
floorplan and Vt self-test          5 of 5 as expected
mutant proofs                       2 proved (partition 21 and 26); self-test: the bad input not proved
hand-off, base and ECO              52 files each; GDS, SDC and parasitics checks passed
hand-off self-test                  4 of 4 bad inputs refused
=================================== ======================================================================

``make signoff`` then stopped with ``make signoff: failed: own-checks-selftest``.

The self-test miss
------------------

The own-check self-test slows the top net that drives the worst crossing path into a partition
fifty times and expects the flat timing to go negative. It did not::

  slow func setup: all paths worst 46.8 ps TNS 0.0 ps, 720 crossing endpoints worst 346.7 ps TNS 0.0 ps
  selftest flat crossing path slowed: the crossing slack did not go negative

On this layout the worst crossing path enters ``u_detector_0`` through a repeater of the top,
``load_slew6908``, and the net it drives is the partition's port net. In the flat view that net is one
net, and the partition's SPEF, read last under the instance's path, annotates it, so the heavier copy
in the top SPEF was never used. This is the cause that signoff-5 found for the dropped-net case; the
check itself is right, the self-test's bad input was not bad. Commit 0417bdd keeps the dropped-net
case on that net (the check now holds each SPEF to its own level's nets) and slows the net one stage
earlier, which lies wholly in the top. ``make own-checks-selftest`` on this run's build at 0417bdd::

  selftest flat net without parasitics: ok (exit 1, says 'loaded nets without parasitics')
  selftest flat crossing path slowed: ok (exit 1, says 'negative slack at slow func')
  selftest: 6 passed, 0 failed

with the slowed session at ``crossing endpoints worst -901.3 ps``. The rest of ``make signoff``
ran past the miss in the first run, so nothing else was run again.

Excerpts
--------

The ECO revision's worst setup path at SS in func, from the sign-off run's timing report as
``make handoff`` copied it (``reports/mlse_bank/timing/func/SS/setup.rpt`` of the ECO hand-off; clock
path cut). The estimate input takes 50% of the period outside and crosses five hold buffers, which
the base's repair left for hold at FF::

  Startpoint: est_power[8] (input port clocked by clk)
  Endpoint: u_target_unit.accept_power_q[8]$_DFF_P_
                                0.5880    1.2747 v input external delay
       1    3.3548    0.0186    0.0228    1.2993 v input3059/Y (BUFx2_ASAP7_75t_SL)
       1    0.5828    0.0266    0.0805    1.3798 v hold4276/Y (HB3xp67_ASAP7_75t_R)
       1    0.8693    0.0312    0.0850    1.4649 v hold4277/Y (HB3xp67_ASAP7_75t_R)
       1    0.4180    0.0289    0.1055    1.5704 v hold4278/Y (HB4xp67_ASAP7_75t_R)
       1    0.5758    0.0161    0.0373    1.6077 v hold4554/Y (HB1xp67_ASAP7_75t_R)
       1    0.5149    0.0201    0.0529    1.6605 v hold7282/Y (HB2xp67_ASAP7_75t_R)
                                          1.6606   data arrival time
                                -0.0350    1.7285   clock uncertainty
                                -0.0229    1.7056   library setup time
                                           0.0451   slack (MET)

The top's static drop on VDD, the same at both revisions (``reports/mlse_bank/ir/VDD.rpt``)::

  Total power      : 2.74e-01 W
  Supply voltage   : 7.00e-01 V
  Worstcase IR drop: 4.18e-03 V
  Percentage drop  : 0.60 %
