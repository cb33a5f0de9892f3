Floorplan with the calibration tables at their streams
======================================================

Today the four strip-plane calibration tables stand in the east column, away from their stream ports on
the west edge and from their frame buffers in the west plane rows. We moved each of them to the west edge
of its plane's band, where its stream enters, facing its frame buffers across a 100 um strip that holds
the correction. The plane rows, the east column and the outline (die 2574.0 x 1930.5 um, core 2553.6 x
1908.9 um at 10.08, 11.34) are unchanged, and each strip stream's ports now enter in the middle of its
correction strip. The change is in ``flow/macros.tcl`` and ``flow/pins.tcl``.

All runs start from commit be41b7c with the same synthesized netlist (118,371 cells, FIT_LANES = 2) and
run ``make gds THREADS=3``. Each layout that routed was built in two folders. A build repeats exactly in
its own folder, but the two folders of one layout differ by a few percent, so we give both figures and
read only differences larger than that spread.

==========================  ==========================================================  ===============
run                         layout                                                      commit
==========================  ==========================================================  ===============
fp-today-1, fp-today-2      today's floorplan                                           be41b7c
fp-rows-1                   tables at the west end of the plane rows, side gaps 20 um   be41b7c+rows
fp-rows-2                   as fp-rows-1, with the tracker's band at the double row     be41b7c+rows
fp-islands-1, fp-islands-2  tables at the west edge, facing their buffers               be41b7c+islands
==========================  ==========================================================  ===============

The plane rows do not route
---------------------------

We first tried the plan's first drawing. With the side gaps of the row macros cut to their two 10 um
halos, a plane row of [cal][FB][FB] is 1649.6 um long and fits beside the east column. Global routing
then stopped (fp-rows-1):

::

   [WARNING GRT-1285] 751 nets must cross the edge of the area from (0.0, 0.0) to (2574.0, 1080.0) um,
   but at these settings the router counts 417 tracks across it, so the route can't finish.
   [INFO GRT-9011] Tightest area (1699.2, 950.4) (1728.0, 979.2) um: 156% of what detailed routing can
   fill; 1.3% of the die is above 100%.
   [ERROR GRT-0116] Global routing finished with congestion.

The centre double row now spans two thirds of the core width. Past it the north-south wires find only
the two 20 um gaps in it and the channel beside the east column, which is 50 um wide beside the pad
tables and 120 um beside the history macros. Those macros block the east column at the same height. In
fp-rows-2 the tracker's band was moved to the height of the double row, with the plan above it and the
histories below. The plan and the fit history then close that band, and the wires still pass through
the same 120 um at the row's east end (overflow 12,150 tracks, 12,364 violations in the first pass of
detailed routing and still 4,616 in its sixth, where we stopped it). With 784 um macros in the east
column and 1650 um rows, no north-south path wider than 120 um is left, so we dropped the rows.

Result
------

The tables stand as islands at the west edge of the bands, each with its pins facing its plane's frame
buffers, and the plane rows keep their 1233 um. The channel of about 450 um between the rows and the east
column stays open from the north edge to the south edge, as today. The corrections now sit in their
strips (90% of their cells west of x = 593 um). The nets that touch the four strip corrections shrink
from 0.96 and 0.90 m to 0.64 and 0.57 m of half-perimeter wire at placement.

