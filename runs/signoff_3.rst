Third whole sign-off run: SIGNOFF PASS
======================================

The third ``signoff run signoff/bsm.toml`` (with ``--record``) ran on the layout of commit e952540:
FIT_LANES = 2, 118,371 synthesized cells, die 2574.0 x 1930.5 um, 13,972 scan flops in 16 chains. Verdict:
SIGNOFF PASS, 29 checks passed, 4 not applicable (frozen, rebuilt, levels, faults). It took 70 minutes, of
which DRC took 45. The figures are in the runs' sign-off table.

===============================  =====================================================================
figure                           value
===============================  =====================================================================
setup slack, slow corner         +0.231 ns in func, bist and jtag, +9.07 ns in shift and capture
hold slack, fast corner          +0.044 ns in every mode
electrical                       46 of 46 (slew, capacitance, fanout, port buffers)
cell area                        1.957 mm2 in a core of 4.875 mm2 with 1.314 mm2 of macros
signal wire                      6.60 m
power, workload run              119.75 mW at the typical corner
static IR drop, workload         0.47% on VDD, 0.50% on VSS, fed at the five taps of each rail
mutants                          26 of 30 over all modules, 14 of 20 in control logic
===============================  =====================================================================

What changed from the second run
--------------------------------

- Every scan pin has its own buffer, kept through repair (port_buffers passed).
- Repair aims 10% inside the capacitance limit (capacitance passed at every corner).
- The bench's new exact fit checks raised the mutants from 20 to 26 of 30.

Placement and the trade-off
---------------------------

Synthesis first relaxed every path because one divider step was out of reach (the tool's estimate missed
the clock by 1.6 ns). With a free period at a trade-off of 1 the estimate rose from -1.99 to -0.67 ns and its
TNS from -1642 to -89 ns, for 5% more cells. At placement, with ideal clocks, two groups still miss the
-0.39 ns target of the trial netlist: res_tready into the result's skid register (-1.121 ns, 117 ends, a
late port with a fanout of over 100) and the frame end of correction 0 into the tracker's ack logic
(-0.779 ns, 103 ends). Both are met once the tree is built and repair buffers them (+0.218 ns at global
route, +0.231 ns at sign-off).

Not run or not checked here
---------------------------

- The heavier load is BIST. The power and IR checks of this run used the workload. They were then run again
  (``--only power,ir --record``) with BIST on all 17 macros as the load, windowed on the run's longest
  all-macro stretch (72,015 to 78,015 ns): 177.5 mW, and a static drop of 0.67% on VDD and 0.70% on VSS,
  against 1.6%. Both passed, and the power figure in the runs' sign-off table is this one.
- DRC density rules were not checked (not asked for a block without fill).
- The constraints set no slew limit on clock paths, so the project's own measurement of clock slew at every
  clock pin does not apply. Sign-off's clocks check held every register's clock pin within its 150 ps at the
  typical corner.
- Lockup latches stand only where the last chain passes from clk to the TAP's tck flops. None stands
  between distant branches of the clk tree; hold in shift and capture passed at every corner without them.
