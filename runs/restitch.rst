Scan chains restitched along the clock tree
===========================================

Up to signoff-3 the chains were stitched after global placement by location alone. The die was cut into
16 full-height strips, one a chain, and each half strip was ordered by y. Consecutive flops jumped back and
forth across about 80 um, each chain ran past all three macro rows and through many branches of the clock
tree, and the straight-line hops between flops added up to 413 mm. Routed scan wiring was 300.5 mm of 6604 mm of signal
wire, 4.55% against the limit of 4% (runs record of the layout checks).

The stitch now runs once the ``clk`` tree is built (``flow/scan_chains.tcl``, sourced from
``flow/cts.tcl``), so that it can follow the tree. The branches below the tree's first split are laid end to
end, from the one farthest from the scan pins to the nearest, and cut at the chain lengths. Within a branch
each chain gets a compact region by recursive bisection across the longer side, balanced by flop count, and
is ordered as an open path from its ``scan_in`` pin to its ``scan_out`` pin, nearest neighbour first and then
2-opt moves on Manhattan distance (``flow/chain_order.py``). The scan port buffers now stand beside their pins.
The plan's Test section defines distant branches and the counting rule.

Results
-------

Both "after" columns are builds in one folder with ``make gds THREADS=6`` or ``THREADS=8``. Hop lengths are
the stitch's own sum of straight-line hops, pins included (the ``chains:`` line of the tree stage's log), and
routed figures come from ``make scan-wirelength`` on the final DEF.

=================================  ====================  =========================  =========================
figure                             before (e952540)      after, same floorplan      after, kept floorplan and
                                                         (4ad2b59)                  closure settings (731b1a8)
=================================  ====================  =========================  =========================
straight-line hops between flops   412.7 mm              199.8 mm                   not measured
pin legs                           28.3 mm               46.9 mm                    not measured
all hops, pins included            441.0 mm              246.7 mm                   240.0 mm
median hop between flops           not measured          11.8 um                    not measured
routed scan wiring                 300.5 mm, 4.55%       225.6 mm, 3.45%            231.8 mm, 3.54%
scan-enable tree (not counted)     209.0 mm              209.6 mm                   264.2 mm
clk branches at the first split    not used              2                          2
lockup latches                     1 (into tck)          2 (one between branches,   2 (one between branches,
                                                         one into tck)              one into tck)
chain lengths                      873 and 874           873 and 874                873 and 874
=================================  ====================  =========================  =========================

The "before" hops were measured on a rebuild of e952540 to placement in another folder, from its placed
DEF and chain table, at the cells' corners. The routed "before" figure is signoff-3's layout itself. The
"after" hops are the stitch's own sums at the cells' centres.

The pin legs are the wire from the ``scan_in`` pin to the first flop and from the last flop back to the
``scan_out`` pin. All 32 scan pins sit in the east part of the south edge, so the chains of the north-west
branch carry about 5 mm of pin legs each. The inner hops follow the flops' own spacing among the logic
(median 11.8 um).

Report lines of the tree stage at 731b1a8::

   scan: clk paths part below clknet_2_0_0_clk, at depth 4
   chain 7: 873 flops, 2 branches, 1 lockup latches, 16988 um of hops
   chain 15: 874 flops, 1 branches, 1 lockup latches, 21393 um of hops
   chains: 240005 um of hops in all, 2 lockup latches, 2 clk branches
   scan wirelength PASS: 231.8 mm, 3.54% of the routed signal wire (limit 4%)

The scan shift simulation (``make scan-sim``) passed on the 4ad2b59 layout through both latches:
``PASS scan shift: 16 chains, 14252 bits compared, test_mode held through 1764 shift cycles``.

What failed on the way
----------------------

The first run of the 731b1a8 settings stopped at the tree stage with ``FLW-0904 no leaf net with a free
load near u_result/g_record[2].spot_dose[29]`` for a lockup latch. The latch looked for its clock only among
the chain's own flops before the crossing, and there they were all behind the result unit's clock gate, whose
leaves the latch does not use. It now takes the nearest leaf with a free load anywhere in the launching
flop's branch.

Not measured
------------

- The hops between flops, the pin legs and the median hop were taken once for each stitch, on e952540
  and on 4ad2b59.
- The scan-enable tree grew with the closure settings (264 mm against 210 mm), since timing-driven
  placement spreads the flops of a unit less evenly. It is not counted in the scan wiring.
