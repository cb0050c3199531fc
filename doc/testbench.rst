Mezereon-MLSE testbench
=======================

One self-checking testbench, ``mlse_bank_tb``, drives the whole bank through its ports and serves both levels.
The partition's sign-off runs it with the partition's RTL inside the top, and the top's sign-off runs it as it
stands. Each run is picked by ``+test=NAME``, ends with ``BENCH PASS`` or ``BENCH FAIL`` and has a watchdog in
core cycles. The same runs pass in sign-off's two-state simulator and in the four-state simulator
(``make sim-bench``).

Structure
---------

The top module makes both clocks (``clk`` from ``+period_ns``, ``hclk`` at 4 ns with a 0.3 ns offset), drives
the resets, the estimate link and an AHB-Lite master, and instantiates the bank as ``dut``. A small interconnect
model gives ``hready`` as a bus matrix would, so the master sees the slave's wait states. The master can issue
single transfers, back-to-back pipelined transfers and an access in the first ``hclk`` cycle after
``hresetn`` rises.

Eight instances of ``mlse_tb_subcarrier`` sit on the sample and decision ports, one per subcarrier. Each reads
a case from ``tests/cases/`` and sends its samples with one of these arrival patterns:

=========== ========================================================================================
Pattern     Samples a cycle
=========== ========================================================================================
mean        4 and 5 in a fixed pattern of mean 80/17 = 4.706, with one +1/-1 burst every 51 cycles
bursts      pauses of 10 to 265 cycles, runs at 6 and runs of random counts, within the contract's
            512-sample bucket
trickle     0 to 2
saturate    6 in every cycle, outside the contract when it lasts
=========== ========================================================================================

The bursty patterns put in a count of 7 now and then, which must write no sample. The same instance checks
every decision beat as it leaves the bank.

Port monitors in the top check in every cycle that ``est_ready`` is low at every ``clk`` edge while ``rst_n`` is
low and from the third edge of a fabric reset, ``hreadyout`` is high from the third ``hclk`` edge of a fabric reset
and ``hresp`` stays OKAY. Every reset that the bench drives lasts the interface's minimum, 16 ``clk`` or 8 ``hclk``
rising edges, unless a test names a longer one. Once the bench is
armed, ``est_ready``, ``hreadyout``, the decision valids and the read data are never unknown. A beat on a
subcarrier that the bench has stopped or disabled is an error.

Two more checks watch the data that each clock-domain crossing holds for its transfer. They read the bank's
own nets, so the bench compiles them only where ``RTL_HELD_DATA_CHECK`` is defined. The four-state runs of
``make sim-bench`` define it, and CI runs them. Sign-off's bench does not, because its design check refuses a
bench that reaches inside ``dut`` outside such a block, and because sign-off also runs the bench on netlists,
which lack these names. A run without the define prints that the held data is unchecked.

=================== ==========================================================================================
Crossing            Fails when
=================== ==========================================================================================
configuration       ``u_config_crossing.send_data`` differs between two ``hclk`` edges in a row at which
                    ``u_config_crossing.send_busy`` is high
status              ``u_status_crossing.send_data`` differs between two ``clk`` edges in a row at which
                    ``u_status_crossing.send_busy`` is high
=================== ==========================================================================================

Each end of a crossing changes its data and its busy flag only at its own clock's edges, so a comparison at
those edges sees every change. The comparison is ``!==``, so data that stays unknown does not count as a
change. The first change in a test fails the run with the crossing, the changed bits and the time, and the test
prints how many changes it saw when it ends. On the register file before the mend of TARGET writes in repeated
core resets, the target value field of the configuration crossing changed under the start-up reload in ten of
the twelve runs, and many times more under the ENABLE writes of ``reset_twice``. With that register file,
``workload`` fails at cycle 46 (``configuration crossing: send_data bits 213 to 201 changed while send_busy was
high``), and ``reset_fabric+reset_twice`` fails in both of its tests, the second also on its table reads.

Checking against the reference model
------------------------------------

The cases are written by ``tests/cases/gen_cases.py`` from the bit-exact reference model in ``model/`` and are
committed with it. A case holds, for each subcarrier, the samples, the decisions under its primary target and
under an alternate target, and the targets. ``make model-check`` regenerates the cases and fails if a committed
file differs.

The checker numbers the samples it has sent since the stream started, which is sample 0 of the partition when
the stream starts after the subcarrier is active. Decision d belongs to sample d + 12, and the beats must carry
the decisions in order with no gap. A window is compared when all its 80 samples came from the case file and
none of them can have been lost to a ring overflow. There are three check modes:

=============== ============================================================================================
Mode            Each decision is compared with
=============== ============================================================================================
primary         the decision under the primary target
alternate       the decision under the alternate target (a target written while the subcarrier was disabled)
changes         both, and every pass must match one target in all its windows. That target must have been
                in force at some time between the arrival of the pass's last sample, less 64 cycles for the
                target to settle, and the pass's first beat less 80 cycles.
