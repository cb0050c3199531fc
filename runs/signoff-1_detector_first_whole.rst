signoff-1 and signoff-2: first whole sign-off of the partition
===============================================================

Signoff-1 judged the first routed partition (route-2). Layout, timing, LVS and the drop passed,
and four checks failed:

::

  FAIL  electrical   slew/func/SS: 2 pins over; worst hold3531/Y 0.4423 ns (at most 0.32), hold3532/Y 0.4246 ns
                     port_buffers: 5 ports meet logic with no buffer or pad between: in_count[0], in_count[1],
                     in_count[2], scan_out[1], tgt_valid
  FAIL  clocks       slew/func/TT: 93.945 ps (at most 60), u_decision_path.write_address[0]$_DFFE_PP_/CLK; 37 of 6335 pins over
  FAIL  drc          rule/V1.S.3: 51 of 'Min. corner-to-corner spacing between two V1 instances, both without a
                     5 nm M2 end-cap : 30nm'; stock blocks have none
  FAIL  mutants      all: 66.667 % (at least 85), 20 of 30 caught

The two slow hold buffers (``HB1xp67``) drive write data bits that both survivor RAMs share, so
each net runs from one south corner of the die to the other. Hold repair at global routing put
them in after the last slew repair. The flow now repairs slew and load once more after every hold
repair.

The five ports reached logic directly. The clock tree stage now gives every switching port a
``BUFx2`` of its own before repair.

The clock slew came from the SRAM hookup. Both survivor RAMs had been joined to the same leaf net,
43 um from its driver, and the 37 registers on that leaf saw 94 ps at the typical corner. Each SRAM
now gets its own clock buffer beside the nearest leaf driver, fed from that driver's input.

The V1 markers lay on the M5 strap lines, 5.4 um apart (x = 12.132, 17.532, 22.932 um and so on).
The grid joined M1 rails to M5 through via stacks whose M2 landing was only a via pad, and signal
vias beside them broke the corner rule, which the router's LEF rules do not hold. The grid now has
an M2 rail over every M1 rail, as the platform's own grid has, so the stacks get a continuous M2
end cap. The rails also lowered the drop.

Signoff-2 judged route-3, the layout with these four changes:

=======================  =====================  =====================
figure                   signoff-1 (route-2)    signoff-2 (route-3)
=======================  =====================  =====================
setup slack (ns)         +0.060                 +0.066
hold slack (ns)          +0.0095                +0.0118
clock slew at TT (ps)    93.9 (limit 60)        passes
slew faults at SS        2                      0
ports without buffer     5                      0
V1.S.3 markers           51                     0
VDD / VSS drop (%)       0.80 / 0.74            0.61 / 0.59
cell area (um2)          4,674.2                4,662.6
wire length (um)         178,660                177,458
power (mW)               33.5                   33.6
mutants caught           20 of 30               20 of 30
=======================  =====================  =====================

Signoff-2 passed 26 checks and failed only ``mutants``, which belongs to the bench and is listed
in ``signoff/pending``. The drop is static, with 3 mW for each SRAM, against the partition's limit
of 1.0%. Signoff-2 ran with ``--record`` and wrote its figures to ``runs/signoff.csv``.

The DRC deck runs on 36 of the die's 120 windows. Two more draws on the route-3 layout
(``--only drc --seed 2`` and ``--seed 3``) passed as well, with no marker outside the rules that
stock blocks break. Windows that none of the three draws took remain unchecked.
