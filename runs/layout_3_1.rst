Layout of release 3.1
=====================

Release 3.1's RTL (the five mends) was synthesized and laid out again on the frozen outline with the flow of
release 3.0. Each trial below ran the whole flow from synthesis or from the tree stage at THREADS=8 in a checkout
of its own, and was read with the routed slack check of the test command (``make route-slack``: OpenROAD's
extraction of the routed DEF at sign-off's RC corners, one corner a session, every mode) and the clock report.

First layout
------------

With release 3.0's flow the new netlist (109,994 cells, the tracker 288 cells larger) routed at +0.213 ns setup
and +0.020 ns hold, both under the release's targets, and the clock report gave a skew of 0.346 ns. The worst
setup path was the spot-dose add, from ``u_tracker/dose_sum[1]`` to ``u_tracker/spot_dose[10]``, whose last gate
(an and2_2) drove 0.363 pF over 550 um with a slew of 1.15 ns. The balance's timing guard read the same path at
+0.535 ns. Timed in one session each way on the same database, the path read +0.535 ns on the flow's extraction,
+0.459 ns on OpenROAD's extraction at nominal capacitance and +0.213 ns with sign-off's 12% more at the slow
corner. So the guard and the hold repair at the end of the stage worked on a view up to 0.32 ns kinder than
sign-off's on paths of long wires, and the skew followed from the guard holding registers below the tracker's
tap: its four root delay cells, which the balance took out on release 3.0's layout, stayed.

::

   u_tracker/_09441_/X (sg13g2_and2_2)       0.363 pF  slew 1.150  delay 0.862
   u_tracker/spot_dose[10]$_SDFF_PP0_/D      slew 1.283  wire 0.314                 8.848 arrival
   slack (MET)                               0.213

Fixes
-----

- The balance stage now ends with two repairs on OpenROAD's extraction of the current database at the kit's RC
  corners, the view of sign-off and of the routed slack check: setup to 0.55 ns by sizing, then hold to 0.06 ns
  (flow/clock_balance.tcl, FINAL REPAIRS). The layout tool's own extraction with the kit's rules and the same
  factors still read the path 0.18 ns better than OpenROAD's, so the stage writes a DEF and has OpenROAD extract
  it, as the hand-off does.
- The flow's setup repair before routing aims at 0.9 ns instead of 0.6 ns, since its estimates read such paths
  up to 0.3 ns better than sign-off (flow/config.mk).

Trials
------

==========================================================  ==========  ==========  ==========
trial                                                       setup (ns)  hold (ns)   skew (ns)
==========================================================  ==========  ==========  ==========
release 3.0's flow                                          +0.213      +0.020      0.346
final repairs, setup with buffers                           +0.112      +0.113      0.346
final repairs, setup by sizing                              +0.317      +0.113      0.346
final repairs, sizing with cell moves allowed (none moved)  +0.317      +0.113      0.346
setup repair to 0.9 ns before routing, final repairs        +0.720      +0.113      0.130
==========================================================  ==========  ==========  ==========

Setup is the slow corner's worst in func, bist and jtag, hold the fast corner's worst in every mode, both by the
routed slack check; the skew is the clock report's, on the flow's extraction. The buffers of the setup repair
were timed on estimates and read 0.1 ns worse once routed (+0.213 to +0.112 ns), so the repair keeps to sizing.

What stays open
---------------

- The clock report times the tree on the flow's extraction. On sign-off's extraction at the slow RC corner the
  registers of the last layout spread over 0.438 ns (0.188 ns between the 1st and 99th percentile): the latest
  are registers of the tracker's slot 0 (``g_slot[0].stored_frame``, ``stored_spot``) at 2.465 ns, which the
  flow's extraction puts at no more than 1.959 ns. The two extractions differ by some 0.3 ns on that branch. This
  was seen and not traced; the balance still plans on the flow's extraction, and planning on sign-off's view
  would need its window and aim set again in that view.
- The worst setup path is now an SRAM read, from ``u_tracker/u_plan`` A_DOUT[27] to ``u_tracker/plan_word[27]``,
  at +0.720 ns.
- The mean insertion delay stays at about 1.90 ns against 1.75 ns.
- The scan-enable tree, now counted, puts the scan wiring at 7.36% against 4% (plan, Release 3.1).
