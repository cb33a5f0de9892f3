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
  localparam int HOLD_EDGES = 34;                      // scan-exit hold, in rising edges of clk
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
  bit         hold_watch = 1'b0;
  int         hold_edges = -1;        // rising edges of clk since test_mode fell, -1 outside a hold
  int         hold_count = 0;
  int         hold_wrong = 0;
  int         closed_count = 0;
  int         closed_errors = 0;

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
        if (hold_edges >= 0) begin
          hold_wrong++;
        end
        fail($sformatf("%s, %t%s: %s, expected ilk_cause %b", run_name, $realtime, in_reset ? " in reset" : "",
                       outputs, expected_cause), value_count <= 5);
      end
    end
  end

  // SCAN-EXIT HOLD
  // Without rst_n, the ports are closed from the second clk edge under SCAN_MODE, and the hold
  // keeps them closed from the fall of test_mode through the 34th rising edge of clk after it.
  always @(instruction_flops) begin
    if (hold_watch && hold_edges < 0 && instruction_flops !== instruction_scan) begin
      hold_edges = 0;
      hold_count++;
      $display("%s: test_mode fell at %0.3f ns", run_name, $realtime);
    end
  end

  always @(posedge clk) begin
    if (hold_edges >= 0) begin
      hold_edges++;
      if (hold_edges == HOLD_EDGES) begin
        in_reset = 1'b0;
        hold_edges = -1;
        hold_watch = 1'b0;
      end
    end
  end

  task automatic check_closed(input int cycle);
    closed_count++;
    if (ilk_active !== 1'b1 || ilk_cause !== NOT_ARMED_TEST || spot_done !== 1'b0 || spot_index !== 9'd0
        || pkt_in_tready !== 1'b0 || pkt_out_tvalid !== 1'b0 || res_tvalid !== 1'b0) begin
      closed_errors++;
      fail($sformatf("%s, shift cycle %0d: ports not closed under SCAN_MODE, ilk_active %b ilk_cause %b %s", run_name,
                     cycle, ilk_active, ilk_cause,
                     $sformatf("spot_done %b spot_index %b pkt_in_tready %b pkt_out_tvalid %b res_tvalid %b", spot_done,
                               spot_index, pkt_in_tready, pkt_out_tvalid, res_tvalid)), closed_errors <= 5);
    end
  endtask

  // SCAN_MODE is taken with clk stopped, and the chains are filled with random data through
  // scan_in, with clk and tck in phase. A few capture pulses then run the logic on it. Chain data
  // need not keep the macros' access rule, so the access probes rest until the next reset.
  task automatic fill_chains(input bit closed);
    access_check = 1'b0;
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
      if (closed && cycle > 0) begin
        check_closed(cycle);
      end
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
    if (closed) begin
      check_closed(LONGEST_CHAIN + 12);
    end
    in_phase = 1'b0;
    tck_half = 25.0;
    clk_free = 1'b1;
    samples = 0;
    unknown_count = 0;
    value_count = 0;
  endtask

  // Leave SCAN_MODE with rst_n high, by IDCODE or by trst_n, and watch the ports through the hold
  // and a quiet stretch after it. The first edge of the hold clears the collars, and the macro pins
  // are watched from the edge after it.
  task automatic leave_scan_mode(input bit by_trst_n);
    hold_count = 0;
    hold_wrong = 0;
    in_reset = 1'b1;
    leaving_scan = 1'b1;
    watch = 1'b1;
    hold_watch = 1'b1;
    fork
      if (by_trst_n) begin
        repeat (3) @(posedge clk);
        @(negedge clk);
        #(1.5);
        trst_n = 1'b0;
        #(10.0);
        trst_n = 1'b1;
      end else begin
        load_instruction(IDCODE);
      end
      begin
        wait (hold_edges >= 0);
        repeat (2) @(posedge clk);
        #(1.0);
        access_check = 1'b1;
      end
    join
    if ($isunknown(instruction_flops) || instruction_flops === instruction_scan) begin
      fail($sformatf("%s: instruction flops %b after leaving SCAN_MODE", run_name, instruction_flops));
    end
    repeat (HOLD_EDGES + QUIET_CYCLES) @(posedge clk);
    watch = 1'b0;
    leaving_scan = 1'b0;
    if (hold_count != 1) begin
      fail($sformatf("%s: %0d falls of test_mode seen", run_name, hold_count));
    end
    $display("%s: %0d samples, %0d unknown, %0d wrong (%0d in the hold), %0d shift cycles checked closed", run_name,
             samples, unknown_count, value_count, hold_wrong, closed_count);
    closed_count = 0;
  endtask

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

    // SCAN MODE WITH RST_N
    // rst_n is asserted first and held while the IR goes back to IDCODE, then held
    // for its minimum length after that.
    run_name = "scan exit";
    fill_chains(1'b0);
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
    leaving_scan = 1'b0;
    $display("scan exit: %0d samples, %0d unknown, %0d wrong", samples, unknown_count, value_count);

    // SCAN MODE WITHOUT RST_N
    // The same fill, and rst_n stays high while the IR leaves SCAN_MODE, by an
    // instruction load and then by trst_n.
    run_name = "scan exit by IDCODE";
    fill_chains(1'b1);
    leave_scan_mode(1'b0);
    run_name = "scan exit by trst_n";
    fill_chains(1'b1);
    leave_scan_mode(1'b1);

    // RESULT
    errors += access_errors + unknown_errors;
    $display("macros %0d, access rule errors %0d, unknown macro pins %0d", macros, access_errors, unknown_errors);
    if (macros != MACRO_COUNT) begin
      fail($sformatf("%0d access probes for %0d macros", macros, MACRO_COUNT));
    end
    if (errors == 0) begin
      $display("PASS reset: control outputs known, ilk_active 1 with not_armed, spot_done 0 for %0d cycles %s %s",
               QUIET_CYCLES, "after reset from power-up, from scan mode with rst_n, and from the scan-exit hold",
               "after IDCODE and after trst_n");
    end else begin
      $display("FAIL reset: %0d errors", errors);
    end
    $finish;
  end

endmodule
