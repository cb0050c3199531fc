eco-1 to eco-3: decision pins on the east edge
==============================================

The ECO revision of the top (``mlse_bank_eco``) moves the 136 decision pins (``dec_valid_P`` and
``dec_symbols_P``) from the south edge to the east edge and gives the sample, estimate and decision
ports half the core period (588 ps) outside. ``make eco-bank`` makes it from the base's routed top
database in three steps of its own (pins, repair, global route), each saving a database, and then
runs the flow's detailed route and finish stages. ``make final-eco`` adds the GDS with the
partitions merged, the clock reports, the port timing on extracted wires and a picture of the east
end. The partitions, the RTL and the base's scripts are not touched.

The base database these runs start from was rebuilt from the working tree just before commit
3453f3d, with that commit's scan stitch in progress, so the ECO has to be run again once the base is
rebuilt at a commit.

Pin order
---------

Every far collection stage sits in an 8 um box on the core's south edge, at x(P) + (W - x(P)) / 2,
so partition 0's is farthest west (x = 465.7 um) and partition 7's nearest the east edge. A bus
running east can only pass the later stages on their north side, so partition 0's bus runs
northmost and partition 7's southmost. The pins follow the same order from the south-east corner
northward: ``dec_valid_7``, ``dec_symbols_7[0]`` to ``[15]``, then partition 6 and so on up to
partition 0. They sit on every third M4 track, the west edge's pin layer, from y = 1.116 um to
20.556 um, which is 12 um of the south strip and 7.3 um of the gap beside partition 7.

What changed
------------

In the base every decision path ran from its far stage to a pin below its own partition, for
partition 0 some 330 um back west, through up to nine repeaters and an inverter, with the port
buffer at the old pin. The repair step removes every
buffer on that path that drives nothing else, keeps the ones that also feed a scan input, moves the
port buffer to its new pin and the stage's inverter (the scan flop has only QN) beside its driver.
Only the nets of these paths and of the repeaters behind the estimate inputs are then open to
repair, with every other cell and net, the clock tree included, held dont_touch. Unchanged cells are
locked while the new and changed ones are legalized.

========================== ======= ===============================================================
Change (eco-3)             Cells   Which
========================== ======= ===============================================================
added                      392     buffers only (BUFx2 to BUFx12f, 5 HB1), no flops
moved                      274     136 port buffers, 136 stage inverters, 2 resized by legalizing
resized                    314     chain cells and the estimate inputs' repeaters
removed                    652     the old path's repeaters (not counted in the bound)
added, moved or resized    980     of at most 2,000
========================== ======= ===============================================================

The sign-off's frozen check counts the same figures from the base's DEF (see below).

Decision slack
--------------

Before is the base routed database timed with the ECO constraints, the pins moved and nothing
repaired, on placement estimates (step ``eco_1_pins``). After is the finish stage's extraction of
eco-3. Both are the worst setup slack of the partition's 17 decision ports at SS.

=========================== ============== ============== ==============
Partition                   far stage x    before (ps)    after (ps)
=========================== ============== ============== ==============
0 (farthest)                465.7 um       -1546.1        +142.4
3                           629.6 um       -646.2         +134.4
6                           793.6 um       +125.4         +161.1
7 (nearest)                 848.2 um       +211.8         +211.9
=========================== ============== ============== ==============

The other partitions lie between (after: +145.2, +146.8, +161.1 and +134.6 ps for 1, 2, 4 and 5).
The least decision hold slack at FF is +46.3 ps, partition 7. Partition 0's worst path after is
the register, its inverter, five BUFx6f and the port buffer, 346 ps from clock to pin:

::

  u_collect_0.u_far_stage.symbols_out[3]$_DFF_P_/QN (SDFHx2_ASAP7_75t_R)  799.3
  _05093_/Y (INVx4_ASAP7_75t_SL)                                          823.2
  load_slew8360/Y ... load_slew8364/Y (BUFx6f_ASAP7_75t_SL)               1000.0
  output3117/Y (BUFx6f_ASAP7_75t_SL)                                      1031.0
                      142.4   slack (MET)

