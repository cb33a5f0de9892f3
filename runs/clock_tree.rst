Clock tree with the macros clocked early (FIT_LANES = 2)
=======================================================

The plan clocks all 17 SRAMs about 0.8 ns ahead of the flops that drive them, so that most of
their hold time on address and data (0.76 to 1.11 ns at the slow corner) is met by the tree and
not by delay cells. We tried three trees on one placement of the RTL at L = 2 (109,323 cells,
11,904 clk sinks) and kept the third. Figures come from ``make clock-report``
(``scripts/clock_report.tcl``) in func mode, with placement estimates and before timing repair.
The advance of a macro is the mean latency of the flops that drive its inputs less the latency at
its own clock pins.

Trees tried
-----------

- Stock settings, as in the first layout. The tree builder spends skew on timing where no limit
  bounds it. It happened to clock the macros early, but by 0.56 to 0.92 ns, with the flops at up
  to 2.33 ns of insertion.
- A balanced tree, skew bounded at 150 ps. The macros then sit with the flops, and 890 macro
  inputs miss hold before repair.
- The kept tree. The macros' clock pins leave the clk net before the tree is built
  (``flow/cts_split.tcl``), the flops get a balanced tree bounded at 150 ps, and a buffer at the
  clk port drives a small tree of inverters to the 34 macro clock pins (``flow/cts.tcl``). The
  macro branch alone came 0.39 ns ahead. The hook then puts buffers in series at the root, here
  three ahead of the flops' tree, until the advance lies within 50 ps of 0.8 ns.

A first try on the first layout's placement, ``set_clock_latency -0.8`` on the macro pins with
the tree builder's ``-latency_as_skew``, reached the advance but delayed every flop to 2.9 ns, so
it was dropped.

==============================  =========  =========  ===========
slow corner, before repair      stock      balanced   kept
==============================  =========  =========  ===========
clk insertion, mean (ns)        2.293      1.418      1.946
flop skew (ns)                  0.114      0.133      0.109
macro advance, min / mean (ns)  0.56/0.71  -0.01/0.04 0.71/0.82
macro advance, max (ns)         0.92       0.09       0.92
worst hold at macro inputs      +0.025     -0.658     +0.016
macro inputs missing hold       0          890        0
==============================  =========  =========  ===========

==============================  =========  =========  ===========
fast corner, before repair      stock      balanced   kept
==============================  =========  =========  ===========
macro advance, mean (ns)        0.33       0.02       0.34
worst hold at macro inputs      -0.011     -0.319     -0.095
macro inputs missing hold       2          911        110
==============================  =========  =========  ===========

At the fast corner the tree is about twice as quick, so the advance shrinks to 0.34 ns and 110
inputs still need repair. The other modes (bist, jtag, shift, capture) give the same figures
within 30 ps.

Routed layout
-------------

On the routed and extracted layout (``clock_routed_*`` reports) the figures hold:

=====================================  =============  =============
func mode                              slow           fast
=====================================  =============  =============
clk insertion min / mean / max (ns)    1.71/1.79/1.87 0.78/0.82/0.87
clk skew over flops (ns)               0.159          0.087
tck insertion mean, skew (ns)          0.538, 0.038   0.251, 0.017
macro advance min / mean / max (ns)    0.75/0.83/0.88 0.26/0.35/0.38
worst hold at macro inputs (ns)        +0.142         +0.063
=====================================  =============  =============

Repair inserted 789 hold buffers in all (602 after the tree, 187 after global routing), 8,495 um2
or 0.49% of the cell area, against the 2% limit. The plan had expected about 1.4% for the macro
inputs alone without the early clock.

Open
----

- The flops' skew was 104 ps at the tree, with 50 ps kept back for routing, and is 159 ps once
  routed and extracted, just over the limit of 150 ps. Sign-off's port check (300 ps from the
  mean) is not at risk.
- The advance is set at the slow corner. At the fast corner it is 0.35 ns, which the macros'
  fast hold times have so far allowed after repair.
