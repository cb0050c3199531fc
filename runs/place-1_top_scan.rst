place-1 to place-4: the top's placed timing
===========================================

The first placement of the top (place-1) missed setup by 581 ps at SS. The worst paths ended at
partition scan inputs:

::

  u_detector_7/scan_in[1] (mlse_detector) 1071.54 1652.70 -581.17 (VIOLATED)
  u_detector_6/scan_in[1] (mlse_detector) 1071.57 1471.95 -400.38 (VIOLATED)

The scan flop's SI timing arc has no condition on SE, so every scan hop is timed in mission mode
at 1.176 ns like a data path. The first stitch started and ended every partition chain on a
west-block flop, so the hop to partition 7 was about 800 um long. Placement had also run no
timing repair.

Adding setup repair after the stitch (place-2) left -58 ps on the target table's write path, whose
reset fanned out to 104 target flops. We removed that reset from the RTL (only the valid bits need
it), but the rerun (place-3) did not converge on the long scan hops: -2,262 ps.

The fix (place-4) was in the stitch, not in constraints. Each top chain now walks east through one
north-strip flop in every column it passes, threads its partition chain and the top flops of its
own column, and walks back west the same way. The floorplan check fails on any hop over 180 um at
the top and 150 um in a partition.

========= ================ ============ ==================
run       WNS at SS (ps)   TNS (ps)     longest scan hop
========= ================ ============ ==================
place-1   -581             -4,083       about 800 um
place-2   -58              -106         about 800 um
place-3   -2,262           -3,128       about 1,005 um
place-4   0 (+123 worst)   0            167.5 um
========= ================ ============ ==================

The partition stayed at WNS 0 throughout (+98 ps worst slack). These are placed figures with ideal
clocks and estimated wires. Hold was not checked.
