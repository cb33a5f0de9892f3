Closure after the restitch
==========================

The restitch (runs record of the restitch) left the layout with less setup and hold margin than
signoff-3 had, +0.231 ns of setup at the slow corner and +0.044 ns of hold at the fast corner. We read the
worst paths of each run and changed one cause at a time. Every run below went through the whole flow to
GDS in one folder, and its figures come from sign-off's ``slack`` and ``electrical`` checks alone
(``signoff run --only slack,electrical``), on sign-off's own extraction, in every mode at every corner.

==========  ======================================================  =======  =======  ==========  ============
run         change against the run above                            setup    hold     hold cells  electrical
==========  ======================================================  =======  =======  ==========  ============
stitch-1    chains along the tree (4ad2b59), hold margin 0.1 ns     +0.255   +0.023   0.55%       pass
hold-15     hold margin 0.15 ns                                     +0.217   +0.045   0.91%       pass
tdp-1       timing-driven global placement                          +0.317   +0.039   0.86%       2 ports
tdp-2       no buffer removal, hold margin 0.2 ns                   +0.433   +0.095   3.78%       pass
tdp-3       hold margin 0.1 ns, 0.15 ns hold uncertainty at the     +0.298   -0.009   0.70%       301 fF
            macros' clock pins in the flow's constraints
tdp-4       no macro term, wire capacitance by corner               +0.517   +0.036   0.60%       pass
tdp-5       hold margin 0.15 ns                                     +0.760   +0.094   0.93%       pass
islands-1   calibration tables at their streams (731b1a8)           +1.029   +0.107   0.77%       pass
==========  ======================================================  =======  =======  ==========  ============

Setup is the worst slack at the slow corner and hold at the fast corner, in ns. Hold cells are the hold
repair's cells as a share of the cell area (``make hold-buffers``, limit 2%).

What each run showed
--------------------

- stitch-1 and hold-15. The worst hold paths at the fast corner were all macro inputs (A_DIN and A_ADDR of
  the frame buffers and calibration tables), where the macros' early clock has shrunk to about 0.2 ns at
  that corner. A larger hold margin mended them, but setup fell to +0.217 ns on the read of the dose history
  into ``u_tracker/dose_word``, whose register the placer had put 430 um above the macro's pins.
- tdp-1. With timing-driven global placement the SRAM output registers and the high-fanout enables stay
  with their logic, and placed WNS went from -1.14 to +0.32 ns. Sign-off then found two chamber inputs,
  ``cs5_data[4]`` and ``cs5_data[5]``, with no buffer at their ports. Timing repair after the tree had
  removed those buffers, so buffer removal is now off.
- tdp-2. A hold margin of 0.2 ns cleared the macro inputs but added 3.78% of hold cells, over the limit of
  2%, because the scan hops have 0.15 to 0.2 ns of hold slack at the fast corner and were all padded.
- tdp-3. A larger hold uncertainty at the macros' clock pins alone, in the flow's constraints, did not
  reach repair, and the frame buffers' and calibration tables' inputs missed hold by up to 9 ps.
- The cause. We timed tdp-3's final database once with the flow's own SPEF and once with sign-off's fast
  SPEF. Worst hold at the fast corner read +0.058 ns against -0.008 ns. Sign-off extracts the fast corner at
  0.88 times the nominal wire capacitance and the slow corner at 1.12 times (the C_UNIT of its SPEFs),
  while the flow estimated every corner at nominal.
- tdp-4 and tdp-5. ``flow/parasitics.tcl`` now scales the platform's wire capacitance by corner, so that
  repair sees the wires as sign-off will. The capacitance miss of tdp-3 (``u_tracker/dose_word[61]``,
  301 fF against 300 fF at the slow corner) went away with it. With the hold margin back at 0.15 ns the
  macro inputs keep +0.094 ns, for 0.93% of hold cells.
- islands-1. The kept floorplan (runs record of the floorplan comparison) with the same settings.

Report lines
------------

tdp-3, worst hold at the fast corner::

   fail hold/func/fast_1p32V_m40C: -0.008845 ns (at least 0),
     g_stream[1].u_correction/u_calibration/pin_addr_q[5]$_SDFF_PP0_/Q to
     g_stream[1].u_correction/u_calibration/g_256x32.u_sram/u_macro/A_BIST_ADDR[5]; 5 of 29639 endpoints miss

tdp-3's final database, worst hold at the fast corner (``scripts/timing_report.tcl``)::

   with the flow's SPEF         worst hold slack 0.058 ns
   with sign-off's fast SPEF    worst hold slack -0.008 ns

islands-1::

   PASS  electrical   46 of 46 items passed, 367 s
   PASS  slack        90 of 90 items passed, 368 s

Not checked
-----------

- These runs were judged on slack and electrical alone. The other checks ran in the closing sign-off.
- The runs were made in two folders (stitch-1, hold-15 and islands-1 in one, tdp-1 to tdp-5 in another).
  A build repeats exactly in its own folder but not across folders, so differences of a few tens of ps
  between those groups are not read as effects.
