Spare cells and placement room (release 2.0)
============================================

Release 2.0 places spare groups for metal-only ECOs (``flow/spares.tcl``, plan, sections Spare cells and
Placement room). The sizes were derived from release 1.2's ECO, whose cells and wanted places were read from its
routed database.

What release 1.2's ECO needed
-----------------------------

The ECO left 358 cells in the layout: 224 of the 238 cone cells it brought in (13 were unread and removed), the
register ``ack_ready``, 122 buffers that carried new loads far across the tracker and 11 repair cells. 256 sat in
the tracker, 82 in the packet unit and 20 elsewhere. Of the cone cells, 102 had all their loads within 25 um and
24 had a load beyond 100 um (up to 630 um). 44 of the 225 wanted a place inside the history or plan macros or
their halos, up to 103 um deep, since their loads lie on both sides of them. Mapped onto spare kinds, the cone
asked for 41 NAND, 26 NOR, 59 AOI, 33 OAI, 9 XOR, 71 inverters, 18 buffers and one flop (258).

Runs
----

========  ===================================================================  ======  ======  ===========
run       change                                                               groups  cells   plan count
========  ===================================================================  ======  ======  ===========
spare-1   trial on release 1.1's placement, three dense boxes                  311     7,090   66.15%
layout-1  release 2.0's placement, dense box for the top level too             477     11,574  67.11% FAIL
layout-2  dense boxes for the tracker and the packet unit only                 295     6,656   66.04%
layout-3  one tie-high a group for the flop's reset                            295     6,951   66.09%
layout-6  the spare flops' clocks tied low                                     295     6,951   66.09%
========  ===================================================================  ======  ======  ===========

- spare-1. With the 311 spare flops on the chains, the scan wiring rose from 3.98% to 4.25% of the signal
  wire, so the spare flops stay off them. Re-spreading the design around the spares by incremental global
  placement cut the peak tile density, but setup at global routing fell to -1.06 ns (plain) and -0.46 ns (timing
  driven), and it was dropped.
- layout-1. In release 2.0's netlist the top level's cells (about 30) spread from the south pins to the east
  column, so the middle 90% of them made a box of most of the east half, and the utilization check failed at
  67.11%. The top level got no dense box; release 1.2's ECO put none of its cells there.
- layout-3. The seventh review round found no logic 1 in a group, which an ECO needs to release the spare
  flop's reset or to use a NAND2 as an inverter (V3).

Figures
-------

Matching each of the 258 slots of release 1.2's cone to the nearest unused spare of its kind, from the place the
cell wanted (release 1.2's coordinates), on layout-3 routed:

==========  ==========  ===========  ===========  ===========  =======
slots       within 50   within 100   within 150   within 200   worst
==========  ==========  ===========  ===========  ===========  =======
258         166         213 (83%)    242          253          226 um
==========  ==========  ===========  ===========  ===========  =======

The misses over 100 um are 20 AOI, 16 inverters, 4 OAI, 3 buffers and 2 XOR, all in the spot under the dose
history macro where the spot-dose sum wanted 77 cells. NAND, NOR and the flop find one within 100 um.

Density is cell area over free sites, fill, decap and antenna cells left out, with and without the spares:

==================================================  ======================  ======================
place                                               placed                  routed
==================================================  ======================  ======================
tracker box (1525 622 2504 1425 um)                 71.0% / 63.6%           83.8% / 76.4%
densest 100 um tile at the dose history pin edge    76.9 / 67.7             94.5 / 86.5
densest tile at the plan pin edge                   75.4 / 65.9             90.3 / 82.6
densest tile at the fit history pin edge            78.3 / 74.2             86.4 / 81.7
calibration and frame-buffer pin edges, worst       67.6-74.4 / 64.8-70.3   75.3-82.9 / 72.6-81.3
==================================================  ======================  ======================

The plan's first estimate for the tracker box was about 72% placed and 79% routed with the spares; routed it comes
to 84%, since repair grew the tracker's buffers from 13,500 to 61,000 um2 between placement and
routing. The halos in front of the pin edges hold no cells. These densities are of layout-2 and layout-3 (the
spare check of the closing run gives its own figures).
