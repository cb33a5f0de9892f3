Closing sign-off of release 3.2
===============================

``make signoff THREADS=8 SIGNOFF_ARGS=--record`` ran in a clean checkout of commit 9b8df2b with an empty build
folder, nothing linked or copied in (run signoff-14). It synthesized the RTL, built the layout to GDS (synthesis to
GDS in 16 min 33 s, 11 min 43 s of it in the route stage with the clock balance, its slew repair, second pass of
rounds and final repairs included), ran the whole sign-off and then the project's checks. The final DEF and the
synthesized netlist equal, by SHA-256, those of trial lay32-4 in the working checkout, in which the pictures and
the hand-off ran while sign-off ran.

Verdict: SIGNOFF PASS, 29 checks passed, and frozen, rebuilt, levels, faults and record not applicable (record
wrote its figures to the runs' sign-off table). Nothing is on the pending list of sign-off.

::

   PASS  crossings    16 of 16 items passed, 367 s
   PASS  parasitics   3 of 3 items passed, 1314 s
   PASS  electrical   46 of 46 items passed, 1537 s
   PASS  clocks       40 of 40 items passed, 2350 s
   PASS  lvs          12 of 12 items passed, 2510 s
   PASS  ir           2 of 2 items passed, 2919 s
   PASS  mutants      2 of 2 items passed, 3732 s
   PASS  drc          3 of 3 items passed, 7344 s
   SIGNOFF PASS bsm: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

DRC took 7344 s against 3833 s in signoff-13: its two longest decks run on one core each, and they ran while the
hand-off check and then a CI dry run shared the machine.

=========================================  ==================================================  ==================
figure                                     release 3.2 (signoff-14)                            release 3.1
=========================================  ==================================================  ==================
setup slack, slow corner                   +0.723 ns in func, bist and jtag (plan SRAM read    +0.723 ns
                                           into ``u_tracker/plan_word[27]``), +9.217 ns in
                                           shift and capture (``u_tap/tdo`` to the ``tdo``
                                           port, launched on the falling edge of ``tck``)
hold slack, fast corner                    +0.113 ns in every mode                             +0.113 ns
cell area                                  2.0814 mm2, 1.9790 mm2 without the 102,463 um2 of   2.0816 mm2
                                           spares
synthesized cells                          109,994 (14,016 registers)                          109,994
excepted endpoints                         26,198 (29 exceptions)                              26,198
static IR drop at the BIST load            0.47%, 5.58 mV at 110.5 mW                          0.47%
signal wire                                6,544 mm                                            6,544 mm
=========================================  ==================================================  ==================

signoff-13's record gives +17.44 ns for shift and capture, the second path of the ``tck`` group (a lockup latch
into ``u_tap/data_shift[0]``, +17.41 ns here). Release 3.2 changes neither the TAP nor the ``tck`` tree, so release
3.1's worst shift path was very likely the same ``tdo`` path near +9.2 ns; release 3.1's sign-off reports are
not kept, so this was not checked on them.

Project's checks
----------------

The closing run's ``make signoff`` ran the project's checks after sign-off in its clean checkout: ``make
netlist-checks exit-checks layout-checks layout-checks-fault region-density clock-report load-power``.
It exited 0 after 4 h 19 min 37 s in all, from the start of synthesis.

=========================================  ==================================================
check                                      release 3.2
=========================================  ==================================================
scan, reset, BIST, pulse simulations       pass (16 chains, 14,256 bits compared); each fault run fails as it
                                           should
exit tests                                 ARM entry (14 cases), scan exit with the slow corner's delays (4 exits,
                                           holds of 35 edges), 40 phases of the fall (holds of 34 and 35 edges):
                                           pass; each planted fault fails
chain balance                              875 flops on every chain
scan wirelength                            481.6 mm, 7.36% with the scan-enable tree (chain 3.84%, enable
                                           3.52%), missed and listed
hold buffers                               1.39% of the cell area
utilization                                66.74% by the plan's count, 69.65% on the final layout
clock slew                                 0.282 ns slow, 0.230 ns fast, every mode, 26,712 pins, on sign-off's
                                           extraction (``clk_top_10/A``); the bad input (0.05 ns limit) fails
spare cells, spare reach                   317 groups, 8,883 cells, worst register 69.5 um; 306 of 306 slots
                                           within 100 um
unloaded cells, SPEF connectivity          0 cells without a load; 0 of 133,737 nets in pieces
clock report, func, slow                   skew 0.130 ns (free 0.116, gated 0.130), mean 1.904, worst 1.959 ns;
                                           fast 0.070 ns
load power                                 workload 102.44 mW (sequential 39.25, combinational 20.51, clock
                                           19.27, macros 23.42); BIST
                                           128.72 mW, heavier by 26.3 mW
=========================================  ==================================================

Not run in the closing run: the hand-off and the pictures (run in the working checkout on the same layout; the
hand-off check passed) and the CI dry run (on a clean clone of 9b8df2b, 18 passed).
