hold-1: hold repair of the top's sample and estimate inputs
===========================================================

The top's 424 sample and estimate inputs (``eq_count_*``, ``eq_data_*``, ``est_*``) take their
minimum input delay of 0 from the budgets' reference register, with 5% OCV on both clock paths
and 8 ps of hold uncertainty, so each of them needs some hold delay at FF. In release 1.1 they
carried three to six hold cells each, and sign-off left them a median of 43 ps (850 MHz) and 48 ps
(950 MHz) of hold at FF, up to 62 ps, more than the delay of most of their cells. This record finds where that surplus comes from,
changes the global-route stage and judges the result with sign-off's timing.

Runs were made in a scratch clone at ``dacc093`` with four threads. The "before" layouts are that
commit's own build of both grades, which did not come out identical to release 1.1's. The "after" layouts were laid out again from the clock tree
on, on the same placed tops and the same partition views (the partitions were not rebuilt).
Sign-off figures come from ``signoff run signoff/CONFIG.toml --only slack -j 4``. Hold slack of
each input and the hold cells on its path were read in a timing session of our own on each
sign-off run's parasitics and constraints (slacks equal to sign-off's ``sta.tsv``).

Where the surplus comes from
----------------------------

We followed two inputs of release 1.1's 950 MHz top through every hold repair call, in probe
sessions that ran the flow's own stage scripts on release 1.1's databases and reported the inputs
before and after each call (SS and FF loaded, as in the flow). Hold slack at FF, in ps:

=========================  ===========================  ====================================================  =================  =================
Call                       Wires                        Reference register (launch, ps)                       ``eq_data_0[39]``  ``eq_data_7[22]``
=========================  ===========================  ====================================================  =================  =================
clock tree, first repair   placement, rules' estimates  ``u_sample_stage_2.count_out[2]``, 386.7              -54.6 -> +22.7     -43.9 -> +26.8
clock tree, second repair  same                         same                                                  +18.6 -> +18.6     +26.4 -> +26.4
global route               global routes                ``u_reset_pipeline.stage[2].enable_q[7]``, 387.6      +19.7 -> +19.7     +27.1 -> +42.7
ECO repair (ECO revision)  placement, layer values      ``u_broadcast_pipeline.stage[4].target_q[0]``, 463.4  +4.3               +25.8
finish stage               router's extraction          same register, 380.2                                  +4.0               +32.4
sign-off                   sign-off's extraction        ``u_sample_stage_0.data_out[15]``, 422.1              +15.7              +49.7
=========================  ===========================  ====================================================  =================  =================

For ``eq_data_7[22]`` the 49.7 ps add up as the repair's margin of 10 ps, 16.8 ps that the first
repair gave beyond it (whole cells: the repair left no input under +16 ps in its own view), 15.6 ps
of padding at the global-route stage, and 7.0 ps between the global routes' estimates and sign-off.
The other factors are small or cancel. The reference register that the clock-tree stage chose (the
SDC helper picks it over both loaded corners) launches 7.8 ps earlier than sign-off's in sign-off's
own parasitics, and the global-route stage's 0.4 ps earlier (414.3 and 421.7 against 422.1 ps). The
router's extraction puts every clock earlier than sign-off's (the reference 380.2 against 422.1 ps),
which moves launch and capture alike. SS starts further under the margin (median -72.2 against
-49.2 ps at FF before the first repair), but FF sizes the cells, because they are 1.6 to 1.8 times
slower at SS.

The padding is the global-route stage's. The router's hold repair also pads ends that already meet
its margin, and there it found 7 ends under the margin and changed 902 cells::

  [INFO RSZ-0046] Found 7 endpoints with hold violations.
          0 |       0 |       0 |            0 |    +0.0% |   2.195 |   0.000 | u_register_file.bin_target_q\[5\]\[0\]$_SDFFE_PP0P_/D
      final |     381 |     521 |            0 |    +0.0% |  10.558 |   0.000 | u_target_unit.table_target_q\[0\]\[4\]$_DFFE_PP_/SI
  [INFO RSZ-0132] Resized 381 instances.
  [INFO RSZ-0032] Inserted 521 hold buffers.

