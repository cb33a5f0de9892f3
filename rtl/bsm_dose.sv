// Frame dose from the two pad planes.
module bsm_dose (
  input  logic               clk,
  input  logic               rst,

  // PAD PLANE 0
  input  logic               pad0_valid,
  input  logic               pad0_first,
  input  logic               pad0_last,
  input  logic signed [23:0] pad0_data,

  // PAD PLANE 1
  input  logic               pad1_valid,
  input  logic               pad1_first,
  input  logic               pad1_last,
  input  logic signed [23:0] pad1_data,

  // FRAME DOSE
  output logic               dose_valid,
  output logic signed [32:0] dose_value
);

  // FRAME SUMS
  logic signed [31:0] sum0;
  logic signed [31:0] sum1;
  logic               complete0;
  logic               complete1;
  logic               both_complete;
  logic               restart;

  assign both_complete = complete0 && complete1;

  // A new frame on either plane before both were complete means the planes
  // have slipped apart, so the half pair is dropped rather than paired.
  assign restart = (pad0_valid && pad0_first) || (pad1_valid && pad1_first);

  always_ff @(posedge clk) begin
    if (rst) begin
      sum0 <= '0;
      sum1 <= '0;
    end else begin
      if (pad0_valid) begin
        sum0 <= (pad0_first ? 32'sd0 : sum0) + 32'(pad0_data);
      end
      if (pad1_valid) begin
        sum1 <= (pad1_first ? 32'sd0 : sum1) + 32'(pad1_data);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      complete0 <= 1'b0;
      complete1 <= 1'b0;
    end else if (both_complete || restart) begin
      complete0 <= 1'b0;
      complete1 <= 1'b0;
    end else begin
      complete0 <= complete0 || (pad0_valid && pad0_last);
      complete1 <= complete1 || (pad1_valid && pad1_last);
    end
  end

  // PAD ADD
  always_ff @(posedge clk) begin
    if (rst) begin
      dose_valid <= 1'b0;
      dose_value <= '0;
    end else begin
      dose_valid <= both_complete;
      if (both_complete) begin
        dose_value <= 33'(sum0) + 33'(sum1);
      end
    end
  end

endmodule
