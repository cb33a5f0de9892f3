Balance of the routed clk tree, release 3.0
===========================================

Release 3.0 balances the ``clk`` tree once more after detailed routing, on the extracted tree, as the plan's
section Skew and insertion of release 3.0 sets out and as the clk tree record of release 2.0 named as the next
step. The stage is ``flow/clock_balance.tcl``. It reads the routed and filled database and writes it back
before the netlist and DEF are written. This is the third kind of attempt at 0.15 ns of skew and 1.75 ns of
mean insertion over the ``clk`` flops at the slow corner, after the builder's own limits and the balance of
the roots on placement estimates.

All figures below are the clock report's (func mode, routed and extracted) unless a line says otherwise. The
start is release 3.0's first routed layout.

Start
-----

::

   clock   sinks      min     mean      max     skew
   clk     13961    1.697    1.893    2.095    0.398
   skew clk flops: 0.398 ns over 13961, free 0.318 ns over 3352, gated 0.351 ns over 10609

Inside a leaf the registers lie within 1 ps of each other. Under one root (a tap or an early root with its
copies) they spread by 0.03 to 0.30 ns (``clk_tap_22`` 0.295 ns, ``clk_tap_21`` 0.278 ns), so no balance of
the roots alone could reach 0.15 ns. The latest sinks sat behind the gated subtrees of the packet unit and
the log gate.

Method
------

Each round extracts the layout at the slow corner, times it with the slow corner for latency and setup and
the fast corner for hold on that extraction, plans its edits, places and routes them, and extracts again.

- Window. The top of a window of 0.12 ns is the aim of 1.84 ns, or the latest sink that no removal or
  upsizing brings earlier if that is later.
