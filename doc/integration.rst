Mezereon-MLSE integration
=========================

The bank ``mlse_bank`` is delivered as one hard block of 900.288 x 143.37 um in ASAP7. It holds eight copies
of the detector partition ``mlse_detector`` in a row, each 98.982 x 118.8 um, with the AHB-Lite register file,
the target unit and the crossings in a 30 um block at the west end. The chip sees only the top: its GDS already
contains the partitions, and its LEF and timing views cover them. The partition's own views are handed off as
well, for flat timing across the hierarchy.

There are two revisions of the top. The ECO revision moves the decision pins
to the east edge and widens three port budgets, and keeps the partitions and the clock tree as they are.
Each revision comes in two speed grades: 850 MHz, which the sections below describe, and the 950 MHz grade,
whose differences are in section "The 950 MHz speed grade".

============ ======================= ============================== ===========================================
Revision     Top layout              Constraints                    Sign-off
============ ======================= ============================== ===========================================
base         ``build/mlse_bank``     ``mlse_bank_{func,shift}``     signoff-15 (f38e482), SIGNOFF PASS
eco          ``build/mlse_bank_eco`` ``mlse_bank_eco_{func,shift}`` signoff-15 (f38e482), SIGNOFF PASS
============ ======================= ============================== ===========================================

