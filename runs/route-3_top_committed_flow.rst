route-3 to route-7: the top through the committed flow
=======================================================

These runs take the top from the committed flow to GDS. The floorplan now grows the west block's
group over its unnamed logic (the change tried in route-2), the top has M2 rails over its M1
rails, and the settings give the back-end stages what they read. The partition's abstract is now
118.8 um tall, so the die is 900.288 x 143.37 um.

Synthesis was run again before these runs, and with the new placement the floorplan check
failed two scan hops (place-5):

::

  FAIL chain from scan_in[11] hops at most 180.0 um (262.1 um from u_collect_3.u_far_stage.valid_out$_DFF_P_
    to u_sample_stage_4.data_out[42]$_DFF_P_/SI)
  FAIL chain from scan_in[3] hops at most 180.0 um (184.0 um from u_collect_1.u_near_stage.valid_out$_SDFF_PP0_
    to u_status_pipeline.stage[0].overflow_q[3]$_DFF_P_/SI)

The two chains of a column took its flops split by x alone, so the east band of column 5 held only
south strip flops and its chain climbed to the north strip of column 4 in one hop. The bands now
take their share of each strip separately, and the check passed (0 faults, 150 checks). The
longest hop is 177 um.

Route-3 ran the committed flow as it stood. Detailed routing was clean, but global routing was
crowded at the north-east corner of the west block:

::

  [INFO GRT-9038] Overflow of the first routes: 582 tracks on 350 gcell edges, 32 edges short of tracks.
  [INFO GRT-9011] Tightest area (29.6, 132.2) (31.9, 134.5) um: 98% of what detailed routing can fill
  [INFO GRT-9010] 378 gcell edges exceed the adjusted capacity by 416 tracks; all have free tracks.

The last line is after repair and the incremental route. In the box from x = 25 to 45 um above
y = 125 um we counted 107 port buffers, 64 repair buffers, 31 hold buffers and 30 clock buffers of
the west block's tree. The pins themselves are on the west edge at x = 0. The west block's
region is a fence, and none of those buffers were members of its group, so legalizing pushed them
out to the nearest free rows, just east of the fence and north of partition 0. The congested edges
carry the scan chains' first and last hops and the west block's clock leaves.

Route-4 let every repeater outside a group join the group that more than half of the cells on its
nets belong to, before each legalization. Global routing improved (105 tracks at first, 2 at the
end), but the join cascaded along the clock spine. Spine buffers in the south strip that sit in a
far collection stage's box are members of that box's group, so the tap and north leaf driver of
channels 3 to 6 joined it, and the north strip's delay cells ended 130 um away from their leaf
driver:

::

  clock balance round 1: ... north_3 888.4, north_4 882.1, north_5 892.2, north_6 897.6 ...
  clock tree: 93 delay cells, groups from 715.7 to 897.7 ps at SS (aim 724.3 ps)

Route-5 only lets a repeater join a group whose region it lies in, or lies within the core margin
of (port buffers start at their pin). This gave:

==========  ============  =============  ===========  ========  ==============  ==============
run         first routes  after repair   tightest     DRC       setup (ps)      hold (ps)
==========  ============  =============  ===========  ========  ==============  ==============
route-3     582           416            98%          0         +121.0          +5.0
route-4     105           2              72%          0         +64.3           +9.8
route-5     223           1              74%          0         +176.9          +15.0
==========  ============  =============  ===========  ========  ==============  ==============

Overflow is in tracks over the adjusted capacity. Slack is the worst slack from the finish stage on
extracted wires with the slow and fast corners loaded, and WNS is 0 in all three. No pin is over
its slew or capacitance limit by our own check. In route-5, 51 repeaters joined after the tree and
159 after the first repair.

