// Test mode and BIST starts that meet the plan load of an ARM, cycle by cycle.
`timescale 1ns / 1ps

module bsm_arm_entry_tb;

  import bsm_tb_pkg::*;

  localparam realtime CLK_HALF = 3.90625;
  localparam realtime TCK_HALF = 25.0;
  localparam int MACROS = 17;
  localparam int BIST_LENGTH = MACROS + 2;
  localparam int START_SPOT = 1;
  localparam int SPOTS = 3;
  localparam int LOAD_FIRST = 3;        // the plan load runs in cycles 3 to 10, load tail included
  localparam int LOAD_LAST = 10;
  localparam int TEST_LAG = 2;          // Update-IR to test mode in the tracker, through its synchroniser
  localparam int BIST_LAG = 4;          // Update-DR to the start in the tracker: synchroniser, edge, busy
  localparam int OBSERVE = 40;          // cycles watched after the key word
  localparam logic [5:0] CLOSED_CAUSE = 6'b011000;

  typedef enum int {
    TEST,
    BIST_START,
    STREAM_ERROR
  } kind_t;

  // PORTS
  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        tck = 1'b0;
  logic        tms = 1'b1;
  logic        tdi = 1'b0;
  logic        trst_n = 1'b0;
  wire         tdo;
  logic        stream_valid = 1'b0;
  logic        stream_first = 1'b0;
  logic        error_valid = 1'b0;   // stream 5 alone, for the error
  logic        error_first = 1'b0;
  logic [19:0] sample = 20'd1000;
  logic        pkt_in_tvalid = 1'b0;
  wire         pkt_in_tready;
  logic [31:0] pkt_in_tdata = '0;
  logic        pkt_in_tlast = 1'b0;
  wire         pkt_out_tvalid;
  wire  [31:0] pkt_out_tdata;
  wire         pkt_out_tlast;
  wire         res_tvalid;
  wire  [63:0] res_tdata;
  wire         res_tlast;
  wire         ilk_active;
  wire  [5:0]  ilk_cause;
  wire         spot_done;
  wire  [8:0]  spot_index;
  wire  [15:0] scan_out;

  bsm u_dut (
    .clk(clk),
    .rst_n(rst_n),
    .cs0_valid(stream_valid),
    .cs0_first(stream_first),
    .cs0_data(sample),
    .cs1_valid(stream_valid),
    .cs1_first(stream_first),
    .cs1_data(sample),
    .cs2_valid(stream_valid),
    .cs2_first(stream_first),
    .cs2_data(sample),
    .cs3_valid(stream_valid),
    .cs3_first(stream_first),
    .cs3_data(sample),
    .cs4_valid(stream_valid),
    .cs4_first(stream_first),
    .cs4_data(sample),
    .cs5_valid(error_valid),
    .cs5_first(error_first),
    .cs5_data(sample),
    .pkt_in_tvalid(pkt_in_tvalid),
    .pkt_in_tready(pkt_in_tready),
    .pkt_in_tdata(pkt_in_tdata),
    .pkt_in_tlast(pkt_in_tlast),
    .pkt_out_tvalid(pkt_out_tvalid),
    .pkt_out_tready(1'b1),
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
    .scan_in(16'h0000),
    .scan_out(scan_out),
    .scan_en(1'b0),
    .tck(tck),
    .tms(tms),
    .tdi(tdi),
    .tdo(tdo),
    .trst_n(trst_n)
  );

  always #(CLK_HALF) clk = ~clk;

  int errors = 0;

  task automatic fail(input string message);
    errors++;
    $error("%s", message);
  endtask

  // CYCLES OF THE ARM
  // cycle is the cycle in progress, counted from the one whose edge takes the key word (cycle 0),
  // and the ports and the tracker are read once a cycle, at the falling edge.
  int  cycle = -1;
  bit  key_word = 1'b0;
  bit  watching = 1'b0;
  bit  [5:0] cause_seen [OBSERVE+1];
  bit  active_seen [OBSERVE+1];
  int  index_seen [OBSERVE+1];
  bit  done_seen [OBSERVE+1];
  bit  ready_seen [OBSERVE+1];
  bit  armed_seen [OBSERVE+1];
  bit  ok_seen [OBSERVE+1];
  bit  refused_seen [OBSERVE+1];
  bit  test_seen [OBSERVE+1];
  bit  start_seen [OBSERVE+1];

  always @(posedge clk) begin
    if (key_word && pkt_in_tvalid && pkt_in_tready) begin
      cycle <= 1;
    end else if (cycle >= 1) begin
      cycle <= cycle + 1;
    end
  end

  always @(negedge clk) begin
    if (watching && cycle >= 1 && cycle <= OBSERVE) begin
      cause_seen[cycle] = ilk_cause;
      active_seen[cycle] = ilk_active;
      index_seen[cycle] = spot_index;
      done_seen[cycle] = spot_done;
      ready_seen[cycle] = pkt_in_tready;
      armed_seen[cycle] = u_dut.u_tracker.armed;
      ok_seen[cycle] = u_dut.u_tracker.arm_ok;
      refused_seen[cycle] = u_dut.u_tracker.arm_refused;
      test_seen[cycle] = u_dut.u_tracker.test_active;
      start_seen[cycle] = u_dut.u_tracker.bist_start_seen;
    end
  end

  // STREAMS
  // Six streams in lockstep, one sample every other cycle. An error is a first without valid,
  // or a missing valid, on stream 5 in the cycle given.
  int stream_step = 0;
  int error_cycle = -1;

  always @(negedge clk) begin
    stream_valid = stream_step % 2 == 0;
    stream_first = stream_valid && (stream_step / 2) % 256 == 0;
    error_valid = stream_valid;
    error_first = stream_first;
    if (error_cycle >= 0 && cycle == error_cycle) begin
      if (stream_valid) begin
        error_valid = 1'b0;
      end else begin
        error_first = 1'b1;
      end
    end
    stream_step++;
  end

  // PACKETS
  // Inputs change at the falling edge, and a word moves at the rising edge that sees tready.
  bit [31:0] replies [$];

  always @(posedge clk) begin
    if (pkt_out_tvalid) begin
      replies.push_back(pkt_out_tdata);
    end
  end

  task automatic send(input bit [31:0] words [$], input bit arm);
    foreach (words[position]) begin
      @(negedge clk);
      pkt_in_tvalid = 1'b1;
      pkt_in_tdata = words[position];
      pkt_in_tlast = position == words.size() - 1;
      key_word = arm && pkt_in_tlast;
      do begin
        @(posedge clk);
      end while (!pkt_in_tready);
    end
    @(negedge clk);
    pkt_in_tvalid = 1'b0;
    pkt_in_tlast = 1'b0;
    key_word = 1'b0;
  endtask

  task automatic expect_reply(input bit [31:0] request, input int status, input string what);
    bit [31:0] wanted;
    wanted = reply_header(request, status);
    repeat (200) begin
      if (replies.size() > 0) begin
        break;
      end
      @(posedge clk);
    end
    if (replies.size() == 0) begin
      fail($sformatf("%s: no reply", what));
    end else if (replies[0] !== wanted) begin
      fail($sformatf("%s: reply %h, expected %h", what, replies[0], wanted));
    end
    replies.delete();
  endtask

  task automatic load_tables();
    bit [31:0] words [$];
    bit [31:0] header;
    for (int stream = 0; stream < 6; stream++) begin
      header = make_header(OP_WRITE_CAL, 3'(stream), 9'd0, 9'd255);
      words = {header};
      repeat (256) begin
        words.push_back({16'h4000, 16'd0});
      end
      send(words, 1'b0);
      expect_reply(header, ST_OK, $sformatf("calibration table %0d", stream));
    end
    header = make_header(OP_WRITE_PLAN, 3'd0, 9'd0, 9'(SPOTS - 1));
    words = {header};
    repeat (SPOTS) begin
      words.push_back({8'd40, 12'd2048, 12'd2048});
      words.push_back(32'd1000000);
    end
    send(words, 1'b0);
    expect_reply(header, ST_OK, "plan");
    header = make_header(OP_WRITE_REG, 3'd0, 9'(REG_START_SPOT), 9'd0);
    send('{header, 32'(START_SPOT)}, 1'b0);
    expect_reply(header, ST_OK, "START_SPOT");
  endtask

  // TAP
  // The last falling edge of a scan, at which the IR or the start bit takes its new value, waits
  // with tck high in Update-IR or Update-DR until fire_update.
  task automatic tck_cycle(input logic tms_value, input logic tdi_value);
    tms = tms_value;
    tdi = tdi_value;
    #(TCK_HALF);
    tck = 1'b1;
    #(TCK_HALF);
    tck = 1'b0;
  endtask

  task automatic prepare_instruction(input logic [3:0] instruction);
    tck_cycle(1'b1, 1'b0);
    tck_cycle(1'b1, 1'b0);
    tck_cycle(1'b0, 1'b0);
    tck_cycle(1'b0, 1'b0);
    for (int bit_index = 0; bit_index < 4; bit_index++) begin
      tck_cycle(bit_index == 3, instruction[bit_index]);
    end
    tms = 1'b1;
    #(TCK_HALF);
    tck = 1'b1;
  endtask

  task automatic prepare_start();
    tck_cycle(1'b1, 1'b0);
    tck_cycle(1'b0, 1'b0);
    tck_cycle(1'b0, 1'b0);
    for (int bit_index = 0; bit_index < BIST_LENGTH; bit_index++) begin
      tck_cycle(bit_index == BIST_LENGTH - 1, bit_index == 0);
    end
    tms = 1'b1;
    #(TCK_HALF);
    tck = 1'b1;
  endtask

  task automatic fire_update();
    tck = 1'b0;
    #(TCK_HALF);
    tck_cycle(1'b0, 1'b0);
  endtask

  task automatic load_instruction(input logic [3:0] instruction);
    prepare_instruction(instruction);
    #(TCK_HALF);
    fire_update();
  endtask

  // ONE CASE
  // From reset, with the tables, the plan and START_SPOT loaded and the streams ok, the ARM goes in
  // and the event is placed in the cycle given: the falling edge of Update-IR to SCAN_MODE, of
  // Update-DR with the start bit set, or a stream error. The outcome is judged by the cycle in
  // which the tracker first sees test mode or the start, so that both the TAP's cycle and the
  // tracker's are in the record.
  int cases = 0;

  task automatic run_case(input kind_t kind, input int event_cycle);
    bit [31:0] arm_header;
    string     name;
    int        effect;
    int        lag;
    bit        refused;
    int        case_errors;
    int        reply_status;

    case_errors = errors;
    name = $sformatf("%s in cycle %0d", kind == TEST ? "Update-IR to SCAN_MODE" :
                     kind == BIST_START ? "Update-DR of the BIST start" : "stream error", event_cycle);

    // Reset and load
    trst_n = 1'b0;
    rst_n = 1'b0;
    tms = 1'b1;
    #(20.0);
    trst_n = 1'b1;
    repeat (40) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    repeat (8) @(posedge clk);
    replies.delete();
    tck_cycle(1'b0, 1'b0);
    if (kind == BIST_START) begin
      load_instruction(IR_BIST);
    end
    load_tables();
    wait (u_dut.stream_ok == 6'h3f);
    repeat (4) @(posedge clk);
    if (kind == TEST) begin
      prepare_instruction(IR_SCAN_MODE);
    end else if (kind == BIST_START) begin
      prepare_start();
    end
    error_cycle = kind == STREAM_ERROR ? event_cycle : -1;
    replies.delete();

    // ARM and the event
    arm_header = make_header(OP_ARM, 3'd0, 9'd0, 9'd0);
    watching = 1'b1;
    fork
      send('{arm_header, ARM_KEY}, 1'b1);
      if (kind != STREAM_ERROR) begin
        wait (cycle == event_cycle);
        #(1.0);
        fire_update();
      end
    join
    wait (cycle == OBSERVE + 1);
    watching = 1'b0;
    cycle = -1;
    error_cycle = -1;

    // The reply
    reply_status = -1;
    if (replies.size() > 0) begin
      reply_status = replies[0][3:0];
      if (replies[0] !== reply_header(arm_header, reply_status)) begin
        fail($sformatf("%s: reply %h is not the ARM's", name, replies[0]));
      end
    end

    // Where the tracker sees it
    effect = -1;
    for (int step = 1; step <= OBSERVE; step++) begin
      if (effect < 0 && (kind == TEST && test_seen[step] || kind == BIST_START && start_seen[step])) begin
        effect = step;
      end
    end
    if (kind == STREAM_ERROR) begin
      effect = event_cycle;
      refused = event_cycle <= ARM_ERROR_CYCLES;
    end else begin
      lag = effect - event_cycle;
      if (effect < 0 || lag != (kind == TEST ? TEST_LAG : BIST_LAG)) begin
        fail($sformatf("%s: the tracker saw it in cycle %0d, expected %0d cycles later", name, effect,
                       kind == TEST ? TEST_LAG : BIST_LAG));
      end
      refused = effect >= LOAD_FIRST && effect <= LOAD_LAST;
    end

    // ARM taken
    for (int step = 1; step < LOAD_FIRST; step++) begin
      if (!active_seen[step] || !cause_seen[step][CAUSE_NOT_ARMED]) begin
        fail($sformatf("%s: cycle %0d, ilk_active %b ilk_cause %b before the load", name, step, active_seen[step],
                       cause_seen[step]));
      end
    end
    for (int step = LOAD_FIRST; step < OBSERVE; step++) begin
      if (!(kind == TEST && step >= effect) && (index_seen[step] != START_SPOT || done_seen[step])) begin
        fail($sformatf("%s: cycle %0d, spot_index %0d spot_done %b, expected %0d and 0 from cycle %0d", name, step,
                       index_seen[step], done_seen[step], START_SPOT, LOAD_FIRST));
      end
    end

    // Refused: the interlock and not_armed hold in every cycle, and the monitor never arms
    if (refused) begin
      for (int step = 1; step <= OBSERVE; step++) begin
        if (!active_seen[step] || !cause_seen[step][CAUSE_NOT_ARMED]) begin
          fail($sformatf("%s: cycle %0d, ilk_active %b ilk_cause %b, the ARM must be refused", name, step,
                         active_seen[step], cause_seen[step]));
        end
        if (armed_seen[step] || ok_seen[step]) begin
          fail($sformatf("%s: armed %b, arm_ok %b in cycle %0d, although the load saw it in cycle %0d", name,
                         armed_seen[step], ok_seen[step], step, effect));
        end
      end
      if (kind == TEST) begin
        if (!refused_seen.or()) begin
          fail($sformatf("%s: the tracker did not refuse the ARM", name));
        end
      end else if (reply_status != ST_NOT_READY) begin
        fail($sformatf("%s: reply status %0d, expected NOT_READY", name, reply_status));
      end
    end

    // Armed in cycle 11, then disarmed by the test or the start
    if (!refused && kind != STREAM_ERROR) begin
      for (int step = 1; step <= OBSERVE; step++) begin
        if (armed_seen[step] != (step >= ARM_CYCLES && step <= effect)) begin
          fail($sformatf("%s: armed %b in cycle %0d, expected from cycle %0d to cycle %0d", name, armed_seen[step],
                         step, ARM_CYCLES, effect));
        end
      end
      if (kind == TEST) begin
        for (int step = 1; step <= OBSERVE; step++) begin
          if (!active_seen[step] || cause_seen[step][CAUSE_NOT_ARMED] != !(step >= ARM_CYCLES && step < effect)) begin
            fail($sformatf("%s: cycle %0d, ilk_active %b ilk_cause %b", name, step, active_seen[step],
                           cause_seen[step]));
          end
        end
      end else begin
        for (int step = 1; step <= OBSERVE; step++) begin
          if (active_seen[step] != !(step >= ARM_CYCLES && step <= effect)
              || cause_seen[step][CAUSE_NOT_ARMED] != !(step >= ARM_CYCLES && step <= effect)) begin
            fail($sformatf("%s: cycle %0d, ilk_active %b ilk_cause %b, expected armed from cycle %0d to %0d", name,
                           step, active_seen[step], cause_seen[step], ARM_CYCLES, effect));
          end
        end
        if (reply_status != ST_OK) begin
          fail($sformatf("%s: reply status %0d, expected OK", name, reply_status));
        end
      end
    end
    if (kind == STREAM_ERROR && !refused) begin
      if (reply_status != ST_OK || cause_seen[ARM_CYCLES][CAUSE_NOT_ARMED]) begin
        fail($sformatf("%s: reply status %0d, ilk_cause %b in cycle %0d, expected OK and armed", name, reply_status,
                       cause_seen[ARM_CYCLES], ARM_CYCLES));
      end
    end

    // Test mode closes the ports from its second clk edge and leaves through the hold
    if (kind == TEST) begin
      for (int step = effect; step >= 1 && step <= OBSERVE; step++) begin
        if (!active_seen[step] || cause_seen[step] != CLOSED_CAUSE || index_seen[step] != 0 || done_seen[step]
            || ready_seen[step]) begin
          fail($sformatf("%s: cycle %0d, ports not closed under SCAN_MODE (ilk_cause %b spot_index %0d)", name, step,
                         cause_seen[step], index_seen[step]));
        end
      end
      load_instruction(IR_IDCODE);
      repeat (SCAN_EXIT_HOLD_EDGES + 2) @(posedge clk);
      if (u_dut.u_tracker.armed !== 1'b0 || ilk_cause !== 6'b001000) begin
        fail($sformatf("%s: after the scan exit, armed %b ilk_cause %b", name, u_dut.u_tracker.armed, ilk_cause));
      end
    end

    cases++;
    $display("%s %s: tracker cycle %0d, %s, reply %s", errors == case_errors ? "pass" : "FAIL", name, effect,
             refused ? "refused" : kind == STREAM_ERROR ? "armed" : "armed, then disarmed",
             reply_status < 0 ? "none at the port" : $sformatf("status %0d", reply_status));
  endtask

  initial begin
    // Stream errors place the cycle count against the interface (refused up to cycle 8)
    run_case(STREAM_ERROR, 8);
    run_case(STREAM_ERROR, 9);

    // Test mode seen by the tracker in cycles 8 to 12, so at Update-IR in cycles 6 to 10
    for (int update = 6; update <= 10; update++) begin
      run_case(TEST, update);
    end

    // BIST start seen by the tracker in cycles 8 to 14, so at Update-DR in cycles 4 to 10
    for (int update = 4; update <= 10; update++) begin
      run_case(BIST_START, update);
    end

    if (errors == 0) begin
      $display("PASS arm-entry: %0d cases, test mode and BIST starts seen in the load's cycles 9 and 10 refuse the ARM",
               cases);
    end else begin
      $display("FAIL arm-entry: %0d errors in %0d cases", errors, cases);
    end
    $finish;
  end

endmodule
