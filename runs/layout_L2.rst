First layout at full size (FIT_LANES = 2)
=========================================

The RTL at L = 2 (153,975 cells) ran through the flow to GDS with ``make gds FIT_LANES=2``, in
about six minutes on eight threads. Two runs are recorded; the second is the current state of the
scripts.

Outline
-------

============================  ==========================
scan flops                     16,063 (12 TAP flops not)
cells before scan              2,065,021 um2
scan growth                    233,158 um2
macros                         1,314,037 um2
die                            2724.80 x 2043.60 um
core                           2704.80 x 2022.30 um
utilization at floorplan       66.0%
utilization placed / routed    67.5% / 69.3%
============================  ==========================

The die is wide enough for the calibration macros to stay in the plane rows. The west rows and the
east column sit at 64.1% and 61.7% after global placement (``make region-density``), within five
points without fences, so no region is fenced yet.

Scan
----

16 chains of 1,003 and 1,004 flops, with one lockup latch where the last chain passes from clk to
the TAP's tck flops. The table of every chain is ``reports/.../scan_chains.tsv``.

Faults found and fixed in the flow
----------------------------------

- The stitch's lockup latch and the tck end of the last chain were timed as ordinary paths
  (tdo to scan_out[15] at -2.76 ns), because the constraints had been read before the latch
  existed. The stitch now reads the constraints again and writes them for the later steps.
- 8,054 cells sat in the pin-edge halos, since the placers take halos as advice. The rows are now
  cut back to the halos (5 um beyond on the pin edge); the layout check passes.
- Detailed routing stopped with DRT-0073 on 32 pins of the dose history macro: the grid's via
  stacks on the rail right under the pin row shut them in. Cutting the rows removed the rail.
- Five VDD to VSS shorts on TopMetal2 at the taps, where a tap bar crossed the other net's
  outermost strap. The bars now stand between TopMetal1 straps and open the crossed strap.

Placed timing (slow corner, 5% derates, uncertainty, scan flops and clock gates in)
-----------------------------------------------------------------------------------

Worst setup slack -5.62 ns, TNS -4187 ns over 4,728 endpoints. Grouped by unit
(``scripts/timing_report.tcl``):

========  =====  ==========================================================================
slack     ends   start -> end
========  =====  ==========================================================================
-5.618       34  scan_en -> u_tap (SCE of tck flops, timed against clk)
-3.347       50  u_dose/dose_value -> u_tracker/spot_dose (one-cycle add and compare)
-2.930      996  u_packet/beam_on_threshold -> g_plane[*].u_fit_engine/u_divider
-2.295    1,114  res_tready -> u_result/store_word*
-2.209      141  u_packet/beam_on_threshold -> g_plane[*].u_fit_engine/fit_width, fit_mean
-2.018      595  scan_en -> lanes (SCE, buffer tree not yet built)
-1.126        1  u_reset_sync/second_stage -> pkt_in_tready
-0.945       13  dose history A_DOUT -> u_tracker/u_dose_history/mismatch_q
-0.868      100  u_bist/busy -> u_tracker/slot_done
-0.841      272  u_divider/remainder_a -> u_divider/remainder_a
========  =====  ==========================================================================

After the tree and the flow's repair the only setup misses left are scan_en into the TAP's tck
flops (-3.45 ns, 36 endpoints); hold is met at both corners (worst +0.10 ns). The target of
-0.39 ns after placement is missed by the RTL paths above and by scan_en.

Routing and final
-----------------

Global routing leaves no overflow of real capacity: 2,826 gcell edges exceed the reduced
capacity (0.65 off Metal2, 0.5 off Metal3) by 4,839 tracks, and all have free tracks. Metal2 is the
busiest layer at 40%. Detailed routing ends with 0 violations and 7.95 m of signal wire. Fill
(no decap) and the GDS merge follow. On the extracted final layout the flow's own timing shows 74
setup misses: scan_en into the TAP's tck flops (-3.15 ns, 36 ends), res_tready into
``u_result/res_tdata`` (-0.29 ns, 28 ends) and scan_en into lane flops (-0.13 ns, 10 ends). Hold,
slew, capacitance and fanout have no violations.

Not yet done or checked
-----------------------

- The clock tree is the stock one: the macros are not yet clocked 0.8 ns early, and the SDC is not
  read again after the tree for the port budgets.
- Sign-off (early or whole), IR drop, the kit's DRC and LVS and the TopMetal2 spacing measure were
  not run.
- The layout ran on a copy of the constraints in which ``u_start_sync`` reads
  ``u_bist_start_sync``; the committed SDC stops on that pattern.