=============== ============================================================================================

At the end of a stream the checker requires exactly as many decisions as the sent samples complete passes. It
also measures the latency of every pass that found the decision path idle, against the 300-cycle limit, and
the decision rate from pass 2 on.

Runs
----

Sign-off allows twelve runs, so a run can chain tests (``+test=power_up+registers``). Before each later test
both resets fall and the start-up runs again as from power-up, and each test has its own watchdog.

================= ===================================================== ==================================================
Run               Drives                                                Checks
================= ===================================================== ==================================================
workload          all eight subcarriers at the mean rate, targets by    every decision, counts, latency (figure
                  estimate (odd) and TARGET write (even)                ``latency_cycles``), STATUS after the traffic
capacity          input saturated on all subcarriers until the rings    decision rate (figure ``decisions_per_cycle``),
                  overflow, streams wrapping                            decisions before the overflow, overflow flags
                                                                        where they must and may be set, their
                                                                        write-one-to-clear
registers         every register, reserved bits, narrow writes,         reset values, access rules, wait states,
                  unmapped addresses, pipelined transfers, unsorted     TARGET reads through the status crossing,
                  thresholds, an estimate against a TARGET write at     binning at and next to every threshold, the later
                  20 offsets                                            of estimate and write stays
reset_core        core reset in mid-traffic with an estimate held       est_ready low in reset, the estimate taken once
                  across reset entry, samples for partitions without    against the reloaded thresholds, registers kept,
                  a target                                              table emptied, samples without a target dropped
reset_fabric      fabric reset in mid-traffic twice, the first access   registers to their defaults, table kept, a TARGET
                  after it a read and then a write of ENABLE; a TARGET  write still crossing lost, the first access after
                  write half an ``hclk`` cycle before the first reset   reset served, enables written then come back
reset_both        both resets with an estimate held and ENABLE written  as a core reset then a fabric reset; samples that
                  in the first cycle; subcarrier 7 disabled in          reach a partition in its first cycle out of reset
                  mid-burst and enabled into a running stream           are kept
reset_crossed     a TARGET write with the bank idle, then a core reset  ``est_ready`` within 64 cycles of the reset's end,
                  of the minimum length falling 10 to 24 ns after the   the other entries 0, and where the reset fell more
                  write's data phase ended, in steps of 0.5 ns from     than 16 cycles after the data phase, the entry 0
                  eight starts within the joint period of the clocks,   at the first read after STATUS shows ready and 74
                  the odd ones 0.25 ns later, with nothing else         cycles later. After an earlier fall the entry may
                  written. Then, at the same starts, a core reset of    be kept or emptied, the same at both reads, and
                  the minimum length with no write in it and a TARGET   both outcomes are counted and printed. The write
                  write issued at the 5th or 8th falling ``hclk`` edge  in the reload ends within 16 wait states, and the
                  after its end, inside the reload, or at the 1st to    crossed writes whose entry came back are printed
                  6th falling ``hclk`` edge once ``est_ready`` is high, for each point
                  each followed by a core reset at the same 29 steps
                  after its data phase, spread over the starts (run
                  ``reset_both+reset_crossed``)
reset_sweep       each reset kind at each of 24 core cycles of a        registers, STATUS and binning after each reset
                  configuration transfer
disable           subcarriers disabled after given beats, new targets   no beat after the disable, no beat repeated,
                  while disabled, both row ends disabled at once        alternate target in effect after the enable
target_change     input saturated, passes back to back, three target    each pass on one target that was in force (mode
                  changes a subcarrier at different points of a pass    changes), both targets used
memory2           memory 2 on every subcarrier, then each stream on     every decision
                  every partition
stress            noisy and mismatched channels on every partition in   every decision, silence after a stream cut short
                  turn, mixed patterns, streams cut inside a pass, all  inside a pass, last beats exactly P cycles apart
                  subcarriers cut by one ENABLE write in a burst
test_mode         each reset kind with ``test_mode`` high               the same reset behaviour as in mission mode
power_up          both resets at their minimum from power-up, TARGET_0  no beat and no overflow bit before the stream's
                  and ENABLE written with no sample sent, then all      first real beat, STATUS exact, then every decision
                  eight, then real streams (run ``power_up+registers``)
reset_entry       ``rst_n`` falling 0.383 ns and then 1/12 to 11/12 of  ``est_ready`` low 1 ps after the fall, the
                  a period before an edge, with an estimate held valid  estimate not taken in the reset and in the table
                  from that edge (the run that chains ``reset_core``,   after the reload with [31] set
                  ``reset_entry``, ``reset_target_edge`` and
                  ``reset_edge_late``)