Before that call every input met the margin (+16.2 ps at worst at FF, +64.0 ps at SS). Afterwards
the inputs' median at FF had moved from +25.4 to +44.1 ps. The pads went to every input except
partition 0's, whose capture registers share the reference register's clock tap (7.7 to 25.0 ps
more on average by partition). With the repair told to pad only ends that miss the margin (a probe
of the same stage), it inserted 4 cells and left the inputs as they were. Sign-off of the same
release (``timing/func/FF/sta.tsv``)::

  slack	min	hold	0	0.015708	u_sample_stage_0.data_out[39]$_DFF_P_/D	eq_data_0[39]
  slack	min	hold	0	0.049709	u_sample_stage_7.data_out[22]$_DFF_P_/D	eq_data_7[22]

and the data path of ``eq_data_7[22]`` in our session on sign-off's parasitics, four hold cells,
the last one the global-route stage's::

   0.0  422.1 ^ input external delay
  13.9  436.5 ^ input3140/Y (HB1xp67_ASAP7_75t_R)
  28.7  465.2 ^ hold3895/Y (HB3xp67_ASAP7_75t_R)
  33.7  498.9 ^ hold3896/Y (HB4xp67_ASAP7_75t_R)
  14.0  512.9 ^ hold6246/Y (HB1xp67_ASAP7_75t_R)

The ECO script's repair adds no cells on the sample inputs that it leaves closed, but it repairs
the estimate inputs it opens with the same padding. In the probe of release 1.1's 950 MHz ECO,
``est_power[11]`` went from +18.4 to +37.2 ps in the ECO's own view. The ECO script is not changed
here, so that stays.

Attempts
--------

