Release notes
=============

The figures of releases 1.0 and 1.1 as the README gave them at release 1.1, with the runs that made
them. The README carries the current release's figures; the run records in ``runs/`` carry each run.

Release 1.0, 850 MHz
--------------------

Every figure below comes from one run, signoff-6: ``make signoff`` from a clean checkout of commit
02c90bf with an empty build folder (record ``runs/signoff-6_release_run.rst``). It rebuilt both levels
and the ECO revision to GDS, ran the sign-off command at all three levels and then the project's own
checks. Where the run column names a bench run or an own check, that step of signoff-6 made the figure.
Power and IR drop rest on the SRAM's typical view and are estimates.

Base revision (``mlse_bank`` with eight ``mlse_detector``):

======================================= ======================= ============================== ============================== =======
Target (specification)                  Limit                   Measured                       Run, commit                    State
======================================= ======================= ============================== ============================== =======
core clock at SS, 5% OCV, 35 ps         1.176 ns, slack >= 0    partition +0.066 ns            signoff-6, 02c90bf             met
core clock at SS, top                   1.176 ns, slack >= 0    top +0.137 ns                  signoff-6, 02c90bf             met
hold at SS and FF                       >= 0                    partition +0.030 / +0.012 ns   signoff-6, 02c90bf             met
hold at SS and FF, top                  >= 0                    top +0.027 / +0.011 ns         signoff-6, 02c90bf             met
decisions per cycle, slowest subcarrier >= 4.706                4.800                          signoff-6 bench, 02c90bf       met
latency, sample in to decision out      <= 300 cycles           246                            signoff-6 bench, 02c90bf       met
SLVT share of cells                     <= 35%                  14.4% partition, 1.6% top      signoff-6 synthesis, 02c90bf   met
partition utilization                   54%                     54.4%                          signoff-6, 02c90bf             met
channels between partitions             <= 12 um                10.314 um                      signoff-6 floorplan, 02c90bf   met
outline, top (locked goal)              <= 129,100 um2, ~6:1    129,074 um2, 900.288 x 143.37  signoff-6 goals, 02c90bf       met
outline, partition (locked goal)        <= 11,760 um2           11,759 um2, 98.982 x 118.8     signoff-6 goals, 02c90bf       met
static IR drop, partition share         <= 1.0%                 0.61%                          signoff-6, 02c90bf             met
static IR drop, top share               <= 1.0%                 0.60% (274 mW, 8 partitions)   signoff-6, 02c90bf             met
layers                                  M1-M6 / M1-M7           M2-M6 signal wires / M1-M7     signoff-6 routing, 02c90bf     met
coverage, lines and branches            >= 90%                  99.5% / 99.5% (partition)      signoff-6, 02c90bf             met
coverage, lines and branches, top       >= 90%                  99.7% / 99.7%                  signoff-6, 02c90bf             met
mutants, all and control                >= 85% / 70%            86.7% / 90.0% (partition)      signoff-6, 02c90bf             met
mutants, all and control, top           >= 85% / 70%            96.7% / 90.0%                  signoff-6, 02c90bf             met
scan chains                             <= 3,500 flops          16 of 3,192 to 3,258, 536, 383 signoff-6 scan shift, 02c90bf  met
flat timing across the hierarchy        slack >= 0              setup +47.4 ps, hold +12.2 ps  signoff-6 flat timing, 02c90bf met
======================================= ======================= ============================== ============================== =======

Size, counted by ``make cell-count`` in signoff-6 on the routed DEFs, as placed standard cells without fillers
and taps:

======================================= ======================= ============================== ============================== =======
Item                                    Specification           Measured                       Run, commit                    State
======================================= ======================= ============================== ============================== =======
one partition                           about 24,000 cells      32,471 placed (29,619 synth.)  signoff-6, 02c90bf             larger
the top's own logic                     about 12,000 cells      11,844 placed (4,815 synth.)   signoff-6, 02c90bf             smaller
whole bank (8 partitions and the top)   about 205,000 cells     271,612 placed                 signoff-6, 02c90bf             larger
SRAMs (128x64)                          32                      32                             signoff-6, 02c90bf             met
======================================= ======================= ============================== ============================== =======

