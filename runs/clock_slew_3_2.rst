Clock slew of release 3.2
=========================

A run of commit fd489ea (release 3.1) from a clean checkout showed one clock pin over the constraints' clock-path
slew limit of 0.3 ns at the slow corner in every mode: ``clkbuf_2_0__f_u_tracker__00168__region_32/A`` at
0.3131 ns. Sign-off's verdict does not show it, and the project's clock slew check, which read the flow's own
extraction, gave 0.256 ns. This record gives what was measured on that layout and the trials that led to the
flow change of release 3.2. Each trial ran the flow at THREADS=8 in the working checkout from the synthesized
netlist of fd489ea; the placed and tree databases (``3_place.def``, ``4_cts.def``) of every trial equal those of
release 3.1 by SHA-256, so only the route stage and its clock balance differ.

Release 3.1 rebuilt
-------------------

The layout of fd489ea built again on this machine (final DEF SHA-256 prefix 69ec73e8c3a66956). The clock slew
check on OpenROAD's extraction of the final DEF at sign-off's RC corners (``scripts/extract_parasitics.tcl``) fails
at the slow corner in func, bist, jtag, shift and capture with 0.313 ns at that pin, and passes at the fast
corner with 0.233 ns; the routed database before fill reads the same. Pins over 0.25 ns at the slow corner:

::

   0.313  clkbuf_2_0__f_u_tracker__00168__region_32/A   buf_8   net clknet_1_0_0_u_tracker__00168__region_32
   0.282  clk_top_10/A                                   buf_16  net clk_port_buffer_net (designed top)
   0.281  clk_top_11/A, 0.280 clk_top_00/A, 0.279 clk_top_01/A   (same net)
   0.268  clkbuf_0_u_result__0004__region_22/A           buf_16
   0.259  clk_top_11_33/A and four more on clk_top_11_net

The net is driven by the tree builder's ``clkbuf_1_0_0_u_tracker__00168__region_32`` (buf_16) at (1702.6,
865.6), west of the history SRAM column (``u_dose_history`` and ``u_fit_history`` at x = 1778.9 um). Its two
loads stand above and below the column at (1991, 1276) and (1993, 660), so their middle falls on the SRAMs, where
no cell can stand; the buffer stands beside the column, and 100 um below the middle of its loads as well. Its output slew is
0.067 ns; the wire to the upper load is routed on Metal5 up the west side of the column and across above it,
some 700 um with 0.197 pF of wire on the net, and gives 0.313 ns there and 0.138 ns at the lower load. The net is
routed again by the balance rounds, which resize both loads (buf_4 to buf_8): in sign-off's view at the start of
the balance stage no clock pin was over 0.285 ns (trial lay32-2), so the long route comes from those rounds.

Trials
------

=========  ==============================================  =============================================================
run        change                                          result
=========  ==============================================  =============================================================
lay32-1    a buf_8 repeater ahead of the pin, halfway      pin repaired, worst clock pin 0.282 ns (designed top); the
           along an L-shaped way from the driver that      subtree 0.117 ns later: clock report skew 0.245 ns (max
           stays clear of the macros, after the rounds     2.076 ns) against 0.130 ns, 0.552 ns in sign-off's view.
                                                           Rejected.
lay32-2    the driver moved to the middle of its loads     no pin over 0.285 ns before the rounds, nothing moved; the
           before the rounds                               layout equals release 3.1's, 0.313 ns at the end.
lay32-3    the same move after the rounds                  the stage stopped with ODB-0359: the tree builder's buffer is
                                                           FIRM, and its place can't change until it is PLACED.
lay32-4    the move after the rounds with the status       driver at (1702.6, 965.8); far load 0.228 ns, near load
           set to PLACED around it, then the rounds        0.186 ns; worst clock pin 0.282 ns (``clk_top_10/A``) slow,
           again                                           0.230 ns fast, every mode; route slack +0.720 / +0.113 ns;
                                                           clock report 1.829 / 1.904 / 1.959 ns, skew 0.130 ns; in
                                                           sign-off's view 2.027 / 2.149 / 2.362 ns, skew 0.335 ns
                                                           (release 3.1: 2.465 ns, 0.438 ns).
=========  ==============================================  =============================================================

lay32-4 is the flow of release 3.2 (flow/clock_balance.tcl, CLOCK SLEW; flow/config.mk, CLOCK BALANCE): the aim
is 0.285 ns, 0.015 ns under the limit and above the 0.282 ns of the designed top's port net, which the move leaves
alone. The second pass of rounds found the tree in its window (0.130 to 0.131 ns each round, two delay cells
placed and taken out in turn), so the balance holds 809 delay cells against 810.

Checks
------

- The project's clock slew check now reads OpenROAD's extraction of the final DEF at sign-off's RC corners; on
  release 3.1's layout it fails as above, on lay32-4 it passes in every mode at both corners. Its bad input is a
  copy of the functional constraints with a 0.05 ns clock-path limit, read with the same extraction.
- The test command's ``route-clock-slew`` runs the same check on the routed database with route-slack's SPEF
  files; on lay32-4 it passes every mode at both corners (0.282 ns slow, 0.230 ns fast) and its bad input fails.
