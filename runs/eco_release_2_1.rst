Metal-only ECO of release 2.1
=============================

Release 2.1 wires two functional fixes into release 2.0's routed database on the metal and via layers only, and
tried a clock slew fix there (plan, section Release 2.1). The edits are in ``flow/eco_edits.tcl`` and the stage that makes
them is ``flow/eco.tcl``. It takes the nearest unused spare of each kind to an anchor cell, moves pins between
nets, clocks each spare flop from a leaf of the free ``clk`` tree, and routes again only the nets whose pins
changed. Every run below starts from the same routed database of release 2.0 (layout of 0551073).

Cones
-----

==============  =====================================================================  ==========
change          cells                                                                  pins moved
==============  =====================================================================  ==========
load tail       2 sdfrbpq_1, 3 nor2_1, 1 nand2_1, 2 inv_1                              3
scan-exit hold  8 sdfrbpq_1, 5 xor2_1, 7 nand2_1, 9 inv_1, 6 nor2_1, 1 a21oi_1,        2
                1 o21ai_1, 2 buf_4, 1 buf_1
clock slew      none; three kinds of trial, none kept (section Clock slew)             0
==============  =====================================================================  ==========

48 spares are used, 6,904 are left, and about 95 nets are routed again (the closing run's own figure is in its
record). The moved pins are the NOR3 and the OAI21
that read ``loading && limit_update`` (now ``loading && load_tail[1]``), the NAND2B that clears ``loading``
(now at ``load_tail[1] || rst``), and the inputs of the two reset roots (``rebuffer25931``, ``rebuffer37202``).
No cell is retired: the old NAND2 keeps one load, ``load_tail[0]``'s NOR2.

