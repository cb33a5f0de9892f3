Spare cells of release 3.0
==========================

Release 3.0 keeps the spare groups of release 2.0 (``flow/spares.tcl``, plan, section Spare cells) and sizes them
again from the two ECOs made so far: release 1.2's functional ECO, whose cone asked for 258 cells, and release
2.1's metal-only ECO, which took 48 spares. The aim is that each ECO, replayed alone on the new layout, finds a
spare of the right kind within 100 um for every cell it needs, each spare serving one cell, while the plan's
count of the frozen core stays under the 67% ceiling. Names, ties, the do-not-touch marks and the two pitch
settings are unchanged.

Replaying the two ECOs
----------------------

``scripts/spare_reach.py`` turns each ECO into slots, a kind and a point each, on the layout it reads, and finds
the largest assignment of slots to distinct spares within 100 um. It also gives the worst distance of the best
full assignment. Each ECO is replayed alone.

- Release 1.2. The run records of that ECO and of the release 2.0 spare cells give the cone by kind (41 NAND,
  26 NOR, 59 AOI, 33 OAI, 9 XOR, 71 inverters, 18 buffers and one flop) and its changed endpoints (the 50 bits
  of the spot dose, taken as ``dose_sum``, ``spot_index``, ``armed``, ``loading``, ``arm_ok``, ``active``, ``cause[3]``, ``spot_done``,
  ``ack_held``, ``resolve``, ``dose_frame_armed``, ``prefetch_issue`` and the enables of the pair, current and
  ack error gates), but not the places of its cells, since release 1.2's routed database is no longer built.
  The slots are therefore the layout's own cells of those kinds nearest to the endpoints, in order of logic
  depth, until every count is met, with ``ack_ready`` and the scan enable's NAND and inverter. Each slot stands
  at the mean of the centres of its nets, moved out of any macro and halo, as the ECO placed its cells. An AOI
  slot takes an a21oi or an a22oi, a buffer slot a buf_1 or a buf_4.
- Release 2.1. Each of the 48 spares in the ECO's list of used spares is a slot of its own cell. The ECO anchored
  its edits to gates of release 2.0's netlist, which later netlists rename, so a slot stands at the register
  beside its anchor: ``u_tracker/loading`` for the load tail, the IR for the copy of ``test_mode``,
  ``u_port_reset_sync/second_stage`` for the port reset root and ``u_reset_sync/second_stage`` for the rest of
  the scan exit. On release 2.0 these registers stand 10 to 32 um from the anchors. On release 3.0's placement
  the 38 cells of the scan exit's own logic lie within 37 um of ``u_reset_sync/second_stage``.

On release 2.0's final layout the derivation gives nearly what the spare cells record measured with release
1.2's own coordinates. Taking the nearest unused spare of each kind in turn, 219 of the 258 slots find one
within 100 um (the record: 213). The best assignment serves 243, and its 15 misses (13 inverters, 2 XOR) all lie
south of the dose history macro, at x 2424 to 2497 um and y 616 to 687 um, where the record also placed its
misses. The derived cells want fewer places inside a macro or halo (7 of 240 cells, against the record's 44 of
225), because release 2.0's cells stand where placement put them. Release 2.1 misses one flop on release 2.0:
the scan exit needs 8 flops beside one reset root, a group holds one, and the counter spread up to 200 um.

What release 2.0's groups miss
------------------------------

