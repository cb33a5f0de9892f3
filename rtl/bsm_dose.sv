// Frame dose from the two pad planes.
module bsm_dose (
  input  logic               clk,
  input  logic               rst,
  input  logic               scan_en,

  // PAD PLANE 0
  input  logic               pad0_valid,
  input  logic               pad0_first,
  input  logic               pad0_last,
  input  logic signed [23:0] pad0_data,

  // PAD PLANE 1
  input  logic               pad1_valid,
  input  logic               pad1_first,
  input  logic               pad1_last,
  input  logic signed [23:0] pad1_data,

  // FRAME DOSE
  output logic               dose_valid,
  output logic signed [32:0] dose_value
);

  // CARRY-SAVE ADDER
  function automatic logic [65:0] compress(input logic [32:0] first, input logic [32:0] second, input logic [32:0] third);
    logic [32:0] sum;
    logic [32:0] carry;
    sum = first ^ second ^ third;
    carry = ((first & second) | (first & third) | (second & third)) << 1;
    return {carry, sum};
  endfunction

  // FRAME ACCUMULATOR
  // Both planes add into one carry-save pair, so a sample costs two levels of
  // full adders and the only carry chain is the add at the frame end. Each pad
  // frame sum fits 32 bits, so their sum, taken modulo 2^33, is exact.
  logic        frame_start;
  logic [32:0] sample0;
  logic [32:0] sample1;
  logic [32:0] base_sum;
  logic [32:0] base_carry;
  logic [32:0] level1_sum;
  logic [32:0] level1_carry;
  logic [32:0] level2_sum;
  logic [32:0] level2_carry;
  logic [32:0] frame_sum;
  logic [32:0] frame_carry;

  assign frame_start = pad0_valid && pad0_first;
  assign sample0 = pad0_valid ? 33'(pad0_data) : 33'd0;
  assign sample1 = pad1_valid ? 33'(pad1_data) : 33'd0;
  assign base_sum = frame_start ? 33'd0 : frame_sum;
  assign base_carry = frame_start ? 33'd0 : frame_carry;
  assign {level1_carry, level1_sum} = compress(base_sum, base_carry, sample0);
  assign {level2_carry, level2_sum} = compress(level1_sum, level1_carry, sample1);

  // ACCUMULATOR GATE
  logic sum_enable;
  logic sum_clk;

  assign sum_enable = pad0_valid || pad1_valid || rst;

  bsm_clock_gate u_sum_gate (
    .clk(clk),
    .enable(sum_enable),
    .test_enable(scan_en),
    .gated_clk(sum_clk)
  );

  always_ff @(posedge sum_clk) begin
    if (rst) begin
      frame_sum <= '0;
      frame_carry <= '0;
    end else begin
      frame_sum <= level2_sum;
      frame_carry <= level2_carry;
    end
  end

  // PLANE PAIRING
  // A frame counts only if both planes start and end it in the same cycles.
  // Planes that have slipped apart give no dose until they start together.
  logic paired;
  logic start_mismatch;
  logic end_mismatch;
  logic both_last;
  logic frame_complete;

  assign start_mismatch = (pad0_valid && pad0_first) != (pad1_valid && pad1_first);
  assign end_mismatch = (pad0_valid && pad0_last) != (pad1_valid && pad1_last);
  assign both_last = pad0_valid && pad0_last && pad1_valid && pad1_last;

  always_ff @(posedge clk) begin
    if (rst) begin
      paired <= 1'b0;
      frame_complete <= 1'b0;
    end else begin
      if (start_mismatch || end_mismatch) begin
        paired <= 1'b0;
      end else if (frame_start) begin
        paired <= 1'b1;
      end
      frame_complete <= both_last && paired;
    end
  end

  // PAD ADD
  logic value_enable;
  logic value_clk;

  assign value_enable = frame_complete || rst;

  bsm_clock_gate u_value_gate (
    .clk(clk),
    .enable(value_enable),
    .test_enable(scan_en),
    .gated_clk(value_clk)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      dose_valid <= 1'b0;
    end else begin
      dose_valid <= frame_complete;
    end
  end

  always_ff @(posedge value_clk) begin
    if (rst) begin
      dose_value <= '0;
    end else begin
      dose_value <= frame_sum + frame_carry;
    end
  end

endmodule
