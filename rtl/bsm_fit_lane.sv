// One fit lane: Gaussian weight of its strip and the three moment terms w*q, w*q*r, w*q*r^2.
module bsm_fit_lane #(
  parameter int LANE = 0
) (
  input  logic               clk,
  input  logic               rst,

  // READ REQUEST
  input  logic               request,
  input  logic               request_last,
  input  logic [7:0]         request_strip,     // first strip of the group

  // PASS SETTINGS
  input  logic               weighted,
  input  logic [7:0]         centre,
  input  logic [15:0]        mean,              // Q8.8 weight centre
  input  logic [15:0]        reciprocal,        // Q2.14 inverse weight width

  // STRIP DATA, THREE CYCLES AFTER THE REQUEST
  input  logic signed [23:0] strip_data,

  // MOMENT TERMS
  output logic               term_last,
  output logic signed [39:0] term0,
  output logic signed [47:0] term1,
  output logic signed [55:0] term2
);

  localparam int WEIGHT_ENTRIES = 152;

  // STAGE 1: STRIP POSITION
  logic        [8:0]  strip;
  logic signed [9:0]  offset_strip;
  logic signed [17:0] offset;
  logic        [17:0] offset_magnitude;
  logic               in_window;

  assign strip = {1'b0, request_strip} + 9'(LANE);
  assign offset_strip = $signed({1'b0, strip}) - $signed({2'b00, centre});
  assign offset = $signed({1'b0, strip, 8'h80}) - $signed({2'b00, mean});
  assign offset_magnitude = offset[17] ? 18'(-offset) : 18'(offset);
  assign in_window = request & ~strip[8] & (~weighted | (offset_strip >= -10'sd24 && offset_strip < 10'sd24));

  logic               in_window_1;
  logic [14:0]        magnitude_1;
  logic signed [7:0]  position_1;
  logic               last_1;

  always_ff @(posedge clk) begin
    if (rst) begin
      in_window_1 <= 1'b0;
      magnitude_1 <= '0;
      position_1 <= '0;
      last_1 <= 1'b0;
    end else begin
      in_window_1 <= in_window;
      magnitude_1 <= (offset_magnitude > 18'h7FFF) ? 15'h7FFF : offset_magnitude[14:0];
      position_1 <= offset_strip[7:0];
      last_1 <= request & request_last;
    end
  end

  // STAGE 2: WEIGHT ARGUMENT PARTIAL PRODUCTS
  logic              in_window_2;
  logic [22:0]       argument_high_2;
  logic [22:0]       argument_low_2;
  logic signed [7:0] position_2;
  logic              last_2;

  always_ff @(posedge clk) begin
    if (rst) begin
      in_window_2 <= 1'b0;
      argument_high_2 <= '0;
      argument_low_2 <= '0;
      position_2 <= '0;
      last_2 <= 1'b0;
    end else begin
      in_window_2 <= in_window_1;
      argument_high_2 <= magnitude_1 * reciprocal[15:8];
      argument_low_2 <= magnitude_1 * reciprocal[7:0];
      position_2 <= position_1;
      last_2 <= last_1;
    end
  end

  // STAGE 3: WEIGHT INDEX
  logic [30:0] argument;
  logic [13:0] argument_index;

  assign argument = {argument_high_2, 8'h00} + {8'h00, argument_low_2};
  assign argument_index = argument[30:17];

  logic              zero_3;
  logic              unit_3;
  logic [7:0]        index_3;
  logic signed [7:0] position_3;
  logic              last_3;

  always_ff @(posedge clk) begin
    if (rst) begin
      zero_3 <= 1'b1;
      unit_3 <= 1'b0;
      index_3 <= '0;
      position_3 <= '0;
      last_3 <= 1'b0;
    end else begin
      zero_3 <= ~in_window_2 | (weighted & (argument_index >= 14'(WEIGHT_ENTRIES)));
      unit_3 <= ~weighted;
      index_3 <= argument_index[7:0];
      position_3 <= position_2;
      last_3 <= last_2;
    end
  end

  // STAGE 4: WEIGHT LOOKUP AND STRIP CAPTURE
  logic [15:0] table_weight;

  bsm_fit_weight_rom u_weight_rom (
    .index(index_3),
    .weight(table_weight)
  );

  logic [15:0]        weight_4;
  logic signed [23:0] charge_4;
  logic signed [7:0]  position_4;
  logic               last_4;

  // Strips outside the window are forced to zero as well as their weight, so that
  // unwritten buffer words never reach the sums.
  always_ff @(posedge clk) begin
    if (rst) begin
      weight_4 <= '0;
      charge_4 <= '0;
      position_4 <= '0;
      last_4 <= 1'b0;
    end else begin
      weight_4 <= zero_3 ? 16'h0000 : (unit_3 ? 16'h0001 : table_weight);
      charge_4 <= zero_3 ? 24'sh000000 : strip_data;
      position_4 <= position_3;
      last_4 <= last_3;
    end
  end

  // STAGE 5: WEIGHTED CHARGE PARTIAL PRODUCTS
  logic signed [31:0] charge_high_5;
  logic signed [31:0] charge_low_5;
  logic signed [7:0]  position_5;
  logic               last_5;

  always_ff @(posedge clk) begin
    if (rst) begin
      charge_high_5 <= '0;
      charge_low_5 <= '0;
      position_5 <= '0;
      last_5 <= 1'b0;
    end else begin
      charge_high_5 <= 32'(charge_4 * $signed({1'b0, weight_4[15:8]}));
      charge_low_5 <= 32'(charge_4 * $signed({1'b0, weight_4[7:0]}));
      position_5 <= position_4;
      last_5 <= last_4;
    end
  end

  // STAGE 6: WEIGHTED CHARGE
  logic signed [39:0] charge_6;
  logic signed [7:0]  position_6;
  logic               last_6;

  always_ff @(posedge clk) begin
    if (rst) begin
      charge_6 <= '0;
      position_6 <= '0;
      last_6 <= 1'b0;
    end else begin
      charge_6 <= (40'(charge_high_5) <<< 8) + 40'(charge_low_5);
      position_6 <= position_5;
      last_6 <= last_5;
    end
  end

  // STAGE 7: FIRST MOMENT TERM
  logic signed [39:0] charge_7;
  logic signed [47:0] moment_7;
  logic signed [7:0]  position_7;
  logic               last_7;

  always_ff @(posedge clk) begin
    if (rst) begin
      charge_7 <= '0;
      moment_7 <= '0;
      position_7 <= '0;
      last_7 <= 1'b0;
    end else begin
      charge_7 <= charge_6;
      moment_7 <= 48'(charge_6 * position_6);
      position_7 <= position_6;
      last_7 <= last_6;
    end
  end

  // STAGE 8: SECOND MOMENT TERM
  always_ff @(posedge clk) begin
    if (rst) begin
      term0 <= '0;
      term1 <= '0;
      term2 <= '0;
      term_last <= 1'b0;
    end else begin
      term0 <= charge_7;
      term1 <= moment_7;
      term2 <= 56'(moment_7 * position_7);
      term_last <= last_7;
    end
  end

endmodule
