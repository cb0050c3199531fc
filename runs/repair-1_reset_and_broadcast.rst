Run record repair-1: reset, estimate-link and broadcast repairs, laid out at both grades
========================================================================================

Date 2026-12-25. Tests at b297961, RTL at f2093b4, flow at 30da327. Figures from
``signoff run ... --only`` on the layouts that ``make final-bank final-eco`` (both grades, four threads
each) built from 30da327, unless another run is named.

Four defects and their tests
----------------------------

The testbench was changed first (b297961): every reset at the interface's minimum (16 ``clk``, 8 ``hclk``),
``est_ready`` checked low at every edge while ``rst_n`` is low, and four tests chained onto existing runs,
because sign-off allows twelve. Each failed on the RTL of that commit:

================  ============================================================================================
Test              Failure on the RTL before the repair
================  ============================================================================================
``power_up``      only from the two-state start with partition 0's gate closed (``make reset-check-two-state``):
                  ``subcarrier 0: dec_valid while the subcarrier is stopped or disabled (symbols 69bb)``, and
                  STATUS ``0x00010101`` where ``0x00010100`` was due
``reset_write``   ``the write of THRESHOLD_0 in a core reset ended after 229 wait states, after the reset``;
                  the TARGET_5 write after 110
``reset_entry``   ``est_ready is 1 1 ps after rst_n fell 0.383 ns ahead of a clk edge``; the estimate taken at
                  edge 1 and ``TARGET_0 reads 0x00000000 ... expected 0x80013c09``, at every phase
``broadcast``     ``STATUS reads 0x00010000 95 cycles after subcarrier 3 was enabled, with an estimate at every
                  edge``; in case B ``no pass of stream 0 on subcarrier 7 used the target written to it``
================  ============================================================================================

In sign-off's bench 10 of 16 items passed on that RTL, every four-state run failed (``est_ready`` high at
edges 1 to 3 of a core reset), and the two-state check failed on the given state and on random seeds 2, 3, 4
and 8 (``est_ready``). Eight random seeds did not hit the closed gate itself, which about one start in a
thousand gives.

Causes and repairs (f2093b4):

* The partition's reset stage (``local_rst_n``, ``reset_hold``) has no reset. Powered up at 0 with the
  partition's reset low, it held the root gate closed, and nothing in the gate enable followed a bank reset.
  The core reset now travels down the reset pipeline beside the enables to a new partition input,
  ``bank_rst_n``, which holds the root gate open while it is low.
* The register file's link reset held ``pending_q`` at 1 through a core reset, and every word write to a core
  register waited for it. While the link is in reset, writes now end at once and the reload carries them.
  One ``TARGET_P`` write is held for the reload; a second one in the same core reset waits for the first to
  cross. Eight held targets would have cost about 50 um2 of the top, more than the area goals leave.
* ``est_ready`` came from a flop reset by the synchronized reset, so it stayed high for three edges. The port is
  now that flop ANDed with the raw ``rst_n``, which the crossings check accepts, since the raw reset reaches no
  flop but the synchronizers. Estimates that the flop still takes are flushed by the table's reset.
* The broadcast took the lowest dirty entry ahead of any refresh. Changes now go round-robin and alternate
  with the refresh while both wait. From an entry's write to partition 7's pin register this takes at most
  26 cycles (16 selections, head, eight stages, pin register).

After the repair sign-off's bench passes 16 of 16 at both levels, ``make sim-bench`` 12 of 12, ``make
reset-check`` and all 17 runs of ``make reset-check-two-state``.

Layout
------

The flow needed three changes (30da327):

* Scan hop bar. The top's bar is back at the plan's 180 um. Two hops over it came from flops that global
  placement left over a partition and legalization moved out, one from a column whose north-strip flops all
  lie at one end. The stitch now judges each column on the flops' landing places, 5 um inside the bar (see
  ``flow/README.rst``, scan). Longest hops: 165.1 um at 850 MHz (into ``u_detector_7`` from the south strip),
  148.3 um at 950 MHz. The partition's stitch is byte-identical.
* The 950 MHz partition's clock-tree stage stopped on its own check: limit repair had left a scan-enable net
  of 82 loads behind one BUFx8. Such a net's eastern half now moves to a copy of its driver.
* The tops came out over release 1.2's area goals (1,418.3 and 1,415.6 um2 against 1,407.7 and 1,387.3):
  the router's hold repair on sign-off's parasitics put 868 and 858 delay cells on about 400 sample inputs to
  mend 40 and 106 ends (with a margin of 0 ps it still put 794). The stage now pads only the ends below its
  margin, one ``HB1xp67`` each. At 3 ps sign-off then read -0.6 ps on ``est_power[6]`` at 950 MHz, where the
  router had read +3.0 ps, so the margin is 8 ps. The ends below it are all inputs: 77, 5, 227 and 23 pads.

