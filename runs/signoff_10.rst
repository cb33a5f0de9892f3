Closing sign-off of release 2.0
===============================

``make signoff THREADS=8 SIGNOFF_ARGS=--record`` ran in a clean checkout with an empty build folder (run
signoff-10). The first invocation, at commit d1d5b91, built the layout from synthesis to GDS and wrote the chain
description, but sign-off refused its output folder at once: processes of a closing run stopped ten minutes earlier
(on commit 48e5c76, whose clocks group had failed) were still writing DRC files there. Its parasitics check then
failed on one spare tie net in a second invocation, which was stopped. The checkout was then brought to commit
0551073, which changes the pending list, a check and the documents but no input of the layout stages, and
the third invocation found every stage built, ran the whole ``signoff run signoff/bsm.toml --record`` and then
the project's own checks. Verdict: SIGNOFF OPEN, 27 checks passed, two open on their pending rows (faults
of the sign-off command, signoff/pending), and 5 (frozen, rebuilt, levels, faults, and record, whose figures this run wrote to the runs' sign-off table) not applicable.

::

   OPEN  parasitics   0 of 3 items passed, 677 s
           fail slow_1p08V_125C: 1 of 130744 loaded nets have no or partial parasitics (unrouted or open?):
           spare_1357_1106_low_1 [open: tool: ...]
   PASS  lvs          12 of 12 items passed, 2064 s
   OPEN  mutants      1 of 2 items passed, 2798 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent) [open: tool: ...]
   PASS  drc          3 of 3 items passed, 4815 s
   SIGNOFF OPEN bsm (not signed off): 27 passed; open: mutants, parasitics; not applicable: frozen, rebuilt,
   levels, faults, record

========================================  ==========================================================  ============
figure                                    release 2.0 (signoff-10)                                    release 1.2
========================================  ==========================================================  ============
setup slack, slow corner                  +0.677 ns in func, bist and jtag (the spot-dose add),         +0.663 ns
                                          +16.67 ns in shift and capture
hold slack, fast corner                   +0.089 ns in every mode                                     +0.102 ns
electrical, clocks                        46 of 46 and 40 of 40                                       46, 40
cell area                                 2.027 mm2 with the spares, 1.950 mm2 without them           1.968 mm2
synthesized cells                         109,534                                                     109,534
signal wire                               6.51 m, 0 router violations                                 6.58 m
power, BIST on all 17 macros, sign-off    108.5 mW at the typical corner, 72,015 to 78,015 ns         109.3 mW
static IR drop at that power              0.44% on VDD, 0.45% on VSS (5.4 mV), against 1.6%           0.44, 0.47%
DRC, LVS                                  0 violations (862 rules, main and extra), LVS clean         clean
mutants                                   25 of 30 over all modules (pending, tool), 17 of 20 in      25, 17
                                          control logic
coverage                                  97.6% of lines, 93.5% of branches                           97.6, 93.5
========================================  ==========================================================  ============

The project's checks
--------------------

=========================  ================================================================================
check                      result
=========================  ================================================================================
scan-sim                   16 chains, 14,243 bits compared, test_mode held through 1,764 shift cycles
reset-sim                  control outputs known, ilk_active 1 with not_armed, spot_done 0, for 3,000
                           cycles after reset from power-up and from scan mode
bist-sim                   done, 17 fail bits 0, no access beside an A_BIST_EN change on 17 macros
pulse-sim                  6 runs: no state bit or port changed by scan_en
pulse-sim-fault            every pulsed run fails on a copy of the routed netlist whose SE pins and gate
                           test enables are moved onto the scan_en port, the run without pulses passes
fault runs                 scan, reset, BIST and a stuck macro enable each fail as they should
chain balance              873 to 874 flops a chain
scan wirelength            241.7 mm, 3.72% of the routed signal wire (limit 4%)
hold buffers               27,269 um2, 1.35% of the cell area (limit 2%)
utilization                66.09% of the frozen core by the plan's count, spares included, 68.53% on the
                           final layout
TopMetal2 spacing          smallest 40.00 um
unloaded cells             none but the 5,055 open spare cells
clock slew                 FAIL at the slow corner: 0.318 ns at clkbuf_1_0_0_u_tracker__00192_/A against
                           0.300 ns in every mode; PASS at the fast corner, 0.157 ns
spare cells                169 base and 126 dense groups, 6,951 cells, 76,368 um2; every tracker and packet
                           register within 93.1 um of a group, 91.8% within 50 um
spef connectivity          0 of 130,744 nets in pieces in the flow's extraction (stand-in for parasitics)
layout-checks-fault        every bad input reported a miss
clock report               skew 0.384 ns slow, 0.154 ns fast; mean insertion 2.023 ns slow, 0.919 ns fast
load power                 workload 100.3 mW, BIST on all 17 macros 126.3 mW, BIST heavier by 26.0 mW (window as in [power])
mutants-unqualified        2 of 2 items passed (mutant 9 set aside on the copy without the AND)
=========================  ================================================================================

The clock slew check failed, so ``make signoff`` ended with an error after the layout checks that come before it
(chain balance to unloaded cells). The remaining checks (spare cells, spef connectivity, the fault runs, region
density, the clock report, the load power and the stand-in mutant draw) were then run in the same checkout with
``make -k``.

What failed or went unchecked
-----------------------------

- The clk skew target of 0.15 ns and the mean insertion target of 1.75 ns are missed (runs record of the clk
  tree), and the clock slew check failed at the slow corner (0.318 ns against 0.3 ns). The setup target of +0.5 ns
  is met (+0.677 ns in func, bist and jtag); an earlier version of this list named it among the misses.
- The flow's equivalence of the routed netlist with the RTL (``make equivalence``) ended undecided in 2,400 s on
  this layout and is not part of the test command; sign-off's equiv and rtl passed.
- No metal-only ECO was made on the spares.
- ``make handoff`` wrote every view in the same checkout, the spare-cell list (6,951 cells) among them. ``make
  handoff-check`` was started in the same checkout after it and had not ended when the session closed, so the
  read-back of release 2.0's views was not seen to pass.