The partition is larger than its estimate: at six engines it synthesizes to 29,619 cells, because the
estimate did not count the plan's own storage, and the plan corrects the planned size to the synthesized
one (plan, section "Sizing"). Placement adds the clock tree, scan and repair buffers. The top's own logic is
4,815 synthesized cells against the estimate of 12,000; its placed count is mostly the repeaters along the
900 um row. Nothing was added to reach either estimate.

ECO revision (``mlse_bank_eco``, made by a scripted stage on the base's routed top; record
``runs/eco-1_east_decisions.rst``):

======================================= ======================= ============================== ============================== =======
Target (specification, late change)     Limit                   Measured                       Run, commit                    State
======================================= ======================= ============================== ============================== =======
decision pins on the east edge          136 pins, in order      136 on M4, y 1.116-20.556 um   signoff-6 floorplan, 02c90bf   met
sample, estimate, decision budgets      50% (588 ps)            bound in func, +0.045 ns worst signoff-6, 02c90bf             met
decision paths at SS, partition 0 / 7   slack >= 0              +0.142 / +0.212 ns             signoff-6 ECO steps, 02c90bf   met
core clock at SS                        1.176 ns, slack >= 0    +0.045 ns (``est_power[8]``)   signoff-6, 02c90bf             met
hold at SS and FF                       >= 0                    +0.032 / +0.011 ns             signoff-6, 02c90bf             met
instances added, moved or resized       <= 2,000                980 (392 / 274 / 314)          signoff-6 frozen, 02c90bf      met
clock tree                              unchanged               0 changes                      signoff-6 frozen, 02c90bf      met
flops added                             none                    none; logic 0 changes          signoff-6 frozen, 02c90bf      met
partitions                              as signed off           same GDS, LEF, views, netlist  signoff-6 levels, 02c90bf      met
equivalence to the unchanged RTL        equal                   equal (sign-off and own check) signoff-6 equiv, 02c90bf       met
static IR drop                          <= 1.0%                 0.60% (274.0 mW)               signoff-6, 02c90bf             met
flat timing across the hierarchy        slack >= 0              setup +32.8 ps, hold +10.9 ps  signoff-6 flat timing, 02c90bf met
======================================= ======================= ============================== ============================== =======

.. image:: images/mlse_bank_eco_east.png
   :width: 100%

The east end of the ECO revision, routed (release 1.1's layout, run signoff-9): the decision buses run east
along the south strip and rise in the gap beside partition 7 to their pins.

Sign-off verdicts of signoff-6:

============== ================================================================= =============
Level          Verdict                                                           Commit
============== ================================================================= =============
mlse_detector  SIGNOFF PASS, 28 checks (lock included)                           02c90bf
mlse_bank      SIGNOFF PASS, 29 checks (lock, levels and goals included)         02c90bf
mlse_bank_eco  SIGNOFF PASS, 30 checks (lock, frozen, levels and goals included) 02c90bf
============== ================================================================= =============

Release 1.0 is commit 02c90bf, the commit of signoff-6. The own checks passed in that run; the self-test of
the own checks missed one of its six bad inputs, whose input was mended in 0417bdd and passed on the same
build (see the run record). Up to 72bba38, later commits changed documents, run records, that self-test, the
report of open proof attempts and a rule that copies the ECO's picture. From fa90a39 on, commits add the 950 MHz
grade: the constraints read the grade's period from one file, and two layout rules act only where the grade
needs them; release 1.0's configurations are unchanged. From 0a776e8 on, the top estimates its wires by the
kit's extraction rules from the clock tree on (run record cts-4), which changes the top and ECO layouts of
both grades; the partition rebuilds byte-identical. Release 1.1's runs, signoff-9 at 0a776e8 and signoff-10
at b5f10bb (release 1.1), signed release 1.0's three configurations off again on those layouts (section
"Releases"). ``signoff/pending`` was empty.

Open, and not covered by the sign-off:

