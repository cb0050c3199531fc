Design review
=============

The plan was reviewed twice before and during the RTL, by reviewers who had only the specification and the plan.
Each row is a fault that the reviewers could show with a concrete case. The fix is what the design now does, and
the last column names the test or run that shows it. Test names are the testbench runs (``+test=NAME``) in
``tb/mlse_bank_tb.sv`` unless another file is named.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 32 8 30 25

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A reorder bank claimed at pass start is held until about T + 218, so two banks allow a pass only every 109
       cycles and N = 7 decides 4.11 symbols a cycle, below 4.706.
     - serious
     - The bank is claimed when traceback starts, in the cycle after step 79 is written. Pass k + 2 cannot start
       traceback before its bank is drained.
     - ``workload`` and ``capacity`` runs (rate figure); assertion in the reorder store
   * - R2
     - All engines of a pass want the same sample RAM in the same eight cycles, so two-word buffers starve them
       (3.2 symbols a cycle); mid-word windows need a pass gap of 4 at N = 6.
     - serious
     - Three-word prefetch per engine, windows aligned to words, first words of a pass fetched during the last 16
       steps of the previous one.
     - ``model/ram_schedule.py`` for N = 6, 7, 8 at 6 samples a cycle; reader assertions; ``stress`` run (bursty
       and slow arrival, streams cut off inside a pass)
   * - R3
     - A gated partition sees no clock during reset and powers up unknown. A disable while the output holds a beat
       repeats it every cycle in the collection stages.
     - serious
     - Disable is a reset through the reset pipeline, every gate enable is ORed with its reset and the root gate
       closes only after the reset has arrived, ``dec_valid`` is masked ahead of the first collection flop. The
       core reset also travels down the reset pipeline (``bank_rst_n``) and holds each root gate open, so a
       partition whose reset stage powered up with its gate closed is still reset.
     - ``disable`` run; ``stress`` run (all subcarriers cut in mid-burst by one write, each output stops in its
       own cycle); ``power_up`` test from a two-state start with partition 0's gate closed and a stale beat and
       overflow in it, and from random two-state starts (``make reset-check-two-state``); four-state reset check
       (``make reset-check``), which cannot show the closed gate, because an unknown gate enable clocks the
       partition
   * - R4
     - A write in the first cycle after ``hresetn`` rises is completed with OKAY while the slave is still in reset,
       and is lost.
     - serious
     - Address-phase flops have no reset, wait states while the register file leaves reset, ``hreadyout`` high in
       reset.
     - ``reset_core``, ``reset_fabric`` and ``reset_both`` runs, AHB access in the first cycle after each reset
   * - R5
     - A fabric reset after an odd number of transfers flips the request toggle and the core takes reset values in
       mid-traffic.
     - serious
     - Each reset is synchronized into the other domain, both ends of each handshake are cleared by either, held
       data has no reset, full reload with enables last.
     - ``reset_sweep`` run, each reset alone and both at 24 offsets into a configuration transfer
   * - R6
     - An estimate taken just after a core reset is binned against reset thresholds.
     - serious
     - ``est_ready`` rises only after the reload is complete.
     - ``reset_core`` run, estimate in the first cycle that ``est_ready`` is high
   * - R7
     - At N = 7 the plan's own storage is 6,448 flops, so 24,000 cells in 80 x 105 um cannot hold a partition.
     - serious
     - The first synthesis sets N and the partition's size (see the plan, Sizing).
     - first synthesis count (runs syn-1 to syn-3); ``scripts/check_floorplan.py`` in CI
   * - R8
     - At N = 6 pass k + 1 starts while pass k is in its last steps, so one level table serves those steps with the
       new target.
     - minor
     - Current and next level tables, selected by a pass bit that travels with each step.
     - ``target_change`` run, bit-exact over back-to-back passes with a target change
   * - R9
     - Decision registers are unknown at the first step of memory 2, and stay unknown in four-state simulation.
     - minor
     - Metrics and decisions are loaded with fixed values at each window start, and the first window starts in a
       written word.
     - ``memory2`` run; four-state reset check (``make reset-check``)
   * - R10
     - ``est_ready`` stays high in the first cycle of a core reset, so a transfer completes into a unit in reset.
     - minor
     - ``est_ready`` is the ready flop ANDed with the raw ``rst_n``, so it falls with the pin. An estimate that
       the flop still takes in the synchronizer's cycles is flushed by the table's reset.
     - ``reset_entry`` test (in the ``reset_core`` run): ``rst_n`` falls at twelve phases of a cycle with an
       estimate held valid, ``est_ready`` must be low 1 ps later and the estimate must reach the table after the
       reload; the monitor fails any ``clk`` edge with ``est_ready`` high while ``rst_n`` is low
   * - R11
     - At N = 8 a partition has about 7,500 flops, so two chains exceed 3,500 flops.
     - minor
     - The chain count follows the flop count.
     - ``scripts/scan_shift.py`` (chain lengths traced from the netlists, and a flush of every chain)

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 32 8 30 25

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - After a core reset the registers are reloaded with enables last and ``est_ready`` rises only then, so every
       partition starts before any estimate and runs on reset levels. A target for a disabled subcarrier was dropped
       by its partition, so an enable started without it.
     - serious
     - The target table lives in the target unit, outside the enable resets, and is refreshed round the broadcast
       pipeline. A partition drops samples and starts no pass until it has a target.
     - ``disable`` run (target written while disabled, in effect after enable); ``reset_core`` run
   * - S2
     - With 4 acquisition steps from equal metrics, a wrong path through the first decided symbol costs 3.36 against
       6.56 for a single error in mid-window (h1 = 0.8, alternating symbols), a loss of 2.9 dB. The 12 convergence
       steps give 5.92 at the other end.
     - serious
     - 12 acquisition and 4 convergence steps, traced back from the best final state, so both ends cost 4.64. The
       first pass starts at b = 12 and windows stay aligned to words.
     - ``python3 model/mlse_model.py`` (error counts at the first and last decided symbols for both splits)
   * - S3
     - The top's drop check sees only its own cells if the partitions carry no power, while the real grid also feeds
       32 SRAMs at 3 mW and the logic of eight partitions.
     - serious
     - The top's sign-off counts each partition at the power of its own whole run (33.56 mW, SRAMs included). The
       first top run counted the partitions at 0 W (5.44 mW for the whole die), because a timing view carries no
       power; with the setting the drop analysis reads 274 mW and 0.60%.
     - top sign-off runs signoff-1 and signoff-3, drop check

