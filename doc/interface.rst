Mezereon-MLSE interface
=======================

The bank ``mlse_bank`` detects one real tributary of eight 4 GBd PAM4 subcarriers. Each subcarrier P has its own
sample input from the equalizer, its own decision output to the FEC decoder and its own detector partition
``u_detector_P``. A shared AHB-Lite register file and an estimate link set the channel model (the target) of each
subcarrier. This page gives what is seen at the ports and registers, in enough detail to verify the bank from it.

Clocks and resets
-----------------

=========== ===== ================================================================================
Port        Dir   Description
=========== ===== ================================================================================
``clk``     in    core clock, 850 MHz (1.176 ns); 100 MHz in scan shift
``rst_n``   in    core reset, active low, asynchronous to everything
``hclk``    in    fabric (AHB-Lite) clock, 250 MHz, asynchronous to ``clk``; 100 MHz in scan shift
``hresetn`` in    fabric reset, active low, asynchronous to everything
=========== ===== ================================================================================

Every input except the resets is sampled at the rising edge of its clock. The minimum reset pulse is 16 ``clk``
cycles for ``rst_n`` and 8 ``hclk`` cycles for ``hresetn``. Both may be asserted together or alone, at any time.
The plan derives both figures.

Sample inputs
-------------

=================== ===== ======== ====================================================================
Port                Dir   Width    Description
=================== ===== ======== ====================================================================
``eq_count_P``      in    3        number of valid samples this cycle, 0 to 6 (P = 0 to 7)
``eq_data_P``       in    48       six 8-bit lanes, lane i in bits 8i+7:8i; lane 0 is the oldest sample
=================== ===== ======== ====================================================================

A sample is an 8-bit two's complement soft value. The equalizer scales its output so that the main cursor is 32
LSBs per unit level, so a clean symbol of level +1 arrives as 32 and one of level -3 as -96. Lanes at and above
``eq_count_P`` are ignored. A count of 7 is outside the contract and writes no sample. There is no ready: the
bank must take every sample that the contract allows.

The equalizer's contract for each subcarrier is:

* at most 6 samples in any cycle;
* a long-run mean of 4 GBd / 850 MHz = 4.706 samples a cycle;
* bounded bursts: over any run of L consecutive cycles, at most 4.706 L + 512 samples.

Samples that arrive while the subcarrier is disabled, in reset or waiting for its first target are dropped.
Under the contract no other sample is ever dropped.

Decision outputs
----------------

=================== ===== ======== ====================================================================
Port                Dir   Width    Description
=================== ===== ======== ====================================================================
``dec_valid_P``     out   1        a beat of eight decisions is on ``dec_symbols_P``
``dec_symbols_P``   out   16       eight 2-bit symbols, bits 1:0 the oldest
=================== ===== ======== ====================================================================

A symbol code c gives the level 2c - 3, so 0 is -3, 1 is -1, 2 is +1 and 3 is +3. There is no backpressure,
and at most one beat leaves a subcarrier in a cycle. Beats leave in sample order with no gap in the sequence: the
first beat after a start of the subcarrier carries the decisions for its samples 12 to 19, the next 20 to 27, and
so on. Samples 0 to 11 serve only to settle the detector. ``dec_symbols_P`` is undefined while ``dec_valid_P``
is low.

Without contention, with samples arriving at the contract's mean rate, a sample leaves as a decision at most 300
core cycles after it entered. Within the contract, a pass is decided at most 450 core cycles after its last sample
entered.

Estimate link
-------------

==================== ===== ======== ====================================================================
Port                 Dir   Width    Description
==================== ===== ======== ====================================================================
``est_valid``        in    1        an estimate is offered
``est_ready``        out   1        the bank can take an estimate
``est_subcarrier``   in    3        the subcarrier that the estimate is for
``est_power``        in    12       band-edge power estimate, unsigned
==================== ===== ======== ====================================================================

An estimate is taken at each rising edge of ``clk`` at which ``est_valid`` and ``est_ready`` are both high. The
sender must hold the estimate and ``est_valid`` until it is taken. ``est_ready`` is low while ``rst_n`` is low,
from the moment it falls, so no estimate is taken at the first ``clk`` edge of a core reset. After ``hresetn`` falls,
``est_ready`` can stay high for up to three ``clk`` edges, and an estimate taken there is written into the table. It
is low while either side is in reset, and from the end of either reset until the register reload described below is
complete. Otherwise it is high.

An estimate is binned against the seven thresholds: the bin is the number of ``THRESHOLD_k`` registers that are
less than or equal to ``est_power``, so it runs from 0 to 7. The entry ``BIN_TARGET_bin`` becomes the target of
the subcarrier. For example, with the default thresholds 512, 1024, ... 3584, a power of 1024 falls in bin 2.

Targets
-------

