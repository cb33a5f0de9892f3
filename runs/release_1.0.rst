Release 1.0 build
=================

Release 1.0 is commit 1c47c27. A clean checkout of it, with an empty build folder, ran ``make signoff THREADS=8``
and then ``make handoff THREADS=8`` and ``make -j3 handoff-check handoff-check-fault`` (run signoff-5). Its final
DEF is the same file as that of signoff-4 (commit 731b1a8): nothing that the layout reads changed between the two
commits, and the flow repeats exactly at a fixed thread count.

Sign-off
--------

``make signoff`` ran from 18:42 to 19:39 on eight threads: the flow from synthesis to GDS, the chain
description, the whole sign-off run (about 50 minutes) and the project's checks, all in one invocation that ended with
exit code 0. Verdict: SIGNOFF PASS, 30 checks passed, 4 not applicable (frozen, rebuilt, levels, faults). The
record check compared its 20 items with the runs' sign-off table, which signoff-4 wrote, and passed. Every figure
of signoff-4 came out the same: setup +1.028 ns at the slow corner, hold +0.107 ns at the fast corner, 177.2 mW
for BIST on all 17 macros with 0.71% of static drop on the worse rail, 6.55 m of signal wire, DRC and LVS clean.

The project's checks in the same invocation: scan-sim, reset-sim and bist-sim passed and their four fault runs
failed as they should, and chain balance (873 to 874), scan wirelength (3.54%), hold buffers (0.77%),
utilization (66.05%), TopMetal2 spacing (40 um), supply taps, the layout checks' bad inputs, region density
(1.2 points) and load power (BIST 192.1 mW against 165.3 mW) all passed.

::

   PASS  drc          3 of 3 items passed, 3031 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS bsm: 30 passed; not applicable: frozen, rebuilt, levels, faults
   load power PASS: workload 165.3 mW, BIST on all macros 192.1 mW, BIST is heavier by 26.7 mW

Netlist BIST simulation
-----------------------

``make bist-sim`` runs the netlist bench on the routed netlist of the signed-off layout, with its two lockup
latches, from X with the kit's cell and SRAM models. It loads the BIST instruction through the TAP, starts a run,
polls the BIST register and reads it back.

::

   done 1 after 13 polls, 5325 clk cycles from start; fail bits 00000000000000000
   PASS bist: done, 17 fail bits 0, no access beside an A_BIST_EN change on 17 macros

The fail bits are read through the TAP and printed with macro 16 (dose history) leftmost and macro 0 (calibration
table of stream 0) rightmost, in the order of the BIST register (integration notes, section BIST). At every macro's pins the bench counted 2,560 BIST accesses on a 256-word macro and 5,120 on a
512-word one, ten a word, and A_BIST_EN rose and fell once. Its two fault runs fail as they should:
``bist-sim-fault`` ties one calibration table's A_MEN high, so it is accessed beside an A_BIST_EN change (2 errors),
and ``bist-sim-stuck`` gives the 512x64 model a bit that always reads 1 in word 300, so the plan and both histories
must fail and no other macro. It read fail bits ``11100000000000000`` (3 errors against the pass expected).

Hand-off views
--------------

=============================  =============  ==================================================================
view                           bytes          written from
=============================  =============  ==================================================================
``bsm.gds``                    186,360,436    the flow's merged GDS, byte-equal to the one sign-off checked
``bsm.lef``                    200,752        the final database's abstract, with a notch round each pin
``bsm.v``                      31,575,208     the final database, without fill, tap, antenna and decap cells
``bsm_scan_chains.txt``        1,336,479      the routed database, traced from each ``scan_in`` to its ``scan_out``
``bsm_{slow,typ,fast}.spef``   143.3 MB each  the final DEF, extracted as sign-off does (1.12, 1.00, 0.88 C)
``bsm_MODE_CORNER.lib`` (11)   1.08-1.10 MB   one corner a session, from the hand-off SDC without drivers
``constraints/bsm_MODE.sdc``   160-163 kB     written by the timing tool from the project's constraints
=============================  =============  ==================================================================

Read-back (``build/handoff/readback.txt``):

- Netlist: 327 port bits, 133,727 instances of 60 cells, 17 SRAMs, no physical-only cell. It compiles in the
  simulator with the kit's cell and SRAM models.
- Abstract: 2574.0 x 1930.5 um, 327 signal pins (west Metal3 132, north Metal2 137, east Metal3 18, south Metal2
  40), five VDD and five VSS taps on TopMetal2, obstructions over at least 99.94% of the die on each of Metal1 to
  Metal5, TopMetal1 and TopMetal2.
- Models: 327 pins and 645 to 655 arcs each. Setup at two ports against the flat netlist with the same SPEF:

  ==============  ==============  ==========  ==========
  model           port            model (ns)  flat (ns)
  ==============  ==============  ==========  ==========
  func_slow       cs0_first       -0.6995     -0.6995
  func_slow       pkt_in_tvalid   -0.8523     -0.8528
  func_fast       cs0_first       -0.4347     -0.4344
  shift_slow      scan_in[0]      -0.1584     -0.1583
  capture_fast    scan_in[0]      -0.2202     -0.2201
  ==============  ==============  ==========  ==========

  The ports are timed at an input delay of 0, so the figures are the block's internal share of the port paths.
- Constraints, worst slack in a fresh session with the hand-off SDC against the project's own SDC:

  =======  ======  =============  =============  ==========
  mode     corner  setup (ns)     own (ns)       hold both
  =======  ======  =============  =============  ==========
  func     slow    1.0303         1.0285         0.2992
  func     fast    2.7078         2.7070         0.1066
  shift    slow    9.2084         9.2084         0.2992
  shift    fast    9.5167         9.5173         0.1066
  =======  ======  =============  =============  ==========

  bist and capture read as func and shift, and jtag as func. Setup differs by up to 1.8 ps, on port paths only,
  because the hand-off file fixes the register that the port budgets count from while the project's constraints
  pick it in each session. The check allows exactly the difference in clock arrival of those two registers.
- Chains: 16 chains of 873 to 874 flops, two lockup latches on ``clk`` open low, every element found in the netlist.
- ``handoff-check-fault`` removes a tap from a copy of the abstract and reads a fast model in place of a slow one,
  and the check reports 6 misses.

Not checked
-----------

- The constraints were compared at the slow and fast corners, not at the typical one.
- The GDS was compared byte for byte with the flow's, and not read back beyond that.
- No chip-level flat timing was run with the views.
