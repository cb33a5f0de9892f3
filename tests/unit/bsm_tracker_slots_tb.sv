// Unit bench of the tracker's frame slots: late fits, the slot hand-over and the restart after a BIST start.
`timescale 1ns / 1ps

module bsm_tracker_slots_tb;

  // CLOCK AND CYCLE COUNT
  logic clk = 1'b0;
  logic rst = 1'b1;
  int   cycle = 0;
  int   errors = 0;

  always #3.90625 clk = ~clk;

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
  logic               spot_ack = 1'b0;
  logic [8:0]         start_spot = '0;
  logic [9:0]         spot_count = 10'd4;
  logic               bist_busy = 1'b0;
  logic               bist_started = 1'b0;
  logic               arm_request = 1'b0;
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
    .spot_ack(spot_ack),
    .ilk_active(ilk_active),
    .ilk_cause(ilk_cause),
    .spot_done(spot_done),
    .spot_index(spot_index),
    .position_tolerance(12'h020),
    .overdose_margin(32'd10),
    .start_spot(start_spot),
    .spot_count(spot_count),
    .cal_valid(6'b111111),
    .plan_valid(1'b1),
    .stream_ok(6'b111111),
    .test_mode(1'b0),
    .bist_busy(bist_busy),
    .bist_started(bist_started),
    .arm_request(arm_request),
    .clear_request(1'b0),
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

  // RECORD SINK
  typedef struct {
    logic [31:0] frame;
    logic [8:0]  spot;
    logic [5:0]  cause;
    logic        done;
    logic [63:0] word1;
    logic [63:0] word2;
    logic [32:0] frame_dose;
    logic [47:0] spot_dose;
  } record_t;

  record_t records [$];

  always @(posedge clk) begin
    if (!rst && rec_valid) begin
      record_t record;
      record.frame = rec_word0[31:0];
      record.spot = rec_word0[40:32];
      record.cause = rec_word0[46:41];
      record.done = rec_word0[47];
      record.word1 = rec_word1;
      record.word2 = rec_word2;
      record.frame_dose = rec_frame_dose;
      record.spot_dose = rec_spot_dose;
      records.push_back(record);
    end
  end

  // DRIVER TASKS
  task automatic wait_cycles(input int count);
    repeat (count) @(negedge clk);
  endtask

  // Ends a frame in the next cycle and returns that cycle.
  task automatic end_frame(output int end_cycle);
    frame_end <= 1'b1;
    @(negedge clk);
    end_cycle = cycle - 1;
    frame_end <= 1'b0;
  endtask

  // The frame dose arrives ten cycles after the frame end, as from the dose unit.
  task automatic add_dose(input int end_cycle, input int units);
    while (cycle < end_cycle + 10) begin
      @(negedge clk);
    end
    dose_valid <= 1'b1;
    dose_value <= 33'(units) <<< 16;
    @(negedge clk);
    dose_valid <= 1'b0;
  endtask

  // Presents the fits of the planes in 'planes' in cycle 'at'.
  task automatic send_fits(input int at, input logic [3:0] planes, input logic [15:0] x, input logic [15:0] y);
    while (cycle < at) begin
      @(negedge clk);
    end
    fit_valid <= planes;
    fit_mean <= {y, x, y, x};
    fit_width <= {16'h0230, 16'h0220, 16'h0210, 16'h0200};
    fit_flags <= 12'b001_001_001_001;
    @(negedge clk);
    fit_valid <= '0;
  endtask

  function automatic logic [63:0] plan_entry(input int x, input int y, input int limit, input int dose);
    return {32'(dose), 8'(limit), 12'(y), 12'(x)};
  endfunction

  function automatic logic [63:0] means_low(input logic [15:0] x, input logic [15:0] y);
    return {16'h0210, y, 16'h0200, x};
  endfunction

  function automatic logic [63:0] means_high(input logic [15:0] x, input logic [15:0] y);
    return {16'h0230, y, 16'h0220, x};
  endfunction

  task automatic check_record(input record_t record, input int frame, input int spot, input bit done,
                              input int frame_units, input logic [15:0] x, input logic [15:0] y, input string what);
    check(record.frame == 32'(frame), $sformatf("%s: frame number %0d, expected %0d", what, record.frame, frame));
    check(record.spot == 9'(spot), $sformatf("%s: spot %0d, expected %0d", what, record.spot, spot));
    check(record.cause == 6'b000000, $sformatf("%s: cause %b after the checks", what, record.cause));
    check(record.done == done, $sformatf("%s: spot_done %0b", what, record.done));
    check(record.frame_dose == 33'(frame_units) <<< 16, $sformatf("%s: frame dose %0d", what, record.frame_dose));
    check(record.word1 == means_low(x, y) && record.word2 == means_high(x, y), $sformatf("%s: means %h %h", what, record.word1, record.word2));
  endtask

  // SCENARIO
  // Spot 0 is done by one frame of 5 units, so the ack between the two frames
  // moves frame 1 to spot 1, 20 strips away. Frame 0's fits come after frame 1
  // has ended, the last of them on plane 3 in the cycle before frame 1's
  // first fit, which is on plane 0.
  localparam logic [15:0] X0 = 16'(100 * 256);
  localparam logic [15:0] X1 = 16'(120 * 256);
  localparam logic [15:0] Y = 16'(80 * 256);

  int end0;
  int end1;
  int end2;

  initial begin
    wait_cycles(10);
    rst <= 1'b0;
    wait_cycles(4);

    // plan
    for (int spot = 0; spot < 4; spot++) begin
      plan_we <= 1'b1;
      plan_addr <= 9'(spot);
      case (spot)
        0: plan_wdata <= plan_entry(100 * 16, 80 * 16, 24, 4);
        1: plan_wdata <= plan_entry(120 * 16, 80 * 16, 24, 1000);
        default: plan_wdata <= plan_entry(60 * 16, 60 * 16, 24, 1000);
      endcase
      @(negedge clk);
    end
    plan_we <= 1'b0;

    arm_request <= 1'b1;
    @(negedge clk);
    arm_request <= 1'b0;
    wait_cycles(10);
    check(armed && spot_index == 0, "armed at spot 0");

    // LATE FITS
    end_frame(end0);
    add_dose(end0, 5);
    wait_cycles(20);
    check(spot_done, "spot 0 done after frame 0");
    spot_ack <= 1'b1;
    wait_cycles(3);
    spot_ack <= 1'b0;
    wait_cycles(20);
    check(spot_index == 1 && !spot_done, "ack moves to spot 1");

    while (cycle < end0 + 300) begin
      @(negedge clk);
    end
    end_frame(end1);
    add_dose(end1, 7);
    send_fits(end1 + 30, 4'b0111, X0, Y);
    send_fits(end1 + 63, 4'b1000, X0, Y);
    send_fits(end1 + 64, 4'b0001, X1, Y);
    send_fits(end1 + 200, 4'b1110, X1, Y);
    wait_cycles(10);

    check(records.size() == 2, $sformatf("two records after the late fits, got %0d", records.size()));
    check(ilk_cause == 6'b000000, $sformatf("late fits checked against their own spots, cause %b", ilk_cause));
    if (records.size() == 2) begin
      check_record(records[0], 0, 0, 1'b1, 5, X0, Y, "frame 0");
      check_record(records[1], 1, 1, 1'b0, 7, X1, Y, "frame 1");
      check(records[0].spot_dose == 48'(5) <<< 16 && records[1].spot_dose == 48'(7) <<< 16, "spot dose after each frame");
    end
    records.delete();
    check(fit_history_pointer == 9'd4 && dose_history_pointer == 9'd2, "history pointers after frames 0 and 1");

    // BIST START
    // Frame numbers and the history pointers start again from 0.
    bist_started <= 1'b1;
    bist_busy <= 1'b1;
    @(negedge clk);
    bist_started <= 1'b0;
    wait_cycles(3);
    check(!armed, "BIST start disarms");
    check(fit_history_pointer == 9'd0 && dose_history_pointer == 9'd0,
          $sformatf("history pointers %0d and %0d after a BIST start", fit_history_pointer, dose_history_pointer));
    bist_busy <= 1'b0;
    wait_cycles(10);

    end_frame(end2);
    add_dose(end2, 3);
    send_fits(end2 + 300, 4'b1111, X0, Y);
    wait_cycles(10);
    check(records.size() == 1 && records[0].frame == 32'd0, "first frame after the BIST start is frame 0");
    check(fit_history_pointer == 9'd2 && dose_history_pointer == 9'd1, "history pointers after that frame");

    if (errors == 0) begin
      $display("PASS bsm_tracker_slots_tb");
    end else begin
      $display("FAIL bsm_tracker_slots_tb, %0d errors", errors);
    end
    $finish;
  end

endmodule
