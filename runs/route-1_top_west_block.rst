route-1 and route-2: the top's west block edge
==============================================

The first global route of the top (route-1, on the committed floorplan) ended with 25,589 tracks
of overflow, nearly all at the south-west corner of ``u_detector_0``:

::

  [INFO GRT-9011] Tightest area (30.8, 13.7) (33.1, 16.0) um: 2662% of what detailed routing can fill
  [WARNING GRT-1285] 1962 nets must cross the edge of the area from (0.0, 0.0) to (31.4, 143.4) um,
    but at these settings the router counts 1068 tracks across it

The west block's region holds only the cells that the settings name (``u_register_file*``,
``u_target_unit*`` and so on). Flat synthesis leaves most of the block's logic with names such as
``_07050_``, and global placement put 1,255 of those cells in the south strip and 217 in the north
strip beside partition 0. Those in the south strip between x = 31 and 60 um have 4,819 pin
connections into the west block and 43 further east, so they belong to it. Partition 0 covers the
rest of the block's east edge up to M6. A west block of 45 um in place of 30 um (a trial) still
left 2,042 nets across the edge.

In route-2 the floorplan grew the west block's group before placement. An unnamed cell joins when
more of the cells on its nets are members than named non-members, and this is repeated until no
cell joins. The group went from 947 to 2,933 cells, and the top then routed:

==========  ==================  =========  ========  ============  ============  =========
run         west block group    overflow   DRC       WNS (ps)      TNS (ps)      hold (ps)
==========  ==================  =========  ========  ============  ============  =========
route-1     947 cells           25,589     not run   not reached   not reached   not reached
route-2     2,933 cells         2          0         -32.8         -32.8         +13.5
==========  ==================  =========  ========  ============  ============  =========

Route-2's slack is on extracted wires with the slow and fast corners loaded, from the finish stage.
Its only failing path is the ``scan_in[17]`` crossing described in the clock tree record (cts-1
to cts-3), and the worst core path has 126 ps to spare. The GDS was streamed with the partition's
GDS and the picture ``doc/images/mlse_bank_routed.png`` is of this layout. The change that grows
the group was made in a trial copy of the floorplan script under ``build/`` and is not in the
repository, so ``make`` still reproduces route-1.

Clock arrivals at the top's core registers in route-2, on extracted wires, one corner a session:

======  =========  ===============  =================  =========================
corner  mean (ps)  range (ps)       port registers     partitions from the mean
======  =========  ===============  =================  =========================
SS      637.5      621.6 to 657.5   +19.2 ps at most   +1.5 to +29.7 ps
TT      511.9      499.2 to 525.8   +13.9 ps at most   +1.1 to +20.5 ps
FF      438.9      425.7 to 449.8   -13.0 ps at most   +2.1 to +16.8 ps
======  =========  ===============  =================  =========================

A partition counts here at its clock pin's arrival plus the insertion delay of its view at that
corner. Sign-off has not been run on this layout.
