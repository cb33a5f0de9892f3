// Memory BIST of the routed netlist from the TAP, with the macro access rule watched on every macro.
`timescale 1ns / 1ps

module bist_tb;

  import netlist_probe_pkg::*;

  `include "harness.svh"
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

  localparam int REGISTER_LENGTH = MACRO_COUNT + 2;
  localparam int RUN_LIMIT_CYCLES = 12000;       // March C- over 512 words takes about 5,200
  localparam int MARCH_OPERATIONS = 10;           // per word
  localparam logic [3:0] STATUS_BIST = 4'd6;
  localparam int STREAM_CYCLES = 1200;            // two frames and more, before and after the run

  logic [63:0] bist_register;
  int          polls = 0;
  bit          streams_on = 1'b0;
  int          channel = 0;
  longint      run_start_cycle = 0;
  longint      cycle = 0;

  // STREAMS
  // All six streams run in lockstep, one sample every other cycle.
  always @(posedge clk) begin
    cycle++;
  end

  always @(negedge clk) begin
    if (streams_on && !stream_valid) begin
      stream_valid = 1'b1;
      stream_first = channel == 0;
      foreach (stream_data[stream]) begin
        stream_data[stream] = 20'($urandom);
      end
      channel = (channel + 1) % 256;
    end else begin
      stream_valid = 1'b0;
      stream_first = 1'b0;
    end
  end

  // PACKETS
  // The six calibration tables are loaded first, so that the streams carry known
  // data into the fits. Then packets that touch a memory follow each other to
  // the end: READ_HIST of either history and WRITE_PLAN of one spot. Those whose
  // header is taken while A_BIST_EN is high must be refused with status BIST.
  function automatic logic [31:0] header(input logic [2:0] opcode, input logic [2:0] target,
                                         input logic [8:0] address, input logic [8:0] count);
    logic [27:0] fields;
    logic [3:0]  check;
    fields = {4'hA, opcode, target, address, count};
    check = 4'h0;
    for (int nibble = 0; nibble < 7; nibble++) begin
      check ^= fields[4 * nibble +: 4];
    end
    return {fields, check};
  endfunction

  bit packets_on = 1'b0;
  bit tables_loaded = 1'b0;
  bit in_run_queue [$];
  bit reply_start = 1'b1;
  int packets_in_run = 0;
  int refused_in_run = 0;
  int packets_outside = 0;

  // Handshakes are judged from the values between a falling and the next rising
  // edge, which the rising edge takes.
  task automatic send_word(input logic [31:0] data, input logic last, output bit in_run);
    bit taken;
    @(negedge clk);
    pkt_in_tvalid = 1'b1;
    pkt_in_tdata = data;
    pkt_in_tlast = last;
    forever begin
      #(0.5);
      taken = pkt_in_tready === 1'b1;
      in_run = any_enable();
      @(posedge clk);
      if (taken) begin
        break;
      end
      @(negedge clk);
    end
    if (last) begin
      @(negedge clk);
      pkt_in_tvalid = 1'b0;
      pkt_in_tlast = 1'b0;
    end
  endtask

  initial begin
    bit in_run;
    bit ignored_run;
    wait (packets_on);
    for (int stream = 0; stream < 6; stream++) begin
      send_word(header(3'd2, 3'(stream), 9'd0, 9'd255), 1'b0, in_run);
      in_run_queue.push_back(in_run);
      for (int channel = 0; channel < 256; channel++) begin
        send_word({16'h4000, 16'(channel + 100 * stream)}, channel == 255, ignored_run);
      end
    end
    tables_loaded = 1'b1;
    for (int packet = 0; packets_on; packet++) begin
      case (packet % 3)
        0: begin
          send_word(header(3'd4, 3'd0, 9'(packet % 500), 9'd1), 1'b1, in_run);
        end
        1: begin
          send_word(header(3'd4, 3'd1, 9'(packet % 500), 9'd0), 1'b1, in_run);
        end
        default: begin
          send_word(header(3'd3, 3'd0, 9'd0, 9'd0), 1'b0, in_run);
          send_word(32'(packet), 1'b0, ignored_run);
          send_word(32'h0000_0040, 1'b1, ignored_run);
        end
      endcase
      in_run_queue.push_back(in_run);
    end
  end

  always @(negedge clk) begin
    if (pkt_out_tvalid === 1'b1 && pkt_out_tready) begin
      if (reply_start) begin
        if (in_run_queue.size() == 0) begin
          fail("reply without a packet");
        end else if (in_run_queue.pop_front()) begin
          packets_in_run++;
          if (pkt_out_tdata[3:0] === STATUS_BIST) begin
            refused_in_run++;
          end else begin
            fail($sformatf("packet taken during the run got reply %h, expected status BIST", pkt_out_tdata));
          end
        end else begin
          packets_outside++;
        end
      end
      reply_start = pkt_out_tlast === 1'b1;
    end
  end

  // A_BIST_EN of all macros, read from the access probes' counts.
  function automatic bit any_enable();
    foreach (enable_rises[name]) begin
      if (enable_rises[name] > enable_falls[name]) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  initial begin
    // RESET
    // tck stays stopped while trst_n is low, and rst_n is held for its minimum.
    #(10.0);
    trst_n = 1'b1;
    repeat (4) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b0;
    repeat (3) @(posedge clk);
    #(1.0);
    access_check = 1'b1;
    repeat (29) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    repeat (8) @(posedge clk);
    packets_on = 1'b1;
    wait (tables_loaded);
    streams_on = 1'b1;
    repeat (STREAM_CYCLES) @(posedge clk);

    // BIST REGISTER BEFORE THE RUN
    tap_move(1'b0);
    load_instruction(BIST);
    shift_data(REGISTER_LENGTH, 64'h0, bist_register);
    if (bist_register[1] !== 1'b0 || bist_register[REGISTER_LENGTH-1:2] !== {MACRO_COUNT{1'b1}}) begin
      fail($sformatf("before the run: done %b, fail bits %b (expected 0 and all ones)", bist_register[1],
                     bist_register[REGISTER_LENGTH-1:2]));
    end

    // RUN
    // start goes from 0 to 1 and stays 1 in every later shift.
    shift_data(REGISTER_LENGTH, 64'h1, bist_register);
    run_start_cycle = cycle;
    do begin
      repeat (40) tap_move(1'b0);
      shift_data(REGISTER_LENGTH, 64'h1, bist_register);
      polls++;
    end while (bist_register[1] !== 1'b1 && cycle - run_start_cycle < RUN_LIMIT_CYCLES);
    $display("done %b after %0d polls, %0d clk cycles from start; fail bits %b", bist_register[1], polls,
             cycle - run_start_cycle, bist_register[REGISTER_LENGTH-1:2]);
    repeat (STREAM_CYCLES) @(posedge clk);
    packets_on = 1'b0;
    repeat (100) @(posedge clk);
    access_check = 1'b0;
    streams_on = 1'b0;

    // RESULT
    if (bist_register[1] !== 1'b1) begin
      fail($sformatf("done not set within %0d cycles", RUN_LIMIT_CYCLES));
    end
    for (int macro = 0; macro < MACRO_COUNT; macro++) begin
      if (bist_register[2 + macro] !== 1'b0) begin
        fail($sformatf("fail bit of macro %0d is %b", macro, bist_register[2 + macro]));
      end
    end
    if (macros != MACRO_COUNT) begin
      fail($sformatf("%0d access probes for %0d macros", macros, MACRO_COUNT));
    end
    foreach (enable_rises[name]) begin
      $display("%s  A_BIST_EN up %0d down %0d, accesses BIST %0d functional %0d unknown %0d, A_MEN nearest to a change %0d",
               name, enable_rises[name], enable_falls[name], bist_accesses[name], functional_accesses[name],
               unknown_access_cycles[name], nearest_access[name]);
      if (enable_rises[name] != 1 || enable_falls[name] != 1) begin
        fail($sformatf("%s: A_BIST_EN rose %0d and fell %0d times", name, enable_rises[name], enable_falls[name]));
      end
      if (bist_accesses[name] < MARCH_OPERATIONS * depth[name]) begin
        fail($sformatf("%s: %0d BIST accesses, March C- needs %0d", name, bist_accesses[name],
                       MARCH_OPERATIONS * depth[name]));
      end
    end
    if (packets_in_run == 0) begin
      fail("no packet reached the block during the run");
    end
    $display("packets: %0d during the run (%0d refused with BIST), %0d outside", packets_in_run, refused_in_run,
             packets_outside);
    $display("access rule errors %0d, unknown macro pins %0d", access_errors, unknown_errors);
    errors += access_errors + unknown_errors;
    if (errors == 0) begin
      $display("PASS bist: done, %0d fail bits 0, no access beside an A_BIST_EN change on %0d macros", MACRO_COUNT,
               macros);
    end else begin
      $display("FAIL bist: %0d errors", errors);
    end
    $finish;
  end

endmodule
