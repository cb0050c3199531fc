power-1: power recovery in the partition, both grades
======================================================

Cause
-----

No stage of the flow gave setup slack back for power: the partition kept +54.2 ps (850 MHz) and
+70.6 ps (950 MHz) of setup at SS in sign-off (dacc093, this record's own "before" builds) and every
cell that repair had put or sized for a tighter moment stayed as it was. At dacc093 the partition
draws 33.580 mW at 850 MHz (33.5803), on the locked goal of 33.58 mW, and 36.213 mW at 950 MHz, over the goal
of 35.89 mW (see "What failed").

Fix
---

A scripted recovery, ``recover_power`` in ``flow/common.tcl``, runs ``repair_timing -recover_power``
twice in the partition (settings ``recover_power_*`` in ``flow/mlse_detector/settings.tcl``; the top
sets none and skips both, so its scripts do what they did):

- ``global_route``: after the setup repair on the global routes, before hold repair, margin 25 ps.
- ``detail_route``: after detailed routing, on the flow's extraction, margin 25 ps, cells sized in
  place only (``-skip_buffering -skip_pin_swap -skip_gate_cloning``); hold repaired only below 2 ps
  (``recover_power_hold_margin_routed``), limits repaired, changed nets routed again (incremental
  global route, then the detailed router).

Around each run the ~275 cells on the paths from the data inputs and to the outputs are held
(``set_dont_touch``), since the top times those paths through the views, and the hold cells
(``setup_repair_dont_use``, ``HB*``) are barred as in setup repair. A run that the repair takes back
whole (RSZ-9930: its last step left an end a few tenths of a ps under the margin; 8 of 18 routed
trial runs) is tried again 5 ps higher, twice at most. Each run prints a ``power recovery:`` line,
which ``run_stage`` shows. The margin's derivation is in ``flow/README.rst`` (Routing and finish):
both the global-route estimates and the flow's extraction read every endpoint within 200 ps of the
worst with less slack than sign-off does (by at least 2.0/4.1 ps and 2.9/0.3 ps at 850/950 MHz), so sign-off
keeps at least the margin; 25 ps is ``setup_margin``'s 10 ps plus 15 ps for later layout changes.

The kept build (commit dacc093 plus this change, ``make GRADE=... THREADS=4 route-detector
views-detector``) prints::

  850: power recovery: global_route at 100% of paths, 25 ps kept: 3822 cells changed (503 smaller,
       1574 threshold voltage only), 498 removed, 428 added, 275 port path cells held; area 4677.2 ->
       4663.6 um2; worst setup 24.3 -> 38.8 ps
  850: power recovery: routed ... 1408 cells changed (544 smaller, 693 threshold voltage only);
       area 4676.1 -> 4661.4 um2; worst setup 55.5 -> 28.3 ps, hold 10.4 -> 10.4 ps
  950: power recovery: global_route ... 6642 cells changed (286 smaller, 4017 threshold voltage only),
       0 removed, 2 added; area 4692.3 -> 4695.9 um2; worst setup 39.5 -> 39.4 ps
  950: power recovery: routed ... 1140 cells changed (456 smaller, 552 threshold voltage only); area
       4707.8 -> 4697.7 um2; worst setup 46.5 -> 25.6 ps, hold 10.0 -> 10.6 ps

The flow's extraction at finish then reads +29.1/+22.3 ps setup and +10.4/+10.6 ps hold. Builds at two
and four threads, and a rebuild with the retry code, gave byte-identical ``final.v``.

Before and after
----------------

``signoff run signoff/mlse_detector[_950].toml --only placement,slack,electrical,power -j 4``; before
from an unchanged scratch checkout of dacc093 built the same way, after from the recovery alone (try J
below). Power is
sign-off's workload at TT; groups as report.json gives them (leakage is part of each group, almost all
of it the SRAMs'). Cells and hold cells by ``scripts/count_cells.py`` (partition rows; release 1.1's top DEF stood in for ``--top``), SLVT by ``scripts/check_vt_mix.py`` on ``final.v``.