So the far-stage provision carries the 50% budget with buffered wire, as the plan expected.

Congestion at global route
--------------------------

The incremental global route reroutes 752 nets. Its report (eco-3):

::

  [INFO GRT-9011] Tightest area (788.9, 4.6) (791.2, 6.8) um: 45% of what detailed routing can fill; 0.0% of the die is above 100%.

The congestion report lists three one-track markers by the clock pins of partitions 0 and 4, the
same as the base's route, and none at the east end. We counted the nets whose guides cross the
south strip at partition 7's east edge (x = 895.2 um, below the partition) and the east gap one
gcell above the partition's south edge:

=========== ======== ========= ================== ========
Layer       Cut      Nets      of them decisions  Tracks
=========== ======== ========= ================== ========
M2          strip    43        43                 367
M4          strip    64        60                 275
M6          strip    35        35                 206
M3          gap      30        29                 142
M5          gap      17        14                 106
M7          gap      5         5                  80
=========== ======== ========= ================== ========

The busiest is M4 along the strip at 23% of its tracks. The picture of the routed east end
(``build/mlse_bank_eco/east.png``, drawn from eco-3's DEF) shows the buses filling the strip's
horizontal tracks and a column of short risers in the gap up to the last pin. Detailed routing
ended with 0 violations in 2 s, and no DRT-1231 appeared.

Runs
----

Eco-1 buffered the new paths for length (``repair_design -max_wire_length 100``), repaired timing,
then buffered for length again, which undid the timing repair. Legalizing also pulled 16 port
buffers back into their far stage's box, because the base's repeater grouping had made them members
of the stage's group:

::

  [WARNING DPL-9537] On the routed layout 23 cell(s) moved over 12 rows, output3209 by 101.6 um, since no place was free nearer.
  slack after eco_2_repair at SS and FF: WNS -255.2 ps, TNS -4224.3 ps, worst setup slack -255.2 ps

The port buffers now leave their group, the second buffering only repairs slew and load, and a
length of 100 um gave the same buffers as none, so no length is set.

Eco-2 then reached GDS with 871 cells added, moved or resized, all decision paths met, and 13.0 ps
of setup at SS on ``est_power[0]``, whose input crosses five hold buffers (362 ps) to
``u_target_unit.accept_power_q[0]``. A trial sign-off of the timing checks gave +15.2 ps, but our
flat timing failed:

::

  slow func setup: all paths worst -2.1 ps TNS -2.9 ps, 720 crossing endpoints worst 270.2 ps TNS 0.0 ps FAIL

Flat timing takes the mean clock arrival over the partitions' registers too, so it reads these
paths 15 ps worse. The same inputs have 71 ps of hold at FF. Eco-3 opens the estimate inputs'
repeaters to repair and aims 40 ps inside the clock on the open nets. Their worst setup slack rose
to +44.8 ps at the finish stage, hold stayed at +10.9 ps, and flat timing passed at +32.8 ps. The
sample inputs keep more than 80 ps at 50% and were left alone.

Checks
------

The trial frozen check on eco-2 kept logic, clock tree, outline and ports with 0 changes each, and
counted 334 added, 273 moved, 264 resized and 652 removed, the same as the repair step's own list.
The sign-off reads the start as the base's ``final.def``, because its OpenROAD refuses the router's
``.odb`` (``incompatible database schema revision 0.139 > 0.129``).

The port budgets bind: the same configuration with the base's 40% constraints fails

::

  fail input_delay/func: eq_count_0[0], eq_count_0[1], eq_count_0[2] and 421 more: [0, 0.471] ns against the mean clock arrival at SS (min at most 0, max at least 0.588)
  fail output_delay/func: dec_symbols_0[0], dec_symbols_0[10], dec_symbols_0[11] and 134 more: [0, 0.471] ns against the mean clock arrival at SS (min at most 0, max at least 0.588)

and the timing audit sets each port against its own clock, ``clk`` for the sample, estimate and
decision ports and ``hclk`` for the AHB-Lite ports, in both modes.

``make own-checks-eco`` on eco-3 (folder ``build/checks_eco``):

=================== ==================================================================
Check               Result
=================== ==================================================================
floorplan and pins  0 faults, 151 checks passed (decision pins east, in their order)
scan shift          18 passed, 0 failed
flat timing         setup +32.8 ps (slow func), hold +10.9 ps (fast func and shift)
equivalence         EQUIVALENT (exit 0), partition as a black box, scan inputs held low
=================== ==================================================================

The floorplan check fails on the base's routed DEF with the ECO settings:

::

  FAIL signal pins on their edges and layers (136 wrong: dec_symbols_0[0] is not on the east edge; ...)
  FAIL pins on the east edge in their order (16 groups; 0 empty, 15 out of order: dec_valid_7 reaches dec_symbols_7*, 0 pins without a place in the order)
  floorplan: 2 faults, 149 checks passed

and on eco-3's DEF with ``dec_valid_0`` and ``dec_valid_7`` swapped it fails the order alone. The
equivalence proof fails on the 16 partition scan inputs when they are not tied, and on
``dec_valid_0`` when one decision inverter of the netlist's copy is made a buffer.

Sign-off
--------

The first whole run of the ECO configuration (``make signoff-eco THREADS=4``, signoff-1 of
``mlse_bank_eco``) judged eco-3 and failed five checks:

::

  FAIL  bench        15 of 16 items passed, 328 s
          fail run/test=reset_both: BENCH FAIL 3681.5 ns cycle 3130 subcarrier 7: decision 0 (sample 12, window 0, beat 0): expected 3 (primary target), got 0, ...
  ERROR record       0 of 1 items passed, 0 s
          error run: runs/signoff.csv has no row for mlse_bank_eco: run once with --record, and commit it
  SIGNOFF FAIL mlse_bank_eco (not signed off): 26 passed; failed: bench, coverage, mutants, gatesim, record; not applicable: antenna, rebuilt, faults

Bench, coverage, mutants and gatesim all failed on the one bench run ``reset_both``, which failed on
the RTL itself, because the working tree's testbench held an uncommitted change to
``tb/mlse_bank_tb.sv`` at the time. The same four checks on the committed testbench, with the same
layout and configuration (``--only bench,coverage,mutants,gatesim`` in a copy of the tree at
3453f3d), passed. Once the working tree's bench passed again (``--only bench``, 16 of 16), the
second whole run, ``make signoff-eco THREADS=4 SIGNOFF_FLAGS=--record`` (signoff-2), judged the same
layout and wrote the ECO's rows to ``runs/signoff.csv``:

::

  PASS  frozen       4 of 4 items passed, 116 s
  PASS  slack        36 of 36 items passed, 325 s
  PASS  bench        16 of 16 items passed, 479 s
  PASS  gatesim      24 of 24 items passed, 770 s
  PASS  mutants      2 of 2 items passed, 2320 s
  PASS  drc          3 of 3 items passed, 2746 s
  PASS  levels       1 of 1 items passed, 0 s
  PASS  goals        7 of 7 items passed, 0 s
  N/A   record       17 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS mlse_bank_eco: 30 passed; not applicable: antenna, rebuilt, faults, record

==================================== ===============================================
Figure (signoff-2 of the ECO)        Value
==================================== ===============================================
setup slack at SS                    +0.045 ns, ``est_power[8]`` to its register
worst decision output at SS          +0.185 ns, ``dec_symbols_0[3]``
hold slack at FF                     +0.011 ns
cells added, moved, resized          392, 274, 314 (980 of at most 2,000)
cells removed                        652
static drop (VDD)                    0.60% at 274.0 mW
DRC violations                       0
mutants, all and control             29 of 30, 18 of 20
die area                             129,074 um2
==================================== ===============================================

The deck ran on 273 of the die's 1,365 windows, as in the base's runs, so the others are unchecked.

Not checked here: the ECO on a base rebuilt at a commit, and the four-state reset check, whose RTL
the ECO does not change.
