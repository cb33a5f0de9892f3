Ebetsu-BSM integration notes
============================

Ebetsu-BSM is one flat hard block, ``bsm``, on IHP SG13G2. Its die is 2574.0 x 1930.5 um and holds 17 SRAMs.
It runs on ``clk`` at 128 MHz and is tested through full scan, memory BIST and an IEEE 1149.1 TAP that sits in
the chip's TAP chain. The block is built at FIT_LANES = 2. The interface specification says what the block does
at its ports and registers. Here we give what the chip must provide around it and what it can expect back.

Figures name the run that made them. Most come from signoff-14, the closing sign-off run of release 3.2 (commit
9b8df2b), and the project's checks on the same layout. Release 3.2 keeps release 3.1's RTL, pins, outline, grid,
macros, modes, constraints, placement and clock tree top; its clock balance stage moves a tree buffer whose wire
passed the clock-path slew limit in sign-off's view and balances the tree again (plan, section Release 3.2).
Release 3.1 mended five faults of release 3.0's RTL (plan, section Release 3.1). Releases 3.1 (commit fd489ea,
signoff-13), 3.0 (commit 159aeef, signoff-12), 2.1 (commit 4d0a216, signoff-11), 2.0 (commit dda8f34, signoff-10),
1.2 (commit f77e0ea, signoff-9), 1.1 (commit 8ce6e72, signoff-7) and 1.0 (commit 1c47c27, signoff-4) build from
their own commits.

Pins and budgets
----------------