* Seven drawn mutants survive with an argument but no proof (partition 2, 20, 94, 105; top 5, 90, 103); their
  proof attempts ended without an answer (bench report, section Mutants).
* The rule deck samples windows of each die (273 of 1,365 at the top, 36 of 120 in the partition); windows
  outside its draw are unchecked. Further draws on release 1.1's 850 MHz layouts passed (run record
  signoff-10): about 98 of the partition's 120 windows and 571 of the top's 1,365 checked at least once.
  Further draws on the other four layouts passed too (run record drc-1): about 94 of the 950 MHz
  partition's 120 windows, and 571 to 576 of each top's 1,365 for the 950 MHz base and both ECO revisions.
* Power, drop and every path into an SRAM rest on the SRAM's typical view; the SRAM has no layout.

Release 1.1, 950 MHz grade
--------------------------

The faster speed grade is the same bank from the same RTL, outline and flow with the core clock at 950 MHz
(1.052 ns at SS, budgets 421 ps at 40% and 526 ps at 50%). Its figures come from signoff-9: ``make
signoff`` from a clean checkout of commit 0a776e8, both grades side by side (record
``runs/signoff-9_release_1_1.rst``); release 1.1's run, signoff-10 at b5f10bb, repeated every one of them. The grade's levels were first signed off one at a time in signoff-7
(record ``runs/signoff-7_grade_950.rst``) and together in signoff-8 at ba55777, before the top's estimates
changed (run record cts-4).

.. image:: images/mlse_bank_950_routed.png
   :width: 100%

======================================= ======================= ============================== ============================== =======
Target (950 MHz grade)                  Limit                   Measured                       Run, commit                    State
======================================= ======================= ============================== ============================== =======
core clock at SS, partition             1.052 ns, slack >= 0    +0.060 ns                      signoff-9, 0a776e8             met
core clock at SS, top                   1.052 ns, slack >= 0    +0.142 ns                      signoff-9, 0a776e8             met
core clock at SS, ECO revision          1.052 ns, slack >= 0    +0.019 ns (``est_power[11]``)  signoff-9, 0a776e8             met
hold at SS and FF, partition            >= 0                    +0.023 / +0.008 ns             signoff-9, 0a776e8             met
hold at SS and FF, top                  >= 0                    +0.030 / +0.010 ns             signoff-9, 0a776e8             met
hold at SS and FF, ECO revision         >= 0                    +0.031 / +0.010 ns             signoff-9, 0a776e8             met
decision outputs, base / ECO            40% / 50% out           +0.170 / +0.105 ns at SS       signoff-9, 0a776e8             met
decisions per cycle, slowest subcarrier >= 4.706                4.800                          signoff-9 bench, 0a776e8       met
latency, sample in to decision out      <= 300 cycles           246                            signoff-9 bench, 0a776e8       met
SLVT share of cells                     <= 35%                  14.3% partition, 1.4% top      signoff-9 synthesis, 0a776e8   met
outline, top / partition                release 1.0's           129,074 / 11,759 um2           signoff-9 goals, 0a776e8       met
static IR drop, partition / top         <= 1.0% each            0.64% / 0.64% (293.0 mW)       signoff-9, 0a776e8             met
coverage, lines and branches            >= 90%                  99.5% / 99.5%, top 99.7%       signoff-9, 0a776e8             met
mutants, all and control                >= 85% / 70%            86.7% / 90.0%, top 96.7%       signoff-9, 0a776e8             met
ECO instances added, moved, resized     <= 2,000                928 (392 / 272 / 264)          signoff-9 ECO stage, 0a776e8   met
ECO clock tree, logic, outline, ports   unchanged               0 changes                      signoff-9 frozen, 0a776e8      met
equivalence of the ECO to the RTL       equal                   equal (sign-off and own check) signoff-9, 0a776e8             met
flat timing, base / ECO                 slack >= 0              +47.8 / +9.6, +23.8 / +9.6 ps  signoff-9 flat timing, 0a776e8 met
scan chains                             <= 3,500 flops          2 / 18 / 18 chains shift       signoff-9 scan shift, 0a776e8  met
======================================= ======================= ============================== ============================== =======

