// Signed 27 x 19 multiplier in two stages behind its operand registers, with a wide mode over two issues.
module bsm_fit_multiplier (
  input  logic               clk,
  input  logic               rst,

  input  logic               issue,
  input  logic               combine,     // add the product before this one, moved up 16 bits
  input  logic signed [26:0] a,
  input  logic signed [18:0] b,
  output logic signed [53:0] product      // third cycle after issue
);

  // A wide product a * b is issued as a * (b >>> 16) and then a * b[15:0] with combine
  // set, and is complete one cycle after the second issue's product would be.
  logic signed [26:0] a_q;
  logic signed [18:0] b_q;
  logic               combine_q;
  logic signed [36:0] high_q;
  logic signed [36:0] low_q;
  logic               combine_2;

  always_ff @(posedge clk) begin
    if (rst) begin
      a_q <= '0;
      b_q <= '0;
      combine_q <= 1'b0;
      high_q <= '0;
      low_q <= '0;
      combine_2 <= 1'b0;
      product <= '0;
    end else begin
      if (issue) begin
        a_q <= a;
        b_q <= b;
      end
      combine_q <= issue & combine;
      high_q <= 37'(a_q * $signed(b_q[18:10]));
      low_q <= 37'(a_q * $signed({1'b0, b_q[9:0]}));
      combine_2 <= combine_q;
      product <= (54'(high_q) <<< 10) + 54'(low_q) + (combine_2 ? (product <<< 16) : 54'sd0);
    end
  end

endmodule
