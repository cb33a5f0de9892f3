// Signed 27 x 27 multiplier in two stages behind its operand registers.
module bsm_fit_multiplier (
  input  logic               clk,
  input  logic               rst,

  input  logic               issue,
  input  logic signed [26:0] a,
  input  logic signed [26:0] b,
  output logic signed [53:0] product    // third cycle after issue
);

  logic signed [26:0] a_q;
  logic signed [26:0] b_q;
  logic signed [40:0] high_q;
  logic signed [40:0] low_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      a_q <= '0;
      b_q <= '0;
      high_q <= '0;
      low_q <= '0;
      product <= '0;
    end else begin
      if (issue) begin
        a_q <= a;
        b_q <= b;
      end
      high_q <= 41'(a_q * $signed(b_q[26:13]));
      low_q <= 41'(a_q * $signed({1'b0, b_q[12:0]}));
      product <= (54'(high_q) <<< 13) + 54'(low_q);
    end
  end

endmodule