The bench, coverage and mutant figures are those of the locked bench, run by sign-off at the grade's period;
nothing in ``tb/`` or ``tests/cases/`` changed. The grade's cell count (``make cell-count GRADE=950``):
partition 32,636 placed standard cells (30,101 synthesized), top 10,337 (4,814), bank 271,425, 32 SRAMs.

Release 1.1 at 850 MHz
----------------------

Release 1.1 lays release 1.0's top and ECO revision out again with the top's new estimates; the partition and
every constraint are release 1.0's. The figures that changed, from signoff-9 at 0a776e8 (release 1.0's in
brackets, signoff-6 at 02c90bf):

======================================= ======================= ============================== ============================== =======
Target (specification)                  Limit                   Measured (release 1.0)         Run, commit                    State
======================================= ======================= ============================== ============================== =======
core clock at SS, top                   1.176 ns, slack >= 0    +0.186 ns (+0.137)             signoff-9, 0a776e8             met
hold at SS and FF, top                  >= 0                    +0.043 / +0.012 ns (+0.027 /   signoff-9, 0a776e8             met
                                                                +0.011)
core clock at SS, ECO revision          1.176 ns, slack >= 0    +0.070 ns (+0.045)             signoff-9, 0a776e8             met
hold at SS and FF, ECO revision         >= 0                    +0.043 / +0.012 ns (+0.032 /   signoff-9, 0a776e8             met
                                                                +0.011)
decision outputs, base / ECO            40% / 50% out           +0.193 / +0.147 ns (+0.218 /   signoff-9, 0a776e8             met
                                                                +0.185)
static IR drop, top                     <= 1.0%                 0.60% (273.7 mW) (0.60%)       signoff-9, 0a776e8             met
ECO instances added, moved, resized     <= 2,000                970 (386 / 272 / 312) (980)    signoff-9 ECO stage, 0a776e8   met
flat timing, base / ECO                 slack >= 0              +47.4 / +12.2, +45.5 / +12.2   signoff-9 flat timing, 0a776e8 met
                                                                ps (ECO +32.8 / +10.9)
the top's own logic, placed             about 12,000 cells      11,181 (11,844)                signoff-9 cell count, 0a776e8  smaller
whole bank, placed                      about 205,000 cells     270,949 (271,612)              signoff-9 cell count, 0a776e8  larger
======================================= ======================= ============================== ============================== =======

Release 1.1, sign-off verdicts
------------------------------

All six configurations, from release 1.1's run signoff-10: ``make signoff SIGNOFF_FLAGS=--release`` from a
clean checkout of b5f10bb, with the sign-off command's release bars and ``record`` comparing every main
figure with ``runs/signoff.csv`` (record ``runs/signoff-10_release_1_1.rst``):

===================== ======================================================================= ========== =========
Configuration         Verdict                                                                 Run        Commit
===================== ======================================================================= ========== =========
mlse_detector         SIGNOFF PASS, 29 checks (lock and record included)                      signoff-10 b5f10bb
mlse_bank             SIGNOFF PASS, 30 checks (lock, levels, goals and record included)       signoff-10 b5f10bb
mlse_bank_eco         SIGNOFF PASS, 31 checks (lock, frozen, levels, goals, record included)  signoff-10 b5f10bb
mlse_detector_950     SIGNOFF PASS, 29 checks (lock and record included)                      signoff-10 b5f10bb
mlse_bank_950         SIGNOFF PASS, 30 checks (lock, levels, goals and record included)       signoff-10 b5f10bb
mlse_bank_eco_950     SIGNOFF PASS, 31 checks (lock, frozen, levels, goals, record included)  signoff-10 b5f10bb
===================== ======================================================================= ========== =========

The run ended with ``every step passed`` at both grades: sign-off, cell count, own checks of both revisions
and hand-off of both revisions, and the grade-independent self-tests and mutant proofs. Every figure equals
signoff-9's (at 0a776e8, made with ``--record``, whose figures ``runs/signoff.csv`` holds since a2e42be);
the tables above quote signoff-9, and signoff-10 repeated them.

