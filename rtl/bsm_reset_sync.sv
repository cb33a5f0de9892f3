// Synchronous reset for the clk domain, taken from the rst_n port through two flops.
module bsm_reset_sync (
  input  logic clk,
  input  logic rst_n,
  output logic rst
);

  logic first_stage;   // samples the asynchronous port
  logic second_stage;

  // These two flops are the reset itself and have none of their own. Only the
  // first stage sees rst_n, so rst asserts and releases two edges after it.
  always_ff @(posedge clk) begin
    first_stage <= rst_n;
    second_stage <= first_stage;
  end

  assign rst = ~second_stage;

endmodule
