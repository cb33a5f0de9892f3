Trial synthesis and the choice of FIT_LANES
===========================================

The whole RTL was synthesized at FIT_LANES = 4, 3 and 2 with the flow SDC, the slow corner and
the registers kept (``make synth FIT_LANES=L``). The cells of each unit come from
``build/synth/L<L>/unit_cells.tsv``. Macros are not counted.

Cells per unit
--------------

==============================================  ========  ========  ========
unit                                             L = 2     L = 3     L = 4
==============================================  ========  ========  ========
fit lanes with their weight ROMs (4 L lanes)     55,444    83,440   111,616
fit engines without lanes (4)                    64,040    66,736    70,548
corrections with calibration collars (6)         14,236    14,364    14,228
frame buffers with collars (4)                    4,470     4,114     3,980
tracker with plan and history collars             7,145     7,181     7,171
result                                            4,864     4,848     4,853
packet                                            2,209     2,213     2,221
dose                                                842       857       843
TAP, BIST sequencer, synchronisers, top             725       722       712
total                                           153,975   184,475   216,172
cell area (um2)                               2,064,302 2,429,623 2,810,004
==============================================  ========  ========  ========

A lane is about 6,930 cells (the plan estimated 5,500 to 6,500). A fit engine without its lanes is
16,000 cells at L = 2 (the plan estimated 5,000): its divider (4,460), multiplier (3,610), root
(690), cut ROM (220) and the control with the moment registers (7,030). The result FIFO (4,860)
and the tracker (7,150) are also above the plan's share.

Decision
--------

- L = 2 is the level nearest 105,000 cells, and it is the smallest legal value. It gives 154,000
  cells, 47% over the target and just above the 150,000 cells that sign-off fits at 130 nm.
- The layout runs at L = 2, the default of the make include.
- A build at high effort gave 150,402 cells for L = 2 and a worse estimate of the clock, so the
  flow keeps medium effort.

Open
----

- Getting to 105,000 cells needs smaller fit engines, not fewer lanes: the engines without lanes
  are 42% of the block at L = 2.
- Synthesis misses the clock by 1.2 ns by its own estimate at L = 2, on the fit engines' reciprocal
  into the lanes' argument registers (``g_plane[0].u_fit_engine/reciprocal[3]`` to
  ``g_lane[0].u_lane/argument_low_2[22]``). While one path misses this far, synthesis relaxes the
  whole clock and builds slow adders elsewhere, so this path is the first to mend.
