// Radix-4 integer square root of a 40-bit radicand, one digit a cycle.
module bsm_fit_root (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  input  logic        start,
  input  logic [39:0] radicand,

  output logic        done,
  output logic [19:0] root
);

  localparam int DIGITS = 10;

  logic        busy;
  logic [3:0]  count;
  logic [39:0] bits;
  logic [21:0] remainder;

  // DIGIT SELECTION
  // Taking digit d from partial root y subtracts d * (8y + d) from the partial remainder.
  logic [26:0] partial;
  logic [27:0] minus1;
  logic [27:0] minus2;
  logic [27:0] minus3;
  logic [1:0]  digit;
  logic [26:0] next;

  assign partial = {1'b0, remainder, bits[39:36]};
  assign minus1 = {1'b0, partial} - {5'b00000, root, 3'b001};
  assign minus2 = {1'b0, partial} - {4'b0000, root, 4'b0100};
  assign minus3 = {1'b0, partial} - ({4'b0000, root, 4'b0000} + {5'b00000, root, 3'b000} + 28'd9);

  always_comb begin
    if (!minus3[27]) begin
      digit = 2'd3;
      next = minus3[26:0];
    end else if (!minus2[27]) begin
      digit = 2'd2;
      next = minus2[26:0];
    end else if (!minus1[27]) begin
      digit = 2'd1;
      next = minus1[26:0];
    end else begin
      digit = 2'd0;
      next = partial;
    end
  end

  // SEQUENCE
  always_ff @(posedge clk) begin
    if (rst) begin
      busy <= 1'b0;
      count <= '0;
      done <= 1'b0;
    end else begin
      done <= 1'b0;
      if (!busy) begin
        if (start) begin
          busy <= 1'b1;
          count <= 4'(DIGITS);
        end
      end else begin
        count <= count - 4'd1;
        if (count == 4'd1) begin
          busy <= 1'b0;
          done <= 1'b1;
        end
      end
    end
  end

  // DIGIT REGISTERS
  logic digit_enable;
  logic digit_clk;

  assign digit_enable = start || busy || rst;

  bsm_clock_gate u_digit_gate (
    .clk(clk),
    .enable(digit_enable),
    .test_enable(scan_en),
    .gated_clk(digit_clk)
  );

  always_ff @(posedge digit_clk) begin
    if (rst) begin
      bits <= '0;
      remainder <= '0;
      root <= '0;
    end else if (!busy) begin
      bits <= radicand;
      remainder <= '0;
      root <= '0;
    end else begin
      remainder <= next[21:0];
      root <= {root[17:0], digit};
      bits <= {bits[35:0], 4'h0};
    end
  end

endmodule