reset_target_edge 40-cycle core resets with ``rst_n`` falling 0.04 to   the address phase at the intended edge, at most 2
                  3.94 ns after an ``hclk`` edge, at 7 points 0.65 ns   wait states (the largest printed), the entry valid
                  apart, each with one TARGET write whose address phase with its value after the reload and 74 cycles
                  is taken at the 1st, 2nd or 3rd ``hclk`` edge after   later, no other entry valid
                  the fall (the run that chains ``reset_core``,
                  ``reset_entry``, ``reset_target_edge`` and
                  ``reset_edge_late``)
reset_edge_late   a core reset of the minimum length falling 0.3 to 3.7 ``est_ready`` low when the second reset falls and
                  ns before the address phase of a TARGET write or 0.3  high within 64 cycles of its end, both entries
                  to 0.8 ns after it, then a second one falling 0.1 to  with their values and the others 0 at the reads
                  3.85 cycles before ``est_ready`` would rise, at every after STATUS shows ready, each address phase at
                  whole cycle and four points within one, with a write  its intended edge, the first write ended by the
                  of another entry whose address phase is taken at its  fourth ``hclk`` edge of its reset and the second
                  1st, 2nd or 3rd ``hclk`` edge, in eight variants with within 16 wait states (the largest printed), every
                  other entries and starts within the joint period of   one of the 384 cases run and the failing ones
                  the clocks, each run first without the second reset   counted, the first reference unmoved after the
                  to time the rise (run chained as for ``reset_entry``) sweep
reset_write       an 800-cycle core reset with writes of THRESHOLD_0,   no wait state in the reset, each value read back
                  BIN_TARGET_1 and ENABLE 60 cycles in, and a 400-cycle at once and in use after the reload, reload waits
                  one with a TARGET_5 write (run                        of 16 ``hclk`` at most, ``est_ready`` within 64
                  ``reset_sweep+reset_write+reset_targets+              cycles of the reset's end
                  reset_reload_time``)
reset_targets     core resets of 530 and 820 cycles in mid-traffic,     no wait state in the reset, each entry written in
                  each with a TARGET write 60 cycles in and a second 5  the reset valid with its last value after the
                  or 40 cycles after it, a 670-cycle one with writes of reload and the others 0, ``est_ready`` within 64
                  all eight entries, TARGET_4 twice, and writes of      cycles of the reset's end and waits in the reload
                  THRESHOLD_6 from its end until ``est_ready`` rises,   of 16 ``hclk`` cycles at most (the longest
                  then a 450-cycle one with writes of TARGET_5, 2, 7    printed), whatever the number of entries, the
                  and 3, the three odd ones with other streams'         estimates taken at the first three edges with
                  targets, and estimates for 3, 7 and 5 held from       ``est_ready`` high and their bin targets read back
                  inside the reset, and last a 400-cycle one in which   after the status refresh and again 176 cycles
                  each entry's word write is followed by a read with    later, then every decision on the targets that the
                  other data on ``hwdata`` and a byte and a halfword    table ends with, and after the last reset every
                  write with other values (the run that chains          entry with its word write's value
                  ``reset_sweep``, ``reset_write``, ``reset_targets``
                  and ``reset_reload_time``)
