Mends of release 3.1
====================

Release 3.1 mends five faults of release 3.0's RTL and two of its flow. Each RTL mend has a test in the project's
own testbenches (unit benches, since the top bench is locked) that failed on release 3.0's RTL and passes on
release 3.1's. The locked top bench passes on both with the same figures (frame 512 cycles, fit interlock 368,
dose interlock 9 by its FIGURE lines), and the mutant draws keep 28 of 30 and 17 of 20 with the same survivors.

================================================  ===============================  ==================================
fault                                             test                             on release 3.0's RTL
================================================  ===============================  ==================================
a trip during an ARM's plan load arms the         ``bsm_tracker_meet``, trips in   27 errors, trips in cycles 3 to 11
monitor for a cycle with the sticky cause set     cycles 1 to 12                   ("cycle K + 11 shows armed with a
                                                                                   sticky cause, 000010")
the fit window at L = 5 and 6 misses the top      fit unit bench at L = 2 to 6,    L = 4, 5 and 6 fail with 3, 9 and
strips and sits up to L/2 strips off the beam     each fit against the true beam;  27 fits off the beam ("frame 62:
                                                  model tests at every L           fit mean 251.5469 width 0.1133");
                                                                                   55 model failures
at L = 6 a fit that ends within 63 cycles of      ``bsm_tracker_planes`` at L = 2  "L = 6: 0 records of a frame
its frame's end is dropped with the record        to 6; ``bsm_tracker_meet``,      with the beam off on plane 0";
                                                  fits 1 to 512 cycles after the   7 of 14 records in the window
                                                  frame's end                      test
a BIST start between a frame's end and its        ``bsm_tracker_meet``, starts 0   starts 0 to 11 after the end and
dose log leaves HISTORY_POINTER stale             to 13 cycles after a frame end   0 to 4 after the record fail
                                                  and 0 to 7 after a record        ("HISTORY_POINTER fit 0 dose 2")
the port gates take rst_n through a first stage   ``bsm_reset``, every flop that   67 errors with the port
of their own                                      samples rst_n seen one edge      synchroniser's first stage late
                                                  late in turn                     ("pkt_in_tready 1 with a word at
                                                                                   the port while the logic is in
                                                                                   reset")
the route stage writes the balanced layout        ``route-slack`` with its fault   no target read the routed slack
whatever its slack                                in the test command
a changed budget or exception reuses synthesis    ``stage-hash-check`` in the      the hash stayed 87ece04e023e5f08
and layout                                        test command: a comment added    with ``bsm_common.sdc`` changed
                                                  to each sourced constraint file
================================================  ===============================  ==================================

The fit window now starts at an even strip at every L. At L = 2 the engine was proven equal to release 3.0's
(8,180 of 8,180 equivalence cells), so the fits and cycle counts at L = 2 did not change. Over a model sweep of
2,950 beams of 1 to 8 strips and 842 of 10 to 25 strips, release 3.0's rule left 4 to 275 fits out of bounds at
L = 4 to 6, and the new rule none at any L:

===  ==============================  ==============================  ==============================
L    1 to 8 strips, worst mean /     10 to 25 strips, worst width /  fits out of bounds, before and
     width error (strip), after      mean error, after               after
===  ==============================  ==============================  ==============================
2    0.040 / 0.047                   0.73% / 0.081                   0 and 0
3    0.040 / 0.047                   0.73% / 0.081                   0 and 0
4    0.040 / 0.047                   0.73% / 0.081                   32 and 0
5    0.040 / 0.047                   0.73% / 0.081                   155 and 0
6    0.040 / 0.047                   0.73% / 0.081                   292 and 0
===  ==============================  ==============================  ==============================

The port gates' own synchroniser was first replaced by a second stage of the logic's first stage. Sign-off's
synchroniser rule lets every stage but the last feed only the next flop, so the port root instead takes the
logic synchroniser's second stage through an OR2 of its own. The reset bench finds one flop that samples
``rst_n`` on release 3.1 and passes with it early and late.

Not run for these mends: the tracker's mends were not simulated at L other than 2 in the top bench, which is
locked at L = 2; the unit benches cover L = 2 to 6.
