The clk tree of release 2.0
===========================

Release 2.0 builds the top of the ``clk`` tree with the flow's own script (``flow/clock_top.tcl``) and leaves
only the trees below 16 taps to the tree builder (plan, section Top of the clk tree). Every run below was read
with the clock report on the routed layout, extracted, in func mode. Skew and insertion are at the slow corner
over the design's ``clk`` flops unless a line says otherwise.

Structure
---------

A buf_16 beside the port drives the trunk to the centre of the core, a buf_16 for each quadrant drives its
1,100 um leg, and a buf_16 for each region drives its tap, a buf_16 at the centre of the region's sinks. The
gates are copied per region (81 to 84 copies), the gated subtrees are built first, the deepest gates get early
roots of their own on their quadrant's buffer (at most four a quadrant), the builder builds the taps' trees, a
root whose builder tree hangs more than 8 loads on it gets copies beside it, and the roots are balanced to the
latest by delay cells and sizes. The first split is the trunk's four quadrant buffers, and the chains have 4
lockup latches (2 in release 1.2).

Runs
----

clk-1 to clk-7 ran on release 1.1's placement without spares while the structure was found. clk-8 to clk-10 ran
on release 2.0's own placement without spares, and the layout runs with the spares of the final flow.

=========  ===============================================================  ========  =========  ==============
run        change                                                           skew ns   mean ns    other
=========  ===============================================================  ========  =========  ==============
clk-1      16 taps on a bare star net                                                            roots unbalanced
clk-2      64 taps, one buffer a node driving four branches                           taps 1.46  slew 0.3 to 0.4
clk-3      repeaters every 600 um on the top                                          taps 1.05  taps flat
clk-4      one quadrant driver for four taps, early roots on the trunk                           slew to 0.65
clk-5      first whole run: quadrant buffers, region buffers, taps           0.271     1.956
clk-6      delay cells while a root is 0.08 ns early                         0.233     1.926
clk-7      root sizes buf_16, buf_8 or buf_4 only                           0.197     1.923      fast 0.169
clk-8      gates copied per region, release 2.0's placement                 0.209     1.800      fast 0.114
clk-9      roots balanced with offsets from a global route                  0.208     1.794
clk-10     builder skew limit 0.05 ns in place of 0.15 ns                   0.329     1.733
layout-2   spares in place, spare flops clocked                             0.448     1.764
clk-11     builder without buf_1, sink slew aim 0.25 ns                      0.320     1.917      40 deep roots
clk-12     lockup latch clocks within 150 um                                0.318     1.771
layout-3   net names apart from cells, roots split after the balance        0.358     1.949      38 deep roots
layout-4   at most 8 early roots                                            0.303     1.780
layout-5   at most 4 early roots a quadrant                                 0.397     1.832
layout-7   spare clocks tied, hold repaired to 0.2 ns                        0.381     1.656
layout-8   roots split before the balance, hold to 0.15 ns again            0.328     1.723      111.1 mW
layout-9   builder slew aim 0.5 ns                                          0.341     1.783
layout-10  builder without buf_8 and buf_16 below the taps                   0.467     1.947      99.6 mW
layout-11  as layout-10, builder slew aim 0.2 ns (the closing layout)       0.384     2.023      fast 0.154
=========  ===============================================================  ========  =========  ==============

- clk-9. Global routing of the built tree moved every root's estimate by +0.072 to +0.094 ns, evenly, while
  extraction moves them by up to 0.1 ns apart, so it gave the balance nothing to correct. Dropped.
