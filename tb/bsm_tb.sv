`timescale 1ns/1ps

module bsm_tb;

  import bsm_tb_pkg::*;

  localparam int RING = 256;          // frames kept for record checks
  localparam int NO_CYCLE = -1000000;

  // RUN SETTINGS
  string test_name;
  int    seed;
  real   period_ns;
  int    watchdog_cycles;

  // CLOCKS
  logic clk;
  logic tck;
  bit   tck_running;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 7.8125;
    clk = 1'b0;
    forever begin
      #(period_ns / 2.0);
      clk = 1'b1;
      #(period_ns / 2.0);
      clk = 1'b0;
    end
  end

  initial begin
    tck = 1'b0;
    tck_running = 1'b1;
    #13.7;
    forever begin
      #25.0;
      if (tck_running)
        tck = 1'b1;
      #25.0;
      tck = 1'b0;
    end
  end

  // DESIGN PORTS
  logic        rst_n;
  logic [5:0]  cs_valid;
  logic [5:0]  cs_first;
  logic [19:0] cs_data [6];
  logic        pkt_in_tvalid;
  logic        pkt_in_tready;
  logic [31:0] pkt_in_tdata;
  logic        pkt_in_tlast;
  logic        pkt_out_tvalid;
  logic        pkt_out_tready;
  logic [31:0] pkt_out_tdata;
  logic        pkt_out_tlast;
  logic        res_tvalid;
  logic        res_tready;
  logic [63:0] res_tdata;
  logic        res_tlast;
  logic        ilk_active;
  logic [5:0]  ilk_cause;
  logic        spot_done;
  logic [8:0]  spot_index;
  logic        spot_ack;
  logic [15:0] scan_in;
  logic [15:0] scan_out;
  logic        scan_en;
  logic        tms;
  logic        tdi;
  logic        tdo;
  logic        trst_n;

  bsm dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .cs0_valid      (cs_valid[0]),
    .cs0_first      (cs_first[0]),
    .cs0_data       (cs_data[0]),
    .cs1_valid      (cs_valid[1]),
    .cs1_first      (cs_first[1]),
    .cs1_data       (cs_data[1]),
    .cs2_valid      (cs_valid[2]),
    .cs2_first      (cs_first[2]),
    .cs2_data       (cs_data[2]),
    .cs3_valid      (cs_valid[3]),
    .cs3_first      (cs_first[3]),
    .cs3_data       (cs_data[3]),
    .cs4_valid      (cs_valid[4]),
    .cs4_first      (cs_first[4]),
    .cs4_data       (cs_data[4]),
    .cs5_valid      (cs_valid[5]),
    .cs5_first      (cs_first[5]),
    .cs5_data       (cs_data[5]),
    .pkt_in_tvalid  (pkt_in_tvalid),
    .pkt_in_tready  (pkt_in_tready),
    .pkt_in_tdata   (pkt_in_tdata),
    .pkt_in_tlast   (pkt_in_tlast),
    .pkt_out_tvalid (pkt_out_tvalid),
    .pkt_out_tready (pkt_out_tready),
    .pkt_out_tdata  (pkt_out_tdata),
    .pkt_out_tlast  (pkt_out_tlast),
    .res_tvalid     (res_tvalid),
    .res_tready     (res_tready),
    .res_tdata      (res_tdata),
    .res_tlast      (res_tlast),
    .ilk_active     (ilk_active),
    .ilk_cause      (ilk_cause),
    .spot_done      (spot_done),
    .spot_index     (spot_index),
    .spot_ack       (spot_ack),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .scan_en        (scan_en),
    .tck            (tck),
    .tms            (tms),
    .tdi            (tdi),
    .tdo            (tdo),
    .trst_n         (trst_n)
  );

  // CYCLE COUNT AND SAMPLE POINT
  // Inputs change on the falling edge of clk. Outputs are sampled a quarter period later, when
  // they hold what the design sees at the next rising edge.
  int   cycle;
  event sample_point;

  initial cycle = 0;

  always @(posedge clk)
    cycle <= cycle + 1;

  always @(negedge clk) begin
    #(period_ns / 4.0);
    monitor_cycle();
    -> sample_point;
  end

  // REPORTING
  int    failures;
  int    failures_printed;
  int    checks;
  string group_name;
  int    group_failures;
  int    group_checks;
  int    group_first_cycle;

  function automatic void fail(string message);
    failures++;
    failures_printed++;
    group_failures++;
    $display("BENCH FAIL [%s] %s (cycle %0d)", group_name, message, cycle);
    if (failures_printed >= 40) begin
      $display("BENCH FAIL stopped after %0d failures", failures);
      $finish;
    end
  endfunction

  // Repeated failures of one kind are counted in full but printed three times.
  int repeat_count [string];

  function automatic void fail_repeated(string kind, string message);
    if (!repeat_count.exists(kind))
      repeat_count[kind] = 0;
    repeat_count[kind]++;
    if (repeat_count[kind] <= 3)
      fail(message);
    else begin
      failures++;
      group_failures++;
    end
  endfunction

  function automatic void report_repeated();
    foreach (repeat_count[kind])
      if (repeat_count[kind] > 3)
        $display("BENCH FAIL %s: %0d times in all", kind, repeat_count[kind]);
  endfunction

  function automatic void check(bit condition, string message);
    checks++;
    group_checks++;
    if (!condition)
      fail(message);
  endfunction

  function automatic void close_group();
    if (group_name != "" && group_name != "setup")
      $display("group %-28s %s, %0d checks, cycles %0d to %0d", group_name,
               group_failures == 0 ? "ok" : "FAILED", group_checks, group_first_cycle, cycle);
  endfunction

  function automatic void group(string name);
    close_group();
    group_name = name;
    group_failures = 0;
    group_checks = 0;
    group_first_cycle = cycle;
  endfunction

  // RANDOM NUMBERS
  // Processes that draw in the same time step keep their own generators, so that the order in
  // which a simulator runs them cannot change the stimulus.
  bit [31:0] random_state;            // test sequences
  bit [31:0] noise_state;             // frame generation
  bit [31:0] idle_state;              // data between samples and the random start
  bit [31:0] gap_state;               // packet gaps

  // Each generator is stepped by its own function. Verilator lost the write-back of an inout
  // argument that named a module variable, so no generator passes its state as an argument.
  function automatic bit [31:0] xorshift(bit [31:0] state);
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state;
  endfunction

  function automatic bit [31:0] random_word();
    random_state = xorshift(random_state);
    return random_state;
  endfunction

  function automatic bit [31:0] noise_word();
    noise_state = xorshift(noise_state);
    return noise_state;
  endfunction

  function automatic bit [31:0] idle_word();
    idle_state = xorshift(idle_state);
    return idle_state;
  endfunction

  function automatic bit [31:0] gap_word();
    gap_state = xorshift(gap_state);
    return gap_state;
  endfunction

  function automatic int random_range(int low, int high);
    bit [31:0] span;
    span = 32'(high - low + 1);
    return low + int'(random_word() % span);
  endfunction

  function automatic int noise_value(int spread);
    bit [31:0] span;
    int        sum;
    if (spread <= 0)
      return 0;
    span = 32'(2 * spread + 1);
    sum = 0;
    for (int i = 0; i < 3; i++)
      sum += int'(noise_word() % span) - spread;
    return sum;
  endfunction

  // TABLES SENT AND HELD
  bit [15:0] cal_pedestal [6][256];   // next table to load
  bit [15:0] cal_gain     [6][256];
  bit [15:0] held_pedestal [6][256];  // contents of the design's table
  bit [15:0] held_gain     [6][256];
  bit        held_cal_known [6];
  bit [63:0] plan_entry [512];        // next plan to load
  bit [63:0] held_plan [512];
  bit        held_plan_known;

  // MODEL STATE
  int        epoch;
  bit        model_armed;
  int        model_spot;
  longint    model_dose;
  bit        model_done;
  bit [5:0]  model_sticky;
  bit        model_cal_valid [6];
  bit        model_plan_valid;
  int        model_spot_count;
  bit        model_spot_count_known;
  int        model_error_count;
  int        model_ack_errors;
  bit        model_ack_known;
  int        model_frames_ended;
  bit        model_frames_known;      // no BIST run has met running streams since reset
  int        model_records_formed;
  int        model_drops;
  bit        model_drops_known;
  bit        model_uncertain;         // spot and dose state no longer predictable until arm or reset
  bit        epoch_clean;             // no stream error injected since reset
  bit [31:0] reg_threshold;
  bit [31:0] reg_tolerance;
  bit [31:0] reg_margin;
  bit [31:0] reg_start_width;
  bit [31:0] reg_start_spot;
  bit        bist_active;
  bit        bist_start_uncertain;    // a BIST run may be starting or ending
  bit        test_mode_model;
  int        last_end_cycle;
  int        fit_trip_window_end;
  int        dose_trip_end_cycle;
  int        fit_trip_end_cycle;
  int        fault_error_cycle;
  int        worst_dose_latency;
  int        worst_fit_latency;
  int        worst_fault_latency;
  int        fits_compared;           // fits held against a known beam
  int        fits_exact;              // fits compared code for code with the fit method
  int        fit_lanes;               // lanes of the top, for the window alignment of the fit method
  real       worst_mean_error;
  real       worst_width_error;
  int        doses_compared;          // frame doses compared exactly

  // FRAME EXPECTATIONS
  int        frame_number_of [RING];
  int        frame_epoch_of [RING];
  int        frame_end_cycle [RING];
  longint    frame_dose [RING];
  bit        frame_dose_known [RING];
  longint    frame_s0 [RING][4];
  longint    frame_threshold [RING];
  real       frame_mean [RING][4];
  real       frame_width [RING][4];
  int        frame_fit_mode [RING][4];   // 0 normal, 1 free, 2 no beam, 3 wide
  bit [1:0]  frame_trip_must [RING][4];  // {width, position}
  bit [1:0]  frame_trip_may [RING][4];
  bit        frame_plane_known [RING][4];
  int        frame_spot [RING];
  bit        frame_spot_known [RING];
  bit        frame_charged [RING];
  bit        frame_dose_after_either [RING];
  longint    frame_dose_after [RING];
  bit        frame_done_after [RING];
  bit        frame_done_known [RING];
  bit [5:0]  frame_cause [RING];
  bit [5:0]  frame_cause_mask [RING];
  bit [34:0] frame_fit_code [RING][4];   // {flags, width, mean} by the fit method
  bit        frame_fit_exact [RING][4];

  // HISTORY EXPECTATIONS
  bit [63:0] dose_history [512];
  bit [63:0] dose_history_mask [512];
  int        fit_history_frame [512];   // frame whose fit words the entry holds, -1 unknown
  int        fit_history_epoch [512];
  logic [63:0] fit_history_word [512];
  bit        fit_history_word_known [512];
  int        fit_history_pending_frame;
  event      frame_ended;

  // SCENE
  bit        beam_present [4];
  real       beam_mean [4];
  real       beam_width [4];
  real       beam_peak [4];
  bit        second_present [4];
  real       second_mean [4];
  real       second_width [4];
  real       second_peak [4];
  int        outlier_strip [4];
  int        outlier_value [4];
  int        negative_edges [4];        // corrected value put on strips 0 and 255, 0 for none
  int        fit_mode [4];              // 0 normal, 1 free, 3 wide
  bit [1:0]  trip_must [4];
  bit [1:0]  trip_may [4];
  int        strip_noise;
  int        pad_noise;
  real       pad_level [2];             // mean corrected value of a pad channel
  int        pad_flat [2];              // every pad channel reads this corrected value, -1 for none
  real       pad_center;
  real       pad_width;
  int        force_code [6];            // every channel gets this code, -1 for none
  bit        follow_plan;
  real       follow_offset [4];
  real       follow_width;
  real       follow_peak;

  // SAMPLES OF THE CURRENT FRAME
  int        sample_code [6][256];
  int        sample_value [6][256];

  // STREAM DRIVER STATE
  bit        stream_run;
  bit        stream_active;
  bit        stream_phase;
  int        stream_channel;
  int        stream_frame;
  int        stream_frames_counted;
  int        pending_end_cycle;
  int        pending_end_frame;
  int        pending_end_epoch;
  int        stream_start_cycle;
  bit        inject_stop5;
  int        inject_drop_stream;
  int        inject_drop_channel;
  bit        inject_slip;
  bit        slip_first_pending;
  int        inject_first_stream;
  int        injected_error_cycle;
  int        inject_late_channel;     // this channel comes one cycle late on every stream, -1 for none
  bit        late_sample_pending;
  int        inject_gap_first_channel; // first without valid on every stream after this channel, -1 for none
  bit        injected_error_handled;

  // RESET BOOKKEEPING
  int        rst_fall_cycle;
  int        rst_rise_cycle;          // falling edge at which rst_n went high
  bit        bench_started;
  bit        random_inputs;           // the random start drives the inputs itself
  bit [3:0]  ir_held;                 // instruction in the IR, which takes it on the falling edge of tck
  int        scan_mode_cycle;         // cycle in which the IR took SCAN_MODE
  int        hold_fall_cycle;         // cycle in which test_mode fell and the last scan-exit hold began
  int        hold_last_cycle;         // last cycle whose edge the hold itself resets
  bit        hold_ended_by_rst;       // a reset by rst_n ended the hold's count
  bit        chain_data;              // scan_en has shifted under SCAN_MODE, so the scanned tck flops carry chain data

  // FIT CHECK HELPERS
  function automatic real plane_target(bit [63:0] entry, int plane);
    if (plane == 0 || plane == 2)
      return real'(entry[11:0]) / 16.0;
    return real'(entry[23:12]) / 16.0;
  endfunction

  function automatic real plane_width_limit(bit [63:0] entry);
    return real'(entry[31:24]) / 8.0;
  endfunction

  // SPOT OF THE NEXT FRAME
  int        ack_delay;               // cycles from spot_done to spot_ack, 0 for no automatic ack
  int        ack_second_gap;          // a second ack this many cycles after the first, 0 for none
  int        ack_plan [$];            // port cycles of planned rising edges

  function automatic int predict_spot(int next_end_cycle);
    int  spot;
    bit  done;
    bit  armed;
    // While disarmed the sequencer aims at the spot that the next ARM will start from
    spot = model_armed ? model_spot : int'(reg_start_spot);
    done = model_done;
    armed = model_armed;
    foreach (ack_plan[i]) begin
      if (ack_plan[i] < next_end_cycle - 1 && armed && done) begin
        if (spot + 1 >= model_spot_count)
          armed = 1'b0;
        else
          spot++;
        done = 1'b0;
      end
    end
    if (ack_delay > 0 && armed && done && spot + 1 < model_spot_count)
      spot++;
    return spot;
  endfunction

  // FRAME GENERATION
  function automatic int strip_code(int p, int c, real mean, real width, real peak, bit known);
    real       x;
    real       desired;
    bit [15:0] pedestal;
    bit [15:0] gain;
    x = real'(c) + 0.5;
    desired = 0.0;
    if ((beam_present[p] || follow_plan) && (x - mean) < 14.0 * width && (mean - x) < 14.0 * width)
      desired += peak * $exp(-(x - mean) * (x - mean) / (2.0 * width * width));
    if (second_present[p] && (x - second_mean[p]) < 14.0 * second_width[p] && (second_mean[p] - x) < 14.0 * second_width[p])
      desired += second_peak[p] * $exp(-(x - second_mean[p]) * (x - second_mean[p]) /
                                      (2.0 * second_width[p] * second_width[p]));
    if (outlier_strip[p] == c)
      desired = real'(outlier_value[p]);
    if (negative_edges[p] != 0 && (c == 0 || c == 255))
      desired = real'(negative_edges[p]);
    pedestal = known ? held_pedestal[p][c] : 16'd1000;
    gain = known ? held_gain[p][c] : 16'h4000;
    if (gain == 0)
      gain = 16'h4000;
    return int'(pedestal) + int'($floor(desired * 16384.0 / real'(gain) + 0.5));
  endfunction

  // Sum of the corrected strips of a plane for the present scene without noise
  function automatic longint scene_plane_sum(int p);
    longint sum;
    int     code;
    sum = 0;
    for (int c = 0; c < 256; c++) begin
      code = strip_code(p, c, beam_mean[p], beam_width[p], beam_peak[p], 1'b1);
      if (code < 0)
        code = 0;
      if (code > 1048575)
        code = 1048575;
      sum += corrected(code, held_pedestal[p][c], held_gain[p][c]);
    end
    return sum;
  endfunction

  function automatic void generate_frame(int number, int start_port_cycle);
    int     slot;
    int     code;
    int     value;
    real    desired;
    real    x;
    real    mean [4];
    real    width [4];
    real    peak [4];
    real    pad_weight [256];
    real    pad_sum;
    longint plane_sum;
    longint pad_total [2];
    bit     known;
    int     spot;
    bit [15:0] pedestal;
    bit [15:0] gain;

    slot = (number >= 0) ? number % RING : 0;
    spot = 0;
    if (follow_plan) begin
      spot = predict_spot(start_port_cycle + 510);
      if (spot < 0 || spot > 511)
        spot = 0;
    end

    for (int p = 0; p < 4; p++) begin
      mean[p] = beam_mean[p];
      width[p] = beam_width[p];
      peak[p] = beam_peak[p];
      if (follow_plan && !held_plan_known)
        peak[p] = 0.0;
      if (follow_plan && held_plan_known) begin
        mean[p] = plane_target(held_plan[spot], p) + follow_offset[p];
        width[p] = follow_width;
        peak[p] = follow_peak;
      end
    end

    // STRIP PLANES
    for (int p = 0; p < 4; p++) begin
      plane_sum = 0;
      known = held_cal_known[p];
      for (int c = 0; c < 256; c++) begin
        code = strip_code(p, c, mean[p], width[p], peak[p], known) + noise_value(strip_noise);
        if (force_code[p] >= 0)
          code = force_code[p];
        if (code < 0)
          code = 0;
        if (code > 1048575)
          code = 1048575;
        pedestal = known ? held_pedestal[p][c] : 16'd1000;
        gain = known ? held_gain[p][c] : 16'h4000;
        value = corrected(code, pedestal, gain);
        // A stream whose table is not valid reads 0
        if (!model_cal_valid[p])
          value = 0;
        sample_code[p][c] = code;
        sample_value[p][c] = value;
        plane_sum += value;
      end
      if (number >= 0) begin
        frame_s0[slot][p] = plane_sum;
        frame_mean[slot][p] = mean[p];
        frame_width[slot][p] = width[p];
        frame_fit_mode[slot][p] = follow_plan ? 0 : fit_mode[p];
        frame_trip_must[slot][p] = trip_must[p];
        frame_trip_may[slot][p] = trip_may[p];
        frame_plane_known[slot][p] = known;
        if (!beam_present[p] && !follow_plan && !second_present[p] || follow_plan && !held_plan_known)
          frame_fit_mode[slot][p] = 2;
      end
    end

    // PAD PLANES
    pad_sum = 0.0;
    for (int c = 0; c < 256; c++) begin
      x = real'(c) + 0.5;
      pad_weight[c] = $exp(-(x - pad_center) * (x - pad_center) / (2.0 * pad_width * pad_width)) + 0.02;
      pad_sum += pad_weight[c];
    end
    for (int j = 0; j < 2; j++) begin
      int k;
      k = 4 + j;
      pad_total[j] = 0;
      known = held_cal_known[k];
      for (int c = 0; c < 256; c++) begin
        desired = pad_level[j] * 256.0 * pad_weight[c] / pad_sum;
        if (pad_flat[j] >= 0)
          desired = real'(pad_flat[j]);
        pedestal = known ? held_pedestal[k][c] : 16'd1000;
        gain = known ? held_gain[k][c] : 16'h4000;
        if (gain == 0)
          gain = 16'h4000;
        code = int'(pedestal) + int'($floor(desired * 16384.0 / real'(gain) + 0.5)) + noise_value(pad_noise);
        if (force_code[k] >= 0)
          code = force_code[k];
        if (code < 0)
          code = 0;
        if (code > 1048575)
          code = 1048575;
        value = corrected(code, pedestal, gain);
        // A stream whose table is not valid reads 0
        if (!model_cal_valid[k])
          value = 0;
        sample_code[k][c] = code;
        sample_value[k][c] = value;
        pad_total[j] += value;
      end
    end

    if ($test$plusargs("debug"))
      $display("debug: frame %0d starts at %0d: plane 0 mean %0.3f width %0.3f peak %0.0f outlier %0d S0 %0d",
               number, start_port_cycle, mean[0], width[0], peak[0], outlier_strip[0], frame_s0[slot][0]);
    if (number >= 0) begin
      frame_number_of[slot] = number;
      frame_epoch_of[slot] = epoch;
      frame_end_cycle[slot] = start_port_cycle + 510;
      frame_dose[slot] = pad_total[0] + pad_total[1];
      frame_dose_known[slot] = held_cal_known[4] && held_cal_known[5];
      frame_charged[slot] = 1'b0;
      frame_spot_known[slot] = 1'b0;
      frame_done_known[slot] = 1'b0;
      frame_dose_after_either[slot] = 1'b0;
      frame_cause_mask[slot] = 6'b0;
      for (int p = 0; p < 4; p++)
        frame_fit_exact[slot][p] = 1'b0;
    end
  endfunction

  // STREAM DRIVER
  function automatic void drive_streams();
    bit [5:0] valid;
    bit [5:0] first;
    int       last_channel;

    valid = 6'b0;
    first = 6'b0;
    for (int k = 0; k < 6; k++)
      cs_data[k] = 20'(idle_word());

    if (stream_active && stream_phase && stream_channel == 0 && !stream_run) begin
      stream_active = 1'b0;
      stream_checker_waiting = 1'b1;
      stream_ok_from = NO_CYCLE;
      stream_stop_cycle = cycle;
    end
    if (!stream_active && stream_run) begin
      stream_active = 1'b1;
      stream_phase = 1'b1;
      stream_channel = 0;
      stream_start_cycle = cycle + 1;
    end

    if (stream_active) begin
      if (stream_phase) begin
        if (stream_channel == 0 && slip_first_pending) begin
          slip_first_pending = 1'b0;
          note_error(0);
        end
        if (stream_channel == 0) begin
          if (rst_n === 1'b1 && cycle + 1 >= reset_rise_cycle() + 3) begin
            stream_frame = stream_frames_counted;
            stream_frames_counted++;
            // The checkers start on this channel 0 and call the streams ok at the next one
            if (stream_checker_waiting) begin
              stream_checker_waiting = 1'b0;
              stream_ok_from = cycle + 1 + 512;
            end
          end else
            stream_frame = -1;
          generate_frame(stream_frame, cycle + 1);
        end
        valid = 6'b111111;
        if (stream_channel == 0)
          first = 6'b111111;
        for (int k = 0; k < 6; k++)
          cs_data[k] = 20'(sample_code[k][stream_channel]);

        // The late sample lands next to the following one, which keeps its place
        if (stream_channel == inject_late_channel && stream_channel != 0 && stream_channel != 255) begin
          valid = 6'b0;
          late_sample_pending = 1'b1;
          inject_late_channel = -1;
          model_late_sample();
        end

        if (inject_drop_stream >= 0 && stream_channel == inject_drop_channel && stream_channel != 0) begin
          valid[inject_drop_stream] = 1'b0;
          note_error(inject_drop_stream);
          inject_drop_stream = -1;
        end
        if (inject_stop5) begin
          valid[5] = 1'b0;
          first[5] = 1'b0;
          note_error(5);
        end

        last_channel = inject_slip ? 254 : 255;
        if (stream_channel == last_channel) begin
          if (inject_slip) begin
            inject_slip = 1'b0;
            slip_first_pending = 1'b1;
          end else begin
            pending_end_cycle = cycle + 1;
            pending_end_frame = stream_frame;
            pending_end_epoch = epoch;
          end
          stream_channel = 0;
        end else
          stream_channel++;
      end else if (late_sample_pending) begin
        late_sample_pending = 1'b0;
        valid = 6'b111111;
        for (int k = 0; k < 6; k++)
          cs_data[k] = 20'(sample_code[k][stream_channel - 1]);
      end else begin
        if (inject_first_stream >= 0) begin
          first[inject_first_stream] = 1'b1;
          note_error(inject_first_stream);
          inject_first_stream = -1;
        end
        if (inject_gap_first_channel >= 0 && stream_channel == inject_gap_first_channel + 1) begin
          first = 6'b111111;
          inject_gap_first_channel = -1;
          model_first_without_valid();
        end
        if (inject_stop5)
          cs_data[5] = 20'd0;
      end
      stream_phase = !stream_phase;
    end

    cs_valid = valid;
    cs_first = first;
  endfunction

  // A sample out of its slot is a stream error, and the checkers start again from the next
  // first. Frame numbers and contents stay as they are.
  function automatic void model_late_sample();
    if (model_armed)
      fail("bench moved a sample while armed");
    stream_checker_waiting = 1'b1;
    stream_ok_from = NO_CYCLE;
  endfunction

  // The checkers start again from the next first, and the frame keeps its samples.
  function automatic void model_first_without_valid();
    if (model_armed)
      fail("bench raised first without valid while armed");
    stream_checker_waiting = 1'b1;
    stream_ok_from = NO_CYCLE;
  endfunction

  function automatic void note_error(int stream);
    if (injected_error_cycle == NO_CYCLE) begin
      injected_error_cycle = cycle + 1;
    end
  endfunction

  always @(negedge clk)
    if (bench_started && !random_inputs)
      drive_streams();

  // PORT EXPECTATIONS
  // Items 0 to 5 are the interlock causes, 6 is spot_done and 7 is spot_index. Until its settle
  // cycle an item may still show the value it had before the change (any value for old = -1).
  localparam int ITEM_DONE  = 6;
  localparam int ITEM_INDEX = 7;

  int expect_value [8];
  int expect_old [8];
  int expect_settle [8];
  bit expect_free [8];
  bit expect_reported [8];
  bit monitoring_suspended;

  function automatic void expect_item(int item, int value, int latency);
    if (expect_free[item]) begin
      expect_old[item] = -1;
      expect_value[item] = value;
      expect_settle[item] = cycle + latency;
      expect_free[item] = 1'b0;
      expect_reported[item] = 1'b0;
    end else if (expect_value[item] != value) begin
      expect_old[item] = (cycle < expect_settle[item]) ? -1 : expect_value[item];
      expect_value[item] = value;
      expect_settle[item] = cycle + latency;
      expect_reported[item] = 1'b0;
    end
  endfunction

  function automatic void free_item(int item);
    expect_free[item] = 1'b1;
  endfunction

  function automatic bit item_known(int item);
    return !expect_free[item] && cycle >= expect_settle[item];
  endfunction

  function automatic void expect_causes(int latency);
    for (int b = 0; b < 6; b++) begin
      if (b == CAUSE_NOT_ARMED)
        expect_item(b, !model_armed, latency);
      else if (b != CAUSE_TEST)
        expect_item(b, model_sticky[b], latency);
    end
  endfunction

  function automatic bit [5:0] model_cause();
    bit [5:0] cause;
    cause = model_sticky & STICKY_MASK;
    cause[CAUSE_NOT_ARMED] = !model_armed;
    cause[CAUSE_TEST] = test_mode_model || bist_active;
    return cause;
  endfunction

  function automatic bit [5:0] known_cause_mask();
    bit [5:0] mask;
    for (int b = 0; b < 6; b++)
      mask[b] = item_known(b) && expect_value[b] == int'(model_cause_bit(b));
    if (model_uncertain)
      mask = 6'b0;
    return mask;
  endfunction

  function automatic bit model_cause_bit(int b);
    bit [5:0] cause;
    cause = model_cause();
    return cause[b];
  endfunction

  // RESET WINDOW
  // The reset takes hold at the second rising edge after rst_n falls, and the ports stay closed
  // until three cycles after it rises. SCAN_MODE closes them from its second clk edge, and the
  // scan-exit hold keeps them closed and resets the clk domain from the fall of test_mode through
  // the 34th rising edge of clk after it.
  function automatic bit rst_n_window(int at_cycle);
    if (rst_fall_cycle == NO_CYCLE || at_cycle < rst_fall_cycle + 2)
      return 1'b0;
    if (rst_n !== 1'b1)
      return 1'b1;
    return at_cycle <= rst_rise_cycle + 2;
  endfunction

  function automatic bit scan_mode_window(int at_cycle);
    return ir_held == IR_SCAN_MODE && scan_mode_cycle != NO_CYCLE && at_cycle >= scan_mode_cycle + 2;
  endfunction

  function automatic bit hold_window(int at_cycle);
    return hold_fall_cycle != NO_CYCLE && at_cycle >= hold_fall_cycle && at_cycle <= hold_last_cycle;
  endfunction

  function automatic bit reset_window(int at_cycle);
    return rst_n_window(at_cycle) || scan_mode_window(at_cycle) || hold_window(at_cycle);
  endfunction

  // Words that move on the edge at which the reset takes hold are lost to the design, so the
  // collectors drop them as well.
  function automatic bit transfer_blocked(int at_cycle);
    if (scan_mode_window(at_cycle) || hold_window(at_cycle))
      return 1'b1;
    if (rst_fall_cycle == NO_CYCLE || at_cycle < rst_fall_cycle + 1)
      return 1'b0;
    if (rst_n !== 1'b1)
      return 1'b1;
    return at_cycle <= rst_rise_cycle + 2;
  endfunction

  // The block leaves a scan-exit hold as it leaves a reset whose rst_n rose two cycles before the
  // hold's last edge, and the later of the two counts. A reset by rst_n that meets a counting edge
  // of the hold ends the count, and then rst_n's own reset decides.
  function automatic int reset_rise_cycle();
    if (hold_fall_cycle != NO_CYCLE && !hold_ended_by_rst && hold_last_cycle - 1 > rst_rise_cycle)
      return hold_last_cycle - 1;
    return rst_rise_cycle;
  endfunction

  // rst_n resets the edges from first_edge to last_edge
  function automatic void rst_n_meets_hold(int first_edge, int last_edge);
    int ending;
    if (hold_fall_cycle == NO_CYCLE || hold_ended_by_rst)
      return;
    ending = (first_edge > hold_fall_cycle + 3) ? first_edge : hold_fall_cycle + 3;
    if (ending <= last_edge && ending <= hold_fall_cycle + SCAN_EXIT_HOLD_EDGES) begin
      hold_ended_by_rst = 1'b1;
      if (ending - 1 < hold_last_cycle)
        hold_last_cycle = ending - 1;
    end
  endfunction

  // PREVIOUS SAMPLE
  bit        previous_ack;
  int        ack_edge_cycle;
  bit        ack_done_seen;           // spot_done in the cycle in which the ack arrived
  bit        previous_out_valid;
  bit        previous_out_ready;
  logic [31:0] previous_out_data;
  bit        previous_out_last;
  bit        previous_res_valid;
  bit        previous_res_ready;
  logic [63:0] previous_res_data;
  bit        previous_res_last;
  bit [5:0]  previous_cause;
  bit        previous_active;
  bit        previous_done;

  // REPLY COLLECTION
  logic [31:0] reply_words [$];
  int        reply_lengths [$];
  int        reply_end_cycles [$];
  logic [31:0] reply_partial [$];
  bit        reply_owed;
  logic [31:0] reply_data [$];

  // RECORD COLLECTION
  int        record_log [$];
  logic [63:0] record_partial [$];
  int        record_cycles [$];
  int        records_received;
  int        next_record_frame;
  bit        drops_allowed;
  bit        record_timing_on;

  function automatic void observe_replies();
    // Undefined data (unknown bits in a four-state run) is compared only where both words are known.
    if (previous_out_valid && !previous_out_ready && !transfer_blocked(cycle)) begin
      if (pkt_out_tvalid !== 1'b1 || pkt_out_tlast !== previous_out_last ||
          !$isunknown(pkt_out_tdata) && !$isunknown(previous_out_data) && pkt_out_tdata !== previous_out_data)
        fail($sformatf("reply word changed or was withdrawn before it was taken: %b %h %b after %h %b", pkt_out_tvalid,
                       pkt_out_tdata, pkt_out_tlast, previous_out_data, previous_out_last));
    end
    // A word that leaves inside a reset window has been reported, and is kept out of the replies.
    if (pkt_out_tvalid === 1'b1 && pkt_out_tready === 1'b1 && !transfer_blocked(cycle)) begin
      if (reply_partial.size() == 0 && !reply_owed)
        fail($sformatf("reply %08h without a packet that owes one", pkt_out_tdata));
      // History entries never written read undefined data, so only headers must be known
      if ((reply_partial.size() == 0 && $isunknown(pkt_out_tdata)) || $isunknown(pkt_out_tlast))
        fail($sformatf("reply header or tlast unknown: %h %b", pkt_out_tdata, pkt_out_tlast));
      reply_partial.push_back(pkt_out_tdata);
      if (pkt_out_tlast === 1'b1) begin
        reply_lengths.push_back(reply_partial.size());
        reply_end_cycles.push_back(cycle + 1);
        if (reply_partial[0][3:0] != 4'd0)
          model_error_count++;
        foreach (reply_partial[i])
          reply_words.push_back(reply_partial[i]);
        reply_partial.delete();
        reply_owed = 1'b0;
      end else if (reply_partial.size() > 1100) begin
        fail("reply longer than any read");
        reply_partial.delete();
      end
    end
    previous_out_valid = (pkt_out_tvalid === 1'b1);
    previous_out_ready = (pkt_out_tready === 1'b1);
    previous_out_data = pkt_out_tdata;
    previous_out_last = (pkt_out_tlast === 1'b1);
  endfunction

  function automatic void observe_records();
    if (previous_res_valid && !previous_res_ready && !transfer_blocked(cycle)) begin
      if (res_tvalid !== 1'b1 || res_tlast !== previous_res_last ||
          !$isunknown(res_tdata) && !$isunknown(previous_res_data) && res_tdata !== previous_res_data)
        fail("result word changed or was withdrawn before it was taken");
    end
    if (res_tvalid === 1'b1 && res_tready === 1'b1 && !transfer_blocked(cycle)) begin
      record_partial.push_back(res_tdata);
      if ($isunknown(res_tlast))
        fail("res_tlast unknown");
      if (res_tlast === 1'b1) begin
        if (record_partial.size() != 5)
          fail($sformatf("record of %0d words", record_partial.size()));
        else
          check_record();
        if (record_timing_on)
          record_cycles.push_back(cycle + 1);
        record_partial.delete();
      end else if (record_partial.size() >= 5) begin
        fail("fifth record word without tlast");
        record_partial.delete();
      end
    end
    previous_res_valid = (res_tvalid === 1'b1);
    previous_res_ready = (res_tready === 1'b1);
    previous_res_data = res_tdata;
    previous_res_last = (res_tlast === 1'b1);
  endfunction

  // RECORD CHECK
  function automatic void check_record();
    logic [63:0] word [5];
    int        number;
    int        slot;
    logic [2:0]  flags;
    logic [15:0] mean_code;
    logic [15:0] width_code;
    logic [63:0] fit_word;
    bit        beam_on;
    real       mean;
    real       width;
    bit [5:0]  cause;
    bit [5:0]  mask;

    for (int i = 0; i < 5; i++)
      word[i] = record_partial[i];
    records_received++;
    number = int'(word[0][31:0]);
    record_log.push_back(number);
    if (!epoch_clean)
      return;
    if (number < next_record_frame) begin
      fail($sformatf("record of frame %0d after frame %0d", number, next_record_frame - 1));
      return;
    end
    if (number > next_record_frame) begin
      if (!drops_allowed)
        fail($sformatf("records of frames %0d to %0d missing", next_record_frame, number - 1));
      model_drops += number - next_record_frame;
    end
    next_record_frame = number + 1;
    if (number >= model_frames_ended) begin
      fail($sformatf("record of frame %0d, which has not ended", number));
      return;
    end
    slot = number % RING;
    if (frame_number_of[slot] != number || frame_epoch_of[slot] != epoch)
      return;
    checks++;
    group_checks++;
    if ($test$plusargs("debug"))
      $display("debug: record %0d at %0d: %016h %016h %016h %0d %0d", number, cycle, word[0], word[1], word[2],
               $signed(word[3]), $signed(word[4]));

    fit_history_frame[(2 * number) % 512] = number;
    fit_history_frame[(2 * number + 1) % 512] = number;
    fit_history_epoch[(2 * number) % 512] = epoch;
    fit_history_epoch[(2 * number + 1) % 512] = epoch;
    fit_history_word[(2 * number) % 512] = word[1];
    fit_history_word[(2 * number + 1) % 512] = word[2];
    fit_history_word_known[(2 * number) % 512] = 1'b1;
    fit_history_word_known[(2 * number + 1) % 512] = 1'b1;

    // WORD 0
    if (word[0][63:60] !== 4'd0)
      fail($sformatf("frame %0d record word 0 bits 63:60 = %h", number, word[0][63:60]));
    if (frame_spot_known[slot] && word[0][40:32] !== 9'(frame_spot[slot]))
      fail($sformatf("frame %0d record spot %0d, expected %0d", number, word[0][40:32], frame_spot[slot]));
    cause = word[0][46:41];
    mask = frame_cause_mask[slot];
    if ((cause & mask) !== (frame_cause[slot] & mask))
      fail($sformatf("frame %0d record cause %b, expected %b (mask %b)", number, cause, frame_cause[slot], mask));
    if (frame_done_known[slot] && word[0][47] !== frame_done_after[slot])
      fail($sformatf("frame %0d record spot_done %b, expected %b", number, word[0][47], frame_done_after[slot]));


    // FITS
    for (int p = 0; p < 4; p++) begin
      flags = word[0][48 + 3 * p +: 3];
      fit_word = (p < 2) ? word[1] : word[2];
      mean_code = fit_word[32 * (p % 2) +: 16];
      width_code = fit_word[32 * (p % 2) + 16 +: 16];
      check_fit(number, p, flags, mean_code, width_code, 1'b1);
    end

    // DOSE
    if (frame_dose_known[slot])
      doses_compared++;
    if (frame_dose_known[slot] && word[3] !== 64'(frame_dose[slot]))
      fail($sformatf("frame %0d frame dose %0d, expected %0d", number, $signed(word[3]), frame_dose[slot]));
    if (frame_done_known[slot] || !frame_charged[slot]) begin
      if (frame_charged[slot]) begin
        if (word[4] !== 64'(frame_dose_after[slot]) && !(frame_dose_after_either[slot] && word[4] === 64'd0))
          fail($sformatf("frame %0d spot dose %0d, expected %0d", number, $signed(word[4]), frame_dose_after[slot]));
      end else if (frame_spot_known[slot] && word[4] !== 64'd0)
        fail($sformatf("frame %0d spot dose %0d while disarmed", number, $signed(word[4])));
    end
  endfunction

  // One fit against the frame's beam. Flags are checked only from records.
  function automatic void check_fit(int number, int plane, logic [2:0] flags, logic [15:0] mean_code,
                                    logic [15:0] width_code, bit with_flags);
    int  slot;
    bit  beam_on;
    real mean;
    real width;
    real mean_error;
    real width_error;
    slot = number % RING;
    if (!frame_plane_known[slot][plane])
      return;
    if ($isunknown({mean_code, width_code}) || with_flags && $isunknown(flags))
      fail($sformatf("frame %0d plane %0d fit unknown: flags %b mean %h width %h", number, plane, flags, mean_code,
                     width_code));
    if (frame_fit_exact[slot][plane]) begin
      fits_exact++;
      if (mean_code !== frame_fit_code[slot][plane][15:0] || width_code !== frame_fit_code[slot][plane][31:16] ||
          with_flags && flags !== frame_fit_code[slot][plane][34:32])
        fail($sformatf("frame %0d plane %0d fit flags %b mean %h width %h, the fit method gives %b %h %h", number,
                       plane, flags, mean_code, width_code, frame_fit_code[slot][plane][34:32],
                       frame_fit_code[slot][plane][15:0], frame_fit_code[slot][plane][31:16]));
    end
    beam_on = frame_s0[slot][plane] >= frame_threshold[slot];
    mean = real'(mean_code) / 256.0;
    width = real'(width_code) / 256.0;
    if (with_flags && flags[0] !== beam_on)
      fail($sformatf("frame %0d plane %0d beam_on %b, expected %b (S0 %0d)", number, plane, flags[0], beam_on,
                     frame_s0[slot][plane]));
    if (beam_on && with_flags && flags[1] === 1'b1 && flags[2] !== 1'b1 && width_code !== 16'hFFFF)
      fail($sformatf("frame %0d plane %0d reports width %h with sat set", number, plane, width_code));
    if (!beam_on || (with_flags && flags[2] === 1'b1)) begin
      if (mean_code !== 16'd0 || width_code !== 16'd0)
        fail($sformatf("frame %0d plane %0d reports mean %0.3f width %0.3f with beam_on clear or bad set", number,
                       plane, mean, width));
      if (!beam_on)
        return;
    end
    if (frame_fit_mode[slot][plane] == 3) begin
      // Beams of 10 to 25 strips come within 1% in width and 0.1 strip in mean
      if (with_flags && flags !== 3'b001)
        fail($sformatf("frame %0d plane %0d flags %b for a wide beam", number, plane, flags));
      if (mean - frame_mean[slot][plane] > 0.1 || frame_mean[slot][plane] - mean > 0.1 ||
          width > 1.01 * frame_width[slot][plane] || width < 0.99 * frame_width[slot][plane])
        fail($sformatf("frame %0d plane %0d mean %0.4f width %0.4f for a wide beam at %0.4f of width %0.4f", number,
                       plane, mean, width, frame_mean[slot][plane], frame_width[slot][plane]));
      return;
    end
    if (frame_fit_mode[slot][plane] != 0)
      return;
    if (with_flags && flags[2:1] !== 2'b00)
      fail($sformatf("frame %0d plane %0d flags bad %b sat %b for a normal beam", number, plane, flags[2], flags[1]));
    fits_compared++;
    mean_error = (mean > frame_mean[slot][plane]) ? mean - frame_mean[slot][plane] : frame_mean[slot][plane] - mean;
    width_error = (width > frame_width[slot][plane]) ? width - frame_width[slot][plane] : frame_width[slot][plane] - width;
    if (mean_error > worst_mean_error)
      worst_mean_error = mean_error;
    if (width_error > worst_width_error)
      worst_width_error = width_error;
    if (mean - frame_mean[slot][plane] > 0.0625 || frame_mean[slot][plane] - mean > 0.0625)
      fail($sformatf("frame %0d plane %0d mean %0.4f, beam at %0.4f", number, plane, mean, frame_mean[slot][plane]));
    if (width - frame_width[slot][plane] > 0.0625 || frame_width[slot][plane] - width > 0.0625)
      fail($sformatf("frame %0d plane %0d width %0.4f, beam width %0.4f", number, plane, width,
                     frame_width[slot][plane]));
  endfunction

  // TRACKER MODEL
  function automatic void model_frame_end(int number);
    int        slot;
    longint    high;
    longint    limit;
    bit [63:0] entry;
    bit [5:0]  cause;
    bit [5:0]  mask;

    slot = number % RING;
    if (frame_number_of[slot] != number || frame_epoch_of[slot] != epoch) begin
      fail($sformatf("bench lost the expectations of frame %0d", number));
      return;
    end
    model_frames_ended++;
    last_end_cycle = cycle;
    frame_end_cycle[slot] = cycle;
    frame_threshold[slot] = longint'(reg_threshold);
    fit_frame_exactly(slot);
    frame_spot[slot] = model_spot;
    frame_spot_known[slot] = !model_uncertain && item_known(ITEM_INDEX);
    frame_charged[slot] = 1'b0;
    frame_dose_after[slot] = 0;

    if (model_armed && !model_uncertain) begin
      if (!frame_dose_known[slot] || !held_plan_known) begin
        model_uncertain = 1'b1;
        fail("bench cannot predict the dose of an armed frame");
      end else begin
        frame_charged[slot] = 1'b1;
        entry = held_plan[model_spot];
        limit = longint'(entry[63:32]);
        model_dose += frame_dose[slot];
        high = dose_high(model_dose);
        if (!model_done && high >= limit) begin
          model_done = 1'b1;
          expect_item(ITEM_DONE, 1, DOSE_LATENCY_LIMIT);
        end
        frame_dose_after[slot] = model_dose;
        frame_done_after[slot] = model_done;
        frame_done_known[slot] = 1'b1;
        if (high > limit + longint'(reg_margin)) begin
          model_sticky[CAUSE_OVERDOSE] = 1'b1;
          model_armed = 1'b0;
          expect_causes(DOSE_LATENCY_LIMIT);
          dose_trip_end_cycle = cycle;
          frame_dose_after_either[slot] = 1'b1;
          free_item(ITEM_DONE);
        end
        // Every frame that ended armed has its fits checked, also after a trip of its own dose
        model_fit_checks(slot);
      end
    end else begin
      frame_done_after[slot] = (expect_value[ITEM_DONE] != 0);
      frame_done_known[slot] = item_known(ITEM_DONE) && !model_uncertain;
    end

    cause = model_cause();
    mask = known_cause_mask();
    frame_cause[slot] = cause;
    frame_cause_mask[slot] = mask;
    if (frame_trip_may_any(slot))
      frame_cause_mask[slot] &= ~6'b000110;

    dose_history[number % 512] = {16'(number), cause, 9'(model_spot), 33'(frame_dose[slot])};
    dose_history_mask[number % 512] = {16'hFFFF, mask, frame_spot_known[slot] ? 9'h1FF : 9'h0,
                                       frame_dose_known[slot] ? {33{1'b1}} : 33'h0};
    fit_history_pending_frame = number;
  endfunction

  // The frame's strips are still those of the frame that ended, and the fits start from the
  // threshold and start width written before its end.
  function automatic void fit_frame_exactly(int slot);
    int strips [256];
    for (int p = 0; p < 4; p++) begin
      frame_fit_exact[slot][p] = frame_plane_known[slot][p];
      if (!frame_plane_known[slot][p])
        continue;
      for (int c = 0; c < 256; c++)
        strips[c] = sample_value[p][c];
      frame_fit_code[slot][p] = fit_reference(strips, fit_lanes, longint'(reg_threshold),
                                              longint'(reg_start_width[15:0]));
    end
  endfunction

  function automatic bit frame_trip_may_any(int slot);
    for (int p = 0; p < 4; p++)
      if (frame_trip_may[slot][p] != 2'b00 && frame_fit_mode[slot][p] == 1)
        return 1'b1;
    return 1'b0;
  endfunction

  function automatic void model_fit_checks(int slot);
    bit [63:0] entry;
    bit [1:0]  must;
    bit [1:0]  may;
    real       target;
    real       error;
    real       tolerance;
    real       limit;
    entry = held_plan[model_spot];
    must = 2'b00;
    may = 2'b00;
    tolerance = real'(reg_tolerance[11:0]) / 16.0;
    limit = plane_width_limit(entry);
    for (int p = 0; p < 4; p++) begin
      if (!frame_plane_known[slot][p]) begin
        may = 2'b11;
        continue;
      end
      if (frame_s0[slot][p] < frame_threshold[slot])
        continue;
      case (frame_fit_mode[slot][p])
        0: begin
          target = plane_target(entry, p);
          error = frame_mean[slot][p] - target;
          if (error < 0.0)
            error = -error;
          if (error > tolerance + 0.125)
            must[0] = 1'b1;
          else if (error > tolerance - 0.125)
            fail($sformatf("bench scene: plane %0d mean %0.3f within the guard band of the position check", p,
                           frame_mean[slot][p]));
          if (frame_width[slot][p] > limit + 0.125)
            must[1] = 1'b1;
          else if (frame_width[slot][p] > limit - 0.125)
            fail($sformatf("bench scene: plane %0d width %0.3f within the guard band of the width check", p,
                           frame_width[slot][p]));
        end
        1: begin
          must |= frame_trip_must[slot][p];
          may |= frame_trip_may[slot][p];
        end
        default: may = 2'b11;
      endcase
    end
    may &= ~must;
    if (must != 2'b00) begin
      model_sticky[CAUSE_POSITION] |= must[0];
      model_sticky[CAUSE_WIDTH] |= must[1];
      model_armed = 1'b0;
      free_item(ITEM_DONE);
      expect_causes(FIT_LATENCY_LIMIT);
      fit_trip_end_cycle = cycle;
      fit_trip_window_end = cycle + FIT_LATENCY_LIMIT;
      if (may[0])
        free_item(CAUSE_POSITION);
      if (may[1])
        free_item(CAUSE_WIDTH);
    end else if (may != 2'b00) begin
      model_uncertain = 1'b1;
      free_item(CAUSE_POSITION);
      free_item(CAUSE_WIDTH);
      free_item(CAUSE_NOT_ARMED);
    end
  endfunction

  function automatic void model_ack(int at_cycle);
    while (ack_plan.size() > 0 && ack_plan[0] <= at_cycle)
      void'(ack_plan.pop_front());
    if ($test$plusargs("debug"))
      $display("debug: ack at %0d: armed %b spot %0d done %b uncertain %b last end %0d", at_cycle, model_armed,
               model_spot, model_done, model_uncertain, last_end_cycle);
    if (reset_window(at_cycle))
      return;
    if (pending_end_cycle == at_cycle || pending_end_cycle == at_cycle + 1)
      fail("bench placed a spot_ack edge on a frame end");
    if (model_uncertain || at_cycle <= fit_trip_window_end) begin
      model_uncertain = 1'b1;
      model_ack_known = 1'b0;
      free_item(ITEM_DONE);
      free_item(ITEM_INDEX);
      return;
    end
    // An ack is judged by spot_done at the port in the cycle in which it arrives. While
    // disarmed it only lowers spot_done.
    if (!model_armed) begin
      if (ack_done_seen) begin
        model_done = 1'b0;
        expect_item(ITEM_DONE, 0, 2 * DOSE_LATENCY_LIMIT);
      end else
        model_ack_errors++;
      return;
    end
    if (model_done && ack_done_seen) begin
      model_dose = 0;
      model_done = 1'b0;
      expect_item(ITEM_DONE, 0, 2 * DOSE_LATENCY_LIMIT);
      if (model_spot + 1 >= model_spot_count) begin
        model_armed = 1'b0;
        expect_causes(2 * DOSE_LATENCY_LIMIT);
        cause_event(6'b001000);
      end else begin
        model_spot++;
        expect_item(ITEM_INDEX, model_spot, 2 * DOSE_LATENCY_LIMIT);
      end
    end else
      model_ack_errors++;
  endfunction

  // STREAM ERRORS
  // An injected error leaves the frame numbering and doses open until the next reset.
  function automatic void model_stream_error();
    injected_error_handled = 1'b1;
    epoch_clean = 1'b0;
    stream_ok_from = NO_CYCLE;
    if (model_armed && !reset_window(cycle)) begin
      model_sticky[CAUSE_FAULT] = 1'b1;
      model_armed = 1'b0;
      expect_causes(FAULT_LATENCY_LIMIT - (cycle - injected_error_cycle));
      fault_error_cycle = injected_error_cycle;
      free_item(ITEM_DONE);
      cause_event(6'b101000);
    end
  endfunction

  // FIT HISTORY BOOKKEEPING
  function automatic void settle_fit_history();
    int slot;
    int number;
    number = fit_history_pending_frame;
    if (number < 0)
      return;
    slot = number % RING;
    if (frame_number_of[slot] != number || frame_epoch_of[slot] != epoch) begin
      fit_history_pending_frame = -1;
      return;
    end
    if (cycle < frame_end_cycle[slot] + FIT_LATENCY_LIMIT + 20)
      return;
    for (int half = 0; half < 2; half++) begin
      int entry;
      entry = (2 * number + half) % 512;
      if (fit_history_frame[entry] != number || fit_history_epoch[entry] != epoch) begin
        fit_history_frame[entry] = number;
        fit_history_epoch[entry] = epoch;
        fit_history_word_known[entry] = 1'b0;
      end
    end
    model_records_formed++;
    fit_history_pending_frame = -1;
  endfunction

  // CYCLE MONITOR
  function automatic void monitor_cycle();
    bit    in_reset;
    int    actual;
    string reset_time;

    if (!bench_started)
      return;
    in_reset = reset_window(cycle);

    if ($isunknown({pkt_in_tready, pkt_out_tvalid, res_tvalid, ilk_active, ilk_cause, spot_done, spot_index}))
      fail($sformatf("control output unknown: tready %b out_valid %b res_valid %b ilk %b cause %b done %b index %b",
                     pkt_in_tready, pkt_out_tvalid, res_tvalid, ilk_active, ilk_cause, spot_done, spot_index));

    if (in_reset) begin
      if (hold_window(cycle))
        reset_time = $sformatf("%0d edges after test_mode fell", cycle - hold_fall_cycle);
      else if (scan_mode_window(cycle))
        reset_time = $sformatf("%0d cycles into SCAN_MODE", cycle - scan_mode_cycle);
      else
        reset_time = $sformatf("%0d cycles after rst_n fell", cycle - rst_fall_cycle);
      if (pkt_in_tready !== 1'b0 || pkt_out_tvalid !== 1'b0 || res_tvalid !== 1'b0)
        fail_repeated("port open during reset",
                      $sformatf("a port is open %s: pkt_in_tready %b pkt_out_tvalid %b res_tvalid %b",
                                reset_time, pkt_in_tready, pkt_out_tvalid, res_tvalid));
      if (spot_done !== 1'b0 || spot_index !== 9'd0 || ilk_active !== 1'b1 ||
          ilk_cause !== {1'b0, ir_held == IR_SCAN_MODE, 4'b1000})
        fail_repeated("reset state",
                      $sformatf("reset state wrong %s: spot_done %b spot_index %0d ilk_active %b ilk_cause %b",
                                reset_time, spot_done, spot_index, ilk_active, ilk_cause));
    end else begin
      if (ilk_active !== |ilk_cause)
        fail($sformatf("ilk_active %b with ilk_cause %b", ilk_active, ilk_cause));
      for (int item = 0; item < 8; item++) begin
        if (expect_free[item] || expect_reported[item])
          continue;
        if (monitoring_suspended && item != CAUSE_TEST)
          continue;
        actual = (item < 6) ? int'(ilk_cause[item]) : (item == ITEM_DONE) ? int'(spot_done) : int'(spot_index);
        if (actual != expect_value[item] &&
            (cycle >= expect_settle[item] || (expect_old[item] >= 0 && actual != expect_old[item]))) begin
          expect_reported[item] = 1'b1;
          case (item)
            ITEM_DONE:  fail($sformatf("spot_done %0d, expected %0d", actual, expect_value[item]));
            ITEM_INDEX: fail($sformatf("spot_index %0d, expected %0d", actual, expect_value[item]));
            default:    fail($sformatf("ilk_cause[%0d] %0d, expected %0d (ilk_cause %b)", item, actual,
                                       expect_value[item], ilk_cause));
          endcase
        end
      end
    end

    observe_replies();
    observe_records();

    // INPUT EVENTS
    if (ack_edge_cycle == cycle) begin
      model_ack(cycle);
      ack_edge_cycle = NO_CYCLE;
    end
    if (pending_end_cycle == cycle) begin
      if (pending_end_frame >= 0 && pending_end_epoch == epoch && !reset_window(cycle) && epoch_clean)
        model_frame_end(pending_end_frame);
      else if (pending_end_frame >= 0 && pending_end_epoch == epoch && !reset_window(cycle)) begin
        model_frames_ended++;
        last_end_cycle = cycle;
      end
      -> frame_ended;
    end
    settle_fit_history();
    if (injected_error_cycle != NO_CYCLE && !injected_error_handled)
      model_stream_error();
    if (spot_ack === 1'b1 && !previous_ack) begin
      ack_edge_cycle = cycle + 1;
      ack_done_seen = (spot_done === 1'b1);
    end
    previous_ack = (spot_ack === 1'b1);

    // PROMPT ACKS
    if (!in_reset && spot_done === 1'b1 && !previous_done && ack_delay > 0) begin
      ack_plan.push_back(cycle + ack_delay);
      if (ack_second_gap > 0)
        ack_plan.push_back(cycle + ack_delay + ack_second_gap);
    end

    // INTERLOCK LATENCY
    if (!in_reset) begin
      if (ilk_cause[CAUSE_OVERDOSE] === 1'b1 && !previous_cause[CAUSE_OVERDOSE] && dose_trip_end_cycle != NO_CYCLE) begin
        if (ilk_active === 1'b1 && !previous_active && cycle - dose_trip_end_cycle > worst_dose_latency)
          worst_dose_latency = cycle - dose_trip_end_cycle;
        if (cycle - dose_trip_end_cycle > DOSE_LATENCY_LIMIT)
          fail($sformatf("overdose interlock %0d cycles after the last pad sample", cycle - dose_trip_end_cycle));
        dose_trip_end_cycle = NO_CYCLE;
      end
      if ((ilk_cause[CAUSE_POSITION] === 1'b1 && !previous_cause[CAUSE_POSITION] ||
           ilk_cause[CAUSE_WIDTH] === 1'b1 && !previous_cause[CAUSE_WIDTH]) && $test$plusargs("debug"))
        $display("debug: fit cause rose at %0d, trip frame end %0d, ilk_active %b before %b", cycle,
                 fit_trip_end_cycle, ilk_active, previous_active);
      if ((ilk_cause[CAUSE_POSITION] === 1'b1 && !previous_cause[CAUSE_POSITION] ||
           ilk_cause[CAUSE_WIDTH] === 1'b1 && !previous_cause[CAUSE_WIDTH]) && fit_trip_end_cycle != NO_CYCLE) begin
        if (ilk_active === 1'b1 && !previous_active && cycle - fit_trip_end_cycle > worst_fit_latency)
          worst_fit_latency = cycle - fit_trip_end_cycle;
        if (cycle - fit_trip_end_cycle > FIT_LATENCY_LIMIT)
          fail($sformatf("fit interlock %0d cycles after the last strip sample", cycle - fit_trip_end_cycle));
        fit_trip_end_cycle = NO_CYCLE;
      end
      if (ilk_cause[CAUSE_FAULT] === 1'b1 && !previous_cause[CAUSE_FAULT] && fault_error_cycle != NO_CYCLE) begin
        if (cycle - fault_error_cycle > worst_fault_latency)
          worst_fault_latency = cycle - fault_error_cycle;
        if (cycle - fault_error_cycle > FAULT_LATENCY_LIMIT)
          fail($sformatf("fault interlock %0d cycles after the stream error", cycle - fault_error_cycle));
        fault_error_cycle = NO_CYCLE;
      end
    end
    previous_cause = ilk_cause;
    previous_active = (ilk_active === 1'b1);
    previous_done = (spot_done === 1'b1);
    if (cycle > watchdog_cycles) begin
      fail("watchdog: the run took too long");
      $finish;
    end
  endfunction

  // ACK DRIVER
  // Planned edges stay in ack_plan until the model has taken them, so that the beam of the next
  // frame can be placed on the spot that the frame will belong to.
  int ack_hold;

  always @(negedge clk) begin
    if (bench_started && !random_inputs) begin
      if (ack_hold > 0)
        ack_hold--;
      spot_ack = (ack_hold > 0);
      foreach (ack_plan[i])
        if (ack_plan[i] == cycle + 1) begin
          if (spot_ack)
            fail("bench planned a spot_ack edge while spot_ack was high");
          spot_ack = 1'b1;
          ack_hold = 3;
        end
    end
  end

  // EVENTS THAT CHANGE THE CAUSE AFTER A FRAME END
  // A record carries the causes after its own frame's checks, so a later change that lands before
  // the fits are done leaves those bits open for the last frame.
  function automatic void cause_event(bit [5:0] changed);
    int slot;
    if (last_end_cycle == NO_CYCLE || pending_end_frame < 0)
      return;
    if (cycle - last_end_cycle > FIT_LATENCY_LIMIT + 30)
      return;
    slot = pending_end_frame % RING;
    frame_cause_mask[slot] &= ~changed;
  endfunction

  // READY SIGNALS
  bit [31:0] ready_state;
  int        reply_ready_percent;
  int        result_ready_percent;

  function automatic bit random_ready(int percent);
    ready_state ^= ready_state << 13;
    ready_state ^= ready_state >> 17;
    ready_state ^= ready_state << 5;
    if (percent >= 100)
      return 1'b1;
    if (percent <= 0)
      return 1'b0;
    return (ready_state % 100) < 32'(percent);
  endfunction

  always @(negedge clk) begin
    if (bench_started && !random_inputs) begin
      pkt_out_tready = random_ready(reply_ready_percent);
      res_tready = random_ready(result_ready_percent);
    end
  end

  // PACKET DRIVER
  bit [31:0] packet_words [$];
  int        packet_last;
  int        packet_gap_percent;
  bit        packet_abort;
  int        last_status;
  int        transmit_stop;           // last word index to send, -1 for the word with tlast
  int        header_accept_cycle;
  int        reply_timeout;

  function automatic void word_taken(int index);
    if (index == 0) begin
      if (reply_owed)
        fail("a header was taken before the previous reply had left");
      header_accept_cycle = cycle + 1;
    end
    if (index == packet_last)
      reply_owed = 1'b1;
  endfunction

  task automatic transmit_body(input bit at_negedge);
    int stop;
    stop = (transmit_stop >= 0) ? transmit_stop : packet_last;
    for (int index = 0; index <= stop && index < packet_words.size(); index++) begin
      if (!(at_negedge && index == 0))
        @(negedge clk);
      if (packet_abort)
        break;
      while (packet_gap_percent > 0 && gap_word() % 100 < 32'(packet_gap_percent)) begin
        pkt_in_tvalid = 1'b0;
        pkt_in_tdata = gap_word();
        pkt_in_tlast = gap_word() % 2;
        @(negedge clk);
      end
      pkt_in_tvalid = 1'b1;
      pkt_in_tdata = packet_words[index];
      pkt_in_tlast = (index == packet_last);
      @(sample_point);
      while (pkt_in_tready !== 1'b1 && !packet_abort)
        @(sample_point);
      if (packet_abort)
        break;
      word_taken(index);
    end
    @(negedge clk);
    pkt_in_tvalid = 1'b0;
    pkt_in_tlast = 1'b0;
    pkt_in_tdata = 32'h0;
  endtask

  task automatic take_reply_body(output logic [31:0] header, output int length);
    int waited;
    waited = 0;
    while (reply_lengths.size() == 0) begin
      @(sample_point);
      waited++;
      if (waited > reply_timeout) begin
        fail($sformatf("no reply to packet %08h", packet_words[0]));
        header = 32'h0;
        length = -1;
        return;
      end
    end
    length = reply_lengths.pop_front();
    void'(reply_end_cycles.pop_front());
    header = reply_words.pop_front();
    reply_data.delete();
    for (int i = 1; i < length; i++)
      reply_data.push_back(reply_words.pop_front());
  endtask

  task automatic transact_body(input int expect_status, input int data_words, input bit at_negedge);
    logic [31:0] header;
    int        length;
    transmit_body(at_negedge);
    last_status = ST_NONE;
    if (expect_status == ST_NONE || packet_abort)
      return;
    take_reply_body(header, length);
    if (length < 0)
      return;
    check_reply_header(header, length, expect_status, data_words);
  endtask

  function automatic void check_reply_header(logic [31:0] header, int length, int expect_status, int data_words);
    bit [31:0] expected;
    last_status = int'(header[3:0]);
    expected = {4'h5, packet_words[0][27:4], 4'(expect_status)};
    if (header !== expected)
      fail($sformatf("reply %08h to packet %08h, expected %08h", header, packet_words[0], expected));
    if (length != 1 + ((last_status == ST_OK) ? data_words : 0))
      fail($sformatf("reply of %0d words to packet %08h", length, packet_words[0]));
    checks++;
    group_checks++;
  endfunction

  // PACKET SERVICE
  // One process runs every packet, so that callers stay small when the tasks are expanded in place.
  int        packet_operation;        // 1 transmit, 2 take a reply, 3 transmit and check the reply
  int        packet_expect_status;
  int        packet_data_words;
  bit        packet_at_negedge;
  logic [31:0] service_header;
  int        service_length;

  initial begin
    packet_operation = 0;
    forever begin
      wait (packet_operation != 0);
      case (packet_operation)
        1: transmit_body(packet_at_negedge);
        2: take_reply_body(service_header, service_length);
        default: transact_body(packet_expect_status, packet_data_words, packet_at_negedge);
      endcase
      packet_operation = 0;
    end
  end

  task automatic transmit(input bit at_negedge);
    packet_at_negedge = at_negedge;
    packet_operation = 1;
    wait (packet_operation == 0);
  endtask

  task automatic take_reply(output logic [31:0] header, output int length);
    packet_operation = 2;
    wait (packet_operation == 0);
    header = service_header;
    length = service_length;
  endtask

  task automatic transact(input int expect_status, input int data_words, input bit at_negedge);
    packet_expect_status = expect_status;
    packet_data_words = data_words;
    packet_at_negedge = at_negedge;
    packet_operation = 3;
    wait (packet_operation == 0);
  endtask

  task automatic send_header_only(input bit [31:0] header, input int expect_status);
    packet_words.delete();
    packet_words.push_back(header);
    packet_last = 0;
    transact(expect_status, 0, 1'b0);
  endtask

  // REGISTERS
  logic [31:0] register_value [16];

  function automatic void apply_register_write(int address, bit [31:0] value);
    case (address)
      REG_BEAM_ON_THRESHOLD:  reg_threshold = value;
      REG_POSITION_TOLERANCE: reg_tolerance = {20'd0, value[11:0]};
      REG_OVERDOSE_MARGIN:    reg_margin = value;
      REG_START_WIDTH:        reg_start_width = {16'd0, value[15:0]};
      REG_START_SPOT:         reg_start_spot = {23'd0, value[8:0]};
      default: ;
    endcase
  endfunction

  task automatic write_register_body(input int address, input bit [31:0] value, input int expect_status);
    packet_words.delete();
    packet_words.push_back(make_header(OP_WRITE_REG, 3'd0, 9'(address), 9'd0));
    packet_words.push_back(value);
    packet_last = 1;
    transact(expect_status, 0, 1'b0);
    if (last_status == ST_OK)
      apply_register_write(address, value);
  endtask

  task automatic read_registers_body(input int address, input int count);
    packet_words.delete();
    packet_words.push_back(make_header(OP_READ_REG, 3'd0, 9'(address), 9'(count - 1)));
    packet_last = 0;
    transact(ST_OK, count, 1'b0);
    for (int i = 0; i < count && i < reply_data.size(); i++)
      register_value[address + i] = reply_data[i];
  endtask

  // STREAM SUPERVISION MODEL
  bit stream_checker_waiting;
  int stream_ok_from;
  int stream_stop_cycle;

  function automatic bit streams_ok_now();
    return epoch_clean && stream_active && stream_ok_from != NO_CYCLE && cycle >= stream_ok_from + 4;
  endfunction

  function automatic int expected_stream_ok_bits();
    if (!epoch_clean)
      return -1;
    if (stream_active && stream_ok_from != NO_CYCLE && cycle >= stream_ok_from + 8)
      return 6'h3F;
    if (stream_active && stream_ok_from != NO_CYCLE && cycle < stream_ok_from - 8)
      return 0;
    if (!stream_active && cycle > stream_stop_cycle + 8)
      return 0;
    return -1;
  endfunction

  function automatic void check_status_word(logic [31:0] status);
    int ok_bits;
    for (int b = 0; b < 6; b++)
      if (item_known(b) && !(monitoring_suspended && b != CAUSE_TEST) && status[b] !== expect_value[b][0])
        fail($sformatf("STATUS cause bit %0d = %b, expected %0d", b, status[b], expect_value[b]));
    if (!model_uncertain && !monitoring_suspended && item_known(CAUSE_NOT_ARMED) && status[6] !== model_armed)
      fail($sformatf("STATUS armed %b, expected %b", status[6], model_armed));
    for (int k = 0; k < 6; k++)
      if (status[7 + k] !== model_cal_valid[k])
        fail($sformatf("STATUS calibration %0d valid %b, expected %b", k, status[7 + k], model_cal_valid[k]));
    if (status[13] !== model_plan_valid)
      fail($sformatf("STATUS plan valid %b, expected %b", status[13], model_plan_valid));
    ok_bits = expected_stream_ok_bits();
    if (ok_bits >= 0 && status[19:14] !== 6'(ok_bits))
      fail($sformatf("STATUS stream ok %b, expected %b", status[19:14], 6'(ok_bits)));
    if (!bist_start_uncertain && status[20] !== bist_active)
      fail($sformatf("STATUS BIST running %b, expected %b", status[20], bist_active));
    if (item_known(ITEM_DONE) && !monitoring_suspended && status[21] !== expect_value[ITEM_DONE][0])
      fail($sformatf("STATUS spot_done %b, expected %0d", status[21], expect_value[ITEM_DONE]));
    if (item_known(ITEM_INDEX) && !monitoring_suspended && status[30:22] !== 9'(expect_value[ITEM_INDEX]))
      fail($sformatf("STATUS spot_index %0d, expected %0d", status[30:22], expect_value[ITEM_INDEX]));
    if (status[31] !== 1'b0)
      fail("STATUS bit 31 set");
  endfunction

  // QUIET POINTS
  // Counters and pointers are compared between the last fit of one frame and the end of the next.
  task automatic wait_quiet();
    int waited;
    waited = 0;
    forever begin
      if (!stream_active && (last_end_cycle == NO_CYCLE || cycle > last_end_cycle + FIT_LATENCY_LIMIT + 60))
        break;
      if (stream_active && last_end_cycle != NO_CYCLE && cycle - last_end_cycle >= FIT_LATENCY_LIMIT + 30 &&
          cycle - last_end_cycle <= FIT_LATENCY_LIMIT + 50)
        break;
      @(sample_point);
      waited++;
      if (waited > 4000) begin
        fail("bench found no quiet point");
        break;
      end
    end
  endtask

  task automatic check_registers_body();
    wait_quiet();
    read_registers_body(0, 16);
    if (last_status == ST_OK)
      compare_registers();
  endtask

  function automatic void compare_registers();
    check(register_value[REG_ID] == ID_VALUE, $sformatf("ID %08h", register_value[REG_ID]));
    check_status_word(register_value[REG_STATUS]);
    check(register_value[REG_BEAM_ON_THRESHOLD] == reg_threshold,
          $sformatf("BEAM_ON_THRESHOLD %0d, expected %0d", register_value[REG_BEAM_ON_THRESHOLD], reg_threshold));
    check(register_value[REG_POSITION_TOLERANCE] == reg_tolerance,
          $sformatf("POSITION_TOLERANCE %h, expected %h", register_value[REG_POSITION_TOLERANCE], reg_tolerance));
    check(register_value[REG_OVERDOSE_MARGIN] == reg_margin,
          $sformatf("OVERDOSE_MARGIN %0d, expected %0d", register_value[REG_OVERDOSE_MARGIN], reg_margin));
    check(register_value[REG_START_WIDTH] == reg_start_width,
          $sformatf("START_WIDTH %h, expected %h", register_value[REG_START_WIDTH], reg_start_width));
    check(register_value[REG_START_SPOT] == reg_start_spot,
          $sformatf("START_SPOT %0d, expected %0d", register_value[REG_START_SPOT], reg_start_spot));
    if (model_spot_count_known)
      check(register_value[REG_SPOT_COUNT] == 32'(model_spot_count),
            $sformatf("SPOT_COUNT %0d, expected %0d", register_value[REG_SPOT_COUNT], model_spot_count));
    if (model_frames_known)
      check(register_value[REG_FRAME_COUNT] == 32'(model_frames_ended),
            $sformatf("FRAME_COUNT %0d, expected %0d", register_value[REG_FRAME_COUNT], model_frames_ended));
    if (epoch_clean && model_drops_known)
      check(register_value[REG_DROP_COUNT] == 32'(model_drops % 65536),
            $sformatf("DROP_COUNT %0d, expected %0d", register_value[REG_DROP_COUNT], model_drops));
    check(register_value[REG_ERROR_COUNT] == 32'(model_error_count % 65536),
          $sformatf("ERROR_COUNT %0d, expected %0d", register_value[REG_ERROR_COUNT], model_error_count));
    if (model_ack_known)
      check(register_value[REG_ACK_ERROR_COUNT] == 32'(model_ack_errors % 65536),
            $sformatf("ACK_ERROR_COUNT %0d, expected %0d", register_value[REG_ACK_ERROR_COUNT], model_ack_errors));
    if (epoch_clean)
      check(register_value[REG_HISTORY_POINTER] ==
            {7'd0, 9'(model_frames_ended % 512), 7'd0, 9'((2 * model_records_formed) % 512)},
            $sformatf("HISTORY_POINTER %08h after %0d frames and %0d records", register_value[REG_HISTORY_POINTER],
                      model_frames_ended, model_records_formed));
    for (int address = 13; address < 16; address++)
      check(register_value[address] == 32'd0, $sformatf("reserved register %0d reads %08h", address,
                                                         register_value[address]));
  endfunction

  // TABLE LOADING
  function automatic void invalidate_stream_frames(int stream);
    int slots [2];
    slots[0] = (stream_frame >= 0) ? stream_frame % RING : -1;
    slots[1] = (pending_end_frame >= 0 && last_end_cycle != NO_CYCLE && cycle - last_end_cycle < 40) ?
               pending_end_frame % RING : -1;
    for (int i = 0; i < 2; i++) begin
      if (slots[i] < 0)
        continue;
      if (stream < 4)
        frame_plane_known[slots[i]][stream] = 1'b0;
      else
        frame_dose_known[slots[i]] = 1'b0;
    end
  endfunction

  task automatic load_calibration_body(input int stream, input int expect_status);
    packet_words.delete();
    packet_words.push_back(make_header(OP_WRITE_CAL, 3'(stream), 9'd0, 9'd255));
    for (int c = 0; c < 256; c++)
      packet_words.push_back({cal_gain[stream][c], cal_pedestal[stream][c]});
    packet_last = 256;
    if (expect_status == ST_OK || expect_status == ST_LENGTH) begin
      held_cal_known[stream] = 1'b0;
      invalidate_stream_frames(stream);
    end
    transact(expect_status, 0, 1'b0);
    finish_calibration(stream);
  endtask

  function automatic void finish_calibration(int stream);
    if (last_status == ST_OK) begin
      for (int c = 0; c < 256; c++) begin
        held_pedestal[stream][c] = cal_pedestal[stream][c];
        held_gain[stream][c] = cal_gain[stream][c];
      end
      held_cal_known[stream] = 1'b1;
      model_cal_valid[stream] = 1'b1;
      invalidate_stream_frames(stream);
    end else if (last_status == ST_LENGTH) begin
      model_cal_valid[stream] = 1'b0;
      held_cal_known[stream] = 1'b0;
    end
  endfunction

  task automatic load_all_calibration_body();
    for (int k = 0; k < 6; k++)
      load_calibration_body(k, ST_OK);
  endtask

  task automatic load_plan_body(input int spots, input int expect_status);
    packet_words.delete();
    packet_words.push_back(make_header(OP_WRITE_PLAN, 3'd0, 9'd0, 9'(spots - 1)));
    for (int i = 0; i < spots; i++) begin
      packet_words.push_back(plan_entry[i][31:0]);
      packet_words.push_back(plan_entry[i][63:32]);
    end
    packet_last = 2 * spots;
    transact(expect_status, 0, 1'b0);
    finish_plan(spots);
  endtask

  function automatic void finish_plan(int spots);
    if (last_status == ST_OK) begin
      for (int i = 0; i < spots; i++)
        held_plan[i] = plan_entry[i];
      held_plan_known = 1'b1;
      model_plan_valid = 1'b1;
      model_spot_count = spots;
      model_spot_count_known = 1'b1;
    end else if (last_status == ST_LENGTH) begin
      model_plan_valid = 1'b0;
      model_spot_count_known = 1'b0;
    end
  endfunction

  // ARM AND CLEAR
  function automatic int expected_arm_status();
    bit ready;
    if (bist_active)
      return ST_BIST;
    if (model_armed)
      return ST_ARMED;
    ready = model_plan_valid && streams_ok_now() && (model_sticky & STICKY_MASK) == 6'b0 && !test_mode_model &&
            model_spot_count_known && int'(reg_start_spot) < model_spot_count;
    for (int k = 0; k < 6; k++)
      ready &= model_cal_valid[k];
    return ready ? ST_OK : ST_NOT_READY;
  endfunction

  task automatic wait_arm_window();
    int waited;
    waited = 0;
    if (!stream_active)
      return;
    forever begin
      if (last_end_cycle != NO_CYCLE && cycle - last_end_cycle >= FIT_LATENCY_LIMIT + 20 &&
          cycle - last_end_cycle <= FIT_LATENCY_LIMIT + 70)
        break;
      @(sample_point);
      waited++;
      if (waited > 3000) begin
        fail("bench found no window to arm in");
        break;
      end
    end
  endtask

  task automatic arm_monitor_body(input int expect_status, input bit [31:0] key);
    if (expect_status == -2)
      expect_status = expected_arm_status();
    // The frame that the ARM lands in starts after every earlier register write
    if (expect_status == ST_OK && stream_active)
      @(frame_ended);
    if (expect_status == ST_OK)
      wait_arm_window();
    packet_words.delete();
    packet_words.push_back(make_header(OP_ARM, 3'd0, 9'd0, 9'd0));
    packet_words.push_back(key);
    packet_last = 1;
    free_item(CAUSE_NOT_ARMED);
    free_item(ITEM_DONE);
    free_item(ITEM_INDEX);
    transact(expect_status, 0, 1'b0);
    if (last_status == ST_OK) begin
      model_armed = 1'b1;
      model_spot = int'(reg_start_spot);
      model_dose = 0;
      model_done = 1'b0;
      model_uncertain = 1'b0;
      fit_trip_window_end = NO_CYCLE;
      cause_event(6'b001000);
    end
    expect_causes(4);
    expect_item(ITEM_DONE, model_uncertain ? 0 : model_done, 4);
    expect_item(ITEM_INDEX, model_spot, 4);
    if (model_uncertain && last_status != ST_OK) begin
      free_item(ITEM_DONE);
      free_item(ITEM_INDEX);
    end
  endtask

  task automatic clear_interlock_body(input int expect_status, input bit [31:0] key);
    packet_words.delete();
    packet_words.push_back(make_header(OP_CLEAR, 3'd0, 9'd0, 9'd0));
    packet_words.push_back(key);
    packet_last = 1;
    for (int b = 0; b < 6; b++)
      if (STICKY_MASK[b])
        free_item(b);
    transact(expect_status, 0, 1'b0);
    if (last_status == ST_OK) begin
      model_sticky = 6'b0;
      cause_event(STICKY_MASK);
    end
    expect_causes(4);
  endtask

  // STREAM CONTROL
  task automatic start_streams();
    stream_run = 1'b1;
    @(sample_point);
    while (!stream_active)
      @(sample_point);
  endtask

  task automatic stop_streams();
    if (model_armed)
      fail("bench stopped the streams while armed");
    stream_run = 1'b0;
    while (stream_active)
      @(sample_point);
  endtask

  task automatic wait_frames(input int count);
    repeat (count)
      @(frame_ended);
  endtask

  // HISTORY READS
  task automatic read_history_body(input int target, input int address, input int count);
    if (count < 1)
      count = 1;
    if (address + count > 512)
      count = 512 - address;
    packet_words.delete();
    packet_words.push_back(make_header(OP_READ_HIST, 3'(target), 9'(address), 9'(count - 1)));
    packet_last = 0;
    transact(ST_OK, 2 * count, 1'b0);
    if (last_status == ST_OK)
      check_history_reply(target, address, count);
  endtask

  function automatic void check_history_reply(int target, int address, int count);
    logic [63:0] entry;
    int          number;
    int          slot;
    logic [15:0] mean_code;
    logic [15:0] width_code;
    for (int i = 0; i < count; i++) begin
      int e;
      e = address + i;
      entry = {reply_data[2 * i + 1], reply_data[2 * i]};
      if (target == 1) begin
        if ((entry & dose_history_mask[e]) !== (dose_history[e] & dose_history_mask[e]))
          fail($sformatf("dose history %0d = %016h, expected %016h under mask %016h", e, entry, dose_history[e],
                         dose_history_mask[e]));
      end else begin
        number = fit_history_frame[e];
        if (number < 0)
          continue;
        if (fit_history_word_known[e]) begin
          if (entry !== fit_history_word[e])
            fail($sformatf("fit history %0d = %016h, record of frame %0d had %016h", e, entry, number,
                           fit_history_word[e]));
        end else begin
          slot = number % RING;
          if (frame_number_of[slot] != number || frame_epoch_of[slot] != fit_history_epoch[e])
            continue;
          for (int half = 0; half < 2; half++) begin
            mean_code = entry[32 * half +: 16];
            width_code = entry[32 * half + 16 +: 16];
            check_fit(number, 2 * (e % 2) + half, 3'b000, mean_code, width_code, 1'b0);
          end
        end
      end
    end
  endfunction

  // TAP MODEL
  // The controller is followed edge by edge, so tdo can be checked in every state and the
  // instruction register is known without trusting the tasks below.
  int       tap_state_model;
  bit       tap_known;
  bit [3:0] ir_model;
  bit [3:0] ir_shift_model;

  function automatic void set_test_mode(bit value);
    if (value != test_mode_model) begin
      test_mode_model = value;
      if (value && model_armed) begin
        model_armed = 1'b0;
        model_uncertain = 1'b1;
        free_item(ITEM_DONE);
        free_item(ITEM_INDEX);
      end
      expect_item(CAUSE_TEST, value || bist_active, 24);
      monitoring_suspended = value || bist_active;
      if (!value && !bist_active)
        expect_causes(24);
    end
  endfunction

  always @(negedge trst_n)
    if (trst_n === 1'b0) begin
      tap_state_model = TAP_RESET;
      ir_model = IR_IDCODE;
      tap_known = 1'b1;
      set_test_mode(1'b0);
      take_instruction(IR_IDCODE);
    end

  always @(posedge tck) begin
    if (trst_n === 1'b0) begin
      tap_state_model = TAP_RESET;
      ir_model = IR_IDCODE;
    end else if (tap_known) begin
      // The scanned tck flops carry chain data in shift, tdo's register among them
      if (bench_started && !chain_data && tap_state_model != TAP_SHIFT_DR && tap_state_model != TAP_SHIFT_IR &&
          tdo !== 1'b0)
        fail($sformatf("tdo %b in TAP state %0d", tdo, tap_state_model));
      if (bench_started && !chain_data && $isunknown(tdo))
        fail("tdo unknown in a shift state");
      if (tap_state_model == TAP_CAPTURE_IR)
        ir_shift_model = 4'b0001;
      if (tap_state_model == TAP_SHIFT_IR)
        ir_shift_model = {tdi, ir_shift_model[3:1]};
      tap_state_model = tap_next(tap_state_model, tms);
      if (tap_state_model == TAP_UPDATE_IR)
        ir_model = ir_shift_model;
      if (tap_state_model == TAP_RESET)
        ir_model = IR_IDCODE;
      set_test_mode(ir_model == IR_SCAN_MODE);
    end
  end

  // INSTRUCTION IN THE IR
  // The IR takes an instruction on the falling edge of tck in Update-IR or Test-Logic-Reset, and at
  // once on trst_n. When it leaves SCAN_MODE after two clk edges there, the clk domain is held in
  // reset from that moment through the next 34 rising edges of clk, whatever rst_n does.
  function automatic void take_instruction(bit [3:0] instruction);
    if (ir_held == IR_SCAN_MODE && instruction != IR_SCAN_MODE) begin
      if (cycle < scan_mode_cycle + 2)
        fail("bench left SCAN_MODE within two clk edges of entering it");
      if ($test$plusargs("debug"))
        $display("debug: test_mode fell at cycle %0d", cycle);
      hold_fall_cycle = cycle;
      hold_last_cycle = cycle + SCAN_EXIT_HOLD_EDGES - 1;
      hold_ended_by_rst = 1'b0;
      if (rst_n !== 1'b1)
        rst_n_meets_hold(rst_fall_cycle + 3, 2000000000);
      chain_data = 1'b0;
      model_reset();
    end
    if (instruction == IR_SCAN_MODE && ir_held != IR_SCAN_MODE)
      scan_mode_cycle = cycle;
    ir_held = instruction;
  endfunction

  always @(negedge tck)
    if (tap_known && trst_n === 1'b1 && tap_state_model == TAP_UPDATE_IR)
      take_instruction(ir_model);
    else if (tap_known && trst_n === 1'b1 && tap_state_model == TAP_RESET)
      take_instruction(IR_IDCODE);

  // TAP ACCESS
  // Scans are built as a list of TMS and TDI values, and one process clocks them out.
  bit shift_in [1024];
  bit shift_out [1024];
  bit tap_step_tms [1200];
  bit tap_step_tdi [1200];
  bit tap_step_tdo [1200];
  int tap_steps;
  bit tap_go;

  initial begin
    tap_go = 1'b0;
    forever begin
      wait (tap_go);
      for (int i = 0; i < tap_steps; i++) begin
        @(negedge tck);
        tms = tap_step_tms[i];
        tdi = tap_step_tdi[i];
        @(posedge tck);
        tap_step_tdo[i] = tdo;
      end
      tap_go = 1'b0;
    end
  end

  function automatic void tap_add(bit tms_value, bit tdi_value);
    tap_step_tms[tap_steps] = tms_value;
    tap_step_tdi[tap_steps] = tdi_value;
    tap_steps++;
  endfunction

  task automatic tap_run();
    tap_go = 1'b1;
    wait (!tap_go);
    tap_steps = 0;
  endtask

  task automatic tap_cycle(input bit tms_value, input bit tdi_value, output bit tdo_value);
    tap_steps = 0;
    tap_add(tms_value, tdi_value);
    tap_run();
    tdo_value = tap_step_tdo[0];
  endtask

  task automatic tap_idle(input int count);
    tap_steps = 0;
    for (int i = 0; i < count; i++)
      tap_add(1'b0, 1'b0);
    tap_run();
  endtask

  task automatic tap_reset_by_tms();
    tap_steps = 0;
    for (int i = 0; i < 5; i++)
      tap_add(1'b1, 1'b0);
    tap_add(1'b0, 1'b0);
    tap_run();
  endtask

  task automatic tap_load_ir(input bit [3:0] instruction, output bit [3:0] captured);
    tap_steps = 0;
    tap_add(1'b0, 1'b0);
    tap_add(1'b1, 1'b0);
    tap_add(1'b1, 1'b0);
    tap_add(1'b0, 1'b0);
    tap_add(1'b0, 1'b0);
    for (int i = 0; i < 4; i++)
      tap_add(i == 3, instruction[i]);
    tap_add(1'b1, 1'b0);
    tap_add(1'b0, 1'b0);
    tap_run();
    for (int i = 0; i < 4; i++)
      captured[i] = tap_step_tdo[5 + i];
  endtask

  // Enter Shift-DR from Run-Test/Idle. The capture happens on the last edge.
  function automatic void tap_add_enter_shift_dr();
    tap_add(1'b0, 1'b0);
    tap_add(1'b1, 1'b0);
    tap_add(1'b0, 1'b0);
    tap_add(1'b0, 1'b0);
  endfunction

  task automatic tap_enter_shift_dr();
    tap_steps = 0;
    tap_add_enter_shift_dr();
    tap_run();
  endtask

  task automatic tap_shift_bits(input int length);
    tap_steps = 0;
    for (int i = 0; i < length; i++)
      tap_add(i == length - 1, shift_in[i]);
    tap_run();
    for (int i = 0; i < length; i++)
      shift_out[i] = tap_step_tdo[i];
  endtask

  task automatic tap_leave_dr();
    tap_steps = 0;
    tap_add(1'b1, 1'b0);
    tap_add(1'b0, 1'b0);
    tap_run();
  endtask

  task automatic tap_shift_dr(input int length);
    tap_steps = 0;
    tap_add_enter_shift_dr();
    for (int i = 0; i < length; i++)
      tap_add(i == length - 1, shift_in[i]);
    tap_add(1'b1, 1'b0);
    tap_add(1'b0, 1'b0);
    tap_run();
    for (int i = 0; i < length; i++)
      shift_out[i] = tap_step_tdo[4 + i];
  endtask

  task automatic tap_check_idcode(input string where);
    for (int i = 0; i < 40; i++)
      shift_in[i] = (i >= 32) ? (i % 3 == 0) : 1'b0;
    tap_shift_dr(40);
    check_idcode_scan(where);
  endtask

  function automatic void check_idcode_scan(string where);
    bit [31:0] value;
    for (int i = 0; i < 32; i++)
      value[i] = shift_out[i];
    check(value == IDCODE_VALUE, $sformatf("IDCODE %08h %s", value, where));
    for (int i = 32; i < 40; i++)
      check(shift_out[i] == shift_in[i - 32], $sformatf("IDCODE register not 32 bits long %s", where));
  endfunction

  // BIST REGISTER
  int bist_length;      // found by shifting, N + 2
  int bist_macros;

  // A pattern is shifted through with zeros at its end, so that Update-DR loads start = 0.
  task automatic find_bist_length();
    bit [3:0] captured;
    tap_load_ir(IR_BIST, captured);
    for (int i = 0; i < 160; i++)
      shift_in[i] = (i < 48) ? 1'(random_word()) : 1'b0;
    shift_in[0] = 1'b1;
    tap_shift_dr(160);
    bist_length_from_scan();
  endtask

  function automatic void bist_length_from_scan();
    int found;
    found = -1;
    for (int length = 3; length <= 100 && found < 0; length++) begin
      bit match;
      match = 1'b1;
      for (int i = 0; i < 48; i++)
        if (shift_out[length + i] != shift_in[i])
          match = 1'b0;
      if (match)
        found = length;
    end
    bist_length = found;
    bist_macros = found - 2;
    check(found >= 0, "BIST register length not found");
    check(bist_macros == 17 || bist_macros == 21,
          $sformatf("BIST register of %0d bits gives %0d macros, not 9 + 4M", found, bist_macros));
  endfunction

  // Capture and shift the BIST register, leaving start as given.
  bit       bist_start_read;
  bit       bist_done_read;
  bit [31:0] bist_fail_read;

  task automatic read_bist_register(input bit start_value);
    for (int i = 0; i < bist_length; i++)
      shift_in[i] = (i == 0) ? start_value : 1'b0;
    tap_shift_dr(bist_length);
    bist_start_read = shift_out[0];
    bist_done_read = shift_out[1];
    bist_fail_read = 32'd0;
    for (int j = 0; j < bist_macros; j++)
      bist_fail_read[j] = shift_out[2 + j];
  endtask

  function automatic bit [31:0] all_macros();
    return (bist_macros >= 32) ? 32'hFFFFFFFF : (32'd1 << bist_macros) - 1;
  endfunction

  // BIST MODEL
  function automatic void bist_begin();
    bist_active = 1'b1;
    bist_start_uncertain = 1'b1;
    // Frames count again from the start. Streams that run through the run leave the count open,
    // since the run ignores them and the first frame after it is not known to the cycle.
    model_frames_ended = 0;
    model_frames_known = !stream_active;
    monitoring_suspended = 1'b1;
    for (int item = 0; item < 8; item++)
      free_item(item);
    for (int k = 0; k < 6; k++) begin
      model_cal_valid[k] = 1'b0;
      held_cal_known[k] = 1'b0;
    end
    model_plan_valid = 1'b0;
    held_plan_known = 1'b0;
    model_armed = 1'b0;
    model_uncertain = 1'b1;
    for (int e = 0; e < 512; e++) begin
      dose_history_mask[e] = 64'h0;
      fit_history_frame[e] = -1;
    end
    epoch_clean = 1'b0;
  endfunction

  function automatic void bist_end();
    bist_active = 1'b0;
    bist_start_uncertain = 1'b0;
    monitoring_suspended = test_mode_model;
    expect_item(CAUSE_TEST, test_mode_model, 4);
    expect_causes(4);
  endfunction

  // RESETS
  function automatic void model_reset();
    epoch++;
    epoch_clean = 1'b1;
    model_armed = 1'b0;
    model_spot = 0;
    model_dose = 0;
    model_done = 1'b0;
    model_sticky = 6'b0;
    for (int k = 0; k < 6; k++)
      model_cal_valid[k] = 1'b0;
    model_plan_valid = 1'b0;
    model_spot_count = 0;
    model_spot_count_known = 1'b1;
    model_error_count = 0;
    model_ack_errors = 0;
    model_ack_known = 1'b1;
    model_frames_ended = 0;
    model_frames_known = 1'b1;
    model_records_formed = 0;
    model_drops = 0;
    model_drops_known = 1'b1;
    model_uncertain = 1'b0;
    reg_threshold = 32'd65536;
    reg_tolerance = 32'h0A0;
    reg_margin = 32'd0;
    reg_start_width = 32'h0400;
    reg_start_spot = 32'd0;
    if (bist_active)
      bist_active = 1'b0;
    bist_start_uncertain = 1'b0;
    monitoring_suspended = test_mode_model;
    stream_frames_counted = 0;
    stream_frame = -1;
    pending_end_frame = -1;
    stream_checker_waiting = 1'b1;
    stream_ok_from = NO_CYCLE;
    next_record_frame = 0;
    reply_owed = 1'b0;
    reply_partial.delete();
    record_partial.delete();
    last_end_cycle = NO_CYCLE;
    fit_trip_window_end = NO_CYCLE;
    dose_trip_end_cycle = NO_CYCLE;
    fit_trip_end_cycle = NO_CYCLE;
    fault_error_cycle = NO_CYCLE;
    fit_history_pending_frame = -1;
    ack_plan.delete();
    injected_error_cycle = NO_CYCLE;
    injected_error_handled = 1'b0;
    inject_stop5 = 1'b0;
    inject_drop_stream = -1;
    inject_first_stream = -1;
    inject_late_channel = -1;
    late_sample_pending = 1'b0;
    inject_gap_first_channel = -1;
    inject_slip = 1'b0;
    slip_first_pending = 1'b0;
    for (int b = 0; b < 6; b++)
      if (b != CAUSE_TEST)
        expect_item(b, b == CAUSE_NOT_ARMED, 2);
    expect_item(ITEM_DONE, 0, 2);
    expect_item(ITEM_INDEX, 0, 2);
    expect_item(CAUSE_TEST, test_mode_model, 2);
  endfunction

  // Assert rst_n on a falling clock edge for the given number of rising edges.
  task automatic pulse_rst_n(input int cycles);
    @(negedge clk);
    assert_rst_n();
    repeat (cycles)
      @(negedge clk);
    release_rst_n();
  endtask

  function automatic void assert_rst_n();
    if ($test$plusargs("debug"))
      $display("debug: rst_n low at cycle %0d", cycle);
    rst_n = 1'b0;
    rst_fall_cycle = cycle;
    rst_rise_cycle = 2000000000;
    rst_n_meets_hold(cycle + 3, 2000000000);
    model_reset();
  endfunction

  function automatic void release_rst_n();
    if ($test$plusargs("debug"))
      $display("debug: rst_n high at cycle %0d", cycle);
    rst_n = 1'b1;
    rst_rise_cycle = cycle;
    rst_n_meets_hold(rst_fall_cycle + 3, cycle + 2);
  endfunction

  task automatic wait_reset_over();
    while (reset_window(cycle) || cycle <= reset_rise_cycle() + 3)
      @(sample_point);
  endtask

  task automatic pulse_trst_n(input real length_ns);
    trst_n = 1'b0;
    #(length_ns);
    trst_n = 1'b1;
  endtask

  // SPOT ACK PLANNING
  function automatic void plan_ack(int port_cycle);
    int position;
    position = ack_plan.size();
    for (int i = 0; i < ack_plan.size(); i++)
      if (ack_plan[i] > port_cycle) begin
        position = i;
        break;
      end
    ack_plan.insert(position, port_cycle);
  endfunction

  // SETUP
  function automatic void default_scene();
    for (int p = 0; p < 4; p++) begin
      beam_present[p] = 1'b0;
      beam_mean[p] = 128.0;
      beam_width[p] = 3.0;
      beam_peak[p] = 40000.0;
      second_present[p] = 1'b0;
      outlier_strip[p] = -1;
      outlier_value[p] = 0;
      negative_edges[p] = 0;
      fit_mode[p] = 0;
      trip_must[p] = 2'b00;
      trip_may[p] = 2'b00;
      follow_offset[p] = 0.0;
    end
    for (int k = 0; k < 6; k++)
      force_code[k] = -1;
    strip_noise = 0;
    pad_noise = 0;
    pad_level[0] = 8000.0;
    pad_level[1] = 7000.0;
    pad_flat[0] = -1;
    pad_flat[1] = -1;
    pad_center = 128.0;
    pad_width = 40.0;
    follow_plan = 1'b0;
    follow_width = 3.0;
    follow_peak = 40000.0;
  endfunction

  function automatic void random_calibration(input int stream, input bit unity_gain);
    for (int c = 0; c < 256; c++) begin
      cal_pedestal[stream][c] = 16'(random_range(500, 4000));
      cal_gain[stream][c] = unity_gain ? 16'h4000 : 16'(random_range(16'h3000, 16'h6000));
    end
  endfunction

  function automatic bit [63:0] spot_entry(real x, real y, real width_limit, int unsigned dose);
    bit [11:0] target_x;
    bit [11:0] target_y;
    bit [7:0]  limit;
    target_x = 12'($rtoi(x * 16.0 + 0.5));
    target_y = 12'($rtoi(y * 16.0 + 0.5));
    limit = 8'($rtoi(width_limit * 8.0 + 0.5));
    return {32'(dose), limit, target_y, target_x};
  endfunction

  task automatic power_up();
    rst_n = 1'b1;
    trst_n = 1'b1;
    #0.5;
    rst_n = 1'b0;
    trst_n = 1'b0;
    tms = 1'b0;
    tdi = 1'b0;
    scan_en = 1'b0;
    scan_in = 16'h0;
    spot_ack = 1'b0;
    pkt_in_tvalid = 1'b0;
    pkt_in_tdata = 32'h0;
    pkt_in_tlast = 1'b0;
    pkt_out_tready = 1'b1;
    res_tready = 1'b1;
    cs_valid = 6'b0;
    cs_first = 6'b0;
    for (int k = 0; k < 6; k++)
      cs_data[k] = 20'h0;
    rst_fall_cycle = 0;
    rst_rise_cycle = 2000000000;
    model_reset();
    #12.0;
    trst_n = 1'b1;
    repeat (3)
      @(negedge clk);
    bench_started = 1'b1;
    repeat (37)
      @(negedge clk);
    release_rst_n();
    wait_reset_over();
  endtask

  function automatic void initialise_bench();
    random_state = 32'(seed) * 32'h9E3779B1 + 32'h1234567;
    if (random_state == 0)
      random_state = 32'h1;
    ready_state = random_state ^ 32'h5A5A5A5A;
    noise_state = random_state ^ 32'h3C3C3C3C;
    idle_state = random_state ^ 32'h0F0F0F0F;
    gap_state = random_state ^ 32'h69696969;
    epoch = 0;
    group_name = "setup";
    failures = 0;
    failures_printed = 0;
    checks = 0;
    watchdog_cycles = 400000;
    bench_started = 1'b0;
    random_inputs = 1'b0;
    tap_known = 1'b0;
    test_mode_model = 1'b0;
    bist_active = 1'b0;
    bist_length = -1;
    bist_macros = 17;
    stream_run = 1'b0;
    stream_active = 1'b0;
    stream_phase = 1'b0;
    pending_end_cycle = NO_CYCLE;
    stream_stop_cycle = 0;
    inject_stop5 = 1'b0;
    inject_drop_stream = -1;
    inject_slip = 1'b0;
    slip_first_pending = 1'b0;
    inject_first_stream = -1;
    inject_late_channel = -1;
    late_sample_pending = 1'b0;
    inject_gap_first_channel = -1;
    ack_delay = 0;
    ack_second_gap = 0;
    ack_hold = 0;
    ack_edge_cycle = NO_CYCLE;
    ack_done_seen = 1'b0;
    reply_ready_percent = 100;
    result_ready_percent = 100;
    packet_gap_percent = 0;
    packet_abort = 1'b0;
    transmit_stop = -1;
    reply_timeout = 6000;
    drops_allowed = 1'b0;
    record_timing_on = 1'b0;
    records_received = 0;
    worst_dose_latency = -1;
    worst_fit_latency = -1;
    worst_fault_latency = -1;
    fits_compared = 0;
    fits_exact = 0;
    if (!$value$plusargs("fit_lanes=%d", fit_lanes))
      fit_lanes = 2;
    worst_mean_error = 0.0;
    worst_width_error = 0.0;
    doses_compared = 0;
    group_failures = 0;
    group_checks = 0;
    group_first_cycle = 0;
    monitoring_suspended = 1'b0;
    previous_ack = 1'b0;
    previous_out_valid = 1'b0;
    previous_out_ready = 1'b0;
    previous_out_data = 32'h0;
    previous_out_last = 1'b0;
    previous_res_valid = 1'b0;
    previous_res_ready = 1'b0;
    previous_res_data = 64'h0;
    previous_res_last = 1'b0;
    previous_cause = 6'b0;
    previous_active = 1'b0;
    previous_done = 1'b0;
    reply_owed = 1'b0;
    last_status = ST_NONE;
    header_accept_cycle = 0;
    packet_last = 0;
    tap_steps = 0;
    tap_state_model = TAP_RESET;
    ir_model = IR_IDCODE;
    ir_shift_model = 4'b0001;
    rst_fall_cycle = NO_CYCLE;
    rst_rise_cycle = NO_CYCLE;
    ir_held = IR_IDCODE;
    scan_mode_cycle = NO_CYCLE;
    hold_fall_cycle = NO_CYCLE;
    hold_last_cycle = NO_CYCLE;
    hold_ended_by_rst = 1'b0;
    chain_data = 1'b0;
    stream_channel = 0;
    stream_frame = -1;
    stream_start_cycle = 0;
    stream_frames_counted = 0;
    pending_end_frame = -1;
    pending_end_epoch = -1;
    injected_error_cycle = NO_CYCLE;
    injected_error_handled = 1'b0;
    inject_drop_channel = 0;
    last_end_cycle = NO_CYCLE;
    fit_trip_window_end = NO_CYCLE;
    for (int item = 0; item < 8; item++) begin
      expect_free[item] = 1'b1;
      expect_value[item] = 0;
      expect_old[item] = -1;
      expect_settle[item] = 0;
      expect_reported[item] = 1'b0;
    end
    for (int e = 0; e < 512; e++) begin
      dose_history_mask[e] = 64'h0;
      fit_history_frame[e] = -1;
      fit_history_epoch[e] = -1;
      fit_history_word_known[e] = 1'b0;
    end
    for (int k = 0; k < 6; k++) begin
      held_cal_known[k] = 1'b0;
      random_calibration(k, 1'b0);
    end
    for (int i = 0; i < RING; i++) begin
      frame_number_of[i] = -1;
      frame_epoch_of[i] = -1;
    end
    held_plan_known = 1'b0;
    default_scene();
  endfunction

  function automatic void print_figures();
    if (worst_fit_latency >= 0)
      $display("FIGURE fit_interlock_cycles %0d", worst_fit_latency);
    if (worst_dose_latency >= 0)
      $display("FIGURE dose_interlock_cycles %0d", worst_dose_latency);
    check(worst_fit_latency <= FIT_LATENCY_LIMIT, "fit interlock beyond its limit");
    check(worst_dose_latency <= DOSE_LATENCY_LIMIT, "overdose interlock beyond its limit");
  endfunction

  // Trip the position check of plane 0 on the next frame and wait for it.
  task automatic position_trip_next_frame(input real offset);
    int waited;
    @(frame_ended);
    follow_offset[0] = offset;
    @(frame_ended);
    follow_offset[0] = 0.0;
    waited = 0;
    while (ilk_cause[CAUSE_POSITION] !== 1'b1 && waited < FIT_LATENCY_LIMIT + 40) begin
      @(sample_point);
      waited++;
    end
    check(ilk_cause[CAUSE_POSITION] === 1'b1, "position interlock did not trip");
    repeat (20)
      @(sample_point);
  endtask

  // WORKLOAD
  task automatic test_workload();
    int   frames_armed;
    real  interval;
    int   first;
    int   last;

    group("workload.load");
    // Seven spots of three frames each, then a last spot that the position trip ends
    for (int i = 0; i < 8; i++)
      plan_entry[i] = spot_entry(64.0 + 16.0 * i, 190.0 - 16.0 * i, 6.0, (i == 7) ? 100000 : 150);
    load_all_calibration();
    load_plan(8, ST_OK);
    write_register(REG_OVERDOSE_MARGIN, 32'd100, ST_OK);
    follow_plan = 1'b1;
    follow_width = 3.0;
    follow_peak = 60000.0;
    strip_noise = 2;
    pad_noise = 3;
    ack_delay = 4;
    start_streams();
    wait_frames(2);
    check_registers();
    arm_monitor(ST_OK, ARM_KEY);

    group("workload.frames");
    wait_frames(1);
    record_timing_on = 1'b1;
    frames_armed = 0;
    while (model_spot < 7 && frames_armed < 40) begin
      wait_frames(1);
      frames_armed++;
    end
    record_timing_on = 1'b0;
    check(model_spot == 7 && model_armed, "workload did not reach the last spot armed");
    check(record_cycles.size() >= 9, $sformatf("only %0d records timed", record_cycles.size()));
    if (record_cycles.size() >= 2) begin
      first = record_cycles[0];
      last = record_cycles[record_cycles.size() - 1];
      interval = real'(last - first) / real'(record_cycles.size() - 1);
      if (interval == $floor(interval))
        $display("FIGURE frame_cycles %0d", $rtoi(interval));
      else
        $display("FIGURE frame_cycles %0.2f", interval);
      check(interval <= real'(FRAME_CYCLES_LIMIT), $sformatf("mean record interval %0.2f cycles", interval));
      check(interval >= real'(FRAME_CYCLES_LIMIT) - 0.01, $sformatf("mean record interval %0.2f below the frame rate", interval));
    end
    check_registers();

    group("workload.trip");
    position_trip_next_frame(15.0);
    wait_frames(1);
    check_registers();
    read_history(1, 0, model_frames_ended < 64 ? model_frames_ended : 64);
    read_history(0, 0, 2 * model_records_formed < 128 ? 2 * model_records_formed : 128);
    check(fits_compared >= 4 * 20 && doses_compared >= 20,
          $sformatf("only %0d fits and %0d frame doses compared", fits_compared, doses_compared));
    print_figures();
  endtask

  // OVERDOSE
  task automatic test_overdose();
    group("overdose.load");
    for (int k = 4; k < 6; k++)
      random_calibration(k, 1'b1);
    load_all_calibration();
    plan_entry[0] = spot_entry(128.0, 128.0, 6.0, 80);
    plan_entry[1] = spot_entry(128.0, 128.0, 6.0, 32'h7FFFFF00);
    plan_entry[2] = spot_entry(128.0, 128.0, 6.0, 5 * 32767);
    load_plan(3, ST_OK);
    follow_plan = 1'b1;
    pad_flat[0] = 5120;
    pad_flat[1] = 5120;
    write_register(REG_OVERDOSE_MARGIN, 32'd40, ST_OK);
    start_streams();
    wait_frames(2);
    arm_monitor(ST_OK, ARM_KEY);

    group("overdose.boundary");
    // Each frame adds exactly 40 units: 40, 80 (equal to the dose), 120 (equal to dose + margin), 160
    wait_frames(4);
    repeat (DOSE_LATENCY_LIMIT + 2)
      @(sample_point);
    check(ilk_cause[CAUSE_OVERDOSE] === 1'b1, "no overdose at Dh = dose + margin + 40");
    check_registers();
    clear_interlock(ST_OK, CLEAR_KEY);

    group("overdose.full_scale");
    // Full-scale pads give 32767.47 units a frame. Spot 2 is done on its fifth frame and trips on its seventh.
    for (int k = 4; k < 6; k++)
      for (int c = 0; c < 256; c++) begin
        cal_pedestal[k][c] = 16'd0;
        cal_gain[k][c] = 16'hFFFF;
      end
    load_calibration(4, ST_OK);
    load_calibration(5, ST_OK);
    force_code[4] = 1048575;
    force_code[5] = 1048575;
    write_register(REG_OVERDOSE_MARGIN, 32'd65534, ST_OK);
    write_register(REG_START_SPOT, 32'd2, ST_OK);
    wait_frames(1);
    arm_monitor(ST_OK, ARM_KEY);
    wait_frames(7);
    repeat (DOSE_LATENCY_LIMIT + 2)
      @(sample_point);
    check(ilk_cause[CAUSE_OVERDOSE] === 1'b1, "no overdose on the seventh full-scale frame");
    check_registers();
    clear_interlock(ST_OK, CLEAR_KEY);

    group("overdose.wide_compare");
    // The dose plus margin of spot 1 sits just below 2^31, and the spot dose passes 2^33 counts
    write_register(REG_OVERDOSE_MARGIN, 32'hF0, ST_OK);
    write_register(REG_START_SPOT, 32'd1, ST_OK);
    arm_monitor(ST_OK, ARM_KEY);
    wait_frames(8);
    repeat (DOSE_LATENCY_LIMIT + 2)
      @(sample_point);
    check(model_armed && model_sticky == 6'b0 && ilk_active === 1'b0, "spot 1 tripped");
    check(model_dose > 64'sd8589934592, "spot dose did not pass 2^33 counts");
    check_registers();
    read_history(1, 0, model_frames_ended < 64 ? model_frames_ended : 64);
    print_figures();
  endtask

  // Cycles from the last frame end to the first in which spot_done shows high.
  task automatic wait_done_rise(output int delay);
    int waited;
    waited = 0;
    while (spot_done !== 1'b1 && waited <= DOSE_LATENCY_LIMIT + 2) begin
      @(sample_point);
      waited++;
    end
    delay = (spot_done === 1'b1) ? cycle - last_end_cycle : -1;
  endtask

  // A port cycle for an ack at least the given number of cycles on, clear of the next frame end.
  function automatic int ack_cycle_after(int cycles);
    int at;
    int next_end;
    at = cycle + cycles;
    next_end = last_end_cycle + 512;
    while (at > next_end + 512)
      next_end += 512;
    if (at >= next_end - 3 && at <= next_end + 3)
      at = next_end + 20;
    return at;
  endfunction

  // An ARM whose key word moves key_offset cycles after a frame end, with an ack planned ack_offset
  // cycles after the key word. Offsets are port cycles, as section Arming counts them.
  task automatic arm_near_frame_end(input int key_offset, input int ack_offset);
    bit [31:0] header;
    int        length;
    int        next_end;
    int        key_period;

    packet_words.delete();
    packet_words.push_back(make_header(OP_ARM, 3'd0, 9'd0, 9'd0));
    packet_words.push_back(ARM_KEY);
    packet_last = 1;
    free_item(CAUSE_NOT_ARMED);
    free_item(ITEM_DONE);
    free_item(ITEM_INDEX);
    transmit_stop = 0;
    transmit(1'b0);
    transmit_stop = -1;

    // The key is driven in key_period and moves at the edge that ends it
    next_end = last_end_cycle + 512;
    while (next_end + key_offset < cycle + 20)
      next_end += 512;
    key_period = next_end + key_offset - 1;
    plan_ack(key_period + 1 + ack_offset);
    while (cycle < key_period - 1)
      @(sample_point);
    @(negedge clk);
    pkt_in_tvalid = 1'b1;
    pkt_in_tdata = ARM_KEY;
    pkt_in_tlast = 1'b1;
    @(sample_point);
    check(pkt_in_tready === 1'b1 && cycle == key_period, "ARM key word not taken in its cycle");
    word_taken(1);
    @(negedge clk);
    pkt_in_tvalid = 1'b0;
    pkt_in_tlast = 1'b0;

    // A frame that ends in the cycle before not_armed falls, or later, is charged
    fork
      begin
        while (cycle < key_period + ARM_CYCLES - 1)
          @(sample_point);
        model_armed = 1'b1;
        model_spot = int'(reg_start_spot);
        model_dose = 0;
        model_done = 1'b0;
        model_uncertain = 1'b0;
        fit_trip_window_end = NO_CYCLE;
        cause_event(6'b001000);
        expect_causes(4);
        expect_item(ITEM_DONE, 0, 4);
        expect_item(ITEM_INDEX, model_spot, 4);
      end
      take_reply(header, length);
    join
    check(header == reply_header(packet_words[0], ST_OK), $sformatf("ARM near a frame end replied %08h", header));
  endtask

  // STATUS and ACK_ERROR_COUNT after an ack in the given cycle from a trip. An ack that finds the
  // monitor armed advances the spot. Every ack that finds spot_done high lowers it, and the others
  // are counted.
  task automatic check_ack_at_trip(input string trip, input int offset, input int spot_before, input int errors_before,
                                   input bit advance, input bit counted);
    logic [31:0] status;
    int          counted_now;

    read_registers(REG_STATUS, 11);
    status = register_value[REG_STATUS];
    counted_now = int'(register_value[REG_ACK_ERROR_COUNT]) - errors_before;
    $display("note: %s, ack %0d cycles from the trip: spot_index %0d, spot_done %b, %0d acks counted, ilk_cause %b",
             trip, offset, status[30:22], status[21], counted_now, status[5:0]);
    check(status[30:22] == 9'(spot_before + int'(advance)) && status[21] == counted && counted_now == int'(counted) &&
          status[6] == 1'b0,
          $sformatf("%s, ack %0d cycles from the trip: spot_index %0d spot_done %b armed %b, %0d counted", trip, offset,
                    status[30:22], status[21], status[6], counted_now));
    check(spot_index === status[30:22] && spot_done === status[21], "spot ports differ from STATUS after the trip");

    // The model left this ack open, and takes the checked count and spot from here
    model_ack_errors = int'(register_value[REG_ACK_ERROR_COUNT]);
    model_ack_known = 1'b1;
    model_spot = int'(status[30:22]);
    model_done = status[21];
  endtask

  // SPOT SEQUENCE
  task automatic test_spots();
    int offsets [12];
    int spot;
    int spot_before;
    int frames_before;
    int end_cycle;
    int rise_delay;
    int rise_cycle;
    int errors_before;
    int trip_delay;
    int fault_delay;
    int key_offsets [6];
    int key_offset;

    group("spots.load");
    for (int k = 4; k < 6; k++)
      random_calibration(k, 1'b1);
    load_all_calibration();
    for (int i = 0; i < 32; i++)
      plan_entry[i] = spot_entry(30.0 + 20.0 * (i % 10), 220.0 - 20.0 * (i % 10), 5.0, 30);
    load_plan(32, ST_OK);
    write_register(REG_OVERDOSE_MARGIN, 32'd60, ST_OK);
    follow_plan = 1'b1;
    follow_width = 3.0;
    follow_peak = 40000.0;
    pad_flat[0] = 5120;
    pad_flat[1] = 5120;
    start_streams();
    wait_frames(2);

    group("spots.prompt_ack");
    // One frame of 40 units completes a spot of 30 and the ack follows 4 cycles after spot_done
    ack_delay = 4;
    arm_monitor(ST_OK, ARM_KEY);
    wait_frames(6);
    check(model_spot >= 4 && model_armed && model_sticky == 6'b0, $sformatf("prompt acks reached spot %0d", model_spot));
    check_registers();

    group("spots.ack_offsets");
    // Each spot gets a second frame while spot_done is high, acked at an offset from its last pad sample
    ack_delay = 0;
    offsets = '{1, 2, 3, 4, 5, 6, 7, 8, 9, 10, 12, 14};
    foreach (offsets[i]) begin
      spot_before = model_spot;
      while (!model_done)
        @(frame_ended);
      end_cycle = last_end_cycle + 512;
      plan_ack(end_cycle + offsets[i]);
      @(frame_ended);
      check(frame_spot[(model_frames_ended - 1) % RING] == spot_before,
            $sformatf("frame acked %0d cycles after its end not charged to spot %0d", offsets[i], spot_before));
      @(frame_ended);
    end
    check_registers();

    group("spots.ack_before_end");
    // Planned at a frame end, so that the next frame already has the beam on the next spot
    @(frame_ended);
    while (!model_done)
      @(frame_ended);
    spot_before = model_spot;
    plan_ack(last_end_cycle + 512 - 4);
    @(frame_ended);
    check(frame_spot[(model_frames_ended - 1) % RING] == spot_before + 1, "ack before the frame end did not move the frame");

    group("spots.ack_before_done");
    // The frame that just ended completes its spot and times the rise of spot_done. The next frame
    // stays on that spot, which is acked after it. On the spot after that, an ack in the cycle
    // before spot_done shows is ignored and counted, and one 8 cycles later is taken. On the next
    // spot, an ack in the first cycle of spot_done is taken.
    wait_done_rise(rise_delay);
    check(rise_delay > 0 && rise_delay <= DOSE_LATENCY_LIMIT, $sformatf("spot_done rose %0d cycles after the frame end",
                                                                     rise_delay));
    end_cycle = last_end_cycle + 512;
    plan_ack(end_cycle + 20);
    plan_ack(end_cycle + 512 + rise_delay);
    plan_ack(end_cycle + 512 + rise_delay + 8);
    wait_frames(2);
    spot_before = model_spot;
    errors_before = model_ack_errors;
    wait_done_rise(rise_cycle);
    check(rise_cycle == rise_delay, $sformatf("spot_done rose %0d cycles after the frame end, not %0d", rise_cycle,
                                              rise_delay));
    repeat (30)
      @(sample_point);
    $display("note: ack in the cycle before spot_done: spot %0d to %0d, %0d acks counted", spot_before, spot_index,
             model_ack_errors - errors_before);
    check(model_ack_errors == errors_before + 1 && model_spot == spot_before + 1,
          $sformatf("ack before spot_done showed: %0d counted, spot %0d after spot %0d", model_ack_errors - errors_before,
                    model_spot, spot_before));
    plan_ack(last_end_cycle + 512 + rise_delay + 1);
    @(frame_ended);
    spot_before = model_spot;
    errors_before = model_ack_errors;
    repeat (rise_delay + 30)
      @(sample_point);
    check(model_ack_errors == errors_before && model_spot == spot_before + 1,
          "ack in the first cycle of spot_done was not taken");
    check_registers();

    group("spots.early_and_second_ack");
    // An ack of the done spot, an early one while spot_done is low, then prompt acks each followed by a second
    plan_ack(cycle + 20);
    plan_ack(cycle + 200);
    @(frame_ended);
    ack_delay = 4;
    ack_second_gap = 9;
    wait_frames(3);
    ack_second_gap = 0;
    ack_delay = 0;
    check(model_ack_errors >= 3, $sformatf("only %0d ignored acks counted by the model", model_ack_errors));
    check_registers();

    group("spots.late_ack");
    // No ack: 40 (done), 80, 120 > 30 + 60 trips on the third frame at the spot
    frames_before = model_frames_ended;
    while (model_armed && model_frames_ended < frames_before + 6)
      @(frame_ended);
    repeat (DOSE_LATENCY_LIMIT + 2)
      @(sample_point);
    check(ilk_cause[CAUSE_OVERDOSE] === 1'b1, "late ack did not end in an overdose");
    check_registers();

    group("spots.ack_after_trip");
    // The trip leaves spot_done high. An ack of the spot while disarmed lowers spot_done and leaves
    // spot_index, and a second ack, with spot_done low, is counted.
    check(!model_armed && spot_done === 1'b1, "spot_done not high after the overdose");
    spot_before = model_spot;
    errors_before = model_ack_errors;
    plan_ack(ack_cycle_after(10));
    repeat (40)
      @(sample_point);
    $display("note: ack after the trip: spot_done %b, spot_index %0d, ilk_cause %b", spot_done, spot_index, ilk_cause);
    check(spot_done === 1'b0 && spot_index === 9'(spot_before) && ilk_cause === 6'b001001,
          $sformatf("after an ack while tripped: spot_done %b spot_index %0d ilk_cause %b", spot_done, spot_index,
                    ilk_cause));
    plan_ack(ack_cycle_after(10));
    repeat (40)
      @(sample_point);
    check(model_ack_errors == errors_before + 1, "second ack after the trip not counted by the model");
    check_registers();
    clear_interlock(ST_OK, CLEAR_KEY);

    group("spots.ack_at_arm");
    // Each spot is done on its first frame and trips on its third, and after the CLEAR spot_done is
    // still high when the next ARM starts. That ARM's key word moves from ten cycles before a frame
    // end to two after it, and an ack comes from the cycle before the key word to three after it,
    // never in the frame end's own cycle or the one before. No ack is held while disarmed, so the ARM
    // starts on START_SPOT with D at 0 in every order, and an ack from the cycle in which spot_done
    // shows the ARM's clear is counted. The first frame charged is one that ends in the cycle before
    // not_armed falls.
    key_offsets = '{1 - ARM_CYCLES, 2 - ARM_CYCLES, -1, 0, 1, 2};
    write_register(REG_START_SPOT, 32'd3, ST_OK);
    arm_monitor(ST_OK, ARM_KEY);
    wait_frames(3);
    repeat (DOSE_LATENCY_LIMIT + 2)
      @(sample_point);
    clear_interlock(ST_OK, CLEAR_KEY);
    check_registers();
    errors_before = int'(register_value[REG_ACK_ERROR_COUNT]);
    foreach (key_offsets[i])
      for (int ack_offset = -1; ack_offset <= ARM_TAKE_CYCLE + 1; ack_offset++) begin
        key_offset = key_offsets[i];
        if (key_offset + ack_offset == -1 || key_offset + ack_offset == 0 || key_offset < -1 && ack_offset != 1)
          continue;
        check(spot_done === 1'b1 && !model_armed, "spot_done not high before the ARM");
        arm_near_frame_end(key_offset, ack_offset);
        wait_frames(1);
        check_registers();
        $display("note: ARM key %0d cycles from a frame end, ack in cycle %0d: spot_index %0d, %0d acks counted",
                 key_offset, ack_offset, register_value[REG_STATUS][30:22],
                 int'(register_value[REG_ACK_ERROR_COUNT]) - errors_before);
        check(register_value[REG_STATUS][30:22] == 9'd3 && register_value[REG_STATUS][21] &&
              int'(register_value[REG_ACK_ERROR_COUNT]) - errors_before == int'(ack_offset > ARM_TAKE_CYCLE),
              $sformatf("ARM key %0d cycles from a frame end, ack in cycle %0d: STATUS %08h, %0d acks counted",
                        key_offset, ack_offset, register_value[REG_STATUS],
                        int'(register_value[REG_ACK_ERROR_COUNT]) - errors_before));
        errors_before = int'(register_value[REG_ACK_ERROR_COUNT]);
        wait_frames(2);
        repeat (DOSE_LATENCY_LIMIT + 2)
          @(sample_point);
        check(ilk_cause === 6'b001001, $sformatf("spot 3 ended with ilk_cause %b, not an overdose", ilk_cause));
        clear_interlock(ST_OK, CLEAR_KEY);
      end

    group("spots.ack_at_trip");
    // Acks from two cycles before a trip shows at the ports to two after it. An ack is taken as armed
    // only if not_armed is still 0 in the cycle after it arrives.
    // The spot is done on its first frame and trips on its third. Every ack after the third frame's
    // end, held for its add or not, ends as a disarmed ack.
    for (int offset = -2; offset <= 2; offset++) begin
      arm_monitor(ST_OK, ARM_KEY);
      spot_before = model_spot;
      read_registers(REG_ACK_ERROR_COUNT, 1);
      errors_before = int'(register_value[REG_ACK_ERROR_COUNT]);
      wait_frames(3);
      plan_ack(last_end_cycle + rise_delay + offset + 1);
      while (ilk_cause[CAUSE_OVERDOSE] !== 1'b1 && cycle < last_end_cycle + DOSE_LATENCY_LIMIT + 2)
        @(sample_point);
      check(cycle - last_end_cycle == rise_delay, $sformatf("overdose %0d cycles after the frame end, not %0d",
                                                             cycle - last_end_cycle, rise_delay));
      repeat (20)
        @(sample_point);
      check_ack_at_trip("overdose of a done spot", offset, spot_before, errors_before, 1'b0, 1'b0);
      clear_interlock(ST_OK, CLEAR_KEY);
    end

    // With no margin, one frame raises spot_done and the overdose together, and an ack before that
    // cycle finds spot_done low.
    write_register(REG_OVERDOSE_MARGIN, 32'd0, ST_OK);
    for (int offset = -2; offset <= 2; offset++) begin
      arm_monitor(ST_OK, ARM_KEY);
      spot_before = model_spot;
      read_registers(REG_ACK_ERROR_COUNT, 1);
      errors_before = int'(register_value[REG_ACK_ERROR_COUNT]);
      @(frame_ended);
      plan_ack(last_end_cycle + rise_delay + offset + 1);
      wait_done_rise(rise_cycle);
      check(rise_cycle == rise_delay && ilk_cause[CAUSE_OVERDOSE] === 1'b1,
            $sformatf("spot_done rose %0d cycles after the frame end with ilk_cause %b", rise_cycle, ilk_cause));
      repeat (20)
        @(sample_point);
      check_ack_at_trip("overdose raising spot_done", offset, spot_before, errors_before, 1'b0, offset < 0);
      clear_interlock(ST_OK, CLEAR_KEY);
    end
    write_register(REG_OVERDOSE_MARGIN, 32'd60, ST_OK);

    // The spot is done on its first frame and its second is off target on plane 0. The first trip
    // times the position check. An ack two cycles before the trip shows advances the spot.
    trip_delay = -1;
    for (int offset = -3; offset <= 2; offset++) begin
      arm_monitor(ST_OK, ARM_KEY);
      spot_before = model_spot;
      read_registers(REG_ACK_ERROR_COUNT, 1);
      errors_before = int'(register_value[REG_ACK_ERROR_COUNT]);
      @(frame_ended);
      follow_offset[0] = 15.0;
      @(frame_ended);
      follow_offset[0] = 0.0;
      end_cycle = last_end_cycle;
      if (offset > -3)
        plan_ack(end_cycle + trip_delay + offset + 1);
      while (ilk_cause[CAUSE_POSITION] !== 1'b1 && cycle < end_cycle + FIT_LATENCY_LIMIT + 10)
        @(sample_point);
      if (offset == -3)
        trip_delay = cycle - end_cycle;
      check(ilk_cause[CAUSE_POSITION] === 1'b1 && cycle - end_cycle == trip_delay,
            $sformatf("position trip %0d cycles after the frame end, not %0d", cycle - end_cycle, trip_delay));
      repeat (20)
        @(sample_point);
      if (offset > -3)
        check_ack_at_trip("position trip", offset, spot_before, errors_before, offset < -1, 1'b0);
      clear_interlock(ST_OK, CLEAR_KEY);
    end
    $display("note: position trip %0d cycles after the frame end", trip_delay);

    // A stream error in mid-frame after the spot is done. Each case starts from a reset, since the
    // error leaves the frame numbering open, and the first one times the fault.
    for (int offset = -3; offset <= 2; offset++) begin
      pulse_rst_n(32);
      load_all_calibration();
      load_plan(32, ST_OK);
      write_register(REG_OVERDOSE_MARGIN, 32'd60, ST_OK);
      write_register(REG_START_SPOT, 32'd3, ST_OK);
      wait_frames(2);
      arm_monitor(ST_OK, ARM_KEY);
      spot_before = model_spot;
      @(frame_ended);
      end_cycle = last_end_cycle + 100;
      if (offset > -3) begin
        plan_ack(end_cycle + 2 + fault_delay + offset + 1);
        model_uncertain = 1'b1;
      end
      while (cycle < end_cycle)
        @(sample_point);
      inject_error_next_cycle();
      while (ilk_cause[CAUSE_FAULT] !== 1'b1 && cycle < end_cycle + FAULT_LATENCY_LIMIT + 10)
        @(sample_point);
      if (offset == -3)
        fault_delay = cycle - injected_error_cycle;
      check(ilk_cause[CAUSE_FAULT] === 1'b1 && cycle - injected_error_cycle == fault_delay,
            $sformatf("fault %0d cycles after the stream error, not %0d", cycle - injected_error_cycle, fault_delay));
      repeat (20)
        @(sample_point);
      if (offset > -3)
        check_ack_at_trip("fault", offset, spot_before, 0, offset < -1, 1'b0);
    end
    $display("note: fault %0d cycles after the stream error", fault_delay);
    pulse_rst_n(32);
    load_all_calibration();
    load_plan(32, ST_OK);
    write_register(REG_OVERDOSE_MARGIN, 32'd60, ST_OK);
    wait_frames(2);
    check_registers();

    group("spots.last_spot");
    write_register(REG_START_SPOT, 32'd31, ST_OK);
    ack_delay = 4;
    arm_monitor(ST_OK, ARM_KEY);
    wait_frames(3);
    check(!model_armed && model_spot == 31, "ack of the last spot did not complete the plan");
    check(ilk_cause === 6'b001000 && spot_index === 9'd31, $sformatf("after the plan: ilk_cause %b spot_index %0d",
                                                                   ilk_cause, spot_index));
    check_registers();
    print_figures();
  endtask

  // NOISE
  task automatic test_noise();
    longint bound;
    longint most;
    int     frames;

    group("noise.load");
    for (int k = 4; k < 6; k++)
      random_calibration(k, 1'b1);
    load_all_calibration();
    plan_entry[0] = spot_entry(40.0, 128.0, 5.0, 1);
    load_plan(1, ST_OK);
    strip_noise = 6;
    pad_noise = 9;
    pad_level[0] = 0.0;
    pad_level[1] = 0.0;
    start_streams();
    wait_frames(2);
    arm_monitor(ST_OK, ARM_KEY);

    group("noise.beam_off");
    // Spread 9 gives a sample deviation of 9.49 counts, so the walk over N pad samples has 9.49 sqrt(N)
    most = 0;
    frames = 0;
    repeat (36) begin
      @(frame_ended);
      frames++;
      if (model_dose > most)
        most = model_dose;
      if (-model_dose > most)
        most = -model_dose;
    end
    bound = longint'(6.0 * 9.49 * $sqrt(real'(frames * 512)));
    check(most <= bound, $sformatf("spot dose reached %0d counts against a walk bound of %0d", most, bound));
    check(!model_done && spot_done === 1'b0 && ilk_active === 1'b0, "noise completed the spot or tripped");
    $display("note: largest spot dose %0d counts over %0d frames (bound %0d)", most, frames, bound);
    check_registers();

    group("noise.beam_at_40");
    // Noise of about 4 counts on every strip must not pull a beam at strip 40
    strip_noise = 4;
    for (int p = 0; p < 4; p++) begin
      beam_present[p] = 1'b1;
      beam_mean[p] = (p == 0 || p == 2) ? 40.0 : 128.0;
      beam_width[p] = 3.0;
      beam_peak[p] = 60000.0;
    end
    wait_frames(4);
    check(ilk_active === 1'b0 && !model_done, "beam at 40 with noise tripped");
    check_registers();
    read_history(1, 0, model_frames_ended < 64 ? model_frames_ended : 64);
  endtask

  // OPERATION SERVICE
  // Register, table, arm and history operations run in one process for the same reason as packets.
  int        operation;
  int        operation_number;
  int        operation_count;
  int        operation_status;
  bit [31:0] operation_value;
  string     operation_text;

  localparam int OPERATION_WRITE_REGISTER  = 1;
  localparam int OPERATION_READ_REGISTERS  = 2;
  localparam int OPERATION_CHECK_REGISTERS = 3;
  localparam int OPERATION_READ_HISTORY    = 4;
  localparam int OPERATION_LOAD_CAL        = 5;
  localparam int OPERATION_LOAD_ALL_CAL    = 6;
  localparam int OPERATION_LOAD_PLAN       = 7;
  localparam int OPERATION_ARM             = 8;
  localparam int OPERATION_CLEAR           = 9;
  localparam int OPERATION_ACCESS          = 10;

  initial begin
    operation = 0;
    forever begin
      wait (operation != 0);
      case (operation)
        OPERATION_WRITE_REGISTER:  write_register_body(operation_number, operation_value, operation_status);
        OPERATION_READ_REGISTERS:  read_registers_body(operation_number, operation_count);
        OPERATION_CHECK_REGISTERS: check_registers_body();
        OPERATION_READ_HISTORY:    read_history_body(operation_status, operation_number, operation_count);
        OPERATION_LOAD_CAL:        load_calibration_body(operation_number, operation_status);
        OPERATION_LOAD_ALL_CAL:    load_all_calibration_body();
        OPERATION_LOAD_PLAN:       load_plan_body(operation_number, operation_status);
        OPERATION_ARM:             arm_monitor_body(operation_status, operation_value);
        OPERATION_CLEAR:           clear_interlock_body(operation_status, operation_value);
        default:                   access_after_reset_body(operation_text);
      endcase
      operation = 0;
    end
  end

  task automatic run_operation(input int code);
    operation = code;
    wait (operation == 0);
  endtask

  task automatic write_register(input int address, input bit [31:0] value, input int expect_status);
    operation_number = address;
    operation_value = value;
    operation_status = expect_status;
    run_operation(OPERATION_WRITE_REGISTER);
  endtask

  task automatic read_registers(input int address, input int count);
    operation_number = address;
    operation_count = count;
    run_operation(OPERATION_READ_REGISTERS);
  endtask

  task automatic check_registers();
    run_operation(OPERATION_CHECK_REGISTERS);
  endtask

  task automatic read_history(input int target, input int address, input int count);
    operation_status = target;
    operation_number = address;
    operation_count = count;
    run_operation(OPERATION_READ_HISTORY);
  endtask

  task automatic load_calibration(input int stream, input int expect_status);
    operation_number = stream;
    operation_status = expect_status;
    run_operation(OPERATION_LOAD_CAL);
  endtask

  task automatic load_all_calibration();
    run_operation(OPERATION_LOAD_ALL_CAL);
  endtask

  task automatic load_plan(input int spots, input int expect_status);
    operation_number = spots;
    operation_status = expect_status;
    run_operation(OPERATION_LOAD_PLAN);
  endtask

  task automatic arm_monitor(input int expect_status, input bit [31:0] key);
    operation_status = expect_status;
    operation_value = key;
    run_operation(OPERATION_ARM);
  endtask

  task automatic clear_interlock(input int expect_status, input bit [31:0] key);
    operation_status = expect_status;
    operation_value = key;
    run_operation(OPERATION_CLEAR);
  endtask

  task automatic access_after_reset(input string where);
    operation_text = where;
    run_operation(OPERATION_ACCESS);
  endtask

  // FITS
  function automatic void set_beam(input int p, input real mean, input real width, input real peak);
    beam_present[p] = 1'b1;
    beam_mean[p] = mean;
    beam_width[p] = width;
    beam_peak[p] = peak;
    second_present[p] = 1'b0;
    outlier_strip[p] = -1;
    negative_edges[p] = 0;
    fit_mode[p] = 0;
    trip_must[p] = 2'b00;
    trip_may[p] = 2'b00;
  endfunction

  function automatic void beams_on_spot(input int spot);
    follow_plan = 1'b0;
    for (int p = 0; p < 4; p++)
      set_beam(p, plane_target(plan_entry[spot], p), 3.0, 40000.0);
  endfunction

  // Arm on a spot, send one frame of the present scene armed, then go back to beams on the spot.
  task automatic armed_case(input int spot, input bit expect_trip);
    int waited;
    if (model_sticky != 6'b0)
      clear_interlock(ST_OK, CLEAR_KEY);
    write_register(REG_START_SPOT, 32'(spot), ST_OK);
    @(frame_ended);
    arm_monitor(ST_OK, ARM_KEY);
    @(frame_ended);
    beams_on_spot(spot);
    waited = 0;
    while (ilk_active !== 1'b1 && waited < FIT_LATENCY_LIMIT + 40) begin
      @(sample_point);
      waited++;
    end
    if (expect_trip)
      check(ilk_active === 1'b1, "fit check did not trip");
    else
      check(ilk_active === 1'b0, $sformatf("fit check tripped with ilk_cause %b", ilk_cause));
    repeat (20)
      @(sample_point);
    if (!expect_trip) begin
      // Disarm through a position trip on plane 1, two frames on
      beams_on_spot(spot);
      beam_mean[1] = beam_mean[1] + 20.0;
      @(frame_ended);
      @(frame_ended);
      beams_on_spot(spot);
      waited = 0;
      while (ilk_cause[CAUSE_POSITION] !== 1'b1 && waited < FIT_LATENCY_LIMIT + 40) begin
        @(sample_point);
        waited++;
      end
      check(ilk_cause[CAUSE_POSITION] === 1'b1, "position trip after the case did not come");
      repeat (20)
        @(sample_point);
    end
  endtask

  task automatic test_fit();
    real    widths [3];
    real    width;
    real    position;
    real    charge;
    longint sum;

    group("fit.load");
    load_all_calibration();
    plan_entry[0] = spot_entry(100.0, 128.0, 5.0, 32'h7FFFFFFF);
    plan_entry[1] = spot_entry(128.0, 128.0, 5.0, 32'h7FFFFFFF);
    plan_entry[2] = spot_entry(128.0, 128.0, 20.0, 32'h7FFFFFFF);
    plan_entry[3] = spot_entry(60.0, 128.0, 5.0, 32'h7FFFFFFF);
    load_plan(4, ST_OK);
    beams_on_spot(1);
    start_streams();
    wait_frames(1);

    group("fit.accuracy");
    // Widths of 1, 4 and 8 strips on every plane, fractional means at least four widths inside
    // The peaks give S0 of 200,000 to 400,000 counts, well above the threshold after weighting
    widths = '{1.0, 4.0, 8.0};
    for (int f = 0; f < 9; f++) begin
      for (int p = 0; p < 4; p++) begin
        width = widths[(f + p) % 3];
        position = 4.0 * width + 1.0 + real'(random_range(0, 100000)) / 100000.0 * (254.0 - 8.0 * width - 2.0);
        charge = 200000.0 + real'(random_range(0, 200000));
        set_beam(p, position, width, charge / (width * 2.5066283));
      end
      @(frame_ended);
    end
    beams_on_spot(1);
    wait_frames(2);

    group("fit.threshold");
    // S0 exactly at BEAM_ON_THRESHOLD gives beam_on, one count more does not
    for (int p = 0; p < 4; p++)
      beam_present[p] = 1'b0;
    set_beam(0, 77.3, 2.0, 30000.0);
    sum = scene_plane_sum(0);
    @(frame_ended);
    wait_quiet();
    write_register(REG_BEAM_ON_THRESHOLD, 32'(sum), ST_OK);
    @(frame_ended);
    wait_quiet();
    write_register(REG_BEAM_ON_THRESHOLD, 32'(sum + 1), ST_OK);
    @(frame_ended);
    wait_quiet();
    write_register(REG_BEAM_ON_THRESHOLD, 32'd65536, ST_OK);
    @(frame_ended);

    group("fit.start_width");
    // A narrow beam with negative edge strips gives a pass 1 variance below zero
    beams_on_spot(1);
    set_beam(0, 128.5, 1.0, 100000.0);
    negative_edges[0] = -10;
    wait_frames(2);
    negative_edges[0] = 0;
    wait_frames(2);

    group("fit.far_negative_strip");
    // Mean 100, width 3, strip 250 at -5, with 10,000 counts read as the peak. Read as the sum the
    // beam needs a lower threshold, and its pass 1 variance comes out negative.
    beams_on_spot(0);
    set_beam(0, 100.0, 3.0, 10000.0);
    outlier_strip[0] = 250;
    outlier_value[0] = -5;
    armed_case(0, 1'b0);
    clear_interlock(ST_OK, CLEAR_KEY);
    write_register(REG_BEAM_ON_THRESHOLD, 32'd5000, ST_OK);
    beams_on_spot(0);
    set_beam(0, 100.0, 3.0, 10000.0 / (3.0 * 2.5066283));
    outlier_strip[0] = 250;
    outlier_value[0] = -5;
    armed_case(0, 1'b0);
    clear_interlock(ST_OK, CLEAR_KEY);
    write_register(REG_BEAM_ON_THRESHOLD, 32'd65536, ST_OK);

    group("fit.near_limits");
    // Mean 9.5 strips off with a tolerance of 10, width 4.7 against a limit of 5
    beams_on_spot(1);
    beam_mean[0] = 128.0 + 9.5;
    beam_mean[3] = 128.0 - 9.5;
    beam_width[2] = 4.7;
    armed_case(1, 1'b0);

    group("fit.position");
    beams_on_spot(1);
    beam_mean[1] = 128.0 + 13.0;
    armed_case(1, 1'b1);
    check(model_sticky[CAUSE_POSITION], "model expected no position trip");

    group("fit.width");
    beams_on_spot(1);
    beam_width[2] = 6.0;
    armed_case(1, 1'b1);
    check(model_sticky[CAUSE_WIDTH], "model expected no width trip");

    group("fit.too_wide");
    // Width 30 at strip 128 against a width limit of 20
    beams_on_spot(2);
    set_beam(0, 128.0, 30.0, 20000.0);
    fit_mode[0] = 1;
    trip_must[0] = 2'b10;
    trip_may[0] = 2'b01;
    armed_case(2, 1'b1);
    check(ilk_cause[CAUSE_WIDTH] === 1'b1, "too wide beam did not trip the width interlock");

    group("fit.two_spots");
    // Equal spots at 60 and 180 against a target at 60
    beams_on_spot(3);
    set_beam(0, 60.0, 3.0, 40000.0);
    second_present[0] = 1'b1;
    second_mean[0] = 180.0;
    second_width[0] = 3.0;
    second_peak[0] = 40000.0;
    fit_mode[0] = 1;
    trip_must[0] = 2'b01;
    trip_may[0] = 2'b10;
    armed_case(3, 1'b1);
    check(ilk_cause[CAUSE_POSITION] === 1'b1, "two spots did not trip the position interlock");
    second_present[0] = 1'b0;
    clear_interlock(ST_OK, CLEAR_KEY);
    check_registers();

    group("fit.exact_scenes");
    // With unity gains a beam centred on a strip stays exactly symmetric, so the weight
    // arguments of both weighted passes fall on whole table steps
    for (int p = 0; p < 4; p++) begin
      random_calibration(p, 1'b1);
      load_calibration(p, ST_OK);
    end
    for (int p = 0; p < 4; p++)
      set_beam(p, 90.5 + 20.0 * p, 1.5 + real'(p), 60000.0);
    wait_frames(2);

    // A single lit strip has no positive variance in the weighted pass, so its fit is bad
    // with mean 0, after a frame whose mean was not 0
    for (int p = 0; p < 4; p++) begin
      set_beam(p, 60.5 + 30.0 * p, 0.05, 200000.0);
      fit_mode[p] = 1;
      trip_must[p] = 2'b01;
    end
    @(frame_ended);

    // Beams too wide for the window give sat with the window mean, away from the last mean
    for (int p = 0; p < 4; p++) begin
      set_beam(p, 110.0 + 10.0 * p, 30.0, 20000.0);
      fit_mode[p] = 1;
      trip_must[p] = 2'b10;
      trip_may[p] = 2'b01;
    end
    @(frame_ended);

    // Widths of 12 to 24 strips, where the window cut correction is largest
    for (int p = 0; p < 4; p++) begin
      set_beam(p, 100.25 + 10.0 * p, 12.0 + 4.0 * real'(p), 20000.0);
      fit_mode[p] = 3;
    end
    @(frame_ended);
    for (int p = 0; p < 4; p++) begin
      set_beam(p, 120.75 - 5.0 * p, 24.0 - 4.0 * real'(p), 20000.0);
      fit_mode[p] = 3;
    end
    @(frame_ended);
    beams_on_spot(1);
    wait_frames(2);

    group("fit.late_sample");
    // Channel 150 of every stream comes one cycle late, next to channel 151. The frame keeps
    // all its samples, and no strip may keep the value of the frame before last.
    for (int p = 0; p < 4; p++)
      set_beam(p, 60.0, 2.0, 60000.0);
    wait_frames(2);
    for (int p = 0; p < 4; p++)
      set_beam(p, 150.0, 2.0, 60000.0);
    inject_late_channel = 150;
    @(frame_ended);
    beams_on_spot(1);
    check_registers();
    wait_frames(3);
    check_registers();

    group("fit.first_without_valid");
    // Every stream raises first without valid between channels 150 and 151. That is a stream
    // error but no sample, so the frame keeps all its strips and its fits are those of the method.
    @(frame_ended);
    for (int p = 0; p < 4; p++)
      set_beam(p, 150.0, 2.0, 60000.0);
    inject_gap_first_channel = 150;
    @(frame_ended);
    beams_on_spot(1);
    check_registers();
    wait_frames(3);
    check_registers();
    read_history(0, 0, 2 * model_records_formed < 128 ? 2 * model_records_formed : 128);
    print_figures();
  endtask

  // PACKETS
  task automatic send_words(input int last_index, input int expect_status, input int data_words);
    packet_last = last_index;
    transact(expect_status, data_words, 1'b0);
  endtask

  task automatic test_packets_basic();
    bit [31:0] header;
    int        length;

    group("packets.registers");
    check_registers();
    write_register(REG_BEAM_ON_THRESHOLD, 32'hFFFFFFFF, ST_OK);
    write_register(REG_POSITION_TOLERANCE, 32'hFFFFFFFF, ST_OK);
    write_register(REG_START_WIDTH, 32'hFFFFFFFF, ST_OK);
    write_register(REG_START_SPOT, 32'hFFFFFFFF, ST_OK);
    write_register(REG_OVERDOSE_MARGIN, 32'h00012345, ST_OK);
    check_registers();
    write_register(REG_BEAM_ON_THRESHOLD, 32'd65536, ST_OK);
    write_register(REG_POSITION_TOLERANCE, 32'h0A0, ST_OK);
    write_register(REG_START_WIDTH, 32'h0400, ST_OK);
    write_register(REG_START_SPOT, 32'd0, ST_OK);
    for (int address = 0; address < 16; address++)
      if (address < 2 || address > 6)
        write_register(address, 32'hFFFFFFFF, ST_BAD_ADDRESS);
    read_registers(5, 3);
    read_registers(15, 1);
    check_registers();

    group("packets.headers");
    // Payloads of refused headers carry well-formed commands, which must not run
    packet_words.delete();
    header = make_header(OP_WRITE_REG, 3'd0, 9'(REG_OVERDOSE_MARGIN), 9'd0);
    header[31:28] = 4'hB;
    header[3:0] = header_check(header);
    packet_words.push_back(header);
    packet_words.push_back(make_header(OP_WRITE_REG, 3'd0, 9'(REG_OVERDOSE_MARGIN), 9'd0));
    packet_words.push_back(32'h77);
    packet_words.push_back(make_header(OP_CLEAR, 3'd0, 9'd0, 9'd0));
    packet_words.push_back(CLEAR_KEY);
    send_words(4, ST_BAD_HEADER, 0);
    packet_words.delete();
    packet_words.push_back(make_header(OP_WRITE_REG, 3'd0, 9'(REG_OVERDOSE_MARGIN), 9'd0) ^ 32'h1);
    packet_words.push_back(32'h55);
    send_words(1, ST_BAD_HEADER, 0);
    send_header_only(make_header(OP_READ_REG, 3'd0, 9'd0, 9'd0) ^ 32'h3, ST_BAD_HEADER);
    send_header_only(make_header(OP_READ_REG, 3'd0, 9'd0, 9'd0) ^ 32'h10000010, ST_BAD_HEADER);
    send_header_only(make_header(OP_BAD, 3'd0, 9'd0, 9'd0), ST_BAD_OPCODE);
    send_header_only(make_header(OP_BAD, 3'd5, 9'd17, 9'd3), ST_BAD_OPCODE);
    check_registers();

    group("packets.addresses");
    // Ranges end where address + count reaches 16 registers or 512 entries
    read_registers(10, 6);
    send_header_only(make_header(OP_READ_REG, 3'd0, 9'd10, 9'd6), ST_BAD_ADDRESS);
    send_header_only(make_header(OP_READ_REG, 3'd0, 9'd12, 9'd8), ST_BAD_ADDRESS);
    send_header_only(make_header(OP_READ_REG, 3'd0, 9'd20, 9'd0), ST_BAD_ADDRESS);
    read_history(1, 500, 12);
    send_header_only(make_header(OP_READ_HIST, 3'd1, 9'd500, 9'd12), ST_BAD_ADDRESS);
    send_header_only(make_header(OP_READ_HIST, 3'd2, 9'd0, 9'd0), ST_BAD_ADDRESS);
    send_header_only(make_header(OP_READ_HIST, 3'd7, 9'd0, 9'd0), ST_BAD_ADDRESS);
    send_header_only(make_header(OP_READ_HIST, 3'd1, 9'd500, 9'd20), ST_BAD_ADDRESS);
    write_register(16, 32'h1, ST_BAD_ADDRESS);
    write_register(300, 32'h1, ST_BAD_ADDRESS);
    packet_words.delete();
    packet_words.push_back(make_header(OP_WRITE_CAL, 3'd6, 9'd0, 9'd255));
    for (int c = 0; c < 256; c++)
      packet_words.push_back(32'h40000000 | c);
    send_words(256, ST_BAD_ADDRESS, 0);
    packet_words[0] = make_header(OP_WRITE_CAL, 3'd0, 9'd5, 9'd255);
    send_words(256, ST_BAD_ADDRESS, 0);
    packet_words.delete();
    packet_words.push_back(make_header(OP_WRITE_PLAN, 3'd0, 9'd3, 9'd0));
    packet_words.push_back(32'h0);
    packet_words.push_back(32'h0);
    send_words(2, ST_BAD_ADDRESS, 0);
    packet_words.delete();
    packet_words.push_back(make_header(OP_ARM, 3'd0, 9'd1, 9'd0));
    packet_words.push_back(ARM_KEY);
    send_words(1, ST_BAD_ADDRESS, 0);
    packet_words.delete();
    packet_words.push_back(make_header(OP_CLEAR, 3'd0, 9'd4, 9'd0));
    packet_words.push_back(CLEAR_KEY);
    send_words(1, ST_BAD_ADDRESS, 0);

    // Unused fields must be 0 and WRITE_CAL needs count 255. A packet refused at its header is
    // discarded up to tlast with that status, whatever its length.
    packet_words.delete();
    packet_words.push_back(make_header(OP_WRITE_REG, 3'd1, 9'(REG_START_SPOT), 9'd0));
    packet_words.push_back(32'h3);
    send_words(1, ST_BAD_ADDRESS, 0);
    packet_words[0] = make_header(OP_WRITE_REG, 3'd0, 9'(REG_START_SPOT), 9'd1);
    send_words(1, ST_BAD_ADDRESS, 0);
    packet_words[0] = make_header(OP_ARM, 3'd2, 9'd0, 9'd0);
    packet_words[1] = ARM_KEY;
    send_words(1, ST_BAD_ADDRESS, 0);
    packet_words[0] = make_header(OP_ARM, 3'd0, 9'd0, 9'd1);
    send_words(1, ST_BAD_ADDRESS, 0);
    packet_words[0] = make_header(OP_CLEAR, 3'd4, 9'd0, 9'd0);
    packet_words[1] = CLEAR_KEY;
    send_words(1, ST_BAD_ADDRESS, 0);
    send_header_only(make_header(OP_READ_REG, 3'd3, 9'd0, 9'd0), ST_BAD_ADDRESS);
    packet_words.delete();
    packet_words.push_back(make_header(OP_WRITE_PLAN, 3'd1, 9'd0, 9'd0));
    packet_words.push_back(32'h0);
    packet_words.push_back(32'h0);
    send_words(2, ST_BAD_ADDRESS, 0);
    packet_words.delete();
    packet_words.push_back(make_header(OP_WRITE_CAL, 3'd0, 9'd0, 9'd10));
    for (int c = 0; c < 11; c++)
      packet_words.push_back(32'h40000000);
    send_words(11, ST_BAD_ADDRESS, 0);
    packet_words.delete();
    packet_words.push_back(make_header(OP_WRITE_REG, 3'd0, 9'(REG_ID), 9'd0));
    for (int c = 0; c < 3; c++)
      packet_words.push_back(make_header(OP_WRITE_REG, 3'd0, 9'(REG_OVERDOSE_MARGIN), 9'd0));
    send_words(3, ST_BAD_ADDRESS, 0);
    send_header_only(make_header(OP_WRITE_REG, 3'd0, 9'(REG_ID), 9'd0), ST_BAD_ADDRESS);
    check_registers();

    group("packets.lengths");
    packet_words.delete();
    packet_words.push_back(make_header(OP_WRITE_REG, 3'd0, 9'(REG_OVERDOSE_MARGIN), 9'd0));
    send_words(0, ST_LENGTH, 0);
    packet_words.push_back(32'h99);
    packet_words.push_back(32'h98);
    send_words(2, ST_LENGTH, 0);
    packet_words.delete();
    packet_words.push_back(make_header(OP_READ_REG, 3'd0, 9'd0, 9'd1));
    packet_words.push_back(32'h0);
    send_words(1, ST_LENGTH, 2);
    packet_words.delete();
    packet_words.push_back(make_header(OP_ARM, 3'd0, 9'd0, 9'd0));
    send_words(0, ST_LENGTH, 0);
    packet_words.push_back(ARM_KEY);
    packet_words.push_back(ARM_KEY);
    send_words(2, ST_LENGTH, 0);
    packet_words.delete();
    packet_words.push_back(make_header(OP_CLEAR, 3'd0, 9'd0, 9'd0));
    packet_words.push_back(CLEAR_KEY);
    packet_words.push_back(CLEAR_KEY);
    send_words(2, ST_LENGTH, 0);
    check_registers();
  endtask

  task automatic test_packets_tables();
    group("packets.tables");
    load_all_calibration();
    for (int i = 0; i < 6; i++)
      plan_entry[i] = spot_entry(60.0 + 24.0 * i, 70.0 + 20.0 * i, 5.0, 32'h7FFFFFFF);
    load_plan(6, ST_OK);
    check_registers();

    // Plan cut short, then one word too many
    packet_words.delete();
    packet_words.push_back(make_header(OP_WRITE_PLAN, 3'd0, 9'd0, 9'd2));
    for (int i = 0; i < 3; i++) begin
      packet_words.push_back(plan_entry[i][31:0]);
      packet_words.push_back(plan_entry[i][63:32]);
    end
    send_words(3, ST_LENGTH, 0);
    finish_plan(3);
    packet_words.push_back(32'h0);
    send_words(7, ST_LENGTH, 0);
    finish_plan(3);
    check_registers();
    load_plan(6, ST_OK);

    // A calibration packet cut at word 100 by tlast leaves the table invalid
    packet_words.delete();
    packet_words.push_back(make_header(OP_WRITE_CAL, 3'd2, 9'd0, 9'd255));
    for (int c = 0; c < 256; c++)
      packet_words.push_back({cal_gain[2][c], cal_pedestal[2][c]});
    held_cal_known[2] = 1'b0;
    invalidate_stream_frames(2);
    send_words(100, ST_LENGTH, 0);
    finish_calibration(2);
    packet_words.push_back(32'h40000000);
    held_cal_known[3] = 1'b0;
    packet_words[0] = make_header(OP_WRITE_CAL, 3'd3, 9'd0, 9'd255);
    send_words(257, ST_LENGTH, 0);
    finish_calibration(3);
    start_streams();
    wait_frames(2);
    check_registers();
    arm_monitor(ST_NOT_READY, ARM_KEY);
    load_calibration(2, ST_OK);
    arm_monitor(ST_NOT_READY, ARM_KEY);
    load_calibration(3, ST_OK);

    group("packets.keys");
    arm_monitor(ST_BAD_KEY, ARM_KEY ^ 32'h00000100);
    clear_interlock(ST_BAD_KEY, CLEAR_KEY ^ 32'h80000000);
    clear_interlock(ST_OK, CLEAR_KEY);
    follow_plan = 1'b1;
    wait_frames(1);
    arm_monitor(ST_OK, ARM_KEY);
    check_registers();

    group("packets.armed");
    write_register(REG_OVERDOSE_MARGIN, 32'h5, ST_ARMED);
    write_register(REG_START_SPOT, 32'h1, ST_ARMED);
    write_register(REG_SPOT_COUNT, 32'h1, ST_BAD_ADDRESS);
    arm_monitor(ST_ARMED, ARM_KEY);
    packet_words.delete();
    packet_words.push_back(make_header(OP_WRITE_CAL, 3'd7, 9'd0, 9'd255));
    packet_words.push_back(32'h0);
    send_words(1, ST_BAD_ADDRESS, 0);
    load_calibration(1, ST_ARMED);
    load_plan(2, ST_ARMED);
    check_registers();
    read_history(1, 0, 4);
    wait_frames(2);
    check_registers();

    group("packets.history");
    read_history(1, 0, model_frames_ended);
    read_history(0, 0, 2 * model_records_formed);
    read_history(1, 511, 1);
    reply_ready_percent = 30;
    read_history(0, 0, 2 * model_records_formed);
    reply_ready_percent = 100;

    // The next header waits until a held reply has left
    packet_words.delete();
    packet_words.push_back(make_header(OP_READ_HIST, 3'd1, 9'd0, 9'd3));
    packet_last = 0;
    reply_ready_percent = 0;
    fork
      begin
        transmit(1'b0);
        packet_words[0] = make_header(OP_READ_REG, 3'd0, 9'd0, 9'd1);
        transmit(1'b0);
      end
      begin
        repeat (200)
          @(sample_point);
        reply_ready_percent = 100;
      end
    join
    begin
      bit [31:0] header;
      int        length;
      take_reply(header, length);
      check(header == reply_header(make_header(OP_READ_HIST, 3'd1, 9'd0, 9'd3), ST_OK) && length == 9,
            "held history reply");
      take_reply(header, length);
      check(header == reply_header(make_header(OP_READ_REG, 3'd0, 9'd0, 9'd1), ST_OK) && length == 3,
            "register reply after a held reply");
    end
    check_registers();
  endtask

  // RESETS IN PACKETS
  function automatic int build_packet(int kind);
    packet_words.delete();
    case (kind)
      0: begin
        packet_words.push_back(make_header(OP_WRITE_REG, 3'd0, 9'(REG_START_WIDTH), 9'd0));
        packet_words.push_back(32'h0300);
      end
      1: packet_words.push_back(make_header(OP_READ_REG, 3'd0, 9'd2, 9'd3));
      2: begin
        packet_words.push_back(make_header(OP_WRITE_CAL, 3'd1, 9'd0, 9'd255));
        for (int c = 0; c < 256; c++)
          packet_words.push_back({cal_gain[1][c], cal_pedestal[1][c]});
      end
      3: begin
        packet_words.push_back(make_header(OP_WRITE_PLAN, 3'd0, 9'd0, 9'd2));
        for (int i = 0; i < 3; i++) begin
          packet_words.push_back(plan_entry[i][31:0]);
          packet_words.push_back(plan_entry[i][63:32]);
        end
      end
      4: packet_words.push_back(make_header(OP_READ_HIST, 3'd1, 9'd0, 9'd3));
      5: begin
        packet_words.push_back(make_header(OP_ARM, 3'd0, 9'd0, 9'd0));
        packet_words.push_back(ARM_KEY);
      end
      default: begin
        packet_words.push_back(make_header(OP_CLEAR, 3'd0, 9'd0, 9'd0));
        packet_words.push_back(CLEAR_KEY);
      end
    endcase
    packet_last = packet_words.size() - 1;
    case (kind)
      1: return 5;
      4: return 9;
      default: return 1;
    endcase
  endfunction

  // Packet right after a reset, presented in the first cycle with rst_n high
  task automatic access_after_reset_body(input string where);
    packet_words.delete();
    packet_words.push_back(make_header(OP_READ_REG, 3'd0, 9'd0, 9'd1));
    packet_last = 0;
    transact(ST_OK, 2, 1'b1);
    if (last_status != ST_OK)
      return;
    check(header_accept_cycle <= reset_rise_cycle() + 4,
          $sformatf("first packet after reset taken %0d cycles after the reset was released %s",
                    header_accept_cycle - reset_rise_cycle(), where));
    check(reply_data[0] == ID_VALUE, $sformatf("ID %08h after reset %s", reply_data[0], where));
    check_status_word(reply_data[1]);
  endtask

  task automatic cut_packet(input int kind, input int cut_word, input int cut_reply_word);
    int replies;
    replies = build_packet(kind);
    transmit_stop = cut_word;
    transmit(1'b0);
    transmit_stop = -1;
    if (cut_reply_word >= 0)
      while (reply_partial.size() <= cut_reply_word)
        @(sample_point);
    @(negedge clk);
    assert_rst_n();
    repeat (32)
      @(negedge clk);
    release_rst_n();
    access_after_reset($sformatf("(packet kind %0d cut after word %0d, reply word %0d)", kind, cut_word, cut_reply_word));
  endtask

  task automatic test_packets_reset_sweep();
    int replies;
    int words;
    group("packets.reset_in_packet");
    for (int kind = 0; kind < 7; kind++) begin
      replies = build_packet(kind);
      words = packet_words.size();
      for (int w = 0; w < words; w++)
        cut_packet(kind, w, -1);
      for (int r = 0; r < replies - 1; r++)
        cut_packet(kind, words - 1, r);
    end

    // The rest of a cut calibration packet arrives after the reset and is refused once
    replies = build_packet(2);
    transmit_stop = 100;
    transmit(1'b0);
    transmit_stop = -1;
    pulse_rst_n(32);
    for (int i = 0; i < 101; i++)
      void'(packet_words.pop_front());
    packet_last = packet_words.size() - 1;
    transact(ST_BAD_HEADER, 0, 1'b0);
    check_registers();
  endtask

  // BACK-PRESSURE
  task automatic test_backpressure();
    int first;
    int low_cycles;

    group("backpressure.load");
    load_all_calibration();
    plan_entry[0] = spot_entry(120.0, 136.0, 5.0, 32'h7FFFFFFF);
    load_plan(1, ST_OK);
    follow_plan = 1'b1;
    pad_noise = 3;
    start_streams();
    wait_frames(2);
    arm_monitor(ST_OK, ARM_KEY);
    wait_frames(2);

    group("backpressure.hold");
    // Ten records meet a stalled result stream: four wait in the FIFO and six are dropped
    drops_allowed = 1'b1;
    wait_quiet();
    first = model_frames_ended;
    result_ready_percent = 0;
    wait_frames(10);
    wait_quiet();
    read_registers(REG_DROP_COUNT, 1);
    check(register_value[REG_DROP_COUNT] == 32'd6, $sformatf("DROP_COUNT %0d after ten stalled frames",
                                                           register_value[REG_DROP_COUNT]));
    record_log.delete();
    result_ready_percent = 100;
    wait_frames(1);
    wait_quiet();
    check(record_log.size() == 5 && record_log[0] == first && record_log[3] == first + 3 && record_log[4] == first + 10,
          $sformatf("records after the stall: %p", record_log));
    check_registers();

    group("backpressure.bursts");
    // Short open windows cut records between words, long closed ones fill the FIFO
    for (int i = 0; i < 24; i++) begin
      result_ready_percent = 0;
      low_cycles = random_range(100, 700);
      repeat (low_cycles)
        @(sample_point);
      result_ready_percent = 100;
      repeat (random_range(1, 7))
        @(sample_point);
    end
    result_ready_percent = 100;
    wait_frames(1);
    wait_quiet();
    check_registers();

    group("backpressure.trip");
    result_ready_percent = 0;
    position_trip_next_frame(-14.0);
    wait_frames(1);
    result_ready_percent = 100;
    wait_frames(1);
    wait_quiet();
    check_registers();
    read_history(0, 0, 2 * model_records_formed);

    group("backpressure.reset_held");
    // rst_n falls while a record waits at the port, which must close as the reset takes hold
    result_ready_percent = 0;
    while (res_tvalid !== 1'b1)
      @(sample_point);
    repeat (random_range(1, 20))
      @(sample_point);
    pulse_rst_n(32);
    result_ready_percent = 100;
    access_after_reset("(record held at the port)");
    wait_frames(2);
    wait_quiet();
    check_registers();
    print_figures();
  endtask

  // RESETS RUN
  // Both resets at their minimum length from whatever state the simulator starts in, with random
  // inputs until rst_n rises. The first outputs are judged two rising edges after rst_n falls.
  task automatic random_start();
    bench_started = 1'b0;
    random_inputs = 1'b1;
    rst_n = 1'b1;
    trst_n = 1'b1;
    tms = 1'b0;
    tdi = 1'b0;
    scan_en = 1'b0;
    scan_in = 16'h0;
    #0.5;
    assert_rst_n();
    trst_n = 1'b0;
    #10.0;
    trst_n = 1'b1;
    repeat (32) begin
      @(negedge clk);
      if (cycle >= rst_fall_cycle + 2)
        bench_started = 1'b1;
      cs_valid = 6'(idle_word());
      cs_first = 6'(idle_word());
      for (int k = 0; k < 6; k++)
        cs_data[k] = 20'(idle_word());
      pkt_in_tvalid = 1'(idle_word());
      pkt_in_tdata = idle_word();
      pkt_in_tlast = 1'(idle_word());
      pkt_out_tready = 1'(idle_word());
      res_tready = 1'(idle_word());
      spot_ack = 1'(idle_word());
    end
    cs_valid = 6'b0;
    cs_first = 6'b0;
    pkt_in_tvalid = 1'b0;
    pkt_in_tlast = 1'b0;
    spot_ack = 1'b0;
    pkt_out_tready = 1'b1;
    res_tready = 1'b1;
    random_inputs = 1'b0;
    release_rst_n();
    access_after_reset("(random start)");
    tap_check_idcode("after the random start");
  endtask

  task automatic start_bist_run();
    for (int i = 0; i < bist_length; i++)
      shift_in[i] = 1'b0;
    tap_shift_dr(bist_length);
    shift_in[0] = 1'b1;
    tap_enter_shift_dr();
    tap_shift_bits(bist_length);
  endtask

  task automatic test_resets();
    bit        out;
    bit [3:0]  captured;
    int        duration;
    int        start_cycle;

    group("resets.random_start");
    random_start();

    group("resets.rst_n_alone");
    load_all_calibration();
    for (int i = 0; i < 8; i++)
      plan_entry[i] = spot_entry(64.0 + 16.0 * i, 190.0 - 16.0 * i, 6.0, 150);
    load_plan(8, ST_OK);
    write_register(REG_OVERDOSE_MARGIN, 32'd100, ST_OK);
    follow_plan = 1'b1;
    ack_delay = 4;
    start_streams();
    wait_frames(2);
    arm_monitor(ST_OK, ARM_KEY);
    wait_frames(2);
    reply_ready_percent = 40;
    result_ready_percent = 50;
    fork
      tap_check_idcode("across rst_n");
      begin
        packet_words.delete();
        packet_words.push_back(make_header(OP_READ_HIST, 3'd1, 9'd0, 9'd63));
        packet_last = 0;
        transmit(1'b0);
        repeat (random_range(20, 120))
          @(sample_point);
        @(negedge clk);
        assert_rst_n();
        repeat (32)
          @(negedge clk);
        release_rst_n();
        access_after_reset("(rst_n in mid-traffic)");
      end
    join
    reply_ready_percent = 100;
    result_ready_percent = 100;
    wait_frames(2);
    check_registers();
    load_all_calibration();
    load_plan(8, ST_OK);
    write_register(REG_OVERDOSE_MARGIN, 32'd100, ST_OK);
    arm_monitor(ST_OK, ARM_KEY);
    wait_frames(2);
    check_registers();

    group("resets.trst_n_alone");
    // tck stops around the first pulse and runs through the second, both in the middle of a DR scan
    for (int variant = 0; variant < 2; variant++) begin
      tap_load_ir(IR_BYPASS, captured);
      tap_enter_shift_dr();
      for (int i = 0; i < 12; i++)
        tap_cycle(1'b0, 1'b1, out);
      @(negedge tck);
      #3.0;
      if (variant == 0) begin
        tck_running = 1'b0;
        #60.0;
      end
      pulse_trst_n(10.0);
      if (variant == 0)
        #60.0;
      tck_running = 1'b1;
      tap_check_idcode($sformatf("in the first tck cycle after trst_n, variant %0d", variant));
    end
    check(model_armed && ilk_active === 1'b0, "trst_n disturbed the clk domain");
    check_registers();

    group("resets.both");
    for (int order = 0; order < 2; order++) begin
      @(negedge clk);
      assert_rst_n();
      trst_n = 1'b0;
      if (order == 0) begin
        #10.0;
        trst_n = 1'b1;
        repeat (32)
          @(negedge clk);
        release_rst_n();
        access_after_reset("(trst_n released first)");
        tap_check_idcode("after both resets, trst_n first");
      end else begin
        repeat (32)
          @(negedge clk);
        release_rst_n();
        #3.0;
        trst_n = 1'b1;
        access_after_reset("(rst_n released first)");
        tap_check_idcode("after both resets, rst_n first");
      end
    end
    check_registers();

    group("resets.bist_start_crossing");
    // rst_n in each clk cycle while the start request crosses from tck, never leaving a run behind
    stop_streams();
    find_bist_length();
    for (int k = 0; k < 14; k++) begin
      for (int i = 0; i < bist_length; i++)
        shift_in[i] = 1'b0;
      tap_shift_dr(bist_length);
      shift_in[0] = 1'b1;
      tap_enter_shift_dr();
      tap_shift_bits(bist_length);
      tap_cycle(1'b1, 1'b0, out);
      bist_begin();
      fork
        tap_cycle(1'b0, 1'b0, out);
        begin
          repeat (k)
            @(negedge clk);
          assert_rst_n();
          repeat (32)
            @(negedge clk);
          release_rst_n();
          access_after_reset($sformatf("(rst_n %0d cycles after Update-DR)", k));
        end
      join
      repeat (150)
        @(sample_point);
    end
    tap_idle(3);
    read_bist_register(1'b1);
    check(bist_done_read == 1'b0 && bist_fail_read == all_macros(),
          $sformatf("BIST register after the start sweep: done %b fail %h", bist_done_read, bist_fail_read));

    group("resets.bist_done_crossing");
    // One full run to time it, then rst_n in each cycle around its end
    read_bist_register(1'b0);
    start_bist_run();
    tap_cycle(1'b1, 1'b0, out);
    start_cycle = cycle;
    bist_begin();
    tap_cycle(1'b0, 1'b0, out);
    while (ilk_cause[CAUSE_TEST] !== 1'b1 && cycle < start_cycle + 200)
      @(sample_point);
    while (ilk_cause[CAUSE_TEST] === 1'b1 && cycle < start_cycle + 20000)
      @(sample_point);
    duration = cycle - start_cycle;
    bist_end();
    $display("note: BIST took %0d cycles from Update-DR to the end of cause test", duration);
    tap_idle(3);
    read_bist_register(1'b1);
    check(bist_done_read == 1'b1 && bist_fail_read == 32'd0,
          $sformatf("BIST result done %b fail %h", bist_done_read, bist_fail_read));
    // The TAP sees done within three tck cycles, about 20 clk cycles
    for (int offset = -3; offset <= 21; offset++) begin
      read_bist_register(1'b0);
      start_bist_run();
      tap_cycle(1'b1, 1'b0, out);
      start_cycle = cycle;
      bist_begin();
      tap_cycle(1'b0, 1'b0, out);
      while (cycle < start_cycle + duration + offset - 1)
        @(sample_point);
      @(negedge clk);
      assert_rst_n();
      repeat (32)
        @(negedge clk);
      release_rst_n();
      access_after_reset($sformatf("(rst_n %0d cycles from the end of BIST)", offset));
      tap_idle(3);
      read_bist_register(1'b1);
      check(bist_done_read == 1'b0 && bist_fail_read == all_macros(),
            $sformatf("rst_n %0d cycles from the end of BIST leaves done %b fail %h", offset, bist_done_read,
                      bist_fail_read));
    end
    repeat (300)
      @(sample_point);
    check_registers();
  endtask

  // ARMING
  task automatic reload_and_arm();
    load_all_calibration();
    load_plan(4, ST_OK);
    if (!stream_active)
      start_streams();
    wait_frames(2);
    arm_monitor(ST_OK, ARM_KEY);
    wait_frames(1);
  endtask

  task automatic expect_fault(input string what);
    repeat (FAULT_LATENCY_LIMIT + 4)
      @(sample_point);
    check(ilk_cause[CAUSE_FAULT] === 1'b1, $sformatf("%s raised no fault interlock", what));
    check(injected_error_cycle != NO_CYCLE, $sformatf("bench injected no error for %s", what));
  endtask

  task automatic arm_with_error_in_key_cycle();
    bit [31:0] header;
    int        length;
    int        key_cycle;
    packet_words.delete();
    packet_words.push_back(make_header(OP_ARM, 3'd0, 9'd0, 9'd0));
    packet_words.push_back(ARM_KEY);
    packet_last = 1;
    transmit_stop = 0;
    wait_arm_window();
    transmit(1'b0);
    transmit_stop = -1;
    @(sample_point);
    while (pkt_in_tready !== 1'b1 || (stream_phase && stream_channel == 0))
      @(sample_point);
    if (stream_phase) begin
      inject_drop_stream = 5;
      inject_drop_channel = stream_channel;
    end else
      inject_first_stream = 5;
    @(negedge clk);
    pkt_in_tvalid = 1'b1;
    pkt_in_tdata = ARM_KEY;
    pkt_in_tlast = 1'b1;
    @(sample_point);
    while (pkt_in_tready !== 1'b1)
      @(sample_point);
    word_taken(1);
    key_cycle = cycle + 1;
    @(negedge clk);
    pkt_in_tvalid = 1'b0;
    pkt_in_tlast = 1'b0;
    take_reply(header, length);
    check(injected_error_cycle == key_cycle,
          $sformatf("stream error at cycle %0d, key taken at %0d", injected_error_cycle, key_cycle));
    check(header == reply_header(packet_words[0], ST_NOT_READY),
          $sformatf("ARM meeting a stream error replied %08h", header));
    if (header[3:0] == 4'd0) begin
      model_armed = 1'b1;
      expect_causes(4);
    end
  endtask

  // A stream error on the next cycle, in whichever half of the sample pattern it falls.
  function automatic void inject_error_next_cycle();
    if (stream_phase) begin
      if (stream_channel == 0)
        fail("bench placed a dropped sample on channel 0");
      inject_drop_stream = 5;
      inject_drop_channel = stream_channel;
    end else
      inject_first_stream = 5;
  endfunction

  // An ARM with a stream error presented the given number of cycles after the one in which its key
  // word is taken, or with none. An error up to ARM_ERROR_CYCLES refuses it, and the interlock stays
  // asserted throughout. Otherwise not_armed falls in cycle ARM_CYCLES, and a later error is a fault.
  task automatic arm_with_error_at(input int offset, input bit with_error);
    bit [31:0] header;
    int        length;
    int        key_period;
    int        key_cycle;
    int        expect_status;
    int        low_cycles;
    int        armed_cycle;
    int        fault_cycle;
    bit        watching;

    packet_words.delete();
    packet_words.push_back(make_header(OP_ARM, 3'd0, 9'd0, 9'd0));
    packet_words.push_back(ARM_KEY);
    packet_last = 1;
    free_item(CAUSE_NOT_ARMED);
    free_item(CAUSE_FAULT);
    free_item(ITEM_DONE);
    free_item(ITEM_INDEX);
    transmit_stop = 0;
    wait_arm_window();
    transmit(1'b0);
    transmit_stop = -1;
    @(sample_point);
    while (pkt_in_tready !== 1'b1)
      @(sample_point);

    // The key is driven in key_period, which leaves room for an error in the cycle before it.
    key_period = cycle + 3;
    key_cycle = NO_CYCLE;
    low_cycles = 0;
    armed_cycle = NO_CYCLE;
    fault_cycle = NO_CYCLE;
    watching = 1'b1;
    fork
      while (watching) begin
        if (ilk_active !== 1'b1)
          low_cycles++;
        if (armed_cycle == NO_CYCLE && ilk_cause[CAUSE_NOT_ARMED] === 1'b0)
          armed_cycle = cycle;
        if (fault_cycle == NO_CYCLE && ilk_cause[CAUSE_FAULT] === 1'b1)
          fault_cycle = cycle;
        @(sample_point);
      end
      begin
        while (cycle <= key_period + ARM_CYCLES) begin
          if (with_error && cycle == key_period + offset - 1)
            inject_error_next_cycle();
          @(negedge clk);
          if (cycle == key_period) begin
            pkt_in_tvalid = 1'b1;
            pkt_in_tdata = ARM_KEY;
            pkt_in_tlast = 1'b1;
          end else if (cycle == key_period + 1) begin
            pkt_in_tvalid = 1'b0;
            pkt_in_tlast = 1'b0;
          end
          @(sample_point);
          if (cycle == key_period) begin
            check(pkt_in_tready === 1'b1, "ARM key word not taken");
            word_taken(1);
            key_cycle = cycle + 1;
          end
        end
        take_reply(header, length);
        repeat (40)
          @(sample_point);
        watching = 1'b0;
      end
    join

    // Cycles are counted from the one in which the key word was taken.
    expect_status = (with_error && offset <= ARM_ERROR_CYCLES) ? ST_NOT_READY : ST_OK;
    if (with_error)
      check(injected_error_cycle == key_cycle + offset,
            $sformatf("stream error at cycle %0d, key taken at %0d", injected_error_cycle, key_cycle));
    $display("note: ARM with %s: status %0d, not_armed fell in cycle %0d, fault in cycle %0d, ilk_active low in %0d cycles, spot_index %0d",
             with_error ? $sformatf("a stream error in cycle %0d", offset) : "no stream error", header[3:0],
             armed_cycle == NO_CYCLE ? -1 : armed_cycle - key_cycle + 1,
             fault_cycle == NO_CYCLE ? -1 : fault_cycle - key_cycle + 1, low_cycles, spot_index);
    check(header == reply_header(packet_words[0], expect_status),
          $sformatf("ARM with a stream error in cycle %0d replied %08h", offset, header));
    if (expect_status == ST_NOT_READY) begin
      // Refused when taken, or during the plan load, which has set the start spot
      check(low_cycles == 0 && fault_cycle == NO_CYCLE && ilk_cause === 6'b001000,
            $sformatf("refused ARM: ilk_active low in %0d cycles, ilk_cause %b", low_cycles, ilk_cause));
      check(spot_index === ((offset <= 0) ? 9'd0 : 9'(reg_start_spot)) && spot_done === 1'b0,
            $sformatf("refused ARM with a stream error in cycle %0d left spot_index %0d", offset, spot_index));
    end else begin
      check(armed_cycle != NO_CYCLE && armed_cycle - key_cycle + 1 == ARM_CYCLES,
            $sformatf("not_armed fell %0d cycles after the key", armed_cycle - key_cycle + 1));
      if (with_error) begin
        check(fault_cycle != NO_CYCLE && fault_cycle - injected_error_cycle <= FAULT_LATENCY_LIMIT,
              $sformatf("fault %0d cycles after a stream error that met the armed monitor",
                        fault_cycle - injected_error_cycle));
        check(low_cycles == fault_cycle - armed_cycle,
              $sformatf("ilk_active low in %0d cycles, not from cycle %0d to the fault in cycle %0d", low_cycles,
                        armed_cycle - key_cycle + 1, fault_cycle - key_cycle + 1));
      end
      model_armed = !with_error;
      model_spot = int'(reg_start_spot);
      model_dose = 0;
      model_done = 1'b0;
      model_sticky[CAUSE_FAULT] = with_error;
      expect_causes(4);
      expect_item(ITEM_DONE, 0, 4);
      expect_item(ITEM_INDEX, model_spot, 4);
    end
  endtask

  task automatic test_arming();
    bit [3:0] captured;

    group("arming.idle_after_reset");
    // With the streams running and no packets, the interlock stays on with cause not_armed
    start_streams();
    repeat (3000)
      @(sample_point);
    check(ilk_active === 1'b1 && ilk_cause === 6'b001000 && spot_done === 1'b0,
          $sformatf("after 3000 cycles ilk_active %b ilk_cause %b spot_done %b", ilk_active, ilk_cause, spot_done));

    group("arming.refusals");
    for (int i = 0; i < 4; i++)
      plan_entry[i] = spot_entry(80.0 + 30.0 * i, 150.0 - 20.0 * i, 5.0, 32'h7FFFFFFF);
    follow_plan = 1'b1;
    arm_monitor(ST_NOT_READY, ARM_KEY);
    arm_monitor(ST_BAD_KEY, ~ARM_KEY);
    for (int k = 0; k < 6; k++) begin
      load_calibration(k, ST_OK);
      arm_monitor(ST_NOT_READY, ARM_KEY);
    end
    check_registers();
    load_plan(4, ST_OK);
    stop_streams();
    arm_monitor(ST_NOT_READY, ARM_KEY);
    check_registers();
    start_streams();
    wait_frames(2);
    write_register(REG_START_SPOT, 32'd4, ST_OK);
    arm_monitor(ST_NOT_READY, ARM_KEY);
    write_register(REG_START_SPOT, 32'd0, ST_OK);
    stop_streams();
    start_streams();
    repeat (200)
      @(sample_point);
    arm_monitor(ST_NOT_READY, ARM_KEY);
    check_registers();
    wait_frames(2);
    check_registers();
    arm_monitor(ST_OK, ARM_KEY);
    wait_frames(1);
    check_registers();

    group("arming.stream_stops");
    // cs5_valid stops while cs4 runs
    repeat (random_range(50, 400))
      @(sample_point);
    inject_stop5 = 1'b1;
    expect_fault("a stopped stream 5");
    read_registers(REG_STATUS, 1);
    check(register_value[REG_STATUS][19] === 1'b0, "stream 5 still ok after it stopped");
    arm_monitor(ST_NOT_READY, ARM_KEY);
    inject_stop5 = 1'b0;
    wait_frames(3);
    read_registers(REG_STATUS, 1);
    check(register_value[REG_STATUS][19:14] === 6'h3F, $sformatf("streams ok %b after stream 5 resumed",
                                                                register_value[REG_STATUS][19:14]));
    arm_monitor(ST_NOT_READY, ARM_KEY);
    clear_interlock(ST_OK, CLEAR_KEY);
    wait_arm_window();
    arm_monitor(ST_OK, ARM_KEY);
    wait_frames(1);
    check(ilk_active === 1'b0, "rearming after the stream recovered left the interlock on");
    pulse_rst_n(32);

    group("arming.dropped_sample");
    reload_and_arm();
    inject_drop_channel = random_range(1, 255);
    inject_drop_stream = 3;
    wait_frames(1);
    expect_fault("a dropped sample on stream 3");
    pulse_rst_n(32);

    group("arming.slipped_frame");
    reload_and_arm();
    inject_slip = 1'b1;
    wait_frames(1);
    expect_fault("a frame of 255 samples");
    pulse_rst_n(32);

    group("arming.first_without_valid");
    reload_and_arm();
    repeat (random_range(10, 300))
      @(sample_point);
    inject_first_stream = 2;
    expect_fault("first without valid on stream 2");
    pulse_rst_n(32);

    group("arming.error_meets_arm");
    load_all_calibration();
    load_plan(4, ST_OK);
    wait_frames(2);
    arm_with_error_in_key_cycle();
    repeat (40)
      @(sample_point);
    check(ilk_cause === 6'b001000, $sformatf("after an ARM that met a stream error ilk_cause %b", ilk_cause));
    $display("note: worst fault interlock latency %0d cycles", worst_fault_latency);
    pulse_rst_n(32);

    group("arming.error_in_plan_load");
    // A clean ARM, then one with a stream error in each cycle from the one before the key word to
    // two past the last that refuses it, each from a reset
    for (int offset = -2; offset <= ARM_ERROR_CYCLES + 2; offset++) begin
      load_all_calibration();
      load_plan(4, ST_OK);
      write_register(REG_START_SPOT, 32'd1, ST_OK);
      wait_frames(2);
      arm_with_error_at(offset, offset >= -1);
      pulse_rst_n(32);
    end

    group("arming.error_disarmed");
    // A stream error while disarmed clears ok but raises no fault
    load_all_calibration();
    load_plan(4, ST_OK);
    wait_frames(2);
    inject_first_stream = 0;
    repeat (40)
      @(sample_point);
    check(ilk_cause === 6'b001000, $sformatf("stream error while disarmed gave ilk_cause %b", ilk_cause));
    read_registers(REG_STATUS, 1);
    check(register_value[REG_STATUS][14] === 1'b0, "stream 0 still ok after an error");
    arm_monitor(ST_NOT_READY, ARM_KEY);
  endtask

  // BIST
  task automatic test_bist();
    bit out;
    int start_cycle;
    int rise_cycle;
    int duration;
    int frames_before;
    int frames_after;
    int records_before;

    group("bist.load");
    load_all_calibration();
    for (int i = 0; i < 4; i++)
      plan_entry[i] = spot_entry(80.0 + 30.0 * i, 150.0 - 20.0 * i, 5.0, 32'h7FFFFFFF);
    load_plan(4, ST_OK);
    follow_plan = 1'b1;
    start_streams();
    wait_frames(2);
    arm_monitor(ST_OK, ARM_KEY);
    wait_frames(1);

    group("bist.register");
    find_bist_length();
    check(shift_out[0] == 1'b0 && shift_out[1] == 1'b0, "start or done set before any BIST run");
    for (int j = 0; j < bist_macros; j++)
      check(shift_out[2 + j] == 1'b1, $sformatf("fail bit %0d clear before any BIST run", j));
    $display("note: BIST register of %0d bits, %0d macros", bist_length, bist_macros);

    group("bist.run");
    // Start with the streams running, then refuse memory packets while a reply is held
    start_bist_run();
    tap_cycle(1'b1, 1'b0, out);
    start_cycle = cycle;
    bist_begin();
    tap_cycle(1'b0, 1'b0, out);
    while (ilk_cause[CAUSE_TEST] !== 1'b1 && cycle < start_cycle + 100)
      @(sample_point);
    rise_cycle = cycle;
    check(ilk_cause[CAUSE_TEST] === 1'b1 && ilk_active === 1'b1, "BIST did not raise cause test");
    // The BIST run's window, for the power of the BIST load
    $display("FIGURE bist_from_ns %0d", longint'($realtime));
    bist_start_uncertain = 1'b0;
    read_registers(REG_STATUS, 1);
    check_status_word(register_value[REG_STATUS]);
    check(register_value[REG_STATUS][20] === 1'b1 && register_value[REG_STATUS][6] === 1'b0,
          "STATUS does not show BIST running and disarmed");
    load_calibration(0, ST_BIST);
    load_plan(2, ST_BIST);
    packet_words.delete();
    packet_words.push_back(make_header(OP_READ_HIST, 3'd0, 9'd0, 9'd1));
    packet_last = 0;
    transact(ST_BIST, 0, 1'b0);
    arm_monitor(ST_BIST, ARM_KEY);
    write_register(REG_START_SPOT, 32'd1, ST_OK);
    reply_ready_percent = 0;
    packet_words.delete();
    packet_words.push_back(make_header(OP_READ_REG, 3'd0, 9'd0, 9'd15));
    packet_last = 0;
    fork
      transact(ST_OK, 16, 1'b0);
      begin
        repeat (400)
          @(sample_point);
        reply_ready_percent = 100;
      end
    join
    while (ilk_cause[CAUSE_TEST] === 1'b1 && cycle < start_cycle + 20000)
      @(sample_point);
    $display("FIGURE bist_to_ns %0d", longint'($realtime));
    duration = cycle - start_cycle;
    bist_end();
    $display("note: BIST took %0d cycles from Update-DR to the end of cause test", duration);
    check(duration >= 4000 && duration <= 7000, $sformatf("BIST took %0d cycles", duration));
    // The start cleared FRAME_COUNT, and the run ignored the frames that the streams went on sending
    read_registers(REG_FRAME_COUNT, 1);
    $display("note: FRAME_COUNT %0d right after a BIST run with the streams running", register_value[REG_FRAME_COUNT]);
    check(register_value[REG_FRAME_COUNT] == 32'd0,
          $sformatf("FRAME_COUNT %0d after a BIST run with the streams running", register_value[REG_FRAME_COUNT]));
    tap_idle(3);
    read_bist_register(1'b1);
    check(bist_start_read == 1'b1 && bist_done_read == 1'b1 && bist_fail_read == 32'd0,
          $sformatf("BIST result start %b done %b fail %h", bist_start_read, bist_done_read, bist_fail_read));

    group("bist.after");
    read_registers(REG_STATUS, 1);
    check(register_value[REG_STATUS][13:7] == 7'd0, "tables still valid after BIST");
    arm_monitor(ST_NOT_READY, ARM_KEY);

    group("bist.rst_n_with_start_set");
    // The IR still holds BIST and start stays 1
    pulse_rst_n(32);
    access_after_reset("(after BIST with start left set)");
    repeat (300)
      @(sample_point);
    tap_idle(2);
    read_bist_register(1'b1);
    check(bist_start_read == 1'b1 && bist_done_read == 1'b0 && bist_fail_read == all_macros(),
          $sformatf("after rst_n: start %b done %b fail %h", bist_start_read, bist_done_read, bist_fail_read));
    reload_and_arm();
    wait_frames(2);
    check_registers();

    group("bist.rst_n_in_capture");
    // rst_n during Capture-DR while a run is under way, and again after a finished run
    for (int variant = 0; variant < 2; variant++) begin
      read_bist_register(1'b0);
      start_bist_run();
      tap_cycle(1'b1, 1'b0, out);
      start_cycle = cycle;
      bist_begin();
      tap_cycle(1'b0, 1'b0, out);
      repeat ((variant == 0) ? 1500 : duration + 200)
        @(sample_point);
      tap_cycle(1'b1, 1'b0, out);
      tap_cycle(1'b0, 1'b0, out);
      for (int i = 0; i < bist_length; i++)
        shift_in[i] = 1'b0;
      fork
        begin
          @(negedge clk);
          assert_rst_n();
          repeat (60)
            @(negedge clk);
          release_rst_n();
          access_after_reset("(after rst_n during Capture-DR)");
        end
        begin
          #((variant == 1) ? 160.0 : 20.0);
          tap_cycle(1'b0, 1'b0, out);
          tap_shift_bits(bist_length);
          tap_leave_dr();
        end
      join
      bist_done_read = shift_out[1];
      bist_fail_read = 32'd0;
      for (int j = 0; j < bist_macros; j++)
        bist_fail_read[j] = shift_out[2 + j];
      check(!(bist_done_read == 1'b1 && bist_fail_read == 32'd0),
            $sformatf("rst_n during Capture-DR reported a pass (variant %0d)", variant));
      repeat (100)
        @(sample_point);
    end
    check_registers();

    group("bist.frame_count");
    // FRAME_COUNT counts the frames ended since reset or the last BIST start, and the records
    // after the run are numbered from 0. The streams stop for the run, so every frame is known.
    wait_frames(2);
    read_registers(REG_FRAME_COUNT, 1);
    frames_before = register_value[REG_FRAME_COUNT];
    check(frames_before >= 2 && frames_before == model_frames_ended,
          $sformatf("FRAME_COUNT %0d before the BIST run, expected %0d", frames_before, model_frames_ended));
    stop_streams();
    read_bist_register(1'b0);
    start_bist_run();
    tap_cycle(1'b1, 1'b0, out);
    start_cycle = cycle;
    bist_begin();
    tap_cycle(1'b0, 1'b0, out);
    while (ilk_cause[CAUSE_TEST] !== 1'b1 && cycle < start_cycle + 200)
      @(sample_point);
    while (ilk_cause[CAUSE_TEST] === 1'b1 && cycle < start_cycle + 20000)
      @(sample_point);
    bist_end();
    read_registers(REG_FRAME_COUNT, 1);
    frames_after = register_value[REG_FRAME_COUNT];
    records_before = record_log.size();
    start_streams();
    wait_frames(3);
    repeat (FIT_LATENCY_LIMIT + 40)
      @(sample_point);
    read_registers(REG_FRAME_COUNT, 1);
    $display("note: FRAME_COUNT %0d before the BIST run, %0d after it, %0d three frames on; first record after it: frame %0d",
             frames_before, frames_after, register_value[REG_FRAME_COUNT],
             record_log.size() > records_before ? record_log[records_before] : -1);
    check(frames_after == 0 && register_value[REG_FRAME_COUNT] == 3 && model_frames_ended == 3,
          $sformatf("FRAME_COUNT %0d after the BIST run and %0d three frames on", frames_after,
                    register_value[REG_FRAME_COUNT]));
    check(record_log.size() == records_before + 3, $sformatf("%0d records in three frames after the BIST run",
                                                            record_log.size() - records_before));
    for (int i = records_before; i < record_log.size(); i++)
      check(record_log[i] == i - records_before, $sformatf("record of frame %0d after the BIST run", record_log[i]));
    check_registers();
  endtask

  // SCAN SHIFT
  // scan_en in runs of random length with random scan_in, one capture cycle between runs, and low at
  // both ends. In the RTL this only opens every clock gate.
  task automatic scan_shift(input int cycles);
    int run;
    check(test_mode_model, "bench shifted without SCAN_MODE");
    run = 0;
    for (int i = 0; i < cycles; i++) begin
      @(negedge clk);
      if (run == 0 || i == cycles - 1) begin
        scan_en = 1'b0;
        run = random_range(5, 40);
      end else begin
        scan_en = 1'b1;
        chain_data = 1'b1;
        run--;
      end
      scan_in = 16'(random_word());
    end
    @(negedge clk);
    scan_in = 16'h0;
  endtask

  // SCAN-EXIT HOLD
  // From the fall of test_mode through the 34th rising edge of clk after it, or to the end of a
  // reset by rst_n that meets the hold, the ports are as in reset. A packet is presented in the
  // first cycle after that.
  task automatic watch_scan_exit_hold(input string how, input int fall_before);
    int    samples;
    int    wrong;
    string first_wrong;

    while (hold_fall_cycle == fall_before)
      @(sample_point);
    samples = 0;
    wrong = 0;
    forever begin
      samples++;
      if (ilk_active !== 1'b1 || ilk_cause !== 6'b001000 || spot_done !== 1'b0 || spot_index !== 9'd0 ||
          pkt_in_tready !== 1'b0 || pkt_out_tvalid !== 1'b0 || res_tvalid !== 1'b0) begin
        if (wrong == 0)
          first_wrong = $sformatf("%0d edges after the fall: ilk_active %b ilk_cause %b spot_done %b spot_index %0d %s",
                                  cycle - hold_fall_cycle, ilk_active, ilk_cause, spot_done, spot_index,
                                  $sformatf("pkt_in_tready %b pkt_out_tvalid %b res_tvalid %b", pkt_in_tready,
                                            pkt_out_tvalid, res_tvalid));
        wrong++;
      end
      if (!reset_window(cycle + 1))
        break;
      @(sample_point);
    end
    $display("note: scan exit by %s: test_mode fell in cycle %0d, ports held as in reset in %0d of %0d cycles",
             how, hold_fall_cycle, samples - wrong, samples);
    check(wrong == 0, $sformatf("scan exit by %s: ports not as in reset in %0d of %0d cycles after the fall, first %s",
                                how, wrong, samples, first_wrong));
    check(samples >= SCAN_EXIT_HOLD_EDGES - 1, $sformatf("scan exit by %s: %0d cycles of the hold seen", how, samples));
    @(negedge clk);
    access_after_reset($sformatf("(after the scan exit by %s)", how));
  endtask

  // An ARM on reloaded tables after a scan exit
  task automatic arm_after_scan_exit(input string how);
    load_all_calibration();
    load_plan(4, ST_OK);
    wait_frames(2);
    arm_monitor(ST_OK, ARM_KEY);
    wait_frames(1);
    check(ilk_active === 1'b0 && ilk_cause === 6'b000000,
          $sformatf("ARM after the scan exit by %s left ilk_active %b ilk_cause %b", how, ilk_active, ilk_cause));
    check_registers();
  endtask

  // JTAG
  task automatic test_jtag();
    bit [3:0] captured;
    bit [3:0] codes [12];
    int       frames_armed;
    int       fall_before;

    group("jtag.idcode");
    tap_check_idcode("after trst_n");

    group("jtag.instruction_capture");
    tap_load_ir(IR_BYPASS, captured);
    check(captured == 4'b0001, $sformatf("IR captured %b", captured));

    group("jtag.bypass");
    codes = '{4'b1111, 4'b0000, 4'b0010, 4'b0011, 4'b0100, 4'b0101, 4'b0110, 4'b0111, 4'b1010, 4'b1011, 4'b1100, 4'b1110};
    foreach (codes[i]) begin
      tap_load_ir(codes[i], captured);
      check(captured == 4'b0001, $sformatf("IR captured %b", captured));
      for (int b = 0; b < 24; b++)
        shift_in[b] = 1'(random_word());
      tap_shift_dr(24);
      check(shift_out[0] == 1'b0, $sformatf("bypass of %b did not capture 0", codes[i]));
      for (int b = 1; b < 24; b++)
        check(shift_out[b] == shift_in[b - 1], $sformatf("instruction %b is not a one-bit bypass", codes[i]));
    end

    group("jtag.tms_reset");
    tap_reset_by_tms();
    tap_check_idcode("after five TMS-high cycles");

    group("jtag.scan_mode");
    load_all_calibration();
    for (int i = 0; i < 4; i++)
      plan_entry[i] = spot_entry(80.0 + 30.0 * i, 150.0 - 20.0 * i, 5.0, 32'h7FFFFFFF);
    load_plan(4, ST_OK);
    follow_plan = 1'b1;
    start_streams();
    wait_frames(2);
    tap_load_ir(IR_SCAN_MODE, captured);
    repeat (30)
      @(sample_point);
    // From its second clk edge SCAN_MODE closes the ports as in reset
    check(ilk_active === 1'b1 && ilk_cause === 6'b011000 && pkt_in_tready === 1'b0 && spot_done === 1'b0 &&
          spot_index === 9'd0,
          $sformatf("SCAN_MODE gave ilk_active %b ilk_cause %b pkt_in_tready %b spot_done %b spot_index %0d",
                    ilk_active, ilk_cause, pkt_in_tready, spot_done, spot_index));
    for (int b = 0; b < 16; b++)
      shift_in[b] = b % 2;
    tap_shift_dr(16);
    check(shift_out[0] == 1'b0 && shift_out[1] == shift_in[0] && shift_out[15] == shift_in[14],
          "SCAN_MODE does not select the bypass register");
    // rst_n held from before the IR leaves SCAN_MODE to beyond the hold
    @(negedge clk);
    assert_rst_n();
    tap_load_ir(IR_BYPASS, captured);
    repeat (40)
      @(negedge clk);
    release_rst_n();
    access_after_reset("(after leaving SCAN_MODE)");
    check(ilk_cause === 6'b001000, $sformatf("after SCAN_MODE ilk_cause %b", ilk_cause));

    group("jtag.scan_mode_exit_by_reset");
    load_all_calibration();
    load_plan(4, ST_OK);
    wait_frames(1);
    arm_monitor(ST_OK, ARM_KEY);
    wait_frames(1);
    check(ilk_active === 1'b0, "armed monitor holds the interlock");
    tap_load_ir(IR_SCAN_MODE, captured);
    repeat (30)
      @(sample_point);
    check(ilk_cause[CAUSE_TEST] === 1'b1 && ilk_active === 1'b1, "SCAN_MODE while armed did not raise cause test");
    @(negedge clk);
    assert_rst_n();
    tap_reset_by_tms();
    repeat (40)
      @(negedge clk);
    release_rst_n();
    access_after_reset("(TMS reset out of SCAN_MODE)");
    tap_load_ir(IR_SCAN_MODE, captured);
    repeat (30)
      @(sample_point);
    @(negedge clk);
    assert_rst_n();
    pulse_trst_n(10.0);
    repeat (40)
      @(negedge clk);
    release_rst_n();
    access_after_reset("(trst_n out of SCAN_MODE)");
    tap_check_idcode("after trst_n out of SCAN_MODE");
    check_registers();

    group("jtag.scan_en_without_scan_mode");
    // scan_en for one cycle and then for 600 while armed, with the IR not holding SCAN_MODE and the
    // ARM key left on pkt_in_tdata. Nothing that the bench watches may change, and the spot of 200
    // units at 40 a frame is done on its fifth frame and trips on its seventh.
    for (int k = 4; k < 6; k++)
      random_calibration(k, 1'b1);
    load_all_calibration();
    plan_entry[0] = spot_entry(80.0, 150.0, 5.0, 200);
    load_plan(4, ST_OK);
    write_register(REG_OVERDOSE_MARGIN, 32'd40, ST_OK);
    pad_flat[0] = 5120;
    pad_flat[1] = 5120;
    wait_frames(2);
    arm_monitor(ST_OK, ARM_KEY);
    frames_armed = model_frames_ended;
    @(negedge clk);
    pkt_in_tdata = ARM_KEY;
    repeat (random_range(20, 200))
      @(sample_point);
    @(negedge clk);
    scan_en = 1'b1;
    @(negedge clk);
    scan_en = 1'b0;
    wait_frames(1);
    check_registers();
    @(negedge clk);
    pkt_in_tdata = ARM_KEY;
    repeat (random_range(20, 200))
      @(sample_point);
    @(negedge clk);
    scan_en = 1'b1;
    repeat (600)
      @(negedge clk);
    scan_en = 1'b0;
    check_registers();
    while (model_armed && model_frames_ended < frames_armed + 10)
      @(frame_ended);
    repeat (DOSE_LATENCY_LIMIT + 2)
      @(sample_point);
    check(ilk_cause === 6'b001001 && model_sticky[CAUSE_OVERDOSE],
          $sformatf("after the scan_en pulses the overdose gave ilk_cause %b", ilk_cause));
    check_registers();

    group("jtag.scan_exit_by_instruction");
    // The overdose is left set, and SCAN_MODE with clk running and the chains shifting is left by an
    // instruction load while rst_n stays high. The hold alone resets the clk domain.
    tap_load_ir(IR_SCAN_MODE, captured);
    scan_shift(random_range(100, 400));
    fall_before = hold_fall_cycle;
    fork
      tap_load_ir(IR_BYPASS, captured);
      watch_scan_exit_hold("an instruction load", fall_before);
    join
    check_registers();
    arm_after_scan_exit("an instruction load");

    group("jtag.scan_exit_by_trst_n");
    // The same from the armed monitor, with trst_n pulsed under SCAN_MODE at a random point of a clk
    // cycle
    check(ilk_active === 1'b0, "armed monitor holds the interlock");
    tap_load_ir(IR_SCAN_MODE, captured);
    scan_shift(random_range(100, 400));
    fall_before = hold_fall_cycle;
    fork
      begin
        repeat (random_range(2, 12))
          @(negedge clk);
        #(real'(random_range(1, 35)) / 10.0);
        pulse_trst_n(10.0);
      end
      watch_scan_exit_hold("trst_n", fall_before);
    join
    tap_check_idcode("after trst_n out of SCAN_MODE with rst_n high");
    check_registers();
    arm_after_scan_exit("trst_n");

    group("jtag.scan_exit_with_rst_n");
    // rst_n for its minimum length from an edge inside the hold. It ends the count, and the block
    // leaves reset with rst_n's own reset.
    tap_load_ir(IR_SCAN_MODE, captured);
    scan_shift(random_range(100, 400));
    fall_before = hold_fall_cycle;
    fork
      tap_load_ir(IR_BYPASS, captured);
      begin
        while (hold_fall_cycle == fall_before)
          @(negedge clk);
        repeat (random_range(1, SCAN_EXIT_HOLD_EDGES - 4))
          @(negedge clk);
        assert_rst_n();
        repeat (32)
          @(negedge clk);
        release_rst_n();
      end
      watch_scan_exit_hold("an instruction load with rst_n", fall_before);
    join
    check_registers();
    arm_after_scan_exit("an instruction load with rst_n");
  endtask

  // MAIN
  bit bench_ready;
  bit bench_finished;

  initial begin
    bench_ready = 1'b0;
    bench_finished = 1'b0;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    initialise_bench();
    $display("bench: test %s, seed %0d, clk period %0.4f ns", test_name, seed, period_ns);
    if (test_name == "resets") begin
      rst_fall_cycle = NO_CYCLE;
      rst_rise_cycle = NO_CYCLE;
      rst_n = 1'b1;
      trst_n = 1'b1;
      spot_ack = 1'b0;
      pkt_out_tready = 1'b1;
      res_tready = 1'b1;
      model_reset();
    end else
      power_up();
    bench_ready = 1'b1;
    if (test_name != "workload" && test_name != "overdose" && test_name != "fit" && test_name != "spots" &&
        test_name != "noise" && test_name != "packets" && test_name != "backpressure" && test_name != "resets" &&
        test_name != "arming" && test_name != "bist" && test_name != "jtag") begin
      fail($sformatf("unknown test %s", test_name));
      bench_finished = 1'b1;
    end
    wait (bench_finished);
    repeat (20)
      @(sample_point);
    close_group();
    report_repeated();
    $display("bench: %0d checks, %0d records, %0d fits and %0d frame doses compared, %0d failures, %0d cycles", checks,
             records_received, fits_compared, doses_compared, failures, cycle);
    $display("bench: %0d fits code for code with the fit method", fits_exact);
    if (fits_compared > 0)
      $display("bench: largest fit errors %0.4f strips in mean and %0.4f in width", worst_mean_error, worst_width_error);
    if (failures == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d failures", failures);
    $finish;
  end

  // Each run is its own process, which keeps the expanded code of each one apart.
  initial begin
    wait (bench_ready);
    if (test_name == "workload") begin
      test_workload();
      bench_finished = 1'b1;
    end
  end

  initial begin
    wait (bench_ready);
    if (test_name == "overdose") begin
      test_overdose();
      bench_finished = 1'b1;
    end
  end

  initial begin
    wait (bench_ready);
    if (test_name == "fit") begin
      test_fit();
      bench_finished = 1'b1;
    end
  end

  initial begin
    wait (bench_ready);
    if (test_name == "spots") begin
      test_spots();
      bench_finished = 1'b1;
    end
  end

  initial begin
    wait (bench_ready);
    if (test_name == "noise") begin
      test_noise();
      bench_finished = 1'b1;
    end
  end

  initial begin
    wait (bench_ready);
    if (test_name == "packets") begin
      test_packets_basic();
      test_packets_tables();
      test_packets_reset_sweep();
      bench_finished = 1'b1;
    end
  end

  initial begin
    wait (bench_ready);
    if (test_name == "backpressure") begin
      test_backpressure();
      bench_finished = 1'b1;
    end
  end

  initial begin
    wait (bench_ready);
    if (test_name == "resets") begin
      test_resets();
      bench_finished = 1'b1;
    end
  end

  initial begin
    wait (bench_ready);
    if (test_name == "arming") begin
      test_arming();
      bench_finished = 1'b1;
    end
  end

  initial begin
    wait (bench_ready);
    if (test_name == "bist") begin
      test_bist();
      bench_finished = 1'b1;
    end
  end

  initial begin
    wait (bench_ready);
    if (test_name == "jtag") begin
      test_jtag();
      bench_finished = 1'b1;
    end
  end

endmodule
