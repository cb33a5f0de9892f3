Lockup latches between distant clock branches
=============================================

The requirements put a lockup latch wherever a chain crosses between ``clk`` and ``tck`` or between distant
clock-tree branches. Up to signoff-3 only the crossing into the TAP's ``tck`` flops had one. The plan (section
Test) now calls two ``clk`` flops distant when their clock paths part at the first split of the tree below the
root, and the chains are stitched along those branches (runs record of the restitch).

Figures are from the closing layout (commit 731b1a8), built by ``make signoff`` in a clean checkout. Its
final DEF is the same file as that of the islands-1 build in the working folder.

The tree
--------

The flops' tree starts at the ``clk`` port with the macro-advance buffers and single buffers down to
``clknet_2_0_0_clk``, the deepest net that every ``clk`` flop's clock path shares. Below it the tree splits
into two branches:

============================  =========  ====================================================
branch (net below the split)  flops      chains
============================  =========  ====================================================
``clknet_3_0_0_clk``          6,517      0 to 6, and the first 406 flops of chain 7
``clknet_3_1_0_clk``          7,421      the last 467 flops of chain 7, and chains 8 to 15
``tck``                       34         the end of chain 15
============================  =========  ====================================================

The two latches
---------------

===================  =====  ========  ===================================================  ==============
latch                chain  position  between                                              placed at (um)
===================  =====  ========  ===================================================  ==============
``scan_lockup_7_0``  7      406       ``u_tracker/check_offset[2][2]`` (first branch) and  1479.8, 869.4
                                      ``g_plane[2].u_frame_buffer/pending[2]`` (second)
``scan_lockup_15_1`` 15     840       ``g_stream[5].u_correction/product_carry[2]``        2486.4, 15.1
                                      (``clk``) and ``u_tap/data_shift[0]`` (``tck``)
===================  =====  ========  ===================================================  ==============

Each is an sg13g2_dllrq_1 with RESET_B tied high, open while its clock is low, and takes its clock from the
nearest leaf net of the launching flop's branch that has a free load. The chain description of the hand-off
lists both with their clock and open level (``clk``, ``low``), and the sign-off configuration allows the two
latches under ``[[allow]]`` with that reason.

Clock arrival along the chains
------------------------------

``scripts/chain_clock_skew.tcl`` reads the closing layout with sign-off's extraction in shift mode and takes,
for every hop between two ``clk`` elements of a chain, how much later the receiving flop's clock comes than the
launching one's. These are arrivals without the 5% derate that sign-off's hold check adds.

=================================================  ============  ============
figure                                             fast corner   slow corner
=================================================  ============  ============
hops measured                                      13,921        13,921
latest capture after launch within a chain         0.046 ns      0.102 ns
across ``scan_lockup_7_0``, launch to capture      -0.012 ns     not read
=================================================  ============  ============

Within a branch the tree's lower levels keep every hop within 46 ps at the fast corner. Across the first
split the two flops of chain 7 happen to be clocked within 12 ps of each other, so the latch there is there by
the definition and not for a measured skew.

Sign-off and simulation
-----------------------

- Hold at the fast corner in shift and capture is +0.107 ns in the closing sign-off, the same worst path as in
  func: the scan hop from ``u_tracker/slot_mean[0][8]`` into ``u_result/g_record[3].word2[58]``, whose capture
  clock comes through the result unit's clock gate.
- ``structure`` reports ``latches that are listed: 2``.
- The scan shift simulation on the routed netlist passes through both latches (closing sign-off record).

Not checked
-----------

- Whether the tree's first split is the best place to draw the line was not studied. A deeper split would
  give more latches and shorter branches.
- The slow-corner figure across the latch was not read.
