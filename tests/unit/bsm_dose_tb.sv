// Unit bench of the frame dose: pad frame sums, plane pairing and lone samples.
`timescale 1ns / 1ps

module bsm_dose_tb;

  // CLOCK AND CYCLE COUNT
  logic clk = 1'b0;
  logic rst = 1'b1;
  int   cycle = 0;
  int   errors = 0;

  always #3.90625 clk = ~clk;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // PAD PORTS
  logic               pad0_valid = 1'b0;
  logic               pad0_first = 1'b0;
  logic               pad0_last = 1'b0;
  logic signed [23:0] pad0_data = '0;
  logic               pad1_valid = 1'b0;
  logic               pad1_first = 1'b0;
  logic               pad1_last = 1'b0;
  logic signed [23:0] pad1_data = '0;
  logic               dose_valid;
  logic signed [32:0] dose_value;

  // DESIGN
  bsm_dose u_dose (
    .clk(clk),
    .rst(rst),
    .scan_en(1'b0),
    .pad0_valid(pad0_valid),
    .pad0_first(pad0_first),
    .pad0_last(pad0_last),
    .pad0_data(pad0_data),
    .pad1_valid(pad1_valid),
    .pad1_first(pad1_first),
    .pad1_last(pad1_last),
    .pad1_data(pad1_data),
    .dose_valid(dose_valid),
    .dose_value(dose_value)
  );

  // CHECK HELPER
  task automatic check(input bit condition, input string what);
    if (!condition) begin
      $display("FAIL cycle %0d: %s", cycle, what);
      errors++;
    end
  endtask

  // DOSE SINK
  logic signed [32:0] doses [$];

  always @(posedge clk) begin
    if (!rst && dose_valid) begin
      doses.push_back(dose_value);
    end
  end

  // FRAME SOURCE
  // A frame is 256 samples a plane on every other cycle. Plane 1 can move one
  // sample into the cycle between two samples, and plane 0 can raise last on
  // an earlier sample as well.
  typedef struct {
    int lone_sample;                  // plane 1 sample sent alone, -1 for none
    int early_last;                   // plane 0 sample with an extra last, -1 for none
  } frame_t;

  function automatic frame_t plain_frame();
    frame_t frame;
    frame.lone_sample = -1;
    frame.early_last = -1;
    return frame;
  endfunction

  function automatic logic signed [23:0] sample_value();
    return 24'($signed($urandom % 200000) - 40000);
  endfunction

  // Sends one frame and returns its dose, the sum of both planes' samples.
  task automatic send_frame(input frame_t frame, output logic signed [32:0] dose);
    logic signed [31:0] sum0;
    logic signed [31:0] sum1;
    sum0 = '0;
    sum1 = '0;
    for (int sample = 0; sample < 256; sample++) begin
      logic signed [23:0] value0;
      logic signed [23:0] value1;
      value0 = sample_value();
      value1 = sample_value();
      sum0 = sum0 + 32'(value0);
      sum1 = sum1 + 32'(value1);
      pad0_valid <= 1'b1;
      pad0_first <= sample == 0;
      pad0_last <= sample == 255 || sample == frame.early_last;
      pad0_data <= value0;
      pad1_valid <= sample != frame.lone_sample;
      pad1_first <= sample == 0;
      pad1_last <= sample == 255;
      pad1_data <= value1;
      @(negedge clk);
      pad0_valid <= 1'b0;
      pad0_first <= 1'b0;
      pad0_last <= 1'b0;
      pad1_valid <= sample == frame.lone_sample;
      pad1_first <= 1'b0;
      pad1_last <= 1'b0;
      @(negedge clk);
      pad1_valid <= 1'b0;
    end
    dose = 33'(sum0) + 33'(sum1);
  endtask

  task automatic expect_doses(input logic signed [32:0] expected [$], input string what);
    repeat (8) @(negedge clk);
    check(doses.size() == expected.size(), $sformatf("%s: %0d doses, expected %0d", what, doses.size(), expected.size()));
    for (int index = 0; index < expected.size() && index < doses.size(); index++) begin
      check(doses[index] == expected[index], $sformatf("%s: dose %0d is %0d, expected %0d", what, index, doses[index], expected[index]));
    end
    doses.delete();
  endtask

  // SCENARIO
  logic signed [32:0] dose;
  logic signed [32:0] expected [$];
  frame_t             frame;

  initial begin
    repeat (10) @(negedge clk);
    rst <= 1'b0;
    repeat (4) @(negedge clk);

    // paired frames
    for (int index = 0; index < 3; index++) begin
      send_frame(plain_frame(), dose);
      expected.push_back(dose);
    end
    expect_doses(expected, "paired frames");
    expected.delete();

    // A plane 1 sample in the cycle between two samples still counts.
    frame = plain_frame();
    frame.lone_sample = 100;
    send_frame(frame, dose);
    expected.push_back(dose);
    send_frame(plain_frame(), dose);
    expected.push_back(dose);
    expect_doses(expected, "lone plane 1 sample");
    expected.delete();

    // Plane 0 ends early, so the planes no longer end together and the frame
    // gives no dose. The next common first pairs them again.
    frame = plain_frame();
    frame.early_last = 128;
    send_frame(frame, dose);
    send_frame(plain_frame(), dose);
    expected.push_back(dose);
    expect_doses(expected, "plane 0 ending early");
    expected.delete();

    // reset in mid frame, then a whole frame
    fork
      send_frame(plain_frame(), dose);
      begin
        repeat (200) @(negedge clk);
        rst <= 1'b1;
        repeat (3) @(negedge clk);
        rst <= 1'b0;
      end
    join
    send_frame(plain_frame(), dose);
    expected.push_back(dose);
    expect_doses(expected, "reset in mid frame");
    expected.delete();

    if (errors == 0) begin
      $display("PASS bsm_dose_tb");
    end else begin
      $display("FAIL bsm_dose_tb, %0d errors", errors);
    end
    $finish;
  end

endmodule
