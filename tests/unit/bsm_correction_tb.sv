// Unit bench of the six stream corrections: corrected samples, frame admission and stream supervision.
`timescale 1ns / 1ps

module bsm_correction_tb;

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
  logic        ignore = 1'b0;

  // CALIBRATION
  logic [5:0]  table_valid = '0;
  logic [5:0]  cal_we = '0;
  logic [7:0]  cal_addr = '0;
  logic [31:0] cal_wdata [6];
  logic [31:0] cal_table [6][256];

  // DESIGN OUTPUTS
  logic [5:0]         port_valid;
  logic [5:0]         port_first;
  logic [5:0]         frame_end;
  logic [5:0]         stream_ok;
  logic [5:0]         out_valid;
  logic [5:0]         out_first;
  logic [5:0]         out_last;
  logic [7:0]         out_channel [6];
  logic signed [23:0] out_data [6];
  logic [5:0]         cal_fail;

  // DESIGN
  for (genvar stream = 0; stream < 6; stream++) begin : g_stream
    bsm_correction u_correction (
      .clk(clk),
      .rst(rst),
      .scan_en(1'b0),
      .in_valid(in_valid[stream]),
      .in_first(in_first[stream]),
      .in_data(in_data[stream]),
      .ignore(ignore),
      .table_valid(table_valid[stream]),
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

  // CHECK HELPER
  // Only the first failures are printed, since a broken valid fails in every cycle.
  task automatic check(input bit condition, input string what);
    if (!condition) begin
      if (errors < 20) begin
        $display("FAIL cycle %0d: %s", cycle, what);
      end
      errors++;
    end
  endtask

  // STREAM SOURCE
  // Six streams in lockstep, a sample every other cycle, channel 0 with first.
  logic       streams_on = 1'b0;
  bit         phase = 1'b0;
  int         channel = 0;
  bit         drop_first = 1'b0;      // the next channel 0 goes without first on every stream
  bit         glitch = 1'b0;          // one extra valid in the next gap on the streams of glitch_mask
  logic [5:0] glitch_mask = '0;

  initial begin
    for (int stream = 0; stream < 6; stream++) begin
      in_data[stream] = '0;
      cal_wdata[stream] = '0;
    end
  end

  always @(negedge clk) begin
    if (streams_on) begin
      phase <= !phase;
      if (!phase) begin
        in_valid <= '1;
        in_first <= (channel == 0 && !drop_first) ? '1 : '0;
        if (channel == 0) begin
          drop_first <= 1'b0;
        end
        for (int stream = 0; stream < 6; stream++) begin
          case (channel % 16)
            3: in_data[stream] <= 20'hFFFFF;
            7: in_data[stream] <= 20'h00000;
            default: in_data[stream] <= 20'($urandom);
          endcase
        end
        channel <= (channel + 1) % 256;
      end else begin
        in_valid <= glitch ? glitch_mask : 6'b0;
        in_first <= '0;
        glitch <= 1'b0;
      end
    end else begin
      in_valid <= '0;
      in_first <= '0;
    end
  end

  // REFERENCE MODEL, CORRECTED SAMPLES
  // A frame runs from a sample with first to its 256th sample, and samples
  // outside a frame give nothing. Reset and the ignore input end a frame.
  // Each sample of a frame gives one corrected sample six cycles after it
  // enters the port register (port 1, transport 2, subtract 1, multiply 2),
  // and out_valid is low in every other cycle. A sample that enters within 8
  // cycles of a change of its table's valid bit may read either value.
  typedef struct {
    logic [7:0]         channel;
    logic signed [23:0] data;
    int                 entered;        // cycle in which the sample entered the port register
  } expected_t;

  expected_t expected [int];          // stream * 2^24 + due cycle
  bit        frame_end_due [int];
  int        frame_channel [6];
  int        valid_changed [6];
  int        corrected = 0;
  int        frame_ends = 0;

  initial begin
    for (int stream = 0; stream < 6; stream++) begin
      frame_channel[stream] = -1;
      valid_changed[stream] = -100;
    end
  end

  function automatic int key(input int stream, input int due);
    return stream * (1 << 24) + due;
  endfunction

  function automatic logic signed [23:0] corrected_value(input int stream, input int sample_channel, input logic [19:0] data);
    longint difference;
    difference = longint'(data) - longint'(cal_table[stream][sample_channel][15:0]);
    return 24'((difference * longint'(cal_table[stream][sample_channel][31:16])) >>> 14);
  endfunction

  function automatic bit near_change(input int stream, input int entered);
    return entered - valid_changed[stream] <= 8 && valid_changed[stream] - entered <= 8;
  endfunction

  function automatic void drop_in_flight();
    int samples [$];
    int ends [$];
    foreach (expected[index]) begin
      if (index % (1 << 24) > cycle) begin
        samples.push_back(index);
      end
    end
    foreach (frame_end_due[index]) begin
      if (index % (1 << 24) > cycle) begin
        ends.push_back(index);
      end
    end
    foreach (samples[index]) begin
      expected.delete(samples[index]);
    end
    foreach (ends[index]) begin
      frame_end_due.delete(ends[index]);
    end
  endfunction

  task automatic check_outputs(input int stream);
    expected_t sample;
    string     name;
    name = $sformatf("stream %0d", stream);
    if (expected.exists(key(stream, cycle))) begin
      sample = expected[key(stream, cycle)];
      expected.delete(key(stream, cycle));
      check(out_valid[stream], $sformatf("%s corrected sample of channel %0d missing", name, sample.channel));
      if (out_valid[stream]) begin
        check(out_channel[stream] == sample.channel, $sformatf("%s channel %0d, expected %0d", name, out_channel[stream], sample.channel));
        check(out_first[stream] == (sample.channel == 8'd0), $sformatf("%s first on channel %0d", name, sample.channel));
        check(out_last[stream] == (sample.channel == 8'd255), $sformatf("%s last on channel %0d", name, sample.channel));
        check(out_data[stream] == sample.data || (near_change(stream, sample.entered) && out_data[stream] == 24'sd0), $sformatf("%s channel %0d corrected %0d, expected %0d", name, sample.channel, out_data[stream], sample.data));
        corrected++;
      end
    end else begin
      check(!out_valid[stream], $sformatf("%s corrected sample without a sample of a frame (channel %0d, first %0d, last %0d)", name, out_channel[stream], out_first[stream], out_last[stream]));
    end
    if (frame_end_due.exists(key(stream, cycle))) begin
      frame_end_due.delete(key(stream, cycle));
      check(frame_end[stream], $sformatf("%s frame end missing", name));
      frame_ends++;
    end else begin
      check(!frame_end[stream], $sformatf("%s frame end outside channel 255 of a frame", name));
    end
  endtask

  always @(posedge clk) begin
    // outputs of the last cycle, once the power-up reset has been taken
    if (cycle >= 2) begin
      for (int stream = 0; stream < 6; stream++) begin
        check_outputs(stream);
      end
    end

    // samples entering the port register
    for (int stream = 0; stream < 6; stream++) begin
      if (rst) begin
        frame_channel[stream] = -1;
      end else if (ignore) begin
        frame_channel[stream] = -1;
      end else if (in_valid[stream]) begin
        int        sample_channel;
        expected_t sample;
        if (in_first[stream]) begin
          sample_channel = 0;
        end else if (frame_channel[stream] >= 0) begin
          sample_channel = frame_channel[stream] + 1;
        end else begin
          sample_channel = -1;
        end
        if (sample_channel >= 0) begin
          sample.channel = 8'(sample_channel);
          sample.entered = cycle;
          if (table_valid[stream] || near_change(stream, cycle)) begin
            sample.data = corrected_value(stream, sample_channel, in_data[stream]);
          end else begin
            sample.data = 24'sd0;
          end
          expected[key(stream, cycle + 6)] = sample;
          if (sample_channel == 255) begin
            frame_end_due[key(stream, cycle + 1)] = 1'b1;
          end
        end
        frame_channel[stream] = (sample_channel == 255) ? -1 : sample_channel;
      end
    end

    // reset clears every sample in flight
    if (rst) begin
      drop_in_flight();
    end
  end

  // REFERENCE MODEL, STREAM SUPERVISION
  // The checker starts at a valid first, then expects the lockstep pattern, and
  // a stream is ok from the second first on until an error. stream_ok is
  // compared once the model has held its value for three cycles.
  bit   running [6];
  bit   ok_model [6];
  int   ok_changed [6];
  bit   previous_valid [6];
  int   last_channel [6];

  initial begin
    for (int stream = 0; stream < 6; stream++) begin
      running[stream] = 1'b0;
      ok_model[stream] = 1'b0;
      ok_changed[stream] = 0;
      previous_valid[stream] = 1'b0;
      last_channel[stream] = 0;
    end
  end

  always @(posedge clk) begin
    for (int stream = 0; stream < 6; stream++) begin
      bit error;
      bit ok_next;
      if (cycle >= 2 && cycle - ok_changed[stream] >= 3) begin
        check(stream_ok[stream] == ok_model[stream], $sformatf("stream %0d ok %0d, expected %0d", stream, stream_ok[stream], ok_model[stream]));
      end
      ok_next = ok_model[stream];
      if (rst) begin
        running[stream] = 1'b0;
        ok_next = 1'b0;
        previous_valid[stream] = 1'b0;
      end else begin
        error = in_valid[stream] == previous_valid[stream];
        error |= in_first[stream] && !in_valid[stream];
        error |= in_valid[stream] && (in_first[stream] != (last_channel[stream] == 255));
        error |= stream > 0 && (in_valid[stream] != in_valid[0] || in_first[stream] != in_first[0]);
        if (running[stream] && error) begin
          running[stream] = 1'b0;
          ok_next = 1'b0;
        end else if (in_valid[stream] && in_first[stream]) begin
          ok_next = running[stream];
          running[stream] = 1'b1;
        end
        previous_valid[stream] = in_valid[stream];
        if (in_valid[stream]) begin
          last_channel[stream] = in_first[stream] ? 0 : (last_channel[stream] + 1) % 256;
        end
      end
      if (ok_next != ok_model[stream]) begin
        ok_model[stream] = ok_next;
        ok_changed[stream] = cycle;
      end
    end
  end

  // DRIVER TASKS
  task automatic wait_cycles(input int count);
    repeat (count) @(negedge clk);
  endtask

  // Returns at the falling edge that drives the sample of 'target' on every stream.
  task automatic wait_channel(input int target);
    @(negedge clk);
    while (!(streams_on && !phase && channel == target)) begin
      @(negedge clk);
    end
  endtask

  task automatic set_table_valid(input int stream, input bit value);
    table_valid[stream] <= value;
    valid_changed[stream] = cycle;
  endtask

  task automatic write_table(input logic [5:0] streams);
    for (int index = 0; index < 256; index++) begin
      cal_we <= streams;
      cal_addr <= 8'(index);
      for (int stream = 0; stream < 6; stream++) begin
        if (streams[stream]) begin
          cal_wdata[stream] <= cal_table[stream][index];
        end
      end
      @(negedge clk);
    end
    cal_we <= '0;
  endtask

  task automatic new_table(input int stream);
    for (int index = 0; index < 256; index++) begin
      if (index == 3) begin
        cal_table[stream][index] = {16'hFFFF, 16'd0};
      end else if (index == 7) begin
        cal_table[stream][index] = {16'hFFFF, 16'hFFFF};
      end else begin
        cal_table[stream][index] = $urandom;
      end
    end
  endtask

  // SCENARIO
  initial begin
    for (int stream = 0; stream < 6; stream++) begin
      new_table(stream);
    end

    // power-up reset, then nothing at the port
    wait_cycles(40);
    rst <= 1'b0;
    wait_cycles(20);

    // tables, stream 5's left invalid
    write_table(6'b111111);
    wait_cycles(2);
    for (int stream = 0; stream < 5; stream++) begin
      set_table_valid(stream, 1'b1);
    end
    wait_cycles(4);

    // FRAMES
    streams_on <= 1'b1;
    wait_channel(0);
    check(stream_ok == 6'b000000, "streams not ok before the first");
    wait_channel(0);
    wait_channel(0);
    wait_channel(4);
    check(stream_ok == 6'b111111, "streams ok at the second first");

    // TABLE VALID IN MID-FRAME
    wait_channel(100);
    set_table_valid(5, 1'b1);

    // TABLE WRITE WHILE STREAMING
    // Stream 3 reads 0 while its table is rewritten.
    wait_channel(100);
    set_table_valid(3, 1'b0);
    wait_cycles(2);
    new_table(3);
    write_table(6'b001000);
    wait_cycles(2);
    set_table_valid(3, 1'b1);

    // MISSING FIRST
    // Every stream drops the first of one frame and stays in lockstep. The
    // 256 samples up to the next first belong to no frame.
    wait_channel(200);
    drop_first <= 1'b1;
    wait_channel(10);
    check(stream_ok == 6'b000000, "a missing first is an error");
    wait_channel(0);
    wait_channel(0);
    wait_channel(4);
    check(stream_ok == 6'b111111, "streams ok again after two firsts");

    // EXTRA VALID ON STREAM 2
    // Stream 2 counts one sample more, ends its frame a sample early and gives
    // nothing for the sample that the others take as channel 255.
    wait_channel(50);
    glitch_mask <= 6'b000100;
    glitch <= 1'b1;
    wait_channel(60);
    check(stream_ok == 6'b111011, "extra valid is an error of stream 2 alone");
    wait_channel(0);
    wait_channel(0);
    wait_channel(4);
    check(stream_ok == 6'b111111, "stream 2 ok again after two firsts");

    // PAUSE IN MID-FRAME
    // The frame goes on after the pause, counted from its first.
    wait_channel(30);
    streams_on <= 1'b0;
    wait_cycles(37);
    streams_on <= 1'b1;
    wait_channel(40);
    check(stream_ok == 6'b000000, "a pause is an error");
    wait_channel(0);
    wait_channel(0);
    wait_channel(4);
    check(stream_ok == 6'b111111, "streams ok again after the pause");

    // IGNORED SAMPLES
    // The ignore input cuts the frame, and the samples after it wait for a first.
    wait_channel(60);
    ignore <= 1'b1;
    wait_channel(120);
    wait_channel(120);
    ignore <= 1'b0;
    check(stream_ok == 6'b111111, "the checkers run while samples are ignored");
    wait_channel(0);
    wait_channel(0);

    // RESET IN MID-TRAFFIC
    // Samples in flight are lost, and the rest of the frame is not taken.
    wait_channel(90);
    rst <= 1'b1;
    wait_cycles(32);
    rst <= 1'b0;
    wait_channel(0);
    wait_channel(0);
    wait_channel(4);
    check(stream_ok == 6'b111111, "streams ok after the reset and two firsts");

    // SUMMARY
    wait_cycles(20);
    streams_on <= 1'b0;
    wait_cycles(20);
    check(expected.num() == 0, $sformatf("%0d corrected samples never seen", expected.num()));
    check(corrected > 15000, $sformatf("corrected samples checked: %0d", corrected));
    if (errors == 0) begin
      $display("PASS bsm_correction_tb, %0d corrected samples, %0d frame ends", corrected, frame_ends);
    end else begin
      $display("FAIL bsm_correction_tb, %0d errors", errors);
    end
    $finish;
  end

endmodule
