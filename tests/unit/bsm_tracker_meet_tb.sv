// Unit bench of the tracker where events meet: a trip during an ARM's load, fits across their frame's window and a BIST start before the logs.
`timescale 1ns / 1ps

module bsm_tracker_meet_tb;

  localparam logic [11:0] TARGET = 12'(128 * 16);     // Q8.4, both axes
  localparam logic [7:0]  WIDTH_LIMIT = 8'd12;        // 1.5 strips, Q5.3
  localparam int          FRAME = 512;                // cycles from one frame end to the next
  localparam int          DOSE_DELAY = 10;            // frame end to the frame dose, as from the dose unit

  // CLOCK AND CYCLE COUNT
  logic clk = 1'b0;
  logic rst = 1'b1;
  int   cycle = 0;
  int   errors = 0;

  always #3.90625 clk = ~clk;

  // Bench code at a falling edge sees the number of the cycle whose rising
  // edge captures what it drives.
  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // TRACKER INPUTS
  logic               frame_end = 1'b0;
  logic               dose_valid = 1'b0;
  logic signed [32:0] dose_value = '0;
  logic [3:0]         fit_valid = '0;
  logic [63:0]        fit_mean = '0;
  logic [63:0]        fit_width = '0;
  logic [11:0]        fit_flags = '0;
  logic               bist_busy = 1'b0;
  logic               bist_started = 1'b0;
  logic               arm_request = 1'b0;
  logic               clear_request = 1'b0;
  logic               plan_we = 1'b0;
  logic [8:0]         plan_addr = '0;
  logic [63:0]        plan_wdata = '0;

  // TRACKER OUTPUTS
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
  bsm_tracker u_tracker (
    .clk(clk),
    .rst(rst),
    .scan_en(1'b0),
    .frame_end(frame_end),
    .dose_valid(dose_valid),
    .dose_value(dose_value),
    .fit_valid(fit_valid),
    .fit_mean(fit_mean),
    .fit_width(fit_width),
    .fit_flags(fit_flags),
    .spot_ack(1'b0),
    .ilk_active(ilk_active),
    .ilk_cause(ilk_cause),
    .spot_done(spot_done),
    .spot_index(spot_index),
    .position_tolerance(12'h020),
    .overdose_margin(32'd10),
    .start_spot(9'd0),
    .spot_count(10'd100),
    .cal_valid(6'b111111),
    .plan_valid(1'b1),
    .stream_ok(6'b111111),
    .test_mode(1'b0),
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

  // EVENT DRIVER
  // Frame ends, frame doses and fits are queued with the cycle in which they
  // are at the tracker's inputs.
  typedef struct {
    int          at;
    int          plane;
    logic [15:0] mean;
    logic [15:0] width;
    logic [2:0]  flags;
  } fit_event_t;

  int         end_queue [$];
  int         dose_queue [$];
  fit_event_t fit_queue [$];

  always @(negedge clk) begin
    frame_end <= 1'b0;
    dose_valid <= 1'b0;
    fit_valid <= '0;
    if (end_queue.size() > 0 && end_queue[0] == cycle) begin
      void'(end_queue.pop_front());
      frame_end <= 1'b1;
    end
    if (dose_queue.size() > 0 && dose_queue[0] == cycle) begin
      void'(dose_queue.pop_front());
      dose_valid <= 1'b1;
      dose_value <= 33'sd65536;
    end
    for (int index = fit_queue.size() - 1; index >= 0; index--) begin
      if (fit_queue[index].at == cycle) begin
        fit_valid[fit_queue[index].plane] <= 1'b1;
        fit_mean[16*fit_queue[index].plane +: 16] <= fit_queue[index].mean;
        fit_width[16*fit_queue[index].plane +: 16] <= fit_queue[index].width;
        fit_flags[3*fit_queue[index].plane +: 3] <= fit_queue[index].flags;
        fit_queue.delete(index);
      end
    end
  end

  task automatic queue_frame(input int at);
    end_queue.push_back(at);
    dose_queue.push_back(at + DOSE_DELAY);
  endtask

  task automatic queue_fit(input int at, input int plane, input logic [15:0] mean, input logic [15:0] width, input logic [2:0] flags);
    fit_event_t event_entry;
    event_entry.at = at;
    event_entry.plane = plane;
    event_entry.mean = mean;
    event_entry.width = width;
    event_entry.flags = flags;
    fit_queue.push_back(event_entry);
  endtask

  // Waits for the falling edge of cycle 'target'.
  task automatic wait_until(input int target);
    check(cycle <= target, $sformatf("bench is late for cycle %0d", target));
    while (cycle < target) begin
      @(negedge clk);
    end
  endtask

  task automatic wait_cycles(input int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic clear();
    clear_request <= 1'b1;
    @(negedge clk);
    clear_request <= 1'b0;
  endtask

  // RECORD SINK
  typedef struct {
    logic [31:0] frame;
    logic [63:0] word1;
    logic [63:0] word2;
  } record_t;

  record_t records [$];

  always @(posedge clk) begin
    if (!rst && rec_valid) begin
      record_t record;
      record.frame = rec_word0[31:0];
      record.word1 = rec_word1;
      record.word2 = rec_word2;
      records.push_back(record);
    end
  end

  // A fit's mean carries its frame and plane, so a record shows where each fit went.
  function automatic logic [15:0] tagged_mean(input int frame, input int plane);
    return 16'(frame * 64 + plane * 8 + 3);
  endfunction

  function automatic logic [15:0] tagged_width(input int frame, input int plane);
    return 16'(200 + frame * 4 + plane);
  endfunction

  // TRIP DURING THE ARM'S LOAD
  // Frame A ends while armed. Its sat fit on plane Y1 trips the width
  // interlock and a CLEAR lowers it again, so a position fit of A on plane X2
  // is still to come while disarmed. An ARM has its key word in cycle K, and
  // the position trip shows in cycle K + trip. Up to cycle 11 the ARM must be
  // refused with not_armed held, and in no cycle may the monitor show armed
  // with a sticky cause.
  localparam logic [15:0] ON_TARGET = 16'(128 * 256);
  localparam logic [15:0] OFF_TARGET = 16'(60 * 256);
  localparam logic [15:0] NARROW = 16'(256);

  task automatic trip_during_load(input int trip);
    int  frame_a;
    int  key;
    bit  replied_ok;
    bit  replied_refused;
    bit  showed_armed;

    clear();
    arm_request <= 1'b1;
    @(negedge clk);
    arm_request <= 1'b0;
    wait_cycles(12);
    check(armed && ilk_cause == 6'b000000, $sformatf("trip %0d: armed before frame A", trip));

    frame_a = cycle + 2;
    queue_frame(frame_a);
    queue_fit(frame_a + 233, 0, ON_TARGET, NARROW, 3'b001);
    queue_fit(frame_a + 233, 1, ON_TARGET, 16'hFFFF, 3'b011);
    queue_fit(frame_a + 233, 3, ON_TARGET, NARROW, 3'b001);
    wait_until(frame_a + 238);
    check(!armed && ilk_cause == 6'b001100, $sformatf("trip %0d: width trip of frame A, cause %b", trip, ilk_cause));
    clear();
    wait_cycles(2);
    check(ilk_cause == 6'b001000, $sformatf("trip %0d: CLEAR leaves not_armed, cause %b", trip, ilk_cause));

    key = frame_a + 366 - trip;
    queue_fit(key + trip - 3, 2, OFF_TARGET, NARROW, 3'b001);
    wait_until(key + 2);
    arm_request <= 1'b1;
    replied_ok = 1'b0;
    replied_refused = 1'b0;
    showed_armed = 1'b0;
    for (int step = 2; step <= 16; step++) begin
      wait_until(key + step);
      if (step == 3) begin
        arm_request <= 1'b0;
      end
      replied_ok |= arm_ok;
      replied_refused |= arm_refused;
      showed_armed |= !ilk_cause[3];
      check(ilk_cause[3] || ilk_cause[2:0] == 3'b000, $sformatf("trip %0d: cycle K + %0d shows armed with a sticky cause, %b", trip, step, ilk_cause));
      if (step >= trip) begin
        check(ilk_cause[1], $sformatf("trip %0d: position bit in cycle K + %0d", trip, step));
      end
    end
    if (trip <= 11) begin
      check(replied_refused && !replied_ok, $sformatf("trip %0d: ARM refused, ok %0b refused %0b", trip, replied_ok, replied_refused));
      check(!showed_armed && ilk_active, $sformatf("trip %0d: not_armed held through the refused ARM", trip));
    end else begin
      check(replied_ok && !replied_refused, $sformatf("trip %0d: ARM armed before the trip", trip));
      check(!armed && ilk_cause == 6'b001010, $sformatf("trip %0d: the trip disarms, cause %b", trip, ilk_cause));
    end
    wait_until(frame_a + FRAME + 20);
  endtask

  // FITS ACROSS THE FRAME WINDOW
  // Frames end every 512 cycles, disarmed, and each fit comes 1 to 512 cycles
  // after its own frame's end. An offset of 512 puts it in the cycle of the
  // next frame end, and an offset of 0 leaves it out, as when a plane loses
  // its frame. A record must come for every frame with four fits, with those
  // fits and no other. Pass 1 alone takes 58 cycles at L = 6, so no frame has
  // all four fits sooner than that.
  localparam int WINDOW_FRAMES = 16;

  int offsets [WINDOW_FRAMES][4] = '{
    '{370, 370, 370, 370},
    '{ 58, 370, 370, 370},          // a plane below the beam-on threshold, no writes to stall it
    '{370,  58, 300, 300},
    '{512, 512,   1,   2},          // late fits in the next frame's end cycle, early ones at once
    '{  1,  63,  64,  72},
    '{200, 512, 511,  58},
    '{370, 370,   0, 370},          // plane X2 loses this frame
    '{370, 370,   1, 370},
    '{100, 100,  58, 100},
    '{  1,   1,   1,  58},
    '{512, 512, 512, 512},
    '{ 58,   1,   1,   1},
    '{370,   0, 370, 370},          // plane Y1 loses this frame
    '{ 40,  58, 370, 370},
    '{370, 370, 370,  58},
    '{370, 370, 370, 370}
  };

  task automatic fits_across_window();
    int first_end;
    int first_frame;
    int expected;

    records.delete();
    first_frame = int'(frame_count);
    first_end = cycle + 4;
    for (int frame = 0; frame < WINDOW_FRAMES; frame++) begin
      queue_frame(first_end + frame * FRAME);
      for (int plane = 0; plane < 4; plane++) begin
        if (offsets[frame][plane] > 0) begin
          queue_fit(first_end + frame * FRAME + offsets[frame][plane], plane,
                    tagged_mean(first_frame + frame, plane), tagged_width(first_frame + frame, plane), 3'b001);
        end
      end
    end
    wait_until(first_end + WINDOW_FRAMES * FRAME + 20);

    expected = 0;
    for (int frame = 0; frame < WINDOW_FRAMES; frame++) begin
      int number;
      bit found;
      number = first_frame + frame;
      found = 1'b0;
      foreach (records[index]) begin
        if (records[index].frame == 32'(number)) begin
          found = 1'b1;
          check(records[index].word1 == {tagged_width(number, 1), tagged_mean(number, 1), tagged_width(number, 0), tagged_mean(number, 0)}
                && records[index].word2 == {tagged_width(number, 3), tagged_mean(number, 3), tagged_width(number, 2), tagged_mean(number, 2)},
                $sformatf("window: record of frame %0d holds fits of other frames, %h %h", number, records[index].word1, records[index].word2));
        end
      end
      if (offsets[frame][0] > 0 && offsets[frame][1] > 0 && offsets[frame][2] > 0 && offsets[frame][3] > 0) begin
        check(found, $sformatf("window: no record of frame %0d, fits at %0d %0d %0d %0d", number,
                               offsets[frame][0], offsets[frame][1], offsets[frame][2], offsets[frame][3]));
        expected++;
      end else begin
        check(!found, $sformatf("window: record of frame %0d, which lacks a fit", number));
      end
    end
    check(records.size() == expected, $sformatf("window: %0d records, expected %0d", records.size(), expected));
    for (int index = 1; index < records.size(); index++) begin
      check(records[index].frame > records[index - 1].frame, "window: records in frame order");
    end
    check(fit_history_pointer == 9'((2 * (first_frame + WINDOW_FRAMES)) % 512),
          $sformatf("window: fit history pointer %0d after the last frame", fit_history_pointer));
  endtask

  // BIST START BEFORE THE LOGS
  // Frame 0 is logged whole. Frame 1 ends in cycle E and the start takes
  // effect in cycle E + delay, before frame 1's dose log (delay 0 to
  // DOSE_DELAY + 1), or 'delay' cycles after the cycle in which frame 1's
  // record is formed. The history pointers must read 0 after the start and
  // through the run, and count from frame 0 after it.
  task automatic start_bist(input int at);
    wait_until(at - 1);
    bist_started <= 1'b1;
    bist_busy <= 1'b1;
    @(negedge clk);
    bist_started <= 1'b0;
  endtask

  task automatic bist_before_log(input bit fit_log, input int delay);
    int    end0;
    int    end1;
    int    formed;
    bit    stale;
    string what;

    what = fit_log ? $sformatf("BIST start %0d cycles after the record of frame 1 forms", delay)
                   : $sformatf("BIST start %0d cycles after the end of frame 1", delay);
    end0 = cycle + 4;
    end1 = end0 + FRAME;
    formed = end1 + 100;
    queue_frame(end0);
    queue_frame(end1);
    for (int plane = 0; plane < 4; plane++) begin
      queue_fit(end0 + 100, plane, tagged_mean(0, plane), tagged_width(0, plane), 3'b001);
      queue_fit(formed, plane, tagged_mean(1, plane), tagged_width(1, plane), 3'b001);
    end
    wait_until(end1 - 1);
    check(frame_count == 32'd1 && fit_history_pointer == 9'd2 && dose_history_pointer == 9'd1, $sformatf("%s: frame 0 logged", what));

    start_bist(fit_log ? formed + delay : end1 + delay);
    stale = 1'b0;
    repeat (40) begin
      @(negedge clk);
      if (!stale && (frame_count != 32'd0 || fit_history_pointer != 9'd0 || dose_history_pointer != 9'd0)) begin
        check(1'b0, $sformatf("%s: FRAME_COUNT %0d, HISTORY_POINTER fit %0d dose %0d after the start", what,
                              frame_count, fit_history_pointer, dose_history_pointer));
        stale = 1'b1;
      end
    end
    bist_busy <= 1'b0;
    wait_cycles(10);
    check(frame_count == 32'd0 && fit_history_pointer == 9'd0 && dose_history_pointer == 9'd0,
          $sformatf("%s: pointers after the run", what));

    end0 = cycle + 4;
    queue_frame(end0);
    for (int plane = 0; plane < 4; plane++) begin
      queue_fit(end0 + 100, plane, tagged_mean(0, plane), tagged_width(0, plane), 3'b001);
    end
    wait_until(end0 + 120);
    check(frame_count == 32'd1 && fit_history_pointer == 9'd2 && dose_history_pointer == 9'd1, $sformatf("%s: frame 0 after the run logged", what));

    // frame numbers start again from 0 for the next try
    start_bist(cycle + 2);
    wait_cycles(4);
    bist_busy <= 1'b0;
    wait_cycles(FRAME);
  endtask

  // SCENARIO
  initial begin
    wait_cycles(10);
    rst <= 1'b0;
    wait_cycles(4);

    // plan: every spot at 128/128, width limit 1.5 strips, a dose not reached
    for (int spot = 0; spot < 100; spot++) begin
      plan_we <= 1'b1;
      plan_addr <= 9'(spot);
      plan_wdata <= {32'd1000000, WIDTH_LIMIT, TARGET, TARGET};
      @(negedge clk);
    end
    plan_we <= 1'b0;
    wait_cycles(4);

    for (int trip = 1; trip <= 12; trip++) begin
      trip_during_load(trip);
    end
    clear();
    wait_cycles(FRAME);

    fits_across_window();

    start_bist(cycle + 2);
    wait_cycles(4);
    bist_busy <= 1'b0;
    wait_cycles(FRAME);
    for (int delay = 0; delay <= DOSE_DELAY + 3; delay++) begin
      bist_before_log(1'b0, delay);
    end
    for (int delay = 0; delay <= 7; delay++) begin
      bist_before_log(1'b1, delay);
    end

    if (errors == 0) begin
      $display("PASS bsm_tracker_meet_tb");
    end else begin
      $display("FAIL bsm_tracker_meet_tb, %0d errors", errors);
    end
    $finish;
  end

endmodule
