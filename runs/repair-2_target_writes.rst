Run record repair-2: TARGET_P writes in a core reset
====================================================

Date 2026-12-26. RTL at 815e691 and 8683a02, tests at the same commits, flow at 8fc5891. The layouts of this
record are trials in scratch checkouts; the layouts that were signed off are those of run record signoff-14.

Two defects and their tests
---------------------------

Both defects sat in the register file's handling of ``TARGET_P`` writes while the core is in reset. Two tests
were written from the interface description first, chained onto existing runs, and both failed on the RTL of
b3c0e24 in both simulators (sign-off's bench passed 14 of 16 items):

=====================  ========================================================================================
Test                   Failure on the RTL before the repair
=====================  ========================================================================================
``reset_targets``      ``the write of TARGET_5 (the reset's second TARGET write, 5 cycles after the first) in a
                       core reset ended after 146 wait states, after the reset``; with 40 cycles between the
                       writes, 221 wait states
``reset_target_edge``  ``TARGET_3 written with its address phase at hclk edge 1 after rst_n fell 0.04 ns after an
                       edge: TARGET_3 reads 0x00000000, expected 0x80002813``; lost in the 7 cases at edge 1,
                       one at every phase of the fall, and kept at edges 2 and 3
=====================  ========================================================================================

Causes. The register file held a single ``TARGET_P`` write for the reload, and while the link was in reset a
second one waited for that write's transfer after the reset. A write whose data phase ended in the first
``hclk`` cycles of a core reset launched an ordinary transfer, because the fabric side sees the reset only
through its synchronizer, and the held write was cleared when the link reset found it in flight.

Three ways to keep the writes
-----------------------------

Eight held entries of 13 bits cost flops that the top's area goals did not leave, so the way they are kept was
judged on layouts of both grades and revisions (``make final-bank final-eco``, four threads a grade):

================================================  ==================  ==================  ===========
Register file                                     850 MHz base / ECO  950 MHz base / ECO  synthesis
================================================  ==================  ==================  ===========
before the repair (run signoff-13)                1,373.9 / 1,359.4   1,380.1 / 1,384.9
A: eight held entries beside the status copy      1,435.1 / 1,425.8   1,443.2 / 1,433.2   +95 flops
B: the status copy of the table holds them        1,434.8 / 1,431.1   1,390.6 / 1,380.5   +9 flops
B with power recovery at 850 MHz too              1,413.1 / 1,404.5   1,381.7 / 1,363.9
release 1.2's goal                                1,407.7             1,387.3
================================================  ==================  ==================  ===========

Cell areas in um2, counted as sign-off counts them. A costs 44.7 um2 in synthesis and B 19.4 um2, yet the
layouts of the two came out alike at 850 MHz, and the 950 MHz ones moved by 50 um2. What moved them is the
limit repair on the global routes, which buffered 1,470 to 2,810 nets into and over the partitions against
switching neighbours. Run record area-2 takes that up. B stands: a ``TARGET_P`` write in a core reset goes into
the register file's copy of the target table with a held bit, the copy is captured from the core's snapshot on
the status handshake's take cycle (the handshake now carries only the other status bits), and it takes no status
while a held write waits.

Order against estimates
-----------------------

The first version of B carried the held writes after the reload's two transfers, so with more than two of them
an estimate taken after ``est_ready`` rose could reach the table before an older held write and be overwritten.
The reload now carries the held writes one a transfer with the enables cleared, the last of them with the
enables, and ``est_ready`` rises after that. With eight entries it rose 139 cycles after the reset's end (31 to
37 with up to two), so the interface gives 32 cycles a transfer. A case of ``reset_targets`` takes estimates
for three entries written in a reset at the first edges of ``est_ready``; it passes, and a copy of the bench
that wrote the held values after the estimates failed it with 1,262 errors.

The edge test found one more fault in B: a status transfer taken in the cycle after the link reset falls
overwrote a write of that cycle (``TARGET_3 reads 0x80000000`` at one phase and edge 3). The write now wins.

Review
------

A review of 815e691 found three faults (design review, section "Review of the TARGET_P repair"). T1: a second
core reset before the reload was done lost the entries carried so far. T2: without a held write to carry, the
configuration crossing's target fields followed the status copy while a transfer was open. T3: reads after a
fabric reset return entries before the reload is done, as before the repair. 8683a02 mends T1 and T2 and
states T3 in the interface description. On 815e691 the new test ``reset_twice`` failed with 36 errors
(``TARGET_0 reads 0x00000000 once STATUS shows ready``, always entry 0 or the lone write, from a second reset
14 cycles after the first on) and the held-data check of the four-state runs failed in ten of the twelve runs
(``configuration crossing: send_data bits 213 to 201 changed while send_busy was high``). Both pass on 8683a02.

A mutant check of the top on 8683a02's RTL, with the bench of that moment (``signoff run signoff/mlse_bank.toml
--only lock,design,bench,coverage,mutants``, scratch checkout), passed and left four survivors. Three lie in
the partition's sample reader, where earlier draws left theirs. One is new: mutant 94 inverts ``write_enable &&
is_target`` in the write of entry 0 of the copy during a reset, and survived because the bench left the
written data on ``hwdata`` and the address on ``TARGET_0``. ``reset_targets`` now reads each entry and writes it
narrow with other data after its word write; a hand-made copy of the mutant fails it in both simulators
(``TARGET_0 reads 0x8001380b, expected 0x80002d1e``).

Not checked
-----------

Metastability of the synchronizers at the reset edges (resolution a cycle early or late) is argued in the RTL's
comments and the review, not simulated. The held-data check runs only in the four-state runs, because it names
the RTL's signals, which the netlists that sign-off's bench also runs do not have.
