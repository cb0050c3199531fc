power-2: a clock gate for each SRAM, both grades
================================================

Cause
-----

Run signoff-12 missed release 1.2's power goals at every configuration, by 0.14 mW at the 850 MHz
partition and 0.27 mW at the 950 MHz one (run record repair-1 gives the trials). Its power report showed
where the partition's power goes. The four SRAMs drew 9.48 mW of their 21.72 mW of Liberty power at
850 MHz, 2.37 mW each, nearly all of it internal power on the clock pin. The SRAM's view charges its clock
pin at every edge, with the chip enable high or low, and the SRAMs took an edge in every cycle that the
root gate was open. In the workload run the survivor RAMs are enabled in 69.6% of the cycles and the sample
RAMs in 51.2% (sign-off's activity), so about 40% of those edges did nothing.

Fix
---

The SRAM wrapper puts a clock gate (``mlse_clock_gate``) in front of the macro, opened by the chip enable,
with its test enable on ``scan_en`` as at every other gate (ba02c16). With the chip enable low the macro
neither reads nor writes and keeps its read data, so the gate changes nothing that it does. The clock-tree
stage takes the gate's clock pin off before the tree is built, as it did the SRAM's, and afterwards moves the
gate beside the nearest register leaf driver, feeds it from that driver's input and sizes it to
``ICGx4_ASAP7_75t_L`` (e415bb2). That gate takes the place of the ``BUFx12f`` that each SRAM had of its
own. The stage now stops if a level that sizes these gates has an SRAM without one. On the 850 MHz
partition's placed netlist from before the gates it stopped with::

  Error: cts.tcl, 53 clock tree: u_decision_path.u_survivor_ram_0.u_macro has no clock gate of its own on _06593_

With that check added, a rebuild of the 850 MHz partition from the clock tree on gave the same
``final.def``, ``final.v``, GDS, LEF and timing views, byte for byte.

The clock-tree stage prints::

  clock tree: u_decision_path.u_survivor_ram_0.u_macro behind its gate u_decision_path.u_survivor_ram_0.u_clock_gate.u_icg (ICGx4_ASAP7_75t_L) beside clkbuf_leaf_20__06593_, 34.1 um away
  clock tree: u_decision_path.u_survivor_ram_1.u_macro behind its gate u_decision_path.u_survivor_ram_1.u_clock_gate.u_icg (ICGx4_ASAP7_75t_L) beside clkbuf_leaf_20__06593_, 49.6 um away
  clock tree: u_sample_ram_0.u_macro behind its gate u_sample_ram_0.u_clock_gate.u_icg (ICGx4_ASAP7_75t_L) beside clkbuf_leaf_10__06593_, 8.2 um away
  clock tree: u_sample_ram_1.u_macro behind its gate u_sample_ram_1.u_clock_gate.u_icg (ICGx4_ASAP7_75t_L) beside clkbuf_leaf_32__06593_, 6.2 um away

Before and after
----------------

Before is run signoff-12 (layouts of 30da327); after is ``signoff run signoff/mlse_detector[_950].toml
--only placement,slack,electrical,power,clocks -j 4`` on the layouts of e415bb2, whose figures the whole
run signoff-13 repeated. Power is sign-off's workload at TT, groups as report.json gives them. The SRAMs'
group adds the locked 3 mW a macro to their Liberty power, and the single RAMs are Liberty power alone. Cells and hold cells by
``scripts/count_cells.py``.

============================  =============  =============  =============  =============
figure                        before, 850    after, 850     before, 950    after, 950
============================  =============  =============  =============  =============
power_mw                      33.717         30.330         36.158         32.336
locked goal (mW)              33.58          33.58          35.89          35.89
SRAMs, with 3 mW each (mW)    21.475         18.083         \              18.657
survivor RAM 0, Liberty (mW)  2.366          1.734          \              1.892
sample RAM 0, Liberty (mW)    2.370          1.312          \              1.432
clock network (mW)            2.019          1.988          \              2.146
registers (mW)                6.294          6.267          \              6.990
other logic (mW)              3.929          3.992          \              4.544
setup slack, SS (ns)          +0.045         +0.046         +0.038         +0.068
hold slack, FF (ns)           +0.011         +0.012         +0.010         +0.009
cell area (um2)               4650.8         4703.8         4692.6         4727.8
standard cells                32594          33353          32841          33100
hold cells among them         525            640            481            603
============================  =============  =============  =============  =============

The partition's power fell by 3.39 mW (10.0%) at 850 MHz and 3.82 mW (10.6%) at 950 MHz, almost all of it
in the SRAMs. That is well clear of what a new layout alone moves the figure, about 0.12 mW in run record
repair-1. The top configurations take the new figures (c8051dc).

What it costs
-------------

The ``ICGx4`` is slower into the 35 fF of wire and SRAM pin than the buffer was (67 ps against 35 ps by
Liberty at SS), so the SRAMs clock later against their registers, 39.3 to 63.7 ps after the registers'
mean at SS at 850 MHz against 17.5 to 28.2 ps before, and 34.2 to 42.8 ps at 950 MHz. Hold repair pads the
SRAM inputs for it: about 120 more delay cells a partition and 53 / 35 um2 more cell area. Reads out of the
SRAMs lose about 30 ps and keep at least 595 ps of setup slack. The SRAM's clock slew at TT is up to 67.2 ps
(850 MHz) and 68.9 ps (950 MHz), against 41.6 and 45.3 ps with the buffer. These timing figures come from a
review's own extraction and timing of both layouts at SS, TT and FF, not from sign-off (design review,
section "Review of the SRAM clock gates").

A larger gate
-------------

``ICGx8DC``, about 40 ps into the same load by Liberty, was tried in a scratch checkout: the same commit with
``macro_clock_gate_cell`` set to ``ICGx8DC_ASAP7_75t_L``, the 850 MHz partition laid out again and judged by
``signoff run signoff/mlse_detector.toml --only slack,electrical,power,clocks -j 4``:

============================  =============  =============
figure (850 MHz)              ICGx4 (kept)   ICGx8DC trial
============================  =============  =============
power_mw                      30.330         30.291
setup slack, SS (ns)          +0.046         +0.042
hold slack, FF (ns)           +0.012         +0.010
hold cells                    640            564
============================  =============  =============

It saves 76 hold cells and 0.04 mW. It was not taken, because the whole run signoff-13 of both grades on
the ``ICGx4`` layouts was already under way, and a change of gate needs another one.

Unchecked here
--------------

* The ``ICGx8DC`` trial's clock lag and slew at the SRAMs were not measured, and it was laid out at
  850 MHz only.
* The SRAM's view is typical only, so every path that touches an SRAM is an estimate at SS and FF.
