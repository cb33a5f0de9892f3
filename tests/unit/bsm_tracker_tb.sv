// Unit bench of the stream path into the tracker: correction, dose, tracker and result.
`timescale 1ns / 1ps

module bsm_tracker_tb;

  // CLOCK AND CYCLE COUNT
  logic clk = 1'b0;
  logic rst = 1'b1;
  int   cycle = 0;
  int   errors = 0;

  always #3.90625 clk = ~clk;

  // Bench code at a falling edge and at a rising edge both see the number
  // of the cycle whose rising edge captures what the bench drives.
  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // STREAM PORTS
  logic [5:0]  in_valid = '0;
  logic [5:0]  in_first = '0;
  logic [19:0] in_data [6];
  logic        streams_on = 1'b0;

  // CALIBRATION AND PLAN WRITES
  logic [5:0]  cal_we = '0;
  logic [7:0]  cal_addr = '0;
  logic [31:0] cal_wdata [6];
  logic [31:0] cal_table [6][256];
  logic        plan_we = 1'b0;
  logic [8:0]  plan_addr = '0;
  logic [63:0] plan_wdata = '0;

  // TRACKER CONTROL
  logic [5:0]  cal_valid = '0;
  logic        plan_valid = 1'b0;
  logic [9:0]  spot_count = '0;
  logic [8:0]  start_spot = '0;
  logic        test_mode = 1'b0;
  logic        bist_busy = 1'b0;
  logic        bist_started = 1'b0;
  logic        arm_request = 1'b0;
  logic        clear_request = 1'b0;
  logic        spot_ack = 1'b0;
  logic        hist_re = 1'b0;
  logic        hist_sel = 1'b0;
  logic [8:0]  hist_addr = '0;
  logic        res_tready = 1'b1;

  // FITS
  logic [3:0]  fit_valid = '0;
  logic [63:0] fit_mean = '0;
  logic [63:0] fit_width = '0;
  logic [11:0] fit_flags = '0;
  logic [15:0] fit_x = '0;              // mean given to the next frame's X fits
  logic [15:0] fit_y = '0;

  // DESIGN OUTPUTS
  logic [5:0]  port_valid;
  logic [5:0]  port_first;
  logic [5:0]  frame_end;
  logic [5:0]  stream_ok;
  logic [5:0]  out_valid;
  logic [5:0]  out_first;
  logic [5:0]  out_last;
  logic [7:0]  out_channel [6];
  logic signed [23:0] out_data [6];
  logic [5:0]  cal_fail;
  logic        dose_valid;
  logic signed [32:0] dose_value;
  logic        ilk_active;
  logic [5:0]  ilk_cause;
  logic        spot_done;
  logic [8:0]  spot_index;
  logic        arm_ok;
  logic        arm_refused;
  logic        armed;
  logic [63:0] hist_rdata;
  logic        hist_rvalid;
  logic [31:0] frame_count;
  logic [15:0] ack_error_count;
  logic [8:0]  fit_history_pointer;
  logic [8:0]  dose_history_pointer;
  logic        rec_valid;
  logic [59:0] rec_word0;
  logic [63:0] rec_word1;
  logic [63:0] rec_word2;
  logic [32:0] rec_frame_dose;
  logic [47:0] rec_spot_dose;
  logic [2:0]  tracker_fail;
  logic        res_tvalid;
  logic [63:0] res_tdata;
  logic        res_tlast;
  logic [15:0] drop_count;

  // DESIGN
  for (genvar stream = 0; stream < 6; stream++) begin : g_stream
    bsm_correction u_correction (
      .clk(clk),
      .rst(rst),
      .scan_en(1'b0),
      .in_valid(in_valid[stream]),
      .in_first(in_first[stream]),
      .in_data(in_data[stream]),
      .ignore(1'b0),
      .table_valid(cal_valid[stream]),
      .stream_ref_valid(port_valid[0]),
      .stream_ref_first(port_first[0]),
      .port_valid(port_valid[stream]),
      .port_first(port_first[stream]),
      .frame_end(frame_end[stream]),
      .stream_ok(stream_ok[stream]),
      .out_valid(out_valid[stream]),
      .out_first(out_first[stream]),
      .out_last(out_last[stream]),
      .out_channel(out_channel[stream]),
      .out_data(out_data[stream]),
      .cal_we(cal_we[stream]),
      .cal_addr(cal_addr),
      .cal_wdata(cal_wdata[stream]),
      .bist_run(1'b0),
      .bist_men(1'b0),
      .bist_wen(1'b0),
      .bist_ren(1'b0),
      .bist_addr(9'd0),
      .bist_data(1'b0),
      .bist_expect(1'b0),
      .bist_clear(1'b0),
      .bist_fail(cal_fail[stream])
    );
  end

  bsm_dose u_dose (
    .clk(clk),
    .rst(rst),
    .scan_en(1'b0),
    .pad0_valid(out_valid[4]),
    .pad0_first(out_first[4]),
    .pad0_last(out_last[4]),
    .pad0_data(out_data[4]),
    .pad1_valid(out_valid[5]),
    .pad1_first(out_first[5]),
    .pad1_last(out_last[5]),
    .pad1_data(out_data[5]),
    .dose_valid(dose_valid),
    .dose_value(dose_value)
  );

  bsm_tracker u_tracker (
    .clk(clk),
    .rst(rst),
    .scan_en(1'b0),
    .frame_end(frame_end[0]),
    .dose_valid(dose_valid),
    .dose_value(dose_value),
    .fit_valid(fit_valid),
    .fit_mean(fit_mean),
    .fit_width(fit_width),
    .fit_flags(fit_flags),
    .spot_ack(spot_ack),
    .ilk_active(ilk_active),
    .ilk_cause(ilk_cause),
    .spot_done(spot_done),
    .spot_index(spot_index),
    .position_tolerance(12'h020),
    .overdose_margin(32'd10),
    .start_spot(start_spot),
    .spot_count(spot_count),
    .cal_valid(cal_valid),
    .plan_valid(plan_valid),
    .stream_ok(stream_ok),
    .test_mode(test_mode),
    .bist_busy(bist_busy),
    .bist_started(bist_started),
    .arm_request(arm_request),
    .clear_request(clear_request),
    .arm_ok(arm_ok),
    .arm_refused(arm_refused),
    .armed(armed),
    .plan_we(plan_we),
    .plan_addr(plan_addr),
    .plan_wdata(plan_wdata),
    .hist_re(hist_re),
    .hist_sel(hist_sel),
    .hist_addr(hist_addr),
    .hist_rdata(hist_rdata),
    .hist_rvalid(hist_rvalid),
    .frame_count(frame_count),
    .ack_error_count(ack_error_count),
    .fit_history_pointer(fit_history_pointer),
    .dose_history_pointer(dose_history_pointer),
    .rec_valid(rec_valid),
    .rec_word0(rec_word0),
    .rec_word1(rec_word1),
    .rec_word2(rec_word2),
    .rec_frame_dose(rec_frame_dose),
    .rec_spot_dose(rec_spot_dose),
    .bist_run(1'b0),
    .bist_men(1'b0),
    .bist_wen(1'b0),
    .bist_ren(1'b0),
    .bist_addr(9'd0),
    .bist_data(1'b0),
    .bist_expect(1'b0),
    .bist_clear(1'b0),
    .bist_fail(tracker_fail)
  );

  bsm_result u_result (
    .clk(clk),
    .rst(rst),
    .scan_en(1'b0),
    .rec_valid(rec_valid),
    .rec_word0(rec_word0),
    .rec_word1(rec_word1),
    .rec_word2(rec_word2),
    .rec_frame_dose(rec_frame_dose),
    .rec_spot_dose(rec_spot_dose),
    .res_tvalid(res_tvalid),
    .res_tready(res_tready),
    .res_tdata(res_tdata),
    .res_tlast(res_tlast),
    .drop_count(drop_count)
  );

  // CHECK HELPER
  task automatic check(input bit condition, input string what);
    if (!condition) begin
      $display("FAIL cycle %0d: %s", cycle, what);
      errors++;
    end
  endtask

  // STREAM SOURCE
  // Six streams in lockstep, a sample every other cycle. The pads carry
  // pedestal 100 plus 1024, so every pad frame sums to 8 units of 2^16.
  int frame_sent = 0;
  int pad_code = 1124;
  int last_sample_cycle [int];        // frame number to cycle of its last sample at the port
  int channel = 0;
  bit phase = 1'b0;
  bit glitch = 1'b0;                  // one extra valid on the streams of glitch_mask
  logic [5:0] glitch_mask = 6'b000100;
  int glitch_cycle = -1;

  initial begin
    for (int stream = 0; stream < 6; stream++) begin
      in_data[stream] = '0;
    end
  end

  always @(negedge clk) begin
    if (streams_on) begin
      phase <= !phase;
      if (!phase) begin
        in_valid <= '1;
        in_first <= (channel == 0) ? '1 : '0;
        for (int stream = 0; stream < 4; stream++) begin
          case (channel % 16)
            3: in_data[stream] <= 20'hFFFFF;
            7: in_data[stream] <= 20'h00000;
            default: in_data[stream] <= 20'($urandom);
          endcase
        end
        in_data[4] <= 20'(pad_code);
        in_data[5] <= 20'(pad_code);
        if (channel == 255) begin
          last_sample_cycle[frame_sent] = cycle;
          frame_sent <= frame_sent + 1;
          channel <= 0;
        end else begin
          channel <= channel + 1;
        end
      end else begin
        in_valid <= glitch ? glitch_mask : 6'b0;
        in_first <= '0;
        if (glitch) begin
          glitch_cycle = cycle;
          glitch <= 1'b0;
        end
      end
    end else begin
      in_valid <= '0;
      in_first <= '0;
    end
  end

  // CORRECTION CHECK, STREAM 0
  typedef struct {
    int  port_cycle;
    int  channel;
    int  data;
  } sample_t;

  sample_t sent [$];
  int      corrected = 0;
  int      sent_channel = -1;

  // A frame runs from a first to the 256th sample, and samples outside a frame
  // are not passed on.
  always @(posedge clk) begin
    if (!rst && in_valid[0]) begin
      sample_t sample;
      if (in_first[0]) begin
        sent_channel = 0;
      end else if (sent_channel >= 0) begin
        sent_channel = sent_channel + 1;
      end
      sample.port_cycle = cycle;
      sample.channel = sent_channel;
      sample.data = int'(in_data[0]);
      if (sample.channel >= 0) begin
        sent.push_back(sample);
      end
      if (sent_channel == 255) begin
        sent_channel = -1;
      end
    end
    if (out_valid[0]) begin
      sample_t sample;
      longint difference;
      longint expected;
      sample = sent.pop_front();
      difference = longint'(sample.data) - longint'(cal_table[0][sample.channel][15:0]);
      expected = (difference * longint'(cal_table[0][sample.channel][31:16])) >>> 14;
      check(out_channel[0] == 8'(sample.channel), "correction channel");
      check(longint'(out_data[0]) == expected, $sformatf("corrected sample %0d, expected %0d", out_data[0], expected));
      check(cycle - sample.port_cycle == 6, $sformatf("correction latency %0d", cycle - sample.port_cycle));
      corrected++;
    end
  end

  // FIT SOURCE
  // Every frame gets four fits 380 cycles after it ends. The means are the
  // values of fit_x and fit_y when the frame ends, and the widths carry the
  // frame number modulo 8.
  int          fit_due [$];
  logic [15:0] fit_due_x [$];
  logic [15:0] fit_due_y [$];

  always @(posedge clk) begin
    if (!rst && frame_end[0]) begin
      fit_due.push_back(cycle + 380);
      fit_due_x.push_back(fit_x);
      fit_due_y.push_back(fit_y);
    end
  end

  int fit_frame = 0;

  function automatic logic [63:0] widths(input int frame);
    logic [15:0] step;
    step = 16'(frame % 8);
    return {16'h0200 + step, 16'h0210 + step, 16'h0220 + step, 16'h0230 + step};
  endfunction

  always @(negedge clk) begin
    fit_valid <= '0;
    if (fit_due.size() > 0 && fit_due[0] == cycle) begin
      logic [15:0] x;
      logic [15:0] y;
      void'(fit_due.pop_front());
      x = fit_due_x.pop_front();
      y = fit_due_y.pop_front();
      fit_valid <= 4'b1111;
      fit_mean <= {y, x, y, x};
      fit_width <= widths(fit_frame);
      fit_frame <= fit_frame + 1;
      fit_flags <= 12'b001_001_001_001;
    end
  end

  // RESULT SINK
  logic [63:0] records [int][5];      // frame number to its five words
  logic [63:0] words [5];
  int          word_count = 0;

  always @(posedge clk) begin
    if (res_tvalid && res_tready) begin
      words[word_count] = res_tdata;
      if (word_count == 4) begin
        check(res_tlast, "tlast on word 4");
        records[int'(words[0][31:0])] = words;
        word_count = 0;
      end else begin
        check(!res_tlast, "tlast before word 4");
        word_count++;
      end
    end
  end

  // DRIVER TASKS
  task automatic wait_cycles(input int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic arm(input int first_spot, input bit expect_ok, input string what);
    int waited;
    start_spot <= 9'(first_spot);
    @(negedge clk);
    arm_request <= 1'b1;
    @(negedge clk);
    arm_request <= 1'b0;
    waited = 0;
    while (!arm_ok && !arm_refused && waited < 20) begin
      @(negedge clk);
      waited++;
    end
    check(arm_ok == expect_ok && arm_refused == !expect_ok, what);
    @(negedge clk);
  endtask

  task automatic pulse_ack();
    spot_ack <= 1'b1;
    wait_cycles(3);
    spot_ack <= 1'b0;
  endtask

  // Waits until frame 'frame' has its last sample at the port, then 'after' cycles more.
  task automatic after_last_sample(input int frame, input int after);
    while (!last_sample_cycle.exists(frame) || cycle < last_sample_cycle[frame] + after) begin
      @(negedge clk);
    end
  endtask

  task automatic read_history(input bit select, input int address, output logic [63:0] data);
    hist_sel <= select;
    hist_addr <= 9'(address);
    hist_re <= 1'b1;
    @(negedge clk);
    hist_re <= 1'b0;
    while (!hist_rvalid) begin
      @(negedge clk);
    end
    data = hist_rdata;
  endtask

  function automatic logic [63:0] plan_entry(input int x, input int y, input int limit, input int dose);
    return {32'(dose), 8'(limit), 12'(y), 12'(x)};
  endfunction

  // Cycles from the last sample of 'frame' at the port until 'signal' is seen high at the port.
  int latency_frame = -1;
  int ilk_latency = -1;
  int done_latency = -1;
  logic ilk_seen = 1'b0;
  logic done_seen = 1'b0;

  always @(posedge clk) begin
    if (latency_frame >= 0 && last_sample_cycle.exists(latency_frame)) begin
      if (ilk_active && !ilk_seen) begin
        ilk_latency = cycle - last_sample_cycle[latency_frame];
      end
      if (spot_done && !done_seen) begin
        done_latency = cycle - last_sample_cycle[latency_frame];
      end
      ilk_seen = ilk_active;
      done_seen = spot_done;
    end
  end

  task automatic measure(input int frame);
    latency_frame = frame;
    ilk_latency = -1;
    done_latency = -1;
    ilk_seen = ilk_active;
    done_seen = spot_done;
  endtask

  // SCENARIO
  int          frame_a3;
  int          frame_b1;
  int          frame_b2;
  int          frame_p;
  int          frame_l;
  logic [63:0] entry;
  int          frame_log;
  int          formed;
  logic [31:0] held_from;

  int fault_latency = -1;

  always @(posedge clk) begin
    if (glitch_cycle >= 0 && fault_latency < 0 && ilk_active) begin
      fault_latency = cycle - glitch_cycle;
    end
  end

  function automatic int ilk_latency_fault();
    return fault_latency;
  endfunction

  initial begin
    for (int stream = 0; stream < 6; stream++) begin
      cal_wdata[stream] = '0;
      for (int index = 0; index < 256; index++) begin
        if (stream >= 4) begin
          cal_table[stream][index] = {16'h4000, 16'd100};
        end else if (index == 3) begin
          cal_table[stream][index] = {16'hFFFF, 16'd0};
        end else if (index == 7) begin
          cal_table[stream][index] = {16'hFFFF, 16'hFFFF};
        end else begin
          cal_table[stream][index] = $urandom;
        end
      end
    end

    // reset
    wait_cycles(40);
    rst <= 1'b0;
    wait_cycles(4);
    check(ilk_active && ilk_cause == 6'b001000 && !spot_done && spot_index == 0, "reset state");

    // no stream yet
    cal_valid <= '1;
    plan_valid <= 1'b1;
    spot_count <= 10'd4;
    arm(0, 1'b0, "ARM refused while no stream is ok");

    // calibration tables
    for (int index = 0; index < 256; index++) begin
      cal_we <= '1;
      cal_addr <= 8'(index);
      for (int stream = 0; stream < 6; stream++) begin
        cal_wdata[stream] <= cal_table[stream][index];
      end
      @(negedge clk);
    end
    cal_we <= '0;

    // plan: spot 0 at x 100 with dose 16, spot 1 at x 120 with dose 1
    for (int spot = 0; spot < 4; spot++) begin
      case (spot)
        0: entry = plan_entry(100 * 16, 80 * 16, 24, 16);
        1: entry = plan_entry(120 * 16, 80 * 16, 24, 1);
        2: entry = plan_entry(50 * 16, 50 * 16, 24, 1000);
        default: entry = plan_entry(60 * 16, 60 * 16, 24, 1);
      endcase
      plan_we <= 1'b1;
      plan_addr <= 9'(spot);
      plan_wdata <= entry;
      @(negedge clk);
    end
    plan_we <= 1'b0;

    // streams start at channel 0
    streams_on <= 1'b1;
    fit_x <= 16'(100 * 256);
    fit_y <= 16'(80 * 256);
    after_last_sample(1, 4);
    check(stream_ok == 6'b111111, "streams ok after two firsts");

    // ARMING RULES
    test_mode <= 1'b1;
    wait_cycles(1);
    check(ilk_active && ilk_cause[4], "test mode holds the interlock at once");
    arm(0, 1'b0, "ARM refused in test mode");
    test_mode <= 1'b0;
    arm(4, 1'b0, "ARM refused with START_SPOT beyond the plan");
    plan_valid <= 1'b0;
    arm(0, 1'b0, "ARM refused with the plan invalid");
    plan_valid <= 1'b1;
    after_last_sample(frame_sent, 50);
    arm(0, 1'b1, "ARM accepted");
    check(armed && !ilk_active && ilk_cause == 6'b0 && spot_index == 0, "armed state");

    // EARLY ACK
    // The first charged frame gives D = 8 units, below the dose of 16.
    after_last_sample(frame_sent, 100);
    check(!spot_done, "spot 0 not done after one frame");
    pulse_ack();
    wait_cycles(2);
    check(ack_error_count == 16'd1 && spot_index == 0, "early ack ignored and counted");

    // SPOT DONE
    measure(frame_sent);
    after_last_sample(frame_sent, 20);
    check(spot_done && done_latency >= 0 && done_latency <= 12, $sformatf("spot_done within 12 cycles, took %0d", done_latency));
    $display("FIGURE spot_done_cycles %0d", done_latency);

    // ACK HOLD
    // The ack comes 5 cycles after the last pad sample of frame A3, so A3 must
    // still be charged to spot 0. Its fits sit at spot 0's target and arrive
    // after the ack, with spot 1 twenty strips away.
    frame_a3 = frame_sent;
    after_last_sample(frame_a3, 5);
    fit_x <= 16'(120 * 256);
    spot_ack <= 1'b1;
    wait_cycles(3);
    spot_ack <= 1'b0;
    wait_cycles(10);
    check(spot_index == 1 && !spot_done && ack_error_count == 16'd1, "ack taken after the add");

    // REPEATED ACK
    pulse_ack();
    wait_cycles(2);
    check(spot_index == 1 && ack_error_count == 16'd2, "second ack ignored and counted");

    // SPOT 1: done after B1, overdose after B2 (16 > 1 + 10)
    frame_b1 = frame_a3 + 1;
    frame_b2 = frame_a3 + 2;
    after_last_sample(frame_b1, 20);
    check(spot_done && armed && !ilk_active, "spot 1 done without overdose");
    measure(frame_b2);
    after_last_sample(frame_b2, 20);
    check(ilk_active && ilk_cause == 6'b001001 && !armed, "overdose trips and disarms");
    check(ilk_latency >= 0 && ilk_latency <= 12, $sformatf("overdose within 12 cycles, took %0d", ilk_latency));
    $display("FIGURE dose_interlock_cycles %0d", ilk_latency);

    // R3: frame A3's fits reached the tracker after the ack without a trip
    wait_cycles(400);
    check(records.exists(frame_a3), "record of frame A3");
    if (records.exists(frame_a3)) begin
      check(records[frame_a3][0][40:32] == 9'd0, "A3 record spot 0");
      check(records[frame_a3][0][46:41] == 6'd0, "A3 record no cause");
      check(records[frame_a3][0][47] == 1'b1, "A3 record spot_done");
      check(records[frame_a3][0][59:48] == 12'h249, "A3 record flags");
      check(records[frame_a3][0][63:60] == 4'd0, "A3 record top bits");
      check(records[frame_a3][1] == {widths(frame_a3)[31:16], 16'(80 * 256), widths(frame_a3)[15:0], 16'(100 * 256)}, "A3 record fits 0 and 1");
      check(records[frame_a3][2] == {widths(frame_a3)[63:48], 16'(80 * 256), widths(frame_a3)[47:32], 16'(100 * 256)}, "A3 record fits 2 and 3");
      check(records[frame_a3][3] == 64'd524288, "A3 record frame dose");
      check(records[frame_a3][4] == 64'(24 * 65536), "A3 record spot dose charged to spot 0");
    end
    check(records.exists(frame_b1) && records[frame_b1][0][40:32] == 9'd1 && records[frame_b1][4] == 64'(8 * 65536), "B1 record on spot 1");
    check(records.exists(frame_b2) && records[frame_b2][0][46:41] == 6'b001001, "B2 record shows the overdose");

    // HISTORY
    read_history(1'b1, frame_a3 % 512, entry);
    check(entry == {16'(frame_a3), 6'd0, 9'd0, 33'd524288}, $sformatf("dose history of A3 %h", entry));
    read_history(1'b0, (2 * frame_a3) % 512, entry);
    check(entry == records[frame_a3][1], "fit history of A3, first entry");
    read_history(1'b0, (2 * frame_a3 + 1) % 512, entry);
    check(entry == records[frame_a3][2], "fit history of A3, second entry");
    check(frame_count == 32'(frame_sent), "FRAME_COUNT");

    // HISTORY READ BESIDE A LOG WRITE
    // Each read is timed to meet a log write to another entry of the same memory.
    while (!u_tracker.log_stage1) begin
      @(negedge clk);
    end
    frame_log = int'(frame_count) - 1;
    read_history(1'b1, (frame_log - 1) % 512, entry);
    check(entry[63:48] == 16'(frame_log - 1) && entry[32:0] == 33'd524288, $sformatf("dose history read beside a log write %h", entry));
    read_history(1'b1, frame_log % 512, entry);
    check(entry[63:48] == 16'(frame_log) && dose_history_pointer == 9'((frame_log + 1) % 512), "dose history entry just logged");
    while (!rec_valid) begin
      @(negedge clk);
    end
    frame_log = int'(rec_word0[31:0]);
    read_history(1'b0, (2 * frame_log - 2) % 512, entry);
    check(records.exists(frame_log - 1) && entry == records[frame_log - 1][1], "fit history read beside a log write");
    check(fit_history_pointer == 9'((2 * frame_log + 2) % 512), "fit history pointer");

    // CLEAR, LAST SPOT AND DISARM
    arm(0, 1'b0, "ARM refused while a sticky cause is set");
    clear_request <= 1'b1;
    @(negedge clk);
    clear_request <= 1'b0;
    wait_cycles(2);
    check(ilk_cause == 6'b001000, "CLEAR leaves not_armed");
    // The frame that completes the last spot has its fits 3 strips off target.
    // They arrive after the ack has disarmed the monitor and still trip it. The
    // frame before the arm is as far off and is not checked.
    after_last_sample(frame_sent, 50);
    fit_x <= 16'(63 * 256);
    fit_y <= 16'(60 * 256);
    arm(3, 1'b1, "ARM at the last spot");
    frame_l = frame_sent;
    after_last_sample(frame_l, 20);
    check(spot_done, "last spot done");
    pulse_ack();
    wait_cycles(4);
    check(!armed && spot_index == 3 && !spot_done && ilk_cause == 6'b001000, "plan complete disarms and keeps the index");
    after_last_sample(frame_l, 390);
    check(ilk_cause == 6'b001010 && !armed, "fits of a frame that ended while armed are checked after the plan completes");
    check(records.exists(frame_l - 1) && records[frame_l - 1][0][46:41] == 6'b000000, "frame before the arm not checked");
    clear_request <= 1'b1;
    @(negedge clk);
    clear_request <= 1'b0;

    // POSITION TRIP
    after_last_sample(frame_sent, 50);
    arm(2, 1'b1, "ARM at spot 2");
    fit_x <= 16'(50 * 256 + 2 * 256 + 1);
    fit_y <= 16'(50 * 256);
    frame_p = frame_sent;
    after_last_sample(frame_p, 390);
    check(ilk_active && ilk_cause == 6'b001010 && !armed, "position trip beyond 2 strips");
    wait_cycles(20);
    check(records.exists(frame_p) && records[frame_p][0][46:41] == 6'b001010, "record shows its own position trip");

    // FAULT
    // An extra valid on stream 2 while armed raises the fault interlock.
    clear_request <= 1'b1;
    @(negedge clk);
    clear_request <= 1'b0;
    after_last_sample(frame_sent, 50);
    arm(2, 1'b1, "ARM before the stream fault");
    fit_x <= 16'(50 * 256);
    wait_cycles(100);
    glitch <= 1'b1;
    wait_cycles(20);
    check(ilk_active && ilk_cause == 6'b101000 && !armed && !stream_ok[2], "fault trips and disarms");
    check(ilk_latency_fault() <= 12, $sformatf("fault within 12 cycles, took %0d", ilk_latency_fault()));
    $display("FIGURE fault_interlock_cycles %0d", ilk_latency_fault());
    after_last_sample(frame_sent, 4);
    after_last_sample(frame_sent, 4);
    check(stream_ok == 6'b111111, "stream 2 ok again after two firsts");

    // The same extra valid on all six streams keeps them in lockstep, so only
    // the pattern rule can catch it.
    glitch_mask <= 6'b111111;
    glitch <= 1'b1;
    wait_cycles(6);
    check(stream_ok == 6'b000000, "a valid after a valid is a stream error");
    after_last_sample(frame_sent, 4);
    after_last_sample(frame_sent, 4);
    check(stream_ok == 6'b111111, "streams ok again after two firsts");

    // RESULT FIFO FULL
    // The sink stops in the middle of a record. That record must finish whole,
    // three more fit behind it and every further record is dropped and counted.
    while (!(res_tvalid && word_count == 2)) begin
      @(negedge clk);
    end
    res_tready <= 1'b0;
    held_from = frame_count;
    formed = 0;
    repeat (6 * 512) begin
      @(negedge clk);
      if (rec_valid) begin
        formed++;
      end
    end
    res_tready <= 1'b1;
    wait_cycles(40);
    check(formed >= 5 && drop_count == 16'(formed - 3), $sformatf("drops %0d of %0d records formed while held", drop_count, formed));
    check(word_count == 0, "records leave whole after the hold");
    for (int frame = int'(held_from) - 1; frame < int'(held_from) + 3; frame++) begin
      check(records.exists(frame), $sformatf("record %0d kept", frame));
    end
    check(!records.exists(int'(held_from) + 3), "record after the full FIFO dropped");

    // SPOT_DONE HELD UNTIL THE ACK
    // Spot 3 gets dose 8, which one frame reaches, and the next frame is negative.
    clear_request <= 1'b1;
    @(negedge clk);
    clear_request <= 1'b0;
    plan_we <= 1'b1;
    plan_addr <= 9'd3;
    plan_wdata <= plan_entry(60 * 16, 60 * 16, 24, 8);
    @(negedge clk);
    plan_we <= 1'b0;
    fit_x <= 16'(60 * 256);
    fit_y <= 16'(60 * 256);
    after_last_sample(frame_sent, 50);
    arm(3, 1'b1, "ARM at spot 3 with dose 8");
    after_last_sample(frame_sent, 20);
    check(spot_done && u_tracker.spot_dose == 48'sd524288, "spot 3 done at D = 8 units");
    pad_code <= 0;
    after_last_sample(frame_sent, 20);
    pad_code <= 1124;
    check(spot_done && armed && u_tracker.spot_dose < 48'sd524288, "spot_done stays high after a negative frame dose");

    // TEST MODE AND BIST START DISARM
    test_mode <= 1'b1;
    wait_cycles(4);
    check(!armed && ilk_cause == 6'b011000, "test mode disarms");
    test_mode <= 1'b0;
    wait_cycles(4);
    check(ilk_cause == 6'b001000, "disarmed after test mode");
    fit_x <= 16'(50 * 256);
    fit_y <= 16'(50 * 256);
    after_last_sample(frame_sent, 50);
    arm(2, 1'b1, "ARM before a BIST run");
    bist_started <= 1'b1;
    bist_busy <= 1'b1;
    @(negedge clk);
    bist_started <= 1'b0;
    wait_cycles(3);
    check(!armed && ilk_cause == 6'b011000 && frame_count < 2, "BIST start disarms and restarts the frame numbers");
    arm(2, 1'b0, "ARM refused during BIST");
    bist_busy <= 1'b0;
    wait_cycles(3);
    check(ilk_cause == 6'b001000, "disarmed after BIST");

    // SUMMARY
    wait_cycles(20);
    check(corrected > 2000, $sformatf("corrected samples checked: %0d", corrected));
    if (errors == 0) begin
      $display("PASS bsm_tracker_tb, %0d corrected samples, %0d records", corrected, records.num());
    end else begin
      $display("FAIL bsm_tracker_tb, %0d errors", errors);
    end
    $finish;
  end

endmodule
