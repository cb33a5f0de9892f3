// Four-state reset of the routed netlist from power-up and on the way out of scan mode.
`timescale 1ns / 1ps

module reset_tb;

  import netlist_probe_pkg::*;

  `include "harness.svh"
  `include "chains.svh"
  `include "probes.svh"

  bind RM_IHPSG13_1P_256x32_c2_bm_bist macro_access_probe #(.DEPTH(256)) u_access_probe (
    .clk(A_CLK),
    .bist_en(A_BIST_EN),
    .men(A_MEN),
    .bist_men(A_BIST_MEN)
  );
  bind RM_IHPSG13_1P_256x48_c2_bm_bist macro_access_probe #(.DEPTH(256)) u_access_probe (
    .clk(A_CLK),
    .bist_en(A_BIST_EN),
    .men(A_MEN),
    .bist_men(A_BIST_MEN)
  );
  bind RM_IHPSG13_1P_512x64_c2_bm_bist macro_access_probe #(.DEPTH(512)) u_access_probe (
    .clk(A_CLK),
    .bist_en(A_BIST_EN),
    .men(A_MEN),
    .bist_men(A_BIST_MEN)
  );

  localparam int RESET_CYCLES = 32;
  localparam int QUIET_CYCLES = 3000;
  localparam logic [5:0] NOT_ARMED = 6'b001000;
  localparam logic [5:0] NOT_ARMED_TEST = 6'b011000;  // reset in scan mode
  localparam realtime SHIFT_HALF = 20.0;

  // OUTPUT WATCH
  // Outputs are sampled at the falling edge of clk. From the second rising edge
  // after rst_n falls to the second after it rises the ports show the reset
  // values, and afterwards, without packets or streams, the idle values.
  string      run_name = "";
  bit         watch = 1'b0;
  bit         in_reset = 1'b0;
  bit         leaving_scan = 1'b0;
  logic [3:0] instruction_scan;
  logic [5:0] expected_cause;
  int         samples = 0;
  int         unknown_count = 0;
  int         value_count = 0;
  string      outputs;

  // While the IR leaves SCAN_MODE the test cause follows the instruction flops.
  always @(negedge clk) begin
    expected_cause = NOT_ARMED;
    if (leaving_scan && instruction_flops === instruction_scan) begin
      expected_cause = NOT_ARMED_TEST;
    end
    if (watch) begin
      samples++;
      outputs = {$sformatf("ilk_active %b ilk_cause %b spot_done %b spot_index %b ", ilk_active, ilk_cause,
                           spot_done, spot_index),
                 $sformatf("pkt_in_tready %b pkt_out_tvalid %b res_tvalid %b tdo %b", pkt_in_tready,
                           pkt_out_tvalid, res_tvalid, tdo)};
      if ($isunknown({ilk_active, ilk_cause, spot_done, spot_index, pkt_in_tready, pkt_out_tvalid, res_tvalid,
                      tdo})) begin
        unknown_count++;
        fail($sformatf("%s, %t: unknown output, %s", run_name, $realtime, outputs), unknown_count <= 5);
      end else if (ilk_active !== 1'b1 || ilk_cause !== expected_cause || spot_done !== 1'b0
                   || pkt_out_tvalid !== 1'b0 || res_tvalid !== 1'b0
                   || (in_reset && (pkt_in_tready !== 1'b0 || spot_index !== 9'd0))) begin
        value_count++;
        fail($sformatf("%s, %t%s: %s, expected ilk_cause %b", run_name, $realtime, in_reset ? " in reset" : "",
                       outputs, expected_cause), value_count <= 5);
      end
    end
  end

  // rst_n falls and rises just after a falling edge of clk, so it is stable for
  // the synchroniser. The port watch starts at the second rising edge, and the
  // macro pins are watched from the edge after the one that clears the collars,
  // which is the first at which A_BIST_EN can fall.
  realtime reset_fall;

  task automatic assert_reset();
    @(negedge clk);
    #(1.0);
    rst_n = 1'b0;
    reset_fall = $realtime;
    repeat (2) @(posedge clk);
    in_reset = 1'b1;
    watch = 1'b1;
    @(posedge clk);
    #(1.0);
    access_check = 1'b1;
  endtask

  task automatic release_reset();
    @(negedge clk);
    #(1.0);
    rst_n = 1'b1;
    $display("%s: rst_n low for %0.2f ns", run_name, $realtime - reset_fall);
    repeat (2) @(posedge clk);
    in_reset = 1'b0;
  endtask

  initial begin
    // POWER-UP
    // Everything starts unknown, the SRAMs too. trst_n is held for its minimum
    // with tck stopped, and tck stays stopped for the whole run, so the TAP
    // outputs and the BIST start rest on trst_n alone.
    run_name = "power-up";
    all_known = 1'b1;
    #(10.0);
    trst_n = 1'b1;
    repeat (4) @(posedge clk);
    assert_reset();
    repeat (RESET_CYCLES - 3) @(posedge clk);
    release_reset();
    repeat (QUIET_CYCLES) @(posedge clk);
    access_check = 1'b0;
    watch = 1'b0;
    $display("power-up: %0d samples, %0d unknown, %0d wrong", samples, unknown_count, value_count);

    // SCAN MODE
    // The TAP takes SCAN_MODE and the chains are filled with random data, then
    // a few capture pulses run the logic on it.
    run_name = "scan exit";
    stop_free_clock();
    in_phase = 1'b1;
    tck_half = SHIFT_HALF;
    tap_move(1'b0);
    load_instruction(SCAN_MODE);
    instruction_scan = instruction_flops;
    tms = 1'b0;
    scan_en = 1'b1;
    for (int cycle = 0; cycle < LONGEST_CHAIN + 8; cycle++) begin
      #(SHIFT_HALF / 2);
      scan_in = 16'($urandom);
      #(SHIFT_HALF / 2);
      tck = 1'b1;
      clk = 1'b1;
      #(SHIFT_HALF);
      tck = 1'b0;
      clk = 1'b0;
    end
    #(SHIFT_HALF / 2);
    scan_en = 1'b0;
    scan_in = '0;
    repeat (4) begin
      #(SHIFT_HALF / 2);
      tck = 1'b1;
      clk = 1'b1;
      #(SHIFT_HALF);
      tck = 1'b0;
      clk = 1'b0;
    end

    // LEAVING SCAN MODE
    // As on the chip, rst_n is asserted first and held while the IR goes back to
    // IDCODE, then held for its minimum length after that.
    in_phase = 1'b0;
    tck_half = 25.0;
    clk_free = 1'b1;
    samples = 0;
    unknown_count = 0;
    value_count = 0;
    leaving_scan = 1'b1;
    assert_reset();
    load_instruction(IDCODE);
    if ($isunknown(instruction_flops) || instruction_flops === instruction_scan) begin
      fail($sformatf("instruction flops %b after IDCODE", instruction_flops));
    end
    repeat (RESET_CYCLES) @(posedge clk);
    release_reset();
    repeat (QUIET_CYCLES) @(posedge clk);
    watch = 1'b0;
    $display("scan exit: %0d samples, %0d unknown, %0d wrong", samples, unknown_count, value_count);

    // RESULT
    errors += access_errors + unknown_errors;
    $display("macros %0d, access rule errors %0d, unknown macro pins %0d", macros, access_errors, unknown_errors);
    if (macros != MACRO_COUNT) begin
      fail($sformatf("%0d access probes for %0d macros", macros, MACRO_COUNT));
    end
    if (errors == 0) begin
      $display("PASS reset: control outputs known, ilk_active 1 with not_armed, spot_done 0 for %0d cycles %s",
               QUIET_CYCLES, "after reset from power-up and from scan mode");
    end else begin
      $display("FAIL reset: %0d errors", errors);
    end
    $finish;
  end

endmodule
