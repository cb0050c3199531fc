Run record repair-3: TARGET_P entries of a core reset and the reload
====================================================================

Date 2026-12-26. RTL at 4163ed8, a978487 and f38e482, tests at a926cbf, 9eb187f and 6dbb7cb, flow at bf6e58e.
The layouts of this record are those of ``make final-bank final-eco`` in the project's checkout at both grades,
four threads each; the signed-off layouts, of f38e482, are those of run record signoff-15.

Two defects and their tests
---------------------------

Both sat where run record repair-2 had left the register file. Entries written in a core reset were lost when a
second core reset began in the last cycles of the reload, and with more than two entries the reload took one
transfer an entry beyond two, longer than the 64 cycles and 16 wait states that the interface description gave
before that repair. Two tests were written from the interface description and chained onto existing runs, and
the limits of ``reset_targets`` and ``reset_twice`` went back to 64 cycles and 16 wait states whatever the
number of entries. On the RTL of a1833c5, four-state simulator at 850 MHz:

=====================  ========================================================================================
Test                   Failure on the RTL before the mend
=====================  ========================================================================================
``reset_twice_late``   ``one TARGET write in a 60-cycle core reset (variant 4), then a second reset 1.350 cycles
                       before est_ready would rise: TARGET_1 reads 0x00000000 once STATUS shows ready, expected
                       0x8000110c``, and both entries of the two-write set; at 950 MHz the one- and two-write
                       sets failed at their fourth case
``reset_reload_time``  ``18 cases, est_ready rose at most 138 cycles after the reset's end (limit 64), the
                       configuration write waited at most 40 hclk cycles (limit 16)``
``reset_targets``      ``est_ready rose 139 cycles after a core reset with nine TARGET writes, limit 64``
``reset_twice``        ``est_ready rose 136 cycles after the second reset (8 TARGET writes ...), limit 64``
=====================  ========================================================================================

Causes. The register file took the reload's last transfer as carried once its acknowledge arrived while
``core_reset_n``, the core reset synchronized into ``hclk``, was still high, which it stays for up to three
``hclk`` edges after ``rst_n`` falls. The core's reset then emptied the table, and the next reload carried
nothing. And each transfer carried one held entry.

First mend (4163ed8)
--------------------

The configuration crossing gained an eight-bit write mask and eight targets (95 more bits of held data), so
each transfer of the reload carries every held entry, and the reload keeps its two transfers. The held writes
stay three ``hclk`` cycles after the reload's final transfer has ended, with ``core_reset_n`` high all along.
The acknowledge toggles two ``clk`` edges before ``est_ready`` rises and reaches the register file two or three
``hclk`` edges later, while a reset that began before the rise reaches it within three, so three cycles leave a
period to spare at 250 MHz. All four tests passed, and the reload took at most 37 cycles at 850 MHz and 40 at
950 MHz, with at most 13 wait states.

Review and second mend (a978487)
--------------------------------

A review of 4163ed8 (design review, section "Review of the reload mend") ran a scratch testbench with
synchronizers that may resolve an edge late, directed sweeps and 160 random runs of 1,500 episodes at both
grades. It found one more way to lose an entry, which a1833c5 had too, and two faults that the first mend
brought:

* A TARGET write whose data phase ended in the first ``hclk`` cycles of a core reset, before the register file's
  link reset, lives in the one slot for the last write taken outside a reset. A second reset at the end of the
  reload let a write of another entry be taken in the one cycle between the register file seeing the reload's
  end and seeing the reset, and it replaced the first. A TARGET write now waits until the last one is let go.
* Every write outside a reset was kept three cycles after its transfer, so a reset up to 24 ns after its data
  phase carried it again. The three cycles now follow only a reload.
* The copy of the table took no status while entries were held, so STATUS read ready 40 cycles after
  ``est_ready`` at 850 MHz and 44 at 950 MHz, against the interface's read age of 48, and more with every
  synchronizer late. The held writes now sit in 104 flops of their own, and the copy takes every status.

Two more tests failed on 4163ed8 and pass on a978487:

=====================  ========================================================================================
Test                   Failure on 4163ed8
=====================  ========================================================================================
``reset_edge_late``    ``TARGET_4 at the start of a core reset (variant 5), then a second reset 0.100 cycles
                       before est_ready would rise with TARGET_2 at its hclk edge 1: TARGET_4 reads 0x00000000
                       once STATUS shows ready, expected 0x80003709``, 46 of 384 cases at 950 MHz; none at
                       850 MHz, where the clock ratio fixes the reload's phase
