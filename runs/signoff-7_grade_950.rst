signoff-7: the 950 MHz speed grade, first whole runs at its three levels
=========================================================================

The 950 MHz grade (core clock 1.052 ns at SS, ``GRADE=950``) was built in ``build/grade_950/`` of the
project's own checkout and signed off one level at a time with ``SIGNOFF_FLAGS=--record``, four threads
each, so that its figures went into ``runs/signoff.csv``. Release 1.0's grade was rebuilt beside it at every
change of a shared script, and its partition, top and ECO revision came out bit-identical to signoff-6's
(``final.def`` and ``final.gds`` compared byte for byte), so release 1.0 was not signed off again here.
This is no release run: each level ran at the commit named below, not all at one commit.

====================== ============================================================ ========= =======================
Level                  Command                                                      Commit    Verdict
====================== ============================================================ ========= =======================
``mlse_detector_950``  ``make signoff-detector GRADE=950 SIGNOFF_FLAGS=--record``   e87cb84   SIGNOFF PASS, 28 checks
``mlse_bank_950``      ``make signoff-bank GRADE=950 SIGNOFF_FLAGS=--record``       ed906d2   SIGNOFF PASS, 29 checks
``mlse_bank_eco_950``  ``make signoff-eco GRADE=950 SIGNOFF_FLAGS=--record``        0fa0daa   SIGNOFF PASS, 30 checks
====================== ============================================================ ========= =======================

Verdict lines::

  SIGNOFF PASS mlse_detector_950: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS mlse_bank_950: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
  SIGNOFF PASS mlse_bank_eco_950: 30 passed; not applicable: antenna, rebuilt, faults, record

``lock`` passed at all three (the checkout sits beside the locked files), ``levels`` at both tops against
the grade's partition run (named by ``report`` under its ``[[macro]]``), and ``goals`` at both tops. A
first run of the partition without ``--record`` (same layout) passed every check but ``record``, which had
no rows for the grade yet.

Figures
-------

================================= ==================== ==================== ====================
Figure                            mlse_detector_950    mlse_bank_950        mlse_bank_eco_950
================================= ==================== ==================== ====================
period, core clock                1.052 ns             1.052 ns             1.052 ns
setup slack, func, SS             +0.060 ns            +0.116 ns            +0.030 ns
worst setup path                  engine 0 metric      ``eq_data_2[21]`` in ``eq_data_1[6]`` in
decision outputs, setup at SS     --                   +0.198 ns (40%)      +0.062 ns (50%)
hold slack, SS / FF               +0.023 / +0.008 ns   +0.029 / +0.010 ns   +0.028 / +0.010 ns
setup slack, shift, SS            +4.605 ns            +0.818 ns            +0.818 ns
static drop, VDD / VSS            0.64% / 0.62%        0.64% / 0.63%        0.64% / 0.63%
power, workload at TT             35.88 mW             293.28 mW            293.27 mW
clock latency at SS (sign-off)    0.201 ns             0.636 ns             0.646 ns
placed standard cells             32,636               12,053               11,839
synthesized cells                 30,101               4,814                4,814 (unchanged)
utilization                       54.7%                75.6%                75.6%
die area                          11,759 um2           129,074 um2          129,074 um2
lines / branches covered          99.5% / 99.5%        99.7% / 99.7%        99.7% / 99.7%
mutants, all / control            86.7% / 90.0%        96.7% / 90.0%        96.7% / 90.0%
decisions per cycle, latency      4.8, 246 cycles      4.8, 246 cycles      4.8, 246 cycles
================================= ==================== ==================== ====================

The top counts each partition at 35.88 mW, the grade's partition run's figure, set in both top
configurations. The ECO's frozen check kept logic, clock tree, outline and ports with 0 changes each and
counted 443 cells added, 320 moved and 961 resized, 1,724 in all against at most 2,000; the grade's
configuration splits the bound as 600 / 400 / 1,000.

Synthesis ran against the grade's own period, which gave 30,101 cells against release 1.0's 29,619, with
SLVT at 14.3% (at most 35%). The partition then closed with no setting of its own: the worst path, an
branch metric of engine 0 (``sample_q[0]`` to ``metrics[358]``), kept +60 ps at 1.052 ns.

The flow's layouts
------------------

The top's first layout failed its floorplan check: two chains hopped 193.5 and 195.2 um, over the 180 um bar,
because the bands of the partition 2 and 5 columns held south strip flops in the channel east of their
partition, far from the band's north strip flops. Commit e87cb84 regroups a column's south strip flops by
nearest north strip flop where a band would break the bar (194.1 to 157.4 um and 193.8 to 144.6 um); in
release 1.0 no band does, and its layout is unchanged. The ECO's first layout on the grade's top passed
sign-off timing with +2.7 ps (``eq_data_2[21]``, behind six hold cells) and failed the flat timing check
at -5.4 ps; commit 0fa0daa opens the sample inputs within 15 ps of the clock to the ECO's repair (below).
Opening all of them, or the 306 within 40 ps, resized 1,483 to 1,543 cells and broke the 2,000 bound.

Own checks on the grade's layouts
---------------------------------

