Clock gating and the gated tree (release 1.1)
=============================================

Release 1.0's power report (load script on the signed-off layout) put 83.0 of the sustained workload's
165.3 mW in registers that hold their value in most cycles, and 27.7 mW in the clock network, with four
clock gates in the whole design. Release 1.1 gates every group of at least 8 register bits written under one
existing enable or stage valid (plan, section Clock gating) and rebuilds the tree. The RTL went from 118,371 to
109,429 synthesized cells (1.70 to 1.63 mm2 of cell area before scan) with 239 gates, and 10,608 of its 13,994
registers sit behind a gate. The first gated layouts copied each gate for every leaf cluster of its registers;
the kept layout has one gate per enable, moved beside its registers, each ahead of a subtree of its own.

Power
-----

Both loads by the project's load script (``make load-power``) at the typical corner, in the windows of release
1.0 (workload: the armed stretch, 28,080 to 123,598 ns of the workload run; BIST: 72,015 to 78,015 ns of the bist
run, all 17 macros accessed in every cycle). The release 1.0 column is the signed-off 1.0 layout measured with
the same script after it learnt to annotate clock gates, which moved 1.0's figures by 0.003 mW. The copies column
is run gated-2, and the release 1.1 column run gated-4, whose layout the closing sign-off rebuilt.

===========================  ========  ========  ========  ========  ========  ========
mW                           workload                      BIST on all 17 macros
---------------------------  ----------------------------  ----------------------------
group                        1.0       copies    1.1       1.0       copies    1.1
===========================  ========  ========  ========  ========  ========  ========
registers                    82.71     38.85     38.86     68.28     17.36     17.36
combinational                31.43     19.96     19.74     3.77      2.71      2.62
clock network and gates      27.79     31.58     18.09     27.79     26.92     13.51
macros                       23.42     23.42     23.42     92.21     92.21     92.21
total                        165.35    113.79    100.11    192.05    139.19    125.70
===========================  ========  ========  ========  ========  ========  ========

The workload falls by 65.2 mW (39%), against the target of at least 15% (140.5 mW or less). BIST falls by
66.4 mW and stays the heavier load by 25.6 mW, so ``[power]`` keeps naming it. The registers' clocking was
estimated at 33 mW of saving in the plan and gave 43.9 mW, since gated registers also stop toggling their data
between samples. The combinational logic lost the feedback multiplexers and the data they toggled. With gate
copies the clock network rose by 3.8 mW, since 2,365 gate clock pins ran in every cycle where leaf buffers had
been. With one gate per enable it fell by 9.7 mW, since the subtrees behind the gates, 3,328 of the tree's 4,852
buffers, run only in open cycles. On average a gate is open in 18.8% of the workload's cycles and 2.5% of
BIST's.

::

   workload: clock gates 239 of 239 annotated, open 0.18831 of the cycles on average,
             0 of 13936 gated clock pins off their gate's rate
   load power PASS: workload 100.1 mW, BIST on all macros 125.7 mW, BIST is heavier by 25.6 mW

The analysis propagates a gated clock's rate from the gate's GCLK pin down its tree, which was checked on
release 1.0's four record gates: with the simulated rate on GCLK alone every buffer and flop below carried it,
and the script checks every gated clock pin against its gate's rate at every run.

Tree trials
-----------

Each trial is the flow's clock tree step on the same placement of the gated netlist, timed by the builder's
estimate. Counts are the tree's buffers; depth is cells from the port to a flop.

=============  ==============================================================  =======  ======  ===========
run            change                                                          buffers  depth   skew (ps)
=============  ==============================================================  =======  ======  ===========
cts-gate-1     one gate copy for every 8 registers, inverters allowed          5,907    14-16   140
cts-gate-2     buffers only                                                    5,461    9-11    139
cts-gate-3     buffers only, register slew limit 0.19 ns                       5,461    10-12   154
cts-gate-4     buffers only, slew aim scaled 1.0                               5,268    8-11    174
cts-gate-5     buffers only, slew aim scaled 0.8                               5,352    10-11   192
cts-gate-6     buffers only, copies for at most 8 registers within 60 um       4,002    10-13   122
cts-gate-7     buffers only, copies for at most 16 registers within 120 um     5,140    10-12   151
cts-gate-8     buffers only, no copies: one gate per enable                    4,770    11-13   112
=============  ==============================================================  =======  ======  ===========

In cts-gate-1 the builder put an inverter pair below every gate copy, and where a copy's eight registers
spread over more than a leaf's 60 um it split them into two or three leaves below the copy, 2.8 buffers a
copy. With the copies cut to the leaf's diameter (cts-gate-6) each copy drives one leaf buffer. Relaxing the
slew aim changed the buffer count little and worsened skew, so it was not kept. cts-gate-6 went on to layout
(gated-1, gated-2, signoff-6), whose cell area of 2.000 mm2 missed release 1.0's 1.968 mm2, 2,126 copies taking
0.065 mm2. Without copies (cts-gate-8) the tree needs more buffers, but 239 gates in place of 2,365 save about
0.057 mm2, and most of the buffers sit behind gates.

