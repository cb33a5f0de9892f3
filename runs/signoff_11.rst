Closing sign-off of release 2.1
===============================

``make signoff THREADS=8 SIGNOFF_ARGS=--record`` ran three times on release 2.1 (run signoff-11), each in a
checkout of its own. The first, in a clean checkout with an empty build folder at commit 9d861e9, built release
2.0's layout from synthesis, made the ECO and ran the whole sign-off: SIGNOFF FAIL on the clocks check alone,
where 16 clock pins of three buf_1 leaves that had taken spare flops came to 171 ps at the typical corner against
150 ps, with the parasitics check open on its pending row and every other check passed. Its recipe stopped after
sign-off, so the project's checks did not run. The second, at b5a82bc, was stopped after its slack check failed
hold into ``u_tracker/log_slot`` (-0.088 ns at the fast corner), since the rerouted log subtree net had moved.
The third, at 315b540, is the closing run: its checkout linked the first checkout's synthesis and release 2.0
layout stages, whose stamps carry the same content hashes, and built the patched sources, their synthesis, the
ECO, its finish and GDS, and everything after them anew. Verdict: SIGNOFF OPEN, 29 checks passed, one open on its pending row (the parasitics check, a fault of the sign-off
command, signoff/pending), and 4 (rebuilt, levels, faults, and record, whose figures this run wrote to the runs'
sign-off table) not applicable.

::

   PASS  slack        90 of 90 items passed, 598 s
   PASS  frozen       5 of 5 items passed, 688 s
   PASS  clocks       40 of 40 items passed, 1254 s
   OPEN  parasitics   0 of 3 items passed, 568 s
           fail slow_1p08V_125C: 1 of 130792 loaded nets have no or partial parasitics (unrouted or open?):
           spare_1357_1106_low_1 [open: tool: ...]
   PASS  lvs          12 of 12 items passed, 2134 s
   PASS  mutants      2 of 2 items passed, 2202 s
   PASS  drc          3 of 3 items passed, 4700 s
   SIGNOFF OPEN bsm-eco (not signed off): 29 passed; open: parasitics; not applicable: rebuilt, levels, faults,
   record

=========================================  ==================================================  ==================
figure                                     release 2.1 (signoff-11)                            release 2.0
=========================================  ==================================================  ==================
setup slack, slow corner                   +0.577 ns in func, bist and jtag (the hold's        +0.677 ns
                                           release from ``done`` into the reset tree),
                                           +16.67 ns in shift and capture
hold slack, fast corner                    +0.089 ns in every mode                             +0.089 ns
frozen against release 2.0's final layout  base layers, ports, pins, pin order and outline     (none)
                                           kept; 0 cells added, removed, resized or moved;
                                           117 nets routed again
electrical, clocks                         46 of 46 and 40 of 40                               46, 40
cell area                                  2.027 mm2 with the spares (unchanged), 1.951 mm2    2.027, 1.950
                                           without the 6,904 left
synthesized cells                          109,705 in the patched RTL's synthesis, which       109,534
                                           sign-off's equiv compares with the final netlist
signal wire                                6.51 m, 0 router violations                         6.51 m
power, BIST on all 17 macros, sign-off     108.6 mW at the typical corner, 72,015 to 78,015    108.5 mW
                                           ns
static IR drop at that power               0.46% (5.5 mV), against 1.6%                         0.45%
exceptions                                 29, with 26,176 excepted endpoints: the bound on    29, 322
                                           ``test_mode`` now reaches every register through
                                           the reset roots
DRC, LVS                                   0 violations (main and extra decks), LVS clean      clean
mutants                                    26 of 30 over all modules with the gating bench     25 (pending), 17
                                           (mutant 9 caught), 15 of 20 in control logic
coverage                                   97.6% of lines, 93.8% of branches                   97.6, 93.5
=========================================  ==================================================  ==================

The project's checks
--------------------

The project's checks ran in a second checkout at the same commit whose build folder linked the closing run's
final layout, routed database, patched sources and their synthesis, while sign-off ran (``make -k netlist-checks
layout-checks layout-checks-fault region-density clock-report load-power``). The utilization check first failed
there because the link had been made before the patched synthesis existed; it passed once that was linked too.
``make signoff``'s own run of the same checks in the closing checkout started after sign-off ended, and its
results are given where they were read before this record was written.