=====  ============================================================  ==========================================
Try    Change                                                        Result
=====  ============================================================  ==========================================
1      every hold repair of the top pads only missed ends            inputs at FF +9.2 / +29.3 / +42.1 ps (950
       (the router's option, through the hook file)                  MHz base, worst / median / largest), but
                                                                     partition 7's ``rst_n`` failed setup by
                                                                     46.6 ps at SS, and the 950 MHz ECO missed
                                                                     by up to 209 ps in the flow
2      as 1, and the global-route stage's setup repair takes out     950 MHz base passed in the flow (+82.4
       no buffers                                                    ps, not signed off), its ECO still missed
                                                                     (-146.7 ps)
3      the router pads as before, but the input chains that meet     all four configurations pass (below)
       the margin are held through the global-route stage's
       hold repair; buffers kept as in 2 (kept)
=====  ============================================================  ==========================================

In try 1 the global-route stage's setup repair took out 156 buffers and the limit repair after hold
repair put 137 slow ones back, which left ``u_detector_7/rst_n`` at -48.3 ps in the flow. Try 2 kept
them. The 950 MHz ECO of both tries took back its own setup repair of the decision buses, because
that repair cost hold slack (the router's message is quoted in ``tools/README.rst``). Its session, on placement estimates with the layer values, read a scan path that the base's pads
had covered at -2.2 ps (``u_target_unit.head_subcarrier_q[0]/SI``), which the ECO cannot repair,
because it holds every net but its own. The pads on the other ends therefore stay, and only the
sample and estimate inputs are held (``unpadded_inputs``). In try 3 every input met the margin at
the global-route stage, which held 2,988 nets and cells of the 950 MHz top (2,996 at 850 MHz) and
inserted 155 hold cells instead of 669 (211 instead of 623). Its setup repair removed no buffers
in either grade, as before, so ``global_route_keeps_buffers`` changed nothing there. It stays
against the failure of try 1.

Results
-------

Hold cells (``HB*``) of the top by role (``scripts/count_cells.py``) and sign-off's worst slack, ps:

==================  =========================================  ==========  ==========  ==========  ==========
Configuration       hold cells: hold repair, setup repair,     setup SS    hold SS     setup FF    hold FF
                    limit repair, port buffers, other
==================  =========================================  ==========  ==========  ==========  ==========
850 base, before    2,833: 1,581, 259, 441, 543, 9             +160.4      +39.6       +426.9      +10.7
850 base, after     2,421: 1,169, 259, 441, 543, 9             +158.9      +40.3       +426.7      +11.0
850 ECO, before     2,839: 1,526, 267, 470, 567, 9             +84.7       +39.6       +302.7      +10.7
850 ECO, after      2,427: 1,114, 267, 470, 567, 9             +86.8       +40.3       +303.0      +11.0
950 base, before    3,005: 1,640, 291, 518, 549, 7             +130.5      +40.4       +368.4      +11.3
950 base, after     2,491: 1,126, 291, 518, 549, 7             +133.2      +40.2       +375.4      +10.8
950 ECO, before     2,948: 1,630, 239, 542, 530, 7             +29.7       +39.0       +260.6      +11.3
950 ECO, after      2,461: 1,129, 237, 553, 535, 7             +37.2       +37.0       +272.7      +11.3
==================  =========================================  ==========  ==========  ==========  ==========

(Sign-off runs ``build/signoff/before_*`` and ``after3_*``, ``slack`` passed in all eight. The ECO
revisions changed 962 and 948 instances at 850 MHz, 965 and 972 at 950 MHz, before and after.)

Hold slack of the 424 inputs at FF in sign-off (``sta.tsv``), ps, the mean number of hold cells on
an input's path, and how many inputs keep more slack than the delay at FF of the largest and of the
smallest hold cell on their path (both from our session on the run's parasitics):

==================  ======  ======  ======  =============  ============  ==============
Configuration       worst   median  most    cells a path   over largest  over smallest
==================  ======  ======  ======  =============  ============  ==============
850 base, before    +12.2   +42.7   +64.8   4.02           287           411
850 base, after     +12.8   +30.3   +40.7   3.04           26            417
850 ECO, before     +17.9   +41.9   +55.3   4.02           307           424
850 ECO, after      +17.9   +28.5   +40.8   3.04           3             424
950 base, before    +35.1   +47.8   +63.8   4.24           399           424
950 base, after     +10.8   +34.0   +45.4   3.03           165           421
950 ECO, before     +23.3   +48.6   +68.4   4.25           238           424
950 ECO, after      +15.4   +32.7   +48.1   3.07           75            424
==================  ======  ======  ======  =============  ============  ==============

The worst setup slack of the inputs at SS in the 950 MHz ECO rose from +29.7 ps (``est_power[4]``)
to +37.2 ps (``est_power[8]``). The hold cells of an input lost 13 to 15 ps of delay at FF on average
(98.2 to 84.8 ps at 850 MHz, 98.3 to 82.9 ps at 950 MHz).

The aim, no input with more hold slack at FF than the delay of one of its hold cells, is not met.
The global-route padding is gone, and what remains is the repair's 10 ps margin, the first repair's
whole cells (+16 ps or more in its own view), and the estimates and reference registers of the
flow, which put sign-off 7 ps under the flow's last figure on ``eq_data_0[39]`` and 7 ps over it on
``eq_data_7[22]``. Each input carries the port buffer that hold repair resized (``HB1xp67``, about
13 ps at FF) and at least two hold cells, and the smallest of them is under the surplus on nearly
every input. A smaller margin would take sign-off's worst hold of register and scan paths down with
it, almost one for one: that is +10.7 to +11.3 ps now, against the margin of 10 ps.

Not run or not checked
----------------------

* Only sign-off's ``slack`` group was run. Clocks, electrical, the ECO's ``frozen`` and ``goals``
  groups and the whole runs were not.
* The flat timing check (run record flat-2) ran on both grades' base revisions of 9fea843, the same
  layouts as "after": every session passed (worst crossing hold at FF +42.6 ps at 850 MHz and +32.9 ps
  at 950 MHz), and ``scripts/flat_against_signoff.py`` against the "after" sign-off runs found all 16
  worst paths inside each top equal to sign-off's. The ECO revisions' flat check was not run.
* The partitions were not rebuilt, since ``flow/global_route.tcl`` changes nothing for a level
  without the two settings. The 850 MHz partition's global-route stage, run again with the new script,
  wrote a database byte-identical to its build's. The 950 MHz partition was not checked that way.
* The after layouts were built by make with the partition's files and the placed tops marked old
  (``make -o``), so the top's floorplan to detailed placement were not run again.
* The ECO script's own padding of the estimate inputs that it opens stays.
* The stage's stop on an ``unpadded_inputs`` that matches no port was added after these builds. The
  950 MHz top's global-route stage, run again with it, wrote a database byte-identical to the
  build's, and with the setting at ``eq_sample_*`` in a trial copy it stopped::

    Error: global_route.tcl, 61 hold repair: unpadded_inputs (eq_sample_*) matches no port
