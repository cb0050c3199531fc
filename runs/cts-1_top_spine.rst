cts-1 to cts-3: the top's clock spine
=====================================

The top's core clock runs from the west pin along the south strip to the middle of the row, and
from there through a balanced binary tree to the channel east of every partition. Each end of the
tree feeds a rib up its channel to a tap halfway up, and the tap feeds one leaf driver at each end
of the channel. The router's own tree builder then builds below the leaf drivers only
(``clock_tree_synthesis -clk_nets``). The west block gets a feed of the same depth from the middle
of the row. Leaf groups that arrive early get delay cells ahead of their leaf driver.

In cts-1 the balance aimed at each round's latest group. A delay cell (about 23 ps) overshoots a
group that is only 13 ps early, which then became the new aim, so every round moved the whole
tree about 23 ps later:

::

  clock balance round 0: south_7 848.8, ... north_7 797.9
  clock balance round 12: south_7 1010.1, ... north_7 1004.7
  clock tree: groups south_6, south_4, ... still more than 8.0 ps early after 12 rounds

The aim is now the latest group of the first round, and it stays fixed.

cts-2 was the first run on the routed partition views, whose clock tree paths put the partition's
registers 207 ps behind its clock pin at SS. With the pins fed from the ends of the spine, the
partitions came out 110 to 150 ps behind the top's own registers, and the balance lifted every top
group to meet them. In cts-3 the pins take the clock one spine level higher, which took about
20 ps off that lift. Each partition pin counts at its pin arrival plus the view's insertion delay.

=========  ==========================  ==================  ============  ========
run        partition pins fed from     top mean at SS      WNS (ps)      hold
=========  ==========================  ==================  ============  ========
cts-2      spine ends                  about 740 ps        -117.7        +12.2
cts-3      one level up                733 ps              -98.2         +10.2
=========  ==========================  ==================  ============  ========

Figures are after the clock stage, on placement estimates, with the slow and fast corners loaded.
Arrivals at the top's core registers after cts-3 (``flow/mlse_bank/clock_report.tcl``, one corner
a session):

======  =========  ===============  ===================================
corner  mean (ps)  range (ps)       port registers, furthest from mean
======  =========  ===============  ===================================
SS      733.3      721.0 to 748.7   +15.2 ps (594 registers)
TT      587.1      570.7 to 606.6   +19.2 ps
FF      501.5      483.4 to 523.4   +21.6 ps
======  =========  ===============  ===================================

The specification's window is 5% of the period, 58.8 ps. The fabric clock's tree is an ordinary
one, 108.9 to 138.4 ps at SS, with its port registers within 23 ps of the mean.

The only failing setup path after the tree runs from ``scan_in[17]`` to the first flop of the
fabric chain. The SDC times that port against ``clk`` at 471 ps from the core's mean arrival, and
the crossing bound of 1,176 ps then leaves too little once the core tree is about 700 ps long.
That is a constraint matter. The delay cells (106 in cts-3) all sit ahead of leaf drivers and are
kept from repair with ``set_dont_touch``.

Placement estimates make the tree about 100 ps longer at SS than extraction does (route-2), so
the balance, which runs on estimates, leaves the partitions 2 to 30 ps behind the top's registers
once routed.
