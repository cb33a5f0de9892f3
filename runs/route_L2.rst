Full flow through routing (FIT_LANES = 2)
=========================================

The RTL at 20eee85 with the work tree of that time (109,323 cells without macros, 1.48 mm2) ran
from synthesis to GDS and the hand-off views with ``make route equivalence handoff clock-report`` in
about five minutes on eight threads. The outline shrank to 2472.00 x 1854.00 um at 66.0%, so the
four strip-plane calibration macros moved to the east column. After global placement the west
rows and the east column sit at 62.7% and 58.2% (``make region-density``), within five points.

Scan: the TAP kept off the chains
---------------------------------

The first layout stitched the TAP's controller state, both instruction register stages, the BIST
start bit and the tdo flop into chain 15, so shifting could walk the TAP out of SCAN_MODE. These
flops are now found by query, as the flops of ``u_tap`` whose reset pin hangs on ``trst_n``
(``flow/unscanned.tcl``), and stay plain. The swap reports them in ``unscanned.txt`` and stops if
it finds none.

=========================  ===================================================
flops left plain           14 (state 4, instruction_shift 4, instruction 4,
                           start, tdo)
scan flops                 11,937 in 16 chains of 746 and 747
TAP flops on a chain       34 (data_shift 32, BIST done synchroniser 2), at the
                           end of chain 15 behind one lockup latch
chain ends                 chain 15 ends on the done synchroniser's second
                           stage, and the reset synchroniser's first stage
                           sits third from the end of chain 3
=========================  ===================================================

The layout check now derives the plain flops the same way from the DEF's nets and fails on a
scanned one, and on a chain that ends on a synchroniser's first stage. ``make chains`` traces the
chains again in the routed database, through repair buffers, and writes the description for
hand-off (``build/handoff/bsm_scan_chains.txt``).

Clock tree
----------

The macros run 0.82 ns ahead of the flops that drive them at the slow corner. The trees tried are
recorded in ``clock_tree.rst``.

Routing
-------

- Global routing ends with 3,535 gcell edges over the adjusted capacity by 7,942 tracks, all with
  free tracks. The router stops the flow where an edge is short of real tracks, which did not
  happen.
- Antenna repair fixed 279 violations after global routing and left none after detailed routing.
- Detailed routing went from 6,312 violations in its first pass to 0.

Timing after fill, extracted
----------------------------

==========================  ==========  ==========  ==========  ==========
                            flow, slow  flow, fast  func, slow  func, fast
==========================  ==========  ==========  ==========  ==========
worst setup slack (ns)      -3.832      -2.714      -0.528      +2.248
total negative slack (ns)   -132.4      -91.9       -2.7        0.0
failing endpoints           53          34          19          0
worst hold slack (ns)       +0.170      +0.062      +0.170      +0.062
==========================  ==========  ==========  ==========  ==========

The flow's SDC leaves ``scan_en`` free. Grouped by unit (``scripts/timing_report.tcl``):

========  =====  ===========================================================================
slack     ends   start -> end
========  =====  ===========================================================================
-3.832       34  scan_en -> u_tap (SCE of the tck flops, timed from a clk input delay)
-0.528        4  plan macro A_DOUT -> u_tracker/u_plan/mismatch_q (BIST compare before a flop)
-0.239        4  plan macro A_DOUT -> u_tracker/plan_word
-0.156       10  u_dose/dose_value -> u_tracker/spot_dose (one-cycle add and compare)
-0.066        1  dose history A_DOUT -> u_tracker/dose_word
========  =====  ===========================================================================

The plan macro's read paths pass a buffer that repair put on A_DOUT for capacitance (sg13g2_buf_2
driving 0.34 pF, 0.79 ns), since the compare and the output register sit far from the pins.
Four pins are over their capacitance limit (worst ``u_packet/overdose_margin[16]``, 0.38 pF for
0.30). Hold is met at both corners with 789 hold buffers (0.49% of the cell area).

Equivalence
-----------

``make equivalence`` proves the routed netlist equal to the RTL in 88 s on eight threads, with
``scan_en`` held at 0, ``scan_out`` taken off both sides, both clocks named and the 17 SRAMs
compared at their pins.

Run times
---------

A copy of the work tree with an empty ``build/`` and an empty ``HOME``, eight threads:

===================  =======
target               seconds
===================  =======
synth                7
floorplan            6
place                17
check-layout         3
check-layout-fault   4
cts                  36
route                86
equivalence          88
early                71
final, gds, handoff  35
clock-report         43
===================  =======

Routing fits well within the time of CI, so ``make test`` now runs ``route`` before ``equivalence``.

Not checked
-----------

- Sign-off's slack, clocks, electrical, DRC, LVS, IR and the TopMetal2 spacing measure were not
  run on this layout.
- The SPEF of the hand-off is the flow's single extraction, since the platform's rules have one
  corner.
- The scan_en to TAP paths need a tck input delay on ``scan_en`` in the constraints. Until then
  the flow repairs against them in vain.