A target is the channel model that a detector uses: two ISI taps and the memory choice.

=========== ======== ==================================================================================
Field       Width    Description
=========== ======== ==================================================================================
``tap1``    6        h1, signed, in sample LSBs per unit level
``tap2``    6        h2, signed, used in memory 2 only
``mem2``    1        0: memory 1 (4 states); 1: memory 2 (4 states with per-survivor decision feedback)
=========== ======== ==================================================================================

The core keeps a target table with one entry and a valid bit per subcarrier. A core reset empties the table. An
enable or disable of a subcarrier and a fabric reset leave it as it is. An entry is written by an estimate for that
subcarrier or by an AHB write of ``TARGET_P``. When both reach the table for the same subcarrier in the same core
cycle, the estimate is written first and the AHB write after it, so the AHB value stays.

A subcarrier starts only once its entry is valid. An enabled subcarrier that has never had a target drops its
samples and sends no decisions. A target written while the subcarrier is disabled is kept and is in effect when it is
enabled. A detector runs in passes of N windows (N is the engine count in ``ID``). Each pass uses the newest
target that reached the partition before the pass started, so a new target takes effect at a pass boundary and never
within a pass. The table is broadcast to the partitions one entry a cycle. Changed entries are sent in turn ahead
of the round-robin refresh of the valid entries, but while both are waiting they take every other cycle, so every
entry reaches its partition within the bound given under "Latencies", however often estimates arrive. When no
other change is waiting, a changed entry is sent in the cycle after it is written into the table and reaches
partition P at most P + 4 cycles after that write, which for an estimate is P + 7 cycles after the edge that
takes it. The broadcast travels one pipeline stage per partition along the row.

Detection
---------

For a subcarrier with taps h1 and h2, the expected level of a sample for the symbols a (newest), s and a2
(oldest) is ``32 A(a) + h1 A(s)`` in memory 1 and ``32 A(a) + h1 A(s) + h2 A(a2)`` in memory 2, with A(c) = 2c - 3.
The branch metric is ``min(63, |y - E| >> 2)`` and the trellis has four states (the newest symbol), with 10-bit
modulo path metrics. Each window of 80 steps starts from equal metrics, runs 12 acquisition steps, 64 decided
steps and 4 convergence steps, and is traced back from its best final state. In memory 2, a2 for each branch is
taken from the survivor of its predecessor state. The exact arithmetic, ties and window positions are those of the
reference model in ``model/``, and the bank must match it bit for bit.

Register map
------------

The register file sits on ``hclk``. All registers are 32 bits wide at word addresses. Only word writes
(``hsize`` = 2) change a register; narrower writes are accepted and ignored. Reads of unmapped addresses return
zero, and writes to them are ignored. Bits outside the listed fields read 0, and writes to them are ignored. A
``TARGET_P`` entry that is not valid reads 0. ``hresp`` is always OKAY.

=============== ================ ====== =================================================== ===========
Address         Name             Access Fields                                              Reset
=============== ================ ====== =================================================== ===========
0x000           ``ID``           RO     [7:0] engine count N, [15:8] version 1,             0x4D4C01nn
                                        [31:16] 0x4D4C
0x004           ``ENABLE``       RW     [7:0] subcarrier enables                            0
0x008           ``STATUS``       RO,    [7:0] overflow, sticky, write 1 to clear;           0
                                 W1C    [15:8] active; [16] ready
0x010 + 4k      ``THRESHOLD_k``  RW     [11:0] power threshold (k = 0 to 6)                 512 (k + 1)
0x040 + 4j      ``BIN_TARGET_j`` RW     [5:0] tap1, [13:8] tap2, [16] mem2 (j = 0 to 7)     0
0x080 + 4P      ``TARGET_P``     RW     write: [5:0] tap1, [13:8] tap2, [16] mem2;          0
                                        read: the same fields and [31] valid
=============== ================ ====== =================================================== ===========

``STATUS.active[P]`` is high while subcarrier P is enabled, out of reset and has its target. ``STATUS.ready`` reads
as ``est_ready`` does. ``STATUS.overflow[P]`` is set when subcarrier P had to drop a sample because its sample ring
was full, which can only happen outside the input contract. A write of ``TARGET_P`` sets the core's table entry for
P and makes it valid. A read of ``TARGET_P`` returns the core's table entry for P as last reported through the
status crossing, which refreshes about every 20 core cycles. After either reset, ``STATUS.active``,
``STATUS.ready`` and the ``TARGET_P`` reads return 0 until the first status transfer has arrived.
``STATUS.overflow`` is cleared only by a fabric reset or a write of 1, so it keeps its value through a core reset.
An overflow that arrives in the same cycle as a write of 1 to clear its bit wins, so the bit stays set.