Layout review
-------------

The third review read the signed-off layout, its sign-off configuration and the run records.

.. list-table::
   :header-rows: 1
   :widths: 5 32 8 30 25

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - L1
     - Four of 30 drawn mutants survive at the partition (2, 20, 21, 26) and two at the top (5, 8), with three
       and two more among the control mutants. Each is a gap in the testbench, and an argument that no port
       sees it proves nothing.
     - moderate
     - Top mutant 8 and partition control mutant 91 are caught by stronger checks in ``reset_fabric`` and
       ``reset_both``. Partition mutants 21 and 26 are proved equal to the RTL by the equivalence checker on a
       unit of partition modules. Seven (partition 2, 20, 94, 105; top 5, 90, 103) stay open survivors with
       their arguments, because their proof attempts ended without an answer.
     - ``make mutant-proofs`` and ``mutant-proofs-selftest``; the bench report (``doc/testbench.rst``,
       Mutants); sign-off mutants check in signoff-6
   * - L2
     - The floorplan check's top scan hop bar had been raised from 180 um to 200 um after a resynthesis moved
       two end flops, so the bar followed the last run. The settings also said the shift path is timed at the
       mission clock, which the review doubted with ``scan_en`` held at 0.
     - minor
     - The stitch draws each partition's approach before the transit flops, and the bar is back at 180 um
       (longest hop 165.4 um). The plan derives both bars from the chain plan's geometry. The kit's scan flop
       keeps its SI arcs without a condition on SE, so the hops are timed in func mode too: signoff-4 lists
       the 180.0 um hop into ``u_detector_2/scan_in[0]`` at +0.556 ns in func at SS. The comments now say what
       is timed (both modes at SS and FF, with slew and load limits) and what the bar is for.
     - ``runs/place-6_top_scan_hops.rst``; floorplan check, failing at 180 um on the old stitch
   * - L3
     - The partition's port entry had no ``modes``, so in scan shift the 50% split bound against whatever
       clock the shift constraints give a port.
     - minor
     - One entry for each mode, both at 50%. The partition has the single clock ``clk``, at 1.176 ns in func
       and 10 ns in shift, and sign-off judges each mode's input and output delays at three corners.
     - partition timing run ``--only timing -v`` (input_delay/func and input_delay/shift hold at 3 corners)
   * - L4
     - The README had no row for size against the specification's about 205,000 placed cells and 32 SRAMs.
     - minor
     - A size row counts placed standard cells without fillers and taps at each level and for the bank. The
       partition is larger than its estimate at six engines, and the top's own logic smaller; nothing was
       added to reach an estimate.
     - ``make cell-count`` (``scripts/count_cells.py``) in signoff-6: partition 32,471, top 11,844, bank
       271,612 placed standard cells and 32 SRAMs; README, size table

