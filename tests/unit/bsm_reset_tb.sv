// Unit bench of the rst_n reset: no port is open while the logic behind it is in reset, also where a flop that samples rst_n sees it one edge late.
`timescale 1ns / 1ps

module bsm_reset_tb;

  import bsm_tb_pkg::*;

  // CLOCK AND CYCLE COUNT
  localparam real PERIOD_NS = 7.8125;
  localparam int  RESETS = 24;
  localparam int  SHOWN = 12;

  logic clk = 1'b0;
  int   cycle = 0;
  int   errors = 0;

  always #(PERIOD_NS / 2.0) clk = ~clk;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // PORTS
  logic        rst_n = 1'b0;
  logic        trst_n = 1'b0;
  logic        pkt_in_tvalid = 1'b0;
  logic        pkt_in_tready;
  logic [31:0] pkt_in_tdata = '0;
  logic        pkt_in_tlast = 1'b0;
  logic        pkt_out_tvalid;
  logic        pkt_out_tready = 1'b0;
  logic [31:0] pkt_out_tdata;
  logic        pkt_out_tlast;
  logic        res_tvalid;
  logic [63:0] res_tdata;
  logic        res_tlast;
  logic        ilk_active;
  logic [5:0]  ilk_cause;
  logic        spot_done;
  logic [8:0]  spot_index;
  logic [15:0] scan_out;
  logic        tdo;

  bsm dut (
    .clk(clk),
    .rst_n(rst_n),
    .cs0_valid(stream_valid), .cs0_first(stream_first), .cs0_data('0),
    .cs1_valid(stream_valid), .cs1_first(stream_first), .cs1_data('0),
    .cs2_valid(stream_valid), .cs2_first(stream_first), .cs2_data('0),
    .cs3_valid(stream_valid), .cs3_first(stream_first), .cs3_data('0),
    .cs4_valid(stream_valid), .cs4_first(stream_first), .cs4_data('0),
    .cs5_valid(stream_valid), .cs5_first(stream_first), .cs5_data('0),
    .pkt_in_tvalid(pkt_in_tvalid),
    .pkt_in_tready(pkt_in_tready),
    .pkt_in_tdata(pkt_in_tdata),
    .pkt_in_tlast(pkt_in_tlast),
    .pkt_out_tvalid(pkt_out_tvalid),
    .pkt_out_tready(pkt_out_tready),
    .pkt_out_tdata(pkt_out_tdata),
    .pkt_out_tlast(pkt_out_tlast),
    .res_tvalid(res_tvalid),
    .res_tready(1'b1),
    .res_tdata(res_tdata),
    .res_tlast(res_tlast),
    .ilk_active(ilk_active),
    .ilk_cause(ilk_cause),
    .spot_done(spot_done),
    .spot_index(spot_index),
    .spot_ack(1'b0),
    .scan_in('0),
    .scan_out(scan_out),
    .scan_en(1'b0),
    .tck(1'b0),
    .tms(1'b1),
    .tdi(1'b0),
    .tdo(tdo),
    .trst_n(trst_n)
  );

  // FLOPS THAT SAMPLE RST_N
  // The include is written from the elaborated design before the build. The flop chosen by
  // +late keeps its old value through the first edge after each move of rst_n, as a first
  // stage that resolves late would.
  `include "bsm_reset_flops.svh"

  int late = -1;

  // CHAMBER STREAMS
  // All six in step, a sample every other cycle and 256 to a frame, all zero, so that every
  // stream is ok one frame after reset and an armed monitor sees no beam.
  int   sample = 0;
  logic stream_valid = 1'b0;
  logic stream_first = 1'b0;

  always @(negedge clk) begin
    sample <= (sample + 1) % 512;
    stream_valid <= sample % 2 == 0;
    stream_first <= sample == 0;
  end

  // PACKET TRAFFIC
  // After each reset the six calibration tables, a plan of one spot of dose 0 and an ARM, then
  // calibration writes, register reads and history reads at random, back to back. The engine
  // takes a packet's words without a gap, so the long calibration writes keep pkt_in_tready high
  // for most cycles, and the armed monitor shows ilk_active low and then spot_done high. The
  // reply stream is stalled at random. Inputs change on the falling edge of clk.
  bit [31:0] words [$];
  bit        lasts [$];
  bit        accepted = 1'b0;
  bit        restart = 1'b0;
  int        transfers = 0;
  int        lost = 0;

  function automatic void push(input bit [31:0] word, input bit last);
    words.push_back(word);
    lasts.push_back(last);
  endfunction

  function automatic void queue_calibration(input int stream);
    push(make_header(OP_WRITE_CAL, 3'(stream), 9'd0, 9'd255), 1'b0);
    for (int channel = 0; channel < 256; channel++)
      push({16'h4000, 16'h0000}, channel == 255);
  endfunction

  function automatic void queue_arming();
    for (int stream = 0; stream < 6; stream++)
      queue_calibration(stream);
    push(make_header(OP_WRITE_PLAN, 3'd0, 9'd0, 9'd0), 1'b0);
    push({8'hFF, 24'h000000}, 1'b0);
    push(32'd0, 1'b1);
    push(make_header(OP_ARM, 3'd0, 9'd0, 9'd0), 1'b0);
    push(ARM_KEY, 1'b1);
  endfunction

  function automatic void queue_packet();
    int kind = $urandom_range(0, 3);
    bit [8:0] address;
    if (kind == 0) begin
      address = 9'($urandom_range(0, 12));
      push(make_header(OP_READ_REG, 3'd0, address, 9'($urandom_range(0, 15 - address))), 1'b1);
    end else if (kind == 1) begin
      push(make_header(OP_READ_HIST, 3'($urandom_range(0, 1)), 9'd0, 9'($urandom_range(0, 7))), 1'b1);
    end else begin
      queue_calibration($urandom_range(0, 5));
    end
  endfunction

  always @(negedge clk) begin
    if (accepted || !pkt_in_tvalid || restart) begin
      if (restart) begin
        words.delete();
        lasts.delete();
        queue_arming();
        restart = 1'b0;
      end else if (accepted) begin
        void'(words.pop_front());
        void'(lasts.pop_front());
      end
      if (words.size() == 0)
        queue_packet();
      pkt_in_tvalid <= $urandom_range(0, 9) < 8;
      pkt_in_tdata <= words[0];
      pkt_in_tlast <= lasts[0];
    end
    pkt_out_tready <= $urandom_range(0, 9) < 7;
  end

  // CHECKS
  // Sampled a quarter period after the falling edge, where the ports hold what the next rising
  // edge sees. A cycle in which dut.rst is 1 ends in an edge that resets the logic, so every
  // port must show its reset value. Outside reset the gates must pass what the logic drives,
  // apart from the 3 cycles after rst_n rises that the interface specification allows.
  bit checking = 1'b0;
  int since_rise = 1000;
  int since_fall = 1000;
  int hold_edges [$];
  int release_edges [$];
  bit in_reset = 1'b0;
  bit was_armed = 1'b0;
  bit was_done = 1'b0;
  int armed_resets = 0;
  int done_resets = 0;

  function automatic string closed_gates();
    string gates = "";
    if (pkt_in_tready != dut.packet_tready)
      gates = {gates, " pkt_in_tready"};
    if (pkt_out_tvalid != dut.packet_out_valid)
      gates = {gates, " pkt_out_tvalid"};
    if (res_tvalid != dut.result_valid)
      gates = {gates, " res_tvalid"};
    if (ilk_active != dut.tracker_ilk_active || ilk_cause != dut.tracker_ilk_cause)
      gates = {gates, " ilk_active/ilk_cause"};
    if (spot_done != dut.tracker_spot_done || spot_index != dut.tracker_spot_index)
      gates = {gates, " spot_done/spot_index"};
    return gates;
  endfunction

  function automatic void report(input string what);
    errors++;
    if (errors <= SHOWN)
      $display("ERROR cycle %0d: %s (late flop %s)", cycle, what, sampling_flop(late));
  endfunction

  always @(negedge clk) begin
    #(PERIOD_NS / 4.0);
    accepted = pkt_in_tvalid && pkt_in_tready;
    if (accepted)
      transfers++;
    if (checking) begin
      if (dut.rst && !in_reset) begin
        hold_edges.push_back(since_fall);
        armed_resets += int'(was_armed);
        done_resets += int'(was_done);
      end
      if (!dut.rst && in_reset)
        release_edges.push_back(since_rise);
      in_reset = dut.rst;
      was_armed = !dut.tracker_ilk_active;
      was_done = dut.tracker_spot_done;
      if (dut.rst) begin
        if (accepted) begin
          lost++;
          report($sformatf("pkt_in_tready 1 with a word at the port while the logic is in reset"));
        end else if (pkt_in_tready)
          report("pkt_in_tready 1 while the logic is in reset");
        if (pkt_out_tvalid)
          report("pkt_out_tvalid 1 while the logic is in reset");
        if (res_tvalid)
          report("res_tvalid 1 while the logic is in reset");
        if (!ilk_active)
          report("ilk_active 0 while the logic is in reset");
        if (ilk_cause != 6'b001000)
          report($sformatf("ilk_cause %b while the logic is in reset", ilk_cause));
        if (spot_done)
          report("spot_done 1 while the logic is in reset");
        if (spot_index != 9'd0)
          report($sformatf("spot_index %0d while the logic is in reset", spot_index));
      end else if (!(rst_n && since_rise <= 3)) begin
        if (closed_gates() != "")
          report($sformatf("port gates closed while the logic is out of reset:%s", closed_gates()));
      end
    end
  end

  // RESETS
  // rst_n moves on the falling edge of clk, so the next rising edge is the first to sample it.
  // The late flop is held across that edge and let go before the next.
  always @(posedge clk) begin
    since_rise <= since_rise + 1;
    since_fall <= since_fall + 1;
  end

  task automatic move_rst_n(input logic value);
    @(negedge clk);
    if (late >= 0)
      hold_flop(late, !value);
    rst_n = value;
    if (value) begin
      since_rise = 0;
      restart = 1'b1;
    end else
      since_fall = 0;
    @(negedge clk);
    if (late >= 0)
      free_flop(late);
  endtask

  initial begin
    if (!$value$plusargs("late=%d", late))
      late = -1;
    if (late >= SAMPLING_FLOPS)
      $fatal(1, "+late=%0d, but the design has %0d flops that sample rst_n", late, SAMPLING_FLOPS);
    $display("late flop: %s of %0d", sampling_flop(late), SAMPLING_FLOPS);

    // Power-up with the TAP reset and rst_n low
    repeat (4) @(negedge clk);
    trst_n = 1'b1;
    repeat (8) @(negedge clk);
    checking = 1'b1;
    in_reset = dut.rst;
    repeat (32) @(negedge clk);
    move_rst_n(1'b1);

    for (int reset = 0; reset < RESETS; reset++) begin
      repeat ($urandom_range(200, 4000)) @(negedge clk);
      move_rst_n(1'b0);
      repeat ($urandom_range(31, 38)) @(negedge clk);
      move_rst_n(1'b1);
    end
    repeat (40) @(negedge clk);

    // Edges from the move of rst_n to the reset: two, or three where the first stage is late
    foreach (hold_edges[index])
      if (hold_edges[index] < 2 || hold_edges[index] > 3 || (late < 0 && hold_edges[index] != 2))
        report($sformatf("the reset took hold %0d edges after rst_n fell", hold_edges[index]));
    foreach (release_edges[index])
      if (release_edges[index] < 2 || release_edges[index] > 3 || (late < 0 && release_edges[index] != 2))
        report($sformatf("the reset let go %0d edges after rst_n rose", release_edges[index]));
    if (hold_edges.size() != RESETS || release_edges.size() != RESETS + 1)
      report($sformatf("%0d resets took hold and %0d let go, for %0d", hold_edges.size(), release_edges.size(),
                       RESETS));
    if (transfers < 10 * RESETS)
      report($sformatf("only %0d words moved on pkt_in", transfers));
    if (armed_resets == 0 || done_resets == 0)
      report($sformatf("%0d resets came while armed and %0d with spot_done high", armed_resets, done_resets));

    $display("%0d resets, %0d while armed, %0d with spot_done high; %0d words moved on pkt_in, %0d of them in a reset cycle",
             RESETS, armed_resets, done_resets, transfers, lost);
    if (errors == 0)
      $display("PASS");
    else
      $display("FAIL: %0d errors", errors);
    $finish;
  end

endmodule