==================  ==========  ==========  ===========  ============  ======================
Configuration       Setup SS    Hold FF     Cell area    Power, mW     Hold cells (repair)
==================  ==========  ==========  ===========  ============  ======================
mlse_detector       +44.9 ps    +11.2 ps    4,650.8      33.717        525 (509)
mlse_detector_950   +37.8 ps    +9.9 ps     4,692.6      36.158        481 (424)
mlse_bank           +198.0 ps   +11.4 ps    1,369.0      274.98        1,970 (1,242)
mlse_bank_eco       +61.5 ps    +11.4 ps    1,386.9
mlse_bank_950       +61.5 ps    +4.7 ps     1,370.8      295.09        2,681 (1,408)
mlse_bank_eco_950   +14.8 ps    +11.7 ps    1,357.2
==================  ==========  ==========  ===========  ============  ======================

The ECO revisions added, resized and moved 651, 285 and 284 instances at 850 MHz and 426, 330 and 276 at
950 MHz, and ``frozen`` passed. The bank places 271,058 standard cells at 850 MHz (32,594 a partition, 10,306
at the top) and 273,448 at 950 MHz (32,841 and 10,720).

The tops' power is that of the whole run signoff-12 (run record signoff-12), with each partition counted at
its own sign-off figure.

Partition power
---------------

The partitions draw 33.717 and 36.158 mW, over release 1.2's goals of 33.58 and 35.89 mW, and the tops,
which count eight of them, 274.98 and 295.09 mW against 273.83 and 293.05 mW. Three trials on the 850 MHz
partition, each in a scratch checkout, laid out and judged with ``signoff run --only power``:

======  =====================================================================  ==========
Trial   Change                                                                 power, mW
======  =====================================================================  ==========
--      as committed (f2093b4, 30da327)                                        33.717
e1      the root gate without the bank's reset term (the defect back)          33.562
e2      power recovery keeping 10 ps of setup, not 25                          33.721
e3      the bank's reset loads ``reset_hold`` with ones, and the gate opens    33.618
        for those eight cycles once the reset ends, not through the reset
======  =====================================================================  ==========

The repair costs about 0.15 mW of the workload: the partition is now clocked while the bank's core reset
lasts, which in the testbench's workload run is about 20 of its 2,957 cycles. Gated power (SRAM clocks,
registers and the clock tree, about 18 mW) rose by 0.064, 0.054 and 0.038 mW against e1. Every level needs
its gate open for at least eight edges of a reset, and no stage without a reset can bound that time at
power-up, so a bounded pulse cannot replace the level; e3 shortens the open time to those eight edges and
saves 0.10 mW, which is not enough either, and it was not taken. Recovery with less setup kept found
nothing more (e2). Without the term the partition is still 0.14 mW over power-1's 33.42 mW. The
testbench's shorter start-up gives 0.02 mW of it (33.700 mW with the old testbench, 33.717 mW with the new
one, on the same layout); the rest comes with the new layout. The goals are missed by 0.14 mW (0.4%) at 850 MHz and
0.27 mW (0.7%) at 950 MHz.

A surviving mutant
------------------

The whole run signoff-12 drew a new top mutant in the repaired broadcast selection, 12: ``first_dirty`` takes
entry 1 as 3 when the round-robin of changes wraps, so that change waits for the refresh. It survived, since
the refresh still delivers within the interface's 26 cycles. Case C of the ``broadcast`` test (0776d47) checks
what the interface now states for a lone change, P + 7 cycles from the estimate to partition P: eight
estimates for subcarrier 1, each just after one for subcarrier 4, with the pass's last sample 9 cycles after
the estimate. On the design the target is in the pin register after 8 cycles. With the mutant written into
the RTL by hand the run fails (``subcarrier 1: pass 2 used the alternate target, but only the primary was in
force``, four of eight passes). ``signoff run signoff/mlse_bank.toml --only coverage,mutants -j 4`` on 0776d47
(run mut_final) then caught 12: 29 of 30 and 18 of 20, with 99.7% of lines and branches covered; the
survivors are 5, 90 and 103, as in release 1.1.

Unchecked here
--------------

* The whole sign-off runs; they are in run record signoff-12.
* e3 was judged for power alone, at 850 MHz alone; its reset behaviour was not simulated.
* Eight random two-state starts do not reach the closed-gate state; only the given state does.
* A second ``TARGET_P`` write in one core reset still waits until the reload has carried the first.
