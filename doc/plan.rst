Mezereon-MLSE plan
==================

Mezereon-MLSE is the MLSE detector bank of a 200G coherent DSP in ASAP7. One bank detects one real tributary (XI, XQ,
YI or YQ) of eight 4 GBd DP-16QAM subcarriers, so the chip holds four banks. Each subcarrier carries PAM4 soft samples
from the equalizer, and cascaded ROADM filtering leaves inter-symbol interference that is worst on the edge
subcarriers. The bank runs a four-state Viterbi detector per subcarrier on that interference and hands 2-bit symbols
to the FEC decoder. The ports and registers are given in the interface description.

The bank is a top, ``mlse_bank``, over eight copies of one hardened partition, ``mlse_detector``, placed in a row.
Partition ``u_detector_P`` serves subcarrier P. The top holds the AHB-Lite register file, the target unit on the
estimate link, and the pipelines that carry samples, targets, decisions, status and resets along the row.

Clocks, modes and resets
------------------------

============ ========= =============================== =====================================
Clock        Port      Period                          Domain
============ ========= =============================== =====================================
core         ``clk``   1.176 ns (850 MHz) in ``func``  partitions and most of the top
fabric       ``hclk``  4.0 ns (250 MHz) in ``func``    AHB-Lite slave and register file
shift        both      10 ns (100 MHz) in ``shift``    every scan chain
============ ========= =============================== =====================================

The two clocks are asynchronous. Mode ``func`` is the mission mode. Mode ``shift`` holds ``test_mode`` and
``scan_en`` at 1, and the tester drives both clock pins at 100 MHz. The slow corner is SS at 0.63 V and 100 C with
5% on-chip variation, 35 ps setup and 8 ps hold uncertainty. Hold must be met at SS and FF.

The raw resets ``rst_n`` and ``hresetn`` are asynchronous and enter through a synchronizer wrapper in their own
domain and another in the other domain. No ASAP7 scan flop has an asynchronous reset, so every other flop has a
synchronous reset or none. In ``test_mode`` the raw pin drives the reset tree so the tester controls it.

Minimum reset lengths
~~~~~~~~~~~~~~~~~~~~~

A core reset must reach partition 7 and leave every handshake end cleared. The paths run in parallel from the
pin, so the longest one sets the length.

======================================================== =================
Core reset path                                          ``clk`` cycles
======================================================== =================
synchronizer, with the asynchronous sampling              3
staged reset and enable register                          2
reset pipeline to partition 7                             8
partition reset stage and root gate                       2
total to hold partition 7 in reset                        15
======================================================== =================

The fabric side sees the core reset through its own synchronizer and clears its handshake ends within 4 ``hclk``
cycles (16 ns, about 14 ``clk`` cycles). We set the minimum at 16 ``clk`` cycles. For the fabric reset the longest
path is the stale data phase of a random power-up (3 cycles to synchronize, 1 to clear, 3 to drain), so the
minimum is 8 ``hclk`` cycles. No handshake has to finish inside a reset, because both ends are held until the
toggles are cleared and the reload repeats whatever was in flight.

Detection
---------

Each partition runs N ACS engines in lockstep on N consecutive windows of 80 trellis steps. A window starts from
equal metrics, runs 12 acquisition steps, decides 64 symbols and then runs 4 convergence steps, and is traced back
from its best final state. Window e of a pass with base b covers samples b + 64e - 12 to b + 64e + 67. The first
pass after a start has b = 12, and the next pass starts at b + 64N. So every window starts on a word boundary and
touches exactly 10 words, and samples 0 to 11 serve only for acquisition.

We first had 4 acquisition and 12 convergence steps. With equal starting metrics the wrong path into the first
decided symbol then costs little: for h1 = 0.8 and alternating symbols it is 3.36 against 6.56 for one error in
mid-window, a 2.9 dB loss. With 12 and 4 both ends cost 4.64. The model's window study shows the same in memory 2,
where the fed-back decisions start at zero (first-symbol errors 102 with 4 acquisition steps, 24 with 12, over 1,800
windows of three channels; last-symbol errors 24 in both).

Each engine decides 64 symbols every 80 + g cycles, where g is the gap between passes. The bank must decide
4 GBd / 850 MHz = 4.706 symbols a cycle for each subcarrier.