Each signal pin is fixed on the edge that faces its partner in the chip. West and east pins are on Metal3, north
and south pins on Metal2, and the abstract view gives their exact positions. Each signal port meets a buffer of
its own inside the block (sign-off's port buffer check in signoff-9).

- West: each strip-plane stream enters beside its plane's band at a pitch of 2.52 um. The pad streams enter
  between the two strip planes of their chamber.
- North: ``pkt_in``, ``pkt_out`` and ``res``, in that order from west to east, at a pitch of 4.8 um, centred over
  the east column, where the packet engine and the result FIFO sit.
- East: the interlock and spot handshake at a pitch of 2.52 um, between the plan macro and the fit history macro.
- South: ``rst_n`` and ``clk`` in the gap between macros nearest the middle of the die. The scan and TAP pins sit
  under the east column at a pitch of 4.8 um, each ``scan_in`` beside its ``scan_out``, followed by ``scan_en``,
  ``tck``, ``tms``, ``tdi``, ``tdo`` and ``trst_n``.

An input budget is the part of the period that the chip may use after the clock edge, and an output budget the
part that the chip needs before the next edge. Both count from the mean arrival of the clock at the block's
registers, and all minimum delays are 0 ns. In shift and capture each port has 10 ns of the 40 ns period instead.
The block was timed with an sg13g2_buf_4 driving each input and 20 fF on each output.

======================================  ===  =====  =====  ======  ======================================  =======
port                                    dir  width  edge   layer   budget in func, bist and jtag           assumed
======================================  ===  =====  =====  ======  ======================================  =======
``clk``                                 in   1      south  Metal2  clock, 7.8125 ns                        buf_4
``rst_n``                               in   1      south  Metal2  asynchronous, synchronised inside       buf_4
``cs<k>_valid``, ``cs<k>_first``        in   1      west   Metal3  3.5 ns after ``clk``                    buf_4
``cs<k>_data``                          in   20     west   Metal3  3.5 ns after ``clk``                    buf_4
``pkt_in_tvalid``, ``pkt_in_tlast``     in   1      north  Metal2  3.9 ns after ``clk``                    buf_4
``pkt_in_tdata``                        in   32     north  Metal2  3.9 ns after ``clk``                    buf_4
``pkt_in_tready``                       out  1      north  Metal2  3.9 ns before ``clk``                   20 fF
``pkt_out_tvalid``, ``pkt_out_tlast``   out  1      north  Metal2  3.9 ns before ``clk``                   20 fF
``pkt_out_tdata``                       out  32     north  Metal2  3.9 ns before ``clk``                   20 fF
``pkt_out_tready``                      in   1      north  Metal2  3.9 ns after ``clk``                    buf_4
``res_tvalid``, ``res_tlast``           out  1      north  Metal2  3.9 ns before ``clk``                   20 fF
``res_tdata``                           out  64     north  Metal2  3.9 ns before ``clk``                   20 fF
``res_tready``                          in   1      north  Metal2  3.9 ns after ``clk``                    buf_4
``ilk_active``, ``spot_done``           out  1      east   Metal3  3.1 ns before ``clk``                   20 fF
``ilk_cause``                           out  6      east   Metal3  3.1 ns before ``clk``                   20 fF
``spot_index``                          out  9      east   Metal3  3.1 ns before ``clk``                   20 fF
``spot_ack``                            in   1      east   Metal3  3.1 ns after ``clk``                    buf_4
``scan_in``                             in   16     south  Metal2  3.1 ns after ``clk``                    buf_4
``scan_out``                            out  16     south  Metal2  3.1 ns before ``clk``                   20 fF
``scan_en``                             in   1      south  Metal2  3.1 ns after ``clk``                    buf_4
``tck``                                 in   1      south  Metal2  clock, 50 ns                            buf_4
``tms``, ``tdi``                        in   1      south  Metal2  3.1 ns after ``tck``                    buf_4
``trst_n``                              in   1      south  Metal2  asynchronous                            buf_4
``tdo``                                 out  1      south  Metal2  3.1 ns before ``tck``                   20 fF
======================================  ===  =====  =====  ======  ======================================  =======

The requirements give no budget for ``spot_ack`` or for the south edge in functional operation. We gave them the
east figure, since one flop of the chip drives each of them over the boundary. ``rst_n`` must reach the
synchroniser within one ``clk`` period and ``trst_n`` the TAP within one ``tck`` period, and neither has a hold
check. In shift and capture the tester takes ``scan_out[15]`` against ``tck``, because that chain ends in the TAP's
flops. ``tdo`` changes on the falling edge of ``tck``.

Clocks and modes
----------------

``clk`` runs the monitor, the packet and result streams and the BIST. ``tck`` comes from the chip's TAP chain at
20 MHz and is asynchronous to ``clk`` in functional operation. In shift and capture the chip's test controller
drives both clocks in phase. Each clock has 235 ps of setup and 50 ps of hold uncertainty in all modes, and cell
and net delays are derated by 5% either way. Setup closes at the slow corner (1.08 V, 125 C) in all modes, and hold
at the slow and fast corners.

=========  ==========  ======================  =========  ======================================  ================
mode       clk (ns)    tck (ns)                scan_en    instruction                              also held
=========  ==========  ======================  =========  ======================================  ================
func       7.8125      50                      0          bit 0 at 1 (IDCODE, BYPASS or BIST)      A_BIST_EN 0
bist       7.8125      50                      0          bit 0 at 1 (BIST)                        A_BIST_EN 1
jtag       7.8125      50                      0          free, changes timed as crossings
shift      40          40, in phase with clk   1          SCAN_MODE (1000)                         ``tms`` 0
capture    40          40, in phase with clk   0          SCAN_MODE (1000)                         ``tms`` 0
=========  ==========  ======================  =========  ======================================  ================

A_BIST_EN is held at the collar flops that drive the macros' BIST enables. On release 3.2's layout the worst setup
slack at the slow corner is +0.723 ns in func, bist and jtag, on the plan SRAM's read into
``u_tracker/plan_word[27]``, and +9.217 ns in shift and capture, from ``u_tap/tdo`` to the ``tdo`` port on the
falling edge of ``tck``. The worst hold slack is +0.113 ns, at the fast corner in every mode (sign-off's slack
check, signoff-14).

Inside the block ``clk`` reaches the flops after 1.83 to 1.96 ns at the slow corner (1.90 ns on average) and
0.83 to 0.90 ns at the fast corner, with 130 ps of skew at the slow corner and 70 ps at the fast one, and ``tck``
after 0.85 to 0.89 ns (clock report of release 3.2's layout, routed and extracted by the flow). On sign-off's
extraction the ``clk`` arrivals at the slow corner lie later and wider, 2.03 to 2.36 ns, with the latest in the
tracker (section Open items); sign-off's clock check finds every port register within 0.10 ns of the mean
arrival of 2.05 ns. The SRAMs are clocked about 0.8 ns ahead of the flops that drive them, which matters only
inside the block. The timing models carry this latency, and the chip's tree sees the block as clock pins with a
known insertion delay. Every pin of both trees stays under 0.3 ns of slew in every mode at the slow and fast
corners on sign-off's extraction: 0.282 ns at worst at the slow corner and 0.230 ns at the fast one, on the top's
first net from the ``clk`` port buffer (the project's clock slew check of signoff-14).

Since release 1.1, 239 clock gates (sg13g2_slgcp_1, one for each enable of the RTL) stand ahead of 10,610 of the
14,016 registers. In release 2.0 a gate whose registers lie in several of the tree's 16 regions has a copy in each
region that holds 8 of them or more (81 copies), each beside its registers and ahead of a clock subtree of its
own, and every copy shares its gate's enable and test enable. The tree balances the gated
subtrees against the free flops, so the insertion delay above holds for both. Since release 1.2 every gate's test
enable and every scan flop's SE pin take ``scan_en`` qualified by SCAN_MODE inside the block (``scan_en`` AND
``test_mode``), so ``scan_en`` has no effect unless the IR holds SCAN_MODE. The gates change nothing at the
ports, and they are why the block's power is a third below release 1.0's (section Power).

The constraints rest on these guarantees from the chip:

- ``test_mode`` changes only at the entry to and the exit from scan mode. It is high while the IR holds
  SCAN_MODE, and an Update-IR, a ``trst_n`` or five TMS-high cycles can end it. ``test_mode`` reaches the
  interlock, the arming logic and, since release 2.1, the block's reset root straight from the unscanned IR, and
  the constraints treat it as quasi-static (one ``clk`` period, no hold check). Since release 2.1 the block resets
  its ``clk`` domain by itself when ``test_mode`` falls (section Resets), so the chip no longer holds ``rst_n``
  through the exit.
- Changes between IDCODE, BYPASS and BIST keep ``test_mode`` low and may come at any time. The IR reaches the
  ``clk`` domain only through ``test_mode``.
- ``tms`` stays at 0 in shift and capture. Otherwise five ``tck`` pulses would walk the TAP to Test-Logic-Reset and
  drop SCAN_MODE.
- ``scan_en`` and ``scan_in`` stay at 0 outside shift and capture. Since release 1.2 a ``scan_en`` pulse outside
  SCAN_MODE changes no register, but ``scan_en`` must still be low whenever the IR enters or leaves SCAN_MODE,
  since ``test_mode`` changes on a ``tck`` edge with no phase relation to ``clk``.
- The IR keeps BIST while a BIST run is under way, and done is polled through it.

Resets
------

Both resets are active low and may be asserted and released in any order.

===========  ==================================================  ===========================================
reset        minimum assertion                                   clears
===========  ==================================================  ===========================================
``rst_n``    32 ``clk`` cycles (250 ns) with ``clk`` running     the ``clk`` domain, a BIST run, done and
                                                                 the fail bits
``trst_n``   10 ns, ``tck`` may be stopped                       the TAP controller, the IR and the start bit
===========  ==================================================  ===========================================

The reset synchroniser has no reset of its own, and ``clk`` must run while ``rst_n`` is low. The reset takes hold at
the second rising edge of ``clk`` after ``rst_n`` falls. Before that edge the outputs are unknown after power-up,
and the chip must treat ``ilk_active`` as asserted. The reset lets go at the second edge after ``rst_n`` rises. From
the edge that takes hold until up to 3 cycles after ``rst_n`` rises, no port accepts a transfer (interface
specification, section Resets). ``rst_n`` is asynchronous: a fall or rise within a setup time of an edge may take
one edge more, and the ports and the logic behind them then move at the same edge.

At power-up we expect this sequence:

1. Assert ``rst_n`` and ``trst_n`` together, and run ``clk`` for at least 32 cycles.
2. Release both, in either order. The TAP selects IDCODE.
3. Load the six calibration tables and the plan by packets. Reset clears their valid bits although the memories
   keep their contents, so this is needed after each ``rst_n``.
4. Run the six chamber streams until each has delivered one whole frame and reads ok in STATUS, then send ARM.

When both resets are asserted together each needs only its own minimum. ``rst_n`` alone leaves the TAP running, and
the TAP's view of done and the fail bits follows the ``clk`` domain within three ``tck`` cycles (150 ns), which the
32 cycles cover while ``tck`` runs. If ``tck`` was stopped, the first Capture-DR of the BIST register must come at
least three ``tck`` cycles after it starts again. ``trst_n`` alone leaves the ``clk`` domain running. If the IR held
SCAN_MODE, the block then holds its ``clk`` domain in reset through the next 34 or 35 ``clk`` edges, as after
any exit from scan mode (below), and ``rst_n`` need not be asserted.

Since release 2.1 the block resets itself when the IR leaves SCAN_MODE. A two-flop synchroniser takes
``test_mode`` into the ``clk`` domain, and a counter then holds the reset for 32 cycles after it. From the second
``clk`` edge under SCAN_MODE the ports are closed as in reset, with ``ilk_active`` 1 and ``ilk_cause`` 011000,
and they stay closed through the fall of ``test_mode`` and the 34 or 35 edges after it, while every ``clk``
register is cleared. A reset by ``rst_n`` during the hold ends the count, and the block then leaves reset with
``rst_n``'s own release. The counter takes no reset of its own, so it is ``rst_n``'s power-up reset that ends
its unknown state, and ``rst_n`` and ``trst_n`` stay asserted together at power-up as above. A visit to SCAN_MODE
with a single ``clk`` edge arms the hold one edge late, as the interface specification gives (section Resets), and
one with no ``clk`` edge changes nothing.

Test access
-----------

TAP
~~~

The block's TAP follows IEEE 1149.1 and goes into the chip's chain like any other. It shares ``tck``, ``tms`` and
``trst_n`` with the chain, and its ``tdi`` and ``tdo`` form one link of it.

=============  ======  ============================================================================
instruction    code    data register
=============  ======  ============================================================================
IDCODE         0001    32 bits, captures 32'h1B5A0001, selected after reset
BYPASS         1111    1 bit, captures 0
SCAN_MODE      1000    the BYPASS register, ``test_mode`` high
BIST           1001    the BIST register, 19 bits
other          any     act as BYPASS
=============  ======  ============================================================================

- The IR is 4 bits long and captures 0001.
- The IDCODE holds version 1, part number 0xB5A0 and the manufacturer field 0. The chip assigns the manufacturer
  code. It is a constant of the TAP's RTL, and changing it needs a new netlist.
- ``tdo`` is driven in all states. It carries the selected register in Shift-IR and Shift-DR and is 0 elsewhere,
  not at high impedance. A chip that joins several ``tdo`` pins must select one with a multiplexer.

BIST
~~~~

The BIST register has 19 bits at FIT_LANES = 2, with bit 0 nearest ``tdo``. Bit 0 is start, which Update-DR loads
and Capture-DR reads back. Bit 1 is done, set when a run has finished since the last reset. Bits 2 to 18 are the
fail bits, one a macro, where 1 means failed or not tested. They read as all ones while done is 0.

=======  =======  ===============================================  ==================================================
macro j  bit      memory                                           RTL instance of its collar
=======  =======  ===============================================  ==================================================
0 to 5   2 to 7   calibration table of stream j                    ``g_stream[j].u_correction.u_calibration``
6 to 13  8 to 15  frame buffer m of strip plane p, j = 6 + 2p + m  ``g_plane[p].u_frame_buffer.g_macro[m].u_collar``
14       16       plan                                             ``u_tracker.u_plan``
15       17       fit history                                      ``u_tracker.u_fit_history``
16       18       dose history                                     ``u_tracker.u_dose_history``
=======  =======  ===============================================  ==================================================

Streams 0 to 3 are the strip planes X1, Y1, X2 and Y2, and streams 4 and 5 the pad planes of chambers 1 and 2.

A run is started and read like this:

1. Load the BIST instruction.
2. Shift the register with bit 0 at 0 and pass Update-DR, then shift it with bit 0 at 1 and pass Update-DR. A run
   starts only on a rising edge of start. A start bit left at 1 does not start a second run, also not after
   either reset.
3. The run begins within four ``clk`` cycles of that Update-DR, once start has passed the two-flop synchroniser and
   the edge register.
4. Poll the register until done reads 1. Shifting bit 0 in as 1 keeps start at 1.
5. Read the fail bits. All 0 is a pass.
6. Load the calibration tables and the plan again, and send ARM.

March C- makes ten accesses a word. The sequencer takes each element over 512 addresses, one access a cycle, and
the 256-word macros rest while the address is above their depth. With one cycle to enter and five for the last
reads to settle in the fail bits, a run takes 5,126 ``clk`` cycles, 40.05 us at 128 MHz. Done reaches the TAP within
three ``tck`` cycles after that. With ``tck`` at 20 MHz, a Capture-DR 40.3 us or more after the starting Update-DR
finds the run finished. The bench run ``bist`` of signoff-9 agrees. It saw cause test asserted from 40,007 ns to
80,052 ns, which is 5,126 cycles of the bench's clock, whose half period the simulator rounds to 3.906 ns.

Scan
~~~~

The chip's test controller drives 16 chains through ``scan_in`` and reads them at ``scan_out``. The chains hold the
flops of the ``clk`` domain and the TAP's data register and done synchroniser. The TAP controller, both IR stages,
the start bit and the ``tdo`` flop (14 flops) are kept off them, so that shifting cannot change ``test_mode``. Every
scan flop's SE pin and every clock gate's test enable take ``scan_en`` AND ``test_mode``, through one AND gate
ahead of the scan-enable tree, so SCAN_MODE must be loaded before ``scan_en`` has any effect. Every clock gate is
open while the qualified enable is high, so shift passes through gated flops at every edge. In capture, with
``scan_en`` low, each gate follows its functional enable, so ATPG must model the gates as the netlist has them
(sg13g2_slgcp_1, test enable on SCE) and the AND with ``test_mode`` held at 1. No chain ends on the first stage
of a synchroniser.

A stuck-at-0 on the AND's ``test_mode`` input stops every chain and shows in the first flush. A stuck-at-1 there
passes every scan pattern, so the chip's test program must add one functional pattern: arm the monitor, pulse
``scan_en`` for a few cycles with the IR at IDCODE, and check that ``ilk_active`` and the result records are
unchanged.

Since release 3.0 every ``clk`` flop is on a chain, the scan-exit hold's counter and done flag and the ARM's
load tail included, but the two stages of the hold's ``test_mode`` synchroniser, which must read 1 after any
shift so that the exit comes out the same whatever the last unload left (plan, Release 3.0, Scan). Scan sees a
synchroniser stage stuck at 0 (the counter then captures its count plus one), but neither a stage stuck at 1 nor
the hold's count itself, since ``test_mode`` is 1 in every capture. The chip's test program therefore keeps one
functional pattern for the exit:

1. Load the tables and arm the monitor, load SCAN_MODE, shift a few cycles, then load IDCODE with ``rst_n``
   high. ``ilk_active`` must stay 1 and ``pkt_in_tready`` 0 through the 34th ``clk`` edge after Update-IR (35
   where Update-IR falls within about 2 ns after an edge at the pin). ``pkt_in_tready`` rises at the 35th edge
   after the fall (the 36th after a hold of 35), so the first word moves at the 36th (37th). A STATUS read sent
   then must show the valid bits cleared.

Release 2.1's second pattern, an ARM with a stream error in cycle 8, is now covered by scan, since the load tail's
flops are on the chains.

Each chain stays within one of the four quadrant branches below the ``clk`` tree's first split where the chain
lengths allow,
with a lockup latch where a chain passes between them and where it enters the TAP's ``tck`` flops. Each lockup
latch is an sg13g2_dllrq_1 with RESET_B tied high, open while its launching clock is low. The chain description of
the hand-off lists each latch with its clock and open level.

===================================================  ==========================================
figure                                               release 3.2 (layout of signoff-14)
===================================================  ==========================================
chains                                               16
scan flops                                           14,000 (16 registers off, as above)
chain lengths                                        875 flops
lockup latches between distant ``clk`` branches      3, in chains 3, 6 and 10
lockup latches into the TAP's ``tck`` flops          1, in chain 15
TAP flops on a chain                                 34, at the end of chain 15
shift cycles to load all chains                      875, 35.00 us
===================================================  ==========================================

Entering scan mode:

1. Assert ``rst_n``.
2. Reset the TAP and load SCAN_MODE. ``ilk_active`` rises at once with cause test, and from the second ``clk``
   edge the other ports are closed as in reset.
3. Hold ``tms`` at 0 from then on. The TAP stays in Run-Test/Idle while ``tck`` pulses.
4. Shift with ``scan_en`` at 1 and capture with ``scan_en`` at 0, with ``clk`` and ``tck`` in phase. The tester
   drives ``rst_n`` as a data input in shift and capture, and the reset synchroniser's flops are on the chains.

To leave scan mode, in this order: bring ``scan_en`` low, load IDCODE or reset the TAP (``trst_n`` or five
``tck`` cycles with ``tms`` high), and run ``clk`` for 35 cycles before the first transfer, ``spot_ack`` edge or
BIST start. ``rst_n`` may be asserted or released at any point of this. The tables must be loaded again
afterwards. Release 2.0 and earlier need ``rst_n`` asserted before the IR leaves SCAN_MODE and held for 32
cycles after.

Shift and capture are timed in their own modes at the slow and fast corners, with the tester's share of the period
at each port (section Pins and budgets). All 16 chains were flushed bit by bit on the routed netlist of release
3.2's layout with the kit's cell models (14,256 bits compared), the four-state reset simulation of the same
netlist ran release 2.1's three exits from SCAN_MODE, and the exit tests ran the exit with the slow corner's
extracted delays and at 40 phases of ``test_mode``'s fall, with holds of 34 and 35 edges (the project's checks of
signoff-14; method in the runs record of the exit tests of release 3.0).
Capture through the chains was not simulated.

The spare flops of the layout are not on the chains. The 476 of release 3.2 have their clock, data, scan input and
scan enable tied low and their reset high, so they hold no function and take no clock power. An ECO that uses one
clocks it from the nearest free leaf of the ``clk`` tree and puts it on a chain or lists it.

Power
-----

The grid has Metal1 rails under the cells, TopMetal1 straps north to south and TopMetal2 straps east to west, both
10 um wide at a pitch of 100 um, and Metal5 straps over the macros that pick up their Metal4 supply pins. Supply
enters only at ten taps, five per rail. Each tap is a TopMetal2 bar 10 um wide from the die edge to the outermost
TopMetal2 strap of its net, with a pin of 10 x 10 um at the edge. VDD has taps near 1/6, 1/2 and 5/6 of the width
on the north edge and near 1/3 and 2/3 on the south edge, and VSS is mirrored. Each tap is moved to the nearest
point midway between two TopMetal1 straps, so that no via of the other net lies under it.

=====  ======  ==================================  =========
net    edge    x of the tap centre (um)            layer
=====  ======  ==================================  =========
VDD    north   410.08, 1310.08, 2160.08            TopMetal2
VDD    south   860.08, 1710.08                     TopMetal2
VSS    north   860.08, 1710.08                     TopMetal2
VSS    south   410.08, 1310.08, 2160.08            TopMetal2
=====  ======  ==================================  =========

Inside the block wide TopMetal2 lines stand at least 40 um apart. A chip wire on TopMetal2 that runs beside a tap
bar for more than 50 um must keep 5 um from it (the kit's TM2.bR).

The block has two loads. The sustained treatment runs all six streams at the full frame rate, and BIST accesses all
17 macros at once. BIST is the heavier one. Both figures are at the typical corner.

=============================  ==========================================  ============================
load                           project's load script (release 3.2)         sign-off
=============================  ==========================================  ============================
sustained treatment            102.4 mW (release 3.1: 102.4, 2.0: 100.3)   not run
BIST on all 17 macros          128.7 mW (release 3.1: 128.7, 2.0: 126.3)   110.5 mW (signoff-14)
=============================  ==========================================  ============================

Release 3.2's clock network draws 19.3 mW in the workload against 17.3 mW in release 2.0, for the post-route
balance's delay cells and the clock wire rule's larger drivers; the chip should budget 102.4 mW. Both figures are
at the typical corner with the SRAMs' typical views, so they are estimates.

Sign-off measures the static drop from the taps inward at 1.2 V. Static drop is linear in the load, and we scaled
the measured figures to 1.25 times the heavier load.

=======================================  ================  ================
load                                     VDD               VSS
=======================================  ================  ================
BIST, 108.5 mW, measured in signoff-10   0.44%, 5.3 mV     0.45%, 5.4 mV
BIST, 108.6 mW, measured in signoff-11   0.46%, 5.5 mV     (the worse rail)
BIST, 110.6 mW, measured in signoff-12   0.47%, 5.7 mV     (the worse rail)
BIST, 110.5 mW, measured in signoff-13   0.46%, 5.5 mV     0.47%, 5.6 mV
BIST, 110.5 mW, measured in signoff-14   0.46%, 5.5 mV     0.47%, 5.6 mV
BIST, 138.1 mW (1.25 times), scaled      0.58%, 7.0 mV     (the worse rail)
workload, 68.7 mW, measured (1.1)        0.29%, 3.5 mV     0.31%, 3.7 mV
=======================================  ================  ================

At 1.25 times the heavier load each rail carries 115 mA. The chip's grid adds its drop up to the taps, and the two
share the chip's IR budget. Scaled from the load script's 128.7 mW instead, the block's drop at 1.25 times would be
about 0.68% on the worse rail. The workload's drop was measured by a sign-off run of power and ir with the
workload as the load (run ir-workload-2).

Hand-off views
--------------

``make handoff`` writes the views of the final layout.

=======================  ===============================================================================
view                     written from
=======================  ===============================================================================
GDS                      the final layout merged with the kit's cell and SRAM layouts, as sign-off checked it
LEF abstract             the final layout: outline, signal pins on their edges and layers, the ten supply
                         taps, and obstructions on Metal1 to Metal5, TopMetal1 and TopMetal2
Liberty                  one model per mode and corner: func at slow, typical and fast, and bist, jtag, shift
                         and capture at slow and fast, each from that mode's hand-off constraints without the
                         assumed port drivers, with the extraction of its corner (``bsm_MODE_CORNER.lib``)
netlist                  the routed, scan-inserted netlist without fill, tap, antenna and decap cells
spare-cell list          every unused spare cell of the final layout with its cell, place (x and y of its
                         centre in um) and group, for the next metal-only ECO (``bsm_spares.tsv``); 8,883
                         spares in 317 groups in release 3.2
chain description        each chain's ports, length and elements in shift order with clock and edge, each
                         lockup latch with its clock and open level, and the test protocol in its header
SPEF                     one per extraction corner: slow, typical and fast
SDC                      one per mode (func, bist, jtag, shift, capture), written by the timing tool from the
                         project's constraints on the final netlist, readable without the sign-off
                         installation
=======================  ===============================================================================

=======  ===============  ===============
corner   cells            SRAMs
=======  ===============  ===============
slow     1.08 V, 125 C    1.08 V, 125 C
typical  1.20 V, 25 C     1.20 V, 25 C
fast     1.32 V, -40 C    1.32 V, -55 C
=======  ===============  ===============

The kit has no fast SRAM model at -40 C, and the fast corner pairs the cells at -40 C with the SRAMs at -55 C.

``make handoff-check`` reads every view back once in fresh sessions, 43 of them side by side (772 s on 4 slots for
release 3.2's views, beside a sign-off run, which passed with no net split by the extraction). Each model's setup
at two ports lies within 1 ps of the flat netlist's own timing with its SPEF, each hand-off SDC gives the project's
worst setup and hold slack in every mode at the slow and fast corners within 0.2 ps (the port budgets' reference
register is fixed in the file), the abstract has the 327 signal pins and ten taps, and the netlist compiles in the
simulator with the kit's models (runs record of release 1.1).

The flat names of instances and nets contain '/' (for example ``u_tap/_001_``), and they are escaped identifiers
in the netlist. The hand-off SPEF files set ``*DIVIDER |``, so '/' is an ordinary character of those names, and
OpenROAD and OpenSTA annotate every driver when they read the netlist with them, also below a chip instance with
``read_spef -path``. A database read from the DEF instead takes '/' as hierarchy and needs the divider set to '|'
before the SPEF is read (``sta::set_path_divider |``), or the renaming that the project's load script does.

These figures rest on the SRAMs' typical-only or abstract models and are estimates:

- The power of both loads, which uses the macros' typical Liberty and RTL activity.
- The static drop, which rests on that power and on the macros' abstracts. The drop inside the macros is not
  included.
- The netlist simulations of scan and BIST, which use the kit's SRAM model without timing.

Known behaviours
----------------

- Starting BIST raises the interlock with cause test and disarms the monitor. It clears the valid bits of all
  tables and overwrites all memories, the histories included. Calibration and plan must be loaded again and ARM
  sent.
- A frame whose fits are still in flight when BIST starts is dropped silently. It gives no record and no fit history
  entry, its fits are not checked, and ``DROP_COUNT`` does not count it. Frame numbers start again from 0 after the
  run.
- During a BIST run the streams are ignored, packets that touch a memory get status BIST, and ARM is refused.
- ``rst_n`` during a BIST run stops it, clears done and sets all fail bits.
- While ``test_mode`` is high, ``ilk_active`` is held asserted with cause test, straight from the IR. The rest of
  the block is then not monitoring.
- After each ``rst_n`` the monitor is disarmed with cause not_armed, and the tables must be loaded before ARM.
- A ``spot_ack`` held high through a reset is no edge and acks nothing.
- ``res_tready`` held low drops whole result records and counts them in ``DROP_COUNT``. Back-pressure does not
  delay the fits, the checks or the interlock.
- Each ``scan_out`` follows the last flop of its chain and toggles in functional operation.

Open items
----------

Sign-off passes at signoff-14 with nothing open. These remain for the chip team to know:

- The block has 109,994 synthesized cells against the requirements' estimate of about 105,000, at the smallest
  legal L. The locked cell count (210,000) is a ceiling, which the block meets.
- The timing models leave out exceptions given with ``-through`` or ``-to``, such as the ``tck`` to ``scan_out``
  bounds of the functional modes. The chip's constraints must cover those ports. The models must be read with
  propagated clocks, since with ideal clocks the timer takes the model's internal clock delay off every check.
- The mean ``clk`` insertion delay is 1.90 ns at the slow corner by the flow's extraction, against the release's
  target of 1.75 ns. Its skew (0.130 ns) meets the target there, but on sign-off's extraction the registers of
  the tracker's slot 0 arrive up to 0.4 ns later than the flow's extraction puts them, and the spread at the slow
  corner is 0.34 ns. The timing checks, which use sign-off's extraction, hold with it.
- The workload draws 102.4 mW by the project's load script, over the release's bar of 101.1 mW (section Power).
- Scan connections, counted with the scan-enable tree, are 7.36% of the routed signal wire against the
  requirements' 4% (plan, section Test).
- Two ``clk`` flops, the scan-exit hold's synchroniser, and the TAP's 14 flops are on no chain (section Scan);
  the chip's test program keeps one functional exit pattern.