The first sign-off run on route-5 stopped in its netlist checks, because the spine named each
buffer and its output net alike, which the netlist reader refuses (``Cannot add cell
`\clock_centre' because a signal with the same name was already created``). The spine's nets now
end in ``_wire``. The layout was made again with that change, and its figures are the same. The
second run (signoff-1 of the top) showed two misses that the layout causes:

::

  FAIL  electrical   fail slew/func/SS: 23 pins over; worst u_collect_2.u_near_stage.valid_out$_SDFF_PP0_/SE
                     0.3362 ns (at most 0.32), load_slew4536/A 0.3362 ns (at most 0.32)
  FAIL  clocks       fail slew/func/TT: 65.668 ps (at most 60), u_register_file.bin_target_q[4][5]$_DFFE_PP_/CLK;
                     63 of 1871 pins over

The first is the scan enable's tree. The SDC holds ``scan_en`` and ``test_mode`` by case analysis,
so the timer gives their nets no slew and repair never saw them. With the case analysis lifted,
our own extraction gave 350 ps at the same pins. Those ports are now named in ``case_ports``, and
their nets are repaired with the case analysis lifted. A slew margin of 10% on repair, tried first,
changed nothing there.

The second is the fabric clock. The tree builder had put all 14 of its leaf buffers at the west
block's north-east corner, just outside the fence, one of them driving registers 89 um away
(172 ps of slew in the builder's own report). Joining the group after the tree only moved them
just inside the fence. A cluster span of 40 um (``-sink_clustering_max_diameter``) did not help
and raised the first global route's overflow to 461, and turning the regions into guides while
the tree was built changed nothing. The tree's buffers in the west block are now moved to the
centre of their loads, leaves first, before legalizing, and the group's reach is 8 um, so that
buffers the builder left up to 5 um outside the fence join it. Route-6 is the result:

==========  ============  =============  ===========  ========  ==============  ==============
run         first routes  after repair   tightest     DRC       setup (ps)      hold (ps)
==========  ============  =============  ===========  ========  ==============  ==============
route-5     223           1              74%          0         +176.9          +15.0
route-6     142           1              73%          0         +164.2          +12.1
==========  ============  =============  ===========  ========  ==============  ==============

The slew margin, the cluster span and the guides were tried in a trial folder under ``build/``
and are not in the flow. In route-6, 186 repeaters joined the west block after the tree, 143 after
the first repair and 9 after the repair on global routes. The design area is 95,840 um2, of which
1,481 um2 are the top's own cells without taps and filler. On route-6's extracted wires, the worst
slew at SS with the case analysis lifted is 145 ps (at the clock trunk), and the worst clock slew
at a register at TT is 28 ps. Clock arrivals at the top's registers, one corner a session:

======  =========  ===============  =======================  =======================
corner  mean (ps)  range (ps)       ``clk`` port registers   ``hclk`` port registers
======  =========  ===============  =======================  =======================
SS      598.9      583.3 to 616.6   +17.7 ps at most         -7.9 ps at most
TT      478.8      467.5 to 488.2   -10.5 ps at most         -5.2 ps at most
FF      409.1      397.3 to 415.9   -11.0 ps at most         +4.2 ps at most
======  =========  ===============  =======================  =======================

The sign-off run on route-6 (signoff-2 of the top) passed electrical and clocks, but its drop check,
now counting each partition at its own run's 33.56 mW, failed:

::

  FAIL  ir   fail drop/VDD: 1.1514 % (at most 1), 8.06 mV at u_detector_3 (408.483, 71.907)
             fail drop/VSS: 1.1481 % (at most 1), 8.04 mV at u_detector_3 (408.483, 71.523)

The supply pins are the M7 straps, so the drop lies along the partitions' M6 pins between the vias
up to M7. Route-7 halves the M7 pitch to 5.4 um. It routed with 0 violations (first routes 142
tracks, 2 over the adjusted capacity after repair), setup +153.7 ps and hold +12.6 ps at the
finish stage, and a design area of 95,848 um2. Its clock arrivals:

======  =========  ===============  =======================  =======================
corner  mean (ps)  range (ps)       ``clk`` port registers   ``hclk`` port registers
======  =========  ===============  =======================  =======================
SS      607.9      592.1 to 627.2   +19.3 ps at most         -8.0 ps at most
TT      486.6      476.7 to 500.2   +13.6 ps at most         -5.2 ps at most
FF      416.1      405.5 to 426.6   +10.6 ps at most         +4.2 ps at most
======  =========  ===============  =======================  =======================

Every change to a generic stage script was followed by a run of the partition through
``make final-detector``. It routed with 0 violations each time, with the same slack as before
(setup +47.4 ps, hold +12.2 ps at the finish stage). After the last change, its ``final.def``,
``final.v``, abstract and three timing views were byte for byte the same as before it. Only its
GDS was streamed again.
