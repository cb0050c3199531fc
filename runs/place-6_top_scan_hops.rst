place-6: the top's scan hops back under 180 um
==============================================

The top's hop bar had been raised from 180 um to 200 um after a resynthesis. With the planned bar
the floorplan check fails on the layout of signoff-4, on three hops:

::

  FAIL chain from scan_in[1] hops at most 180.0 um (181.4 um from u_reset_pipeline.stage[0].enable_q[2]$_DFF_P_ to u_broadcast_pipeline.stage[0].subcarrier_q[1]$_DFF_P_/SI)
  FAIL chain from scan_in[4] hops at most 180.0 um (180.0 um from u_sample_stage_1.data_out[41]$_DFF_P_ to u_detector_2/scan_in[0])
  FAIL chain from scan_in[5] hops at most 180.0 um (180.4 um from u_sample_stage_1.data_out[34]$_DFF_P_ to u_detector_2/scan_in[1])
  floorplan: 3 faults, 147 checks passed

This is ``scripts/check_floorplan.py`` with the bar at 180 um, on the placed DEF of
the committed stitch rerun from signoff-4's global placement. The rerun gave the same hops and the
same stage slacks as that layout.

Cause
-----

Both kinds of long hop came from the order in which the stitch drew flops. A partition's scan
inputs sit at its east end, about one and a half pitches from the middle of the column to the west,
and the flop that feeds them must not drive the partition, or the timer's warning stops the stage.
The chains drew their transit flops one after another from the east, nearest the partition's
middle, so the chains of partition 2 came last to column 1 and got sample stage flops 20 um west of
it (x = 170 um). The ten flops between that could have fed the scan inputs (subcarrier, valid and
target flops of broadcast stages 2 and 3) had already gone to chains 6 to 9, 14 and 15. Into
partitions 5 and 7 the hops were 175.8 to 179.3 um, because every north strip flop between the
middle of the column to the west and their scan inputs drives them.

Chain 1 failed on a row crossing. Column 0 loses 28 north strip flops to transit, and drawn around
the partition's middle (x = 80.6 um) these took the broadcast stage 1 flops at its east end. The
east band of column 0 then held south flops at x = 116 to 133 um and north flops at 63 um and below,
apart from one at 106 um. The way down took that flop, and the way up, ranked on the same flop, fell
back on one at 62.8 um.

Fix
---

``flow/scan_stitch.tcl`` now draws each chain's approach before any transit flop. The approach is
one or two flops from the north strip of the column to the west, the partition's own column and the
column to the east, or from the south strip of its own column, chosen so that its longest hop is as
short as possible. Partitions 1 to 6 are now fed from a flop of their own column that does not
drive them, or for partition 5 from the west end of the next column, 26 to 87 um from their scan
inputs. Partition 7 has no column to its east, and every north strip flop of its own column drives
it, so its approach drops to a near collection stage flop of its south strip and climbs to the scan
inputs (165 um).

Transit flops are now taken nearest the median of the column's north strip flops, where the sample
stage lies, so that the flops at the column's east end stay with the bands. Hops along the north
strip are at most 115 um. A band's two crossings are chosen together, as the shortest pair of links
between the strips that share no flop. The bar is back at 180 um.

The partition's stitch takes none of this code. Run on the partition's global placement, the
committed stitch and the new one write the same DEF, byte for byte (MD5
``770218b7f80179e490f885fe7516427d``).

Results
-------

The top was run from the stitch to the finish in its own layout folder, on the partition's committed
views, at 4 threads.

==========  ==================  ==================  ==========================================
chains      before (um)         place-6 (um)        longest hop in place-6
==========  ==================  ==================  ==========================================
0, 1        123.9, 181.4        123.8, 149.3        row crossing in column 0
2, 3        132.4, 143.7        127.3, 127.7        row crossing in column 1
4, 5        180.0, 180.4        110.8, 111.1        between sample stages
6, 7        127.4, 159.5        127.9, 150.4        row crossing in column 3
8, 9        146.6, 141.5        146.5, 133.9        row crossing in column 4
10, 11      175.8, 179.3        138.6, 146.5        row crossing in column 5
12, 13      126.4, 137.9        125.8, 137.8        row crossing in column 6
14, 15      177.7, 179.0        165.1, 165.4        into ``u_detector_7`` from the south strip
16, 17      94.4, 93.0          94.4, 93.0          scan port into the west block
==========  ==================  ==================  ==========================================

The floorplan check passes with 150 checks and no fault. The partition's own hops are unchanged
(longest 128.0 um against its bar of 150 um).

Worst slack from the stages' ``slack after`` lines, in ps (placement at SS, later stages at SS
and FF). Setup WNS is 0 at every stage in both runs.

=====================  ==================  ==================
stage                  before              place-6
=====================  ==================  ==================
5_detail_place setup   +141.7              +141.7
6_cts setup / hold     +147.6 / +10.3      +87.4 / +10.1
7_global_route_start   +151.1 / -9.0       +144.4 / +5.8
7_global_route         +133.4 / +11.5      +127.7 / +10.9
9_finish               +148.4 / +11.4      +130.0 / +12.6
=====================  ==================  ==================

After the clock tree the worst setup path is the decision output ``dec_symbols_1[13]``, and at the
finish a west block path into ``u_target_unit.accept_power_q[0]``. Neither touches a moved hop. The
first global routes overflowed by 47 tracks instead of 276, and both runs ended with 2 tracks over
the adjusted capacity.

::

  route check: 0 violations
  limits: 0 pins over their slew or capacitance limit

The project's scan shift check (``scripts/scan_shift.py``) on the routed netlist shifted through
all 18 chains (3,192 to 3,258 flops with the partitions', 536 and 383 in the west block).

The hops are timed at the mission clock too, because the kit's scan flops keep SI arcs without a
condition on SE. In signoff-4 the 180.0 um hop into ``u_detector_2/scan_in[0]`` had +0.556 ns of
setup slack in func mode at SS and +9.380 ns in shift mode, so the bar follows the plan's geometry
and not timing.

Not checked
-----------

No sign-off run has been made on this layout, and neither its GDS nor its clock report was made.
The stages time the mission mode only, so the shift mode of the new hops is untimed until sign-off.
Only the partition's stitch stage was rerun, because its result is identical. The flow notes still
describe the old draw and its table of hops. The approach is chosen on the global placement, and
detailed placement moved its hops by about 1 um here. Partition 7's approach depends on the near
collection stage lying in its south strip, and it leaves 15 um to the bar.