============================  =============  =============  =============  =============
figure                        before, 850    after, 850     before, 950    after, 950
============================  =============  =============  =============  =============
setup slack, SS (ns)          +0.0543        +0.0438        +0.0706        +0.0356
hold slack, FF (ns)           +0.0106        +0.0105        +0.0086        +0.0098
SRAMs (mW)                    21.327         21.327         22.328         22.327
clock network (mW)            2.022          2.021          2.423          2.423
registers (mW)                6.202          6.180          6.895          6.872
other logic (mW)              4.029          3.883          4.568          4.374
leakage, all groups (mW)      0.5245         0.5240         0.5358         0.5290
standard-cell power (mW)      12.253         12.084         13.886         13.669
change of that (mW)           \              -0.169         \              -0.217
change of that (%)            \              -1.38          \              -1.56
power_mw                      33.580         33.411         36.213         35.996
locked goal (mW)              33.58          33.58          35.89          35.89
cell area (um2)               4691.1         4662.8         4704.1         4699.1
SLVT share                    2.0%           1.8%           7.0%           3.9%
standard cells                32853          32782          32929          32958
hold cells among them         498            497            515            542
============================  =============  =============  =============  =============

Slack passed in every mode and corner, placement passed, and electrical passed at 950 MHz. The
worst path from an input and to an output kept its slack (SS, from inputs +222.2 -> +223.0 ps and
+133.3 -> +134.0 ps, to outputs +289.5 -> +290.2 and +203.7 -> +207.5 ps at 850/950 MHz; hold at FF
+16.5 -> +17.5 and +17.8 -> +18.1 ps from inputs).

Attempts
--------

Judged by the router's ``report_power`` at TT with sign-off's workload activity of the "before"
build, on the flow's extraction of ``final.odb`` (standard cells; before 12.399 and 14.056 mW, which
read 1.2% over sign-off):

=====  ==============================================================  =========  =========
Try    Change                                                          850 (mW)   950 (mW)
=====  ==============================================================  =========  =========
A      global routes only, 25 ps                                       12.305     13.884
B      routed only, 20 ps: taken back in both grades, not measured     \          \
C      A, and routed at 20 ps with hold repair at the 10 ps margin     12.314     13.858
D      A, and routed at 25 ps, hold repair at 10 ps                    12.275     13.861
F      D, hold repair on extracted wires only below 2 ps               12.275     13.830
G      F, and a third run in the clock-tree stage at 25 ps             12.297     13.882
H      F at 15 ps (950 MHz only)                                       \          13.875
I      F at 10 ps (950 MHz only)                                       \          13.849
J      F with ``HB*`` barred in recovery (kept)                        12.279     13.840
=====  ==============================================================  =========  =========

On extracted wires, hold repair also pads every end that meets its margin narrowly: in C and D it put
428 to 544 hold buffers in (at 950 MHz in D after recovery had moved the worst hold by 0.4 ps, to
9.4 ps). In G the clock-tree run saved less than the later runs then could (850 MHz), and the routed
run was taken back (950 MHz), as it was in H. F signed off at 12.081 and
13.659 mW (-1.41% and -1.63%), but its recovery swapped 123 and 98 setup-repair buffers into hold
cells, which the project keeps out of setup repair (place-7, dacc093); J bars them for 0.003 and
0.010 mW.

What limits it
--------------

The aim of 3% (0.37 mW at 850 MHz) was not met: -1.38% at 850 MHz, -1.56% at 950 MHz. Sizing and
threshold voltage can reach little of the standard-cell power. In the "before" partition at 850 MHz
the registers draw 6.20 mW (51%), nine tenths of it the flops' internal power (5.6 mW at release
1.1, where 6,119 of the 6,335 flops are ``SDFHx1`` RVT, already the smallest and slowest scan flop); the clock network
2.02 mW (17%), which recovery leaves alone; leakage of the standard cells is about 0.01 mW at TT. Upper
bounds read in the router, with timing ignored: every non-clock LVT and SLVT cell made RVT saves
0.09 mW (0.7%), every flop made ``SDFHx1`` RVT 0.04 mW, the clock buffers made RVT 0.05 mW. The
margin hardly matters (10, 15 and 25 ps in H, I and F differ by less than the try-to-try spread), so
a smaller one would not reach the aim. What is left is wire and pin load on data nets, which
placement sets.

Two more changes
----------------

Two findings of these runs went into the flow beside the recovery, and the partition was judged again
with all three (``--only power,slack,electrical``):

