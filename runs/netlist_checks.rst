Netlist simulation checks (FIT_LANES = 2)
=========================================

Three checks that sign-off does not make run on the routed netlist (``5_route.v``) in the
four-state simulator, with the kit's cell and SRAM models and no timing: a scan flush through
every chain, the outputs after reset, and memory BIST with the access rule around A_BIST_EN.
Everything starts unknown, the SRAM contents too. The benches are in ``tests/netlist/``, the make
targets in ``tools/checks.mk`` and the simulator call in ``tools/sim_netlist.sh``. The bench
includes (chain lengths, macro count, the TAP's instruction flops) are written from the chain
description and the netlist for each run, so the checks follow whatever netlist the flow gives.

How the checks run
------------------

- ``scan-sim``. The TAP is reset by trst_n with tck stopped and loads SCAN_MODE by TMS and TDI, then
  TMS stays 0. With scan_en 1, clk and tck pulse in phase at 40 ns for twice the longest chain
  plus 16 cycles. Every chain takes its own random bits, and each scan_out is compared bit by bit
  from the cycle in which the first bit can arrive. test_mode is internal, so it is checked twice
  per cycle through ilk_active, ilk_cause[4], the four instruction flops and the test enable of
  every clock gate.
- ``reset-sim``. From power-up, trst_n is held 10 ns with tck stopped for the whole run, then
  rst_n is held for 32 clk cycles, then 3000 cycles pass without packets or streams. The second
  run fills the chains in scan mode, gives four capture pulses, asserts rst_n, moves the IR back
  to IDCODE and holds rst_n 32 cycles more. At every falling edge of clk from the second rising
  edge after rst_n falls, the control outputs must be known, ilk_active 1 with ilk_cause
  not_armed only (with test as well until the IR leaves SCAN_MODE), spot_done, pkt_out_tvalid and
  res_tvalid 0, and in reset also pkt_in_tready and spot_index 0. Every macro's A_BIST_EN, A_MEN
  and A_BIST_MEN must be known from the edge after the one that clears the collars.
- ``bist-sim``. After reset the six calibration tables are loaded by packets, all six streams
  run, and packets that touch a memory follow each other to the end (READ_HIST of both histories
  and WRITE_PLAN). BIST is started from the TAP, done is polled and the fail bits are read. A
  checker bound into every macro cell fails on an access (A_MEN or A_BIST_MEN high or unknown) at
  the clock edge before or after a change of A_BIST_EN, and on an unknown A_BIST_EN. Each macro
  must see A_BIST_EN rise and fall once and at least ten BIST accesses a word, and each packet
  taken while A_BIST_EN is high must be refused with status BIST.

Each ``-fault`` target passes only when its check runs to the end, fails and names the fault:

- ``scan-sim-fault`` swaps the SCD connections of the flops at positions 300 and 301 of chain 7,
  which drops one flop from the chain.
- ``reset-sim-fault`` ties RESET_B of the register behind tdo to 1.
- ``bist-sim-fault`` ties A_MEN of the calibration macro of stream 2 to 1, and then runs with a
  copy of the 512x64 model that writes bit 15 of word 300 as 1. The plan and both histories
  (macros 14 to 16) must fail and no other macro.

Results
-------

Netlist A was routed first (11,937 scan flops, chains of 746 and 747, no clock gate). Netlist B
was routed later from RTL that gates the ports with the synchronised reset and has four clock
gates (13,887 scan flops, chains of 867 and 868).

=================  ============================================  ============================================
target             netlist A                                     netlist B
=================  ============================================  ============================================
scan-sim           PASS, 12,223 bits, test_mode held in 3,020    PASS, 14,145 bits, test_mode held in 3,504
                   samples                                       samples, 4 clock gates enabled
reset-sim          FAIL, 1 of 3,032 power-up samples unknown,    PASS, 3,032 and 3,099 samples
                   scan exit clean
bist-sim           PASS, done 5,325 cycles after start, 17 fail  PASS, same figures
                   bits 0, 1,097 packets refused
scan-sim-fault     PASS, 367 mismatches on chain 7               PASS, 440 mismatches on chain 7
reset-sim-fault    PASS, tdo unknown in every power-up sample    PASS, the same
bist-sim-fault     PASS, 2 access errors (entry and exit)        PASS, the same
bist stuck bit     PASS, fail bits of macros 14 to 16            PASS, the same
=================  ============================================  ============================================

Each run takes 2 to 7 s of wall clock on 4 threads, compilation included, and all seven about
25 s.

On netlist A the power-up run found the ports unknown at the first sample after the reset takes
hold::

   power-up, 54684: unknown output ilk_active x ilk_cause xxxxxx spot_done x spot_index xxxxxxxxx
     pkt_in_tready 0 pkt_out_tvalid x res_tvalid x tdo 0

The interface specification (section Resets) has the reset take hold at the second rising edge
of clk after rst_n falls, but in netlist A these ports came straight from registers that the
synchronised reset clears one edge later. A diagnostic run with the watch started one edge later
passed every other sample. Netlist B gates the ports with the synchronised reset and passes.

The BIST run on netlist B, with one macro of each kind (instance paths shortened)::

   done 1 after 13 polls, 5325 clk cycles from start; fail bits 00000000000000000
   g_stream[0]...g_256x32  A_BIST_EN up 1 down 1, accesses BIST 2560 functional 1558 unknown 0,
     A_MEN nearest to a change 4
   g_plane[0]...g_256x48   A_BIST_EN up 1 down 1, accesses BIST 2560 functional 568 unknown 0,
     A_MEN nearest to a change 2
   u_plan...g_512x64       A_BIST_EN up 1 down 1, accesses BIST 5120 functional 78 unknown 0,
     A_MEN nearest to a change 17
   packets: 1097 during the run (1097 refused with BIST), 241 outside

Open points
-----------

- The models have no delays and no SDF is read, so shift and capture timing rest on sign-off.
  The flops have no clock-to-output delay either, so a flop on a deeper clock branch could take
  its neighbour's new value. The bit-by-bit compare shows that this did not happen here.
- Only shift is checked. Capture through the chains is not simulated.
- Functional traffic came within 2 cycles of an A_BIST_EN change on the frame buffers and the fit
  history, 4 on the calibration tables (the streams are ignored from the start of the run), 17 on
  the plan and 28 on the dose history. No functional access fell in the guarded cycles by itself,
  so the collars' guard is shown by the pins staying idle there and by the A_MEN fault.
- The calibration tables are loaded before the BIST run. Without them, unknown table data reaches
  the frame buffer and fit history enables in four states, and the checker then counts an unknown
  A_MEN as an error only beside an A_BIST_EN change.
- Only FIT_LANES = 2 was run. The benches take the macro count and the BIST register length from
  the netlist, but L of 5 or 6 (21 macros) was not tried.
- For netlist B the chain description was written into the check's build folder by
  ``scripts/chain_description.tcl``, since the hand-off folder still held netlist A's views.
