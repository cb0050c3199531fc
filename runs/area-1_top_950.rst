area-1: the 950 MHz top's cell area, and its ECO's estimate inputs
==================================================================

Cause
-----

In run signoff-13 the 950 MHz top failed release 1.2's goal on its own standard-cell area: 1,399.5 um2
against 1,387.3 um2 (its ECO revision came to 1,403.4 um2 by the same count). Its layout had been built
again on the partition of e415bb2, whose SRAM clock gates changed its views, and in signoff-12 the same
flow had given 1,370.8 um2. The cells that grew were sized up by the setup repair at placement, which
works on estimates that miss the clock by up to 463 ps before the tree exists: 1,482 cells went up at
950 MHz (1,064 at 850 MHz), and 175 scan flops ended as ``SDFHx4`` (30 at 850 MHz). After the tree the
top had 104.5 ps of setup slack, which no later stage gave back.

============================  ====================  ====================
cells of the 950 MHz top      e415bb2               850 MHz, e415bb2
============================  ====================  ====================
SDFHx1 / x2 / x4              1486 / 175 / 175      1688 / 134 / 30
BUF*, area (um2)              343.9                 285.8
cell area (um2)               1399.5                1373.9
============================  ====================  ====================

Fix
---

The partition's power recovery (``recover_power`` in ``flow/common.tcl``, run record power-1) now runs
on the 950 MHz top too, on the global routes after setup repair, with the partition's 25 ps at SS and
the cells on the paths from the inputs and to the outputs held (3,917 at the top). A first trial let it
take buffers out as well: it removed 827, and once hold and limit repair had run the stage ended at
-283.8 ps and the finished layout at -264.7 ps. In the kept version the cells are only sized
(``recover_power_global_route_options``: ``-skip_buffering -skip_buffer_removal -skip_pin_swap
-skip_gate_cloning``, 57977f8). The stage prints::

  power recovery: global_route at 100% of paths, 25 ps kept: 1447 cells changed (686 smaller, 468
  threshold voltage only), 0 removed, 0 added, 3917 port path cells held; area 1384.4 -> 1361.7 um2;
  worst setup 103.4 -> 39.9 ps, hold 4.1 -> 4.1 ps

The finished top came to 1,380.1 um2 with 50 flops at x4, and the router read +32.7 ps of setup.

The ECO revision of that top then failed sign-off's setup by 6.9 ps at SS, on ``est_power[8]`` into
``u_target_unit.accept_power_q[8]``, with ``est_power[0]`` at -0.7 ps. Each estimate input runs through
up to 0.35 ns of hold cells that the base's clock-tree stage put there, and at the ECO's 50% budget every
estimate input read between -6.9 and +19.2 ps at SS, with 49 to 61 ps of hold at FF. The same inputs had
read +5.0 to +16.3 ps on the ECO of the build without recovery: the wiring of the clock spine came out
different (``clock_trunk_2`` 23.6 fF there, 20.9 fF here), and the west block's registers clocked 24 ps
earlier. The ECO's setup repair cannot mend such a path, because the platform bars the delay cells from
sizing. So after routing, on sign-off's extraction, the ECO now sizes the slowest hold cell of an
estimate chain down one step while the router reads that input's setup under 20 ps and its hold at FF
stays 12 ps above the hold floor (``input_hold_trim``, 950 MHz ECO only, 511e5a4). It sized down four
cells::

  hold cells: 4 sized down on the chains of est_valid est_subcarrier* est_power*

Before and after
----------------

Before is signoff-13 (e415bb2); after is ``signoff run`` of each configuration at 511e5a4, whole
(run signoff-13, 950 MHz tops).

==============================  =============  =============  =============  =============
figure                          top, before    top, after     ECO, before    ECO, after
==============================  =============  =============  =============  =============
cell area (um2), goal 1,387.3   1399.5         1380.1         1403.4 (a)     1384.9
setup slack, SS (ns)            +0.126         +0.009         \              +0.003
hold slack, FF (ns)             +0.012         +0.012         \              +0.011
power (mW), goal 293.05         264.64         264.51         \              \
verdict                         FAIL (goals)   PASS           not run (b)    PASS
==============================  =============  =============  =============  =============

(a) by ``scripts/count_cells.py``'s area count, which equals sign-off's ``cell_area_um2``. (b) the run was
stopped once the base had failed.

The base keeps one path at +9.0 ps (``u_status_pipeline.stage[0].active_q[7]`` to
``u_core_control.snapshot_q[15]``); the next is at +55.6 ps. The ECO's worst paths are the estimate
inputs, +3.3 ps (``est_power[3]``) upwards, which the trim did not touch because the router read them
above 20 ps.

Rebuilds and margins
--------------------

* Both grades' partitions, tops and ECO revisions were laid out again at 511e5a4
  through every stage whose script changed after the layouts that sign-off judged (``make -W`` on each changed
  script), and their ``final.def``, ``final.v`` and GDS, and the partitions' LEF and timing views, came out
  byte for byte the same.
* The margins that sign-off leaves are small: +9.0 ps in the base and +3.3 ps on the ECO's estimate
  inputs. The router reads the estimate inputs 7 to 17 ps better than sign-off does.