* ``case_ports {scan_en test_mode}`` in the partition's settings. At 850 MHz sign-off's electrical check
  failed before and after recovery: 12 pins of the scan-enable buffer tree (``rebuffer25``'s net) at
  0.3249 ns and 0.3234 ns, over the 0.32 ns slew limit, at SS in both modes. The partition named no
  ``case_ports``, so limit repair never saw the scan enable's nets, which the func SDC holds constant.
  With the line (trial K2) electrical passed in both grades.
* Leaf clusters of up to 64 registers within 60 um in the partition's clock tree
  (``clock_tree_options``). The 950 MHz partition's power stayed over its goal (35.97 mW in K2), and
  most of the excess since release 1.1 was its clock network: with the hold cells barred from setup
  repair the placement had moved, and the tree builder filled the leaves to 37 to 49 registers
  (191 buffers, 2.42 mW) where release 1.1 had 50 to 60 (152 buffers, 2.21 mW). Two trials from the
  same placed database changed only the tree:

====================================================================  =====  =======  ========  =========  =========
Tree                                                                  Grade  Buffers  Skew, ps  Clock, mW  Power, mW
====================================================================  =====  =======  ========  =========  =========
as built (K2)                                                         950    191      6.8       2.422      35.972
``-sink_clustering_max_diameter 100``                                 950    160      14.1      2.263      35.837
``-sink_clustering_size 64 -sink_clustering_max_diameter 60`` (kept)  950    155      21.2      2.248      35.779
as built (K2)                                                         850    157      6.0       2.022      33.417
``-sink_clustering_max_diameter 100``                                 850    167      6.5       2.074      33.485
``-sink_clustering_size 64 -sink_clustering_max_diameter 60`` (kept)  850    149      10.5      1.989      33.423
====================================================================  =====  =======  ========  =========  =========

The kept setting takes the 950 MHz partition under its goal and costs the 850 MHz one 0.006 mW, while
its setup at SS rose from +40.3 to +62.8 ps there (+42.3 to +41.8 ps at 950 MHz; hold at FF +10.5 and
+10.7 ps). The skew stays within the 30 ps limit.

Result
------

The partition with recovery, ``case_ports`` and the leaf clusters, against dacc093 and release 1.1
(sign-off groups power, slack and electrical, all passed):

============================  ==========  ==========  ==========  ==========  ==========  ==========
figure                        1.1, 850    dacc093     now, 850    1.1, 950    dacc093     now, 950
============================  ==========  ==========  ==========  ==========  ==========  ==========
setup slack, SS (ns)          +0.0663     +0.0543     +0.0628     +0.0604     +0.0706     +0.0418
hold slack, FF (ns)           +0.0118     +0.0106     +0.0105     +0.0076     +0.0086     +0.0107
SRAMs (mW)                    21.327      21.327      21.327      22.329      22.328      22.328
clock network (mW)            2.065       2.022       1.989       2.205       2.423       2.248
registers (mW)                6.192       6.202       6.186       6.880       6.895       6.867
other logic (mW)              3.992       4.029       3.921       4.470       4.568       4.336
leakage, all groups (mW)      0.530       0.525       0.525       0.532       0.536       0.528
standard-cell power (mW)      12.249      12.253      12.096      13.556      13.886      13.451
power_mw (goal)               33.58       33.580      33.423      35.88       36.213      35.779
                              (<= 33.58)                          (<= 35.89)
============================  ==========  ==========  ==========  ==========  ==========  ==========

Against release 1.1 the standard-cell power is 1.25% lower at 850 MHz and 0.77% lower at 950 MHz; the
aim of 3% at 850 MHz is not met (see "What limits it" above). Both grades are now under their locked
goals.

What failed or went unchecked
-----------------------------

- The aim of 3% lower standard-cell power at 850 MHz: -1.25% against release 1.1, after three kinds of
  attempt (recovery at different stages and margins, hold repair on extracted wires, the clock tree).
- The routed recovery's take-back: the retry covers it in the trials, but a layout where all three
  tries are taken back loses the routed run's share (about 0.1 mW).
- The goals, record and every other sign-off check were not run here, and the tops were judged in
  later runs (README).
- The trials' layouts and sign-off folders were in scratch build folders and were not kept. No row
  was added to ``runs/runs.csv`` for each try.