=========================  ================================================================================
check                      result
=========================  ================================================================================
scan-sim                   16 chains, 14,243 bits compared, test_mode held through 1,764 shift cycles
reset-sim                  control outputs known, ilk_active 1 with not_armed, spot_done 0, for 3,000
                           cycles after reset from power-up, from scan mode with rst_n, and from the
                           scan-exit hold after IDCODE and after trst_n with rst_n high
bist-sim                   done, 17 fail bits 0, no access beside an A_BIST_EN change on 17 macros
pulse-sim                  6 runs, no state bit or port changed by scan_en
pulse-sim-fault            every pulsed run failed on the copy without the AND, the run without pulses passed
fault runs                 scan, reset, BIST and a stuck macro enable each fail as they should
chain balance              873 to 874 flops a chain (285 unused and 10 listed used spare flops left out)
scan wirelength            241.7 mm, 3.71% of the routed signal wire (limit 4%)
hold buffers               27,269 um2, 1.35% of the cell area (limit 2%)
utilization                66.16% of the frozen core by the plan's count, 68.53% on the final layout
TopMetal2 spacing          smallest 40.00 um
unloaded cells             none but the 5,007 open spare cells; 48 used spares listed
clock slew                 FAIL at the slow corner: 0.318 ns at clkbuf_1_0_0_u_tracker__00192_/A against
                           0.300 ns in every mode; PASS at the fast corner, 0.157 ns
spare cells                169 base and 126 dense groups, 6,951 cells, 76,368 um2; every tracker and packet
                           register within 93.1 um of a group
spef connectivity          0 of 130,792 nets in pieces in the flow's extraction (stand-in for parasitics)
layout-checks-fault        every bad input reported a miss, the used-spare list without one flop among them
region density             west 61.8%, east 60.9%, 1.0 points apart (limit 5)
clock report               skew 0.386 ns slow, 0.155 ns fast; mean insertion 2.023 ns slow
load power                 workload 92.6 mW, BIST on all 17 macros 126.3 mW, BIST heavier by 33.8 mW
equivalence                make eco-equivalence: both proofs exit 0; the planted inverted D exits 1
=========================  ================================================================================

Clock report beside release 2.0
-------------------------------

=========================================  ==================  ==================
figure (mode func, routed, extracted)      release 2.1         release 2.0
=========================================  ==================  ==================
skew over the clk flops, slow corner       0.386 ns            0.384 ns
skew of the free flops, slow               0.332 ns            0.284 ns
skew of the gated flops, slow              0.361 ns            0.359 ns
skew over the clk flops, fast corner       0.155 ns            0.154 ns
mean insertion delay, slow                 2.023 ns            2.023 ns
worst insertion delay, slow                2.233 ns            2.231 ns
cells from the port to a flop              9 to 13             9 to 13
single-fanout buffers above the gates      459 in 322 chains   460 in 323 chains
=========================================  ==================  ==================

The ten spare flops joined free leaves, which widened the free flops' spread at its late end (2.179 ns against
2.131 ns). The clock slew check reads 0.318 ns at ``clkbuf_1_0_0_u_tracker__00192_/A`` at the slow corner in every
mode, as on release 2.0, since the ECO left that subtree as it was (runs record of the metal-only ECO).

What failed or went unchecked
-----------------------------

- The clock slew check failed at the slow corner (0.318 ns against 0.3 ns at one pin, as in release 2.0), so
  ``make signoff`` ends with an error after its layout checks; the metal-only trials are in the runs record of the
  ECO. The clk skew (0.386 ns against 0.15 ns) and mean insertion (2.023 ns against 1.75 ns) targets are missed as
  in release 2.0.
- The load script gives the workload 92.6 mW against 100.3 mW on release 2.0, at the same window (28,111 to
  123,598 ns against 28,096 to 123,598 ns), the same register activity (0.0476) and the same clock gate openings.
  The sequential group fell from 39.1 to 33.5 mW and the combinational from 20.5 to 18.4 mW; the cause was not
  traced, and the figure is not taken as a saving of the ECO.
- The closing checkout linked release 2.0's synthesis and layout stages from the first attempt's clean checkout
  rather than building them again, which the stamps' content hashes allow; the first attempt built them from an
  empty build folder.
- ``make handoff`` and ``make handoff-check`` ran in a checkout linked to this layout; the README gives how far
  the read-back got.
