top-1: the tops on the partitions of power-1
=============================================

Commit 72fcc09 holds all of this session's flow changes: hold cells out of the partition's setup repair
(place-8), the top's global-route hold repair without pads on the inputs (hold-1), the partition's power
recovery, scan-enable limit repair and leaf clusters (power-1), and the partition power entries at the top
written from the partitions' sign-off. Both grades were built from it (four threads each, ``make
final-bank final-eco``, partitions byte-identical to power-1's kept trials) and judged with ``signoff run
... --only slack,power,placement,goals`` on the tops (``frozen`` too on the ECO revisions) and ``--only
slack,power,placement,routing,structure,size,goals,electrical`` on the partitions, and with the flat timing
check on the base revisions.

Figures
-------

====================  ==========  ==========  ===========  ===========  ==============================
Configuration         Setup SS    Hold FF     Power, mW    Cell area    Hold cells (hold repair)
====================  ==========  ==========  ===========  ===========  ==============================
mlse_detector         +62.8 ps    +10.5 ps    33.42        4,676.5      642 (578)
mlse_bank             +167.0 ps   +8.0 ps     272.51       1,354.0      1,866 (1,134)
mlse_detector_950     +41.8 ps    +10.7 ps    35.78        4,686.8      498 (480)
mlse_bank_950         -10.0 ps    -3.9 ps     292.06       1,355.2      1,776 (1,131)
mlse_bank_eco         +109.6 ps   +10.6 ps    272.65       1,353.9      1,851 (1,092)
mlse_bank_eco_950     +2.7 ps     +6.4 ps     292.12       1,333.6      1,842 (1,113)
====================  ==========  ==========  ===========  ===========  ==============================

The ECO revisions changed 932 (850 MHz) and 940 (950 MHz) instances, and ``frozen`` passed at both.
Power and area are under every locked goal of release 1.2 (33.58, 273.83, 35.89 and 293.05 mW; 1,407.7 and
1,387.3 um2). The goals group itself reported an error on these runs only because ``--only`` ran no bench,
so the bench figures it also bounds were missing.

The 950 MHz top fails
---------------------

Sign-off's timing of the 950 MHz top fails on two paths, and the flat timing check reads the same two, to
the picosecond:

* Setup at SS, -10.0 ps, from the reset pipeline's last stage into a partition's reset input::

    slack  max  setup  0  -0.010049  u_detector_4/rst_n  u_reset_pipeline.stage[4].enable_q[4]$_DFF_P_/QN

  The flow's own timing of the routed top read +9.9 ps on the same endpoint (``9_finish.log``:
  ``u_detector_4/rst_n (mlse_detector) 1293.86 1283.97 9.89 (MET)``), 20 ps apart, on a path that crosses
  the row through 24 repeaters. The flat check, with the partition's own gates, reads -8.6 ps.
* Hold at FF, -3.9 ps, on an estimate input that the global-route stage held through its hold repair
  because it met the margin there (hold-1)::

    slack  min  hold   0  -0.003947  u_target_unit.accept_subcarrier_q[2]$_DFF_P_/D  est_subcarrier[2]

  The flow's finish read +4.9 ps on it, 8.8 ps apart, and repairs no hold after routing.

Both follow from the router's timing of the top's long nets, which reads faster than sign-off's (flat-2
found the router's extraction 9% low in capacitance on the clock trunk). With the new partition views the
top's synthesis and placement changed, and the reset path, at +130.5 ps on dacc093's top, came within the
flow's 10 ps margin. The 850 MHz top keeps ample setup and +8.0 ps of hold.

One try in this session did not help: a setup margin of 30 ps at the top and a 15 ps guard before an
input is held through the global-route hold repair. Without those holds the hold repair padded 361 inputs
again, the limit repair behind it slowed the reset path, and the flow's own worst setup of the 950 MHz top
fell to -11.6 ps (and -29.3 ps at its ECO revision). The change was not kept.

Repair on sign-off's parasitics
-------------------------------

The detailed-route stage of the top now ends with a repair on sign-off's parasitics
(``signoff_repair_margins`` in the top's settings, 5 ps setup and 3 ps hold): the routed top is written
as DEF, extracted in OpenROAD by ``scripts/flat_extract.tcl`` (as sign-off and the flat check extract it),
read back into the router's session, repaired for setup and hold at SS and FF, and the changed nets are
routed again. On the 950 MHz top the router read -8.4 ps of setup and -11.0 ps of hold on those
parasitics before the repair (sign-off had read -10.0 and -3.9 ps); the repair resized 412 cells and put
563 hold cells in. Both grades were built again with it (the partitions byte-identical) and judged with
``--only slack,power,placement`` (``frozen`` too on the ECO revisions):

====================  ==========  ==========  ===========  ===========  ==============================
Configuration         Setup SS    Hold FF     Power, mW    Cell area    Hold cells (hold repair)
====================  ==========  ==========  ===========  ===========  ==============================
mlse_bank             +162.2 ps   +10.6 ps    272.51       1,358.9      2,151 (1,233)
mlse_bank_eco         +104.6 ps   +10.6 ps    272.69       1,376.7      2,652 (1,524)
mlse_bank_950         +4.8 ps     +6.9 ps     292.11       1,384.1      2,738 (1,694)
mlse_bank_eco_950     +17.5 ps    +6.9 ps     292.18       1,365.6      2,839 (1,718)
====================  ==========  ==========  ===========  ===========  ==============================

All four pass sign-off's timing, and power and area stay under release 1.2's goals, the 950 MHz top's
area by 3.2 um2. The ECO revisions changed 925 and 923 instances. The flat timing check of the 950 MHz base
passed every session. The price is hold cells: the router's hold repair pads ends near its margin on
these parasitics too, so the 950 MHz top carries 2,738 hold cells, more than release 1.1's 2,513.

Unchecked
---------

* The flat timing of the ECO revisions and of the 850 MHz base with the repair on sign-off's parasitics.
* Electrical, clocks and every other sign-off group of the tops with that repair.
* No whole sign-off run was made.