=================================== ======================================================================
Check                               Result
=================================== ======================================================================
cell count                          partition 32,636, top 12,053, bank 273,141 standard cells, 32 SRAMs
floorplan, partition / top / ECO    0 faults (the ECO's routed check: 151 passed; longest hop 143.7 um)
scan shift, partition / top / ECO   2 / 18 / 18 passed, 0 failed
four-state reset                    passed
flat timing, base                   setup +47.8 ps (slow func), hold +9.6 ps (fast func)
flat timing, ECO                    setup +21.8 ps (slow func), hold +9.6 ps (fast func)
equivalence, ECO netlist to RTL     PASS
hand-off, base and ECO              52 files each in ``build/handoff_950/``; both runs SIGNOFF PASS
=================================== ======================================================================

Hold cells on the estimate and sample inputs
--------------------------------------------

In release 1.0 each estimate input (``est_power[*]`` to ``u_target_unit.accept_power_q[*]``) crosses five or
six hold cells, about 0.36 ns at SS, and so does each sample input (``eq_data_*`` to
``u_sample_stage_*.data_out[*]``). Which check wanted them was found by running the top's clock tree stage
again on signoff-6's ``5_detail_place.odb`` up to the point before its repair, and by timing its saved
databases in sessions of their own:

* The cells come from the top's ``6_cts`` stage, in mission mode (the flow times ``func`` only), in the
  session that loads SS and FF together, on placement estimates: its first hold repair found 477 endpoints,
  the worst ``u_target_unit.accept_power_q[9]`` at -85.8 ps, and put in 1,204 hold cells. Before that repair
  ``est_power[9]`` to ``accept_power_q[9]`` had -74.8 ps of hold at SS and -82.9 ps at FF. The
  ``7_global_route`` stage added one or two more on the same inputs, on global-route estimates that gave
  the same clock arrivals (759 ps against 659 ps at SS).
* In that session the constraints' reference register for the port budgets was
  ``u_broadcast_pipeline.stage[1].subcarrier_q[0]``, clocked at 662.7 ps at SS and 461.1 ps at FF, and the
  capture register's clock arrived at 765.6 and 555.8 ps: the estimates put the west block about 100 ps
  after the reference. The estimate prices the west feed (``clock_centre`` to ``clock_tap_west``) at
  291.8 ps against 229.9 ps for the spine to a channel's tap (``clock_tap_0``); sign-off's extraction gives
  227.5 and 220.7 ps. The tree's balancing, which works on the same estimates, therefore gave the west
  block one delay cell where the channels got three to five, and on the routed tree the west block is the
  early end (signoff-6 at SS: capture 0.592 ns, reference ``u_collect_6.u_far_stage.symbols_out[0]``
  0.685 ns, behind five delay cells).
* On the routed tree the hold that a port needs is decided by where the reference register lies among the
  port registers, with 5% OCV on about 0.6 ns of insertion on both sides of the check. Sign-off chooses its
  reference on its own and may choose another register than the flow did. Both choose it when the
  constraints are read, before any wire parasitics are annotated (re-reading the constraints after the
  estimate, in a probe of the ``6_cts`` session, chose the same register), so its arrival with wires can lie
  well away from the mean: on release 1.0's routed top, the flow's own extraction put its reference
  (``u_broadcast_pipeline.stage[1].target_q[6]``) at 577.7 ps at SS against a mean of 618.4 ps, and
  sign-off's (behind five delay cells) at 0.685 ns.

Attempt 1, on the 950 MHz grade (not kept): the repair stages of the top left the hold of the sample and
estimate inputs to sign-off (``set_false_path -hold`` from those ports in the sessions from the clock tree
on). The top then had no hold cells there, but sign-off's timing of it failed: hold -79.2 ps at SS
(``eq_data_3[45]`` to ``u_sample_stage_3.data_out[45]``, reference ``u_target_unit.lookup_target_q[4]`` at
0.589 ns, capture 0.684 ns) and -61.6 ps at FF (``est_power[10]``), with setup falling to +0.006 ns. On this
layout sign-off's reference was a west block register, so the sample stages, the late end, needed the hold
that the flow had put on the estimate inputs instead. The change was taken back.

Attempt 2, kept: the ECO revision re-times and repairs the inputs that its half-period budget leaves tight.
It already opened the estimate inputs in release 1.0; in the 950 MHz grade it also opens the sample inputs
that come within 15 ps of the clock at placement (123 of them), and its repair sizes and re-buffers their
chains with the rest of the top held. The grade's ECO inputs went from +4.6 ps to +34.9 ps in the flow's
extraction, and flat timing from -5.4 ps to +21.8 ps.

What stays open: the cause, the clock estimate of the west feed and the balance built on it, is not fixed;
the base revision of both grades still carries the hold cells. A fix would balance the top's tree on
arrivals that agree with extraction, so that the port registers of the west block and the sample stages
arrive together and the inputs need no hold cells at either end.

Not done here
-------------

Release 1.1 needs one commit at which a clean ``make signoff`` rebuilds and signs off all six configurations
and builds all four hand-offs; that run is not part of this record.

Read again in signoff-8
-----------------------

The "about 100 ps" between the reference register and the west block's registers above compared a derated
early arrival with a derated late one; with the derates set to 1.0 the two lie 5 to 44 ps apart, and most of
the hold that the clock-tree stage asked for is the 5% derate over both clock paths. Sign-off needs part of
the hold cells. The run record signoff-8 (section "Hold cells on the estimate and sample inputs, read
again") gives the figures.
