// Synchronous reset for the clk domain, taken from the rst_n port through two flops.
module bsm_reset_sync (
  input  logic clk,
  input  logic rst_n,
  output logic rst
);

  logic first_stage;
  logic second_stage;

  // Both stages clear on rst_n low at the next edge, so rst asserts within two
  // edges and releases two edges after rst_n rises.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      first_stage <= 1'b0;
      second_stage <= 1'b0;
    end else begin
      first_stage <= 1'b1;
      second_stage <= first_stage;
    end
  end

  assign rst = ~second_stage;

endmodule