- Upsizing. While a sink is later than the aim, every buffer above it (the tree's top and the gates apart) is
  tried one size larger, with the extracted wires, and the one that brings it earliest stays.
- Root delay cells. The tree step's balance of the roots (50 buf_4 to buf_16 delay cells, 24 between the
  region buffers and the taps and 26 in the early roots' chains) was set on placement estimates. A delay
  cell goes where its subtree's latest sink stays in the window without it, and its loads join the net ahead
  of it within the fanout limit of 8. The first cell of an early root's chain, at the end of its 1,100 um
  net, gave only 0.08 to 0.10 ns of its 0.15 to 0.18 ns, since its load then takes that net's slow slew, so
  the gain is priced as the delay less half that rise of slew. A round with such removals places nothing else
  but in the last round.
- Delay cells. Top down, a subtree that fits the window with 0.025 ns to spare on both sides gets the
  shortest cells ahead of it that bring it in (buf_1, buf_4, dlygate4sd1 to dlygate4sd3, alone or in pairs);
  others are left to their children, down to single registers. A cell ahead of a buf_1 to buf_4 moves its
  registers about 0.03 ns less than its own delay, since that buffer then sees a sharper slew and its old
  net a lighter load, and 0.01 ns less ahead of a gate. These offsets are measured again in every round.
  A cell of an earlier round goes again where its registers came out late.
- Placement and route. The new and resized cells are legalized with every other cell locked, fill is placed
  again, the nets whose pins changed lose their wires and are routed again by the incremental global route and
  the detailed router. The stage stops with an error on a router violation or a changed net left without wire.
- Timing guard. After a round that placed cells, every path under the margins (hold +0.05 ns at the fast
  corner, setup +0.5 ns at the slow one) takes out the balance cell above its capturing register (hold) or its
  launching register (setup), and that register gets no cell in a later round.

New cells are named ``clk_balance_<n>`` and their nets ``clk_balance_net_<n>``. Two runs from the same
database wrote the same database, byte for byte. A run takes about a minute and 1.8 GB with four threads.

Rounds
------

==========  =========================================  ==============  =====  =====  =====  =====
round       edits                                      window ns       min    mean   max    skew
==========  =========================================  ==============  =====  =====  =====  =====
start                                                                  1.697  1.893  2.095  0.398
1           26 buffers upsized, 36 root cells removed  1.720 - 1.840   1.535  1.736  1.889  0.354
2           775 delay cells                            1.769 - 1.889   1.751  1.822  1.915  0.164
3           94 placed, 9 taken out                     1.769 - 1.889   1.757  1.824  1.896  0.139
4           29 placed, 2 taken out                     1.769 - 1.889   1.768  1.825  1.890  0.123
5           4 placed, 1 taken out                      1.769 - 1.889   1.766  1.825  1.892  0.127
6           2 placed, 1 taken out                      1.769 - 1.889   1.769  1.825  1.889  0.120
==========  =========================================  ==============  =====  =====  =====  =====

Round 1 left the latest sink at 1.889 ns against its aim, and the window follows it from round 2 on. Round
2's cells missed their planned effect by about 0.015 ns (one standard deviation), which the later rounds
mend. The guard found no path under the margins in any round. The layout keeps 891 delay cells (459 buf_1,
232 buf_4, 200 dlygate4sd1) and 14 of the 50 root delay cells, all in early roots' chains, and 26 buffers are
one size larger (``clk_tap_32``, seven leaves and branch buffers of ``clk_tap_10``, ``clk_tap_20`` and
``clk_tap_21``, and buffers of gated subtrees, among them the log gate's).

Before and after
----------------

Setup and hold are the worst slack of each mode read alone at its corner on the extracted layout. The clock
pin slew is the project's check, and the register clock pins were read the same way with the typical library
against sign-off's 150 ps.

=============================================  =============================  =============================
figure                                         start                          balanced
=============================================  =============================  =============================
clk skew over the flops, slow                  0.398 ns                       0.120 ns
skew of free and of gated flops, slow          0.318, 0.351 ns                0.118, 0.120 ns
mean and worst insertion, slow                 1.893, 2.095 ns                1.825, 1.889 ns
clk skew, fast                                 0.169 ns                       0.133 ns
mean insertion, fast                           0.870 ns                       0.846 ns
setup, slow, every mode                        +0.797 ns                      +0.707 ns
hold, fast, every mode                         +0.096 ns                      +0.096 ns
macro advance, slow (min, mean)                0.826, 0.919 ns                0.798, 0.840 ns
worst hold at the macro inputs, slow and fast  +0.373, +0.145 ns              +0.305, +0.128 ns
clock pin slew, slow, every mode               0.207 ns at ``clk_early_3/A``  0.232 ns at ``clk_early_3/A``
register clock pin slew, typical               0.131 ns                       0.131 ns
largest clock net fanout                       8                              8
router violations, antennas, wiring faults     0, 0, 0                        0, 0, 0
single-fanout buffers above the gates          504                            897
cell area without fill                         2,043,776 um2                  2,052,740 um2
clock network, vectorless, slow                22.1 mW                        23.8 mW
=============================================  =============================  =============================

The worst setup path is now the plan SRAM's read into ``u_tracker/plan_word[20]``, since its capturing flop
comes 0.16 ns earlier. The worst hold stays a port input (``spot_ack`` into ``u_tracker/ack_port``). The
clock pin slew at the slow corner rose because the quadrant net ahead of ``clk_early_3`` was routed again when
the first cells of its neighbours' chains came out; the fast corner reads 0.179 ns at the same pin.

What limits skew
----------------

- Within a leaf, under 1 ps. That is no limit.
- The step. The shortest cell ahead of a buffer moves its registers about 0.1 ns and its routed effect
  scatters by 0.015 ns, and the parent net is routed again with it, which moves its other loads by a few
  picoseconds. So the window is 0.12 ns with 0.025 ns kept from each edge, and the last rounds settle between
  0.120 and 0.127 ns. With the aim at 1.88 ns, windows of 0.12, 0.11 and 0.10 ns placed 699, 1,075 and 1,426
  cells and ended at 0.130, 0.133 and 0.133 ns. Before the rule that takes the option leaving a subtree least
  outside where none fits, the 0.10 ns window left four registers 0.13 ns early and ended at 0.246 ns.
- The fast corner reads 0.133 ns, since the delay cells and buffers scale with the corner differently from the
  wires. Only the slow corner is balanced.

What limits insertion
---------------------

The mean came down by taking out the root delay cells, not by the delay cells, which only raise it. It cannot
come below the window, whose top is the latest sink that nothing brings earlier. On the balanced layout that
is a register of ``u_result/g_record[3]`` below the tap copy ``clk_tap_21_part_1``:

=====================================================  =============
stage                                                  out at, ns
=====================================================  =============
port buffer                                            0.200
quadrant buffer, after the trunk                       0.488
region buffer, after the 1,100 um leg                  0.797
tap copy (buf_16)                                      0.965
clock gate (slgcp_1)                                   1.252
first buffer of the gated subtree (buf_16)             1.467
second buffer (buf_4)                                  1.699
leaf (buf_2)                                           1.889
=====================================================  =============

The gate has one size, and upsizing the buffer after it slows the gate by as much as it gains. Aims of 1.88,
1.84 and 1.80 ns upsized 16, 26 and 30 buffers and all ended with the window's top at 1.888 or 1.889 ns and a
mean of 1.824 or 1.825 ns, with 0.130, 0.120 and 0.125 ns of skew. The aim stays at 1.84 ns for its skew. The
mean of 1.75 ns needs the latest gated subtrees about 0.1 ns shallower, which is the tree's depth (plan,
section Skew and insertion, item Insertion), and no balance after routing changes it. The skew target is met,
and the insertion miss stays listed at 1.825 ns.

Trials
------

- One round on the extraction with nominal delays and the root cells priced at their full delay: 0.217 ns.
- Edits timed before the route with the timer's own estimates of the changed nets, several passes a round:
  0.318 ns. The estimates missed the extraction by up to 0.08 ns.
- Removals and delay cells in the same round: the delay cells below a removal then went in on a guess of its
  gain, and round 1 ended at 0.232 ns. Rounds of removals alone came after this.
- The guard, given margins of +0.105 ns hold and +0.72 ns setup (just over the balanced layout's own), took
  out 4 cells for 7 hold paths between ``u_result`` registers, held their registers, and ended at +0.105 ns
  hold and 0.132 ns skew. It listed the four setup paths from the plan SRAM, whose launch is not on the
  balanced tree.

What was not run
----------------

- Sign-off (slack, electrical, clocks) on the balanced layout, and the finish stage with metal fill, on which
  the checks above should be read again.
- The workload power with the load script, the chain clock skew report, the scan shift, BIST and pulse
  simulations of the routed netlist and its equivalence with the RTL. The stage changes only clock buffers.
- The guard reads func mode only. The other modes' hold was read afterwards at the fast corner (+0.096 ns in
  each). Inside the stage the port budgets count from a reference pin that the constraints choose over both
  corners, which read the worst port hold about 0.01 to 0.02 ns higher than a session of the fast corner
  alone (+0.102 against +0.096 ns on the balanced layout).
- Hold at the fast corner rests on the one set of extraction rules, as in the clock report.

In the flow
-----------

The stage runs in the route stage on the mainline's layout with the spares of release 3.0 (``flow/config.mk``,
section Clock balance). Sign-off's slack group read each trial layout; the figures are the clock report's lines
of the stage's own report (``clock_balance.txt``) and sign-off's worst slack over all modes.

