First whole sign-off run
========================

The first ``signoff run signoff/bsm.toml`` in every mode ran on the layout of run route-L2-2 (RTL of commit
20eee85 with the work tree of that hour, FIT_LANES = 2), with the bench of that time. Verdict: SIGNOFF FAIL,
19 checks passed, 11 failed. The run took 59 minutes, most of it in DRC.

=============  ========  ========================================================================
check          verdict   main figure or first item
=============  ========  ========================================================================
drc, lvs       PASS      the kit's deck, main rules; 12 of 12 LVS items
routing        PASS      no router marker, opens or shorts
placement      PASS      die 4.58 mm2, cell area 1.77 mm2
grid, macros   PASS      every supply pin on its net, 17 macros inside the die
crossings      PASS      16 of 16
sdc, clocks    PASS      53 and 40 items
equiv          PASS      the final netlist against the synthesized one, scan_en = 0
bench          FAIL      6 of 15 runs (the bench and the RTL were still being brought together)
gatesim        FAIL      the same runs on both netlists
coverage       ERROR     needs a passing bench
mutants        ERROR     needs a passing bench
power, ir      ERROR     the workload run failed on the final netlist, so no activity
slack          FAIL      setup -0.605 ns at the slow corner, 40 endpoints, plan A_DOUT into the
                         BIST collar's compare; output hold -0.247 ns on scan_out[15] in shift
                         and capture
electrical     FAIL      8 slew and 7 capacitance misses, worst u_packet overdose_margin[16]
                         at 403 fF against 300
rtl            FAIL      the RTL had moved on since the layout (pkt_in_tready and 22 packet
                         registers)
goals          ERROR     bench_frame_cycles missing, since the workload run failed
record         ERROR     no row in the runs' sign-off table yet
=============  ========  ========================================================================

What followed
-------------

- The collar now captures A_DOUT in a bare flop and compares a cycle later, which takes the setup miss off
  the 512x64 read path.
- scan_out[15] ends on the TAP's tck flops. In shift and capture its budget now counts from tck, which the
  tester runs in phase with clk, so its hold is judged against the clock of its own register.
- The bench failures were sorted into bench and design faults. The design's were fixed (checks after a
  disarm, ports closing with the reset, test mode and BIST disarming), the bench's were fixed from the
  specification, and the noise run's stimulus was mended.
- The slew and capacitance misses were left to the next layout, whose netlist and repair differ.