Review of the SRAM clock gates
------------------------------

Each SRAM's clock gained a gate of its own, opened by the chip enable, to bring the partition's power back
under release 1.2's goal. The review read the plan's clock section, the RTL and clock-tree changes and both
grades' layouts of e415bb2. It worked the gate through every mode by hand and simulated the wrapper against a
bare macro for 20,000 cycles of random enables, reads, writes and ``scan_en`` pulses, in four states and from
random two-state starts, with no mismatch. The enable keeps at least 424 ps of setup at SS and 88 ps of hold at
FF. It showed three faults, none of which fails a check.

.. list-table::
   :header-rows: 1
   :widths: 5 32 8 30 25

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - G1
     - The ``ICGx4`` that replaces each SRAM's clock buffer is slower into 35 fF (67 ps against 35 ps by
       Liberty), so the SRAMs clock 39.3 to 63.7 ps after the registers' mean at SS at 850 MHz (17.5 to
       28.2 ps before) and hold repair adds about 120 delay cells a partition. The plan said the SRAM keeps
       the registers' latency.
     - minor
     - None in this layout: the plan and the flow's notes give the measured lag. A larger gate
       (``ICGx8DC``, about 40 ps) took 76 of the delay cells away in a trial layout at 850 MHz and is
       not taken yet (run record power-2).
     - sign-off slack (hold at SS, TT and FF) in run signoff-13
   * - G2
     - The SRAM's clock slew at TT rose to 67.2 ps (850 MHz) and 68.9 ps (950 MHz), over the 60 ps that
       sign-off holds register clock pins to. Sign-off does not apply that bar to macros, and the SRAM's view
       allows 227 ps.
     - minor
     - None in this layout, as for G1.
     - sign-off electrical (the SRAM's own limit) in run signoff-13
   * - G3
     - If an SRAM's clock were not driven by a gate of its own (a buffer between them, say), the clock-tree
       stage would hang the SRAM on a copied leaf buffer and leave its gate's output unused, without a
       message.
     - minor
     - The stage stops when a level that sizes SRAM gates (``macro_clock_gate_cell``) has an SRAM without one.
     - clock-tree stage, seen to stop on the netlist before the gates (run record power-2)

Review of the TARGET_P repair
-----------------------------

The register file keeps every ``TARGET_P`` write of a core reset in its copy of the target table and the
reload carries them, and that copy is now captured from the core's snapshot on the status handshake's take
cycle. The review read the mended register file, bank and handshake against the interface description and
worked cases through them cycle by cycle, with a scratch testbench of its own in the four-state simulator:
reloads of none to eight entries, 720 writes around the fall of ``rst_n`` at 16 phases, writes around the
reset's end, fabric resets during and after a core reset, and five random runs of 150 episodes of mixed
resets and writes at both grades. It showed three faults.

.. list-table::
   :header-rows: 1
   :widths: 5 32 8 30 25

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - T1
     - A second core reset before the reload is done loses the entries that the reload had carried so far:
       ``TARGET_0`` written in a reset, a second reset of 20 cycles 3 cycles after the first ends, and
       ``TARGET_0`` reads 0 after the second reload. With three entries and the second reset 28 cycles after
       the end, entry 0 was lost. The write taken just before a reset is lost the same way.
     - major
     - Every transfer of a reload carries all held writes, and they stay until three ``hclk`` cycles after the
       reload's last transfer has ended with the core out of reset, so the next reload sends them all again.
     - test ``reset_twice``
   * - T2
     - With no held write to carry, the configuration crossing's target fields came from the table copy,
       which status transfers rewrite, so the held data changed while a transfer was open (four times in
       60 ``ENABLE`` writes with estimates moving subcarrier 0 between two bins). The core ignores the
       fields then, but the crossing's rule is broken.
     - minor
     - An entry's field comes from the copy of the table only while that entry is held, and otherwise from
       the last write's registers.
     - the testbench's check of both crossings' held data, in every run
   * - T3
     - After a fabric reset alone, ``TARGET_P`` reads return entries from the first status transfer,
       before the reload is done. The register file did this before the repair too, and the interface
       description said so until the repair's own wording claimed otherwise.
     - minor
     - None in the design; the interface description again states what the bank does.
     - the review's own case (reads after a fabric reset alone); no test of the project's testbench reads
       ``TARGET_P`` before that reload is done


Review of the reload mend
-------------------------

Each transfer of the reload now carries every held ``TARGET_P`` write, and the held writes stay three ``hclk``
cycles after the reload's final transfer. The review read the register file of 4163ed8 against the interface
description and ran a scratch testbench of its own in the four-state simulator, with a table model, a read-age
checker and synchronizers that may resolve an edge late (within 0.3 ns of the edge, and in a bound model any
change): directed sweeps of each window and random runs of mixed resets, writes and estimates at both grades.
It was run again on a978487, with 2,820 random runs of 8,000 episodes, and found U1 and U3 mended and the
rest as listed. The last change, that a write taken with the link up ends the reload (U2), was checked by the
project's testbench alone.

.. list-table::
   :header-rows: 1
   :widths: 5 32 8 30 25

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - U1
     - A ``TARGET_P`` write whose data phase ends in the first ``hclk`` cycles of a core reset, before the
       register file sees it, lives in the one slot for the last write taken outside a reset. With a second
       reset at the end of the reload, a write of another entry was taken in the one cycle between the
       register file seeing the reload's end and seeing the reset, and replaced it. 56 of 972 trials at
       950 MHz lost the first entry, also on a1833c5.
     - major
     - A ``TARGET_P`` write waits until the last one is let go, so the second becomes a held write.
     - test ``reset_edge_late`` (fails at 950 MHz only without metastability)
   * - U2
     - Every write outside a reset was kept three cycles after its transfer, so a core reset up to 24 ns after
       its data phase carried it again after it had crossed. Then a write taken just after a reload with no
       entries kept the reload's three cycles.
     - minor
     - The three cycles follow only a reload's own writes, and a write taken with the link up ends the
       reload. Another write is let go one cycle after its transfer, which comes back for falls up to 15.75 ns
       after its data phase, within the 16-cycle crossing bound.
     - test ``reset_crossed``
   * - U3
     - The copy of the table took no status while entries were held, so STATUS read ready 40 cycles after
       ``est_ready`` at 850 MHz and 44 at 950 MHz (41 and 46 in the bound model after the fix, 29 and 33
       nominal), against the read age of 48.
     - major
     - The held writes sit in registers of their own and the copy takes every status.
     - reads of STATUS 48 cycles after ``est_ready`` in ``reset_reload_time``
   * - U4
     - When a core reset clears the acknowledge of an idle configuration crossing, ``send_busy`` rises while
       no transfer is open, and a configuration write in that cycle or while the link is in reset changes the
       held data. The core's end is in reset then and captures nothing. This predates the repairs.
     - minor
     - None in the design.
     - the review's random runs (every run); the testbench's held-data check never met it
   * - U5
     - A write open when ``rst_n`` falls ended at the fifth ``hclk`` edge, where the interface said the fourth,
       when the register file's synchronizer of ``rst_n`` resolved late. This predates the repairs.
     - minor
     - None in the design; the interface description states the fifth edge.
     - the review's runs with metastability
   * - U6
     - An estimate taken in the cycles after ``rst_n`` falls is written into the table for a cycle before the
       table's reset empties it. Nothing shows at the ports.
     - note
     - None.
     - the review's runs with metastability
   * - U7
     - In the bound model only, after a core reset of 18.4 cycles, the core end of the configuration crossing
       left reset while its request synchronizer still held the request from before the reset, took two
       transfers that were never sent, raised ``est_ready`` early, and the reload's real final transfer wrote
       the entries again 5.3 ns after ``est_ready`` rose. With at most one edge late, a hand count leaves
       0.2 ns at 950 MHz and 2.2 ns at 850 MHz within the 16-cycle minimum pulse. This predates the repairs.
     - minor
     - None yet; the margin of the minimum pulse at 950 MHz is thin.
     - the review's bound model only
   * - U8
     - In the bound model only, a write just after a fabric reset waited 17 ``hclk`` cycles for the reload,
       one over the interface's 16 (380 writes in the 850 MHz random runs, 7 at 950 MHz). The held writes play
       no part.
     - minor
     - None.
     - the review's bound model only
