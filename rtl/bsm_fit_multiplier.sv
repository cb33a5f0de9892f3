// Signed 27 x 19 multiplier in two stages behind its operand registers, with a wide mode over two issues.
module bsm_fit_multiplier (
  input  logic               clk,
  input  logic               rst,
  input  logic               scan_en,

  input  logic               issue,
  input  logic               combine,     // add the product before this one, moved up 16 bits
  input  logic signed [26:0] a,
  input  logic signed [18:0] b,
  output logic signed [53:0] product      // third cycle after issue
);

  // A wide product a * b is issued as a * (b >>> 16) and then a * b[15:0] with combine
  // set, and is complete one cycle after the second issue's product would be.
  localparam int WIDTH = 54;
  localparam int ROWS = 11;
  localparam logic [WIDTH-1:0] SIGN_ROW = WIDTH'(-(64'sd1 <<< 28) * 64'sd349525);   // -2^28 (4^10 - 1) / 3

  logic signed [26:0] a_q;
  logic signed [18:0] b_q;
  logic               issue_q;        // the operand registers were loaded
  logic               issue_2;        // the partial product rows were loaded
  logic               combine_q;
  logic               combine_2;

  always_ff @(posedge clk) begin
    if (rst) begin
      issue_q <= 1'b0;
      issue_2 <= 1'b0;
      combine_q <= 1'b0;
      combine_2 <= 1'b0;
    end else begin
      issue_q <= issue;
      issue_2 <= issue_q;
      combine_q <= issue & combine;
      combine_2 <= combine_q;
    end
  end

  // OPERAND REGISTERS
  logic operand_enable;
  logic operand_clk;

  assign operand_enable = issue || rst;

  bsm_clock_gate u_operand_gate (
    .clk(clk),
    .enable(operand_enable),
    .test_enable(scan_en),
    .gated_clk(operand_clk)
  );

  always_ff @(posedge operand_clk) begin
    if (rst) begin
      a_q <= '0;
      b_q <= '0;
    end else begin
      a_q <= a;
      b_q <= b;
    end
  end

  // STAGE 1: PARTIAL PRODUCTS IN TWO ROWS
  // b is recoded in ten radix-4 digits of -2 to 2. A negative digit takes the
  // complement of its multiple and a one at its own weight. Each partial product enters
  // with its sign bit inverted, so that no row is sign-extended, and the final sum adds
  // back what that costs as one constant. Carry-save adders reduce the eleven rows to
  // two, which are registered before the carry chain.
  logic [19:0]      b_extended;
  logic [WIDTH-1:0] row [ROWS];
  logic [WIDTH-1:0] negate_ones;

  assign b_extended = {b_q[18], b_q};

  always_comb begin
    negate_ones = '0;
    for (int digit = 0; digit < 10; digit++) begin
      logic [2:0]  code;
      logic [28:0] multiple;
      logic [28:0] signed_multiple;

      code = {b_extended[2*digit+1], b_extended[2*digit], (digit == 0) ? 1'b0 : b_extended[2*digit-1]};
      case (code)
        3'b001, 3'b010: multiple = 29'($signed(a_q));
        3'b011: multiple = 29'($signed(a_q)) << 1;
        3'b100: multiple = ~(29'($signed(a_q)) << 1);
        3'b101, 3'b110: multiple = ~29'($signed(a_q));
        default: multiple = '0;
      endcase
      signed_multiple = multiple ^ 29'h10000000;
      row[digit] = WIDTH'(signed_multiple) << (2 * digit);
      negate_ones[2*digit] = code[2] & ~(code[1] & code[0]);
    end
    row[10] = negate_ones;
  end

  // REDUCTION TREE
  // Five carry-save levels take the eleven rows down to 8, 6, 4, 3 and 2.
  function automatic logic [2*WIDTH-1:0] carry_save(input logic [WIDTH-1:0] x, input logic [WIDTH-1:0] y, input logic [WIDTH-1:0] z);
    logic [WIDTH-1:0] sum;
    logic [WIDTH-1:0] carry;
    sum = x ^ y ^ z;
    carry = ((x & y) | (x & z) | (y & z)) << 1;
    return {carry, sum};
  endfunction

  logic [WIDTH-1:0] level1 [8];
  logic [WIDTH-1:0] level2 [6];
  logic [WIDTH-1:0] level3 [4];
  logic [WIDTH-1:0] level4 [3];
  logic [WIDTH-1:0] level5 [2];

  always_comb begin
    for (int group = 0; group < 3; group++) begin
      {level1[2*group+1], level1[2*group]} = carry_save(row[3*group], row[3*group+1], row[3*group+2]);
    end
    level1[6] = row[9];
    level1[7] = row[10];
    {level2[1], level2[0]} = carry_save(level1[0], level1[1], level1[2]);
    {level2[3], level2[2]} = carry_save(level1[3], level1[4], level1[5]);
    level2[4] = level1[6];
    level2[5] = level1[7];
    {level3[1], level3[0]} = carry_save(level2[0], level2[1], level2[2]);
    {level3[3], level3[2]} = carry_save(level2[3], level2[4], level2[5]);
    {level4[1], level4[0]} = carry_save(level3[0], level3[1], level3[2]);
    level4[2] = level3[3];
    {level5[1], level5[0]} = carry_save(level4[0], level4[1], level4[2]);
  end

  logic [WIDTH-1:0] partial_sum;
  logic [WIDTH-1:1] partial_carry;    // the carry row has no bit 0

  // A product is taken only in the third cycle after its issue, so each stage loads
  // only in the cycle after the stage before it and holds between issues.
  logic row_enable;
  logic row_clk;

  assign row_enable = issue_q || rst;

  bsm_clock_gate u_row_gate (
    .clk(clk),
    .enable(row_enable),
    .test_enable(scan_en),
    .gated_clk(row_clk)
  );

  always_ff @(posedge row_clk) begin
    if (rst) begin
      partial_sum <= '0;
      partial_carry <= '0;
    end else begin
      partial_sum <= level5[0];
      partial_carry <= level5[1][WIDTH-1:1];
    end
  end

  // STAGE 2: SUM
  logic sum_enable;
  logic sum_clk;

  assign sum_enable = issue_2 || rst;

  bsm_clock_gate u_sum_gate (
    .clk(clk),
    .enable(sum_enable),
    .test_enable(scan_en),
    .gated_clk(sum_clk)
  );

  always_ff @(posedge sum_clk) begin
    if (rst) begin
      product <= '0;
    end else begin
      product <= $signed(partial_sum + {partial_carry, 1'b0} + SIGN_ROW + (combine_2 ? WIDTH'(product <<< 16) : WIDTH'(0)));
    end
  end

endmodule