- clk-10. A tighter limit on the builder made its trees worse, not better. Dropped.
- layout-2. A lockup latch took its clock from a free leaf 560 um away (``clkbuf_leaf_65_clk_tap_32``, 917 um of
  wire), which put 0.41 ns of slew and 0.25 ns of latency on that leaf's eight registers. Sign-off's groups
  slack, electrical, clocks and structure then failed: the structure check could not read the netlist, because
  the top's nets had the names of their cells (``clk_early_0``), the timer read those nets without parasitics
  (the tap's output at 0.67 ns against 1.06 ns extracted), and so hold at the macro inputs missed by 0.14 ns at
  the fast corner; the taps drove up to 23 loads against the fanout limit of 8; and the latch's leaf broke
  sign-off's clock slew of 150 ps at the typical corner (276 ps). The nets were renamed, the latch takes a gated
  leaf within 150 um first, and a root with more than 8 loads gets copies.
- layout-3. With no single gate far deeper than the rest, the rule for early roots picked 38 gates, 21 in one
  quadrant, whose buffer then drove 25 loads. The cap per quadrant keeps that buffer at 8.
- layout-3 to layout-5. A root split after the balance came out up to 0.18 ns early, since its load was shared
  out after it had been balanced. layout-8 splits first and balances a root with its copies.
- layout-6 (not in the table) tied the spare flops' clocks and ran sign-off's constraint check: 40 of 40 passed.
  As sinks, the spare flops had joined the leaves near them and widened their spread.
- layout-7. Hold repair to 0.2 ns put hold cells on the chain links, and the scan wiring rose to 5.06%.
- layout-8 passed sign-off's slack, electrical, clocks, structure and placement groups (setup +0.649 ns, hold
  +0.112 ns), but its builder trees held 3,371 buf_16, 0.153 mm2, so the workload came to 111.1 mW (clock network
  28.1 mW) and the cell area without the spares to 2.061 mm2. Neither a slew aim (layout-9) nor a cell list for
  the builder changed that (clk-13: a list of buf_2 to buf_8 still gave 2,591 buf_16 leaves, since the second
  call resizes the first call's cells). With buf_8 and buf_16 barred while the builder runs (layout-10) the
  clock network fell to 16.6 mW, the workload to 99.6 mW and the cell area to 1.9475 mm2, at the cost of a
  deeper and wider tree. Sign-off's slack and electrical groups passed on it, but setup came to +0.216 ns
  (``u_tracker/dose_sum[20]`` to ``spot_dose[18]``, the spot-dose add), under the +0.5 ns target.
- A first closing run on layout-10's commit (48e5c76) was stopped after sign-off's clocks group failed: 56
  register clock pins had 150 to 156 ps of slew at the typical corner, over sign-off's 150 ps, since the builder
  aimed at 0.5 ns. Allowing buf_8 again left 159 pins over by the project's own reading. Aiming at 0.2 ns
  (layout-11) left none over (0.134 ns worst at the typical corner) and brought global-route setup to +0.643 ns,
  with a deeper tree again. The closing run, signoff-10, is this configuration.

What decides the skew
---------------------

On layout-8, every root's midpoint was within 0.03 ns of the latest at the placement estimates, and the routed
means of the roots and their copies spread from 1.614 to 1.818 ns. Each root's own spread was 0.03 to 0.16 ns.
Release 1.2's builder tree had the same two parts (0.277 ns). The balance of the roots works on estimates that
the routed tree misses by up to 0.1 ns a root, either way, so the routed skew stays at 0.2 to 0.45 ns from run
to run, above the 0.15 ns target. A balance on the extracted tree, after routing, as an ECO stage, is what the
runs point to next; it was not built in this release.

Release 1.2 against release 2.0
-------------------------------

Both columns are the clock report of the closing run's routed layout, extracted (release 1.2: signoff-9's
layout read again with this release's report; release 2.0: signoff-10), func mode.

==============================================  ==========================  ==========================
figure                                          release 1.2                 release 2.0
==============================================  ==========================  ==========================
clk skew over the flops, slow                   0.270 ns                    0.384 ns
skew of free and of gated flops, slow           0.216, 0.251 ns             0.284, 0.359 ns
clk skew, fast                                  0.103 ns                    0.154 ns
mean and worst insertion, slow                  2.205, 2.335 ns             2.023, 2.231 ns
mean and worst insertion, fast                  0.967, 1.015 ns             0.919, 0.996 ns
cells from the port to a flop                   11 to 13                    9 to 13
single-fanout buffers above the gates           116 in 102 chains           460 in 323 chains
tree cells: builder's, the top's, gates         4,852, none, 239            4,991, 98, 320
macro advance, slow (mean)                      0.612 ns                    0.782 ns
worst hold at the macro inputs, slow            +0.240 ns                   +0.410 ns
worst clock pin slew, slow (clock slew check)   0.214 ns                    0.318 ns, over 0.3 ns
workload clock network, load script             18.1 mW                     17.3 mW
==============================================  ==========================  ==========================

The single-fanout buffers of release 2.0 by the cell they drive: 124 chains (190 cells) end on a single gate,
the early roots with their delay cells among them; 51 (52) on a single register, where the builder's clusters
end; 148 (204) on other buffers, the region buffers, the roots' delay cells and the builder's delay ahead of free
leaves; and 2 (14) on the macro branch, whose series buffers set the advance. The longest chain is five cells,
the macro branch's root with its four delay buffers.

What failed or went unchecked
-----------------------------

- The skew target of 0.15 ns was met in none of the runs. The mean insertion of 1.75 ns was met only with the
  builder's larger buffers (layout-7 1.656 ns, layout-8 1.723 ns), whose power and area missed their targets.
- clk-13 (a cell list for the builder) was read at the tree stage only; it was not routed.
- The runs before layout-8 were judged by the clock report and a part of sign-off, not by a whole sign-off.
