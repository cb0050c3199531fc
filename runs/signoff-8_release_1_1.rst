signoff-8: release 1.1, both speed grades from one clean checkout (release run)
================================================================================

``make signoff`` ran in a fresh clone of commit ba55777, placed beside the project so that the lock check
compares the locked limits, with an empty build folder and an empty home. As the Makefile does, it ran the
two speed grades side by side, ``make signoff-grade GRADE=850`` and ``GRADE=950``, four threads each
(``THREADS=4``), one log a grade. Each grade synthesized and laid out its partition and top to GDS, made the
ECO revision from the top's routed database, ran the sign-off command at its three levels, and then the
cell count, the own checks of both revisions and the hand-off of both revisions; the 850 MHz side also ran
the checks that do not depend on the grade (self-tests, mutant proofs, grade design files). No
``--record``: the figures were compared with ``runs/signoff.csv`` by sign-off's ``record`` check. The run
started at 22:19 and ended at 02:05 (226 minutes of wall time).

Verdict lines
-------------

::

  SIGNOFF PASS mlse_detector: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS mlse_bank: 30 passed; not applicable: frozen, antenna, rebuilt, faults
  SIGNOFF PASS mlse_bank_eco: 31 passed; not applicable: antenna, rebuilt, faults
  SIGNOFF PASS mlse_detector_950: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS mlse_bank_950: 30 passed; not applicable: frozen, antenna, rebuilt, faults
  SIGNOFF PASS mlse_bank_eco_950: 31 passed; not applicable: antenna, rebuilt, faults

``lock`` passed in all six, ``levels`` and ``goals`` in all four tops, ``frozen`` in both ECO revisions
(4 of 4 items each) and ``record`` in all six (17, 18 and 19 items a level): every figure that
``runs/signoff.csv`` holds came out as recorded by signoff-6 (release 1.0's grade) and signoff-7 (the
950 MHz grade). The kit has no antenna rules. ``signoff/pending`` is empty.

The end of the run::

  make signoff-grade GRADE=850: failed: own-checks-selftest
  make signoff-grade GRADE=950: every step passed

Every sign-off, own check and hand-off passed; the one failed step is the self-test of the own checks
(below).

Figures
-------

Read from each run's ``report.json``; each equals the recorded figure of signoff-6 or signoff-7.

================================= ============= ============= ============= ============= ============= =============
Figure                            detector      bank          bank_eco      detector_950  bank_950      bank_eco_950
================================= ============= ============= ============= ============= ============= =============
period, core clock                1.176 ns      1.176 ns      1.176 ns      1.052 ns      1.052 ns      1.052 ns
setup slack, func, SS             +0.066 ns     +0.137 ns     +0.045 ns     +0.060 ns     +0.116 ns     +0.030 ns
hold slack, SS / FF (ns)          +0.030/+0.012 +0.027/+0.011 +0.032/+0.011 +0.023/+0.008 +0.029/+0.010 +0.028/+0.010
setup slack, shift, SS            +4.611 ns     +0.946 ns     +0.946 ns     +4.605 ns     +0.818 ns     +0.818 ns
static drop                       0.61%         0.60%         0.60%         0.64%         0.64%         0.64%
power, workload at TT             33.58 mW      273.96 mW     274.03 mW     35.88 mW      293.28 mW     293.27 mW
clock latency at SS               0.203 ns      0.641 ns      0.643 ns      0.201 ns      0.636 ns      0.646 ns
placed standard cells             32,471        11,844        11,584        32,636        12,053        11,839
synthesized cells                 29,619        4,815         4,815         30,101        4,814         4,814
ECO cells added, moved, resized   --            --            980           --            --            1,724
rule deck windows                 36 of 120     273 of 1,365  273 of 1,365  36 of 120     273 of 1,365  273 of 1,365
================================= ============= ============= ============= ============= ============= =============

Bench, coverage and mutants, the same at every level of a grade: 4.8 decisions per cycle and 246 cycles of
latency at both grades; lines and branches 99.5% / 99.5% in the partition and 99.7% / 99.7% at the tops;
mutants 86.7% / 90.0% (all / control) in the partition and 96.7% / 90.0% at the tops. ``tb/`` and
``tests/cases/`` are those of the lock.

Own checks and hand-off
-----------------------

=================================== ================================== ==================================
Check                               850 MHz                            950 MHz
=================================== ================================== ==================================
cell count (partition, top, bank)   32,471 / 11,844 / 271,612; 32 SRAMs 32,636 / 12,053 / 273,141; 32 SRAMs
floorplan, partition / top / ECO    61 / 150 / 151 passed, 0 faults    61 / 150 / 151 passed, 0 faults
scan shift, partition / top / ECO   2 / 18 / 18 passed, 0 failed       2 / 18 / 18 passed, 0 failed
four-state reset                    passed                             passed
flat timing, base                   setup +47.4 ps, hold +12.2 ps      setup +47.8 ps, hold +9.6 ps
flat timing, ECO                    setup +32.8 ps, hold +10.9 ps      setup +21.8 ps, hold +9.6 ps
equivalence, ECO netlist to RTL     PASS                               PASS
hand-off, base / ECO                52 / 52 files, manifests written   52 / 52 files, manifests written
=================================== ================================== ==================================

