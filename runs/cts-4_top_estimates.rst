cts-4: the top's estimates from the clock tree on
=================================================

The base revision of both grades carried four to six hold cells on every sample and estimate input
(run record signoff-8, "Hold cells on the estimate and sample inputs, read again"). That record
traced them to the top's clock-tree stage, which repairs hold on placement estimates with the slow
and fast corners loaded, and to the inputs' launch, which is timed from the budgets' reference
register with the 5% derates over the whole insertion of both clock paths and no reconvergence
credit. This record finds which estimate was wrong, tries three changes and keeps one.

All runs started from release 1.1's own databases (signoff-8's rebuild at 9ec251c, whose
``5_detail_place.odb`` of both tops is what the current flow makes, since placement times ideal
clocks): the tops were laid out again from the clock tree on in a scratch checkout, four threads a
grade, and each stage took seconds.

What the estimates got wrong
----------------------------

On the routed 850 MHz top, at SS alone, clock arrivals (mean of early and late, ps) were read with
the flow's estimates, with estimates that foretell extraction by the kit's rules
(``rcx_patterns.rules``), and with the flow's own extraction (``final.spef``):

=========================================================  =========  ==========  ===========
Pin                                                        estimates  rules' est  extraction
=========================================================  =========  ==========  ===========
``clock_centre/A``                                         240.9      184.5       207.4
``clock_tap_west/A`` (end of the west block's feed)        523.2      409.8       437.4
``clock_tap_0/A`` (a channel's tap)                        505.2      404.8       431.0
``u_target_unit.accept_power_q[0]`` (west block)           717.0      582.2       606.1
``u_sample_stage_3.data_out[45]``                          711.7      604.8       630.4
``u_collect_6.u_far_stage.symbols_out[0]``                 713.9      597.0       623.4
``u_broadcast_pipeline.stage[1].subcarrier_q[0]``          710.1      594.3       620.5
=========================================================  =========  ==========  ===========

The flow's estimates put every register 0.09 to 0.11 ns late, and the west block's feed
(``clock_centre`` to ``clock_tap_west``) 18 ps slower than a channel's (282 against 264 ps), where
extraction has them 6 ps apart (230 and 224 ps). So the tree's balance, which works on the same
estimates, left the west block 15 ps ahead of the channels once routed, and hold repair asked for
the derates over 0.71 ns of insertion instead of 0.61 ns. The rules' estimates sit 23 to 28 ps
under extraction everywhere, nearly all of it on the trunk from the pin to ``clock_centre``, which
both sides of every check share; between registers they agree with extraction to within 3 ps.

The routed spine lies on M6 and M7 (3,371 and 1,575 um of its 5,358 um), the router's trees below
the taps mostly on M6 (674 of 1,299 um), and the leaf nets on M2 to M4.

Attempt 1: clock wires priced on M6 and M7 (not kept)
-----------------------------------------------------

``set_wire_rc -clock -layers {M6 M7}`` in place of M5. The tops came out identical to release 1.1
(85 and 83 delay cells, the same hold cells and slack): the router prices the spine's trunks by the
layers that they will be routed on whatever the clock wire values say, and the rest of the clock
wiring is too short to matter.

Attempt 2: the extraction rules' estimates from the tree on, base and ECO
-------------------------------------------------------------------------

The top's stages from the clock tree on, and the ECO's, estimated wires by the kit's extraction
rules. Flow figures are the finish stage's, on the flow's own extraction:

======================================  =================  =================  ===============
Figure                                  850: release 1.1   850: attempt 2     950: 1.1 / att. 2
======================================  =================  =================  ===============
hold cells in the top                   2,031              1,845              2,330 / 1,499
hold cells on an input, mean at SS      192.0 ps           171.8 ps           209.6 / 159.4 ps
inputs' hold slack at FF, mean / worst  +51.4 / +15.8 ps   +42.4 / +16.2 ps   +61.9 / +39.9 ->
                                                                              +42.7 / +17.2 ps
inputs' worst setup at SS               +132.4 ps          +181.2 ps          +116.4 / +135.8 ps
top worst setup / hold (SS and FF)      +130.0 / +12.6 ps  +147.0 / +12.3 ps  +110.0 / +10.2 ->
                                                                              +99.3 / +4.0 ps
ECO worst setup                         +44.8 ps           -10.3 ps           +19.2 / +33.1 ps
======================================  =================  =================  ===============

(424 sample and estimate inputs; "hold cells on an input" sums the ``hold*`` cells' delays on each
input's shortest path.) Sign-off's own timing checks of the two base layouts (``signoff run
--only slack,clocks,electrical``) passed: setup at SS +0.186 ns (850) and +0.142 ns (950), against
release 1.1's +0.137 and +0.116 ns; hold at FF +0.012 and +0.010 ns, as in release 1.1. On the 950
MHz base, sign-off's hold of five inputs (its own reference register, extraction and constraints;
"without" subtracts the hold cells' delays):

==================  ======  ===========================  ===========================
Input               Corner  release 1.1: slack, cells    attempt 2: slack, cells
==================  ======  ===========================  ===========================
``est_power[0]``    SS      +157.7, 198.5                +147.8, 212.3
``eq_data_7[22]``   SS      +177.3, 219.9                +129.3, 157.0
``eq_data_3[45]``   SS      +160.6, 219.8                +132.0, 162.1
``eq_data_1[6]``    SS      +168.2, 222.9                +95.3, 129.9
``est_power[0]``    FF      +52.9, 97.6                  +44.3, 104.4
``eq_data_7[22]``   FF      +81.3, 107.1                 +57.7, 76.3
``eq_data_3[45]``   FF      +70.0, 107.1                 +54.5, 89.7
``eq_data_1[6]``    FF      +70.0, 108.5                 +37.9, 63.8
==================  ======  ===========================  ===========================

(ps.) The sample inputs lost 58 to 93 ps of hold cells at SS; the estimate inputs, whose capture
registers in the west block now arrive about 75 ps after sign-off's reference register at FF
(derated), kept theirs. The inputs still carry 38 to 58 ps of hold slack at FF, which is the
corner that sizes their hold cells: the repair's 10 ps margin, whole cells, and a reference
register that sign-off chooses on its own.

The ECO revision at 850 MHz failed in the flow: the bus of partition 2 kept +47 ps at the ECO's
repair, on placement estimates, and came out at -10 ps routed.

Attempt 3, kept: as attempt 2, with the ECO on the layer values
---------------------------------------------------------------

The ECO repairs the decision buses before their routes exist, and the layer values' excess had
covered the routes (release 1.1 at 850 MHz: +97 ps at repair, +147 ps routed). With the base of
attempt 2 and the ECO back on the layer values:

==========================================  ==================  ==================
Figure (ECO revision)                       850 MHz             950 MHz
==========================================  ==================  ==================
worst setup in the flow, release 1.1        +44.8 ps (inputs)   +19.2 ps (decisions 1)
worst setup in the flow, attempt 3          +65.6 ps (inputs)   +24.6 ps (inputs)
decisions, worst bus                        +80.3 ps (bus 2)    +68.1 ps (bus 2)
sample inputs re-timed by the ECO           none (850 MHz)      0, against 123
top instances added, moved or resized       970, against 980    928, against 1,724
==========================================  ==================  ==================

A probe session of the top that sourced the flow's common script without the hook file
(``PNR_HOOKS`` unset) stopped as it should, at its first reading of the constraints::

  estimates: the settings ask for estimates by the extraction rules, and no hook file gives them

Sign-off's ``slack`` check passed on both ECO layouts (36 of 36 items each); its figures were not
kept, because the runs were stopped when the release run started. The release run signoff-9 built the same
ECO layouts (``final.def`` identical) and signed them off at +0.070 ns (850 MHz) and +0.019 ns (950 MHz,
``est_power[11]``) of setup at SS; at 950 MHz that is 11 ps less than release 1.1's earlier run, signoff-8
(+0.030 ns, on a sample input), although the flow's own figure rose from +19.2 to +24.6 ps. The flow change is commit
0a776e8 (with the hook in 6caced6); the partitions do not change.

What stays open
---------------

The inputs' hold cells are now sized at FF with 38 to 58 ps of slack to spare in sign-off's view,
and at SS they take 1.6 to 1.8 times their FF delay, so each sample input still carries 130 to
210 ps at SS. The launch is timed from a reference register with 5% OCV on both full clock paths
and no reconvergence credit; that pessimism, about 45 ps at FF, is in the constraints' method and
stays.
