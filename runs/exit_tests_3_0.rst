Exit tests of release 3.0
=========================

The scan-exit hold (``bsm_scan_exit``) resets the ``clk`` domain for 34 edges after ``test_mode`` falls, and the
port gates take its ``pending`` term, which stays 1 across the fall, so that no port shows chain data while the
reset arrives. The ARM's load tail carries the load two cycles on, so that a stream error up to cycle 8, and test
mode or a BIST start that the tracker sees in cycles 9 and 10, still refuse the ARM. The eighth round of the
design review left three cases of this logic unrun (W2, W3, W6), and the plan's section Release 3.0, Tests, asks
for them together with the exits of the ninth round (X2, X4, X5, X9). We added three tests. Each has a planted
fault that it must catch, and a ``-fault`` target that passes only when the test fails on it and names it.

Tests
-----

====================  ===================================================  ===========================================
target                what runs                                            fault it catches, and the planted fault
====================  ===================================================  ===========================================
``arm-entry-sim``     RTL bench ``tests/unit/bsm_arm_entry_tb.sv``. From   A load that ends before cycles 9 and 10, so
                      reset, the six tables, the plan and START_SPOT = 1   that test mode or a start seen there finds
                      are loaded and the streams are ok, then an ARM.      the monitor armed (W3, the load tail of
                      Update-IR to SCAN_MODE falls in cycle 6 to 10,       W4). Planted: the load ends with the
                      Update-DR with the start bit in cycle 4 to 10, and   limit update, as in release 2.0
                      a stream error in cycle 8 and 9 places the count     (``tests/cases/load_tail_removed.patch``).
                      against the interface specification.
``exit-sdf-sim``      Routed netlist with the final layout's delays, and   A port that opens for a moment at the fall
                      four exits. After a random fill of every chain,      (W2), because its gate waits for the
                      four captures and eight free cycles the IR leaves    block's reset to arrive. Planted: the port
                      SCAN_MODE by IDCODE, and in the second exit by       root takes ``test_mode`` or the block's
                      ``trst_n``. The third leaves straight after a fill   reset at the BIST start synchroniser in
                      with ``clk`` stopped across the fall, and the        place of ``pending``, which is the same
                      fourth after a single ``clk`` edge under SCAN_MODE   logic but for the first edge under
                      (X2).                                                SCAN_MODE.
``exit-phase-sim``    The same netlist and delays. 40 exits with ``clk``   A hold one edge short at some phases (W6,
                      free, each with the falling ``tck`` edge of          X9). Planted: the hold's synchroniser
                      Update-IR at 0 to 7.617 ns after a ``clk`` edge in   loses its second stage.
                      steps of 0.195 ns (a fortieth of the period).
====================  ===================================================  ===========================================

In both netlist tests every change at ``ilk_active``, ``ilk_cause``, ``spot_done``, ``spot_index``,
``pkt_in_tready``, ``pkt_out_tvalid`` and ``res_tvalid`` is checked from 6 ns after the second ``clk`` edge
under SCAN_MODE to the end of the exit, not once a cycle. The ports must stay closed as in reset, ``ilk_cause[4]``
may fall once with ``test_mode``, and the first rise of ``pkt_in_tready`` ends the hold. It must come after the
35th rising edge of ``clk`` at the port after the port event (the falling ``tck`` edge or the fall of
``trst_n``), or the 36th, which is a hold of 34 edges or 35. A READ_REG of the ID register waits at ``pkt_in``
and must move at the first edge after the hold and return 32'hB5A00001. After a random fill the ports are then
watched for 600 cycles, past a frame and a fit. The phase test also requires that the length changes at one phase
of the period at most.

Delays
------