Grade-independent steps (850 MHz side): floorplan and Vt self-test 7 of 7 as expected (grade design files
included), mutant proofs 2 proved and their self-test not proved as it should be, hand-off self-test 4 of 4
bad inputs refused, grade design files up to date. The hand-off self-test's SDC case (a constraint file that
sources other files, as the project's own do) was refused with ``19 faults, the first a source line: source
constraints/speed_grade.tcl``; which other faults it counted was not read.

The self-test miss
------------------

The own-check self-test passed its four scan and reset cases and failed both flat timing cases::

  selftest flat net without parasitics: FAIL (exit 1, expected a failure saying 'loaded nets without parasitics')
  selftest flat crossing path slowed: FAIL (exit 1, expected a failure saying 'negative slack at slow func')
  selftest: 4 passed, 2 failed

Both sessions stopped on the constraints before reaching their bad input::

  Error: mlse_bank_func.sdc, 4 couldn't read file "constraints/speed_grade.tcl": no such file or directory

The self-test ran its flat timing sessions from its own folder, while the constraints, since commit 33e26cb,
read the grade's file by a path from the project's root, as every other step reads them. The self-test
was last run before that commit, so signoff-7 did not show it. The flat timing check itself ran from the
root and passed at both grades (table above). Commit 9ec251c runs the self-test's sessions from the root;
``make own-checks-selftest`` at 9ec251c on this run's build::

  selftest flat net without parasitics: ok (exit 1, says 'loaded nets without parasitics')
  selftest flat crossing path slowed: ok (exit 1, says 'negative slack at slow func')
  selftest: 6 passed, 0 failed

Nothing else was run again: the script is an input of no layout, sign-off or hand-off.

Hold cells on the estimate and sample inputs, read again
--------------------------------------------------------

