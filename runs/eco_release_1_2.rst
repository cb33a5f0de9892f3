Functional ECO of release 1.2
=============================

Release 1.2 corrects E1 to E4 of the fifth review round on release 1.1's routed database (E5 changed only the
specification). The RTL and bench changes are the patches in ``eco/``, which ``make eco-src`` applies to a copy.
The layout change is two scripted stages on the routed database of release 1.1's build: ``flow/eco.tcl`` brings
in the changed cones and routes them, and ``flow/eco_repair.tcl`` repairs the ECO's own cells with extracted
parasitics and routes the nets it touched. Fill, the final report and the GDS are the stock flow's steps on the
result. Every run below started from the same release 1.1 database (the layout of commit 75f7904, rebuilt).

The patch
---------

``eco/rtl.patch`` changes two files. ``bsm.sv`` drives every unit's ``scan_en`` port, and so every clock gate's
test enable, from ``scan_en && test_mode`` (E1). ``bsm_tracker.sv`` ends the plan load at the existing
``limit_update`` step, two cycles later (E2), keeps ``spot_done`` as it was when an ack reached the port in the
new register ``ack_ready`` and judges the ack against it (E3), and lowers ``spot_done`` on an ack taken while
disarmed (E4). The patched RTL synthesizes to 109,534 cells against 109,429, but the whole block is mapped
together, so cell counts moved in every fit engine too: synthesis does not give a patch by itself.

How the cones came in
---------------------

``scripts/eco_cones.py`` flattens release 1.1's routed netlist and the patched synthesized one and compares every
register D pin and gate enable that a cell of the tracker or the top reaches without passing a register (14,219
endpoints). Each cone is evaluated back to registers (paired by name, without the flop kind that synthesis
appends), ports and SRAM outputs. 77 endpoints changed: 50 bits of the spot dose, 9 of the spot index, ``armed``,
``loading``, ``arm_ok``, ``active``, ``cause[3]``, ``spot_done``, ``ack_held``, ``resolve``,
``dose_frame_armed``, ``prefetch_issue`` and the enables of three gates. One register is new (``ack_ready``).

Within each changed cone, a net of the patched netlist that computes what a net of release 1.1's cone computes is
taken from release 1.1. The scan enable's cone (an AND of ``scan_en`` and the IR decode, with the patched
netlist's buffers behind it) takes over the single load of the ``scan_en`` port buffer, the root of the
scan-enable tree.

=========================================  ==============================
figure                                     value
=========================================  ==============================
endpoints compared, changed                14,219, 77
cells brought in from the patched netlist  238 (13 of them left unread and removed)
buffers for far or crowded loads           122
repair buffers, both stages                12
cells of release 1.1 removed               172
start cells moved                          0
=========================================  ==============================

``ack_ready`` went into chain 3, one of the chains of 873 flops, just ahead of ``u_tracker/check_offset[1][6]``,
the nearest flop of such a chain clocked from the free ``clk`` tree with room on its leaf net. It shares that
flop's leaf (``clknet_leaf_581_clk``, driven by ``clkbuf_leaf_581_clk``) and scan enable net, so no lockup latch
is needed. The chains stay at 873 and 874 flops. Placed at the centre of its data pins, 295 um from that
buffer, it arrived 46 ps after every other flop of the tree, and the routed ``clk`` skew at the slow corner read
0.310 ns against the plan's 0.30 ns (clock report of eco-8). Beside the buffer (eco-9) the skew is 0.277 ns.

What failed on the way
----------------------

The sign-off groups frozen, equiv, slack and electrical were run on each layout (``signoff run
signoff/bsm_eco.toml --only ...``). Setup is the worst of func, bist and jtag at the slow corner; hold the worst
of every mode at the fast corner.

=======  ==========================================================================  =========  ========  ========  =====
run      change                                                                      setup ns   equiv     frozen    added
=======  ==========================================================================  =========  ========  ========  =====
eco-1    cones compared on 4,096 uniform random vectors, nets reused on equal        -14.14     44 regs   59 cells  135
         values, cells at the mean of their pins
eco-2    vectors in blocks with their own chance of a 1, and a cone counts as        -4.96      2 regs    185       280
         changed when it reads other anchors; repair of slew and fanout
eco-3    every bit of a word brought in when one bit changed; far loads of reused    -3.72      1 reg     pass      342
         nets behind a buffer
eco-4    reused nets only where they agree on every input combination (up to 16      -0.198     pass      pass      358
         anchors) or on uniform vectors with 5 to 95% ones; cells weighted to their
         register; two repair rounds
eco-5    repair margins of 50%                                                       -0.866     pass      pass      358
eco-6    repair stage on the routed database with extracted parasitics               +0.124     pass      pass      359
eco-7    setup repaired to 1.2 ns in that stage                                      +0.420     pass      pass      359
eco-8    ECO cells of the smallest drive on slow nets given the next drive           +0.600     pass      pass      359
eco-9    the new register beside its leaf buffer                                     +0.663     pass      pass      358
eco-10   the buffers for far loads at the smallest drive, for cell area              +0.218     pass      pass      358
=======  ==========================================================================  =========  ========  ========  =====

- eco-1 and eco-2 missed changes whose difference needs many inputs at once, such as ``arm_ok``, which changes
  only when a load ends with every stream ok. Uniform random vectors met that condition about once in 4,000.
  The equivalence check of sign-off named the registers each time.
- eco-3's spot index bit 7 reused a net that agreed with the patched one on every random vector but differed
  where the index plus one equals the spot count. Reuse now needs the same anchors and agreement on every input
  combination, or, with more than 16 anchors, agreement on uniform vectors at a net that is neither almost
  always 0 nor almost always 1.
- The tracker around the plan and history macros has no free site, so new cells land up to 220 um from their
  loads. Placement's estimate then missed the routed wire by a third, and the first repair left buffers driving
  over 400 fF. Repair on the routed database with extracted parasitics, and the next drive strength for slow ECO
  cells, closed setup and the electrical limits.
- Repair moved up to four cells of release 1.1 that drive repaired nets, despite their do-not-touch marks. Each
  stage puts them back and fails if a start cell is left moved.

The cell area, which release 1.1 held to release 1.0's 1.9676 mm2, came to 1.9682 mm2 on eco-9: the cone cells add
2,080 um2 and the 116 buffers for far loads (sg13g2_buf_4) 1,760 um2, and the removed cells give back 1,435 um2.
eco-10 put the smallest buffer (sg13g2_buf_1) there and came to 1.9674 mm2, but the ECO's paths then lost 0.45 ns
and setup fell to +0.218 ns, under the +0.5 ns target, so the release keeps eco-9. The area stays open.

A first clean ``make signoff`` of eco-8's commit (signoff-8) passed every check that ended, and was then stopped
by the out-of-memory killer when the closing run started beside it; its DRC, LVS, mutants and RTL checks did not
end. The closing sign-off of release 1.2 (signoff-9, runs record of that run) rebuilt eco-9 from a clean
checkout.
