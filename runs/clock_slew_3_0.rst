The clock wire rule of release 3.0
==================================

Release 2.1 left the project's clock slew check failing at one pin, 0.318 ns against the constraints' 0.3 ns at
the slow corner (plan, Release 3.0, Clock slew). These runs derived the rule that replaced the builder's own
slew aim as the bound, and checked it on the filled, extracted layout. Each table below comes from
``scripts/clock_nets.tcl`` on the run's final database and SPEF at the slow corner, func mode: every net of the
clock network with its driver, loads, routed wire (from the router's wire, vias left out), a spanning-tree price
over its pins and the worst slew at its loads. The project's check (``make clock-slew``) read the same pins in
every mode at the slow and fast corners.

Runs
----

=======  ===================================================================  ==========  =========  ==========
run      change                                                               worst slow  worst fast nets over
                                                                                                     0.22 ns
=======  ===================================================================  ==========  =========  ==========
clk30-1  release 2.1's RTL in the mainline, release 2.0's flow                0.449       0.254      39
clk30-2  rule after both builder calls and once over every tree, aim 0.25 ns  0.213                  0
         (100, 300, 700, 1,400, 1,900 and 150 um)
clk30-3  as clk30-2, buffers after gates named without escapes                0.213                  0
clk30-4  lengths by the method of the plan, aim 0.22 ns (buf_2 400, buf_4     0.298                  3
         800 um)
clk30-5  the rule again after global routing, on routed lengths from the      route stage failed
         router's guides
clk30-6  the rule again after global routing, on the spanning-tree price,     0.264                  4
         resized tree cells free to move
=======  ===================================================================  ==========  =========  ==========

- clk30-1. The worst pin was ``clkbuf_1_1_0_u_tracker__00172__region_32/A`` at 0.449 ns: a buf_4 of the slot-0
  entry gate's region copy drove two loads 596 um apart by their spanning tree, but the router laid 1,826 um round
  the history SRAMs, since over a macro only Metal5 is free and it runs east to west. 2 nets passed 0.3 ns and 39
  passed 0.22 ns; 948 of the 5,666 nets were driven by buf_1, 66 of them over 100 um. The table of this run gives
  the rule's lengths (plan, Clock slew): wires in 50 um bins by routed length, worst load per bin and driver.
- clk30-2 and clk30-3. The rule resized 37 drivers after the gated subtrees and 25 after the taps' trees, and put
  a buffer after 8 gates; the log gate's subtree took a buf_4 after the gate (304 um, 0.099 ns) and a buf_8 in
  place of its first buf_4 (1,216 um, 0.166 ns). Worst 0.213 ns at the slow corner on ``clk_top_10_net``, the
  top's quadrant leg. The first of the two named the gates' new buffers after the gate's escaped instance name,
  and sign-off's SPEF reader stopped at ``g_plane\_0\__...``; clk30-3 drops the escapes. Sign-off's slack,
  electrical and clocks groups on clk30-3: setup +0.640 ns, hold +0.086 ns, clocks 40 of 40.
- clk30-4. With longer lengths for buf_2 and buf_4, a buf_1 leaf of ``clk_tap_12`` came out at 181 um of wire and
  0.298 ns: at the tree step it was priced under 100 um, and timing repair and legalization then moved its
  registers. The rule therefore runs once more after global routing.
- clk30-5. Pricing by the router's guides (the longer side of each guide box) counted every gcell and layer
  change, resized 810 drivers and buffered 140 gate outputs, and the tree cells that repair holds in place could
  not move to make room for their larger selves: the fill step's placement check found 37 overlaps. Dropped.
- clk30-6. The rule after global routing prices by the spanning tree, and a resized tree cell is freed to move.
  It resized one driver; the leaf of clk30-4 stayed within its length. Worst 0.264 ns at the slow corner on the
  region-32 copy's first buffer of the slot-1 entry gate, a buf_8 whose two loads lie on either side of the two
  stacked history SRAMs: the price counts a detour round the nearer side (about 950 um), and the router went
  round further (1,790 um). It is the only net over 0.25 ns and stays under the limit.