==========================================  ===================  ==================
layout (release 2.0's groups)               release 1.2 served   release 2.1 served
==========================================  ===================  ==================
release 2.0, final                          243 of 258, 209.9    47 of 48, 113.9
release 3.0, placed                         257 of 258, 101.5    46 of 48, 130.1
==========================================  ===================  ==================

The figure after each count is the worst distance in um of the best full assignment. On release 3.0's placement
the groups also fail the spare check's own target. Nine packet registers at the north pins stand up to 123 um
from a group, because the base lattice, centred on the core at the full pitch, keeps its top row 114 um below
the core's edge::

   MISS 9 tracker and packet registers have no spare group within 100 um: u_packet/word[13]$_SDFF_PP0_ 123 um, ...
   MISS release 2.1: 2 slots without a like spare within 100 um (2 sg13g2_sdfrbpq_1): sg13g2_sdfrbpq_1 at (1714, 660) for count3, ...

The misses have three causes:

- The tracker's dose logic lies at the east and south edges of the tracker's box (the middle 90% of its cells),
  so the outermost row and column of dense groups stand inside the spots that want the most cells.
- The scan-exit counter wants 8 flops at one reset root. About six dense groups lie within 100 um of a point,
  and each holds one flop.
- Inverters are the kind most asked for. On the model below, with the reach cut to 80 um, AOI ran out next.

Change
------

- Dense groups take the counts below. The base group stays as it was.
- Each dense box is widened by half the dense pitch (35 um) on every side, within the core.
- The base lattice spans its box (the core less half a pitch) exactly, at 134.1 x 136.1 um on this core in place
  of 140 um centred, so that its outer groups stand 70 um from the core's edges.

=================  ==========  =================================
cell               base group  dense group (release 2.0's count)
=================  ==========  =================================
sg13g2_sdfrbpq_1   1           2 (1)
sg13g2_nand2_1     2           3
sg13g2_nor2_1      2           2
sg13g2_a21oi_1     1           3 (2)
sg13g2_a22oi_1     1           2
sg13g2_o21ai_1     2           3 (2)
sg13g2_xor2_1      1           2 (1)
sg13g2_mux2_1      1           1
sg13g2_inv_1       2           6 (4)
sg13g2_buf_1       1           1
sg13g2_buf_4       1           1
sg13g2_tielo       5           8 (6), for 59 low inputs
sg13g2_tiehi       1           1
=================  ==========  =================================

The counts were chosen on a model of the hook's grid, evaluated on the placements of releases 2.0 and 3.0 with
the slots of both. Cheaper variants missed: two flops and six inverters alone (86,200 um2) left release 1.2's
slots of release 2.0 with 7 misses, widened boxes alone (82,100 um2) left release 2.1 one flop short, and a
dense pitch of 50 um (101,800 um2) still missed 5 slots. Two layout runs followed.

=========  ==================================================  ======  =====  ============  ==============
run        change                                              groups  cells  release 1.2,  spare check
                                                                              2.1 served
=========  ==================================================  ======  =====  ============  ==============
spares-1   dense groups and widened boxes                      314     8,736  258, 48       8 registers up
                                                                                            to 117 um
spares-2   spares-1 with the base lattice fitted to the core   307     8,589  258, 48       pass, 95.3 um
=========  ==================================================  ======  =====  ============  ==============

Before and after
----------------

Both columns are the mainline flow of commit 66002ec on the same synthesized netlist at four threads, through to
the final layout. Density is cell area over the free sites of release 2.0's tracker box (1525 622 2504 1425 um),
and the cell area is the utilization check's count of the final layout less the spares.

==================================================  ==================  ==================
figure                                              release 2.0 groups  release 3.0 groups
==================================================  ==================  ==================
groups (base, dense)                                293 (167, 126)      307 (154, 153)
spare cells, of them flops                          6,909, 293          8,589, 460
spare area (um2)                                    75,889              99,066
plan's count of the frozen core                     66.15%              66.62%
release 1.2 served within 100 um, worst (um)        257 of 258, 101.5   258 of 258, 69.2
release 2.1 served within 100 um, worst (um)        46 of 48, 130.1     48 of 48, 69.6
release 1.2 and 2.1 with release 2.0's slots        247, 46             258, 48
worst tracker or packet register from a group (um)  123.1 (9 over 100)  95.3
tracker box density placed, with and without        68.5%, 61.7%        70.8%, 61.7%
setup, hold at the finish report (ns)               +0.784, +0.115      +0.805, +0.113
worst setup in the global route report (ns)         -0.116              +0.575
router DRC violations                               0                   0
cell area without the spares (mm2)                  1.9676              1.9493
hold buffers of the cell area                       1.30%               1.23%
scan wiring of the signal wire                      3.98%               4.01% FAIL
==================================================  ==================  ==================

The spares add 23,177 um2, 0.47 points of the frozen core, and leave 0.38 points (18,500 um2) below the
ceiling. With the reach cut to 80 um the new groups still serve every slot of both ECOs, from either release's
placement. On the final layout the worst slot is 69.6 um away for release 1.2 and 70.3 um for release 2.1::

   spares: 307 groups (154 base at 140 um, 153 dense at 70 um), 8589 cells with 460 flops, 99066 um2
   release 1.2: 258 slots, 258 served by distinct like spares within 100 um, worst 69.6 um in the best assignment
   release 2.1: 48 slots, 48 served by distinct like spares within 100 um, worst 70.3 um in the best assignment
   spare reach PASS: 306 of 306 slots of both ECOs served within 100 um

The scan wire is 259.2 mm in both layouts, but the signal wire came out 0.8% shorter with the new groups
(6.460 against 6.512 m by the router), so the share rose over the 4% target::

   scan wirelength FAIL: 259.2 mm, 4.01% of the routed signal wire (limit 4%)

An earlier pair on the flow before the clock wire rule gave 3.96% and 3.95%, setup +0.706 and +0.699 ns, and
1.9625 and 1.9500 mm2, and its global route report read +0.18 and -0.99 ns, the worst path there running into
``u_tracker/spot_dose[16]`` over two long wires across the history macros. In both pairs the layout with the new
groups came out with less cell area and less signal wire, because repair inserted fewer buffers (in the earlier
pair 405 and 329 against 545 and 1,362). We have no cause for it beyond repair's own choices and do not count on
it: the cell area without the spares of the layout with release 2.0's groups stands exactly at release 3.0's
bound of 1.9676 mm2, and the scan share sits within 0.02 points of its limit on either side.

Checks and what was not run
---------------------------

- ``scripts/spare_reach.py`` passes on the placed and the final layout. On a copy of the final DEF without its
  spare flops (``tests/cases/spares_without_flops.awk``) it fails with the one flop of release 1.2 and the ten
  of release 2.1 unserved. A copy in which every group keeps a single flop, as in release 2.0, fails on one
  counter flop at 110 um.
- The spare check passes once its dense composition is the new one. Its two bad inputs (no groups in the
  tracker's box, a group short of its XOR) still fail on the new layout. The utilization, unloaded-cell, hold
  buffer and placed-layout checks pass, and the hand-off's spare list holds 8,589 cells in 307 groups. The scan
  wirelength check fails at 4.01%, as above.
- The flow's improvement step after the hook moves design cells around the new spares by 2.9 um (median) and
  34 um at most, against the same flow with release 2.0's groups.
- Not run: sign-off, the chain balance check (no chain description was made), the clock slew check and the
  pictures. Release 1.2's places are derived as above, since its layout is not rebuilt.

Rule for release 3.0
--------------------

Base groups stand on a lattice that spans the core less half a pitch, at a step of at most 140 um, so that
every free point lies within 99 um of one. Dense groups stand on a 70 um lattice over the boxes of the middle
90% of the tracker's and the packet unit's cells, each widened by 35 um on every side. A dense group holds two
flops, three NAND2, two NOR2, three A21OI, two A22OI, three O21AI, two XOR2, a MUX2, six inverters, a buf_1 and a
buf_4, tied through eight tie-low cells and one tie-high. We sized them so that release 1.2's cone (258 cells)
and release 2.1's 48 spares, each replayed alone, find a distinct spare of their kind within 100 um of every
cell they need, which a project check measures on the placed and the final layout. The 307 groups take 99,066
um2, and the plan's count of the frozen core comes to 66.62% with them and 64.59% without.
