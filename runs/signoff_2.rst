Second whole sign-off run
=========================

The second ``signoff run signoff/bsm.toml`` ran on the layout of commit cbfa89c (FIT_LANES = 2, the
synthesis trade-off in, 118,388 synthesized cells). It was stopped during DRC, once its other checks had
shown what the next layout needed, so that the next run could start on that layout. It wrote no verdict.

==================  ========  ===================================================================
check               verdict   main figure or first item
==================  ========  ===================================================================
slack               PASS      90 of 90; setup +0.293 ns at the slow corner (func, bist, jtag), hold
                              +0.043 ns at the fast corner
gatesim             PASS      every run on both netlists from three random starts and all ones
bench, coverage     PASS      15 of 15 runs; lines and branches over 90%
lvs, rtl, equiv     PASS
electrical          FAIL      one buffer at 303.4 fF against 300; 13 scan_in ports wired to a
                              flop's SCD pin with no buffer
power, ir           ERROR     the workload was named as a plusarg, not as the bench's run name
mutants             OPEN      20 of 30 with the older bench, listed then
drc                 not run   stopped
==================  ========  ===================================================================

What followed
-------------

- The stitch puts a buffer at every scan_in and scan_out port and keeps it through timing repair, which had
  removed the buffer of scan_in[2] in a first try.
- Repair aims 10% inside the capacitance limit (CAP_MARGIN = 10).
- The workload is named as the bench names its runs.
