// One fit lane: Gaussian weight of its strip and the weighted charge w*q.
module bsm_fit_lane #(
  parameter int LANE = 0
) (
  input  logic               clk,
  input  logic               rst,

  // READ REQUEST
  input  logic               request,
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

  // STAGE 1: WEIGHT ARGUMENT
  // The argument (256 x + 128 - mean) / width steps by a constant from group to group,
  // so the engine keeps it for lane 0 and each lane adds its own offset.
  logic        [8:0]  strip;
  logic signed [9:0]  offset_strip;
  logic               in_window;

  assign strip = {1'b0, request_strip} + 9'(LANE);
  assign offset_strip = $signed({1'b0, strip}) - $signed({2'b00, centre});
  assign in_window = request & ~strip[8] & (~weighted | (offset_strip >= -10'sd24 && offset_strip < 10'sd24));

  logic signed [31:0] argument_1;
  logic               in_window_1;
  logic               unit_1;

  always_ff @(posedge clk) begin
    if (rst) begin
      argument_1 <= '0;
      in_window_1 <= 1'b0;
      unit_1 <= 1'b0;
    end else begin
      argument_1 <= argument + $signed(32'(LANE) * {8'h00, reciprocal, 8'h00});
      in_window_1 <= in_window;
      unit_1 <= ~weighted;
    end
  end

  // STAGE 2: WEIGHT INDEX
  logic [31:0] argument_magnitude;
  logic [14:0] argument_index;

  assign argument_magnitude = argument_1[31] ? 32'(-argument_1) : 32'(argument_1);
  assign argument_index = argument_magnitude[31:17];

  logic       zero_2;
  logic       unit_2;
  logic [7:0] index_2;

  always_ff @(posedge clk) begin
    if (rst) begin
      zero_2 <= 1'b1;
      unit_2 <= 1'b0;
      index_2 <= '0;
    end else begin
      zero_2 <= ~in_window_1 | (~unit_1 & (argument_index >= 15'(WEIGHT_ENTRIES)));
      unit_2 <= unit_1;
      index_2 <= argument_index[7:0];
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

  always_ff @(posedge clk) begin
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

  always_ff @(posedge clk) begin
    if (rst) begin
      weight_4 <= '0;
      charge_4 <= '0;
    end else begin
      weight_4 <= weight_3;
      charge_4 <= zero_3 ? 24'sh000000 : strip_data;
    end
  end

  // STAGE 5: WEIGHTED CHARGE
  always_ff @(posedge clk) begin
    if (rst) begin
      charge <= '0;
    end else begin
      charge <= 36'(charge_4 * $signed({1'b0, weight_4}));
    end
  end

endmodule
