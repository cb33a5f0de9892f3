Closing sign-off: SIGNOFF PASS from a clean checkout
====================================================

``make signoff THREADS=8 SIGNOFF_ARGS=--record`` ran once in a clean checkout of commit 731b1a8 with an
empty build folder. It synthesized the frozen RTL, laid the block out to GDS, wrote the chain description and
ran the whole ``signoff run signoff/bsm.toml --record``. The layout is the islands floorplan with the chains
along the clock tree, timing-driven placement and the wire capacitance taken by corner (runs records of the
floorplan comparison, the restitch and the closure). Verdict: SIGNOFF PASS, 29 checks passed, 5 not
applicable (frozen, rebuilt, levels, faults, and record, whose 18 figures this run wrote to the runs' sign-off
table). The sign-off run took about 51 minutes, with DRC the last check to end.

========================================  ===========================================================
figure                                    value
========================================  ===========================================================
setup slack, slow corner                  +1.028 ns in func, bist and jtag, +9.208 ns in shift and capture
setup slack, typical corner               +2.117 ns in func, bist and jtag
hold slack, fast corner                   +0.107 ns in every mode
hold slack, slow corner                   +0.299 ns in every mode
electrical                                46 of 46 (slew, capacitance, fanout, port buffers)
clocks                                    clock-pin slew 64.9 ps at the typical corner (limit 150),
                                          port registers within 120 ps of the mean
cell area                                 1.968 mm2 in a core of 4.875 mm2 with 1.314 mm2 of macros,
                                          67.3% of the core
signal wire                               6.55 m, 0 router violations
power, BIST on all 17 macros              177.2 mW at the typical corner, 72,015 to 78,015 ns
static IR drop at that power              0.68% on VDD, 0.71% on VSS (8.5 mV), against 1.6%
DRC, LVS                                  0 violations (main and extra rules), LVS clean
mutants                                   26 of 30 over all modules, 16 of 20 in control logic
coverage                                  96.4% of lines, 92.1% of branches
========================================  ===========================================================

The project's checks
--------------------

After the sign-off run, ``make signoff`` goes on to the project's own checks on the same layout. On this
run it stopped at the first of them that failed, ``scan-sim-fault``. The fault copy of the netlist did not
compile, because the fault script dropped the white space that ends an escaped net name, and after the
restitch the two flops it swaps have escaped names. The script was mended in commit 8e03744, and the
project's checks ran again on the same build folder without rebuilding anything (``make netlist-checks
layout-checks layout-checks-fault region-density clock-report load-power``). All passed:

=========================  ================================================================================
check                      result
=========================  ================================================================================
scan-sim                   16 chains, 14,252 bits compared, test_mode held through 1,764 shift cycles
reset-sim                  control outputs known, ilk_active 1 with not_armed, for 3,000 cycles after reset
                           from power-up and from scan mode
bist-sim                   done, 17 fail bits 0, no access beside an A_BIST_EN change on 17 macros
fault runs                 scan, reset, BIST and a stuck macro enable each fail as they should
chain balance              873 to 874 flops a chain
scan wirelength            231.8 mm, 3.54% of the routed signal wire (limit 4%)
hold buffers               15,214 um2, 0.77% of the cell area (limit 2%)
utilization                66.05% by the plan's count, 67.32% on the final layout
TopMetal2 spacing          no wide parallel lines under 5 um apart, the closest 40.00 um
supply taps                5 VDD, 5 VSS on TopMetal2
layout check faults        each check reports a miss on its bad input, the moved power window included
region density             64.0% west, 62.8% east, 1.2 points apart (limit 5)
load power                 workload 165.3 mW, BIST on all 17 macros 192.1 mW, BIST heavier by 26.7 mW
=========================  ================================================================================

Report lines::

   PASS  slack        90 of 90 items passed, 738 s
   PASS  drc          3 of 3 items passed, 3060 s
   SIGNOFF PASS bsm: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   PASS bist: done, 17 fail bits 0, no access beside an A_BIST_EN change on 17 macros
   bist: window 72015 to 78015 ns here, 72015 to 78015 ns in the sign-off configuration
   load power PASS: workload 165.3 mW, BIST on all macros 192.1 mW, BIST is heavier by 26.7 mW

Against signoff-3
-----------------

=================================  ===========  ===========
figure                             signoff-3    this run
=================================  ===========  ===========
setup slack, slow corner (ns)      +0.231       +1.028
hold slack, fast corner (ns)       +0.044       +0.107
static IR drop, VDD / VSS (BIST)   0.67 / 0.70  0.68 / 0.71
hold buffers                       0.56%        0.77%
scan wiring                        4.55%        3.54%
lockup latches                     1            2
region densities, west / east      61.1 / 56.2  64.0 / 62.8
signal wire (m)                    6.60         6.55
=================================  ===========  ===========

Not run or not checked here
---------------------------

- DRC density rules were not checked (not asked for a block without fill).
- The power figures of the sign-off run and of the load script differ (177.2 against 192.1 mW for BIST),
  since sign-off windows its own activity and the load script maps the RTL's registers onto the layout.
  Both name BIST as the heavier load.
- The clock report's skew over the ``clk`` flops is 0.259 ns on the routed layout at the slow corner,
  against the tree's 0.15 ns target. Sign-off's clocks check, which holds port registers to 300 ps of the
  mean, passed.
