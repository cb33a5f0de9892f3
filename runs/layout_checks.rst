Layout checks and load power
============================

We ran the project's layout checks and the power of the two loads once on one final layout: FIT_LANES = 2,
the RTL of commit 04cf93b, 13,972 scan flops, die 2574.00 x 1930.50 um. Chains, wire, cells and taps were
read from its final DEF, the spacing from its GDS, the utilization also from the synthesized netlist, and
the power from the DEF, its SPEF and the bench's simulations of the same RTL. Each check also ran once on
its bad input in ``tests/cases`` (``make layout-checks-fault``), and each reported a miss there.

Results
-------

======================  =======  ============================================================================
check                   verdict  figure
======================  =======  ============================================================================
chain balance           PASS     16 chains of 873 and 874 flops, one lockup latch, every scan flop on a chain
scan wirelength         MISS     300.5 mm of 6604.2 mm, 4.55% against 4%
hold buffers            PASS     990 cells, 10,952 um2, 0.56% of 1.956 mm2 of cells
utilization             PASS     66.05% by the plan's count, 67.08% with the tree, repair and hold cells
TopMetal2 spacing       PASS     no wide parallel lines under 5 um apart, the closest 40.00 um
supply taps             PASS     five VDD and five VSS taps, all on TopMetal2 at the north and south edges
load power              PASS     workload 165.3 mW, BIST on all 17 macros 192.2 mW
======================  =======  ============================================================================

How each figure is measured
---------------------------

- Chain balance counts the flops of each chain in the chain description and compares their sum with the
  scan flops of the DEF.
- Scan wire is the wire that exists only for the chains. A net whose every load is an SCD pin, a lockup
  latch, a scan_out port or a buffer feeding only those counts whole (107 nets, 31.8 mm). Most SCD pins hang
  on the Q net that also feeds logic. There we rebuild the routed tree from the DEF's segments and vias and
  count the wire that would be left with no other pin to reach once the SCD pin is taken off (13,981 nets,
  268.7 mm). The scan enable tree (209.0 mm, another 3.2%) is reported but not counted. The total routed
  signal wire includes the clock nets.
- Hold cells are the cells the hold repair inserted, found by its instance names ``hold<N>`` at any level
  of the hierarchy. The 22 delay cells under other names come from slew and input repair. Fill cells are left
  out of the cell area.
- Utilization by the plan's count takes every cell of the synthesized netlist, each module once per
  instance, every flop as its scan twin except the plain flops still in the layout, and the macros, over the
  core spanned by the rows. It agrees with the outline's own count. Antenna diodes and fill are left out.
- TopMetal2 spacing opens the drawn TopMetal2 (134/0) of the GDS by 2.5 um, so only parts wider than 5 um
  remain, and finds every TopMetal2 edge that faces such a part over more than 50 um within 50 um. Straps
  and tap bars are in the drawn layer. The fill tiles (134/22) are left out, as in the kit's own rule deck.
  The same check reads the special nets and ports of a DEF when no GDS is at hand.
- The taps are read from the DEF's supply ports. The TOML lines below went to
  ``build/layoutchecks/power_sources.toml`` and match those in the sign-off configuration.

::

   sources.VDD = [["TopMetal2", 860.08, 5.00], ["TopMetal2", 1710.08, 5.00], ["TopMetal2", 410.08, 1925.50], ["TopMetal2", 1310.08, 1925.50], ["TopMetal2", 2160.08, 1925.50]]
   sources.VSS = [["TopMetal2", 410.08, 5.00], ["TopMetal2", 1310.08, 5.00], ["TopMetal2", 2160.08, 5.00], ["TopMetal2", 860.08, 1925.50], ["TopMetal2", 1710.08, 1925.50]]

Power of the two loads
----------------------

=============================  ==========  ==========
mW, typical corner             workload    BIST
=============================  ==========  ==========
sequential                     83.0        68.4
combinational                  31.2        3.9
clock network                  27.7        27.7
macros                         23.4        92.2
total                          165.3       192.2
=============================  ==========  ==========

BIST on all macros at once is the heavier load, by 26.8 mW, so ``[power] workload`` should name the BIST
run. The assumptions are these.

- OpenROAD analyses the final DEF with the SPEF of the final layout and the typical Liberty of the cells and
  the macros (1.2 V, 25 C), the corner that sign-off uses by default, with the constraints of the func mode
  for the workload and of the bist mode for BIST.
- Activity comes from the bench's own runs on the RTL in the simulator (``+test=workload +seed=1`` and
  ``+test=bist +seed=10``). Every register of the layout is found under its RTL name (13,986 of 13,987, the
  lockup latch aside) and gets its toggle rate and duty in the window, every input port its own. The
  analysis spreads that activity through the logic, without glitches.
- The workload window runs from arming to the position trip, 12,226 cycles with all six streams and the
  frame rate of 512 cycles. The BIST window is the longest stretch of the BIST run in which every macro is
  accessed in every cycle, 768 cycles. The 256-word macros sit idle while the address runs above their
  depth, so the average over a whole BIST run would be lower. The streams keep arriving in that run, as the
  bench drives them.
- Macro internal power is counted access by access from the macro pins in simulation, with the energies
  that the macros' Liberty gives for each combination of enables on the rising clock, and for each pin
  transition. The analysis itself treats a macro's enables as independent signals and gave 9.6 mW for the
  workload's macros and 78.8 mW for BIST's, against 23.4 and 92.2 mW counted by access.
- The layout has no clock gates, so the clock network costs the same in both loads.
- The SPEF names its instances with '/' inside the flat names, which OpenROAD's SPEF reader takes as
  hierarchy, and no net was annotated. The script renames both sides with '__' in place of '/', and all
  132,717 nets were annotated.

Open
----

- The scan wirelength misses its target by 0.55 points. Two earlier layouts measured 3.81%
  (11,937 chain flops) and 4.84% (routed only), so the figure moves with the placement. Straight lines
  between consecutive chain flops add up to 414 mm, so the stitch already reuses most of its path along
  logic nets. Counting the scan enable tree would put the figure near 7.7%.
- The power figures rest on the macros' typical Liberty and on RTL activity. Sign-off computes power from
  workload run on the final netlist over the whole run. Pointing it at the BIST run needs a window around
  the BIST phase (``from_ns`` and ``to_ns`` by the names of figures), which the bench does not print yet.
- We did not run IR drop with these loads. That is sign-off's own check.