==========  ===============================================  =========  =======  ========  =========  ==========
trial       guard margins, hold repair                       skew ns    mean ns  hold ns   setup ns   cells
==========  ===============================================  =========  =======  ========  =========  ==========
bal30-1     hold 0.05, setup 0.5, none                       0.135      1.889    +0.022    +0.496     1,170
bal30-2     hold 0.1, setup 0.55, none                       0.258      1.889
bal30-3     hold 0.05, setup 0.55, to 0.1 ns (1,005 cells)   0.135      1.889    +0.064    +0.496     2,175
bal30-4     hold 0.05, setup 0.75, to 0.07 ns (264 cells)    0.135      1.889    +0.061    +0.495     1,434
==========  ===============================================  =========  =======  ========  =========  ==========

- bal30-1. Before the stage the layout read 0.428 ns of skew and a mean of 1.941 ns. Sign-off then found hold at
  +0.022 ns into ``u_packet/word[2]`` from ``pkt_in_tdata[2]`` and +0.029 ns inside a divider, paths that the
  guard had read over +0.05 ns: its session holds both corners, and the port budgets and the fast corner read
  differently there than in sign-off's session of the fast corner alone.
- bal30-2. A larger hold margin took the balance cells out above the registers of those paths and left them
  early, so the skew came back to 0.258 ns. Dropped.
- bal30-3 and bal30-4. Hold buffers on the data paths at the end of the stage mend hold and keep the skew. At
  0.1 ns the repair placed 1,005 cells and the scan wire rose to 4.00% of the signal wire (259.8 mm), at its
  limit; at 0.07 ns it placed 264 and the scan wire stayed at 3.92%, with hold buffers at 1.31% of the cell
  area.
- Setup stays at +0.495 ns on one path, ``u_result/word_index[2]`` to ``u_result/res_tdata[49]``, 6.5 ns of weak
  cells (a nor2_1 into 103 fF at 1.3 ns of slew) between a launch that the stage delayed by one buf_4 (0.227 ns)
  and a capture that it delayed by two cells (0.266 ns). The guard read that path over +0.75 ns, so a larger
  setup margin did not reach it; the gap is sign-off's extraction on the long weak-cell wires. It is 5 ps under
  the release's +0.5 ns target and is listed.