The partition is the same in both. The figures below are those of run signoff-15, which judged the partition and
both tops at commit f38e482. The top layouts come from the flow of bf6e58e with the RTL of f38e482, and the
partition's layout is byte for byte that of signoff-14, whose RTL it still has. They carry the repair of four
RTL defects of release 1.1 (run record repair-1), and each SRAM's clock passes a clock gate of its own, opened
by the SRAM's chip enable, which brought the partition's power under release 1.2's goal (run record power-2).
The register file keeps every ``TARGET_P`` write of a core reset for the reload in registers of its own, and
each of the reload's two transfers carries all of them, so the reload stays within 64 cycles and 16 wait states
(run records repair-2 and repair-3). Its copy of the target table is captured from the core's status snapshot at
every status transfer. From the clock tree on, the top is laid out without the router's cures against switching
neighbours, and the ECO's repair of its decision chains takes them back (run record area-2). The head of each of
the top's scan chains never drives the partition that the chain feeds, and the constant outputs get port buffers
beside their pins (run record repair-3). At 850 MHz that run passed the partition and both revisions of the top,
and ``make handoff`` built both revisions' folders from these layouts. Release 1.1 (b5f10bb, run signoff-10) is
the last release, and its figures are in ``doc/releases.rst``. Constraint names are those of
``constraints/*.sdc``.

Pins
----

Signal pins of the base revision, read from its routed DEF by ``scripts/pin_table.py --def
build/mlse_bank/final.def``, which wrote this table. Coordinates are pin centres from the die's lower left
corner.

=====  =====  ====  ====================  ========================================
Edge   Layer  Pins  Span (um)             Ports
=====  =====  ====  ====================  ========================================
north  M5     1     x 7.308               ``est_ready``
north  M5     1     x 10.476              ``est_valid``
north  M5     3     x 11.820 to 12.492    ``est_subcarrier[2:0]``
north  M5     12    x 18.540 to 25.548    ``est_power[11:0]``
north  M5     51    x 55.980 to 64.812    ``eq_data_0[47:0]``, ``eq_count_0[2:0]``
north  M5     51    x 165.228 to 174.060  ``eq_data_1[47:0]``, ``eq_count_1[2:0]``
north  M5     51    x 274.572 to 283.404  ``eq_data_2[47:0]``, ``eq_count_2[2:0]``
north  M5     51    x 383.820 to 392.652  ``eq_data_3[47:0]``, ``eq_count_3[2:0]``
north  M5     51    x 493.164 to 501.996  ``eq_data_4[47:0]``, ``eq_count_4[2:0]``
north  M5     51    x 602.412 to 611.244  ``eq_data_5[47:0]``, ``eq_count_5[2:0]``
north  M5     51    x 711.756 to 720.588  ``eq_data_6[47:0]``, ``eq_count_6[2:0]``
north  M5     51    x 821.004 to 829.836  ``eq_data_7[47:0]``, ``eq_count_7[2:0]``
south  M5     17    x 128.460 to 129.996  ``dec_valid_0``, ``dec_symbols_0[15:0]``
south  M5     17    x 237.804 to 239.340  ``dec_valid_1``, ``dec_symbols_1[15:0]``
south  M5     17    x 347.052 to 348.588  ``dec_valid_2``, ``dec_symbols_2[15:0]``
south  M5     17    x 456.396 to 457.932  ``dec_valid_3``, ``dec_symbols_3[15:0]``
south  M5     17    x 565.644 to 567.180  ``dec_valid_4``, ``dec_symbols_4[15:0]``
south  M5     17    x 674.988 to 676.524  ``dec_valid_5``, ``dec_symbols_5[15:0]``
south  M5     17    x 784.236 to 785.772  ``dec_valid_6``, ``dec_symbols_6[15:0]``
south  M5     17    x 844.620 to 846.156  ``dec_symbols_7[15:0]``, ``dec_valid_7``
west   M4     18    y 0.780 to 132.684    ``scan_in[17:0]``
west   M4     32    y 0.972 to 142.284    ``hwdata[31:0]``
west   M4     32    y 47.820 to 84.204    ``hrdata[31:0]``
west   M4     18    y 73.452 to 133.452   ``scan_out[17:0]``
west   M4     1     y 73.932              ``hresp``
west   M4     12    y 81.612 to 142.572   ``haddr[11:0]``
west   M4     1     y 82.476              ``hclk``
west   M4     1     y 83.052              ``hready``
west   M4     1     y 83.916              ``clk``
west   M4     1     y 84.012              ``hwrite``
west   M4     3     y 84.300 to 84.684    ``hsize[2:0]``
west   M4     1     y 84.396              ``hsel``
west   M4     2     y 84.492 to 142.380   ``htrans[1:0]``
west   M4     1     y 86.220              ``hreadyout``
west   M4     1     y 98.700              ``hresetn``
west   M4     1     y 99.468              ``rst_n``
west   M4     1     y 121.068             ``scan_en``
west   M4     1     y 121.164             ``test_mode``
=====  =====  ====  ====================  ========================================

===  ======  =====  ======  ==========
Pin  Use     Layer  Shapes  Width (um)
===  ======  =====  ======  ==========
VDD  power   M7     167     0.544
VSS  ground  M7     167     0.544
===  ======  =====  ======  ==========

In the ECO revision the 136 decision pins leave the south edge and sit on the east edge on M4, ordered from
the south-east corner northward with partition 7's bus southmost, so that no two buses cross. Every other pin
stays where it is. For ``build/mlse_bank_eco/final.def`` the same script gives these rows in place of the
south edge's:

=====  =====  ====  ====================  ========================================
Edge   Layer  Pins  Span (um)             Ports
=====  =====  ====  ====================  ========================================
east   M4     17    y 1.116 to 3.420      ``dec_valid_7``, ``dec_symbols_7[15:0]``
east   M4     17    y 3.564 to 5.868      ``dec_valid_6``, ``dec_symbols_6[15:0]``
east   M4     17    y 6.012 to 8.316      ``dec_valid_5``, ``dec_symbols_5[15:0]``
east   M4     17    y 8.460 to 10.764     ``dec_valid_4``, ``dec_symbols_4[15:0]``
east   M4     17    y 10.908 to 13.212    ``dec_valid_3``, ``dec_symbols_3[15:0]``
east   M4     17    y 13.356 to 15.660    ``dec_valid_2``, ``dec_symbols_2[15:0]``
east   M4     17    y 15.804 to 18.108    ``dec_valid_1``, ``dec_symbols_1[15:0]``
east   M4     17    y 18.252 to 20.556    ``dec_valid_0``, ``dec_symbols_0[15:0]``
=====  =====  ====  ====================  ========================================

Both revisions have the same supply pins, given below.

Twenty AHB-Lite inputs drive nothing (``haddr[1:0]``, ``htrans[0]`` and 17 bits of ``hwdata``), because only
word writes change a register. ``hresp`` and seven ``hrdata`` bits are constant 0. Both lists are in the
sign-off configuration with their reasons.

Clocks
------

=========== ========= =================== ================= ==============================================
Clock       Port      ``func``            ``shift``         Source
=========== ========= =================== ================= ==============================================
core        ``clk``   1.176 ns (850 MHz)  10 ns (100 MHz)   the DSP's core clock; partitions and most of the top
fabric      ``hclk``  4.0 ns (250 MHz)    10 ns (100 MHz)   the AHB-Lite fabric; register file and slave
=========== ========= =================== ================= ==============================================

The two clocks are asynchronous, and every transfer between them goes through a two-flop synchronizer. In scan
shift the tester drives both pins. The core clock runs along a spine in the south strip and reaches each
partition's clock pin on its south edge. ``hclk`` has an ordinary tree inside the west block.

The port budgets count from the mean clock arrival at the bank's own registers, not from the pin. The chip's
tree must therefore treat each clock pin as a sink with that insertion delay, so that the registers on both
sides of a port see the clock together. The top's timing views carry it as a clock tree path. Signoff-15
measured these mean arrivals at the base revision (the ECO revision's ``clk`` arrivals are 0.699, 0.560 and
0.479 ns, its ``hclk`` arrivals the same):

======== ========= ========= =========
Clock    SS        TT        FF
======== ========= ========= =========
``clk``  0.693 ns  0.555 ns  0.474 ns
``hclk`` 0.135 ns  0.102 ns  0.084 ns
======== ========= ========= =========

Resets
------

``rst_n`` resets the core and ``hresetn`` the fabric side. Both are active low and asynchronous to everything,
and may be asserted alone or together at any time. Each enters through a reset synchronizer in its own domain
and another in the other domain, and the constraints bound the pin-to-synchronizer wire to one core period
(1.176 ns) with no hold check. ``rst_n`` also gates ``est_ready`` directly, so that ``est_ready`` is low before
the first ``clk`` edge of a core reset; that path is bounded to the core period less ``est_ready``'s output
budget. In ``test_mode`` the raw pins drive the reset trees, so the tester controls them.

=========== ================== ==========================================================================
Reset       Minimum pulse      Reason
=========== ================== ==========================================================================
``rst_n``   16 ``clk`` cycles  the longest core path, synchronizer to partition 7, takes 15 cycles, and the
                               fabric side clears its handshake ends within 4 ``hclk`` cycles (about 14)
``hresetn`` 8 ``hclk`` cycles  a random power-up's stale data phase: 3 cycles to synchronize, 1 to clear
                               and 3 to drain
=========== ================== ==========================================================================

The plan derives both lengths (section "Minimum reset lengths"), and the interface description states them as
the contract (section "Clocks and resets").

Supplies and power
------------------

The bank has one supply, ``VDD`` and ``VSS``, at 0.7 V typical (0.63 V at SS, 0.77 V at FF). Cells sit on M1
rails with M2 rails over them. Inside each partition M5 and M6 straps run at a 5.4 um pitch, and the M6 straps
are the partition's supply pins. The top adds M7 straps, 0.544 um wide at a 5.4 um pitch, across the whole die,
joined to every partition's M6 pins with V6 cuts at a 0.078 um pitch. Those M7 straps are the top's supply pins:

========= ====== ======================================================================================
Level     Layer  Supply pins
========= ====== ======================================================================================
top       M7     167 straps each for ``VDD`` and ``VSS``, 0.544 um wide, over the full die height
partition M6     22 straps each for ``VDD`` and ``VSS``, 0.288 um wide, across the partition
========= ====== ======================================================================================

The chip's grid connects to the M7 straps from M8. The bank's drop figures assume a perfect supply on
every M7 strap, so the chip grid's own drop from the bumps to M7 comes on top of them.

================================ ========================== =========================================
Figure                           Value                      Run
================================ ========================== =========================================
bank power, workload at TT       247.86 mW (ECO 248.13 mW)  signoff-15
of which partitions              8 x 30.33 mW               signoff-15 (the configuration's figure)
partition power, its own run     30.33 mW                   signoff-15
static drop, top                 0.54% (VDD), 0.54% (VSS)   signoff-15, both revisions
static drop, partition           0.54% (VDD), 0.52% (VSS)   signoff-15
================================ ========================== =========================================

At 248 mW the bank draws about 355 mA. The power is an estimate. The SRAM has a typical view only, and each
SRAM is counted at its view's figure plus 3 mW. Activity comes from a zero-delay simulation of the workload,
so glitch power is left out. The top counts each partition at the figure of the partition's own run, set in
its sign-off configuration because the partition's timing view carries no power.

Port budgets
------------

Every budget is the share of the period that the outside may use, counted from the mean clock arrival of the
bank's registers. The minimum delays are 0. The constraints drive every input with a ``BUFx2_ASAP7_75t_L`` and
load every output with 5 fF.

=================================== ===== ================================ ================================
Interface                           Clock base                             eco
=================================== ===== ================================ ================================
equalizer samples (``eq_*``)        clk   in 40% (471 ps)                  in 50% (588 ps)
estimate link (``est_*``)           clk   in and out 40% (471 ps)          in and out 50% (588 ps)
decisions (``dec_*``)               clk   out 40% (471 ps)                 out 50% (588 ps)
``scan_en``, ``test_mode``          clk   in 40% (471 ps)                  in 40% (471 ps)
AHB-Lite                            hclk  in and out 50% (2,000 ps)        in and out 50% (2,000 ps)
scan chains 0 to 16                 clk   40% (471 ps) in ``func``         as base
scan chain 17                       hclk  40% (1,600 ps) in ``func``       as base
every port in ``shift``             own   40% of 10 ns (4,000 ps)          as base
``rst_n``, ``hresetn``              none  1.176 ns to the synchronizers    as base
``rst_n`` to ``est_ready``          none  705 ps                           588 ps
=================================== ===== ================================ ================================

The hand-off SDC states each budget as a plain number against its clock and a reference pin, the clock pin of
the register whose arrival lies nearest the mean at all three corners. Read against the netlist, it counts each
budget from the registers' arrival as sign-off does. Sign-off picks a reference pin for each corner on its own,
so at a given corner it may have used another register than the file names.

Using the partition abstract
----------------------------

The partition's abstract is its LEF (pins on M5 on the north and south edges, supply pins on M6, every routing
layer up to M6 blocked) and three Liberty views, ``mlse_detector_slow``, ``_typical`` and ``_fast``, for SS, TT
and FF. Each view was written from the routed database in a session of its own, with only its corner loaded and
no driving cells on the ports. With several corners loaded the fast view would take the slow clock-to-output,
and a driving cell would count into every arc. The top's views, ``mlse_bank_slow``, ``_typical`` and ``_fast``,
are written the same way by ``make handoff``, on the parasitics of the top's sign-off run.

A partition's view carries its clock insertion as a clock tree path, about 175 to 230 ps at SS over the range
of input slews. It carries no power. Paths into the SRAMs rest on the SRAM's typical view, derated by 10% instead of
the 5% that the library cells get.

For flat timing across the hierarchy, read both netlists and link the top, then read the top's SPEF and each
partition's with ``read_spef -path u_detector_P``. The SDC must not be read on the flat design as it stands,
because ``at_mean_arrival`` would then count the partitions' registers and pick another reference register
than sign-off. Read it on the top with the partition's view and the top's parasitics, write the constraints
out, and read those into the flat session. ``make flat-timing`` does this for the base revision, and ``make
own-checks-eco`` for the ECO revision, in the open timer with OpenROAD's extraction. On paths wholly inside
the top it gives sign-off's slack to 0.1 ps (run record flat-2).

The ECO revision
----------------

The ECO is a scripted stage on the base's routed top. It moves the 136 decision pins to the east edge and
widens the sample, estimate and decision budgets to 50%, with buffers as the only new cells (plan, section "ECO
provisions"). No flop is added, the partitions keep their GDS, LEF, views and netlist, and the top's clock tree
is frozen. The AHB-Lite and scan budgets stay as in the base.

Sign-off figures of the two revisions, both from signoff-15 (f38e482):

====================================== ======================== ========================
Figure                                 base                     eco
====================================== ======================== ========================
setup slack, func, SS                  +0.170 ns                +0.055 ns
worst setup path                       ``scan_in[13]`` in       ``est_power[4]`` in
decision outputs, setup at SS          +0.173 ns (40%)          +0.086 ns (50%)
hold slack, SS / FF                    +0.033 / +0.011 ns       +0.033 / +0.011 ns
static drop, VDD / VSS                 0.54% / 0.54%            0.54% / 0.54%
power, workload at TT                  247.86 mW                248.13 mW
placed standard cells of the top       9,259                    9,744
instances added / moved / resized      --                       719 / 307 / 285 (1,311 of 2,000)
instances removed                      --                       234 (repeaters of the old paths)
clock tree, logic, outline, ports      --                       0 changes each (frozen check)
flat timing, setup / hold              +46.2 / +11.1 ps         +46.2 / +11.1 ps
====================================== ======================== ========================

The ECO's run record (``runs/eco-1_east_decisions.rst``) gives each partition's decision slack before and after
the change and the congestion at the east end; its picture is ``doc/images/mlse_bank_eco_east.png``.

The 950 MHz speed grade
-----------------------

The faster grade is the same bank with the core clock at 950 MHz: the same ports, outline, floorplan, supplies,
resets, scan and revisions, from the same RTL. The layout places the signal pins along the same edges but not
at the same points, so the grade's pin table must be read from its own DEF (``scripts/pin_table.py --def
build/grade_950/mlse_bank/final.def``). What changes for chip integration is the core clock, the budgets
that follow it in ps, the clock arrivals and the power. Release 1.1 (b5f10bb, run signoff-10) signed both grades
off. The figures below are those of signoff-15, the partition's and the tops' at f38e482, on layouts made as at
850 MHz. At this grade the top also gives spare setup slack back on its global routes, with cells sized only,
and the ECO stage sizes down hold cells on estimate inputs whose setup is short (run record area-1). On these
layouts the ECO found no such hold cell to size down. Signoff-15 passed the grade's partition and both revisions
of the top, the ECO revision with 1,219 cells added, moved and resized (641 / 281 / 297) against the plan's
2,000, and ``make GRADE=950 handoff`` built both revisions' folders. The ECO's own configuration splits that
bound as 700 added, 400 moved and 900 resized.

=========== ========= =================== ================= ==============================================
Clock       Port      ``func``            ``shift``         Change from the 850 MHz grade
=========== ========= =================== ================= ==============================================
core        ``clk``   1.052 ns (950 MHz)  10 ns (100 MHz)   period only; uncertainty 35 / 8 ps, 5% OCV as before
fabric      ``hclk``  4.0 ns (250 MHz)    10 ns (100 MHz)   none
=========== ========= =================== ================= ==============================================

Port budgets of the grade, as the same shares of its own periods (minimum delays 0, the same driving cell and
load):

=================================== ===== ================================ ================================
Interface                           Clock base                             eco
=================================== ===== ================================ ================================
equalizer samples (``eq_*``)        clk   in 40% (421 ps)                  in 50% (526 ps)
estimate link (``est_*``)           clk   in and out 40% (421 ps)          in and out 50% (526 ps)
decisions (``dec_*``)               clk   out 40% (421 ps)                 out 50% (526 ps)
``scan_en``, ``test_mode``          clk   in 40% (421 ps)                  in 40% (421 ps)
AHB-Lite                            hclk  in and out 50% (2,000 ps)        in and out 50% (2,000 ps)
scan chains 0 to 16                 clk   40% (421 ps) in ``func``         as base
scan chain 17                       hclk  40% (1,600 ps) in ``func``       as base
every port in ``shift``             own   40% of 10 ns (4,000 ps)          as base
``rst_n``, ``hresetn``              none  1.052 ns to the synchronizers    as base
``rst_n`` to ``est_ready``          none  631 ps                           526 ps
=================================== ===== ================================ ================================

The grade's partition clocks its own registers as the 850 MHz one does; its timing views carry that insertion.
Mean ``clk`` arrivals at the bank's registers: sign-off's figure at SS, and the layout flow's clock reports on
its own extraction at the three corners (``build/grade_950/LEVEL/clock_final_CORNER.txt``), which read ``clk``
about 16 ps earlier at SS than sign-off:

======================== ============ ========= ========= =========
Revision                 sign-off SS  flow SS   flow TT   flow FF
======================== ============ ========= ========= =========
base, ``clk``            0.659 ns     0.643 ns  0.515 ns  0.440 ns
eco, ``clk``             0.662 ns     0.646 ns  0.517 ns  0.441 ns
both, ``hclk``           0.132 ns     0.131 ns  0.100 ns  0.083 ns
======================== ============ ========= ========= =========

Power and drop of the grade, from signoff-15 (workload at TT, SRAMs on their typical view plus 3 mW each):

================================ ========================== =========================================
Figure                           Value                      Run
================================ ========================== =========================================
bank power                       264.53 mW (ECO 264.66 mW)  signoff-15
of which partitions              8 x 32.34 mW               signoff-15 (the configuration's figure)
partition power, its own run     32.34 mW                   signoff-15
static drop, top                 0.58% (VDD), 0.57% (VSS)   signoff-15, both revisions
static drop, partition           0.55% (VDD), 0.54% (VSS)   signoff-15
================================ ========================== =========================================

At 265 mW the bank draws about 380 mA at 0.7 V. The chip grid's own drop to M7 comes on top, as at 850 MHz.

Which views belong to which grade: each grade's views are built from its own layouts and runs, and the two must
not be mixed, because the partition's timing views and the top's SDC differ in the clock and every budget.

=============== ================================ ================================ =========================
Grade           Layouts and sign-off runs        Hand-off folders                 Constraints read with
=============== ================================ ================================ =========================
850 MHz         ``build/LEVEL``,                 ``build/handoff/base``,          ``MLSE_GRADE`` unset or
                ``build/signoff/LEVEL``          ``build/handoff/eco``            850
950 MHz         ``build/grade_950/LEVEL``,       ``build/handoff_950/base``,      ``MLSE_GRADE`` = 950
                ``build/grade_950/signoff/       ``build/handoff_950/eco``
                LEVEL_950``
=============== ================================ ================================ =========================

Every ``MANIFEST`` names its revision and grade in its first line ("Hand-off of revision base, 950 MHz speed
grade"), and the stand-alone SDCs in a grade's folder state that grade's period and budgets as plain numbers
(1052 ps and 421 ps in the 950 MHz base), so they need no variable.

What ``make handoff`` produces
------------------------------

``make handoff`` builds both revisions, ``make handoff-base`` and ``make handoff-eco`` one each. A revision
stops with a message if its routed top or its sign-off run is missing, if any input file is missing, or if a
sign-off run did not pass or judged other layout files or constraints than those now in ``build/``. Each
revision's folder ``build/handoff/REVISION/`` holds:

============================================== ====================================================================
File                                           Content
============================================== ====================================================================
``gds/mlse_bank.gds``                          top layout with the partitions merged
``gds/mlse_detector.gds``                      partition layout
``lef/mlse_bank.lef``                          abstract of the routed top
``lef/mlse_detector.lef``                      partition abstract
``lib/mlse_bank_{slow,typical,fast}.lib``      top timing views at SS, TT and FF
``lib/mlse_detector_{slow,typical,fast}.lib``  partition timing views
``netlist/LEVEL.v``, ``netlist/LEVEL.pg.v``    routed netlists of both levels, without and with supplies
``spef/LEVEL_{SS,TT,FF}.spef``                 parasitics of both levels from their sign-off runs
``sdc/LEVEL_{func,shift}.sdc``                 stand-alone constraints of both levels
``reports/LEVEL/timing/MODE/{SS,FF}/``         setup and hold paths from the sign-off runs
``reports/LEVEL/ir/``                          static drop report, node voltages and segment currents per rail
``MANIFEST``                                   every file with its size, content and source, and both runs' verdicts
============================================== ====================================================================

The checks on the way are:

* the merged GDS places the partition cell eight times, each with the shapes and cells of the partition's own
  GDS, and no cell below the top is empty but the SRAM;
* each SDC has no ``source`` line, no reference to the sign-off command's helper and only numeric port delays
  against a clock, and it reads back against its netlist with no warning, in the router with a clean
  ``check_setup`` as well, and in OpenROAD;
* every parasitics file is read without a warning, so that it names every net of the database.

``make handoff-selftest`` runs these checks on bad inputs (the project's SDC, which sources the helper; an SDC
naming a port that does not exist; a copy of the merged GDS with the partition emptied; a run compared with
missing layout files) and fails unless each is refused.

What is not covered
-------------------

* The rule deck samples windows of each die: 273 of the top's 1,365 windows at each revision and 36 of the
  partition's 120, in signoff-6, signoff-9, signoff-12, signoff-13, signoff-14 and signoff-15. Windows
  outside that draw are unchecked.
* The SRAM (``fakeram7_128x64``) has no layout. Its cells are empty in both GDS files and were judged by their
  LEF pins, so the chip must merge a real SRAM layout before tape-out.
* Power, drop and every path into an SRAM rest on the SRAM's typical view.
* Sign-off times the top with the partition's Liberty views. It does not judge flat timing across the
  hierarchy, the partition's views against its layout, or whether the two levels' budgets agree. The project's
  own flat timing check (``make flat-timing``) covers the first for both revisions.
* The eight constant outputs have no timing arc in the top's views, so a timer reports them as unconstrained.
* ASAP7 has no LVS deck. Sign-off traced the GDS's metal and vias to the cells' pins and extracted no device.
* ASAP7 has one set of extraction rules, so the SS, TT and FF parasitics are the same file under three names.
* ASAP7's technology LEF has no antenna rules, so antennas on nets that cross the bank's edge are unchecked.
* The router leaves exceptions with ``-through`` or ``-to`` out of a timing view and warns that the view may
  then be too tight. In these constraints they are the bounds between ``clk`` and ``hclk``.
* The merged GDS holds a second copy of each kit cell that both levels use, named with ``$1`` added: the
  partition's copy, renamed when its GDS was merged into the top's.
* OpenROAD passes no clock edge through a clock gate whose test enable is held at 1, so in scan shift it leaves
  the gated registers untimed. The router and sign-off time them.
