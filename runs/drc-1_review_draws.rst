drc-1: further rule-deck draws on release 1.1's 950 MHz layouts and ECO revisions
===================================================================================

The rule deck of the sign-off command checks a draw of windows of each die: 36 of the partition's 120 and
273 of the top's 1,365. Release 1.1's run, signoff-10, checked one draw of each of its six layouts, and
further draws on the 850 MHz partition and base top passed beside it (run record signoff-10, section
"Further rule-deck draws"). This record adds draws on the other four layouts: the 950 MHz partition, the
950 MHz base top and the ECO revisions of both grades.

Each draw is ``signoff run signoff/LEVEL.toml --only drc --seed N -j T --out FOLDER``, run on 2026-12-24
between 15:11 and 19:21 in the clone of commit b5f10bb where signoff-10 ran, on that run's layouts (the
release's own GDS; MD5 of the partition's ``fc1f4077...``, of the 950 MHz top ``9b7753a5...``, of the ECO
revisions ``e1e2cfa9...`` at 850 MHz and ``3b339d35...`` at 950 MHz), each into its own folder. No file of
the project changed for it.

====================== ========================== =======================================================
Level                  draws                      result
====================== ========================== =======================================================
``mlse_detector_950``  seeds 2 to 9, two threads  ``drc`` passed in each (22 to 26 minutes); with
                                                  signoff-10's draw, 94 of the 120 windows checked at
                                                  least once
``mlse_bank_950``      seeds 2 and 3, three       ``drc`` passed in both (91 and 95 minutes); with
                       threads                    signoff-10's draw, 576 distinct places among the 819
                                                  windows drawn
``mlse_bank_eco``      seeds 2 and 3, three       ``drc`` passed in both (95 and 88 minutes); 571
                       threads                    distinct places among 819
``mlse_bank_eco_950``  seeds 2 and 3, three       ``drc`` passed in both (98 and 87 minutes); 574
                       threads                    distinct places among 819
====================== ========================== =======================================================

Each passed draw reported the same two notes as the release run: the SRAM is taken as its LEF pins (it
has no layout), and markers of the rules that stock blocks of the kit break too are not judged.

A window is placed by the centre of its M1 shapes on a 10 um grid, by a script kept outside the
repository; it merges a few windows of one draw (264 to 272 places for the top's 273 windows), so the
counts are approximate. Windows outside every draw stay unchecked: about 26 of the 950 MHz partition's
120, and about 790 of each top's 1,365.
