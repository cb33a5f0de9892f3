// One fit lane: Gaussian weight of its strip and the weighted charge w*q.
module bsm_fit_lane #(
  parameter int LANE = 0
) (
  input  logic               clk,
  input  logic               rst,
  input  logic               scan_en,

  // READ REQUEST
  input  logic               request,
  input  logic [3:0]         request_delay,     // request of one to four cycles before
  input  logic [7:0]         request_strip,     // first strip of the group

  // PASS SETTINGS
  input  logic               weighted,
  input  logic [7:0]         centre,
  input  logic [15:0]        reciprocal,        // Q2.14 inverse weight width
  input  logic signed [31:0] argument,          // weight argument of lane 0 at this group

  // STRIP DATA, THREE CYCLES AFTER THE REQUEST
  input  logic signed [23:0] strip_data,

  // WEIGHTED CHARGE, FIVE CYCLES AFTER THE REQUEST
  output logic signed [35:0] charge
);

  localparam int WEIGHT_ENTRIES = 136;

  // Each stage loads only when a request reaches it, so between groups the charge
  // holds its last value, which the engine's group sums never take.

  // STAGE 1: WEIGHT ARGUMENT
  // The argument (256 x + 128 - mean) / width steps by a constant from group to group,
  // so the engine keeps it for lane 0 and each lane adds its own offset. The offset has
  // eight zero bits, and its sum is cut after bit 16: the lower part is added here and
  // the upper part with the carry in the next stage.
  logic        [8:0]  strip;
  logic signed [9:0]  offset_strip;
  logic               in_window;
  logic        [18:0] lane_offset;
  logic        [9:0]  lower_sum;

  assign strip = {1'b0, request_strip} + 9'(LANE);
  assign offset_strip = $signed({1'b0, strip}) - $signed({2'b00, centre});
  assign in_window = ~strip[8] & (~weighted | (offset_strip >= -10'sd24 && offset_strip < 10'sd24));
  assign lane_offset = 19'(LANE) * {3'b000, reciprocal};
  assign lower_sum = {1'b0, argument[16:8]} + {1'b0, lane_offset[8:0]};

  logic        [14:0] upper_1;
  logic        [9:0]  upper_offset_1;
  logic               carry_1;
  logic               lower_zero_1;
  logic               in_window_1;
  logic               unit_1;
  logic               stage1_enable;
  logic               stage1_clk;

  assign stage1_enable = request || rst;

  bsm_clock_gate u_stage1_gate (
    .clk(clk),
    .enable(stage1_enable),
    .test_enable(scan_en),
    .gated_clk(stage1_clk)
  );

  always_ff @(posedge stage1_clk) begin
    if (rst) begin
      upper_1 <= '0;
      upper_offset_1 <= '0;
      carry_1 <= 1'b0;
      lower_zero_1 <= 1'b0;
      in_window_1 <= 1'b0;
      unit_1 <= 1'b0;
    end else begin
      upper_1 <= argument[31:17];
      upper_offset_1 <= lane_offset[18:9];
      carry_1 <= lower_sum[9];
      lower_zero_1 <= (lower_sum[8:0] == 9'd0) & (argument[7:0] == 8'd0);
      in_window_1 <= in_window;
      unit_1 <= ~weighted;
    end
  end

  // STAGE 2: WEIGHT INDEX
  // The index is the magnitude of the argument over 2^17. A negative argument gives
  // the complement of its upper bits, plus one when its lower 17 bits are zero.
  logic [14:0] upper;
  logic        negative;
  logic [14:0] upper_magnitude;
  logic [8:0]  index_low;
  logic        too_far;

  assign upper = upper_1 + 15'(upper_offset_1) + 15'(carry_1);
  assign negative = upper[14];
  assign upper_magnitude = negative ? ~upper : upper;
  assign index_low = {1'b0, upper_magnitude[7:0]} + 9'(negative & lower_zero_1);
  assign too_far = (upper_magnitude[14:8] != 7'd0) | (index_low >= 9'(WEIGHT_ENTRIES));

  logic       zero_2;
  logic       unit_2;
  logic [7:0] index_2;
  logic       stage2_enable;
  logic       stage2_clk;

  assign stage2_enable = request_delay[0] || rst;

  bsm_clock_gate u_stage2_gate (
    .clk(clk),
    .enable(stage2_enable),
    .test_enable(scan_en),
    .gated_clk(stage2_clk)
  );

  always_ff @(posedge stage2_clk) begin
    if (rst) begin
      zero_2 <= 1'b1;
      unit_2 <= 1'b0;
      index_2 <= '0;
    end else begin
      zero_2 <= ~in_window_1 | (~unit_1 & too_far);
      unit_2 <= unit_1;
      index_2 <= index_low[7:0];
    end
  end

  // STAGE 3: WEIGHT LOOKUP
  logic [11:0] table_weight;

  bsm_fit_weight_rom u_weight_rom (
    .index(index_2),
    .weight(table_weight)
  );

  logic [11:0] weight_3;
  logic        zero_3;
  logic        stage3_enable;
  logic        stage3_clk;

  assign stage3_enable = request_delay[1] || rst;

  bsm_clock_gate u_stage3_gate (
    .clk(clk),
    .enable(stage3_enable),
    .test_enable(scan_en),
    .gated_clk(stage3_clk)
  );

  always_ff @(posedge stage3_clk) begin
    if (rst) begin
      weight_3 <= '0;
      zero_3 <= 1'b1;
    end else begin
      weight_3 <= zero_2 ? 12'h000 : (unit_2 ? 12'h001 : table_weight);
      zero_3 <= zero_2;
    end
  end

  // STAGE 4: STRIP CAPTURE
  // Strips outside the window are forced to zero as well as their weight, so that
  // unwritten buffer words never reach the sums.
  logic        [11:0] weight_4;
  logic signed [23:0] charge_4;
  logic               stage4_enable;
  logic               stage4_clk;

  assign stage4_enable = request_delay[2] || rst;

  bsm_clock_gate u_stage4_gate (
    .clk(clk),
    .enable(stage4_enable),
    .test_enable(scan_en),
    .gated_clk(stage4_clk)
  );

  always_ff @(posedge stage4_clk) begin
    if (rst) begin
      weight_4 <= '0;
      charge_4 <= '0;
    end else begin
      weight_4 <= weight_3;
      charge_4 <= zero_3 ? 24'sh000000 : strip_data;
    end
  end

  // STAGE 5: WEIGHTED CHARGE
  logic stage5_enable;
  logic stage5_clk;

  assign stage5_enable = request_delay[3] || rst;

  bsm_clock_gate u_stage5_gate (
    .clk(clk),
    .enable(stage5_enable),
    .test_enable(scan_en),
    .gated_clk(stage5_clk)
  );

  always_ff @(posedge stage5_clk) begin
    if (rst) begin
      charge <= '0;
    end else begin
      charge <= 36'(charge_4 * $signed({1'b0, weight_4}));
    end
  end

endmodule
