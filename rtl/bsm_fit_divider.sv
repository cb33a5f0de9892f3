// Radix-4 restoring divider that takes two numerators over one divisor, one digit a cycle.
module bsm_fit_divider (
  input  logic               clk,
  input  logic               rst,
  input  logic               scan_en,

  input  logic               start,
  input  logic [3:0]         digits,         // quotient digits, 1 to 13
  input  logic               negative_a,     // quotient a takes this sign
  input  logic [41:0]        high_a,         // numerator magnitude above the quotient digits
  input  logic [25:0]        low_a,          // numerator bits for the digits, left aligned
  input  logic               negative_b,
  input  logic [41:0]        high_b,
  input  logic [25:0]        low_b,
  input  logic [41:0]        divisor,

  output logic               step,           // a digit is taken in this cycle
  output logic [1:0]         step_digit,     // digit of numerator a, all ones when it saturates
  output logic               done,
  output logic signed [26:0] quotient_a,     // signed, valid while done is high
  output logic signed [26:0] quotient_b,
  output logic               saturated_a,
  output logic               saturated_b
);

  // A start in an idle cycle loads the operands through their clock gates, so it
  // never reaches the operand multiplexers. The cycle after it prepares the triple
  // divisor and the overflow checks from registers, and one digit is taken a cycle
  // after that. The quotients are read only while done is high, so every register
  // holds its value between divides.
  logic        busy;
  logic        prepare;
  logic        idle;
  logic        load;
  logic [3:0]  count;
  logic [3:0]  digits_q;
  logic [41:0] divisor_q;
  logic [43:0] triple_q;
  logic [25:0] limit;           // largest quotient of the digit count

  assign idle = ~busy & ~prepare;
  assign load = idle & start;
  assign step = busy;
  assign limit = ~(26'h3FFFFFF << {digits_q, 1'b0});

  // SEQUENCE
  always_ff @(posedge clk) begin
    if (rst) begin
      busy <= 1'b0;
      prepare <= 1'b0;
      count <= '0;
      done <= 1'b0;
    end else begin
      done <= 1'b0;
      if (prepare) begin
        prepare <= 1'b0;
        busy <= 1'b1;
      end else if (!busy) begin
        prepare <= start;
        count <= digits;
      end else begin
        count <= count - 4'd1;
        if (count == 4'd1) begin
          busy <= 1'b0;
          done <= 1'b1;
        end
      end
    end
  end

  // OPERAND REGISTERS
  logic operand_enable;
  logic operand_clk;

  assign operand_enable = load || rst;

  bsm_clock_gate u_operand_gate (
    .clk(clk),
    .enable(operand_enable),
    .test_enable(scan_en),
    .gated_clk(operand_clk)
  );

  always_ff @(posedge operand_clk) begin
    if (rst) begin
      digits_q <= '0;
      divisor_q <= '0;
    end else begin
      digits_q <= digits;
      divisor_q <= divisor;
    end
  end

  // TRIPLE DIVISOR
  logic prepare_enable;
  logic prepare_clk;

  assign prepare_enable = prepare || rst;

  bsm_clock_gate u_prepare_gate (
    .clk(clk),
    .enable(prepare_enable),
    .test_enable(scan_en),
    .gated_clk(prepare_clk)
  );

  always_ff @(posedge prepare_clk) begin
    if (rst) begin
      triple_q <= '0;
    end else begin
      triple_q <= {2'b00, divisor_q} + {1'b0, divisor_q, 1'b0};
    end
  end

  // NUMERATOR GATE
  logic step_enable;
  logic step_clk;

  assign step_enable = load || busy || rst;

  bsm_clock_gate u_step_gate (
    .clk(clk),
    .enable(step_enable),
    .test_enable(scan_en),
    .gated_clk(step_clk)
  );

  // NUMERATORS
  logic               negative [2];
  logic [41:0]        high [2];
  logic [25:0]        low [2];
  logic [1:0]         digit [2];
  logic signed [26:0] quotient [2];
  logic               saturated [2];

  assign negative[0] = negative_a;
  assign high[0] = high_a;
  assign low[0] = low_a;
  assign negative[1] = negative_b;
  assign high[1] = high_b;
  assign low[1] = low_b;

  assign step_digit = saturated[0] ? 2'd3 : digit[0];
  assign quotient_a = quotient[0];
  assign quotient_b = quotient[1];
  assign saturated_a = saturated[0];
  assign saturated_b = saturated[1];

  for (genvar number = 0; number < 2; number++) begin : g_numerator
    // The remainder stays below the divisor once the overflow check has passed, so it
    // is kept in 42 bits above the numerator bits still to come. An overflowing
    // numerator iterates on garbage and its result is replaced by the saturated value.
    logic [67:0] work;
    logic        negative_q;
    logic        saturated_q;

    // CANDIDATES
    // The partial remainder less one, two and three divisors. Each difference is cut
    // in three parts of 15 bits, and the upper two are formed for both borrows.
    localparam int SEGMENT = 15;

    logic [43:0] partial;
    logic [44:0] subtrahend [3];
    logic [44:0] difference [3];
    logic [1:0]  choice;
    logic [41:0] next;

    assign partial = work[67:24];
    assign subtrahend[0] = {3'b000, divisor_q};
    assign subtrahend[1] = {2'b00, divisor_q, 1'b0};
    assign subtrahend[2] = {1'b0, triple_q};

    for (genvar multiple = 0; multiple < 3; multiple++) begin : g_multiple
      logic [2:0] borrow;

      assign borrow[0] = 1'b0;

      for (genvar part = 0; part < 3; part++) begin : g_part
        localparam int LOW = part * SEGMENT;

        if (part < 2) begin : g_lower
          logic [SEGMENT:0] plain;
          logic [SEGMENT:0] less;

          assign plain = {1'b0, partial[LOW+:SEGMENT]} - {1'b0, subtrahend[multiple][LOW+:SEGMENT]};
          assign less = {1'b0, partial[LOW+:SEGMENT]} - {1'b0, subtrahend[multiple][LOW+:SEGMENT]} - 16'd1;
          assign difference[multiple][LOW+:SEGMENT] = borrow[part] ? less[SEGMENT-1:0] : plain[SEGMENT-1:0];
          assign borrow[part+1] = borrow[part] ? less[SEGMENT] : plain[SEGMENT];
        end else begin : g_upper
          logic [SEGMENT-1:0] plain;
          logic [SEGMENT-1:0] less;

          assign plain = {1'b0, partial[43:LOW]} - subtrahend[multiple][44:LOW];
          assign less = {1'b0, partial[43:LOW]} - subtrahend[multiple][44:LOW] - 15'd1;
          assign difference[multiple][44:LOW] = borrow[part] ? less : plain;
        end
      end
    end

    // DIGIT SELECTION
    always_comb begin
      if (!difference[2][44]) begin
        choice = 2'd3;
        next = difference[2][41:0];
      end else if (!difference[1][44]) begin
        choice = 2'd2;
        next = difference[1][41:0];
      end else if (!difference[0][44]) begin
        choice = 2'd1;
        next = difference[0][41:0];
      end else begin
        choice = 2'd0;
        next = partial[41:0];
      end
    end

    // OVERFLOW
    // The quotient fits its digits only when the numerator above them is below the
    // divisor. That is compared in halves while the divider prepares.
    logic [20:0] upper_top;
    logic [20:0] upper_bottom;
    logic        overflow;

    assign upper_top = work[67:47];
    assign upper_bottom = work[46:26];
    assign overflow = (upper_top > divisor_q[41:21]) | ((upper_top == divisor_q[41:21]) & (upper_bottom >= divisor_q[20:0]));

    // QUOTIENT
    // The digits are kept as Q and as Q - 1, so that -Q is the complement of the
    // second and no carry chain follows the last digit. Both take each digit a cycle
    // late, which keeps them off the digit selection.
    logic [1:0]  digit_q;
    logic [24:0] value;            // Q without its last digit
    logic [24:0] value_less;       // Q - 1 without its last digit

    always_ff @(posedge operand_clk) begin
      if (rst) begin
        negative_q <= 1'b0;
      end else begin
        negative_q <= negative[number];
      end
    end

    always_ff @(posedge prepare_clk) begin
      if (rst) begin
        saturated_q <= 1'b0;
      end else begin
        saturated_q <= overflow;
      end
    end

    always_ff @(posedge step_clk) begin
      if (rst) begin
        work <= '0;
        digit_q <= '0;
        value <= '0;
        value_less <= '1;
      end else if (idle) begin
        work <= {high[number], low[number]};
        digit_q <= '0;
        value <= '0;
        value_less <= '1;
      end else begin
        work <= {next, work[23:0], 2'b00};
        digit_q <= choice;
        value <= {value[22:0], digit_q};
        value_less <= (digit_q != 2'd0) ? {value[22:0], digit_q - 2'd1} : {value_less[22:0], 2'b11};
      end
    end

    // RESULT
    logic [26:0]        whole;
    logic [26:0]        whole_less;
    logic [26:0]        largest;
    logic signed [26:0] result;

    assign whole = {value, digit_q};
    assign whole_less = (digit_q != 2'd0) ? {value, digit_q - 2'd1} : {value_less, 2'b11};
    assign largest = {1'b0, limit};
    assign digit[number] = choice;
    assign saturated[number] = saturated_q;
    assign quotient[number] = result;

    always_comb begin
      if (saturated_q) begin
        result = negative_q ? $signed(~largest | 27'd1) : $signed(largest);
      end else begin
        result = negative_q ? $signed(~whole_less) : $signed(whole);
      end
    end
  end

endmodule
