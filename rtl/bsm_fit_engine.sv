// Fit engine of one strip plane: pass sequence, moment sums and the arithmetic between passes.
module bsm_fit_engine #(
  parameter int FIT_LANES = 4
) (
  input  logic                    clk,
  input  logic                    rst,
  input  logic                    scan_en,

  // FRAME BUFFER
  input  logic                    frame_ready,
  input  logic                    frame_bank,
  output logic                    read_request,
  output logic                    read_bank,
  output logic [6:0]              read_group,
  input  logic                    read_stall,
  input  logic [24*FIT_LANES-1:0] lane_data,

  // CONFIGURATION
  input  logic [31:0]             beam_on_threshold,
  input  logic [15:0]             start_width,        // Q8.8

  // FIT RESULT
  output logic                    fit_valid,
  output logic [15:0]             fit_mean,           // Q8.8
  output logic [15:0]             fit_width,          // Q8.8
  output logic [2:0]              fit_flags           // {bad, sat, beam_on}
);

  localparam int FRAME_GROUPS = (256 + FIT_LANES - 1) / FIT_LANES;
  localparam int WINDOW_GROUPS = (48 + FIT_LANES - 1) / FIT_LANES;
  localparam int WINDOW_SPARE = WINDOW_GROUPS * FIT_LANES - 48;   // strips read beyond an aligned window
  localparam logic signed [33:0] SHEPPARD = 34'sd5461;      // 1/12 in Q16.16
  localparam logic [5:0] CUT_LAST = 6'd38;                   // cut table ends at 152 strips^2
  localparam logic signed [26:0] OPERAND_MAX = 27'sh3FFFFFF;
  localparam logic signed [26:0] OPERAND_MIN = -27'sh3FFFFFF;

  typedef enum logic [4:0] {
    IDLE,
    DRAIN,
    SEED_DIVIDE,
    SEED_SQUARE,
    SEED_WAIT,
    SEED_VARIANCE,
    SEED_SELECT,
    ROOT_WAIT,
    RECIPROCAL,
    WEIGHT_DIVIDE,
    WEIGHT_SQUARE_WAIT,
    WEIGHT_MEASURE,
    WEIGHT_CHECK,
    WEIGHT_STEP_WAIT,
    WEIGHT_GAIN,
    WEIGHT_OFFSET,
    WEIGHT_CORRECT_WAIT,
    WEIGHT_CORRECT,
    WEIGHT_SPREAD,
    WEIGHT_RATIO,
    WEIGHT_SCALE,
    WEIGHT_MEAN,
    WEIGHT_MEAN_LOW,
    WEIGHT_VARIANCE,
    WEIGHT_MEAN_WAIT,
    WEIGHT_NEW_MEAN
  } state_t;

  state_t state;
  logic   wait_second;      // second cycle of a wait
  logic   wait_third;       // third cycle of a wait

  // FRAME QUEUE
  // A frame that ends while the engine is busy waits in one slot. Only a broken
  // stream can end a second one before the slot is free, and the newer one is kept.
  logic frame_pending;
  logic pending_bank;
  logic begin_frame;
  logic begin_bank;

  assign begin_frame = (state == IDLE) & (frame_pending | frame_ready);
  assign begin_bank = frame_pending ? pending_bank : frame_bank;

  always_ff @(posedge clk) begin
    if (rst) begin
      frame_pending <= 1'b0;
      pending_bank <= 1'b0;
    end else begin
      if (frame_ready && !(begin_frame && !frame_pending)) begin
        frame_pending <= 1'b1;
        pending_bank <= frame_bank;
      end else if (begin_frame) begin
        frame_pending <= 1'b0;
      end
    end
  end

  // THRESHOLD
  // The threshold is written only while the monitor is disarmed, so each engine takes
  // it into a register of its own and its far source times to that register alone.
  logic [31:0] threshold;

  always_ff @(posedge clk) begin
    if (rst) begin
      threshold <= '0;
    end else begin
      threshold <= beam_on_threshold;
    end
  end

  // PASS SETTINGS
  logic        pass_weighted;
  logic        pass_final;
  logic [7:0]  centre;
  logic [15:0] mean_q8;         // weight centre, Q8.8
  logic [15:0] reciprocal;      // inverse weight width, Q2.14
  logic        start_read;
  logic [6:0]  start_group;
  logic [7:0]  start_count;

  // WINDOW POSITION
  // The window starts at an even strip from 0 to 208, so its centre is within a strip of
  // the weight centre at every L. It follows the weight centre through registers, which
  // settle while the root runs.
  logic signed [17:0] window_start;
  logic [8:0]         window_strip;
  logic [7:0]         start_strip;
  logic [6:0]         first_group;
  logic [2:0]         window_shift;     // window start less lane 0 of the first group
  logic               extra_group;      // the window reaches one group further
  logic [6:0]         top_group;

  assign window_start = $signed({2'b00, mean_q8}) - 18'sd5888;
  assign window_strip = window_start[17] ? 9'd0 : window_start[16:8];
  assign start_strip = (window_strip > 9'd208) ? 8'd208 : {window_strip[7:1], 1'b0};

  always_ff @(posedge clk) begin
    if (rst) begin
      first_group <= '0;
    end else begin
      first_group <= 7'(start_strip / 8'(FIT_LANES));
    end
  end

  // With two lanes every even start is lane 0 of a group.
  if (FIT_LANES > 2) begin : g_window_shift
    always_ff @(posedge clk) begin
      if (rst) begin
        window_shift <= '0;
      end else begin
        window_shift <= 3'(start_strip % 8'(FIT_LANES));
      end
    end
  end else begin : g_no_window_shift
    assign window_shift = 3'd0;
  end

  assign extra_group = window_shift > 3'(WINDOW_SPARE);
  assign top_group = first_group + 7'(WINDOW_GROUPS - 1) + 7'(extra_group);

  // READ SEQUENCE
  // Groups are read from the top of the pass down, so that the moment reference of the
  // accumulators ends at the lowest group of the pass.
  logic       read_active;
  logic [7:0] read_remaining;
  logic       read_take;
  logic       read_final;
  logic [7:0] read_strip;

  assign read_request = read_active;
  assign read_take = read_active & ~read_stall;
  assign read_final = read_take & (read_remaining == 8'd1);
  assign read_strip = 8'(read_group) * 8'(FIT_LANES);

  always_ff @(posedge clk) begin
    if (rst) begin
      read_active <= 1'b0;
    end else if (start_read) begin
      read_active <= 1'b1;
    end else if (read_final) begin
      read_active <= 1'b0;
    end
  end

  logic read_enable;
  logic read_clk;

  assign read_enable = start_read || read_take || rst;

  bsm_clock_gate u_read_gate (
    .clk(clk),
    .enable(read_enable),
    .test_enable(scan_en),
    .gated_clk(read_clk)
  );

  always_ff @(posedge read_clk) begin
    if (rst) begin
      read_remaining <= '0;
      read_group <= '0;
    end else if (start_read) begin
      read_remaining <= start_count;
      read_group <= start_group;
    end else begin
      read_group <= read_group - 7'd1;
      read_remaining <= read_remaining - 8'd1;
    end
  end

  // READ DELAYS
  // Bit n of take_delay is a group taken n + 1 cycles before. The lane stages, the
  // group sums and the accumulators load on it.
  logic [5:0] take_delay;
  logic [5:0] final_delay;

  always_ff @(posedge clk) begin
    if (rst) begin
      take_delay <= '0;
      final_delay <= '0;
    end else begin
      take_delay <= {take_delay[4:0], read_take};
      final_delay <= {final_delay[4:0], read_final};
    end
  end

  // WEIGHT ARGUMENT
  // The argument (256 x + 128 - mean) times the reciprocal width of lane 0 is formed
  // digit by digit while the reciprocal is divided out, one cycle behind the divider,
  // and then falls by a constant from group to group.
  logic               divide_step;
  logic [1:0]         divide_step_digit;
  logic               argument_clear;
  logic               argument_build;
  logic               argument_step_valid;
  logic [1:0]         argument_step_digit;
  logic signed [31:0] argument;
  logic        [8:0]  top_strip;
  logic signed [17:0] top_distance;
  logic signed [17:0] top_offset;     // taken while the root runs
  logic signed [19:0] top_triple;     // three times the offset
  logic signed [31:0] argument_step;
  logic signed [31:0] argument_digit;

  assign top_strip = 9'(top_group) * 9'(FIT_LANES);
  assign top_distance = $signed({1'b0, top_strip, 8'h80}) - $signed({2'b00, mean_q8});
  assign argument_step = $signed(32'(FIT_LANES) * {8'h00, reciprocal, 8'h00});
  always_comb begin
    case (argument_step_digit)
      2'd0: argument_digit = 32'sd0;
      2'd1: argument_digit = 32'(top_offset);
      2'd2: argument_digit = 32'(top_offset) <<< 1;
      default: argument_digit = 32'(top_triple);
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      argument_step_valid <= 1'b0;
      argument_step_digit <= '0;
      top_offset <= '0;
      top_triple <= '0;
    end else begin
      argument_step_valid <= divide_step;
      argument_step_digit <= divide_step_digit;
      top_offset <= top_distance;
      top_triple <= 20'(top_offset) + (20'(top_offset) <<< 1);
    end
  end

  logic argument_enable;
  logic argument_clk;

  assign argument_enable = argument_clear || (argument_build && argument_step_valid) || (read_take && pass_weighted) || rst;

  bsm_clock_gate u_argument_gate (
    .clk(clk),
    .enable(argument_enable),
    .test_enable(scan_en),
    .gated_clk(argument_clk)
  );

  always_ff @(posedge argument_clk) begin
    if (rst) begin
      argument <= '0;
    end else if (argument_clear) begin
      argument <= '0;
    end else if (argument_build && argument_step_valid) begin
      argument <= (argument <<< 2) + argument_digit;
    end else begin
      argument <= argument - argument_step;
    end
  end

  // LANES
  logic signed [35:0] charge [FIT_LANES];

  for (genvar lane = 0; lane < FIT_LANES; lane++) begin : g_lane
    bsm_fit_lane #(
      .LANE(lane)
    ) u_lane (
      .clk(clk),
      .rst(rst),
      .scan_en(scan_en),
      .request(read_take),
      .request_delay(take_delay[3:0]),
      .request_strip(read_strip),
      .weighted(pass_weighted),
      .centre(centre),
      .reciprocal(reciprocal),
      .argument(argument),
      .strip_data(lane_data[24*lane+:24]),
      .charge(charge[lane])
    );
  end

  // LANE SUMS
  // Each group gives the sums of its charges with the lane offsets j and j^2 as factors.
  localparam int OFFSET_SUM = FIT_LANES * (FIT_LANES - 1) / 2;
  localparam int SQUARE_SUM = (FIT_LANES - 1) * FIT_LANES * (2 * FIT_LANES - 1) / 6;
  localparam int GROUP_BITS = 36 + $clog2(FIT_LANES);
  localparam int FIRST_BITS = 36 + $clog2(OFFSET_SUM);
  localparam int SECOND_BITS = 36 + $clog2(SQUARE_SUM);

  logic signed [GROUP_BITS-1:0]  lane_charge_sum;
  logic signed [FIRST_BITS-1:0]  lane_first_sum;
  logic signed [SECOND_BITS-1:0] lane_second_sum;
  logic signed [GROUP_BITS-1:0]  group_charge;
  logic signed [FIRST_BITS-1:0]  group_first;
  logic signed [SECOND_BITS-1:0] group_second;

  always_comb begin
    lane_charge_sum = '0;
    lane_first_sum = '0;
    lane_second_sum = '0;
    for (int lane = 0; lane < FIT_LANES; lane++) begin
      lane_charge_sum = lane_charge_sum + GROUP_BITS'(charge[lane]);
      lane_first_sum = lane_first_sum + FIRST_BITS'(charge[lane]) * FIRST_BITS'(lane);
      lane_second_sum = lane_second_sum + SECOND_BITS'(charge[lane]) * SECOND_BITS'(lane * lane);
    end
  end

  logic group_enable;
  logic group_clk;

  assign group_enable = take_delay[4] || rst;

  bsm_clock_gate u_group_gate (
    .clk(clk),
    .enable(group_enable),
    .test_enable(scan_en),
    .gated_clk(group_clk)
  );

  always_ff @(posedge group_clk) begin
    if (rst) begin
      group_charge <= '0;
      group_first <= '0;
    end else begin
      group_charge <= lane_charge_sum;
      group_first <= lane_first_sum;
    end
  end

  // With two lanes the offsets are 0 and 1, so both sums are the same.
  if (FIT_LANES > 2) begin : g_second
    always_ff @(posedge group_clk) begin
      if (rst) begin
        group_second <= '0;
      end else begin
        group_second <= lane_second_sum;
      end
    end
  end else begin : g_no_second
    assign group_second = SECOND_BITS'(group_first);
  end

  // MOMENT ACCUMULATORS
  // moment0 to moment2 hold the sums of w q, w q o and w q o^2, with o the offset of
  // each strip from lane 0 of the group read last. Each new group moves the earlier
  // strips L further away. At the end of a pass the reference is moved up in one step
  // of -128 strips (pass 1, onto the centre) or two of -16 and -8 (window, onto the
  // centre less window_shift). The sums are kept modulo 2^42, 2^46 and 2^50, and the
  // final sums are below 2^41, 2^45 and 2^49 in magnitude, so they come out exact.
  logic       group_valid;
  logic       group_final;
  logic       shift_seven;    // the reference moves by -128 strips in this cycle
  logic       shift_four;     // by -16 strips
  logic       shift_three;    // by -8 strips
  logic       shifting;

  assign group_valid = take_delay[5];
  assign group_final = final_delay[5];
  assign shifting = shift_seven | shift_four | shift_three;

  logic signed [41:0] moment0;
  logic signed [45:0] moment1;
  logic signed [49:0] moment2;
  logic               moments_ready;

  logic signed [45:0] first_spread;
  logic signed [45:0] first_input;
  logic signed [49:0] second_spread;
  logic signed [49:0] second_square;
  logic signed [49:0] second_input;

  // A shift adds the complement of its negative terms and the one that completes them.
  always_comb begin
    if (shift_seven) begin
      first_spread = ~(46'(moment0) <<< 7);
      first_input = 46'sd1;
      second_spread = ~(50'(moment1) <<< 8);
      second_square = 50'(moment0) <<< 14;
      second_input = 50'sd1;
    end else if (shift_four) begin
      first_spread = ~(46'(moment0) <<< 4);
      first_input = 46'sd1;
      second_spread = ~(50'(moment1) <<< 5);
      second_square = 50'(moment0) <<< 8;
      second_input = 50'sd1;
    end else if (shift_three) begin
      first_spread = ~(46'(moment0) <<< 3);
      first_input = 46'sd1;
      second_spread = ~(50'(moment1) <<< 4);
      second_square = 50'(moment0) <<< 6;
      second_input = 50'sd1;
    end else begin
      first_spread = 46'(moment0) * 46'(FIT_LANES);
      first_input = 46'(group_first);
      second_spread = 50'(moment1) * 50'(2 * FIT_LANES);
      second_square = 50'(moment0) * 50'(FIT_LANES * FIT_LANES);
      second_input = 50'(group_second);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      shift_seven <= 1'b0;
      shift_four <= 1'b0;
      shift_three <= 1'b0;
      moments_ready <= 1'b0;
    end else begin
      shift_seven <= group_final & ~pass_weighted;
      shift_four <= group_final & pass_weighted;
      shift_three <= shift_four;
      moments_ready <= shift_seven | shift_three;
    end
  end

  // A shift leaves S0 as it is, so it has a gate of its own.
  logic moment0_enable;
  logic moment0_clk;

  assign moment0_enable = start_read || (group_valid && !shifting) || rst;

  bsm_clock_gate u_moment0_gate (
    .clk(clk),
    .enable(moment0_enable),
    .test_enable(scan_en),
    .gated_clk(moment0_clk)
  );

  always_ff @(posedge moment0_clk) begin
    if (rst) begin
      moment0 <= '0;
    end else if (start_read) begin
      moment0 <= '0;
    end else begin
      moment0 <= moment0 + 42'(group_charge);
    end
  end

  logic moment_enable;
  logic moment_clk;

  assign moment_enable = start_read || group_valid || shifting || rst;

  bsm_clock_gate u_moment_gate (
    .clk(clk),
    .enable(moment_enable),
    .test_enable(scan_en),
    .gated_clk(moment_clk)
  );

  always_ff @(posedge moment_clk) begin
    if (rst) begin
      moment1 <= '0;
      moment2 <= '0;
    end else if (start_read) begin
      moment1 <= '0;
      moment2 <= '0;
    end else begin
      moment1 <= moment1 + first_spread + first_input;
      moment2 <= moment2 + second_spread + second_square + second_input;
    end
  end

  // MOMENT CHECKS
  // S0 is complete a cycle or more before the moments are, so its compares with the
  // threshold are taken in parts into registers and joined by a few gates where used.
  logic s0_negative;
  logic s0_nonzero;
  logic s0_above_32;
  logic on_upper_greater;
  logic on_upper_equal;
  logic on_lower_at_least;
  logic threshold_top;
  logic low_upper_less;
  logic low_upper_equal;
  logic low_lower_less;
  logic beam_on;
  logic charge_positive;
  logic charge_low;

  always_ff @(posedge clk) begin
    if (rst) begin
      s0_negative <= 1'b0;
      s0_nonzero <= 1'b0;
      s0_above_32 <= 1'b0;
      on_upper_greater <= 1'b0;
      on_upper_equal <= 1'b0;
      on_lower_at_least <= 1'b0;
      threshold_top <= 1'b0;
      low_upper_less <= 1'b0;
      low_upper_equal <= 1'b0;
      low_lower_less <= 1'b0;
    end else begin
      s0_negative <= moment0[41];
      s0_nonzero <= moment0[40:0] != 41'd0;
      s0_above_32 <= moment0[40:32] != 9'd0;
      on_upper_greater <= moment0[31:16] > threshold[31:16];
      on_upper_equal <= moment0[31:16] == threshold[31:16];
      on_lower_at_least <= moment0[15:0] >= threshold[15:0];
      threshold_top <= threshold[31];
      low_upper_less <= moment0[40:26] < threshold[30:16];
      low_upper_equal <= moment0[40:26] == threshold[30:16];
      low_lower_less <= moment0[25:10] < threshold[15:0];
    end
  end

  // beam_on is S0 >= threshold, charge_low is S0 <= 0 or S0 < threshold 2^10.
  // A weighted pass keeps about 0.7 of a beam's charge, so a window is empty below a quarter
  // of the threshold in weight units, which a split beam reaches and a normal one never does.
  assign beam_on = ~s0_negative & (s0_above_32 | on_upper_greater | (on_upper_equal & on_lower_at_least));
  assign charge_positive = ~s0_negative & s0_nonzero;
  assign charge_low = ~charge_positive | threshold_top | low_upper_less | (low_upper_equal & low_lower_less);

  // NUMERATORS
  // The divider takes magnitudes and gives its quotients the signs of the moments.
  logic        first_negative;
  logic        second_negative;
  logic [45:0] first_bits;
  logic [49:0] second_bits;

  assign first_negative = moment1[45];
  assign second_negative = moment2[49];
  assign first_bits = first_negative ? 46'(-moment1) : 46'(moment1);
  assign second_bits = second_negative ? 50'(-moment2) : 50'(moment2);

  // ARITHMETIC UNITS
  logic               divide_start;
  logic [3:0]         divide_digits;
  logic               divide_negative_a;
  logic [41:0]        divide_high_a;
  logic [25:0]        divide_low_a;
  logic               divide_negative_b;
  logic [41:0]        divide_high_b;
  logic [25:0]        divide_low_b;
  logic [41:0]        divide_divisor;
  logic               divide_done;
  logic signed [26:0] quotient_a;
  logic signed [26:0] quotient_b;
  logic               saturated_a;
  logic               saturated_b;

  bsm_fit_divider u_divider (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .start(divide_start),
    .digits(divide_digits),
    .negative_a(divide_negative_a),
    .high_a(divide_high_a),
    .low_a(divide_low_a),
    .negative_b(divide_negative_b),
    .high_b(divide_high_b),
    .low_b(divide_low_b),
    .divisor(divide_divisor),
    .step(divide_step),
    .step_digit(divide_step_digit),
    .done(divide_done),
    .quotient_a(quotient_a),
    .quotient_b(quotient_b),
    .saturated_a(saturated_a),
    .saturated_b(saturated_b)
  );

  logic        root_start;
  logic [39:0] root_radicand;
  logic        root_done;
  logic [19:0] root_value;

  bsm_fit_root u_root (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .start(root_start),
    .radicand(root_radicand),
    .done(root_done),
    .root(root_value)
  );

  logic               multiply_issue;
  logic               multiply_combine;
  logic signed [26:0] multiply_a;
  logic signed [18:0] multiply_b;
  logic signed [53:0] product;

  bsm_fit_multiplier u_multiplier (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .issue(multiply_issue),
    .combine(multiply_combine),
    .a(multiply_a),
    .b(multiply_b),
    .product(product)
  );

  logic [15:0] cut_gain;
  logic [15:0] cut_step;
  logic signed [29:0] measured;        // measured variance, Q.16
  logic               measured_big;    // the square alone exceeds any second moment

  bsm_fit_cut_rom u_cut_rom (
    .index(measured[23:18]),
    .gain(cut_gain),
    .step(cut_step)
  );

  // FIT REGISTERS
  logic signed [26:0] mean_w;          // Q7.11 after pass 1, Q10.16 after a weighted pass
  logic signed [26:0] second_w;
  logic signed [27:0] offset_w;        // weighted mean from the window centre, Q.16
  logic [31:0]        variance;        // weight width squared, Q16.16
  logic [15:0]        gain_base;
  logic [15:0]        gain;            // cut correction, Q2.14
  logic [25:0]        corrected;       // weighted variance after the cut correction, Q.16
  logic signed [28:0] weighted_mean;   // Q8.16
  logic signed [26:0] offset;
  logic [21:0]        ratio;           // true over weight variance, Q6.16

  logic [5:0]         variance_less;   // upper bits of the weight variance less one
  logic [31:0]        spread;          // weight variance less the corrected variance
  logic               spread_ready;    // spread above zero
  logic signed [29:0] window_sum;      // rounded window mean before the limit, Q8.16
  logic [15:0]        cut_mean_q8;     // rounded window mean, Q8.8

  // The window mean is taken about window_shift strips below the centre, so the offset
  // adds half a strip less that shift.
  logic signed [27:0] window_offset;

  assign window_offset = $signed({12'd0 - 12'(window_shift), 16'h8000});

  // The weighted mean from the window centre and the rounded window mean follow the
  // quotient through registers, which settle while the square of the mean is formed.
  assign window_sum = $signed({6'h00, centre, 16'h0000}) + 30'(offset_w) + 30'sd128;

  always_ff @(posedge clk) begin
    if (rst) begin
      offset_w <= '0;
      cut_mean_q8 <= '0;
      variance_less <= '0;
    end else begin
      offset_w <= 28'(mean_w) + window_offset;
      cut_mean_q8 <= window_sum[29] ? 16'h0000 : ((window_sum[29:8] > 22'd65535) ? 16'hFFFF : window_sum[23:8]);
      variance_less <= variance[31:26] - 6'd1;
    end
  end

  // DERIVED VALUES
  logic [27:0]        square;
  logic               square_big;
  logic               measured_positive;
  logic [31:0]        seed_variance;
  logic signed [28:0] seed_mean;
  logic [15:0]        seed_mean_q8;
  logic [15:0]        gain_now;
  logic [26:0]        spread_lower;
  logic [5:0]         spread_upper;
  logic [31:0]        new_variance;
  logic signed [33:0] output_variance;
  logic signed [29:0] new_mean;
  logic [15:0]        new_mean_q8;
  logic signed [26:0] offset_operand;
  logic signed [29:0] offset_full;
  logic [16:0]        rounded_width;

  // The second moment is below 2^26, so a square of 2^28 or more can only give a
  // variance that is not positive, and the difference is kept in 30 bits.
  assign square = pass_weighted ? product[43:16] : product[45:18];
  assign square_big = pass_weighted ? (product[53:44] != 10'd0) : (product[53:46] != 8'd0);
  assign measured_positive = ~measured_big & ~measured[29] & (measured[28:0] != 29'd0);
  assign seed_variance = measured_positive ? {measured[19:0], 12'h000} : product[31:0];
  assign seed_mean = (29'sd128 <<< 11) + 29'sd1024 + 29'(mean_w) + 29'sd4;
  assign seed_mean_q8 = seed_mean[28] ? 16'h0000 : ((seed_mean[28:3] > 26'd65535) ? 16'hFFFF : seed_mean[18:3]);
  assign gain_now = gain_base + product[31:16];
  assign spread_lower = {1'b0, variance[25:0]} - {1'b0, product[39:14]};
  assign spread_upper = spread_lower[26] ? variance_less : variance[31:26];
  assign new_variance = product[47:16];
  assign output_variance = $signed({2'b00, new_variance}) - SHEPPARD;
  assign new_mean = 30'(weighted_mean) + 30'(product >>> 16) + 30'sd128;
  assign new_mean_q8 = new_mean[29] ? 16'h0000 : ((new_mean[29:8] > 22'd65535) ? 16'hFFFF : new_mean[23:8]);
  assign offset_operand = (offset_w > 28'(OPERAND_MAX)) ? OPERAND_MAX : ((offset_w < 28'(OPERAND_MIN)) ? OPERAND_MIN : offset_w[26:0]);
  assign offset_full = 30'(weighted_mean) - $signed({6'h00, mean_q8, 8'h00});
  assign rounded_width = ({1'b0, root_value[19:4]} + {16'h0000, root_value[3]});

  // OPERAND SELECTION
  always_comb begin
    divide_start = 1'b0;
    divide_digits = 4'd13;
    divide_negative_a = first_negative;
    divide_high_a = 42'(first_bits >> 10);
    divide_low_a = {first_bits[9:0], 16'h0000};
    divide_negative_b = second_negative;
    divide_high_b = 42'(second_bits >> 10);
    divide_low_b = {second_bits[9:0], 16'h0000};
    divide_divisor = moment0;
    root_start = 1'b0;
    root_radicand = {new_variance, 8'h00};
    multiply_issue = 1'b0;
    multiply_combine = 1'b0;
    multiply_a = quotient_a;
    multiply_b = 19'(quotient_a);
    start_read = 1'b0;
    start_group = top_group;
    start_count = 8'(WINDOW_GROUPS) + 8'(extra_group);
    argument_clear = 1'b0;
    argument_build = 1'b0;
    case (state)
      IDLE: begin
        start_read = begin_frame;
        start_group = 7'(FRAME_GROUPS - 1);
        start_count = 8'(FRAME_GROUPS);
      end
      DRAIN: begin
        if (moments_ready) begin
          if (!pass_weighted) begin
            divide_start = beam_on & charge_positive;
            divide_digits = 4'd9;
            divide_high_a = 42'(first_bits >> 7);
            divide_low_a = {first_bits[6:0], 19'h00000};
            divide_high_b = 42'(second_bits >> 14);
            divide_low_b = {second_bits[13:0], 12'h000};
          end else begin
            divide_start = ~charge_low;
          end
        end
      end
      SEED_DIVIDE: begin
        multiply_issue = divide_done;
      end
      SEED_SQUARE: begin
        multiply_issue = 1'b1;
        multiply_a = $signed({11'h000, start_width});
        multiply_b = $signed({3'b000, start_width});
      end
      SEED_SELECT: begin
        root_start = 1'b1;
        root_radicand = {seed_variance, 8'h00};
      end
      ROOT_WAIT: begin
        divide_start = root_done & ~pass_final;
        divide_digits = 4'd8;
        divide_negative_a = 1'b0;
        divide_high_a = 42'd1024;
        divide_low_a = '0;
        divide_negative_b = 1'b0;
        divide_high_b = '0;
        divide_low_b = '0;
        divide_divisor = 42'(root_value);
        argument_clear = 1'b1;
      end
      RECIPROCAL: begin
        start_read = divide_done;
        argument_build = 1'b1;
      end
      WEIGHT_DIVIDE: begin
        multiply_issue = divide_done;
        multiply_b = 19'(quotient_a >>> 16);
      end
      WEIGHT_SQUARE_WAIT: begin
        multiply_issue = ~wait_second;
        multiply_combine = 1'b1;
        multiply_a = mean_w;
        multiply_b = $signed({3'b000, mean_w[15:0]});
      end
      WEIGHT_CHECK: begin
        multiply_issue = 1'b1;
        multiply_a = $signed({11'h000, cut_step});
        multiply_b = $signed({3'b000, measured[17:2]});
      end
      WEIGHT_GAIN: begin
        multiply_issue = 1'b1;
        multiply_a = 27'(measured);
        multiply_b = $signed({3'b000, gain_now});
      end
      WEIGHT_OFFSET: begin
        multiply_issue = 1'b1;
        multiply_a = offset_operand;
        multiply_b = $signed({3'b000, gain});
      end
      WEIGHT_SPREAD: begin
        divide_start = spread_ready;
        divide_digits = 4'd11;
        divide_negative_a = 1'b0;
        divide_high_a = 42'(corrected >> 6);
        divide_low_a = {corrected[5:0], 20'h00000};
        divide_negative_b = 1'b0;
        divide_high_b = '0;
        divide_low_b = '0;
        divide_divisor = 42'(spread);
      end
      WEIGHT_RATIO: begin
        multiply_issue = divide_done & ~saturated_a;
        multiply_a = $signed({1'b0, corrected});
        multiply_b = $signed({13'h0000, quotient_a[21:16]}) + 19'sd1;
      end
      WEIGHT_SCALE: begin
        multiply_issue = 1'b1;
        multiply_combine = 1'b1;
        multiply_a = $signed({1'b0, corrected});
        multiply_b = $signed({3'b000, ratio[15:0]});
      end
      WEIGHT_MEAN: begin
        multiply_issue = 1'b1;
        multiply_a = offset;
        multiply_b = $signed({13'h0000, ratio[21:16]});
      end
      WEIGHT_MEAN_LOW: begin
        multiply_issue = 1'b1;
        multiply_combine = 1'b1;
        multiply_a = offset;
        multiply_b = $signed({3'b000, ratio[15:0]});
      end
      WEIGHT_VARIANCE: begin
        root_start = 1'b1;
        if (pass_final) begin
          root_radicand = output_variance[33] ? 40'h0000000000 : {output_variance[31:0], 8'h00};
        end
      end
      default: begin
      end
    endcase
  end

  // RESULT SELECTION
  logic        cut_end;          // measured variance beyond the cut table
  logic        finish;           // the fit ends with a result in this cycle
  logic [15:0] result_mean;
  logic [15:0] result_width;
  logic [2:0]  result_flags;

  assign cut_end = (measured[28:24] != 5'd0) || (measured[23:18] >= CUT_LAST);

  always_comb begin
    finish = 1'b0;
    result_mean = cut_mean_q8;
    result_width = 16'hFFFF;
    result_flags = 3'b011;
    case (state)
      DRAIN: begin
        result_mean = '0;
        result_width = '0;
        result_flags = 3'b101;
        if (moments_ready) begin
          if (!pass_weighted) begin
            finish = ~beam_on | ~charge_positive;
            if (!beam_on) begin
              result_flags = 3'b000;
            end
          end else begin
            finish = charge_low;
          end
        end
      end
      ROOT_WAIT: begin
        finish = root_done & pass_final;
        result_mean = mean_q8;
        result_width = rounded_width[16] ? 16'hFFFF : rounded_width[15:0];
        result_flags = 3'b001;
      end
      WEIGHT_CHECK: begin
        finish = ~measured_positive | cut_end;
        if (!measured_positive) begin
          result_mean = '0;
          result_width = '0;
          result_flags = 3'b101;
        end
      end
      WEIGHT_SPREAD: begin
        finish = ~spread_ready;
      end
      WEIGHT_RATIO: begin
        finish = divide_done & saturated_a;
      end
      default: begin
      end
    endcase
  end

  // SEQUENCE
  always_ff @(posedge clk) begin
    if (rst) begin
      state <= IDLE;
      wait_second <= 1'b0;
      wait_third <= 1'b0;
      read_bank <= 1'b0;
      pass_weighted <= 1'b0;
      pass_final <= 1'b0;
      fit_valid <= 1'b0;
    end else begin
      fit_valid <= finish;
      case (state)

        // PASS 1
        IDLE: begin
          if (begin_frame) begin
            state <= DRAIN;
            read_bank <= begin_bank;
            pass_weighted <= 1'b0;
            pass_final <= 1'b0;
          end
        end

        DRAIN: begin
          if (moments_ready) begin
            if (finish) begin
              state <= IDLE;
            end else if (!pass_weighted) begin
              state <= SEED_DIVIDE;
            end else begin
              state <= WEIGHT_DIVIDE;
            end
          end
        end

        // SEED FROM PASS 1
        SEED_DIVIDE: begin
          if (divide_done) begin
            state <= SEED_SQUARE;
          end
        end

        SEED_SQUARE: begin
          state <= SEED_WAIT;
        end

        SEED_WAIT: begin
          state <= SEED_VARIANCE;
        end

        SEED_VARIANCE: begin
          state <= SEED_SELECT;
        end

        SEED_SELECT: begin
          state <= ROOT_WAIT;
        end

        // WEIGHT WIDTH AND ITS RECIPROCAL
        ROOT_WAIT: begin
          if (root_done) begin
            if (pass_final) begin
              state <= IDLE;
            end else begin
              state <= RECIPROCAL;
            end
          end
        end

        RECIPROCAL: begin
          if (divide_done) begin
            state <= DRAIN;
            pass_final <= pass_weighted;
            pass_weighted <= 1'b1;
          end
        end

        // WEIGHTED PASS
        WEIGHT_DIVIDE: begin
          if (divide_done) begin
            state <= WEIGHT_SQUARE_WAIT;
            wait_second <= 1'b0;
            wait_third <= 1'b0;
          end
        end

        WEIGHT_SQUARE_WAIT: begin
          wait_second <= 1'b1;
          wait_third <= wait_second;
          if (wait_third) begin
            state <= WEIGHT_MEASURE;
          end
        end

        WEIGHT_MEASURE: begin
          state <= WEIGHT_CHECK;
        end

        WEIGHT_CHECK: begin
          wait_second <= 1'b0;
          if (finish) begin
            state <= IDLE;
          end else begin
            state <= WEIGHT_STEP_WAIT;
          end
        end

        WEIGHT_STEP_WAIT: begin
          wait_second <= 1'b1;
          if (wait_second) begin
            state <= WEIGHT_GAIN;
          end
        end

        WEIGHT_GAIN: begin
          state <= WEIGHT_OFFSET;
        end

        WEIGHT_OFFSET: begin
          state <= WEIGHT_CORRECT_WAIT;
        end

        WEIGHT_CORRECT_WAIT: begin
          state <= WEIGHT_CORRECT;
        end

        WEIGHT_CORRECT: begin
          state <= WEIGHT_SPREAD;
        end

        WEIGHT_SPREAD: begin
          if (!spread_ready) begin
            state <= IDLE;
          end else begin
            state <= WEIGHT_RATIO;
          end
        end

        // WEIGHT REMOVAL
        WEIGHT_RATIO: begin
          if (divide_done) begin
            if (saturated_a) begin
              state <= IDLE;
            end else begin
              state <= WEIGHT_SCALE;
            end
          end
        end

        WEIGHT_SCALE: begin
          state <= WEIGHT_MEAN;
        end

        WEIGHT_MEAN: begin
          state <= WEIGHT_MEAN_LOW;
        end

        WEIGHT_MEAN_LOW: begin
          state <= WEIGHT_VARIANCE;
        end

        // The root starts here and the mean follows two cycles later, while it runs.
        WEIGHT_VARIANCE: begin
          state <= WEIGHT_MEAN_WAIT;
        end

        WEIGHT_MEAN_WAIT: begin
          state <= WEIGHT_NEW_MEAN;
        end

        WEIGHT_NEW_MEAN: begin
          state <= ROOT_WAIT;
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // RESULT REGISTERS
  logic result_enable;
  logic result_clk;

  assign result_enable = finish || rst;

  bsm_clock_gate u_result_gate (
    .clk(clk),
    .enable(result_enable),
    .test_enable(scan_en),
    .gated_clk(result_clk)
  );

  always_ff @(posedge result_clk) begin
    if (rst) begin
      fit_mean <= '0;
      fit_width <= '0;
      fit_flags <= '0;
    end else begin
      fit_mean <= result_mean;
      fit_width <= result_width;
      fit_flags <= result_flags;
    end
  end

  // PASS CENTRE
  logic centre_enable;
  logic centre_clk;

  assign centre_enable = begin_frame || (state == RECIPROCAL && divide_done) || rst;

  bsm_clock_gate u_centre_gate (
    .clk(clk),
    .enable(centre_enable),
    .test_enable(scan_en),
    .gated_clk(centre_clk)
  );

  always_ff @(posedge centre_clk) begin
    if (rst) begin
      centre <= '0;
    end else if (begin_frame) begin
      centre <= 8'd128;
    end else begin
      centre <= 8'(first_group) * 8'(FIT_LANES) + 8'(window_shift) + 8'd24;
    end
  end

  // RECIPROCAL WIDTH
  logic reciprocal_enable;
  logic reciprocal_clk;

  assign reciprocal_enable = (state == RECIPROCAL && divide_done) || rst;

  bsm_clock_gate u_reciprocal_gate (
    .clk(clk),
    .enable(reciprocal_enable),
    .test_enable(scan_en),
    .gated_clk(reciprocal_clk)
  );

  always_ff @(posedge reciprocal_clk) begin
    if (rst) begin
      reciprocal <= '0;
    end else begin
      reciprocal <= quotient_a[15:0];
    end
  end

  // WEIGHT CENTRE
  logic mean_enable;
  logic mean_clk;

  assign mean_enable = (state == SEED_SELECT) || (state == WEIGHT_NEW_MEAN) || rst;

  bsm_clock_gate u_mean_gate (
    .clk(clk),
    .enable(mean_enable),
    .test_enable(scan_en),
    .gated_clk(mean_clk)
  );

  always_ff @(posedge mean_clk) begin
    if (rst) begin
      mean_q8 <= '0;
    end else if (state == SEED_SELECT) begin
      mean_q8 <= seed_mean_q8;
    end else begin
      mean_q8 <= new_mean_q8;
    end
  end

  // WEIGHT VARIANCE
  logic variance_enable;
  logic variance_clk;

  assign variance_enable = (state == SEED_SELECT) || (state == WEIGHT_VARIANCE) || rst;

  bsm_clock_gate u_variance_gate (
    .clk(clk),
    .enable(variance_enable),
    .test_enable(scan_en),
    .gated_clk(variance_clk)
  );

  always_ff @(posedge variance_clk) begin
    if (rst) begin
      variance <= '0;
    end else if (state == SEED_SELECT) begin
      variance <= seed_variance;
    end else begin
      variance <= new_variance;
    end
  end

  // MOMENT QUOTIENTS
  logic quotient_enable;
  logic quotient_clk;

  assign quotient_enable = ((state == SEED_DIVIDE || state == WEIGHT_DIVIDE) && divide_done) || rst;

  bsm_clock_gate u_quotient_gate (
    .clk(clk),
    .enable(quotient_enable),
    .test_enable(scan_en),
    .gated_clk(quotient_clk)
  );

  always_ff @(posedge quotient_clk) begin
    if (rst) begin
      mean_w <= '0;
      second_w <= '0;
    end else begin
      mean_w <= quotient_a;
      second_w <= quotient_b;
    end
  end

  // MEASURED VARIANCE
  logic measured_enable;
  logic measured_clk;

  assign measured_enable = (state == SEED_VARIANCE) || (state == WEIGHT_MEASURE) || rst;

  bsm_clock_gate u_measured_gate (
    .clk(clk),
    .enable(measured_enable),
    .test_enable(scan_en),
    .gated_clk(measured_clk)
  );

  always_ff @(posedge measured_clk) begin
    if (rst) begin
      measured <= '0;
      measured_big <= 1'b0;
    end else begin
      measured <= 30'(second_w) - $signed({2'b00, square});
      measured_big <= square_big;
    end
  end

  // CUT GAIN
  logic gain_base_enable;
  logic gain_base_clk;

  assign gain_base_enable = (state == WEIGHT_CHECK) || rst;

  bsm_clock_gate u_gain_base_gate (
    .clk(clk),
    .enable(gain_base_enable),
    .test_enable(scan_en),
    .gated_clk(gain_base_clk)
  );

  always_ff @(posedge gain_base_clk) begin
    if (rst) begin
      gain_base <= '0;
    end else begin
      gain_base <= cut_gain;
    end
  end

  logic gain_enable;
  logic gain_clk;

  assign gain_enable = (state == WEIGHT_GAIN) || rst;

  bsm_clock_gate u_gain_gate (
    .clk(clk),
    .enable(gain_enable),
    .test_enable(scan_en),
    .gated_clk(gain_clk)
  );

  always_ff @(posedge gain_clk) begin
    if (rst) begin
      gain <= '0;
    end else begin
      gain <= gain_now;
    end
  end

  // CORRECTED VARIANCE AND SPREAD
  // The spread is cut after bit 25, and the upper bits less one wait in a register.
  logic correction_enable;
  logic correction_clk;

  assign correction_enable = (state == WEIGHT_CORRECT) || rst;

  bsm_clock_gate u_correction_gate (
    .clk(clk),
    .enable(correction_enable),
    .test_enable(scan_en),
    .gated_clk(correction_clk)
  );

  always_ff @(posedge correction_clk) begin
    if (rst) begin
      corrected <= '0;
      spread <= '0;
      spread_ready <= 1'b0;
    end else begin
      corrected <= product[39:14];
      spread <= {spread_upper, spread_lower[25:0]};
      spread_ready <= ~(spread_lower[26] & (variance[31:26] == 6'd0)) & ({spread_upper, spread_lower[25:0]} != 32'd0);
    end
  end

  // WEIGHTED MEAN
  logic weighted_mean_enable;
  logic weighted_mean_clk;

  assign weighted_mean_enable = (state == WEIGHT_SPREAD) || rst;

  bsm_clock_gate u_weighted_mean_gate (
    .clk(clk),
    .enable(weighted_mean_enable),
    .test_enable(scan_en),
    .gated_clk(weighted_mean_clk)
  );

  always_ff @(posedge weighted_mean_clk) begin
    if (rst) begin
      weighted_mean <= '0;
    end else begin
      weighted_mean <= $signed({5'h00, centre, 16'h0000}) + 29'(product >>> 14);
    end
  end

  // WEIGHT REMOVAL
  logic offset_enable;
  logic offset_clk;

  assign offset_enable = (state == WEIGHT_RATIO) || rst;

  bsm_clock_gate u_offset_gate (
    .clk(clk),
    .enable(offset_enable),
    .test_enable(scan_en),
    .gated_clk(offset_clk)
  );

  always_ff @(posedge offset_clk) begin
    if (rst) begin
      offset <= '0;
    end else begin
      offset <= (offset_full > 30'(OPERAND_MAX)) ? OPERAND_MAX : ((offset_full < 30'(OPERAND_MIN)) ? OPERAND_MIN : offset_full[26:0]);
    end
  end

  logic ratio_enable;
  logic ratio_clk;

  assign ratio_enable = (state == WEIGHT_RATIO && divide_done && !saturated_a) || rst;

  bsm_clock_gate u_ratio_gate (
    .clk(clk),
    .enable(ratio_enable),
    .test_enable(scan_en),
    .gated_clk(ratio_clk)
  );

  always_ff @(posedge ratio_clk) begin
    if (rst) begin
      ratio <= '0;
    end else begin
      ratio <= quotient_a[21:0];
    end
  end

endmodule