The layout tool writes the SDF from the final database at the slow corner (cells and SRAMs at 1.08 V and
125 C), with the parasitics extracted by the kit's pattern rules, and writes the netlist beside it, so that every
instance name matches. The wires are nominal: sign-off's 12% capacitance margin and its 5% derates are not in
the file, and the extraction for the timer reports no coupling capacitances (``0 ccs``). The SDF took 9 to
16 s. The simulator annotated every cell and timed the SRAMs at their pins, whose models run in their FUNCTIONAL
form::

   cells 132577/132577 matched (0 not found, 0 CELLTYPE mismatch); IOPATH 495589 (495589 applied);
   INTERCONNECT/PORT 331602 (331421 applied, 46 unresolved); TIMINGCHECK 260132 (260132 applied);
   macro shells: 17/17 matched

Timing checks are reported and do not make a register unknown. ``test_mode`` reaches the synchronisers and,
through the reset roots, every register's next state with no ``clk`` flop between, and the constraints bound it
by one period with no hold check (ninth round, X4). A violation is therefore expected at the first edge after a
change of ``test_mode``, and the test fails on any other. The clock reaches the synchroniser's first stage
2.003 ns after the port edge, and ``test_mode`` reaches its D input 1.821 ns after the falling ``tck`` edge.

Results
-------

The routed layout of release 3.0 is the mainline's build with the stamps ``route-36d1b1ec65edca1f`` and
``final-fe2bc8a8999022a8``, built from release 2.1's RTL with the synchroniser off the chains and the counter,
``done`` and the load tail on them (16 chains of 874 or 875 flops, 13,989 in all). It is not the closing layout.
Release 2.1's closing ECO layout ran as well, for comparison. All runs used ``make exit-checks`` or
``tools/exit_tests.sh`` with 4 threads. The times include the build of the simulation and, for ``exit-sdf-sim``,
the SDF.

=====================  ==========  =====================================================  ========================
target                 layout      outcome                                                run time
=====================  ==========  =====================================================  ========================
arm-entry-sim          RTL         PASS, 14 cases                                         3 s
arm-entry-sim-fault    RTL         PASS: the bench failed as it must, the ARM arming in   2 s
                                   cycle 9 in every case that the tracker sees in cycle
                                   9 or 10, and with the error in cycle 8
exit-sdf-sim           3.0         PASS, 4 exits, no gap, ``pkt_in_tready`` after edge    76 s (130 us simulated)
                                   35 in each, 67 violations, all at a change of
                                   ``test_mode``
exit-sdf-sim-fault     3.0         PASS: the test failed as it must, ``pkt_in_tready``    74 s
                                   open for 0.650 ns at the fall of the IDCODE and
                                   ``trst_n`` exits, ``spot_done`` at 1 for 1.159 ns
                                   with ``clk`` stopped
exit-phase-sim         3.0         PASS, 40 exits, after edge 35 in each, 469             11 s
                                   violations, all at a change of ``test_mode``
exit-phase-sim-fault   3.0         PASS: the test failed as it must, after edge 34 in     12 s
                                   the 24 exits whose fall came more than 2.997 ns
                                   after an edge
exit-sdf-sim           2.1 ECO     PASS, 4 exits, after edge 35 in each, 103              51 s
                                   violations, all at a change of ``test_mode``
exit-phase-sim         2.1 ECO     PASS, 40 exits, after edge 34 in the two with the      9 s
                                   fall at 0 and 0.195 ns after an edge, 35 in the rest
=====================  ==========  =====================================================  ========================

Lines from the logs::

   PASS exit-scan: 4 exits, ports closed without a gap across every fall, pkt_in_tready rose after edge 35 in 4,
     counted from the port event, and edge 35 in 4, counted from the instruction flops
   scan exit by IDCODE, 37158.045 ns, 0.267 ns after the last clk edge: ports not closed (pkt_in_tready) after
     edge 1 after the fall
   scan exit by IDCODE: ports closed again after 0.650 ns (pkt_in_tready)
   fall 3.125 ns after a clk edge: pkt_in_tready rose after edge 34 after the fall, which came 3.125 ns after an
     edge, expected 35 or 36, or 34 within 2.997 ns after an edge
   pass Update-DR of the BIST start in cycle 6: tracker cycle 10, refused, reply status 8
   FAIL Update-DR of the BIST start in cycle 6: tracker cycle 10, refused, reply status 0

