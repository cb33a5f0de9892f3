Closing sign-off of release 3.1
===============================

``make signoff THREADS=8 SIGNOFF_ARGS=--record`` ran in a clean checkout of commit 7c3a1c5 with an empty build
folder, nothing linked or copied in (run signoff-13). It synthesized the RTL, built the layout to GDS (synthesis to
GDS in 9 minutes, the clock balance and its final repairs included), ran the whole sign-off and then the project's
checks. A first start of the same command at commit a3f3b7b stopped at once with SIGNOFF ERROR, since its pending
list named the project's scan wiring miss under ``bsm:scan-wirelength`` and sign-off takes a key of its own
configuration's name only for its own checks; the row took the key ``layout:scan-wirelength`` (7c3a1c5) and the run
started again. The final DEF and the synthesized netlist equal, by SHA-256, those of the trial checkout in which
the netlist and exit simulations, the hand-off and the pictures ran while sign-off ran.

Verdict: SIGNOFF PASS, 29 checks passed, and frozen, rebuilt, levels, faults and record not applicable (record
wrote its figures to the runs' sign-off table). The parasitics check, open on a ``tool:`` row in releases 2.0 to
3.0, passes: sign-off's extraction joins every net of this layout, and the row is gone.

::

   PASS  crossings    16 of 16 items passed, 252 s
   PASS  parasitics   3 of 3 items passed, 831 s
   PASS  electrical   46 of 46 items passed, 844 s
   PASS  slack        90 of 90 items passed, 903 s
   PASS  lvs          12 of 12 items passed, 1366 s
   PASS  clocks       40 of 40 items passed, 1562 s
   PASS  ir           2 of 2 items passed, 1861 s
   PASS  mutants      2 of 2 items passed, 2424 s
   PASS  drc          3 of 3 items passed, 3833 s
   SIGNOFF PASS bsm: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

=========================================  ==================================================  ==================
figure                                     release 3.1 (signoff-13)                            release 3.0
=========================================  ==================================================  ==================
setup slack, slow corner                   +0.723 ns in func, bist and jtag (plan SRAM read    +0.495 ns
                                           into ``u_tracker/plan_word[27]``), +17.44 ns in
                                           shift and capture
hold slack, fast corner                    +0.113 ns in every mode                             +0.061 ns
cell area                                  2.0816 mm2, 1.9791 mm2 without the 102,463 um2 of   2.0721 mm2
                                           spares
synthesized cells                          109,994 (14,016 registers)                          109,705
excepted endpoints                         26,198 (29 exceptions)                              26,198
static IR drop at the BIST load            0.47%, 5.58 mV at 110.5 mW                          0.47%
signal wire                                6,544 mm                                            6,491 mm
=========================================  ==================================================  ==================

Project's checks
----------------

The closing run's ``make signoff`` ran the project's checks after sign-off in its clean checkout: ``make netlist-checks exit-checks
layout-checks layout-checks-fault region-density clock-report load-power``, and the command exited 0 after 130 min
11 s in all. The same netlist and exit simulations ran earlier in the trial checkout with the same results.

=========================================  ==================================================
check                                      release 3.1
=========================================  ==================================================
scan, reset, BIST, pulse simulations       pass; each fault run fails as it should
exit tests                                 ARM entry (14 cases), scan exit with the slow corner's delays (4 exits,
                                           holds of 35 edges), 40 phases of the fall (holds of 34 and 35 edges):
                                           pass; each planted fault fails
chain balance                              875 flops on every chain
scan wirelength                            481.7 mm, 7.36% with the scan-enable tree (chain 3.84%, enable
                                           3.52%), missed and listed
hold buffers                               1.39% of the cell area
utilization                                66.74% by the plan's count, 69.66% on the final layout
clock slew                                 0.256 ns slow, 0.123 ns fast, every mode, 26,714 pins
spare cells, spare reach                   317 groups, 8,883 cells, worst register 69.5 um; 306 of 306 slots
                                           within 100 um
unloaded cells, SPEF connectivity          0 cells without a load; 0 of 133,748 nets in pieces
clock report, func, slow                   skew 0.130 ns (free 0.116, gated 0.130), mean 1.904, worst 1.959 ns; fast 0.088 ns
load power                                 workload 102.4 mW, BIST 128.7 mW
=========================================  ==================================================

Not run in the closing run: the hand-off (run in the trial checkout on the same layout, PASS), the pictures (same)
and the CI dry run (on a clean clone of 417f740, 17 passed).