``reset_crossed``      ``after TARGET_2 written 17.00 ns (16.16 cycles) before a core reset (start 2): TARGET_2
                       reads 0x8001310d once STATUS shows ready, expected 0, because the write had crossed``, 60
                       of 116 late falls at 950 MHz and 68 of 84 at 850 MHz
=====================  ========================================================================================

``reset_reload_time`` also reads STATUS 48 cycles after ``est_ready`` rose. It passed on 4163ed8 as on a978487,
where STATUS first read ready at most 35 cycles after the rise at 850 MHz and 39 at 950 MHz.

Second review and third change (f38e482)
----------------------------------------

The review ran again on a978487, with 2,820 random runs of 8,000 episodes and new directed cases, and found the
lost entry and the read age mended. One case of the returning write was left: a TARGET write taken during a
reload without entries, or in the first cycles after ``est_ready``, still got the reload's three cycles and came
back for resets up to 23.5 ns after its data phase, beyond the 16-cycle crossing bound. Such a write waits for
every write that the reload carried, so taking it now ends the reload. A second group of ``reset_crossed``
failed on a978487 (``TARGET_0 reads 0x8001261e once STATUS shows ready, expected 0, because the write had
crossed``, 33 of 88 crossed cases at 850 MHz and 32 of 120 at 950 MHz) and passes on f38e482. The review's
remaining rows, none of them brought by these changes, are U4 to U8 of the design review.

Layouts
-------

The two mends added 95 bits of crossing and 104 flops of held writes to the west block. All four tops stayed
under release 1.2's area goals (cell areas in um2 as sign-off counts them):

============================================  ==================  ==================
Top                                           850 MHz base / ECO  950 MHz base / ECO
============================================  ==================  ==================
signoff-14 (RTL of 8683a02)                   1,316.4 / 1,346.0   1,215.7 / 1,248.0
first mend (4163ed8)                          1,270.7 / 1,302.9   1,284.3 / 1,309.0
second mend, flow of bf6e58e (a978487)        1,315.4 / 1,356.1   1,314.0 / 1,349.1
third change, flow of bf6e58e (f38e482)       1,327.1 / 1,372.5   1,351.0 / 1,358.9
release 1.2's goal                            1,407.7             1,387.3
============================================  ==================  ==================

The second mend's 950 MHz layout stopped in detailed placement on an unclean ``check_setup``::

  [WARNING STA-3792] a model cannot know that these pins switch as one: u_detector_0/bank_rst_n,
  u_detector_0/scan_in[0].

The west block flop that heads partition 0's scan chain also drove its ``bank_rst_n``. The stitch already kept
such flops off the approaches and transits of the other partitions, and now keeps them off a chain's head too.
The 850 MHz top and both partitions came out byte for byte the same with that change. The next layouts failed
sign-off's electrical check on constant outputs, which ``buffer_ports`` leaves out and whose drivers were
synthesis's own ``HB1xp67`` buffers far from their pins::

  fail slew/func/SS: 1 pins over; worst _08754_/Y 0.3392 ns (at most 0.32)           (950 MHz)
  fail slew/func/SS: 2 pins over; worst _08808_/Y 0.3289 ns (at most 0.32), ...      (850 MHz)

The top's clock-tree stage now moves each such driver beside its pin as the port buffer (eight at each grade).
Scratch sign-offs of the four tops (crossings, slack, clocks, electrical, constrained, structure and frozen)
then passed on the layouts of both RTL versions:

=======  ====================================  ====================================
RTL      850 MHz base, ECO: setup / hold (ns)  950 MHz base, ECO: setup / hold (ns)
=======  ====================================  ====================================
a978487  +0.228 / +0.013, +0.087 / +0.013      +0.037 / +0.011, +0.008 / +0.010
f38e482  +0.170 / +0.011, +0.055 / +0.011      +0.006 / +0.011, +0.010 / +0.009
=======  ====================================  ====================================

Setup at SS, hold at FF.

The 950 MHz top's own flat timing on f38e482 read +5.8 ps of setup at the base and +9.8 ps at the ECO. Its ECO
changed 932 instances, and the 850 MHz one 1,071. The 950 MHz base's slack came from +37 to +6 ps between two
layouts that differ by one term of the register file.

Not checked
-----------

The release window after a reload is derived for the specified clocks, 250 MHz against 850 or 950 MHz, and
holds while ``hclk`` runs at less than two thirds of ``clk``'s frequency; other ratios were not simulated. Metastability was
modelled only in the review's scratch testbench. ``reset_edge_late`` can show its defect only at 950 MHz
without metastability, and ``reset_crossed`` judges a write as crossed by the interface's 16-cycle bound, not
by when it crossed.