==============================================  =========================  =========================
figure (func mode, slow corner unless noted)    today, runs 1 and 2        new, runs 1 and 2
==============================================  =========================  =========================
global route wirelength                         8.970 m, 8.915 m           8.761 m, 8.702 m
global route overflow, tracks on gcell edges    1686 on 593, 1700 on 654   946 on 422, 664 on 330
overflow after repair                           1180, 1280                 707, 512
worst edge, tracks over its capacity            19, 18                     10, 9
tightest area                                   103%, 106%                 112%, 109%
placed WNS (ideal clocks, as the runs table)    -1.121 ns, -1.140 ns       -1.857 ns, -1.855 ns
placed TNS (ideal clocks, as the runs table)    -103.1 ns, -111.6 ns       -275.9 ns, -278.1 ns
placed WNS, TNS (the flow's report)             -1.12, -142.0; -1.14,      -1.86, -281.6; -1.86,
                                                -152.3                     -283.9
WNS after tree and repair, global route         +0.218 ns, +0.278 ns       +0.367 ns, +0.396 ns
region densities, west and east                 61.1% and 56.2% (both)     60.5% and 59.6% (both)
router violations, first pass and last          1178 and 0, 1158 and 0     1351 and 0, 1315 and 0
routed signal wire                              6.600 m, 6.539 m           6.449 m, 6.358 m
WNS routed and extracted                        +0.296 ns, +0.267 ns       +0.402 ns, +0.372 ns
hold routed and extracted, fast corner          +0.056 ns, +0.083 ns       +0.051 ns, +0.130 ns
hold buffers, share of cell area                0.56%, 0.91%               0.70%, 0.99%
scan wire, share of routed signal wire          4.54%, 3.51%               4.94%, 3.71%
==============================================  =========================  =========================

fp-today-1 gives exactly the figures of place-L2-4 and grt-L2-4 in the runs table. The layout check
(``make check-layout``) passes on both new layouts, placed and routed, and still finds its planted
faults. Hold is met at both corners in every run, and the flow counts no violation.

Report lines of fp-today-1 and fp-islands-1, in that order:

::

   [INFO GRT-9010] 593 gcell edges exceed the adjusted capacity by 1686 tracks; all have free tracks.
   [INFO GRT-0018] Total wirelength: 8969881 um
   [INFO GRT-9010] 422 gcell edges exceed the adjusted capacity by 946 tracks; all have free tracks.
   [INFO GRT-0018] Total wirelength: 8760951 um

   -1.121    117  res_tready -> u_result
   -0.779    103  g_stream[*].u_correction -> u_tracker
   -1.857    113  u_tracker -> u_tracker
                  u_tracker/dose_carry[16]$_SDFFE_PP0P_/Q -> u_tracker/dose_sum[5]$_SDFFE_PP0P_/D
   -1.361    130  res_tready -> u_result
   -0.784     68  g_stream[*].u_correction -> u_tracker

Worst paths and congestion
--------------------------

At placement the new layout adds one group. The tracker's one-cycle spot-dose add (``dose_carry`` to
``dose_sum``, 113 and 101 endpoints) misses by 1.86 ns because the placer splits it across the two
history macros. Part of it sits below the dose history beside the dose unit and part in the tracker's
band above the fit history, so the path crosses the 382 um pair four times (``dose_carry[16]`` at
y = 680 um, its load at y = 1187 um). Today the same logic sits together below the dose history. The
tree and repair buffer it. After global routing the worst path of both layouts is the same read of the
dose history into ``u_tracker/dose_word``. The other placed groups are as today. res_tready into the
result register loses 0.24 ns. The frame end of correction 0 into the tracker stays between -0.78 and
-0.83 ns in all four runs, although correction 0 now sits in the north-west corner, because today the
placer already kept that logic at the west edge.

The congestion pictures show today's hot spots at the gap of the centre double row, at the west corners
of the east column's macros and in the gap of the pad tables. The new layout has the same ones, weaker.
The worst edges of both lie in the 10 um between the history macros and the east die edge, where the
dose history's read data (``dose_word``) passes the fit history on its way to the tracker. They all
have free tracks, and detailed routing ends clean in every run.

The new layout is the better one. It has 2 to 3% less wire at global and detailed routing, about half
the overflow and half the worst edge's excess, regions within one point instead of 4.9 (limit 5), and
0.1 to 0.15 ns more slack after the tree. It pays with the placed slack of the spot-dose add, which the
tree and repair recover. Hold buffers and scan wire differ more between the two folders of one layout
than between the layouts, so the floorplan does not decide them.

Pictures
--------

The floorplan pictures come from ``scripts/layout_image.tcl`` at the pictures target's settings on the
placed DEF (macro outlines and halos, 5 um a pixel). The congestion pictures come from
``scripts/congestion_image.py`` and draw every gcell edge over its adjusted capacity from the global
router's congestion report (yellow for one track over, red for ten or more) on the macro outlines of the
tree's DEF, at the same scale. All are in ``runs/floorplan/``.

- ``today_placed.png``, ``today_congestion.png`` (fp-today-1)
- ``new_placed.png``, ``new_congestion.png`` (fp-islands-1)
- ``inrow_congestion.png`` (fp-rows-1, from the report of the failed global route)

Not checked or open
-------------------

- These runs compared the two floorplans only. Sign-off, the kit's DRC and LVS, IR drop, the TopMetal2
  spacing measure and the two power loads were not run on them. The kept floorplan was signed off later
  with the closure settings (runs record of the closing sign-off).
- Only func mode was timed in these runs. The bist, jtag, shift and capture modes were not.
- The placed setup target (-0.39 ns before the tree), already missed today at -1.121 ns, is missed by
  more. Placing the dose unit in the tracker's band, with no macro between them, may keep the spot-dose
  add together. It was not tried.
- The east die margin beside the history macros carries 9 to 19 tracks over its adjusted capacity in
  every layout. It was left as it is.
- Scan wire is over its 4% limit in fp-today-1 and fp-islands-1 and under it in the second folders.
  These runs still had the stitch by location after global placement. The chains now follow the clock
  tree's branches (runs record of the restitch).
