flat-2: the flat timing check brought into line with sign-off
===============================================================

The flat timing check links both levels from their netlists and times the whole bank, so that paths
across a partition's pins are timed on the partition's own gates rather than on its view. On paths that
lie wholly inside the top it must give what sign-off gives, since there both time the same gates. In
release run signoff-11 it did not: on the 950 MHz top it read -1.1 ps of hold at FF on ``haddr[*]``
into ``u_register_file.index_q``, where sign-off's worst hold was +11.4 ps. This record finds why and
changes the check until the two agree.

Every figure below comes from a session of the check on release 1.1's layouts (signoff-10, b5f10bb, in
its build folder) or on the layouts of dacc093 (hold cells barred from the partition's setup repair),
compared with the sign-off run of the same layout: signoff-10's own timing reports for release 1.1, and
``signoff run signoff/mlse_bank_950.toml --only slack`` for dacc093's 950 MHz top. The comparison is
``scripts/flat_against_signoff.py``, which looks up the flat check's worst path of each clock, check,
corner and mode in sign-off's timing table.

Causes
------

Sign-off reads its parasitics, then the SDC, in an OpenROAD session of the top with each partition as
its Liberty view. The check differed from it in five ways, each of which moved the top's own paths.

1. It read the SDC before the parasitics. The SDC picks each clock's reference register with
   ``at_mean_arrival``, from clock arrivals that at that point had no wire load. This is what moved the
   ``hclk`` reference 20 ps ahead of the capture registers in signoff-11.
2. In the flat view the partitions' registers count towards the mean clock arrival. With them the core
   clock's reference fell inside a partition (``u_detector_3/u_decision_path.stage_valid[1]``) instead of
   sign-off's ``u_sample_stage_0.data_out[15]``.
3. It used the router's extraction. On the same layout, the router's extractor gives
   ``clock_trunk_1_wire`` 22.0 fF where OpenROAD's, with the same rules and via resistances, gives
   24.1 fF, and the long top clock nets alike. The router's session put the top's clock arrivals 30 to
   37 ps earlier at FF than sign-off (``clock_trunk_1`` stage 65.3 ps against 70.1 ps; the west clock tap
   309.4 ps against 345.6 ps). With OpenROAD's parasitics read into the same session, every stage
   matched sign-off's report to 0.1 ps.
4. The router's copy of the SDC helper takes another branch than sign-off's timer: rising-edge
   registers only, so it picks another register near the mean (``u_core_control.overflow_q[2]``, 2 ps
   from sign-off's choice at FF).
5. The router times an output's setup against the reference register's early clock arrival plus
   reconvergence credit. Sign-off's timer takes the reference's late arrival with no credit. On
   ``dec_symbols_0[6]`` at FF this alone gave 350.1 ps against sign-off's 387.7 ps.

Fix
---

The check now runs in three steps, each in the open tool that sign-off runs for it, because the router
was seen to differ from sign-off in extraction and in reference-pin timing:

* ``scripts/flat_extract.tcl`` (OpenROAD) extracts each routed level from its DEF with the kit's via
  resistances from ``setRC.tcl``. For release 1.1's 950 MHz top the file equals sign-off's own SPEF but
  for its divider line.
* ``scripts/flat_constraints.tcl`` (OpenROAD) reads the top with the partition as its view of the corner,
  the top's parasitics, then the SDC, and writes the constraints as read, every reference register named.
* ``scripts/flat_timing.tcl`` (the open timer ``sta``) links both netlists, reads those constraints and
  both levels' parasitics, and times the bank as before. It also names the reference registers and the
  worst path of each clock inside the top, for this comparison.

The bar stays at zero slack on every path and on the crossing paths. A session takes about 7 minutes
and 6 GB, against 5 minutes in the router, so the four sessions of a revision run two at a time.

Result
------

Release 1.1's 950 MHz top at FF, func mode, before and after:

===========================  ============================================  =========  ============  ===========
Path (worst inside the top)  From, to                                      sign-off   check before  check after
===========================  ============================================  =========  ============  ===========
clk hold                     ``eq_data_0[39]``, ``data_out[39]``           +15.7 ps   +8.7 ps       +15.7 ps
clk hold, worst after        ``snapshot_q[41]``, ``table_target_q[0][4]``  +10.4 ps   --            +10.4 ps
hclk hold                    ``data_q[2]``, ``overflow_q[4]``              +13.5 ps   +13.7 ps      +13.5 ps
clk output setup             ``symbols_out[0]``, ``dec_symbols_1[0]``      +398.8 ps  +353.1 ps     --
clk setup, worst after       ``eq_data_6[21]``, ``data_out[21]``           +369.5 ps  --            +369.5 ps
hclk setup                   ``snapshot_q[15]``, ``data_q[15]``            +965.6 ps  +964.7 ps     +965.6 ps
===========================  ============================================  =========  ============  ===========

After the change, ``scripts/flat_against_signoff.py`` found every worst path inside the top equal to
sign-off's to 0.1 ps, for both clocks, setup and hold, both corners and both modes (16 paths a top):

==========================  ============================  ==================  ============================
Top                         Sign-off run                  Paths compared      Largest difference
==========================  ============================  ==================  ============================
850 MHz, release 1.1        signoff-10                    16                  0.0 ps
950 MHz, release 1.1        signoff-10                    16                  0.0 ps
950 MHz, dacc093            ``--only slack``              16                  0.0 ps
==========================  ============================  ==================  ============================

Some of the lines, 950 MHz top of dacc093, where the router's session (the check as it was) read a worst
hold of +0.3 ps at FF::

    fast func hold hclk: flat 11.3 ps, sign-off 11.3 ps, difference -0.0 ps ok (haddr[6] to u_register_file.index_q[4]$_DFFE_PP_/D)
    fast func setup clk: flat 368.4 ps, sign-off 368.4 ps, difference +0.0 ps ok (eq_data_2[25] to u_sample_stage_2.data_out[25]$_DFF_P_/D)
    slow func hold clk: flat 40.4 ps, sign-off 40.4 ps, difference +0.0 ps ok (u_collect_0.u_far_stage.symbols_out[10]$_DFF_P_/QN to u_collect_0.u_far_stage.symbols_out[9]$_DFF_P_/SI)
    slow func setup hclk: flat 851.2 ps, sign-off 851.2 ps, difference -0.0 ps ok (u_core_control.snapshot_q[55]$_DFFE_PP_/QN to u_status_crossing.data_q[55]$_DFFE_PP_/D)

and from sign-off's table of the same top (``timing/func/FF/sta.tsv``)::

    slack  min  hold   0  0.011321  u_register_file.index_q[4]$_DFFE_PP_/D  haddr[6]

The crossing paths, which sign-off times on the partition's views, moved too: at FF on release 1.1's
950 MHz top the worst crossing hold went from +39.2 ps to +34.4 ps and the worst crossing setup from
+487.2 ps to +471.7 ps. The views are written from the router's extraction, which explains part of this
gap. It is not judged here.

Checks of the check
-------------------

* ``make own-checks-selftest`` on the 850 MHz layouts of dacc093, with the new sessions: 6 passed, 0 failed.
  Its two flat cases still fail as they must, one on a top net dropped from the extracted SPEF ("loaded nets
  without parasitics") and one on a net before a partition pin made fifty times heavier ("negative slack at
  slow func").
* ``scripts/flat_against_signoff.py`` fed the 950 MHz check of dacc093 with release 1.1's sign-off run, of
  another layout, failed as it must: "16 of 16 paths differ by more than 2.0 ps or are missing".
* The ECO revision's check ran at 950 MHz on dacc093 (all eight lines above zero, worst +29.7 ps setup at SS
  and +8.6 ps hold at FF). Its comparison with sign-off waits for that layout's own sign-off timing.

Unchecked
---------

* The 850 MHz ECO revision's check was not run with the new sessions here.
* The crossing paths are judged against zero slack only; their gap to sign-off's view-based timing is not
  broken down.
