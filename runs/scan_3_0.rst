Scan of release 3.0
===================

Release 2.1's ten ECO flops were on no chain. Release 3.0 synthesizes them from the mainline RTL, and the flow's
scan swap and stitch (``flow/scan.tcl``, ``flow/scan_chains.tcl``, ``flow/chain_order.py``) put every register
on the 16 chains but the TAP's 14, which ``trst_n`` clears, and the two stages of the scan-exit hold's
``test_mode`` synchroniser (plan, Release 3.0, Scan). The runs below are those of the layout runs of the
release; each figure is the project's check on that run's final layout.

=========  ==============================================================  ==========  ===========
run        change                                                          scan wire   chain flops
=========  ==============================================================  ==========  ===========
clk30-3    the synchroniser off the chains, release 2.0's stitch           3.98%       874-875
clk30-6    as above, with the clock wire rule after global routing         3.96%       874-875
spares30   the spare groups of release 3.0                                 4.01%       874-875
stitch30a  hops priced from Q's right end to SCD's left end                4.13%       874-875
stitch30b  hops priced from the nearest load of the Q net                  4.02%       874-875
stitch30c  release 2.0's pricing, 20 neighbours, three rounds of or-opt    3.90%       874-875
           and 2-opt
bal30-3    the balance with hold buffers to 0.1 ns                         4.00%       874-875
bal30-4    the balance with hold buffers to 0.07 ns (the closing layout)   3.92%       874-875
=========  ==============================================================  ==========  ===========

- The scan wire of release 2.0's layout was 241.7 mm for 227.7 mm of hops between flop centres; release 3.0's
  first layouts laid 255.7 mm for 228.4 mm, and the larger spare groups took the signal wire down by 0.8%, so
  the share crossed the limit. Hops from the scan pins to each chain's first and last flop are 41 mm of the 229;
  chains cut as wedges round the pins took 6 mm off those and put 6 mm on the hops inside, so no partition was
  kept.
- stitch30a. The flop's Q pin stands 14 um right of its SCD pin, so a model of directed hops took the modelled
  length down 6%, but the router's scan wire rose by 14 mm: the wire to a scan input branches off the Q net
  wherever that runs, not at the pin. Dropped.
- stitch30b. Pricing a hop from the nearest load of the Q net took the branches shared with logic down by 6 mm
  and put 10 mm on the scan-only nets. Dropped.
- stitch30c. A longer local search on release 2.0's pricing took the hops down 1.1% and the scan wire to 3.90%.
  Kept.
- bal30-3. Hold buffers on 1,005 data paths added 7 mm to the scan wire (the scan-only nets split at the new
  cells); at 0.07 ns the repair placed 264 and the closing layout reads 3.92% (254.6 mm).
- The scan simulation flushes all 16 chains on the routed netlist (14,267 bits compared), the synchroniser kept
  off and the hold's counter and done shifted with the rest, and fails on a copy with two scan inputs swapped.
