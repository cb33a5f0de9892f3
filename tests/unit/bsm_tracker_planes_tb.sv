// Unit bench of the strip planes into the tracker: a plane's early fit and the frame after it lost on that plane.
`timescale 1ns / 1ps

module bsm_tracker_planes_tb;

  parameter int FIT_LANES = 6;

  localparam int MACROS = (FIT_LANES + 1) / 2 > 2 ? (FIT_LANES + 1) / 2 : 2;
  localparam int PLANES = 4;
  localparam int CASES = 2 * PLANES;
  localparam int CASE_FRAMES = 4;
  localparam int LEAD_FRAMES = 3;

  // CLOCK AND CYCLE COUNT
  logic clk = 1'b0;
  logic rst = 1'b1;
  int   cycle = 0;
  int   errors = 0;

  always #3.90625 clk = ~clk;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // STREAM PORTS
  logic [PLANES-1:0] in_valid = '0;
  logic [PLANES-1:0] in_first = '0;
  logic [19:0]       in_data [PLANES];
  logic              streams_on = 1'b0;

  // CALIBRATION
  logic        cal_we = 1'b0;
  logic [7:0]  cal_addr = '0;
  logic [PLANES-1:0] cal_valid = '0;

  // DESIGN SIGNALS
  logic [PLANES-1:0] port_valid;
  logic [PLANES-1:0] port_first;
  logic [PLANES-1:0] frame_end;
  logic [PLANES-1:0] stream_ok;
  logic [PLANES-1:0] corrected_valid;
  logic [PLANES-1:0] corrected_first;
  logic [PLANES-1:0] corrected_last;
  logic [7:0]        corrected_channel [PLANES];
  logic signed [23:0] corrected_data [PLANES];
  logic [PLANES-1:0] cal_fail;
  logic [MACROS-1:0] buffer_fail [PLANES];
  logic [3:0]        fit_valid;
  logic [63:0]       fit_mean;
  logic [63:0]       fit_width;
  logic [11:0]       fit_flags;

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

  // DESIGN
  for (genvar plane = 0; plane < PLANES; plane++) begin : g_plane
    logic                    frame_ready;
    logic                    frame_bank;
    logic                    read_request;
    logic                    read_bank;
    logic [6:0]              read_group;
    logic                    read_stall;
    logic [24*FIT_LANES-1:0] lane_data;

    bsm_correction u_correction (
      .clk(clk),
      .rst(rst),
      .scan_en(1'b0),
      .in_valid(in_valid[plane]),
      .in_first(in_first[plane]),
      .in_data(in_data[plane]),
      .ignore(1'b0),
      .table_valid(cal_valid[plane]),
      .stream_ref_valid(port_valid[0]),
      .stream_ref_first(port_first[0]),
      .port_valid(port_valid[plane]),
      .port_first(port_first[plane]),
      .frame_end(frame_end[plane]),
      .stream_ok(stream_ok[plane]),
      .out_valid(corrected_valid[plane]),
      .out_first(corrected_first[plane]),
      .out_last(corrected_last[plane]),
      .out_channel(corrected_channel[plane]),
      .out_data(corrected_data[plane]),
      .cal_we(cal_we),
      .cal_addr(cal_addr),
      .cal_wdata({16'h4000, 16'd0}),
      .bist_run(1'b0),
      .bist_men(1'b0),
      .bist_wen(1'b0),
      .bist_ren(1'b0),
      .bist_addr(9'd0),
      .bist_data(1'b0),
      .bist_expect(1'b0),
      .bist_clear(1'b0),
      .bist_fail(cal_fail[plane])
    );

    bsm_frame_buffer #(
      .FIT_LANES(FIT_LANES)
    ) u_frame_buffer (
      .clk(clk),
      .rst(rst),
      .scan_en(1'b0),
      .in_valid(corrected_valid[plane]),
      .in_first(corrected_first[plane]),
      .in_last(corrected_last[plane]),
      .in_channel(corrected_channel[plane]),
      .in_data(corrected_data[plane]),
      .frame_ready(frame_ready),
      .frame_bank(frame_bank),
      .read_request(read_request),
      .read_bank(read_bank),
      .read_group(read_group),
      .read_stall(read_stall),
      .lane_data(lane_data),
      .bist_run(1'b0),
      .bist_men(1'b0),
      .bist_wen(1'b0),
      .bist_ren(1'b0),
      .bist_addr(9'd0),
      .bist_data(1'b0),
      .bist_expect(1'b0),
      .bist_clear(1'b0),
      .bist_fail(buffer_fail[plane])
    );

    bsm_fit_engine #(
      .FIT_LANES(FIT_LANES)
    ) u_fit_engine (
      .clk(clk),
      .rst(rst),
      .scan_en(1'b0),
      .frame_ready(frame_ready),
      .frame_bank(frame_bank),
      .read_request(read_request),
      .read_bank(read_bank),
      .read_group(read_group),
      .read_stall(read_stall),
      .lane_data(lane_data),
      .beam_on_threshold(32'd65536),
      .start_width(16'h0400),
      .fit_valid(fit_valid[plane]),
      .fit_mean(fit_mean[16*plane +: 16]),
      .fit_width(fit_width[16*plane +: 16]),
      .fit_flags(fit_flags[3*plane +: 3])
    );
  end

  bsm_tracker u_tracker (
    .clk(clk),
    .rst(rst),
    .scan_en(1'b0),
    .frame_end(frame_end[0]),
    .dose_valid(1'b0),
    .dose_value(33'sd0),
    .fit_valid(fit_valid),
    .fit_mean(fit_mean),
    .fit_width(fit_width),
    .fit_flags(fit_flags),
    .spot_ack(1'b0),
    .ilk_active(ilk_active),
    .ilk_cause(ilk_cause),
    .spot_done(spot_done),
    .spot_index(spot_index),
    .position_tolerance(12'h0A0),
    .overdose_margin(32'd0),
    .start_spot(9'd0),
    .spot_count(10'd0),
    .cal_valid(6'b111111),
    .plan_valid(1'b0),
    .stream_ok({2'b11, stream_ok}),
    .test_mode(1'b0),
    .bist_busy(1'b0),
    .bist_started(1'b0),
    .arm_request(1'b0),
    .clear_request(1'b0),
    .arm_ok(arm_ok),
    .arm_refused(arm_refused),
    .armed(armed),
    .plan_we(1'b0),
    .plan_addr(9'd0),
    .plan_wdata(64'd0),
    .hist_re(1'b0),
    .hist_sel(1'b0),
    .hist_addr(9'd0),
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

  // CHECK HELPER
  task automatic check(input bit condition, input string what);
    if (!condition) begin
      $display("FAIL cycle %0d: %s", cycle, what);
      errors++;
    end
  endtask

  // STREAM SOURCE
  // Four strip streams in lockstep, a sample every other cycle, each frame a
  // Gaussian beam of 3 strips at strip 120. Case c takes frames LEAD_FRAMES +
  // 4c to 4c + 3: in its first frame the beam is off on plane c mod 4, and
  // in the next frame that plane's channel 0 comes without its first (cases
  // 0 to 3) or without its valid (cases 4 to 7).
  int frame_sent = 0;
  int channel = 0;
  bit phase = 1'b0;
  int beam [256];

  initial begin
    for (int strip = 0; strip < 256; strip++) begin
      real offset;
      offset = (real'(strip) + 0.5 - 120.0) / 3.0;
      beam[strip] = int'(20000.0 * $exp(-0.5 * offset * offset));
    end
    for (int plane = 0; plane < PLANES; plane++) begin
      in_data[plane] = '0;
    end
  end

  function automatic int case_of(input int frame);
    return (frame - LEAD_FRAMES) / CASE_FRAMES;
  endfunction

  function automatic int step_of(input int frame);
    return (frame - LEAD_FRAMES) % CASE_FRAMES;
  endfunction

  function automatic bit in_case(input int frame);
    return frame >= LEAD_FRAMES && case_of(frame) < CASES;
  endfunction

  always @(negedge clk) begin
    if (streams_on) begin
      phase <= !phase;
      if (!phase) begin
        for (int plane = 0; plane < PLANES; plane++) begin
          bit beam_off;
          bit broken;
          beam_off = in_case(frame_sent) && step_of(frame_sent) == 0 && case_of(frame_sent) % PLANES == plane;
          broken = in_case(frame_sent) && step_of(frame_sent) == 1 && case_of(frame_sent) % PLANES == plane && channel == 0;
          in_valid[plane] <= !(broken && case_of(frame_sent) >= PLANES);
          in_first[plane] <= channel == 0 && !broken;
          in_data[plane] <= beam_off ? 20'd0 : 20'(beam[channel]);
        end
        if (channel == 255) begin
          frame_sent <= frame_sent + 1;
          channel <= 0;
        end else begin
          channel <= channel + 1;
        end
      end else begin
        in_valid <= '0;
        in_first <= '0;
      end
    end else begin
      in_valid <= '0;
      in_first <= '0;
    end
  end

  // RECORD SINK
  // A record whose flags show the beam off on one plane alone is the record
  // of that case's first frame.
  int beam_off_records [PLANES];
  int records = 0;

  initial begin
    for (int plane = 0; plane < PLANES; plane++) begin
      beam_off_records[plane] = 0;
    end
  end

  always @(posedge clk) begin
    if (!rst && rec_valid) begin
      logic [3:0] beam_on;
      records++;
      for (int plane = 0; plane < PLANES; plane++) begin
        beam_on[plane] = rec_word0[48 + 3 * plane];
      end
      for (int plane = 0; plane < PLANES; plane++) begin
        if (beam_on == ~(4'b1 << plane)) begin
          beam_off_records[plane]++;
        end
      end
      check(beam_on == 4'b1111 || $countones(beam_on) == 3, $sformatf("record of frame %0d with beam_on %b", rec_word0[31:0], beam_on));
    end
  end

  // EARLIEST FIT
  int fit_after_end = -1;
  int last_end = 0;
  int earliest = 1 << 30;

  always @(posedge clk) begin
    if (!rst && frame_end[0]) begin
      last_end = cycle;
    end
    if (!rst && fit_valid != 4'b0 && cycle - last_end < earliest) begin
      earliest = cycle - last_end;
    end
  end

  // SCENARIO
  initial begin
    wait_cycles(20);
    rst <= 1'b0;
    wait_cycles(4);

    for (int index = 0; index < 256; index++) begin
      cal_we <= 1'b1;
      cal_addr <= 8'(index);
      @(negedge clk);
    end
    cal_we <= 1'b0;
    cal_valid <= '1;
    wait_cycles(4);

    streams_on <= 1'b1;
    while (frame_sent < LEAD_FRAMES + CASES * CASE_FRAMES + 1) begin
      @(negedge clk);
    end
    wait_cycles(600);

    for (int plane = 0; plane < PLANES; plane++) begin
      check(beam_off_records[plane] == 2, $sformatf("L = %0d: %0d records of a frame with the beam off on plane %0d, expected 2",
                                                    FIT_LANES, beam_off_records[plane], plane));
    end
    $display("L = %0d: %0d records, earliest fit %0d cycles after a frame end", FIT_LANES, records, earliest);

    if (errors == 0) begin
      $display("PASS bsm_tracker_planes_tb L = %0d", FIT_LANES);
    end else begin
      $display("FAIL bsm_tracker_planes_tb L = %0d, %0d errors", FIT_LANES, errors);
    end
    $finish;
  end

  task automatic wait_cycles(input int count);
    repeat (count) @(negedge clk);
  endtask

endmodule
