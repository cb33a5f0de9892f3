// Reset hold of the clk domain after the IR leaves SCAN_MODE.
module bsm_scan_exit (
  input  logic clk,
  input  logic reset,              // the rst_n synchroniser's output
  input  logic test_mode,
  output logic pending,
  output logic hold
);

  logic       test_seen;
  logic [4:0] count;
  logic       done;

  // TEST MODE IN THE CLK DOMAIN
  // Neither this synchroniser nor the counter takes the block's reset, which the
  // hold itself drives. Both stay off the scan chains, so the last unload cannot
  // clear them.
  bsm_sync #(
    .WIDTH(1),
    .RESET_VALUE(1'b0)
  ) u_test_sync (
    .clk(clk),
    .rst(1'b0),
    .d(test_mode),
    .q(test_seen)
  );

  // HOLD COUNTER
  // A reset by rst_n ends the count, which also gives done a known value after
  // power-up.
  always_ff @(posedge clk) begin
    if (test_seen) begin
      count <= '0;
      done <= 1'b0;
    end else begin
      if (!done) begin
        count <= count + 5'd1;
      end
      done <= done || reset || (&count);
    end
  end

  // pending is 1 from the second clk edge under SCAN_MODE until 32 cycles after
  // the synchroniser lets go, and stays 1 while test_mode falls. The hold starts
  // at that fall, from the state that the last clk edge under SCAN_MODE left.
  assign pending = test_seen || !done;
  assign hold = !test_mode && pending;

endmodule