Writes reach the core through a handshake. A word write to ``ENABLE``, ``THRESHOLD_k``, ``BIN_TARGET_j`` or
``TARGET_P`` waits while the previous such write, or the reload after a reset, is still crossing, at most 16
``hclk`` cycles. While the core is in reset nothing crosses, and such a write ends without wait states. One whose
data phase is open in the first ``hclk`` cycles after ``rst_n`` falls, waiting for a transfer, ends by the fourth
``hclk`` edge after the fall, or the fifth when the register file's synchronizer of ``rst_n`` resolves a cycle
late. The register reads its new value at once, and the reload after the reset carries it to the core. The
reload also carries the ``TARGET_P`` entries written while the core was in reset, the last value of each. Each
transfer of the reload carries all of them, so the reload takes its two transfers whatever their number, and
every such entry is in the table when ``est_ready`` rises. An estimate taken after that wins over it. A core
reset that begins before the reload is done starts it again, with all of these entries. The register file keeps
them until it is sure that no such reset began, so a core reset that begins in the first 6 ``hclk`` cycles after
``est_ready`` has risen may also start the reload again with them. A later core reset empties the table, as any
core reset does. A ``TARGET_P`` write whose data phase ended before ``rst_n`` fell and that is still crossing
then either reaches the table before the reset empties it or is carried by the reload, and which of the two is
free. Any other write ends without wait states. Reads never wait, except while the register file leaves reset.

Latencies
~~~~~~~~~

Counted in ``clk`` cycles from the end of the write's data phase, or from the edge at which the estimate is taken:

====================================================== =======
Event                                                  At most
====================================================== =======
``THRESHOLD_k`` or ``BIN_TARGET_j`` write to its use   24
``ENABLE`` write to the last beat of a disabled stream 24
estimate or ``TARGET_P`` write to the table entry      16
table entry to its partition                           26
age of a ``STATUS`` or ``TARGET_P`` read               48
end of the later reset to ``est_ready`` high           64
====================================================== =======

AHB-Lite behaviour
------------------

The slave follows AHB-Lite with ``hsel``, ``haddr``, ``htrans``, ``hwrite``, ``hsize``, ``hwdata``, ``hready``,
``hreadyout``, ``hrdata`` and ``hresp``. A transfer is taken in the address phase when ``hsel``, ``htrans[1]`` and
``hready`` are high. ``hreadyout`` is high while ``hresetn`` is low. The address phase is captured even in the first
cycle after ``hresetn`` rises, and the data phase then waits until the register file is out of reset (a read at most
3 ``hclk`` cycles, a write until the reload is done), so no access is lost. ``hreadyout`` is high from the third ``hclk`` edge after ``hresetn`` falls.

Resets
------

A core reset alone
  clears the detectors, the sample and decision pipelines and the target table, and drops ``est_ready``. Every
  partition is reset, whatever state it powered up in. No beat leaves later than 16 ``clk`` cycles after ``rst_n``
  falls. The register file keeps its values and takes writes as described under "Register map". When the reset ends,
  the fabric side sends ``ENABLE``, the thresholds and the bin targets to the core again, first with all enables off
  and then with the enables ("enables last"), and ``est_ready`` rises when that reload is done. The reload also
  carries the ``TARGET_P`` entries written during the reset (see "Register map"). Other entries stay empty until an
  estimate or a ``TARGET_P`` write sets them. The subcarriers then start again as their targets arrive.

A fabric reset alone
  returns the registers to their reset values, drops ``est_ready`` and disables every subcarrier, so that no beat
  leaves later than 16 ``clk`` cycles after ``hresetn`` falls and each partition is held in reset. An estimate
  already taken is still written into the table, and a ``TARGET_P`` write still crossing is lost. The target table is
  kept. Decision beats in flight when the enables fall are dropped, never repeated. When the reset ends, the reload
  carries the reset values to the core.

Both together
  act as a core reset followed by a fabric reset.

An enable
  starts the partition from a clean state: its sample count restarts at 0 with the first sample after its target
  has arrived, and its first beat carries samples 12 to 19. Sample 0 is the first sample that enters once the
  partition has its target. With the target already in the table it enters 8 to 48 ``clk`` cycles after the
  ``ENABLE`` write, and which sample of that window starts the stream is free.

A disable
  holds the partition in reset from the next few cycles on. ``dec_valid_P`` is masked from the cycle after the enable
  falls, so no beat is repeated or cut short.

Scan
----

=================== ===== ======== ====================================================================
Port                Dir   Width    Description
=================== ===== ======== ====================================================================
``scan_en``         in    1        shift enable, also the test enable of every clock gate
``test_mode``       in    1        1 in every test mode; the raw resets then drive the reset trees
``scan_in``         in    18       chain inputs
``scan_out``        out   18       chain outputs
=================== ===== ======== ====================================================================

In mission mode ``scan_en`` and ``test_mode`` must be held low. Chains are listed in the plan.
