Closing sign-off of release 3.0
===============================

``make signoff THREADS=8 SIGNOFF_ARGS=--record`` ran in a clean checkout of commit f4513c2 with an empty build
folder, nothing linked or copied in (run signoff-12). It synthesized the RTL, built the layout to GDS (floorplan
to finish 6 minutes, with the clock balance), ran the whole sign-off and then the project's checks. A first start
of the same command, at commit a19b8a5, was stopped after its parasitics check failed on a spare tie net that the
sign-off extraction split (``spare_1559_601_low_3``), since the pending list no longer held the row that releases
2.0 and 2.1 carried; the row came back with this layout's joint (f4513c2), and the run started again. Both starts
built the same layout: their final DEFs are byte for byte equal, and so is the DEF of the trial checkout in which
the project's checks, the pictures and the hand-off ran while sign-off ran.

Verdict: SIGNOFF OPEN, 28 checks passed, one open on its pending row (the parasitics check, a fault of the
sign-off command, signoff/pending), and frozen, rebuilt, levels, faults and record not applicable (record wrote its
figures to the runs' sign-off table).

::

   PASS  bench        15 of 15 items passed, 73 s
   PASS  crossings    16 of 16 items passed, 352 s
   OPEN  parasitics   0 of 3 items passed, 603 s
           fail slow_1p08V_125C: 1 of 133903 loaded nets have no or partial parasitics (unrouted or open?):
           spare_1559_601_low_3 [open: tool: ...]
   PASS  electrical   46 of 46 items passed, 604 s
   PASS  slack        90 of 90 items passed, 624 s
   PASS  clocks       40 of 40 items passed, 1471 s
   PASS  lvs          12 of 12 items passed, 1526 s
   PASS  ir           2 of 2 items passed, 1594 s
   PASS  mutants      2 of 2 items passed, 2339 s
   PASS  drc          3 of 3 items passed, 4537 s
   SIGNOFF OPEN bsm (not signed off): 28 passed; open: parasitics; not applicable: frozen, rebuilt, levels, faults,
   record

=========================================  ==================================================  ==================
figure                                     release 3.0 (signoff-12)                            release 2.1
=========================================  ==================================================  ==================
setup slack, slow corner                   +0.495 ns in func, bist and jtag (``u_result/``     +0.577 ns
                                           ``word_index[2]`` to ``res_tdata[49]``), +9.25 ns
                                           in shift and capture
hold slack, fast corner                    +0.061 ns in every mode                             +0.089 ns
cell area                                  2.0721 mm2, 1.9731 mm2 without the 99,066 um2 of    2.0267 mm2
                                           spares
synthesized cells                          109,705                                             109,534
excepted endpoints                         26,198 (29 exceptions)                              26,176
static IR drop at the BIST load            0.47%, 5.66 mV at 110.6 mW                          0.46%
signal wire                                6,491 mm                                            6,506 mm
=========================================  ==================================================  ==================

The ``test_mode`` crossing's reach stays as in release 2.1 (plan, Release 3.0, Scan exit in the mainline RTL):
26,198 endpoints as sign-off counts them, against 26,176 on release 2.1 and 322 on release 2.0. What the count
holds besides the registers' data pins was not broken down.

Project's checks
----------------

The project's checks ran in the trial checkout at a19b8a5 on the same layout while sign-off ran (``make
netlist-checks exit-checks layout-checks layout-checks-fault region-density clock-report load-power``, exit 0):

=========================================  ==================================================
check                                      release 3.0
=========================================  ==================================================
scan, reset, BIST, pulse simulations       pass; each fault run fails as it should
exit tests                                 ARM entry (14 cases), scan exit with the slow corner's delays (4 exits),
                                           40 phases of the fall: pass; each planted fault fails
chain balance                              874 to 875 flops, 1 apart
scan wirelength                            254.6 mm, 3.92%
hold buffers                               1.31% of the cell area
utilization                                66.62% by the plan's count, 69.57% on the final layout
clock slew                                 0.241 ns slow, 0.136 ns fast, every mode, 27,179 pins
spare cells, spare reach                   307 groups, worst register 95.3 um; 306 of 306 slots within 100 um
unloaded cells, SPEF connectivity          0 cells without a load; 0 of 133,903 nets in pieces
clock report, func, slow                   skew 0.135 ns (free 0.121, gated 0.133), mean 1.889, worst 1.971 ns
load power                                 workload 102.7 mW, BIST 128.8 mW
=========================================  ==================================================

The closing run's own ``make signoff`` then ran the same project checks in its clean checkout after sign-off and
exited 0, with the same figures (workload 102.7 mW, BIST 128.8 mW, clock slew 0.241 ns slow). The whole command
took 145 min 53 s on 8 threads.