The planted port fault is a fault of timing alone. Run on the same netlist without delays
(``EXIT_DELAYS=none``), the test passes on it, so only the timed run shows W2's kind of gap.

Findings
--------

- The hold is 34 edges at every phase of release 3.0's layout, counted at the port from the ``tck`` edge:
  ``pkt_in_tready`` rose after the 35th edge in all 40 exits and in a second sweep of 60 exits 0.01 ns apart from
  0.3 ns before an edge to 0.3 ns after it. The 35-edge hold of a fall within a setup time was not seen, since
  the two delays above leave the synchroniser's window within 0.01 ns of the port edge, and a four-state
  simulator takes the new value there (X5).
- Counted from the instruction flops, which change 1.113 ns after the ``tck`` edge, 5 of the 40 exits read
  one edge fewer. On release 2.1's ECO layout a fall at 0 or 0.195 ns after an edge is caught by that edge
  inside the block, and the port count reads 33 edges of hold. That edge reaches the registers after the fall,
  so they still see 34 edges of reset. The interface specification (Resets) counts "the next 34 rising edges"
  without saying where, and should count them as they reach the block, whose clock arrives about 2 ns after the
  port. The phase test accepts 34 at the port only within the delay from an edge to the rise of
  ``pkt_in_tready`` (2.997 ns on release 3.0, 2.881 ns on release 2.1's layout), which is why the planted fault
  failed in 24 exits and not in 40.
- A single ``clk`` edge under SCAN_MODE behaves as the interface specification now gives it: the ports are
  closed from the first edge after the fall, ``pkt_in_tready`` rises after the 35th, and ``ilk_active`` never
  fell. An exit straight after the last shift with ``clk`` stopped gives the same 34 edges, whatever the unload
  left in the counter and ``done``.
- Test mode reaches the tracker two cycles after the falling ``tck`` edge of Update-IR, and a BIST start four
  cycles after that of Update-DR (synchroniser, start edge, busy). The ARM is refused when the tracker sees them
  in cycles 8 to 10, that is Update-IR in cycles 6 to 8 or Update-DR in cycles 4 to 6. Update-IR in cycle 9 or 10
  finds the load over, so the monitor arms in cycle 11 and disarms when test mode arrives. The ports are closed
  by then, apart from cycle 11 after Update-IR in cycle 10, in which ``ilk_cause[3]`` reads 0 and ``ilk_active``
  stays 1 with the test cause. Update-DR in cycle 7 to 10 gives an OK reply and ``ilk_active`` low from cycle 11
  until the start arrives, one to four cycles. The interface specification (Arming) says "takes effect during
  the load" and gives no cycle from the TAP. It should give these two lags. After test mode the reply is lost in
  the closed ports and the hold, so the bench reads the tracker's ``armed``, ``arm_ok`` and ``arm_refused`` to
  judge those cases.

Not run or open
---------------

- The closing layout of release 3.0. The mainline's rebuild had not reached the router when these runs ended, so
  ``make exit-checks`` must run again on it. The runs here passed ``CHECK_RESULTS``, ``CHECK_FINAL``,
  ``CHECK_ROUTED`` and ``CHAIN_DESCRIPTION`` on the command line to reach copies of the layouts.
- The fast corner, sign-off's wire margin and its derates. The SDF can be written at another corner
  (``SDF_CORNER``). With no derate its minimum and maximum values are the same.
- The 46 interconnect entries that the simulator did not resolve were not traced.
- The planted netlist faults find their cells by release 3.0's names (``u_port_reset_sync/second_stage``,
  ``u_scan_exit/u_test_sync``, ``u_bist_start_sync``). On release 2.1's ECO layout, whose exit logic sits in
  spares, the fault copy cannot be made and the ``-fault`` targets fail.
- ``arm-entry-sim`` is not one of sign-off's benches, so it adds nothing to the mutants or the coverage of
  ``bsm_scan_exit`` and ``bsm_tracker``.
