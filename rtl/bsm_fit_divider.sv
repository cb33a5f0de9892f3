// Radix-4 restoring divider that takes two numerators over one divisor, one digit a cycle.
module bsm_fit_divider (
  input  logic        clk,
  input  logic        rst,

  input  logic        start,
  input  logic [3:0]  digits,         // quotient digits, 1 to 13
  input  logic [41:0] high_a,         // numerator above the quotient digits
  input  logic [25:0] low_a,          // numerator bits for the digits, left aligned
  input  logic [41:0] high_b,
  input  logic [25:0] low_b,
  input  logic [41:0] divisor,

  output logic        step,           // a digit is taken in this cycle
  output logic [1:0]  step_digit,     // digit of numerator a, all ones when it saturates
  output logic        done,
  output logic [25:0] quotient_a,
  output logic [25:0] quotient_b,
  output logic        saturated_a,
  output logic        saturated_b
);

  // The remainder stays below the divisor once the overflow check has passed, so it
  // is kept in 42 bits. Each register holds the remainder above the numerator bits
  // still to come, and the quotient digits shift in from below. An overflowing
  // numerator iterates on garbage and the result is replaced by the saturated value.
  logic        busy;
  logic [3:0]  count;
  logic [3:0]  digits_q;
  logic [67:0] work_a;
  logic [67:0] work_b;
  logic [41:0] divisor_q;
  logic [43:0] triple_q;

  // DIGIT SELECTION
  logic [43:0] partial_a;
  logic [43:0] partial_b;
  logic [44:0] minus1_a;
  logic [44:0] minus2_a;
  logic [44:0] minus3_a;
  logic [44:0] minus1_b;
  logic [44:0] minus2_b;
  logic [44:0] minus3_b;
  logic [1:0]  digit_a;
  logic [1:0]  digit_b;
  logic [41:0] next_a;
  logic [41:0] next_b;

  assign partial_a = work_a[67:24];
  assign partial_b = work_b[67:24];
  assign minus1_a = {1'b0, partial_a} - {3'b000, divisor_q};
  assign minus2_a = {1'b0, partial_a} - {2'b00, divisor_q, 1'b0};
  assign minus3_a = {1'b0, partial_a} - {1'b0, triple_q};
  assign minus1_b = {1'b0, partial_b} - {3'b000, divisor_q};
  assign minus2_b = {1'b0, partial_b} - {2'b00, divisor_q, 1'b0};
  assign minus3_b = {1'b0, partial_b} - {1'b0, triple_q};

  always_comb begin
    if (!minus3_a[44]) begin
      digit_a = 2'd3;
      next_a = minus3_a[41:0];
    end else if (!minus2_a[44]) begin
      digit_a = 2'd2;
      next_a = minus2_a[41:0];
    end else if (!minus1_a[44]) begin
      digit_a = 2'd1;
      next_a = minus1_a[41:0];
    end else begin
      digit_a = 2'd0;
      next_a = partial_a[41:0];
    end
  end

  always_comb begin
    if (!minus3_b[44]) begin
      digit_b = 2'd3;
      next_b = minus3_b[41:0];
    end else if (!minus2_b[44]) begin
      digit_b = 2'd2;
      next_b = minus2_b[41:0];
    end else if (!minus1_b[44]) begin
      digit_b = 2'd1;
      next_b = minus1_b[41:0];
    end else begin
      digit_b = 2'd0;
      next_b = partial_b[41:0];
    end
  end

  // SEQUENCE
  always_ff @(posedge clk) begin
    if (rst) begin
      busy <= 1'b0;
      count <= '0;
      digits_q <= '0;
      work_a <= '0;
      work_b <= '0;
      divisor_q <= '0;
      triple_q <= '0;
      saturated_a <= 1'b0;
      saturated_b <= 1'b0;
      done <= 1'b0;
    end else begin
      done <= 1'b0;
      if (!busy) begin
        if (start) begin
          busy <= 1'b1;
          count <= digits;
          digits_q <= digits;
          work_a <= {high_a, low_a};
          work_b <= {high_b, low_b};
          divisor_q <= divisor;
          triple_q <= {2'b00, divisor} + {1'b0, divisor, 1'b0};
          saturated_a <= high_a >= divisor;
          saturated_b <= high_b >= divisor;
        end
      end else begin
        work_a <= {next_a, work_a[23:0], digit_a};
        work_b <= {next_b, work_b[23:0], digit_b};
        count <= count - 4'd1;
        if (count == 4'd1) begin
          busy <= 1'b0;
          done <= 1'b1;
        end
      end
    end
  end

  assign step = busy;
  assign step_digit = saturated_a ? 2'd3 : digit_a;

  // RESULT
  // Numerator bits beyond the digits are zero, so the low bits hold the quotient.
  logic [25:0] limit;

  assign limit = ~(26'h3FFFFFF << {digits_q, 1'b0});
  assign quotient_a = saturated_a ? limit : work_a[25:0];
  assign quotient_b = saturated_b ? limit : work_b[25:0];

endmodule
