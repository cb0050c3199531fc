place-7: no hold cells in the 950 MHz partition's setup repair
================================================================

Release 1.1's 950 MHz partition (signoff-10, commit b5f10bb) carried 769 hold cells (``HB*``), and
345 of them were setup repair's buffers (``rebuffer*``), all ``HB1xp67``. Hold cells are the kit's
slow buffers, meant for hold repair; on a setup path each costs its whole delay. This record finds
where they came from, keeps them out of every setup repair of the grade's partition, and judges the
result with the sign-off command's timing checks.

All runs started from release 1.1's synthesized partition netlist of the grade (signoff-10's, the
same ``synth.v``), in a scratch checkout of b03af07 with the scripts changed as below, four threads,
partition layout in about 100 s a run. Figures "flow" are the flow's own report after the finish
stage (SS and FF loaded, the flow's extraction); "sign-off" figures are ``signoff run
signoff/mlse_detector_950.toml --only slack,clocks,electrical``.

Where they came from
--------------------

Counted by instance name and master in the stage databases of release 1.1's grade partition:

=========================  ==========================================================
Stage database             ``HB*`` instances
=========================  ==========================================================
``2_scan.odb``             2 (synthesis)
``3_global_place.odb``     392 ``rebuffer*`` (300 RVT, 65 SLVT, 27 LVT, all ``HB1xp67``)
``5_detail_place.odb``     345 ``rebuffer*``, 1 ``load_slew*``
``final.def``              345 ``rebuffer*``, 402 ``hold*``, 19 ``input*``, 2 ``output*``, 1 ``load_slew*``
=========================  ==========================================================

Timing-driven global placement runs a repair of its own and keeps its buffers, so most of them
came in before any ``repair_timing`` call of the flow, and a bar around setup repair alone (try 1)
leaves them.

Attempts
--------

=====  ===========================================================  ===========  ===========  =============
Try    Change                                                       rebuffer HB  flow setup   flow hold FF
=====  ===========================================================  ===========  ===========  =============
0      release 1.1                                                  345          +47.8 ps     +9.6 ps
1      bar ``HB*`` around each ``repair_timing -setup`` only        194          +36.8 ps     +9.4 ps
2      as 1, and barred from the start of detailed placement        253          +40.4 ps     +6.9 ps
3      barred from the start of both placement stages, free later   238          +78.4 ps     +10.0 ps
4      as 3, and barred around each setup repair of the later       0            +59.0 ps     +8.8 ps
       stages (kept)
=====  ===========================================================  ===========  ===========  =============

In try 3 the clock-tree stage's setup repair took 621 buffers out and put 366 in, with hold cells
among them again (238 after routing). Try 4 is the only one that keeps setup repair free of hold cells
in every stage; its final layout has 515 ``HB*``: 457 ``hold*`` and 58 ``input*`` (port buffers that
hold repair resized).

Sign-off's timing of try 4
--------------------------

``signoff run ... --only slack,clocks,electrical`` on each level, after the grade's top and ECO
revision were laid out again on try 4's partition views (all three PASS, 3 of 3 groups):

====================  =====================  =====================
Level                 release 1.1            try 4
====================  =====================  =====================
``mlse_detector_950``  setup +0.060 ns,       setup +0.071 ns,
                       hold FF +0.008 ns      hold FF +0.009 ns
``mlse_bank_950``      setup +0.142 ns,       setup +0.103 ns,
                       hold FF +0.010 ns      hold FF +0.011 ns
``mlse_bank_eco_950``  setup +0.019 ns,       setup +0.010 ns,
                       hold FF +0.010 ns      hold FF +0.011 ns
====================  =====================  =====================

The partition's worst setup path is now a branch metric (``first_tap_terms[16]`` to engine 1's
``metrics[255]``, +70.6 ps, four ``FAx1`` in RVT and no hold cell); the worst ACS loop path
(engine 3, ``decision[0]`` to ``path_metric[28]``) has +79.2 ps, against +61.6 ps on engine 0's
loop in release 1.1.

The top changes only through the partition's new views, and the ECO revision through its base.
The ECO's worst path is again an estimate input, ``est_power[1]`` to
``u_target_unit.accept_power_q[1]``, +9.7 ps at SS behind six hold cells of the top's hold repair
(two ``HB4xp67`` and four ``HB1xp67``, 0.348 ns at SS), while sign-off leaves it +58.4 ps of hold at
FF. That is the open item on the inputs' hold cells (run record cts-4), which this change does not
touch: the top keeps its repair as before.

The 850 MHz partition, built with the changed scripts from release 1.1's netlist, came out with
``final.def`` and ``final.v`` byte-identical to signoff-10's, since its ``setup_repair_dont_use``
is empty. The grade's three layouts, built twice from the final scripts, were identical.

Outcome
-------

Try 4 went into the flow (776c067: ``bar_setup_repair_cells`` and ``repair_setup`` in ``flow/common.tcl``, the
stage scripts, and ``setup_repair_dont_use`` in ``flow/mlse_detector/settings.tcl``), and the grade's figures
in ``runs/signoff.csv`` were renewed from these layouts (2d878bd). The release run on that commit, signoff-11,
signed off all six configurations but failed the grade's own flat-timing check at FF (-1.1 ps on AHB-Lite
inputs of the top, run record signoff-11). The procedures stay; the grade's ``setup_repair_dont_use`` is empty
again, the grade's partition rebuilds byte-identical to release 1.1's (b5f10bb), and ``runs/signoff.csv`` holds
release 1.1's figures again.
