Run record area-2: the top without the router's cures against switching neighbours
===================================================================================

Date 2026-12-26. RTL at 815e691 and 8683a02, flow at 8fc5891. Trial layouts of ``make final-bank final-eco`` in
scratch checkouts at both grades, four threads each; the signed-off layouts are those of run record signoff-14.

Cause
-----

With the register file of run record repair-2, every trial of the top missed release 1.2's area goal at
850 MHz (1,413.1 to 1,439.6 um2 against 1,407.7 um2), and the 950 MHz ones came out anywhere from 1,381.7 to
1,443.2 um2 (goal 1,387.3 um2), one of them 56.7 ps short of setup. The area came in at one step. At the end of
the clock tree the 850 MHz top of 815e691 held 1,222.5 um2 of movable cells, and the limit repair on the global
routes then reported::

  [INFO RSZ-9972] Found 2759 net(s) into or over blocks that need sharper edges.
  [INFO RSZ-0038] Inserted 2468 buffers in 2124 nets.

The same step had buffered 1,246 nets with 1,479 cells in the 950 MHz top of run signoff-13, and 2,238 nets
with 2,525 cells in that of 815e691. These are the router's cures against switching neighbours: it sharpens
the edges of nets that run into or over the partitions so that a neighbour's switching cannot throw them far.
No check of sign-off asks for them (sign-off reads slew, load and fanout against the libraries' limits, and
has no crosstalk analysis), and their count swung by a thousand between layouts of nearly the same netlist.

Fix
---

From the clock tree on the top leaves the cures out (``noise_cures 0``, with the router's command in the hook
file). Placement and scan stitching keep them: a first trial that left them out from global placement on moved
the placement enough that the scan stitch stopped (``3 scan outputs left for 2 west block chains`` at 850 MHz).

The ECO revision needed two more changes. Its decision buses cross the row to the east edge, and its repair of
their chains now takes the cures back for that step. With the cures in force after detailed routing as well,
the 950 MHz ECO read +24.9 ps in the flow, but the repair there buffered 365 nets and resized 580 cells outside
the chains, which the ECO's bounds do not allow. And the base's repair had sized an inverter behind a decision
port to ``CKINVDCx20``, which stopped the ECO (``port dec_symbols_1[7] is driven from _05348_, not from a far
collection stage``); the chain tracing now takes CKINV cells as inverters.

Before and after
----------------

Flow figures (cell area in um2, worst setup at SS and hold at FF in ps on the router's extraction):

==========================================  ======================  ======================
Trial                                       850 MHz base / ECO      950 MHz base / ECO
==========================================  ======================  ======================
815e691, cures in, recovery at 850 MHz too  1,439.6 / 1,423.3       1,432.0 (-56.7 ps) / --
815e691, cures out from the clock tree on   1,227.7 / 1,251.3       1,231.6 / 1,251.2
8683a02, as committed                       1,316.4 / 1,346.0       1,215.7 / 1,248.0
8683a02, setup / hold                       +216.9 / +84.9,         +118.7 / -3.3,
                                            +10.7 / +11.6           +8.6 / +7.6
==========================================  ======================  ======================

On the 950 MHz ECO of 815e691 the flow read -26.6 ps on ``dec_symbols_0[14]``, with the same arrival as OpenSTA
on the same parasitics but a required time 50.7 ps earlier: the flow times SS and FF together, and the register
that the constraints take as the mean clock arrival comes out another one. On OpenROAD's extraction, as
sign-off extracts, and SS alone, OpenSTA read +29.8 ps there. Sign-off's figures of the committed layouts are in
run record signoff-14.

What was not checked
--------------------

Crosstalk itself: neither the flow nor sign-off analyses it, so what the cures would have guarded against is
not measured on these layouts.
