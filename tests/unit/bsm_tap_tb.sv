// Unit bench of the TAP: IDCODE, BYPASS, SCAN_MODE, the BIST register and both resets.
`timescale 1ns / 1ps

module bsm_tap_tb;

  localparam int MACROS = 17;

  logic              tck = 1'b0;
  logic              tms = 1'b1;
  logic              tdi = 1'b0;
  logic              trst_n = 1'b1;
  logic              tdo;
  logic              test_mode;
  logic              bist_start_tck;
  logic              bist_done_clk = 1'b0;
  logic [MACROS-1:0] bist_fail_clk = '1;

  int                errors = 0;

  bsm_tap #(.MACROS(MACROS)) u_tap (
    .tck(tck),
    .tms(tms),
    .tdi(tdi),
    .trst_n(trst_n),
    .tdo(tdo),
    .test_mode(test_mode),
    .bist_start_tck(bist_start_tck),
    .bist_done_clk(bist_done_clk),
    .bist_fail_clk(bist_fail_clk)
  );

  // TDO TIMING
  // tdo may change only on a falling edge of tck.
  logic tdo_at_rise;

  always @(posedge tck) begin
    tdo_at_rise = tdo;
  end

  always @(tdo) begin
    if (tck !== 1'b0 && $time > 0) begin
      $display("ERROR tdo changed with tck high at %0t", $time);
      errors++;
    end
  end

  // One tck period of 50 ns: tms and tdi set after the falling edge, tdo read
  // just before the rising edge.
  task automatic clock(input logic tms_value, input logic tdi_value, output logic tdo_value);
    tms = tms_value;
    tdi = tdi_value;
    #24;
    tdo_value = tdo;
    tck = 1'b1;
    #25;
    tck = 1'b0;
    #1;
  endtask

  task automatic step(input logic tms_value);
    logic ignored;
    clock(tms_value, 1'b0, ignored);
  endtask

  task automatic expect_equal(string name, logic [63:0] seen, logic [63:0] wanted);
    if (seen !== wanted) begin
      $display("ERROR %s is %h, expected %h", name, seen, wanted);
      errors++;
    end
  endtask

  task automatic go_idle();
    step(1'b0);
  endtask

  // From Run-Test/Idle: load an instruction and return to Run-Test/Idle.
  task automatic load_instruction(input logic [3:0] code, output logic [3:0] captured);
    logic out_bit;
    step(1'b1);
    step(1'b1);
    step(1'b0);
    step(1'b0);
    for (int index = 0; index < 4; index++) begin
      clock(index == 3, code[index], out_bit);
      captured[index] = out_bit;
    end
    step(1'b1);
    step(1'b0);
  endtask

  // From Run-Test/Idle: capture and shift a data register of the given length.
  task automatic scan_data(input int length, input logic [63:0] shift_in, output logic [63:0] shift_out);
    logic out_bit;
    shift_out = '0;
    step(1'b1);
    step(1'b0);
    step(1'b0);
    for (int index = 0; index < length; index++) begin
      clock(index == length - 1, shift_in[index], out_bit);
      shift_out[index] = out_bit;
    end
    step(1'b1);
    step(1'b0);
  endtask

  initial begin
    logic [3:0]  captured;
    logic [63:0] data;

    // ASYNCHRONOUS RESET WITHOUT TCK
    #5;
    trst_n = 1'b0;
    #10;
    expect_equal("tdo in reset", 64'(tdo), 0);
    expect_equal("test_mode in reset", 64'(test_mode), 0);
    expect_equal("start in reset", 64'(bist_start_tck), 0);
    trst_n = 1'b1;
    #10;

    // IDCODE AFTER RESET
    go_idle();
    scan_data(32, 64'h0, data);
    expect_equal("IDCODE after trst_n", data[31:0], 32'h1B5A0001);
    expect_equal("tdo outside shift", 64'(tdo), 0);

    // INSTRUCTION CAPTURE AND BYPASS
    load_instruction(4'b1111, captured);
    expect_equal("IR capture", 64'(captured), 4'b0001);
    scan_data(9, 64'h1A5, data);
    expect_equal("BYPASS", data[8:0], 9'h14A);

    // UNKNOWN INSTRUCTION ACTS AS BYPASS
    load_instruction(4'b0110, captured);
    scan_data(5, 64'h13, data);
    expect_equal("unknown instruction", data[4:0], 5'h06);
    expect_equal("test_mode under unknown", 64'(test_mode), 0);

    // SCAN_MODE
    load_instruction(4'b1000, captured);
    expect_equal("test_mode under SCAN_MODE", 64'(test_mode), 1);
    scan_data(3, 64'h5, data);
    expect_equal("SCAN_MODE uses BYPASS", data[2:0], 3'h2);
    for (int index = 0; index < 40; index++) begin
      step(1'b0);
    end
    expect_equal("test_mode with tms low", 64'(test_mode), 1);

    // TEST-LOGIC-RESET BY TMS
    for (int index = 0; index < 5; index++) begin
      step(1'b1);
    end
    expect_equal("test_mode after five tms", 64'(test_mode), 0);
    go_idle();
    scan_data(32, 64'h0, data);
    expect_equal("IDCODE after five tms", data[31:0], 32'h1B5A0001);

    // BIST REGISTER BEFORE DONE
    load_instruction(4'b1001, captured);
    bist_fail_clk = 17'h00005;
    scan_data(MACROS + 2, 64'h0, data);
    expect_equal("BIST register before done", data[MACROS+1:0], {{MACROS{1'b1}}, 2'b00});

    // START AND DONE
    scan_data(MACROS + 2, 64'h1, data);
    expect_equal("start after update", 64'(bist_start_tck), 1);
    bist_done_clk = 1'b1;
    bist_fail_clk = 17'h10005;
    step(1'b0);
    step(1'b0);
    scan_data(MACROS + 2, 64'h1, data);
    expect_equal("BIST register after done", data[MACROS+1:0], {17'h10005, 2'b11});

    // START HOLDS OVER AN INSTRUCTION CHANGE
    load_instruction(4'b0001, captured);
    expect_equal("start under IDCODE", 64'(bist_start_tck), 1);
    scan_data(32, 64'h0, data);
    expect_equal("IDCODE again", data[31:0], 32'h1B5A0001);
    load_instruction(4'b1001, captured);
    expect_equal("start back under BIST", 64'(bist_start_tck), 1);
    scan_data(MACROS + 2, 64'h0, data);
    expect_equal("start cleared by update", 64'(bist_start_tck), 0);
    expect_equal("start captured", 64'(data[0]), 1);

    // TRST_N CLEARS START AND THE INSTRUCTION
    scan_data(MACROS + 2, 64'h1, data);
    load_instruction(4'b1000, captured);
    expect_equal("test_mode before trst_n", 64'(test_mode), 1);
    #7;
    trst_n = 1'b0;
    #10;
    expect_equal("start after trst_n", 64'(bist_start_tck), 0);
    expect_equal("test_mode after trst_n", 64'(test_mode), 0);
    trst_n = 1'b1;
    #20;
    go_idle();
    scan_data(32, 64'h0, data);
    expect_equal("IDCODE after second trst_n", data[31:0], 32'h1B5A0001);

    if (errors == 0) begin
      $display("PASS bsm_tap_tb");
    end else begin
      $display("FAIL bsm_tap_tb, %0d errors", errors);
    end
    $finish;
  end

endmodule
