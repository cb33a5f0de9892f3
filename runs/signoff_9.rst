Closing sign-off of release 1.2
===============================

``make signoff THREADS=8 SIGNOFF_ARGS=--record`` ran once in a clean checkout of commit 1a6c787 with an empty
build folder (run signoff-9). It rebuilt release 1.1's layout to GDS, applied the patches, synthesized the patched
RTL, ran the ECO's edit and repair stages and the finish and GDS steps, wrote the chain description, ran the
whole ``signoff run signoff/bsm_eco.toml --record`` and then the project's own checks, all in one invocation.
The layout is eco-9 of the ECO's runs record, rebuilt with the same slacks. Verdict: SIGNOFF OPEN, 29 checks
passed, the mutant draw open on its pending row (a fault of the sign-off command, signoff/pending), and 4 not
applicable (rebuilt, levels, faults, and record, whose figures this run wrote to the runs' sign-off table). DRC
was the last check to end, after 65 minutes.

::

   OPEN  mutants      1 of 2 items passed, 1728 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent) [open: tool: ...]
   PASS  drc          3 of 3 items passed, 3900 s
   SIGNOFF OPEN bsm-eco (not signed off): 29 passed; open: mutants; not applicable: rebuilt, levels, faults, record

========================================  ==========================================================  ============
figure                                    release 1.2 (signoff-9)                                     release 1.1
========================================  ==========================================================  ============
setup slack, slow corner                  +0.663 ns in func, bist and jtag, +9.21 ns in shift and     +0.783 ns
                                          capture
hold slack, fast corner                   +0.102 ns in every mode                                     +0.102 ns
electrical                                46 of 46 (slew, capacitance, fanout, port buffers)          46 of 46
frozen                                    ports, pins, pin order, outline and placement kept; 358     none
                                          cells added, 172 removed (all listed), 0 resized or moved,
                                          1,010 nets rerouted
cell area                                 1.968 mm2 (1,968,199 um2) in a core of 4.875 mm2            1.966 mm2
synthesized cells                         109,534                                                     109,429
signal wire                               6.58 m, 0 router violations                                 6.54 m
power, BIST on all 17 macros, sign-off    109.3 mW at the typical corner, 72,015 to 78,015 ns         109.3 mW
static IR drop at that power              0.44% on VDD, 0.47% on VSS (5.6 mV), against 1.6%           0.44%, 0.47%
DRC, LVS                                  0 violations (862 rules, main and extra), LVS clean         clean
mutants                                   25 of 30 over all modules (pending, tool), 17 of 20 in      26, 17
                                          control logic
coverage                                  97.6% of lines, 93.5% of branches                           97.4, 92.9
========================================  ==========================================================  ============

The project's checks
--------------------

=========================  ================================================================================
check                      result
=========================  ================================================================================
scan-sim                   16 chains, 14,243 bits compared, test_mode held through 1,764 shift cycles,
                           SCAN_MODE loaded before scan_en
reset-sim                  control outputs known, ilk_active 1 with not_armed, spot_done 0, for 3,000
                           cycles after reset from power-up and from scan mode
bist-sim                   done, 17 fail bits 0, no access beside an A_BIST_EN change on 17 macros
pulse-sim                  6 runs (1 and 50 cycles at the ARM key, 13 and 5 pulses in the treatment): no
                           state bit, SRAM word or port changed by scan_en
pulse-sim-fault            every pulsed run fails on release 1.1's routed netlist, the run without pulses
                           passes
fault runs                 scan, reset, BIST and a stuck macro enable each fail as they should
chain balance              873 to 874 flops a chain
scan wirelength            260.1 mm, 3.95% of the routed signal wire (limit 4%)
hold buffers               29,789 um2, 1.51% of the cell area (limit 2%)
utilization                64.52% of the frozen core by the plan's count, 67.33% on the final layout
TopMetal2 spacing          no wide parallel lines under 5 um apart, the closest 40.00 um
supply taps                5 VDD, 5 VSS on TopMetal2
unloaded cells             0 cells drive no load
layout check faults        each check reports a miss on its bad input
region density             61.8% west, 61.1% east, 0.7 points apart (limit 5)
clock report               clk skew 0.277 ns at the slow corner (0.105 ns fast), macro advance 0.61 ns,
                           hold at macro inputs +0.239 ns
load power                 workload 100.1 mW, BIST on all 17 macros 125.7 mW, BIST heavier by 25.6 mW
ECO frozen table           the 172 cells that the ECO removed are the ones listed; its fault case fails
mutants-unqualified        26 of 30 over all modules (mutant 9 set aside by the rule) and 17 of 20 in control
                           logic, on a copy without the AND
=========================  ================================================================================

Hand-off
--------

``make handoff`` and ``make handoff-check`` ran in the same checkout after the sign-off command had built the
layout. Every view was read back: the GDS equals the flow's, the netlist has 128,836 instances and compiles in
the simulator with the kit's models, the 11 models lie within 1 ps of flat timing at two ports, and the five
hand-off SDCs give the project's worst slacks within 0.2 ps. The chain description's header gives the new test
procedure (SCAN_MODE before ``scan_en``).

::

   CHAINS: 16, 873 to 874 flops, lockup latches 2 on clk open low, every element found in bsm.v
   handoff check PASS: 11 models, 5 modes at slow and fast, 0 misses

What failed on the way
----------------------

- The first two starts of the clean run before this one stopped at once on an empty stamp name: the checks' and
  the hand-off's rules named the ECO's stamps before the ECO's make include was read. The include order was
  fixed (f3de1bc, 73c5001).
- That run, signoff-8, of commit 73c5001 (layout eco-8), passed every check that ended. The project's checks of
  the same layout in the working build showed the routed ``clk`` skew at 0.310 ns, over the plan's 0.30 ns,
  from the new register's long clock wire, which eco-9 mended. signoff-8 was then stopped by the out-of-memory
  killer while this run's layout stages ran beside it, and its DRC, LVS, mutants and RTL checks did not end.
- The first start of this run stopped in the ECO's final report on a full disk. Old build folders were removed
  and the run started again from an empty build folder.

Not run in this invocation: the record check (this run wrote the table it compares against), and the lighter
load's drop, which was measured on release 1.1's layout (ir-workload-2) and not repeated for the ECO.
