signoff-1 to signoff-3: the top's first whole runs
==================================================

These are the first whole sign-off runs of the top, on route-5, route-6 and route-7 (see the run
record of route-3 to route-7). Each was started with
``signoff run signoff/mlse_bank.toml -j 4 --out build/signoff/mlse_bank``. The first two were
stopped during the rule deck, once they had shown what the next layout had to change.

Sign-off configuration
----------------------

The configuration gained three kinds of entries.

The AHB-Lite inputs that the register map ignores and the read data bits that are 0 in every
register are listed under ``[[allow]]``, as ``unread_input`` (``haddr[1:0]``, ``htrans[0]`` and 17
bits of ``hwdata``) and ``constant_output`` (seven ``hrdata`` bits and ``hresp``).

The equivalence checks compare the partitions' inputs, and each partition's ``scan_in`` is fed by
the top flop before it on its chain in the layout but by the port in the RTL. The chains are
stitched after placement, so the ``[[inserted]]`` entry now holds ``mlse_detector/scan_in[0]`` and
``[1]`` at 0 in both netlists, which is what the partition sees while ``scan_en`` is 0. Naming
the pins under ``ports`` instead was refused (``matches no port of the final netlist``).

The partition's timing view carries no power, and the top's drop check counted every partition
at 0 W. In signoff-1 the whole die drew 5.44 mW, the top's own cells alone:

::

  u_detector_0  mlse_detector  0.0  0.0  0.0  0.0      (power/instances.tsv)
  Total power      : 5.44e-03 W                        (ir/VDD.log)
  note: the power of mlse_detector is only what Liberty and power.macro_mw state, if anything

``[power] macro_mw.mlse_detector = 33.56`` now gives each copy the partition's own whole run's
power for the workload, its four SRAMs included (``power_mw`` 33.56, of which ``macro_power_mw``
21.32). In signoff-3 the drop analysis reads 0.03356 W for each of the eight partitions and
274 mW in all.

Results
-------

==============  ===================================  =====================  =======================
check           signoff-1 (route-5)                  signoff-2 (route-6)    signoff-3 (route-7)
==============  ===================================  =====================  =======================
structure       8 constant outputs, 20 unread        pass                   pass
                inputs not listed
equiv, rtl      16 partition scan inputs differ      entry refused          pass
electrical      23 pins over 320 ps at SS            pass                   pass
                (scan enable)
clocks          65.7 ps at TT (limit 60),            pass                   pass
                63 pins over
crossings       2 reset stages                       2 reset stages         2 reset stages
ir              0.66% (partitions at 0 W)            1.15%                  0.60% VDD, 0.59% VSS
gatesim         assertion at 1.0 ns                  assertion at 1.0 ns    assertion at 1.0 ns
drc             stopped                              stopped                pass, 0 markers
levels          stopped                              stopped                open
mutants         stopped                              stopped                28 of 30 (93.3%)
==============  ===================================  =====================  =======================

Slack, corners, parasitics, placement, routing, grid, lvs, macros, power, bench, coverage, sdc,
constrained and exceptions passed in all three runs that reached them.

Open items
----------

The crossing check finds the raw resets reaching two staged reset flops without a synchronizer:

::

  fail reset/rst_n: rst_n to u_core_control.table_rst_n_q: stage 1 of 2 (u_core_control.table_rst_n_q)
    must feed one flip-flop of its own clock and nothing else, ..., rst_n to u_register_file.link_rst_n_q: ...

In the RTL both flops take the synchronizers' outputs. Synthesis folded the synchronizers'
test-mode bypass into the flops' D logic, so in the netlist ``rst_n`` reaches
``u_core_control.table_rst_n_q`` through an ``AOI222xp33`` that also takes ``test_mode`` and
``u_core_reset_sync.u_sync.sync_q``. The same holds for ``hresetn`` and
``u_register_file.link_rst_n_q``. The bypass mux must stay a cell of its own in synthesis, which is
not a layout matter.

Every gate-level run stops in its first cycle on an assertion of the partition's RTL, on the
synthesized netlist as on the routed one:

::

  [1.0 ns] %Error: mlse_sample_reader.sv:330: Assertion failed in
    mlse_bank_tb.dut.u_u_detector_0.u_reader.word_read_unwritten

The partition runs as RTL inside the top's netlist. Its assertions are off only while its
``rst_n`` is not 1, and a gate-level run starts the top's reset pipeline flops at 1 (the ``ones``
start) or at random, so the partition sees its reset released before it was ever reset. The
assertions need a guard that holds them off until the first reset, in the RTL or in the bench.

In signoff-3 the rule deck ran on 273 of the die's 1,365 windows and found no marker outside the
rules that stock blocks break (119,956 markers in 13 such rules). The levels check stays open,
because the partition's own whole run fails its mutants check and judged an earlier stream of the
partition's GDS. That run's ``final.def`` is the one the top read, and its GDS differs only in the
header's time stamps, but the partition's run must be repeated on the current file. The bank's
mutants were caught at 28 of 30 (93.3%), with the bench's ``stress`` and ``test_mode`` runs that
were in the working tree during the run. The record check has no figures of the top to compare
with, so the next whole run must be started with ``--record``.

signoff-3 ended with:

::

  SIGNOFF FAIL mlse_bank (not signed off): 25 passed; failed: mutants, gatesim, crossings, record;
    open: levels; not applicable: frozen, antenna, rebuilt, faults

Its mutants item failed only because the pending list still held the bank's mutant row, which is
now removed. Its figures include setup slack +0.149 ns and hold slack +0.012 ns over all corners,
a clock skew of 28.3 ps, a worst clock slew of 27.4 ps, 273.9 mW (268.5 mW of it in the
partitions) and a drop of 0.60%.

Not checked here: flat timing through the partitions (the top is timed by the partition's views),
and the partition's insides in lvs.