Signoff-7 wrote that the top's clock-tree stage put the west block's registers "about 100 ps after" the
budgets' reference register, and named the clock balance as the cause of the hold cells on the estimate and
sample inputs. That 100 ps compared the reference register's derated early arrival with the capture
register's derated late one. On this run's ``5_detail_place.odb`` of each grade, the top's clock-tree stage
was run again in a scratch folder up to its first hold repair, and its inputs' hold was timed in the same
session (SS and FF loaded, placement estimates), first with the constraints' 5% derates and then with them
set to 1.0 (arrivals in ps at the reference register and the capture register's clock pins):

========================= ====== ========================= ========================= ===================
Input, grade              Corner derated: ref / capture    derates 1.0: ref / capture hold, derated / 1.0
========================= ====== ========================= ========================= ===================
``est_power[0]``, 850     SS     661.8 / 765.0             696.7 / 728.6             -74.9 / -1.9
``est_power[0]``, 850     FF     460.2 / 555.2             484.5 / 528.8             -83.0 / -31.4
``eq_data_7[22]``, 850    SS     661.8 / 752.0             696.7 / 716.2             -84.1 / -12.2
``eq_data_7[22]``, 850    FF     460.2 / 514.0             484.5 / 489.5             -56.7 / -7.4
``est_power[0]``, 950     SS     671.0 / 748.3             706.3 / 712.7             -65.2 / +7.3
``est_power[0]``, 950     FF     464.9 / 535.8             489.4 / 510.3             -69.9 / -19.1
``eq_data_7[22]``, 950    SS     671.0 / 758.4             706.3 / 722.3             -83.0 / -10.4
``eq_data_7[22]``, 950    FF     464.9 / 519.5             489.4 / 494.8             -58.4 / -8.6
========================= ====== ========================= ========================= ===================

The stage's reference registers were ``u_broadcast_pipeline.stage[0].subcarrier_q[1]`` (850) and
``u_broadcast_pipeline.stage[1].valid_q`` (950); the stage built the same tree as the run (85 and 83 delay
cells). The skew between the two registers is 5 to 44 ps. The rest of the hold that the stage asked for,
about 70 ps at SS and 50 ps at FF, is the derate: an input's launch is timed from the reference register's
clock pin, early, and its capture at the capture register's, late, over about 0.7 ns of estimated insertion,
and the timer gives no reconvergence credit for the trunk that both share up to ``clock_centre``
(``clock reconvergence pessimism 0.0`` in the report, with about 230 ps of trunk on each side).

Sign-off needs part of that hold as well. The run's own sign-off parasitics and its effective constraints
(reference pins as sign-off chose them) were read in a session of their own on each top's routed layout, and
the hold of the same inputs reported; "without" subtracts the delays of the ``hold*`` cells on the path, an
estimate that leaves their effect on slews and loads aside:

========================= ====== ============================================ ========= =========== =========
Input, grade              Corner sign-off's reference register            hold      hold cells  without
========================= ====== ============================================ ========= =========== =========
``est_power[0]``, 850     SS     ``u_collect_6.u_far_stage.symbols_out[0]``   +225.9    257.3       -31.4
``eq_data_3[45]``, 850    SS     same                                         +140.8    199.6       -58.8
``est_power[0]``, 850     FF     ``u_broadcast_pipeline.stage[3].target_q[2]`` +75.5    126.6       -51.2
``eq_data_7[22]``, 850    FF     same                                         +84.2     114.7       -30.5
``est_power[0]``, 950     SS     ``u_core_control.link_rst_n_q``              +157.7    198.5       -40.7
``eq_data_3[45]``, 950    SS     same                                         +160.6    219.8       -59.2
``est_power[0]``, 950     FF     ``u_sample_stage_3.data_out[2]``             +52.9     97.6        -44.7
``eq_data_7[22]``, 950    FF     same                                         +81.3     107.1       -25.8
========================= ====== ============================================ ========= =========== =========

(ps.) So the inputs do need hold delay at sign-off, up to about 60 ps at each corner in this sample, and
the base revision carries two to four times that: its surplus is 140 to 230 ps of hold slack at SS and 50 to 85 ps at FF on
these inputs. The surplus comes from the stage's estimates, which put the insertion about 70 ps over
sign-off's at SS (0.71 against 0.64 ns), so that the derate asks for more, from a reference register
that differs from sign-off's, from the repair's 10 ps margin at both corners and whole hold cells, and from
the one or two cells that global routing adds. The ECO revision re-times its tight inputs and takes the
surplus back where it needs the setup (run record signoff-7, attempt 2). Not fixed: the base revision still
carries the surplus. A fix would repair the inputs' hold on routed parasitics, or on estimates scaled to
them, so that the base keeps what sign-off asks for plus the margin; it changes release 1.0's databases and
needs a release run of its own.

Excerpt
-------

The tightest path of the six, the 950 MHz ECO revision's worst setup path at SS in func, from the run's
``build/grade_950/signoff/mlse_bank_eco_950/timing/func/SS/setup.rpt`` (clock paths cut to their ends; ns).
The sample input takes 50% of the period outside the reference register and crosses six hold cells, 0.31 ns
of the path::

  Startpoint: eq_data_1[6] (input port clocked by clk)
  Endpoint: u_sample_stage_1.data_out[6]$_DFF_P_
       3   65.2787    0.0571    0.0656    0.2816 ^ clock_centre/Y (BUFx16f_ASAP7_75t_L)
       1    2.3405    0.0189    0.0240    0.6461 ^ clock_delay_south_1_0_62710/Y (BUFx2_ASAP7_75t_L)
                      0.0127    0.0004    0.6900 ^ u_reset_pipeline.stage[0].enable_q[2]$_DFF_P_/CLK
                                0.5260    1.2160 v input external delay
       1    1.0130    0.0225    0.0338    1.2510 v input2861/Y (HB1xp67_ASAP7_75t_R)
       1    0.7535    0.0294    0.0823    1.3333 v hold4411/Y (HB3xp67_ASAP7_75t_R)
       1    0.3243    0.0274    0.1033    1.4366 v hold4412/Y (HB4xp67_ASAP7_75t_R)
       1    0.3209    0.0125    0.0342    1.4707 v hold4443/Y (HB1xp67_ASAP7_75t_R)
       1    0.3218    0.0122    0.0288    1.4995 v hold7240/Y (HB1xp67_ASAP7_75t_R)
       1    0.3591    0.0127    0.0291    1.5286 v hold7731/Y (HB1xp67_ASAP7_75t_R)
       1    0.6503    0.0170    0.0322    1.5608 v hold8237/Y (HB1xp67_ASAP7_75t_R)
                                          1.5609   data arrival time
                      0.0139    0.0006    1.6518 ^ u_sample_stage_1.data_out[6]$_DFF_P_/CLK
                               -0.0350    1.6168   clock uncertainty
                                0.0000    1.6168   clock reconvergence pessimism
                               -0.0258    1.5911   library setup time
                                          0.0302   slack (MET)

Found in passing
----------------

The top's synthesis times the partitions by the partition's slow view if that file exists when make starts,
and by guessed pin times otherwise. ``make signoff`` lays out the partition in an earlier make call, so both
release runs synthesized the top against the view. A single ``make final-bank GRADE=950`` in an empty build
synthesized the top with guessed pin times instead (a different netlist and layout; seen in the project's own
checkout during this run). Which netlist the top gets thus depends on how make is called; this is not fixed.

Release 1.1
-----------

Release 1.1 is commit ba55777, the commit of this run: six configurations SIGNOFF PASS, the own checks of
all four revisions passed and the four hand-offs built, from one clean checkout. Its own-check self-test
failed two cases on the constraints' path, mended in 9ec251c and passed on this run's build.
