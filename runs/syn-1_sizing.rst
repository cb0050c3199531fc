syn-1 to syn-3: first synthesis and the engine count
=====================================================

The specification estimates 24,000 cells a partition and allows 6 to 8 engines. We synthesized the
partition at each engine count with the project's synthesis script at the slow corner
(``make synth-detector`` for N = 6, ``make sizing`` for all three).

===== ============ ========== ============ ========================
N     cells        flops      SLVT share   area (um2, with 4 SRAMs)
===== ============ ========== ============ ========================
6     29,623       6,335      14.4%        5,338
7     34,160       7,252      12.0%        5,938
8     38,235       8,169      11.3%        6,514
===== ============ ========== ============ ========================

Each engine costs about 4,300 cells, most of them the 64 registered branch metrics and their
subtract-and-saturate datapaths. N = 6 comes nearest the estimate and still decides 4.8 symbols a
cycle at a pass gap of zero, against the 4.706 needed, so N is set to 6. The partition is still
23% over the estimate. The estimate did not count the plan's own storage (6,335 flops at N = 6),
so we corrected the planned size instead of cutting function: 29,623 cells and a core of
96.8 x 116.4 um at 54% (see the plan, Sizing).

The top synthesizes to 4,926 cells of its own (1,871 flops), against an estimate of 12,000. Its
pipelines and register file are all that it holds, and nothing was added to reach the estimate.

Not checked here: timing after placement (see place-1 onwards). The slack figures are the synthesis
tool's own estimate of the layout.
