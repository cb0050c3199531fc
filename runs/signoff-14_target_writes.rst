signoff-14: both grades with the repair of TARGET_P writes in a core reset
==========================================================================

The run judges the register file of run record repair-2 and the top's layout of run record area-2, at both
grades and both revisions. It was made in two parts in the project's checkout:

* ``make signoff SIGNOFF_FLAGS=--record`` at 8683a02, four threads a grade, from 05:34 on 2026-12-26. Both
  partitions passed. Both base tops then failed the crossings check, because two new flops of the register file
  (``sent_q`` and ``single_sent_q``, the marks of the writes that a reload has sent) feed the configuration
  crossing's held data and the configurations did not list them::

    fail unlisted/func: 153 crossings with no [[crossing]] entry: u_register_file.sent_q[7] (hclk) to
    u_config_crossing.data_q[213] (clk), u_register_file.single_sent_q (hclk) to u_config_crossing.data_q[213]

  The run was stopped there.
* At 1d788d5, which adds them to the four top configurations: ``make signoff-grade GRADE=850`` and ``GRADE=950``
  with ``SIGNOFF_STEPS="signoff-bank signoff-eco cell-count own-checks own-checks-eco handoff"`` and
  ``--record``, side by side, from 06:28.

The partitions were laid out again at 8fc5891, whose ``flow/common.tcl`` had changed, and their DEF, netlist
and GDS came out byte for byte the same as signoff-13's. The tops' layouts are those of 8683a02's RTL with the
flow of 8fc5891; 1d788d5 changes only sign-off configurations.

Verdict lines
-------------

::

  SIGNOFF PASS mlse_detector: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS mlse_bank: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
  SIGNOFF PASS mlse_bank_eco: 30 passed; not applicable: antenna, rebuilt, faults, record
  SIGNOFF PASS mlse_detector_950: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS mlse_bank_950: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
  SIGNOFF PASS mlse_bank_eco_950: 30 passed; not applicable: antenna, rebuilt, faults, record

Figures
-------

======================  ==========  ==========  ==========  ==========  ===========  ==========
Configuration           Setup SS    Hold FF     Power, mW   Drop VDD    Cell area    Cells
======================  ==========  ==========  ==========  ==========  ===========  ==========
mlse_detector           +0.046 ns   +0.012 ns   30.330      0.54%       4,703.8      33,353
mlse_bank               +0.221 ns   +0.011 ns   247.92      0.54%       1,316.4      9,355
mlse_bank_eco           +0.079 ns   +0.011 ns   248.15      0.54%       1,346.0      9,626
mlse_detector_950       +0.068 ns   +0.009 ns   32.336      0.55%       4,727.8      33,100
mlse_bank_950           +0.102 ns   +0.010 ns   264.26      0.58%       1,215.7      8,623
mlse_bank_eco_950       +0.016 ns   +0.010 ns   264.51      0.58%       1,248.0      8,977
======================  ==========  ==========  ==========  ==========  ===========  ==========

The ECO revisions added, moved and resized 672, 277 and 264 instances at 850 MHz (1,213 of 2,000) and 464,
323 and 363 at 950 MHz (1,150), and ``frozen`` passed. The bank places 276,179 standard cells at 850 MHz and
273,423 at 950 MHz (``make cell-count``). The top's longest scan hop is 156.0 um at 850 MHz and 148.2 um at
950 MHz (floorplan check, bar 180 um).

On the 950 MHz ECO the flow's own report had read -3.3 ps of setup on a decision output; sign-off read
+15.6 ps, because the flow times SS and FF together and takes another register as the mean clock arrival for
the port budgets (run record area-2).

Coverage is 99.5% of lines and branches in the partition and 99.7% at the top. Mutants: 26 of 30 and 18 of 20
in the partition, with the survivors of signoff-13 (2, 20, 21, 26, 94 and 105); 29 of 30 and 18 of 20 at all
four tops. The top's draw is that of the scratch check of run record repair-2, and its mutant 94 in the
register file is now caught by ``reset_sweep+reset_write+reset_targets``. The top's survivors are 4, 91 and
107, the mutants 5, 90 and 103 of the earlier draws, on the same lines and conditions of the partition's sample
reader. The bench gives 4.8 decisions a cycle and a
latency of 246 cycles at both grades.

Steps
-----

* 850 MHz: ``make signoff-grade GRADE=850: every step passed`` for the tops' steps and the grade's once-only
  steps: the cell count, ``own-checks`` and ``own-checks-eco`` (floorplan, scan shift 2 and 18 chains, the
  four-state reset check and flat timing), both hand-offs, the own checks' self-test (6 passed), the
  floorplan, Vt and grade self-tests (10 passed), the mutant proofs (2 run) and their self-test, the
  hand-off's self-test (four bad inputs refused) and ``grade-designs-check``.
* 950 MHz: ``make signoff-grade GRADE=950: every step passed``, with both hand-offs of the grade.

The own flat timing check, worst over all paths, func mode (the partition's own paths set the worst setup of
the 850 MHz revisions and of the 950 MHz base):

=================  ================  ================
Revision           setup SS          hold FF
=================  ================  ================
850 MHz base       +46.2 ps          +11.2 ps
850 MHz ECO        +46.2 ps          +11.2 ps
950 MHz base       +67.6 ps          +9.5 ps
950 MHz ECO        +15.6 ps          +9.5 ps
=================  ================  ================

The once-only steps run at 850 MHz alone, since they read the RTL and the project's own checks, which do not
depend on the grade.