reset_reload_time core resets of 200 to 400 cycles with three, five or  no wait state in the reset, ``est_ready`` within
                  eight TARGET writes 40 cycles in, then a THRESHOLD    64 cycles of the reset's end and the THRESHOLD
                  write of its own value issued at the 1st to 6th       write within 16 wait states (the largest of each
                  falling ``hclk`` edge after the reset's end, and      printed), STATUS ready at the read whose data
                  estimates for one to three of the written subcarriers phase ends at the first ``hclk`` edge at or after
                  held from inside the reset, with bin targets unlike   48 cycles from the rise of ``est_ready`` (the
                  the written values, and STATUS polled every two       earliest read of ready printed), each estimated
                  ``hclk`` cycles from the THRESHOLD write on (the run  entry with its bin target at the reads that follow
                  that chains ``reset_sweep``, ``reset_write``,         it back to back, at least 48 cycles after the
                  ``reset_targets`` and ``reset_reload_time``)          estimate, the estimates taken at the first edges
                                                                        with ``est_ready`` high, the entries without an
                                                                        estimate with their values at the first reads
                                                                        after STATUS shows ready, and after the status
                                                                        refresh the other written entries with their
                                                                        values, the rest 0
broadcast         an estimate at every edge for seven subcarriers, each the eighth starts with its kept target within
                  changing its entry; the eighth enabled with a kept    48 + 48 cycles (STATUS), and a pass that starts
                  target (case A) or written twelve times while it runs 16 + 24 cycles after a write uses it; a
                  (case B); with no other traffic, eight estimates for  pass whose last sample arrives 9 cycles after
                  subcarrier 1, each just after one for subcarrier 4    the estimate uses it (case C)
                  (case C) (run ``target_change+broadcast``)
reset_twice       core resets with TARGET_0, entries 0 to 2, all eight  ``est_ready`` low when the second reset falls,
                  written, or one write taken at the reset's first      then high within 64 cycles of that reset's end,
                  ``hclk`` edge, each ending at four points of an       each entry written in the first reset valid with
                  ``hclk`` period and followed 3, 10, 16, 20 or 28      its value and the others 0 at the first reads
                  cycles later by a 20-cycle reset with no write;       after STATUS shows ready, the lone write's address
                  before them, 60 ENABLE writes under estimates for     phase at the first edge with at most 2 wait states
                  subcarrier 0 at every edge in bins 0 and 7 (run
                  ``reset_fabric+reset_twice+reset_twice_late``)
reset_twice_late  a 60-cycle core reset with one or two TARGET writes   ``est_ready`` low when the second reset falls and
                  from its fifth ``hclk`` edge, or a 100-cycle one with high within 64 cycles of its end, each written
                  all eight, then a 16-cycle reset falling 0.1 to 9.85  entry with its value at the first reads after
                  cycles before ``est_ready`` would rise, at every      STATUS shows ready, through ``wait_target`` and
                  whole cycle and four points within one, in eight      again 74 cycles later, the others 0, the first
                  variants with other entries and other starts within   reference unmoved after the sweep, the sweep of
                  the 500-cycle joint period of the clocks (1,000       each count stopped at its first failing case,
                  cycles at 950 MHz), each run first without the second printed with its times and entries
                  reset to time the rise (run
                  ``reset_fabric+reset_twice+reset_twice_late``)
================= ===================================================== ==================================================

The power-up case that the ``power_up`` test is there for shows only from a two-state start in which a
partition's reset stage holds its gate closed. ``make reset-check-two-state`` runs the test in the four-state
simulator's two-state mode from that state, which the bench sets through the RTL's own names only there (sign-off
forbids a bench that reaches inside ``dut``), and then from random two-state starts at eight fixed seeds, together
with the reset check.

All twelve runs take 6 to 8 s together in sign-off's simulator at either grade, and none takes more than 1.8 s,
against a budget of 40 s a run. The bench's own limit of 200 us of simulated time, there for a stopped clock, is
close for two runs: ``reset_both+reset_crossed`` reaches about 165 us at 950 MHz and the run that chains
``reset_edge_late`` about 124 us.

Six of the checks depend on exact timing, and the bench derives that timing from what it sees at the ports:

* In ``reset_fabric`` the TARGET write's data phase ends at an ``hclk`` edge and ``hresetn`` falls at the next
  falling edge. The write would need one more ``hclk`` edge to launch and about four core cycles to cross, while
  the core end of the crossing enters reset about four core cycles after ``hresetn`` falls, so the write is lost
  with at least one core cycle to spare.
* In ``reset_both`` only subcarrier 7 has a table entry, so the target unit sends it in every cycle. The bench
  disables the subcarrier in mid-burst, and the last beat dates the fall of its enable (the two collection
  stages). It writes the enable again 147 ``hclk`` periods later, which is exactly 500 ``clk`` periods, so that
  transfer crosses in the same number of core cycles and the enable rises 500 cycles after it fell. The
  partition samples its pins from the second edge after that (its reset stage, then its pin registers), and the
  stream starts so that its first 6 samples arrive at that edge. Starting one cycle earlier makes the bench fail
  on the unchanged design, because those samples arrive while the partition is still in reset.
* In case C of ``broadcast`` every entry is valid and nothing else changes the table, so a change of entry 1 is
  sent ahead of the refresh and is in partition 1 at most 7 + 1 cycles after its estimate is taken. Because
  entry 4 changed just before, the round-robin of changes has to wrap to find entry 1. The bench holds the
  stream one sample short of each pass and sends that sample so that it arrives 9 cycles after the estimate,
  and the pass must then use the new target. On the unchanged design the target is in the partition's pin
  register 8 cycles after the estimate and the pass starts 7 cycles later. A change that waits for the
  refresh instead can be up to 16 cycles late, because the refresh then takes every other cycle over eight
  entries. The eight changes are therefore taken at every second cycle of a 16-cycle round, so that they meet
  the refresh at each point of it.
* A case of ``reset_twice`` tests something only if the second reset falls before ``est_ready`` rises, so the
  bench fails a case in which it rose first. The interface bounds the reload only from above. The reload of
  one entry took 30 to 36 cycles at 850 MHz and 33 to 40 at 950 MHz, so the 28-cycle case has 2 cycles to
  spare at 850 MHz. Whether the fabric sees a short gap between the two resets depends on where its edges fall,
  which is why the first reset ends at four points of an ``hclk`` period. For the lone write, ``rst_n`` falls
  at the first falling ``clk`` edge from 0.1 ns after a rising ``hclk`` edge, which is before the next falling
  ``hclk`` edge, where the master puts out the address, so the address phase is taken at the first rising
  ``hclk`` edge after the fall.
* The second reset of ``reset_twice_late`` must fall in the last cycles before ``est_ready`` would rise. Each
  variant therefore runs first without it to time the rise, and each case repeats the variant a whole number of
  joint periods of the two clocks later (500 ``clk`` cycles at 850 MHz, 1,000 at 950 MHz), where the same start
  gives the same reload. Whether the acknowledge of the reload's last transfer arrives before the fabric sees
  the second reset depends on where the first reset falls in that period. At 850 MHz the register file before
  the mend of this test lost entries only for starts at cycles 286 to 288 of the 500 (a scan of all 500 starts),
  so the variants are shifted to put one of them there (``ORIGIN_SHIFT``). That window moves if the reload's
  timing changes. At 950 MHz most starts lost entries.
* ``reset_edge_late`` times its second reset the same way. Its first write is taken in the first ``hclk``
  cycles of a core reset, before the register file sees the reset, and the second write must be taken in the
  one cycle in which the register file has seen the reload's last transfer end but not yet the second reset.
  Without metastability that cycle exists only at some phases of the clocks, which the variants spread over
  their joint period. On the register file before its mend the test failed 46 of its 384 cases at 950 MHz and
  none at 850 MHz, where the clock ratio fixes the reload's phase.
* ``reset_crossed`` counts a write as crossed when the reset falls more than 16 cycles, the interface's bound
  for a write to reach the table, after its data phase. A write that crossed sooner and came back after an
  earlier fall would not be caught. Its second group issues the write from the 5th or 8th falling ``hclk``
  edge after a core reset without writes ends, or from the 1st to 6th falling edge after ``est_ready`` is
  first seen high, so those points move by up to an ``hclk`` period between starts. On the register file of
  a978487 crossed writes came back at the two reload points and the first three after ``est_ready``.

Mutants
-------

The sign-off command draws 30 mutants over all modules and 20 in control logic at each level. Every survivor
of the whole runs signoff-3 (partition) and signoff-4 (top) is listed below; the release run signoff-6 left the
same survivors (see the end of this section). A survivor
is answered by a run that now catches it, by an equivalence proof, or it stays open with the argument for why no
port can see it.

Equivalence proofs
~~~~~~~~~~~~~~~~~~

A mutant that no port can see is proved equal to the original by the equivalence checker. ``make mutant-proofs``
(``scripts/mutant_proofs.py``) copies the RTL into ``build/mutants/proofs/``, writes the mutant into the copy
and proves the changed unit against a netlist of the original unit, from a reset of ``rst_n`` and with every
output compared in every cycle. The netlist is first proved against the original RTL, so the two proofs
together show the mutant equal to the original. The checker's command lines are in ``tools/``.

A unit is a set of partition modules wired as in the partition, with everything else that reaches them left
as a free input (``tb/mlse_proof_units.sv``). Outputs that agree for every input sequence also agree inside the
partition, whatever the rest of it does, so a proof on a unit holds at the partition's ports.

================ ================================================= ====================================
Unit             Modules                                           Free inputs
================ ================================================= ====================================
``fetch``        RAM phase flop, pass scheduler, sample reader     written words, pass ready, RAM data
``sample``       sample writer and the fetch unit                  sample counts and data, pass ready,
                                                                   RAM data
``pass``         fetch unit and decision path (scan off)           written words, RAM data, targets
================ ================================================= ====================================

A proof that ends without an answer is no proof, and the mutant stays open. ``make mutant-proofs-open`` repeats
those attempts, and fails (exit 2, "mutant proofs NOT PASSED") while any of them stays undecided, so that its
output is never read as a pass. Run with ``MUTANT_WALL=20`` on the partition's mutant 20 it printed ``OPEN
mlse_detector-20`` and exited 2. ``make mutant-proofs-selftest`` runs the bad input, the partition's mutant 17 (the odd
sequencer's ``last_engine`` inverted, which the bench catches), and passes only if the checker finds the
difference.

Survivors of the last whole runs
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The runs named in the last column are the sign-off command's runs of this change, ``signoff run
signoff/mlse_detector.toml --only bench,coverage,mutants -j 4 --out build/signoff/mut_mlse_detector`` and the
same for ``mlse_bank`` (``mut_mlse_bank``). The times of the proofs are from ``make mutant-proofs``, and those
of the open attempts from ``scripts/mutant_proofs.py --mutant KEY`` with ``MUTANT_WALL=600``, as
``make mutant-proofs-open`` runs them.

.. list-table::
   :header-rows: 1
   :widths: 10 5 25 43 17

   * - Level
     - No.
     - Change
     - Verdict now
     - Shown by
   * - partition
     - 2
     - ``ram_held[0]`` clears in every cycle but the ones that its clear condition names, so it is
       set only in the cycle after its pass starts
     - open. ``ram_held`` only gates a pass start. A pass lasts 80 cycles, so a pass that reuses a
       survivor RAM starts at least 160 cycles after the pass that wrote it, and that pass's
       traceback issued its last read 150 cycles after its start (83 cycles to the first read, then
       67 reads). The original's hold has therefore always ended when a start is possible, and the
       changed ``pass_ready`` differs only while a pass runs, when no pass can start. The attempt on
       the ``pass`` unit ended without an answer after 509 s.
     - survives mut_mlse_detector; ``make mutant-proofs-open``
   * - partition
     - 20
     - ``data_valid`` stuck at 1 in the write condition of ``buffer[1][2]``
     - open. The extra write happens only while a sequencer waits at engine 1 of a word in slot 2
       because that word is not written yet. It has issued engine 0's word for the same slot, so the
       slot's old word is used up, and the stale data lands two cycles after engine 0's word. A pass
       starts only once all its words are written, so engine 1's own word lands before any step
       reads the slot. The attempt on the ``sample`` unit ended without an answer after 367 s.
     - survives mut_mlse_detector; ``make mutant-proofs-open``
   * - partition
     - 21
     - ``g_fetch[1].slot[0]`` inverted at its flop's output, its own hold path included
     - proved equivalent on the ``fetch`` unit (EQUIVALENT, exit 0, 26 s). The bit toggles in every
       cycle in which the register is not loaded, so it reads right in every cycle of the odd RAM
       phase, the only cycles in which the odd sequencer's slot is read or loaded.
     - ``make mutant-proofs``
   * - partition
     - 26
     - ``g_fetch[1].due_step[7]`` stuck at 0 in ``lead_step >= due_step``
     - proved equivalent on the ``fetch`` unit (EQUIVALENT, exit 0, 7 s). Bit 7 needs ``next_pass``
       with an index of 6 or more. The odd sequencer enters the next pass at index 1 and can reach
       index 3, but leaves index 3 only once that pass runs (``lead_step`` is at most 79 + 20 = 99
       during a pass, below 104), and then ``next_pass`` is clear.
     - ``make mutant-proofs``
   * - partition (control)
     - 91
     - ``rst_n || local_rst_n`` stuck at 0 in the root gate's enable, so the gate reopens two edges
       after the partition's reset ends and its first edge out of reset is lost
     - caught by ``reset_both``: the samples that reach the partition in its first cycle out of
       reset are dropped, and every decision after them is off by 6 samples
     - mut_mlse_detector
   * - partition (control)
     - 94
     - ``data_engine == 5`` stuck at 1 in the write condition of ``buffer[5][1]``
     - open. ``buffer[5][1]`` also takes the words of engines 0 to 4 for slot 1. A sequencer fills a
       slot for engines 0 to 5 in that order, and only once the slot's old word is used up, so
       engine 5's own word lands last and before any step reads it. The attempt on the ``sample``
       unit ended without an answer after 365 s.
     - survives mut_mlse_detector; ``make mutant-proofs-open``
   * - partition (control)
     - 105
     - ``fetch_index[1] != 4'd1`` becomes ``!= 4'd0``, so a pass start no longer waits for the odd
       sequencer
     - open. The original waits while the odd sequencer is at word 1 with fewer than four engines
       done. A pass starts only once words b to b + 49 of its base b are written. When the stream
       sets the start, word 49 comes at least 8 words (over 10 cycles) after word 41, the last word
       1 that the sequencer needs, and it issues one engine every 2 cycles. With passes back to back
       it may start word 1 at step 68 and has issued all six engines by step 79. The attempt on the
       ``sample`` unit ended without an answer after 412 s.
     - survives mut_mlse_detector; ``make mutant-proofs-open``
   * - top
     - 5
     - ``data_engine[2]`` stuck at 1 in the write condition of ``buffer[4][2]`` of ``u_detector_5``
     - open. ``buffer[4][2]`` also takes engine 0's words for slot 2, which the sequencer issues
       before engine 4's own, so the argument of the partition's 94 holds. The attempt on the
       ``sample`` unit ended without an answer after 353 s.
     - survives mut_mlse_bank; ``make mutant-proofs-open``
   * - top
     - 8
     - the next value of ``u_config_crossing.take_q`` inverted, in reset and out of it, so the core
       takes the register file's values in every cycle
     - caught by ``reset_fabric``: a TARGET write still crossing when ``hresetn`` falls reaches the
       table
     - mut_mlse_bank
   * - top (control)
     - 90
     - the partition's 105, in ``u_detector_7``
     - open, with the argument and the attempt of the partition's 105
     - survives mut_mlse_bank
   * - top (control)
     - 103
     - bit 3 of ``g_fetch[0].index``'s next value inverted outside reset, in ``u_detector_7``
     - open. The bit toggles in every cycle in which the index is not loaded, so the index reads
       right in the even RAM phase, where the even sequencer decides. In the other phase only
       ``even_done`` reads it, and index 0 then reads as 8, so ``even_done`` can rise early for word
       0 of the next pass. As for 105, a start never waits for ``even_done``: word 49 comes at least
       9 words after word 40, the last word 0, and with passes back to back word 0 is done by step
       72. The attempt on the ``sample`` unit ended without an answer after 413 s.
     - survives mut_mlse_bank; ``make mutant-proofs-open``

Four of the open attempts were repeated with a budget five times as long, ``THREADS=2 MUTANT_WALL=3000
scripts/mutant_proofs.py --mutant KEY``, each in a build folder of its own. Each again ended INCONCLUSIVE (exit
2): the partition's 2 after 2,269 s, 20 after 1,656 s and 105 after 1,918 s, and the top's 103 after 1,848 s.
The checker's message was in each case that it found no relation between the two designs' registers, so a still
longer budget is not expected to decide them; an invariant that the checker could use would have to carry the
arguments above, which span a whole pass. The partition's 94 and the top's 5 were not repeated.

Of the eleven, two are now caught, two are proved equivalent and seven stay open. The sign-off command's own
figures count the proved ones as survivors, because it does not read these proofs:

======================= ============ ========== ============ ==========
Figure                  partition    partition  top          top
                        signoff-3    mut run    signoff-4    mut run
======================= ============ ========== ============ ==========
mutants, all            26 of 30     26 of 30   28 of 30     29 of 30
mutants, control        17 of 20     18 of 20   18 of 20     18 of 20
lines covered           99.5%        99.5%      99.7%        99.7%
branches covered        99.5%        99.5%      99.7%        99.7%
bench runs, simulator   2.3 s        2.9 s      2.9 s        3.7 s
======================= ============ ========== ============ ==========

With the two proofs, 28 of 30 of the partition's drawn mutants are caught or proved equal, and 18 of 20 of its
control mutants.

The release run signoff-6 (commit 02c90bf, ``runs/signoff-6_release_run.rst``) drew the same mutants and listed
the same survivors: partition 2, 20, 21, 26, 94 and 105, and top 5, 90 and 103. Its figures are 26 of 30 and 18
of 20 at the partition (86.7% and 90.0%), 29 of 30 and 18 of 20 at the top and at the ECO revision (96.7% and
90.0%), with 99.5% of lines and branches covered at the partition and 99.7% at the top. Its ``make
mutant-proofs`` proved 21 and 26 again, and its self-test did not prove the bad input.

The 950 MHz grade's runs signoff-7 (``runs/signoff-7_grade_950.rst``) ran the same bench and cases, unchanged,
with the core clock at 1.052 ns (sign-off hands the grade's period to the bench as ``+period_ns``). Every bench
run passed, with 4.8 decisions a cycle and a latency of 246 cycles, and the draw listed the same survivors:
partition 2, 20, 21, 26, 94 and 105, and top 5, 90 and 103, for 86.7% and 90.0% at the partition and 96.7% and
90.0% at the top and the ECO revision, with 99.5% of lines and branches covered at the partition and 99.7% at
the top. The mutant proofs work on the RTL alone, so those of release 1.0 stand for the grade.

The run signoff-12 (7d3f59e, ``runs/signoff-12_repairs.rst``) drew the partition's mutants again and left
the same survivors, 2, 20, 21, 26, 94 and 105 (26 of 30 and 18 of 20). The top's RTL had changed, and its
draw left 5, 90, 103 and a new one, 12, in the target unit's round-robin of changed entries
(``first_dirty``, entry 1 taken as 3 when the round-robin wraps): the change then waits for the refresh,
which still delivers it within the 26 cycles of the interface description. Case C of ``broadcast`` was
added for it after that run (0776d47). With it ``signoff run signoff/mlse_bank.toml --only
coverage,mutants -j 4`` (run mut_final) catches 12, for 29 of 30 and 18 of 20 with 99.7% of lines and
branches covered, and case C fails with the mutant written into the RTL by hand (``subcarrier 1: pass 2
used the alternate target, but only the primary was in force``).

The run signoff-13 (511e5a4) drew the mutants of both grades again, on the RTL in which each SRAM's clock
passes a clock gate of its own. The partition's draw at each grade left the same survivors, 2, 20, 21, 26, 94
and 105 (26 of 30 and 18 of 20), and held one new mutant, 10, which holds the chip enable of
``u_survivor_ram_0`` at 1 where it enters the macro (``ce_in``), behind the new gate. Sign-off set it aside by
rule, without proof, and drew another in its place, because it changes only a RAM's pins while the RAM is
idle. The gate still follows the true enable, so outside scan shift the macro takes no clock edge in the
cycles where the mutant differs. At all four tops, both revisions at both grades, the ``target_change`` and
``broadcast`` run caught 12, and the draw left 5, 90 and 103 (29 of 30 and 18 of 20). Lines and branches
were covered at 99.5% in the partition and 99.7% at the top, and every bench run gave 4.8 decisions a cycle
and a latency of 246 cycles.

On the register file with the mend of TARGET writes in repeated core resets, a draw of the top's mutants left 94
(control), ``write_enable && is_target`` inverted in the write condition of ``table_target_q``. Sign-off changes
the RTL as it is read, with the loop over the entries unrolled, so the condition is inverted in entry 0's copy
alone. In a core reset that entry then takes the target field of ``hwdata`` in every cycle in which the last
address phase's word index has 0 in its low three bits and no TARGET write is in its data phase, and it skips the
TARGET_0 write itself. After such a write the bench used to leave ``haddr`` on TARGET_0 and the written value on
``hwdata`` until the reset ended, so the entry still ended with the right value. The last case of
``reset_targets`` was added for it: each entry's word write is followed by a read with other data on ``hwdata``
and by a byte and a halfword write of other values, which the register file must ignore. With the mutant written
into the RTL by hand, the case fails in sign-off's simulator and in the four-state one (``TARGET_0 reads
0x8001380b, expected 0x80002d1e``, the halfword write's value), and the same run without the case passes on it in
the four-state simulator. The same inversion in every entry's copy is caught already by the 670-cycle reset of
``reset_targets``, because the THRESHOLD_6 writes from its end start while the link reset is still low, and index
10 lands in entry 2 (``TARGET_2 reads 0x80000e00``).

The run signoff-14 drew the mutants of both grades again. The partition's RTL is unchanged, and its draw at
8683a02 left the same survivors at each grade, 2, 20, 21, 26, 94 and 105 (26 of 30 and 18 of 20), with 10 set
aside by rule as in signoff-13. The tops were drawn at 1d788d5, on the register file that keeps every
``TARGET_P`` write of a core reset for the reload. All four tops, both revisions at both grades, drew the same
mutants with the same verdicts, numbered afresh, and left 4, 91 and 107 (29 of 30 and 18 of 20). These are the
5, 90 and 103 of the earlier draws, on the same lines and conditions: ``data_engine[2]`` stuck at 1 in the
buffer write of ``u_detector_5``, bit 0 of the constant in ``fetch_index[1] != 4'd1`` in ``u_detector_7``, and
bit 3 of ``g_fetch[0].index``'s next value in ``u_detector_7``. Their verdicts in the table above therefore
stand. The register file's 94 of the previous paragraph (``write_enable && is_target`` inverted in the write of
``table_target_q``) was drawn again under the same number, and at all four tops the run that chains
``reset_sweep``, ``reset_write`` and ``reset_targets`` caught it. The target unit's 12 was caught by the
``target_change`` and ``broadcast`` run as before. Lines and branches were covered at 99.5% in the partition
and 99.7% at the top, and every bench run gave 4.8 decisions a cycle and a latency of 246 cycles.

The run signoff-15 drew the mutants of both grades again at f38e482. The partition's RTL is unchanged, and its
draw left the same survivors at each grade, 2, 20, 21, 26, 94 and 105 (26 of 30 and 18 of 20), with 10 set aside
by rule. The tops were drawn on the register file that keeps the ``TARGET_P`` writes of a core reset in registers
of their own, ``held_target_q``, and whose copy of the target table takes every status transfer. All four tops
drew the same mutants with the same verdicts and left 4, 90 and 103 (29 of 30 and 18 of 20), again on the lines
and conditions of the earlier 5, 90 and 103, so their verdicts in the table above stand. The register file's 94 of
signoff-14 has no counterpart in this RTL. The write of entry 0's table copy during a reset, which that mutant
changed, is gone, because a TARGET write in a core reset now goes to ``held_target_q`` and ``table_target_q`` is
written only by status transfers. In this draw 94 is a mutant of ``u_detector_0`` (``step_valid`` stuck at 0 in
the level table's load condition), and ``disable`` catches it. The draw held two mutants of the register file, a
constant bit of the THRESHOLD address decode (11) and ``hready`` stuck at 1 where the address phase is taken
(108), and ``power_up+registers`` caught both. The target unit's 12 was caught by the ``target_change`` and
``broadcast`` run as before. Lines and branches were covered at 99.5% in the partition and 99.7% at the top, and
every bench run gave 4.8 decisions a cycle and a latency of 246 cycles.
