// Scan shift through every chain of the routed netlist, with test_mode from the TAP.
`timescale 1ns / 1ps

module scan_tb;

  import netlist_probe_pkg::*;

  `include "harness.svh"
  `include "chains.svh"
  `include "probes.svh"

  bind sg13g2_slgcp_1 clock_gate_probe u_clock_gate_probe (
    .clk(CLK),
    .test_enable(SCE)
  );

  localparam realtime SHIFT_HALF = 20.0;
  localparam int SHIFT_CYCLES = 2 * LONGEST_CHAIN + 16;

  logic       pattern [CHAINS][SHIFT_CYCLES];
  logic [3:0] instruction_idcode;
  logic [3:0] instruction_scan;
  int         chain_errors [CHAINS];
  int         checked_bits = 0;
  int         mode_samples = 0;
  int         mode_errors = 0;

  // test_mode itself is internal. The interlock ports OR it in, the instruction
  // flops hold it and every clock gate's test enable carries it.
  task automatic check_test_mode(input int cycle, input string phase);
    mode_samples++;
    if (ilk_active !== 1'b1 || ilk_cause[4] !== 1'b1 || instruction_flops !== instruction_scan) begin
      mode_errors++;
      fail($sformatf("shift cycle %0d (%s): ilk_active %b, ilk_cause[4] %b, instruction flops %b (SCAN_MODE %b)",
                     cycle, phase, ilk_active, ilk_cause[4], instruction_flops, instruction_scan), mode_errors <= 10);
    end
  endtask

  initial begin
    // PATTERN
    for (int chain = 0; chain < CHAINS; chain++) begin
      chain_errors[chain] = 0;
      for (int cycle = 0; cycle < SHIFT_CYCLES; cycle++) begin
        pattern[chain][cycle] = $urandom_range(1);
      end
    end

    // TAP RESET AND SCAN_MODE
    // tck stays stopped while trst_n is low. From here clk only pulses together
    // with tck, at the shift period.
    stop_free_clock();
    in_phase = 1'b1;
    tck_half = SHIFT_HALF;
    #(20);
    trst_n = 1'b1;
    tap_move(1'b0);
    instruction_idcode = instruction_flops;
    load_instruction(SCAN_MODE);
    instruction_scan = instruction_flops;
    if ($isunknown(instruction_scan) || instruction_scan === instruction_idcode) begin
      fail($sformatf("instruction flops %b after SCAN_MODE, %b after reset", instruction_scan, instruction_idcode));
    end

    // SHIFT
    // scan_in changes and scan_out is compared while both clocks are low. After
    // n edges a chain of length L shows the bit that went in before edge n - L + 1.
    tms = 1'b0;
    #(SHIFT_HALF / 2);
    scan_en = 1'b1;
    shift_active = 1'b1;
    #(SHIFT_HALF / 2);
    for (int cycle = 0; cycle < SHIFT_CYCLES; cycle++) begin
      #(SHIFT_HALF / 2);
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = pattern[chain][cycle];
      end
      check_test_mode(cycle, "clocks low");
      #(SHIFT_HALF / 2 - 1.0);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= CHAIN_LENGTH[chain]) begin
          checked_bits++;
          if (scan_out[chain] !== pattern[chain][cycle - CHAIN_LENGTH[chain]]) begin
            chain_errors[chain]++;
            fail($sformatf("chain %0d, shift cycle %0d: scan_out %b, expected %b", chain, cycle, scan_out[chain],
                           pattern[chain][cycle - CHAIN_LENGTH[chain]]), chain_errors[chain] <= 3);
          end
        end
      end
      #(1.0);
      tck = 1'b1;
      clk = 1'b1;
      #(SHIFT_HALF / 2);
      check_test_mode(cycle, "clocks high");
      #(SHIFT_HALF / 2);
      tck = 1'b0;
      clk = 1'b0;
    end
    shift_active = 1'b0;
    scan_en = 1'b0;

    // RESULT
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %2d  length %4d  errors %0d", chain, CHAIN_LENGTH[chain], chain_errors[chain]);
    end
    $display("shift cycles %0d, bits compared %0d, test_mode samples %0d (%0d wrong), clock gates %0d (%0d wrong)",
             SHIFT_CYCLES, checked_bits, mode_samples, mode_errors, clock_gates, clock_gate_errors);
    errors += clock_gate_errors;
    if (errors == 0) begin
      $display("PASS scan shift: %0d chains, %0d bits compared, test_mode held through %0d shift cycles", CHAINS,
               checked_bits, SHIFT_CYCLES);
    end else begin
      $display("FAIL scan shift: %0d errors", errors);
    end
    $finish;
  end

endmodule