The load tail takes the dense groups at (1770, 1268), (1840, 1268) and (1910, 1268), within 143 um of its
loads. The hold takes the base groups around the reset synchronisers and the TAP, (1497, 826) to (1700, 918).
The farthest load of a spare is 212 um away (the counter's carry 3), but for the copy of ``test_mode`` from the
TAP, a buf_4 that drives 362 um to the synchroniser and the block's reset root. The stage writes both lists,
``spares_used.tsv`` and ``spares_left.tsv``, to the ECO's reports folder, and the hand-off's spare list keeps the
spares left.

Runs
----

=========  ======================================================  ===============================================
run        change                                                  result
=========  ======================================================  ===============================================
eco21-1    first edits: hold gates where the counter found room,   setup -0.216 ns, 13 endpoints from ``test_seen``
           a spare buf_4 on each branch of the log subtree         through the reset tree; clock slew 0.314 ns;
                                                                   the BIST start synchroniser's crossing failed;
                                                                   equiv and rtl passed
eco21-2    the hold's second stage, done and the root's gates in   setup +0.629 ns, hold +0.039 ns (the load
           the group beside the root, the clear through a buf_4,   tail's link), electrical, routing, antenna,
           the log net at three times the spacing and no spare     frozen and crossings passed
           buffers
eco21-3    both load tail flops on one leaf, both synchroniser     setup +0.628 ns, hold +0.064 ns, the netlist
           flops on one leaf                                       checks and the equivalence proofs passed; the
                                                                   clock slew check on the final layout (with
                                                                   metal fill) read 0.304 ns; the clock report
                                                                   gave two counter flops 0.7 ns early
eco21-4a   eco21-3 with a spare buf_4 on each branch of the log    clock slew 0.279 ns, setup +0.515 ns, hold
           subtree and the north net at three times the spacing    +0.017 ns
eco21-4c   the same with the north spare only                      clock slew 0.279 ns, setup +0.493 ns, hold
                                                                   +0.014 ns
eco21-4b   the log net at five times the spacing                   clock slew 0.345 ns
eco21-5    eco21-3 with each spare flop on a leaf that clocks      first closing run: SIGNOFF FAIL on clocks, 16
           flops alone                                             clock pins of three buf_1 leaves at 171 ps at
                                                                   the typical corner (limit 150 ps), the spare
                                                                   flops 70 to 150 um from the leaf buffers;
                                                                   every other check passed or stood on its
                                                                   pending row
eco21-6    eco21-5 with spare flops on leaves of buf_2 and         second closing attempt, stopped after its
           stronger only                                           slack check: hold -0.088 ns at the fast corner
                                                                   into u_tracker/log_slot, a register of the
                                                                   log subtree, whose first net the router had
                                                                   laid on another path; the worst clock pin of
                                                                   a spare flop at 100 ps by the flow's
                                                                   extraction before fill
eco21-7    eco21-6 with the log subtree's first net left as        the layout of the closing run
           release 2.0 routed it
=========  ======================================================  ===============================================

The setup miss of eco21-1 ran through the synchroniser's second stage, which drove seven loads over 300 um
(0.82 ns clock to output at a slew of 0.61 ns), and the NOR2 of ``!test_seen && done``, which drove 220 um to both
roots (0.81 ns)::

   spare_1560_988_sdfrbpq_1_0/Q (sg13g2_sdfrbpq_1)   0.8231    3.1971 v
   spare_1630_918_nor2_1_1/Y (sg13g2_nor2_1)          0.8125    4.0096 ^
   spare_1560_918_o21ai_1_0/Y (sg13g2_o21ai_1)        0.2960    4.3056 v
   ...
   u_packet/pkt_out_tdata[12]$_SDFF_PP0_/D                      9.4117   -0.2161 slack (VIOLATED)

In eco21-2 the load tail's two flops took the nearest free leaves, which differed, and the link between them
came to +0.039 ns of hold at the fast corner, under the target of +0.05 ns. Sharing one leaf took it off the
list of worst paths. In eco21-3 the clock report found two flops at 1.30 and 1.55 ns of insertion delay against a
mean of 2.02 ns, the counter's first two bits, whose leaves also clocked clock gates and so ran early by the
depth of the gated subtrees. From eco21-5 a spare flop takes only a leaf whose loads are all flops, and from
eco21-6 only one driven by a buf_2 or stronger: the first closing run on eco21-5 failed sign-off's clocks check
on three buf_1 leaves that had taken spare flops up to 150 um from their buffers::

   FAIL  clocks       35 of 40 items passed, 1170 s
           fail slew/func/typ_1p20V_25C: 171.22 ps (at most 150), spare_1910_1268_sdfrbpq_1_0/CLK; 16 of 14009 pins over

Clock slew
----------

The first buffer of the log gate's subtree drives a 510 um wire over the history SRAMs. The first trials were
extracted with the flow's own rules from the routed database, before metal fill, and read by the project's clock
slew check in mode func at the slow corner. The later ones were read on the final layout, after fill, as make
signoff reads it.

==========================================================================  ===========  ===========
change                                                                      before fill  final (ns)
                                                                            (ns)
==========================================================================  ===========  ===========
none (release 2.0)                                                          0.318        0.318
a spare buf_4 beside the first buffer on each branch (eco21-1)              0.314
the same, north net at twice the spacing                                    0.272
the same, north net at three times the spacing (eco21-4a)                                0.279
the north spare only, three times the spacing (eco21-4c)                                 0.279
no spare, the first buffer's net at twice the width and spacing             0.311
no spare, the first buffer's net at twice the spacing                       0.295
no spare, the first buffer's net at three times the spacing                 0.291        0.304
no spare, the first buffer's net at five times the spacing (eco21-4b)                    0.345
==========================================================================  ===========  ===========

Fill takes the tracks that the wider spacing frees, so three times the spacing ends 4 ps over the limit, and in
eco21-6 the same rule, laid on another path by the incremental router, took hold into the subtree's register
``u_tracker/log_slot`` to -0.088 ns. The trials with a spare buffer meet the slew but split the subtree by 0.2 to
0.3 ns and break the hold target (eco21-4a and c), and five times the spacing sent the net on a longer path. From
eco21-7 the net keeps release 2.0's route, and the miss of 0.318 ns stands in the README with its cause.

Equivalence
-----------

``make eco-equivalence`` proves the ECO's routed netlist equal to the patched RTL in the two proofs of ``make
equivalence`` (runs record of the equivalence of release 2.0): the patched RTL against its synthesized netlist
with the synthesis stages as hints, then that netlist against the ECO's routed one with free registers, since the
spare flops keep their spare names. On the closing run's layout (eco21-7) both ended with exit 0, and the same
netlist with one register's D inverted (``make eco-equivalence-fault``) failed the second proof with exit 1, a
difference found. The three proofs ended within about one and a half minutes on four threads.

Sign-off's own equiv (final against synthesized netlist) and rtl (final netlist against the patched RTL) passed
in every closing attempt.

Before and after
----------------

=================================  ===================  ===================
figure                             release 2.0          eco21-3
=================================  ===================  ===================
setup slack, slow corner (ns)      +0.677               +0.628
hold slack, fast corner (ns)       +0.089               +0.064
cells added, removed, resized      none                 none, none, none
cells moved                        none                 none
nets routed again                  none                 100
spares used / left                 0 / 6,951            48 / 6,904
=================================  ===================  ===================

The closing run's figures are in the record of that run.

Not run
-------

- A timed simulation of the scan exit with extracted delays. The exits were simulated at ``clk`` edges only.
- Test mode or a BIST start in cycles 9 and 10 of an ARM, and the fall of ``test_mode`` at every phase of
  ``clk``.
- Any scan pattern through the ten flops off the chains, which no pattern can reach.
