Trial synthesis and the choice of FIT_LANES
===========================================

The whole RTL was synthesized at FIT_LANES = 2, 3 and 4 with the flow constraints, the slow corner, the
registers kept and the units kept as modules (``make synth FIT_LANES=L``). The cells of each unit come from
the unit table that the synthesis script writes. Macros are not counted.

Two trials decided the design's size. The first, on the fit as first written, gave 154,000 cells at L = 2,
184,000 at L = 3 and 216,000 at L = 4. A fit lane was 6,900 cells and a fit engine without its lanes 16,000,
against 5,500 to 6,500 and 5,000 in the plan. The fit was then rebuilt without losing any function (summation
by parts in the engine instead of r and r^2 multipliers in every lane, narrower sums and weights), and the
timing fixes and the synthesis trade-off followed. The table below is the second trial, on commit cbfa89c.

Cells per unit
--------------

==============================================  ========  ========  ========
unit                                             L = 2     L = 3     L = 4
==============================================  ========  ========  ========
fit lanes with their weight tables (4 L)          16,204    24,320    32,490
fit engines without lanes (4)                     67,372    74,295    71,930
corrections with calibration collars (6)          14,738    14,692    14,677
frame buffers with collars (4)                     4,612     4,315     4,134
tracker with plan and history collars              8,513     8,574     8,517
result                                             2,977     2,997     2,979
packet                                             2,300     2,349     2,268
dose                                                 967       948       950
TAP, BIST, synchronisers, top                        688       682       682
total                                            118,371   133,172   138,627
==============================================  ========  ========  ========

Decision
--------

- L = 2 comes nearest 105,000 cells and is the smallest legal value, so the block is built at L = 2.
- At L = 2 the block is 13% over the requirements' figure. The fit engines' divider, multiplier and moment
  registers make up most of it, and they are needed at any L. The plan's size is corrected to the measured
  figure. Nothing was added or removed to reach a size.
- The synthesis trade-off (a free period, 1% of it worth 1% of area) added about 5% of cells and took the
  estimated total negative slack from -1642 ns to -33 ns.
