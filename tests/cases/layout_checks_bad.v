module unit(clk, d, q);
  input clk;
  input d;
  output q;
  wire middle;
  sg13g2_dfrbpq_1 first_stage (
    .CLK(clk),
    .D(d),
    .Q(middle),
    .RESET_B(1'b1)
  );
  sg13g2_dfrbpq_1 second_stage (
    .CLK(clk),
    .D(middle),
    .Q(q),
    .RESET_B(1'b1)
  );
endmodule

module bsm(clk, d_in, q_out);
  input clk;
  input d_in;
  output q_out;
  wire q;
  unit u_unit (
    .clk(clk),
    .d(d_in),
    .q(q)
  );
  sg13g2_buf_1 output1 (
    .A(q),
    .X(q_out)
  );
endmodule