===== =============================== ====================
N     symbols a cycle at g = 0        largest gap g
===== =============================== ====================
6     4.80                            1
7     5.60                            15
8     6.40                            28
===== =============================== ====================

At N = 6 the design must run passes back to back, and it does: the reader fetches the first three words of the
next pass during the last steps of the current one.

Engine datapath
~~~~~~~~~~~~~~~

The branch metrics of a step are registered one stage ahead of the ACS. The level table keeps the tap terms
h1 A(s) and h2 A(a2) in one copy for each pass parity, so a target change between back-to-back passes never reaches
the last steps of the older pass. The ACS loop is the metric add, a four-way modulo compare and the select, plus the
feedback select of a(k-2) in memory 2. The modulo compares are 8 bits wide, because path metrics in this trellis never
spread by more than one branch metric (63), so 10-bit metrics have ample room and their differences fit 8 bits.

Sample RAMs
~~~~~~~~~~~

Samples are packed eight to a 64-bit word into a ring of 256 words (2,048 samples). Word w sits in sample RAM
w mod 2 at address w / 2. Both RAMs are single-port. In each cycle one serves the writer and the other serves
reads, and the roles swap every cycle. The writer needs at most 6/8 = 0.75 words a cycle, so a word waits at most
two cycles in its queue. An engine uses one word every 8 cycles and its words alternate between the RAMs, so each
word has a 16-cycle window with 8 read slots on its RAM, enough for 8 engines. ``model/ram_schedule.py`` runs this
schedule cycle by cycle for N = 6, 7 and 8 at 6 samples a cycle and at 4.706 and finds no starved engine and no
lost word. The least margin between a word arriving and its first use is 5, 3 and 1 cycles at N = 6, 7 and 8.

Survivors and traceback
~~~~~~~~~~~~~~~~~~~~~~~

Survivor word t holds step t of every engine (8 bits each), so N up to 8 fits a 64-bit word. Passes alternate
between the two survivor RAMs. Traceback starts in the cycle after step 79 is written, follows N states in parallel
and writes a reorder bank, which the output sequencer reads forward, window 0 first. Traceback of pass k ends about
150 cycles after the pass started and its bank drains within 8N more beats, while pass k + 2 cannot start its
traceback before cycle 240, so two banks always suffice.

Latency
~~~~~~~

The worst sample is the first decided one of a pass, because it waits for the whole pass to arrive.

=============================================================== ================ ================
Step                                                            cycles at N = 6  cycles at N = 8
=============================================================== ================ ================
top pin register, partition input register, packing, RAM write  4                4
wait for the pass's last sample (64N + 3 samples at 4.706)      83               110
start of pass after the last word, prefetch                     6                6
acquisition steps 0 to 11                                       12               12
step 12 to the first beat (ACS, traceback, reorder, output)     141              141
two collection stages                                           2                2
total                                                           248              275
=============================================================== ================ ================

The budget is 300 cycles.

Targets
-------

The target unit takes (subcarrier, power) on the estimate link, bins the power against the seven thresholds and
writes the bin's target into its table. The table has a valid bit per subcarrier and is cleared only by the core
reset. The unit broadcasts every change down the broadcast pipeline and otherwise cycles through the valid entries,
one a cycle. A partition drops its samples until it has received a target, and each pass takes the newest target
that arrived before it started. So a target written while a subcarrier is disabled, or before the enables of a
reload, is in effect when the subcarrier starts. A ``TARGET_P`` write made while the core is in reset waits in
a register of its own entry in the register file. Each transfer of the reload carries all such writes at once,
as a write mask and eight targets beside the rest of the configuration, so the reload keeps its two transfers.
The register file lets them go three ``hclk`` cycles after the reload's last transfer has ended with the core
out of reset. The core's reset reaches the register file through a two-stage synchronizer, so a reset that began
before ``est_ready`` rose is seen by then, and the next reload carries them again. The acknowledge of that
transfer toggles two ``clk`` edges before ``est_ready`` rises and takes at least two ``hclk`` edges to be seen,
while the reset takes at most three, so three cycles leave one ``hclk`` period to spare.

Sizing
------

The specification estimates 24,000 cells a partition and 12,000 at the top, with 6 to 8 engines. The
first synthesis (runs syn-1 to syn-3, at the slow corner) gave:

===== ============ ========== ============ =============================
N     cells        flops      SLVT share   cell area with 4 SRAMs (um2)
===== ============ ========== ============ =============================
6     29,623       6,335      14.4%        5,338
7     34,160       7,252      12.0%        5,938
8     38,235       8,169      11.3%        6,514
===== ============ ========== ============ =============================

An engine costs about 4,300 cells, mostly its 64 registered branch metrics. N = 6 comes nearest the
estimate, so the partition has six engines and decides 4.8 symbols a cycle at a pass gap of zero. Its
6,335 flops need two scan chains of about 3,170 each. The partition stays 23% above the estimate,
because the estimate did not count the plan's own storage, so the planned size is corrected to the
synthesized one. The top has 4,926 cells of its own (1,871 flops) against 12,000. Nothing was
added to reach either estimate.

The partition's core is sized for 54% utilization, counting cells, taps and macros:

================================================== =========
Item                                               um2
================================================== =========
synthesized cells and four SRAMs (1,445)           5,372
scan flops (6,335 at 0.073 over a plain flop)      462
taps and end caps                                  65
buffers from timing-driven placement               170
total                                              6,069
================================================== =========

6,069 / 0.54 = 11,240 um2, which gives a core of 1,793 sites by 432 rows (96.822 x 116.64 um) and,
with a 1.08 um margin, a partition of 98.982 x 118.8 um. The row count is even so that the SRAMs,
turned to put their pins on the M4 tracks, stay flush with the corners. The partition's sign-off run
measured 54.4% (run signoff-1).

Outline
~~~~~~~

Eight partitions at a pitch of 109.296 um leave channels of 10.314 um, within the 12 um limit. With a
west block of 30 um, an east gap of 4 um, a north strip of 10 um, a south strip of 12 um and the core
margins, the die is 900.288 x 143.37 um (129,074 um2), an aspect of 6.28:1. The offsets are kept on a
0.432 um step, a common multiple of the site width and the M5 track pitch, so the partitions' pins
land on the top's tracks.

Floorplan
---------

Inside a partition the data flow is north to south. The sample RAMs sit in the north corners and the
survivor RAMs in the south corners, flush with the core edges. A ``fakeram7_128x64`` has all its pins
on its left edge, so the west copies are mirrored and every SRAM faces the engines in the middle. A
soft blockage of 3.08 um along each pin edge keeps room for about five hold buffers an input.
Samples, targets, the reset and the scan ports enter on the north edge, and decisions, status and the
clock leave on the south edge, where the top's clock spine runs.

The top places the eight partitions in one row. The north strip holds the sample pin registers above
each partition and the broadcast, reset and status pipelines, one stage a pitch. The south strip holds
the decision collection. The last collection stage of partition P is held to an 8 um box centred on
x(P) + (W - x(P)) / 2, so for partition 0 it sits at x = 465.7 um. The west block (register file,
crossings, target unit, reset synchronizers) is held to a region of its own.

Clock, power and scan
---------------------

