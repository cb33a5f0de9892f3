Parasitics of one spare tie net on release 2.0
==============================================

The closing run of release 2.0 (signoff-10) leaves its parasitics check open in every corner on one net::

   fail slow_1p08V_125C: 1 of 130744 loaded nets have no or partial parasitics (unrouted or open?):
   spare_1357_1106_low_1

The net is the tie-low net of spare group spare_1357_1106. Its tie cell (L_LO) drives both inputs of the two
NOR2 cells, A1, A2 and B1 of the a21oi and B1 of the a22oi, nine pins in all. We read its route in the final DEF
and compared sign-off's extraction of it with the flow's own (6_final.spef).

The route
---------

The net is routed on Metal2 and Metal3 with Via1 landings on the Metal1 pins, and every point lies on the track
grid (480 nm in x, 420 nm in y). The two pieces that sign-off sees must join on Metal2 at (1356.000, 1105.860),
where five shapes of the net meet:

=========================================  ==============================================
shape                                      Metal2 extent (um)
=========================================  ==============================================
wire north to nor2_1_1 B and the tie cell  x 1355.900 to 1356.100, y 1105.760 to 1113.520
wire south to nor2_1_0                     x 1355.900 to 1356.100, y 1098.200 to 1105.960
wire east to a21oi B1 and a22oi B1         x 1355.900 to 1357.060, y 1105.760 to 1105.960
wire west to a21oi A2                      x 1355.420 to 1356.100, y 1105.760 to 1105.960
Via1_YY onto a21oi A1                      x 1355.900 to 1356.100, y 1105.715 to 1106.005
=========================================  ==============================================

Every wire is 0.2 um wide with the default half-width extension at its ends, so the north and south wires
overlap on a 0.2 by 0.2 um square around the point, and the via pad covers it. The net also holds two
minimum-area patches on via pads and a 5 nm notch fill at x 1356.855 to 1356.860 on the east branch. None of
them is at the joint.

The two extractions
-------------------

============================================  =========  ========
place                                         flow node  sign-off
============================================  =========  ========
Metal3 at (1356.000, 1113.420)                :1         :10
Metal2 at (1356.000, 1113.420), nor2_1_1 B    :3         :21
joint, lower end of the north wire            :4         :23
joint, south, east and west wires and A1      :4         :43
Metal2 at (1356.000, 1098.300), nor2_1_0 B    :6         :36
Metal2 at (1356.960, 1105.860), a21oi B1      :7         :57
============================================  =========  ========

The flow's extraction has one node at the joint with five resistors on it. Sign-off's has two nodes there (3.41
ohm of the north wire ends in :23, and the south wire in :43) and no resistor between them, so the tie cell and
nor2_1_1 form one piece and the other six pins a second. The three corners are alike.

The database keeps the DEF route as 27 separate paths, and the extractor joins them into trees by their end
points before it makes its RC segments. In the DEF's order the tree from the tie cell stops at the north wire's
lower end, and a second tree starts at nor2_1_0 A and reaches the same point, with no junction between them and
no warning. We cut the net and its five cells out of the final DEF and extracted them with the same rules and
via resistances. The cut-out gives the same 14 resistors in two pieces. With the paths in reverse order, or in
any of 30 random orders, it gives one piece. Leaving out any one of the other four shapes at the joint also
joins the north wire, while the patches and the notch fill change nothing.

Verdict
-------

The joint is a proper connection, because the wire ends coincide on grid on one layer and overlap by their full
width. Sign-off's extraction is at fault. Its own routing check (0 of 130744 signal nets open) and its LVS (0
opens) pass on the same layout, and the flow's extraction joins all nine pins.

Other nets
----------

We built the resistor graph of every net in the three corner files and in the flow's SPEF and counted its
pieces. Sign-off splits this net alone (1 of 130,744), and the flow splits none. In the final DEF, 10 points on
10 nets have five shapes of one net meeting on one layer, all on Metal2. Nine, this net among them, are spare
tie nets with four wire ends and a Via1, and net24653 has three wire ends and two vias. Extracted alone in their
DEF order, the other nine join. When its paths were shuffled, spare_797_546_low_1 fell into two pieces in 1 of
30 orders, so the pattern is a hazard on the other nine as well.

ECO
---

The layout needs no change, and the pending row stays as a fault of the command. If the row is to be cleared, an
ECO deletes this net's wires and routes it again, checks that no point of the new route has five of its shapes,
and runs sign-off's parasitics check on the result. The router can lay the same shapes again on the same
database. In that case the ECO must change the joint, for example by landing the via on A1 away from the point.

What was not checked
--------------------

- No ECO was made, and sign-off was not run again.
- The extractor's source was not read. The rule for which five-shape points fail rests on the tests above.
- The capacitances of the two extractions were compared as totals only (3.23 fF against 3.81 fF at the typical
  corner).