Releases 1.0 and 1.1
--------------------

=========== ========= ===========================================================================================
Release     Commit    What it holds
=========== ========= ===========================================================================================
1.0         02c90bf   the 850 MHz grade: ``mlse_detector``, ``mlse_bank`` and ``mlse_bank_eco``, all signed off in
                      the clean run signoff-6, with their own checks and hand-off
1.1         b5f10bb   both grades: release 1.0's partition, its top and ECO revision laid out again with the
                      top's estimates from the clock tree on (flow change 0a776e8), and ``mlse_detector_950``,
                      ``mlse_bank_950`` and ``mlse_bank_eco_950``; all six signed off with the release bars and
                      the record compared, own checks passed and four hand-offs built by one clean
                      ``make signoff`` (signoff-10; first made at 0a776e8 in signoff-9)
=========== ========= ===========================================================================================

Commits after b5f10bb change documents, run records and the order of the CI target's steps (2386291), and
add a setting that keeps chosen cells out of setup repair (776c067), empty in both grades, with which every
layout rebuilds byte-identical to release 1.1's (the 950 MHz partition and the 850 MHz partition and top
checked by ``final.def``); no design, constraint or sign-off configuration changed. A release run with the
setting at ``HB*`` in the 950 MHz partition, signoff-11 at 2d878bd, passed sign-off at all six configurations
but failed the grade's own flat-timing check, and was not taken as a release (see the open items). An
earlier release run of both grades, signoff-8 at ba55777, signed off all six configurations on the old
estimates; its ``make signoff`` failed one step, the own-check self-test (mended in 9ec251c).

Open for the 950 MHz grade and release 1.1, besides release 1.0's open items above:

* The grade's ECO keeps +0.019 ns of setup at SS, on an estimate input (``est_power[11]``); it was +0.030 ns
  on a sample input before the top's estimates changed. The grade's partition keeps +0.008 ns of hold at FF.
* The sample and estimate inputs still carry hold cells: sized at FF, where sign-off leaves 38 to 58 ps of hold
  slack on them in a sample of five inputs (run record cts-4, on the layout that signoff-9 rebuilt), and 1.6
  to 1.8 times slower at SS, so that a sample input carries 130 to 210 ps at SS. The launch of every input is
  timed from the budgets' reference register with 5% OCV over both full clock paths and no reconvergence
  credit, about 45 ps at FF; that is the constraints' method and stays.
* The partition's setup repair still takes hold cells (``HB*``) as buffers: of the 950 MHz partition's 769
  ``HB*`` instances, 345 are setup repair's (``rebuffer*``) and 402 hold repair's (``hold*``); of the 850
  MHz partition's 972, 392 and 511 (counted in the routed DEFs of signoff-10). They come from
  timing-driven placement's own repair (run record place-7). Barring them in the 950 MHz partition
  (``setup_repair_dont_use`` at ``HB*``) left none and raised the partition's setup from +0.060 to +0.071
  ns, but the top, laid out again on the new views, fell from +0.142 to +0.103 ns, the ECO revision from
  +0.019 to +0.010 ns, and the release run signoff-11 (2d878bd) failed the grade's own flat-timing check:
  -1.1 ps of hold at FF on the top's ``haddr[*]`` inputs, where sign-off read +11.4 ps as the worst. The
  setting is empty again; the cause of the flat check's reading is not traced.
* The ACS loops were not given the fast cells first: synthesis and its Vt order are unchanged (SLVT 14.3% of
  the 950 MHz partition).

Closed since signoff-8: commit e469930 made the partition's slow view a prerequisite of the top's synthesis
(before it, a single ``make final-bank`` in an empty build synthesized the top with guessed pin times), and
0a776e8 fixed the clock-tree stage's estimates, which cut the top's hold cells from 2,031 to 1,845 (850 MHz)
and from 2,330 to 1,499 (950 MHz); the inputs' surplus shrank and stays open (above).