On the final placement the builder gave 133 ps at its estimate whatever limit it was given (cts-skew-1 and
cts-skew-2 at 0.08 and 0.10 ns, cts-skew-3 without timing, cts-skew-4 with no skew on purpose), since its limit
bounds skew between registers that a path joins. Its tree repair (cts-rct-1, before the macro branch was
built) undid its only round. The plan's skew target was derived anew from these and from routing (plan,
section Clock tree).

Layout runs
-----------

=========  ================================================  =======  =======  ============  ========  =========
run        change                                            setup    hold     electrical    skew      area mm2
=========  ================================================  =======  =======  ============  ========  =========
gated-1    gated RTL, gate copies, buffer-only tree          +0.809   +0.062   1 pin 307 fF  not run   not run
gated-2    repair 20% inside the capacitance limits          +0.820   +0.107   pass          0.253     2.000
gated-3    one gate per enable, no copies                    +0.456   +0.081   pass          0.270     1.947
gated-4    gates beside their registers, setup margin 0.6    +0.783   +0.102   pass          0.265     1.965
=========  ================================================  =======  =======  ============  ========  =========

Setup is the worst slack at the slow corner and hold at the fast corner over every mode, from sign-off's
``slack`` and ``electrical`` checks. The skew is over every ``clk`` flop at the slow corner on the extracted layout
(``make clock-report``), in ns, and the area is that of the cells without fill. signoff-6 signed off gated-2's
layout from a clean checkout (SIGNOFF PASS, 29 checks) and then stopped at the utilization check of the project,
whose rule of 66% within 0.5 points no longer fits a netlist that shrank in the frozen core. The check now holds
the frozen core and the freeze's 67% ceiling.

- gated-1. One inverter in the tracker drove 307.6 fF of wire against its 300 fF limit after extraction, and
  repair now aims 20% inside the limits.
- gated-3. Global placement leaves clock nets out, so the RTL gates sat where their enables and ``scan_en``
  pulled them, ``u_tracker/u_pair_gate`` 700 um from its registers. Its worst path was the spot-dose add from
  ``dose_sum[13]`` to ``dose_sum[26]``, with two nets of 429 and 468 fF in it, at +0.456 ns.
- gated-4. The gates move to the centre of their registers before the tree is built, and setup is repaired to
  0.6 ns. The worst path is now the plan table's read into ``plan_word[3]``, at +0.783 ns.

::

   clk         sinks      min     mean      max     skew    cells
   free         3340    2.065    2.183    2.275    0.210   11-12
   gated       10608    2.085    2.209    2.330    0.246   11-13

Routed latency differs from the builder's estimate by -0.151 ns on average with a standard deviation of
0.030 ns over the 13,946 flops, with no pattern by region or by branch in gated-2, where the spread within each
500 um square of the core was 0.12 to 0.16 ns. The skew is therefore the builder's own, widened by routing. At the
fast corner it is 0.103 ns.

The flow removes cells that drive nothing before detailed routing, buffers that repair had put on scan inputs
before the chains were stitched (six in gated-2).

Scan enable
-----------

``scan_en`` is a constant in every sign-off mode. In the flow's constraints, where it is free with the south
edge's budget, its worst path on gated-4's layout reaches a gate's SCE pin 2.21 ns after the port with +1.22 ns
of slack against the 7.8125 ns period at the slow corner (the timer takes SCE as a clock gating check), and its
hold slack is +0.58 ns. The test procedure changes ``scan_en`` within 10 ns of a 40 ns test clock edge.

The lighter load's drop
-----------------------

Sign-off's ir check measures the drop at the load that ``[power]`` names, BIST. For the workload we ran
sign-off's power and ir checks on the same layout with a copy of the configuration whose ``[power]`` names the
workload run and its armed window (runs ir-workload-1 on gated-2's layout and ir-workload-2 on gated-4's; the copy
lives only in the build folder). On gated-4:

::

   power total 68.72 mW on the run test=workload,seed=1, mode func, corner typ_1p20V_25C
   ir drop/VDD 0.29175 % (at most 1.6), 3.5 mV at g_stream[2].u_correction/digit_negative[0]$_SDFF_PP0_
   ir drop/VSS 0.30883 % (at most 1.6), 3.71 mV at clkbuf_leaf_21_clk (455.28, 1152.51)

Gated-2 gave 82.04 mW and 0.356% and 0.345%. Sign-off's own power of the workload is lower than the load
script's, since it takes the macros' enables as independent signals (9.4 mW of macro power against 23.4 mW
counted access by access).

Bench lines against release 1.0
-------------------------------

The locked bench was run on release 1.0's RTL (commit 1c47c27) and on the gated RTL, eleven runs each, by
sign-off's bench check (run bench-compare-1). Every printed line is the same in both, checks, records, fits
and figures, but for the bench file's path and the simulator's speed line:

::

   FIGURE frame_cycles 512
   FIGURE fit_interlock_cycles 368
   bench: 96 checks, 29 records, 116 fits and 29 frame doses compared, 0 failures, 17132 cycles

Not done
--------

- No formal proof per gated group that release 1.0's next state equals its present state while the gate's
  enable is low. The bench comparison, the unit benches and the mutant draws stand for it.
- The power figures rest on the RTL simulation's register and gate activity, not on a netlist simulation.
  Sign-off's power check simulates the final netlist for the BIST load (runs record of the closing sign-off).