The top's tree is a spine along the south strip with a balanced tap at every partition pitch and ribs up the
channels. Each SRAM's clock passes a clock gate of its own in the SRAM wrapper, open in the cycles with the
SRAM's chip enable high. An SRAM with its chip enable low neither reads nor writes and keeps its read data, so
the gate changes nothing that the SRAM does, and an idle SRAM takes no clock edge. The SRAM's view charges its
clock pin at every edge, enabled or not, and in the workload run the survivor RAMs are enabled in 70% of the
cycles and the sample RAMs in 51% (sign-off's activity in run signoff-12). These gates join the register tree
after the tree is built, each beside the leaf driver nearest to its SRAM and fed from that driver's input. The
SRAM is then clocked 35 to 65 ps after the registers' mean at SS, and hold repair pads the SRAM inputs for
that. Clock gates are ICG cells behind
``mlse_clock_gate`` with their test enable on ``scan_en``. Each engine, the traceback and each reorder bank has a
gate, and the partition has a root gate that closes after a disable has held the partition in reset for 8 cycles.
The gate's reset stage has no reset, so the top also sends its core reset down the reset pipeline to each partition
(``bank_rst_n``), and the gate stays open while it is low. A reset stage that powered up with the gate closed
therefore still passes a core reset to every flop behind it.

Partitions use M1 rails with M5 and M6 straps and supply pins on M6. The top adds M7 straps over the whole die
and joins the partitions' M6 pins. The specification's 2% static drop is shared as 1.0% in a partition and 1.0% at
the top, with 3 mW for each SRAM. The top's run must count every partition at the power of its own sign-off run,
which includes its four SRAMs, or the top grid would be judged with its own 5,000 cells alone.

Each partition has two scan chains, so no chain is longer than 3,500 flops. Top chain c (0 to 15) threads chain
c mod 2 of partition c / 2 together with the top flops of that partition's column. It walks east from the west
block through one north-strip flop in each column it passes and walks back west the same way, so no hop crosses
the die. The west block's core flops and its fabric flops take chains 16 and 17, and no chain ends on a
synchronizer's first stage. The kit's scan flops keep SI arcs without a condition on SE, so every hop is timed
in both modes at SS and FF, but even the 180 um hops of the top's run signoff-4 kept more than 0.5 ns of setup
slack at the mission clock. The hop bar of the floorplan check therefore guards the chain plan rather than
timing. At the top the longest hop the plan needs is a row crossing of about 125 um, offset along the row by up
to half a partition width (165 um in run place-6), while a hop that skips a column is two pitches (219 um), so
the bar is 180 um. In a partition the longest hop runs about 130 um from the scan pins at the north-east corner
to the first lane of the west band below the north-west SRAM, and the bar is 150 um.

Port budgets
------------

=================================== =========== ====================== ============================
Interface                           Edge        Budget outside         Time left inside
=================================== =========== ====================== ============================
equalizer samples                   north       input 40% (470 ps)     pin register at the pin
estimate link                       north, west 40% in and out         pin register at the pin
FEC decisions                       south       output 40% (470 ps)    far collection stage to pin
AHB-Lite                            west        50% of 4 ns in and out register file beside the pins
scan                                west        40% of 10 ns           shift paths only
=================================== =========== ====================== ============================

In the ECO revision the equalizer samples and the estimate link take 50% of the core period (588 ps) outside, and
the decisions leave on the east edge with an output budget of 50%. AHB-Lite and scan keep their budgets.

RTL freeze
----------

The RTL is frozen at commit 0c858b6. The partition's whole sign-off run passes every check on that
RTL (the partition's run signoff-3), with 99.5% of lines and branches covered and 26 of 30 mutants caught, and the
top's bench reaches the coverage bar as well. The outline is frozen with it:

============================ ====================================
Item                         Value
============================ ====================================
partition                    98.982 x 118.8 um (11,759 um2), 54.4% utilized
channels                     10.314 um
die width                    900.288 um
die height                   143.37 um
die area                     129,074 um2
aspect                       6.28:1
============================ ====================================

Later RTL changes need a reason from a report, a review or a failing test.

ECO provisions
--------------

In the ECO revision the decision pins move to the east edge and the sample, estimate and decision budgets tighten
to 50%. The input pin registers already sit at the pins, so 50% holds with the frozen layout. The last collection
stage of partition P is placed at x(P) + (W - x(P))/2, where W is the die width, so its flop is at most about
half the die from either pin position, which fits the 50% output budget with buffered wire. The ECO then moves pins
and adds buffers only.

ECO revision
------------

The ECO revision, ``mlse_bank_eco``, is the base's routed top with the decision pins on the east edge and half
the core period (588 ps) outside for the equalizer samples, the estimate link and the decisions. AHB-Lite keeps
half the fabric period, and scan shift is as in the base. A stage of its own, run on the base's routed database,
moves the pins and adds, moves and sizes buffers, so the partitions, the RTL, the clock tree and the outline stay
as signed off, and at most 2,000 top cells are added, moved or resized.

The far collection stages sit on the core's south edge, so a bus running east can only pass the stages east of
its own on their north side. Partition 0's bus therefore runs northmost, and the pins follow the same order from
the south-east corner northward: ``dec_valid_7`` and ``dec_symbols_7``, then partition 6, up to partition 0. On
every third M4 track (0.144 um pitch) the 136 pins take 19.5 um of the edge, 12 um beside the south strip and
7.3 um beside partition 7. A decision path has 1176 - 588 - 35 = 553 ps inside. Partition 0's stage lies 435 um
from the edge, and five buffers bring its bus to the pin in 346 ps (``runs/eco-1_east_decisions.rst``).

The estimate inputs had the least room at 50% (13 ps in run eco-2), so the stage also resizes their repeaters,
aiming at 40 ps of slack.
