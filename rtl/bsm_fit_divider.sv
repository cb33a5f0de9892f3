// Radix-4 restoring divider that takes two numerators over one divisor, one digit a cycle.
module bsm_fit_divider (
  input  logic        clk,
  input  logic        rst,

  input  logic        start,
  input  logic [3:0]  digits,         // quotient digits, 1 to 13
  input  logic [63:0] high_a,         // numerator above the quotient digits
  input  logic [31:0] low_a,          // numerator bits for the digits, left aligned
  input  logic [63:0] high_b,
  input  logic [31:0] low_b,
  input  logic [47:0] divisor,

  output logic        done,
  output logic [25:0] quotient_a,
  output logic [25:0] quotient_b,
  output logic        saturated_a,
  output logic        saturated_b
);

  typedef enum logic [1:0] {
    IDLE,
    PREPARE,
    ITERATE
  } phase_t;

  phase_t      phase;
  logic [3:0]  count;
  logic [3:0]  digits_q;
  logic [63:0] high_a_q;
  logic [63:0] high_b_q;
  logic [47:0] remainder_a;
  logic [47:0] remainder_b;
  logic [31:0] bits_a;
  logic [31:0] bits_b;
  logic [47:0] divisor_q;
  logic [49:0] triple_q;
  logic [25:0] digits_a;
  logic [25:0] digits_b;
  logic        over_a;
  logic        over_b;

  // DIGIT SELECTION
  logic [49:0] partial_a;
  logic [49:0] partial_b;
  logic [50:0] minus1_a;
  logic [50:0] minus2_a;
  logic [50:0] minus3_a;
  logic [50:0] minus1_b;
  logic [50:0] minus2_b;
  logic [50:0] minus3_b;
  logic [1:0]  digit_a;
  logic [1:0]  digit_b;
  logic [49:0] next_a;
  logic [49:0] next_b;

  assign partial_a = {remainder_a, bits_a[31:30]};
  assign partial_b = {remainder_b, bits_b[31:30]};
  assign minus1_a = {1'b0, partial_a} - {3'b000, divisor_q};
  assign minus2_a = {1'b0, partial_a} - {2'b00, divisor_q, 1'b0};
  assign minus3_a = {1'b0, partial_a} - {1'b0, triple_q};
  assign minus1_b = {1'b0, partial_b} - {3'b000, divisor_q};
  assign minus2_b = {1'b0, partial_b} - {2'b00, divisor_q, 1'b0};
  assign minus3_b = {1'b0, partial_b} - {1'b0, triple_q};

  always_comb begin
    if (!minus3_a[50]) begin
      digit_a = 2'd3;
      next_a = minus3_a[49:0];
    end else if (!minus2_a[50]) begin
      digit_a = 2'd2;
      next_a = minus2_a[49:0];
    end else if (!minus1_a[50]) begin
      digit_a = 2'd1;
      next_a = minus1_a[49:0];
    end else begin
      digit_a = 2'd0;
      next_a = partial_a;
    end
  end

  always_comb begin
    if (!minus3_b[50]) begin
      digit_b = 2'd3;
      next_b = minus3_b[49:0];
    end else if (!minus2_b[50]) begin
      digit_b = 2'd2;
      next_b = minus2_b[49:0];
    end else if (!minus1_b[50]) begin
      digit_b = 2'd1;
      next_b = minus1_b[49:0];
    end else begin
      digit_b = 2'd0;
      next_b = partial_b;
    end
  end

  // SEQUENCE
  // The remainder stays below the divisor once the overflow check has passed, so it
  // is kept in 48 bits. An overflowing numerator iterates on its low bits and the
  // result is replaced by the saturated value.
  always_ff @(posedge clk) begin
    if (rst) begin
      phase <= IDLE;
      count <= '0;
      digits_q <= '0;
      high_a_q <= '0;
      high_b_q <= '0;
      remainder_a <= '0;
      remainder_b <= '0;
      bits_a <= '0;
      bits_b <= '0;
      divisor_q <= '0;
      triple_q <= '0;
      digits_a <= '0;
      digits_b <= '0;
      over_a <= 1'b0;
      over_b <= 1'b0;
      done <= 1'b0;
    end else begin
      done <= 1'b0;
      case (phase)
        IDLE: begin
          if (start) begin
            phase <= PREPARE;
            count <= digits;
            digits_q <= digits;
            high_a_q <= high_a;
            high_b_q <= high_b;
            bits_a <= low_a;
            bits_b <= low_b;
            divisor_q <= divisor;
          end
        end
        PREPARE: begin
          phase <= ITERATE;
          triple_q <= {2'b00, divisor_q} + {1'b0, divisor_q, 1'b0};
          over_a <= high_a_q >= {16'h0000, divisor_q};
          over_b <= high_b_q >= {16'h0000, divisor_q};
          remainder_a <= high_a_q[47:0];
          remainder_b <= high_b_q[47:0];
          digits_a <= '0;
          digits_b <= '0;
        end
        ITERATE: begin
          remainder_a <= next_a[47:0];
          remainder_b <= next_b[47:0];
          bits_a <= {bits_a[29:0], 2'b00};
          bits_b <= {bits_b[29:0], 2'b00};
          digits_a <= {digits_a[23:0], digit_a};
          digits_b <= {digits_b[23:0], digit_b};
          count <= count - 4'd1;
          if (count == 4'd1) begin
            phase <= IDLE;
            done <= 1'b1;
          end
        end
        default: phase <= IDLE;
      endcase
    end
  end

  // RESULT
  logic [25:0] limit;

  assign limit = ~(26'h3FFFFFF << {digits_q, 1'b0});
  assign quotient_a = over_a ? limit : digits_a;
  assign quotient_b = over_b ? limit : digits_b;
  assign saturated_a = over_a;
  assign saturated_b = over_b;

endmodule
