// Unit bench of the packet engine: good and bad packets, valid bits, BIST refusals and resets in mid-packet.
`timescale 1ns / 1ps

module bsm_packet_tb;

  localparam logic [31:0] ARM_KEY = 32'h9E3A71C5;
  localparam logic [31:0] CLEAR_KEY = 32'h61D42B8F;

  logic        clk = 1'b0;
  logic        rst = 1'b1;

  logic        pkt_in_tvalid = 1'b0;
  logic        pkt_in_tready;
  logic [31:0] pkt_in_tdata = '0;
  logic        pkt_in_tlast = 1'b0;
  logic        pkt_out_tvalid;
  logic        pkt_out_tready = 1'b1;
  logic [31:0] pkt_out_tdata;
  logic        pkt_out_tlast;

  logic [31:0] beam_on_threshold;
  logic [11:0] position_tolerance;
  logic [31:0] overdose_margin;
  logic [15:0] start_width;
  logic [8:0]  start_spot;
  logic [5:0]  cal_we;
  logic [7:0]  cal_addr;
  logic [31:0] cal_wdata;
  logic        plan_we;
  logic [8:0]  plan_addr;
  logic [63:0] plan_wdata;
  logic        hist_re;
  logic        hist_sel;
  logic [8:0]  hist_addr;
  logic        hist_rvalid = 1'b0;
  logic [63:0] hist_rdata = '0;
  logic        arm_request;
  logic        clear_request;
  logic        arm_ok = 1'b0;
  logic        arm_refused = 1'b0;
  logic [5:0]  cal_valid;
  logic        plan_valid;
  logic [9:0]  spot_count;

  logic        armed = 1'b0;
  logic        bist_busy = 1'b0;
  logic        bist_started = 1'b0;
  logic        streams_ok = 1'b1;

  int          errors = 0;
  int          expected_error_count = 0;
  int          clear_pulses = 0;
  int          arm_requests = 0;
  int          previous_arm_requests;
  logic        random_flow = 1'b1;

  always #3.90625 clk = ~clk;

  // DESIGN
  bsm_packet u_packet (
    .clk(clk),
    .rst(rst),
    .pkt_in_tvalid(pkt_in_tvalid),
    .pkt_in_tready(pkt_in_tready),
    .pkt_in_tdata(pkt_in_tdata),
    .pkt_in_tlast(pkt_in_tlast),
    .pkt_out_tvalid(pkt_out_tvalid),
    .pkt_out_tready(pkt_out_tready),
    .pkt_out_tdata(pkt_out_tdata),
    .pkt_out_tlast(pkt_out_tlast),
    .beam_on_threshold(beam_on_threshold),
    .position_tolerance(position_tolerance),
    .overdose_margin(overdose_margin),
    .start_width(start_width),
    .start_spot(start_spot),
    .cal_we(cal_we),
    .cal_addr(cal_addr),
    .cal_wdata(cal_wdata),
    .plan_we(plan_we),
    .plan_addr(plan_addr),
    .plan_wdata(plan_wdata),
    .hist_re(hist_re),
    .hist_sel(hist_sel),
    .hist_addr(hist_addr),
    .hist_rvalid(hist_rvalid),
    .hist_rdata(hist_rdata),
    .arm_request(arm_request),
    .clear_request(clear_request),
    .arm_ok(arm_ok),
    .arm_refused(arm_refused),
    .cal_valid(cal_valid),
    .plan_valid(plan_valid),
    .spot_count(spot_count),
    .ilk_cause(armed ? 6'b000000 : 6'b001000),
    .armed(armed),
    .stream_ok({6{streams_ok}}),
    .spot_done(1'b0),
    .spot_index(9'h0AB),
    .frame_count(32'h12345678),
    .drop_count(16'h0102),
    .ack_error_count(16'h0304),
    .fit_history_pointer(9'h155),
    .dose_history_pointer(9'h0AA),
    .bist_busy(bist_busy),
    .bist_started(bist_started)
  );

  // TABLE MODELS
  logic [31:0] cal_memory [6][256];
  logic [63:0] plan_memory [512];

  // A write that was issued before the BIST run was seen may land in its first
  // cycle, which the collar still lets through and the run then overwrites.
  logic bist_busy_late = 1'b0;

  always @(posedge clk) begin
    bist_busy_late <= bist_busy;
  end

  always @(posedge clk) begin
    for (int stream = 0; stream < 6; stream++) begin
      if (cal_we[stream]) begin
        cal_memory[stream][cal_addr] <= cal_wdata;
        if (armed || (bist_busy && bist_busy_late)) begin
          $display("ERROR calibration write while armed or in BIST at %0t", $time);
          errors++;
        end
      end
    end
    if (plan_we) begin
      plan_memory[plan_addr] <= plan_wdata;
      if (armed || (bist_busy && bist_busy_late)) begin
        $display("ERROR plan write while armed or in BIST at %0t", $time);
        errors++;
      end
    end
    if (clear_request) begin
      clear_pulses++;
    end
    if (arm_request) begin
      arm_requests++;
    end
  end

  // TRACKER STAND-IN
  // Arms when every table is valid and the streams are ok, answers two cycles
  // after the request, and returns history entries one to four cycles late.
  initial begin
    forever begin
      @(posedge clk);
      if (arm_request) begin
        logic accepted;
        accepted = (&cal_valid) && plan_valid && streams_ok && !bist_busy;
        repeat (2) @(posedge clk);
        #1;
        if (accepted) begin
          arm_ok = 1'b1;
          armed = 1'b1;
        end else begin
          arm_refused = 1'b1;
        end
        @(posedge clk);
        #1;
        arm_ok = 1'b0;
        arm_refused = 1'b0;
      end
    end
  end

  initial begin
    forever begin
      @(posedge clk);
      if (hist_re) begin
        logic       selected;
        logic [8:0] entry;
        selected = hist_sel;
        entry = hist_addr;
        repeat ($urandom_range(1, 4)) @(posedge clk);
        #1;
        hist_rvalid = 1'b1;
        hist_rdata = history_entry(selected, entry);
        @(posedge clk);
        #1;
        hist_rvalid = 1'b0;
        hist_rdata = 'x;
      end
    end
  end

  function automatic logic [63:0] history_entry(logic selected, logic [8:0] entry);
    return {16'hC0DE, 7'd0, selected, 7'd0, entry, 16'h5A5A, 7'd0, ~selected, 7'd0, ~entry};
  endfunction

  // HANDSHAKE RULES
  // Between a tlast and the end of its reply no word may be taken. Both ports
  // are closed from the first edge that sees rst, and a word taken at that edge
  // is lost with the packet that the reset cuts.
  logic waiting_reply = 1'b0;
  logic rst_at_last_edge = 1'b1;

  always @(posedge clk) begin
    if (rst && rst_at_last_edge && pkt_in_tready) begin
      $display("ERROR pkt_in_tready high during reset at %0t", $time);
      errors++;
    end
    if (rst && rst_at_last_edge && pkt_out_tvalid) begin
      $display("ERROR pkt_out_tvalid high during reset at %0t", $time);
      errors++;
    end
    rst_at_last_edge = rst;
    if (rst) begin
      waiting_reply = 1'b0;
    end else begin
      if (pkt_in_tvalid && pkt_in_tready && waiting_reply) begin
        $display("ERROR word taken before the reply left at %0t", $time);
        errors++;
      end
      if (pkt_in_tvalid && pkt_in_tready && pkt_in_tlast) begin
        waiting_reply = 1'b1;
      end
      if (pkt_out_tvalid && pkt_out_tready && pkt_out_tlast) begin
        waiting_reply = 1'b0;
      end
    end
  end

  // REPLY COLLECTOR
  logic [31:0] reply_words [$];
  int          replies_done = 0;
  logic [31:0] last_reply [$];

  always @(posedge clk) begin
    if (rst) begin
      reply_words.delete();
    end else if (pkt_out_tvalid && pkt_out_tready) begin
      reply_words.push_back(pkt_out_tdata);
      if (pkt_out_tlast) begin
        last_reply = reply_words;
        reply_words.delete();
        replies_done++;
      end
    end
  end

  always @(negedge clk) begin
    pkt_out_tready <= random_flow ? ($urandom_range(0, 3) != 0) : 1'b1;
  end

  // PACKET HELPERS
  function automatic logic [31:0] header(logic [2:0] opcode, logic [2:0] target, logic [8:0] address, logic [8:0] count);
    logic [31:0] value;
    value = {4'hA, opcode, target, address, count, 4'h0};
    value[3:0] = value[31:28] ^ value[27:24] ^ value[23:20] ^ value[19:16] ^ value[15:12] ^ value[11:8] ^ value[7:4];
    return value;
  endfunction

  logic [31:0] packet_words [$];
  int          packet_last;           // index of the word that carries tlast

  task automatic send_word(logic [31:0] data, logic last);
    if (random_flow) begin
      while ($urandom_range(0, 4) == 0) begin
        @(negedge clk);
      end
    end
    pkt_in_tvalid = 1'b1;
    pkt_in_tdata = data;
    pkt_in_tlast = last;
    do begin
      @(posedge clk);
    end while (!pkt_in_tready);
    #1;
    pkt_in_tvalid = 1'b0;
    pkt_in_tlast = 1'b0;
    pkt_in_tdata = 'x;
  endtask

  task automatic send_packet();
    for (int index = 0; index <= packet_last; index++) begin
      send_word(packet_words[index], index == packet_last);
    end
  endtask

  task automatic wait_reply(int previous);
    int cycles;
    cycles = 0;
    while (replies_done == previous && cycles < 5000) begin
      @(posedge clk);
      cycles++;
    end
    #1;
    if (replies_done == previous) begin
      $display("ERROR no reply");
      errors++;
    end
  endtask

  // Sends the packet and checks the reply header's status and length.
  task automatic exchange(string name, logic [3:0] status, int data_words);
    int previous;
    previous = replies_done;
    send_packet();
    wait_reply(previous);
    if (last_reply.size() == 0) begin
      return;
    end
    if (last_reply[0] !== {4'h5, packet_words[0][27:4], status}) begin
      $display("ERROR %s: reply header %h, expected %h", name, last_reply[0], {4'h5, packet_words[0][27:4], status});
      errors++;
    end
    if (last_reply.size() != data_words + 1) begin
      $display("ERROR %s: reply of %0d words, expected %0d", name, last_reply.size(), data_words + 1);
      errors++;
    end
    if (status != 4'd0) begin
      expected_error_count++;
    end
  endtask

  task automatic make(logic [31:0] first);
    packet_words.delete();
    packet_words.push_back(first);
    packet_last = 0;
  endtask

  task automatic add(logic [31:0] data);
    packet_words.push_back(data);
    packet_last = packet_words.size() - 1;
  endtask

  task automatic expect_equal(string name, logic [63:0] seen, logic [63:0] wanted);
    if (seen !== wanted) begin
      $display("ERROR %s is %h, expected %h", name, seen, wanted);
      errors++;
    end
  endtask

  function automatic logic [31:0] calibration_word(int stream, int channel, int seed);
    // gain near 1.0 keeps the top nibble at 3 or 4, so no word looks like a header
    return {16'h3C00 + 16'((channel * 7 + stream + seed) % 2048), 16'((channel * 131 + stream * 17 + seed) % 65536)};
  endfunction

  task automatic make_calibration(int stream, int seed);
    make(header(3'd2, 3'(stream), 9'd0, 9'd255));
    for (int channel = 0; channel < 256; channel++) begin
      add(calibration_word(stream, channel, seed));
    end
  endtask

  task automatic check_calibration(int stream, int seed);
    int wrong;
    wrong = 0;
    for (int channel = 0; channel < 256; channel++) begin
      if (cal_memory[stream][channel] !== calibration_word(stream, channel, seed)) begin
        wrong++;
      end
    end
    if (wrong != 0) begin
      $display("ERROR calibration table %0d has %0d wrong words", stream, wrong);
      errors++;
    end
  endtask

  task automatic make_plan(int spots);
    make(header(3'd3, 3'd0, 9'd0, 9'(spots - 1)));
    for (int spot = 0; spot < spots; spot++) begin
      add(32'h1000_0000 + spot);
      add(32'h2000_0000 + spot * 3);
    end
  endtask

  task automatic read_registers(logic [8:0] address, logic [8:0] count);
    make(header(3'd1, 3'd0, address, count));
    exchange("READ_REG", 4'd0, count + 1);
  endtask

  task automatic write_register(logic [8:0] address, logic [31:0] value, logic [3:0] status);
    make(header(3'd0, 3'd0, address, 9'd0));
    add(value);
    exchange("WRITE_REG", status, 0);
  endtask

  task automatic reset_for(int cycles);
    @(negedge clk);
    rst = 1'b1;
    repeat (cycles) @(posedge clk);
    #1;
    rst = 1'b0;
    expected_error_count = 0;
  endtask

  task automatic load_everything();
    for (int stream = 0; stream < 6; stream++) begin
      make_calibration(stream, 5);
      exchange("WRITE_CAL", 4'd0, 0);
    end
    make_plan(4);
    exchange("WRITE_PLAN", 4'd0, 0);
  endtask

  // TESTS
  initial begin
    logic [31:0] word;
    int          previous_reply;

    for (int stream = 0; stream < 6; stream++) begin
      for (int channel = 0; channel < 256; channel++) begin
        cal_memory[stream][channel] = '0;
      end
    end
    reset_for(4);

    // REGISTERS AFTER RESET
    read_registers(9'd0, 9'd15);
    expect_equal("ID", last_reply[1], 32'hB5A00001);
    expect_equal("STATUS after reset", last_reply[2], {1'b0, 9'h0AB, 1'b0, 1'b0, 6'h3F, 1'b0, 6'h00, 1'b0, 6'b001000});
    expect_equal("BEAM_ON_THRESHOLD", last_reply[3], 32'd65536);
    expect_equal("POSITION_TOLERANCE", last_reply[4], 32'h0A0);
    expect_equal("OVERDOSE_MARGIN", last_reply[5], 32'd0);
    expect_equal("START_WIDTH", last_reply[6], 32'h400);
    expect_equal("START_SPOT", last_reply[7], 32'd0);
    expect_equal("SPOT_COUNT", last_reply[8], 32'd0);
    expect_equal("FRAME_COUNT", last_reply[9], 32'h12345678);
    expect_equal("DROP_COUNT", last_reply[10], 32'h0102);
    expect_equal("ERROR_COUNT", last_reply[11], 32'd0);
    expect_equal("ACK_ERROR_COUNT", last_reply[12], 32'h0304);
    expect_equal("HISTORY_POINTER", last_reply[13], 32'h00AA0155);
    expect_equal("reserved", {last_reply[14], last_reply[15]}, 64'd0);
    expect_equal("reserved 15", last_reply[16], 32'd0);

    // REGISTER WRITES
    write_register(9'd2, 32'hDEADBEEF, 4'd0);
    write_register(9'd3, 32'hFFFF_F123, 4'd0);
    write_register(9'd4, 32'h0000_0777, 4'd0);
    write_register(9'd5, 32'hABCD_1234, 4'd0);
    write_register(9'd6, 32'hFFFF_FFFF, 4'd0);
    read_registers(9'd2, 9'd4);
    expect_equal("BEAM_ON_THRESHOLD written", last_reply[1], 32'hDEADBEEF);
    expect_equal("POSITION_TOLERANCE written", last_reply[2], 32'h123);
    expect_equal("OVERDOSE_MARGIN written", last_reply[3], 32'h777);
    expect_equal("START_WIDTH written", last_reply[4], 32'h1234);
    expect_equal("START_SPOT written", last_reply[5], 32'h1FF);
    expect_equal("config outputs", {beam_on_threshold, 4'd0, position_tolerance, start_width}, {32'hDEADBEEF, 4'd0, 12'h123, 16'h1234});

    // BAD REGISTER ACCESSES
    write_register(9'd0, 32'h1, 4'd3);
    write_register(9'd7, 32'h1, 4'd3);
    write_register(9'd1, 32'h1, 4'd3);
    write_register(9'd16, 32'h1, 4'd3);
    make(header(3'd0, 3'd0, 9'd2, 9'd1));
    add(32'h1);
    add(32'h2);
    exchange("WRITE_REG count 1", 4'd3, 0);
    make(header(3'd0, 3'd1, 9'd2, 9'd0));
    add(32'h1);
    exchange("WRITE_REG target 1", 4'd3, 0);
    make(header(3'd1, 3'd0, 9'd15, 9'd1));
    exchange("READ_REG past 15", 4'd3, 0);
    make(header(3'd1, 3'd0, 9'd15, 9'd0));
    exchange("READ_REG 15", 4'd0, 1);

    // LENGTH ERRORS
    make(header(3'd0, 3'd0, 9'd2, 9'd0));
    exchange("WRITE_REG tlast on header", 4'd4, 0);
    make(header(3'd0, 3'd0, 9'd2, 9'd0));
    add(32'h11111111);
    add(32'h22222222);
    exchange("WRITE_REG tlast late", 4'd4, 0);
    make(header(3'd1, 3'd0, 9'd0, 9'd0));
    add(32'h0);
    exchange("READ_REG with payload", 4'd4, 0);
    read_registers(9'd2, 9'd0);
    expect_equal("register kept after LENGTH", last_reply[1], 32'hDEADBEEF);

    // BAD HEADERS
    make(header(3'd1, 3'd0, 9'd0, 9'd0) ^ 32'h1);
    exchange("bad check", 4'd1, 0);
    word = header(3'd1, 3'd0, 9'd0, 9'd0);
    word[31:28] = 4'hB;
    word[3:0] = word[31:28] ^ word[27:24] ^ word[23:20] ^ word[19:16] ^ word[15:12] ^ word[11:8] ^ word[7:4];
    make(word);
    exchange("bad marker", 4'd1, 0);
    make(header(3'd0, 3'd0, 9'd2, 9'd0) ^ 32'h0100_0000);
    add(32'h33333333);
    add(32'h44444444);
    exchange("bad header with payload", 4'd1, 0);
    make(header(3'd7, 3'd0, 9'd0, 9'd0));
    add(32'h0);
    exchange("opcode 7", 4'd2, 0);
    make(header(3'd7, 3'd5, 9'd300, 9'd17));
    exchange("opcode 7 with bad fields", 4'd2, 0);

    // UNUSED FIELDS
    make(header(3'd1, 3'd1, 9'd0, 9'd0));
    exchange("READ_REG target 1", 4'd3, 0);
    make(header(3'd5, 3'd2, 9'd0, 9'd0));
    add(ARM_KEY);
    exchange("ARM target 2", 4'd3, 0);
    make(header(3'd5, 3'd0, 9'd0, 9'd3));
    add(ARM_KEY);
    exchange("ARM count 3", 4'd3, 0);
    make(header(3'd6, 3'd0, 9'd4, 9'd0));
    add(CLEAR_KEY);
    exchange("CLEAR address 4", 4'd3, 0);
    make(header(3'd3, 3'd1, 9'd0, 9'd0));
    add(32'h0);
    add(32'h0);
    exchange("WRITE_PLAN target 1", 4'd3, 0);
    make(header(3'd2, 3'd0, 9'd1, 9'd255));
    add(32'h0);
    exchange("WRITE_CAL address 1", 4'd3, 0);
    read_registers(9'd2, 9'd0);
    expect_equal("register kept after bad header", last_reply[1], 32'hDEADBEEF);

    // CALIBRATION AND VALID BITS
    for (int stream = 0; stream < 6; stream++) begin
      make_calibration(stream, 1);
      exchange("WRITE_CAL", 4'd0, 0);
      check_calibration(stream, 1);
    end
    expect_equal("cal_valid after loads", 64'(cal_valid), 6'h3F);
    make(header(3'd2, 3'd6, 9'd0, 9'd255));
    add(32'h0);
    exchange("WRITE_CAL target 6", 4'd3, 0);
    make(header(3'd2, 3'd0, 9'd0, 9'd254));
    add(32'h0);
    exchange("WRITE_CAL count 254", 4'd3, 0);
    expect_equal("cal_valid after refused headers", 64'(cal_valid), 6'h3F);

    // the first payload word clears the bit before the table is complete
    make_calibration(2, 2);
    previous_reply = replies_done;
    fork
      send_packet();
      begin
        wait (u_packet.state == 1 && u_packet.word_index == 10'd3);
        #1;
        expect_equal("cal_valid during rewrite", 64'(cal_valid), 6'h3B);
      end
    join
    wait_reply(previous_reply);
    expect_equal("cal_valid after rewrite", 64'(cal_valid), 6'h3F);
    check_calibration(2, 2);

    make_calibration(3, 3);
    packet_last = 100;
    exchange("WRITE_CAL early tlast", 4'd4, 0);
    expect_equal("cal_valid after early tlast", 64'(cal_valid), 6'h37);
    make_calibration(3, 3);
    add(32'h0);
    exchange("WRITE_CAL late tlast", 4'd4, 0);
    expect_equal("cal_valid after late tlast", 64'(cal_valid), 6'h37);
    make_calibration(3, 3);
    exchange("WRITE_CAL reload", 4'd0, 0);
    expect_equal("cal_valid after reload", 64'(cal_valid), 6'h3F);
    check_calibration(3, 3);

    // PLAN
    make_plan(3);
    exchange("WRITE_PLAN", 4'd0, 0);
    expect_equal("plan_valid", 64'(plan_valid), 1);
    expect_equal("SPOT_COUNT", 64'(spot_count), 3);
    expect_equal("plan entry 2", plan_memory[2], {32'h2000_0006, 32'h1000_0002});
    make_plan(5);
    packet_last = 9;
    exchange("WRITE_PLAN odd words", 4'd4, 0);
    expect_equal("plan_valid after LENGTH", 64'(plan_valid), 0);
    expect_equal("SPOT_COUNT after LENGTH", 64'(spot_count), 3);
    make_plan(512);
    exchange("WRITE_PLAN 512", 4'd0, 0);
    expect_equal("SPOT_COUNT 512", 64'(spot_count), 512);
    expect_equal("plan entry 511", plan_memory[511], {32'h2000_05FD, 32'h1000_01FF});
    make(header(3'd3, 3'd0, 9'd1, 9'd0));
    add(32'h0);
    add(32'h0);
    exchange("WRITE_PLAN address 1", 4'd3, 0);

    // HISTORY READS
    make(header(3'd4, 3'd0, 9'd508, 9'd3));
    exchange("READ_HIST fit", 4'd0, 8);
    for (int entry = 0; entry < 4; entry++) begin
      expect_equal("fit history entry", {last_reply[2 + 2 * entry], last_reply[1 + 2 * entry]},
                   history_entry(1'b0, 9'(508 + entry)));
    end
    make(header(3'd4, 3'd1, 9'd7, 9'd0));
    exchange("READ_HIST dose", 4'd0, 2);
    expect_equal("dose history entry", {last_reply[2], last_reply[1]}, history_entry(1'b1, 9'd7));
    make(header(3'd4, 3'd0, 9'd509, 9'd3));
    exchange("READ_HIST past 511", 4'd3, 0);
    make(header(3'd4, 3'd2, 9'd0, 9'd0));
    exchange("READ_HIST target 2", 4'd3, 0);

    // ARM AND CLEAR
    make(header(3'd5, 3'd0, 9'd0, 9'd0));
    add(ARM_KEY ^ 32'h1);
    exchange("ARM bad key", 4'd7, 0);
    expect_equal("armed after bad key", 64'(armed), 0);
    make(header(3'd5, 3'd0, 9'd0, 9'd0));
    add(ARM_KEY);
    add(ARM_KEY);
    exchange("ARM late tlast", 4'd4, 0);
    expect_equal("armed after LENGTH", 64'(armed), 0);
    streams_ok = 1'b0;
    make(header(3'd5, 3'd0, 9'd0, 9'd0));
    add(ARM_KEY);
    exchange("ARM streams not ok", 4'd8, 0);
    streams_ok = 1'b1;
    make(header(3'd5, 3'd0, 9'd0, 9'd0));
    add(ARM_KEY);
    exchange("ARM", 4'd0, 0);
    expect_equal("armed", 64'(armed), 1);
    write_register(9'd2, 32'h5, 4'd5);
    previous_arm_requests = arm_requests;
    make(header(3'd5, 3'd0, 9'd0, 9'd0));
    add(ARM_KEY);
    exchange("ARM while armed", 4'd5, 0);
    make(header(3'd5, 3'd0, 9'd0, 9'd0));
    add(ARM_KEY ^ 32'h10);
    exchange("ARM while armed with a bad key", 4'd5, 0);
    make(header(3'd5, 3'd0, 9'd0, 9'd0));
    add(ARM_KEY);
    add(ARM_KEY);
    exchange("ARM while armed, tlast late", 4'd5, 0);
    make(header(3'd5, 3'd0, 9'd1, 9'd0));
    add(ARM_KEY);
    exchange("ARM while armed, address 1", 4'd3, 0);
    expect_equal("arm requests while armed", 64'(arm_requests - previous_arm_requests), 0);
    expect_equal("still armed", 64'(armed), 1);
    make_calibration(0, 9);
    exchange("WRITE_CAL while armed", 4'd5, 0);
    expect_equal("cal_valid after armed refusal", 64'(cal_valid), 6'h3F);
    check_calibration(0, 1);
    make_plan(2);
    exchange("WRITE_PLAN while armed", 4'd5, 0);
    read_registers(9'd1, 9'd1);
    expect_equal("STATUS armed", last_reply[1][13:0], {1'b1, 6'h3F, 1'b1, 6'b000000});
    expect_equal("BEAM_ON_THRESHOLD kept while armed", last_reply[2], 32'hDEADBEEF);
    make(header(3'd6, 3'd0, 9'd0, 9'd0));
    add(CLEAR_KEY ^ 32'h80000000);
    exchange("CLEAR bad key", 4'd7, 0);
    expect_equal("clear pulses after bad key", clear_pulses, 0);
    make(header(3'd6, 3'd0, 9'd0, 9'd0));
    add(CLEAR_KEY);
    exchange("CLEAR", 4'd0, 0);
    expect_equal("clear pulses", clear_pulses, 1);
    make(header(3'd6, 3'd0, 9'd0, 9'd1));
    add(CLEAR_KEY);
    exchange("CLEAR count 1", 4'd3, 0);
    armed = 1'b0;

    // BIST REFUSALS
    @(negedge clk);
    bist_started = 1'b1;
    bist_busy = 1'b1;
    @(negedge clk);
    bist_started = 1'b0;
    expect_equal("cal_valid after BIST start", 64'(cal_valid), 0);
    expect_equal("plan_valid after BIST start", 64'(plan_valid), 0);
    make_calibration(1, 4);
    exchange("WRITE_CAL during BIST", 4'd6, 0);
    make_plan(2);
    exchange("WRITE_PLAN during BIST", 4'd6, 0);
    make(header(3'd4, 3'd0, 9'd0, 9'd0));
    exchange("READ_HIST during BIST", 4'd6, 0);
    make(header(3'd5, 3'd0, 9'd0, 9'd0));
    add(ARM_KEY);
    exchange("ARM during BIST", 4'd6, 0);
    make(header(3'd2, 3'd1, 9'd0, 9'd200));
    add(32'h0);
    exchange("WRITE_CAL bad count during BIST", 4'd3, 0);
    armed = 1'b1;
    make_plan(2);
    exchange("WRITE_PLAN armed during BIST", 4'd5, 0);
    armed = 1'b0;
    read_registers(9'd1, 9'd0);
    expect_equal("STATUS BIST bit", 64'(last_reply[1][20]), 1);
    write_register(9'd3, 32'h0B0, 4'd0);
    bist_busy = 1'b0;

    // BIST STARTING IN MID-PACKET
    make_calibration(4, 6);
    fork
      exchange("WRITE_CAL cut by BIST", 4'd6, 0);
      begin
        wait (u_packet.state == 1 && u_packet.word_index == 10'd40);
        @(negedge clk);
        bist_started = 1'b1;
        bist_busy = 1'b1;
        @(negedge clk);
        bist_started = 1'b0;
        repeat (20) @(negedge clk);
        bist_busy = 1'b0;
      end
    join
    expect_equal("cal_valid after BIST in mid-packet", 64'(cal_valid), 0);

    // ERROR_COUNT
    read_registers(9'd10, 9'd0);
    expect_equal("ERROR_COUNT", last_reply[1], 32'(expected_error_count));

    // ARM REFUSED WITH INVALID TABLES
    make(header(3'd5, 3'd0, 9'd0, 9'd0));
    add(ARM_KEY);
    exchange("ARM with invalid tables", 4'd8, 0);
    load_everything();
    make(header(3'd5, 3'd0, 9'd0, 9'd0));
    add(ARM_KEY);
    exchange("ARM after reload", 4'd0, 0);
    armed = 1'b0;

    // RESET AT EVERY WORD OF A CALIBRATION PACKET
    // The cut packet gets no reply; its remaining words fail the header check and
    // are discarded up to tlast with one BAD_HEADER reply. A reset while the header
    // is still waiting cuts nothing, and the whole packet is taken after it.
    for (int cut = 0; cut <= 256; cut++) begin
      int previous;
      reset_for(4);
      load_everything();
      make_calibration(5, 7);
      previous = replies_done;
      fork
        begin
          for (int index = 0; index <= packet_last; index++) begin
            if (index == cut) begin
              pkt_in_tvalid = 1'b1;
              pkt_in_tdata = packet_words[index];
              pkt_in_tlast = index == packet_last;
              @(negedge clk);
              rst = 1'b1;
              repeat (3) @(posedge clk);
              #1;
              rst = 1'b0;
            end
            send_word(packet_words[index], index == packet_last);
          end
        end
      join
      wait_reply(previous);
      expect_equal("one reply after the cut", replies_done - previous, 1);
      expect_equal("plan_valid after the cut", 64'(plan_valid), 0);
      if (cut == 0) begin
        expect_equal("reply after a reset before the header", last_reply[0][3:0], 4'd0);
        expect_equal("cal_valid after a reset before the header", 64'(cal_valid), 6'h20);
        check_calibration(5, 7);
        expected_error_count = 0;
      end else begin
        expect_equal("reply after the cut", last_reply[0][3:0], 4'd1);
        expect_equal("cal_valid after the cut", 64'(cal_valid), 0);
        expected_error_count = 1;
      end
      read_registers(9'd2, 9'd8);
      expect_equal("BEAM_ON_THRESHOLD after the cut", last_reply[1], 32'd65536);
      expect_equal("POSITION_TOLERANCE after the cut", last_reply[2], 32'h0A0);
      expect_equal("START_SPOT after the cut", last_reply[5], 32'd0);
      expect_equal("SPOT_COUNT after the cut", last_reply[6], 32'd0);
      expect_equal("ERROR_COUNT after the cut", last_reply[9], 32'(expected_error_count));
      if (errors > 20) begin
        break;
      end
    end

    // FIRST CYCLE AFTER RESET
    // The header is presented during the reset and is taken as soon as tready rises.
    make(header(3'd1, 3'd0, 9'd0, 9'd0));
    random_flow = 1'b0;
    @(negedge clk);
    rst = 1'b1;
    pkt_in_tvalid = 1'b1;
    pkt_in_tdata = packet_words[0];
    pkt_in_tlast = 1'b1;
    repeat (32) @(posedge clk);
    #1;
    rst = 1'b0;
    previous_reply = replies_done;
    do begin
      @(posedge clk);
    end while (!pkt_in_tready);
    #1;
    pkt_in_tvalid = 1'b0;
    pkt_in_tlast = 1'b0;
    wait_reply(previous_reply);
    expect_equal("READ_REG right after reset", last_reply[1], 32'hB5A00001);

    repeat (10) @(posedge clk);
    if (errors == 0) begin
      $display("PASS bsm_packet_tb");
    end else begin
      $display("FAIL bsm_packet_tb, %0d errors", errors);
    end
    $finish;
  end

endmodule
