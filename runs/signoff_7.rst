Closing sign-off of release 1.1
===============================

``make signoff THREADS=8 SIGNOFF_ARGS=--record`` ran once in a clean checkout of commit 75f7904 with an empty
build folder (run signoff-7). It synthesized the gated RTL, laid the block out to GDS on the frozen outline,
wrote the chain description, ran the whole ``signoff run signoff/bsm.toml --record`` and then the project's own
checks, all in one invocation that ended with exit code 0. The layout is run gated-4 of the runs record of the
clock gating, rebuilt file for file (the final DEF equals the working build's). Verdict: SIGNOFF PASS, 29 checks
passed, 5 not applicable (frozen, rebuilt, levels, faults, and record, whose figures this run wrote to the runs'
sign-off table). DRC was the last check to end, after 66 minutes.

::

   PASS  drc          3 of 3 items passed, 3982 s
   SIGNOFF PASS bsm: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

========================================  ==========================================================  ============
figure                                    release 1.1 (signoff-7)                                     release 1.0
========================================  ==========================================================  ============
setup slack, slow corner                  +0.783 ns in func, bist and jtag, +16.64 ns in shift and     +1.028 ns
                                          capture
hold slack, fast corner                   +0.102 ns in every mode                                     +0.107 ns
electrical                                46 of 46 (slew, capacitance, fanout, port buffers)          46 of 46
clocks                                    clock-pin slew 90.8 ps at the typical corner (limit 150),   64.9 ps
                                          port registers within 103 ps of the mean
cell area                                 1.966 mm2 in a core of 4.875 mm2                            1.968 mm2
synthesized cells                         109,429                                                     118,371
signal wire                               6.54 m, 0 router violations                                 6.55 m
power, BIST on all 17 macros, sign-off    109.3 mW at the typical corner, 72,015 to 78,015 ns         177.2 mW
static IR drop at that power              0.44% on VDD, 0.47% on VSS (5.6 mV), against 1.6%           0.71%
DRC, LVS                                  0 violations (main and extra rules), LVS clean              clean
mutants                                   26 of 30 over all modules, 17 of 20 in control logic        26, 16
coverage                                  97.4% of lines, 92.9% of branches                           96.4, 92.1
========================================  ==========================================================  ============

The project's checks
--------------------

=========================  ================================================================================
check                      result
=========================  ================================================================================
scan-sim                   16 chains, 14,244 bits compared, test_mode held through 1,764 shift cycles
reset-sim                  control outputs known, ilk_active 1 with not_armed, for 3,000 cycles after reset
                           from power-up and from scan mode
bist-sim                   done, 17 fail bits 0, no access beside an A_BIST_EN change on 17 macros
fault runs                 scan, reset, BIST and a stuck macro enable each fail as they should
chain balance              873 to 874 flops a chain
scan wirelength            260.1 mm, 3.98% of the routed signal wire (limit 4%)
hold buffers               29,789 um2, 1.52% of the cell area (limit 2%)
utilization                64.53% of the frozen core by the plan's count, 67.28% on the final layout
TopMetal2 spacing          no wide parallel lines under 5 um apart, the closest 40.00 um
supply taps                5 VDD, 5 VSS on TopMetal2
unloaded cells             0 cells drive no load
layout check faults        each check reports a miss on its bad input
region density             61.8% west, 61.1% east, 0.7 points apart (limit 5)
load power                 workload 100.1 mW, BIST on all 17 macros 125.7 mW, BIST heavier by 25.6 mW
=========================  ================================================================================

Hand-off
--------

``make handoff`` and ``make handoff-check`` ran on the working build, whose final DEF is the same file as this
run's. Every view was read back: the GDS equals the flow's, the netlist has 128,650 instances and compiles in
the simulator with the kit's models, the abstract has 327 signal pins and ten taps, the 11 models lie within 1 ps
of flat timing at two ports, and the five hand-off SDCs give the project's worst slacks within 0.2 ps.

::

   CHAINS: 16, 873 to 874 flops, lockup latches 2 on clk open low, every element found in bsm.v
   handoff check PASS: 11 models, 5 modes at slow and fast, 0 misses

Not run in this invocation: the record check (this run wrote the table it compares against), and the lighter
load's drop, which ran as ir-workload-2 on the same layout (runs record of the clock gating).
