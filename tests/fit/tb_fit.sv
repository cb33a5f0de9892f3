// Unit testbench of one strip plane's frame buffer and fit engine against the reference model's fits.
module tb_fit;

  parameter int FIT_LANES = 2;
  parameter string VECTORS = "vectors";
  parameter int RESET_CYCLES = 32;

  localparam int MACROS = (FIT_LANES + 1) / 2 > 2 ? (FIT_LANES + 1) / 2 : 2;
  localparam int MAX_FRAMES = 256;
  localparam int NO_RESET = 511;
  localparam int LATENCY_LIMIT = 400 - 6 - 3;   // correction before, tracker after

  logic clk = 1'b0;
  logic rst = 1'b1;

  always #5 clk = ~clk;

  // DEVICE
  logic               in_valid;
  logic               in_first;
  logic               in_last;
  logic [7:0]         in_channel;
  logic signed [23:0] in_data;
  logic               frame_ready;
  logic               frame_bank;
  logic               read_request;
  logic               read_bank;
  logic [6:0]         read_group;
  logic               read_stall;
  logic [24*FIT_LANES-1:0] lane_data;
  logic [MACROS-1:0]  bist_fail;
  logic               fit_valid;
  logic [15:0]        fit_mean;
  logic [15:0]        fit_width;
  logic [2:0]         fit_flags;

  bsm_frame_buffer #(.FIT_LANES(FIT_LANES)) u_buffer (
    .clk(clk), .rst(rst), .scan_en(1'b0),
    .in_valid(in_valid), .in_first(in_first), .in_last(in_last), .in_channel(in_channel), .in_data(in_data),
    .frame_ready(frame_ready), .frame_bank(frame_bank),
    .read_request(read_request), .read_bank(read_bank), .read_group(read_group), .read_stall(read_stall),
    .lane_data(lane_data),
    .bist_run(1'b0), .bist_men(1'b0), .bist_wen(1'b0), .bist_ren(1'b0), .bist_addr(9'd0),
    .bist_data(1'b0), .bist_expect(1'b0), .bist_clear(1'b0), .bist_fail(bist_fail)
  );

  bsm_fit_engine #(.FIT_LANES(FIT_LANES)) u_engine (
    .clk(clk), .rst(rst), .scan_en(1'b0),
    .frame_ready(frame_ready), .frame_bank(frame_bank),
    .read_request(read_request), .read_bank(read_bank), .read_group(read_group), .read_stall(read_stall),
    .lane_data(lane_data),
    .beam_on_threshold(32'd65536), .start_width(16'h0400),
    .fit_valid(fit_valid), .fit_mean(fit_mean), .fit_width(fit_width), .fit_flags(fit_flags)
  );

  // VECTORS
  logic [23:0] strips [MAX_FRAMES*256];
  logic [8:0]  resets [MAX_FRAMES];
  logic [35:0] expected [MAX_FRAMES];
  logic [83:0] beams [MAX_FRAMES];     // {check, mean, width in Q8.16, their bounds in Q.16}
  int          frame_count;

  initial begin
    int handle;
    handle = $fopen({VECTORS, "/count.txt"}, "r");
    if (handle == 0 || $fscanf(handle, "%d", frame_count) != 1) begin
      $fatal(1, "no vectors in %s", VECTORS);
    end
    $fclose(handle);
    $readmemh({VECTORS, "/frames.hex"}, strips);
    $readmemh({VECTORS, "/control.hex"}, resets);
    $readmemh({VECTORS, "/expected.hex"}, expected);
    $readmemh({VECTORS, "/beams.hex"}, beams);
  end

  // SCOREBOARD
  int queue [$];
  int last_cycle [MAX_FRAMES];
  int cycle = 0;
  int checked = 0;
  int errors = 0;
  int off_beam = 0;
  int latency_max = 0;
  int stalls = 0;
  bit done = 1'b0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (read_request && read_stall) begin
      stalls <= stalls + 1;
    end
    if (fit_valid) begin
      if (queue.size() == 0) begin
        $error("fit at cycle %0d without a frame", cycle);
        errors <= errors + 1;
      end else begin
        int frame;
        int latency;
        frame = queue.pop_front();
        latency = cycle - last_cycle[frame];
        if (latency > latency_max) begin
          latency_max <= latency;
        end
        if ({fit_flags, fit_width, fit_mean} !== expected[frame][34:0]) begin
          $error("frame %0d: fit flags %0d width %04h mean %04h, model flags %0d width %04h mean %04h",
                 frame, fit_flags, fit_width, fit_mean, expected[frame][34:32], expected[frame][31:16], expected[frame][15:0]);
          errors <= errors + 1;
        end
        if (beams[frame][80] && !on_beam(beams[frame], fit_flags, fit_mean, fit_width)) begin
          $error("frame %0d: fit mean %0.4f width %0.4f flags %0d, beam mean %0.4f width %0.4f",
                 frame, real'(fit_mean) / 256.0, real'(fit_width) / 256.0, fit_flags,
                 real'(beams[frame][79:56]) / 65536.0, real'(beams[frame][55:32]) / 65536.0);
          errors <= errors + 1;
          off_beam <= off_beam + 1;
        end
        checked <= checked + 1;
      end
    end
  end

  // BEAM CHECK
  function automatic bit on_beam(logic [83:0] beam, logic [2:0] flags, logic [15:0] mean, logic [15:0] width);
    longint mean_error;
    longint width_error;
    mean_error = (longint'(mean) <<< 8) - longint'(beam[79:56]);
    width_error = (longint'(width) <<< 8) - longint'(beam[55:32]);
    mean_error = mean_error < 0 ? -mean_error : mean_error;
    width_error = width_error < 0 ? -width_error : width_error;
    return flags == 3'b001 && mean_error <= longint'(beam[31:16]) && width_error <= longint'(beam[15:0]);
  endfunction

  // STIMULUS
  task automatic idle(input int cycles);
    repeat (cycles) begin
      @(negedge clk);
      in_valid = 1'b0;
      in_first = 1'b0;
      in_last = 1'b0;
    end
  endtask

  initial begin
    int frame;
    int channel;
    bit cut;
    in_valid = 1'b0;
    in_first = 1'b0;
    in_last = 1'b0;
    in_channel = '0;
    in_data = '0;
    idle(RESET_CYCLES);
    rst = 1'b0;
    idle(3);
    for (frame = 0; frame < frame_count; frame++) begin
      cut = 1'b0;
      for (channel = 0; channel < 256; channel++) begin
        @(negedge clk);
        if (int'(resets[frame]) == channel) begin
          rst = 1'b1;
          cut = 1'b1;
          queue.delete();
        end
        in_valid = 1'b1;
        in_first = channel == 0;
        in_last = channel == 255;
        in_channel = 8'(channel);
        in_data = strips[frame*256+channel];
        if (channel == 255 && !cut) begin
          queue.push_back(frame);
          last_cycle[frame] = cycle;
        end
        @(negedge clk);
        in_valid = 1'b0;
        in_first = 1'b0;
        in_last = 1'b0;
        if (cut && int'(resets[frame]) + RESET_CYCLES / 2 == channel) begin
          rst = 1'b0;
        end
      end
    end
    idle(600);
    if (queue.size() != 0) begin
      $error("%0d frames without a fit", queue.size());
      errors = errors + queue.size();
    end
    if (FIT_LANES == 2 && stalls != 0) begin
      $error("%0d read stalls with two lanes", stalls);
      errors = errors + 1;
    end
    if (latency_max > LATENCY_LIMIT) begin
      $error("latency %0d cycles over %0d", latency_max, LATENCY_LIMIT);
      errors = errors + 1;
    end
    $display("fit bench lanes %0d: %0d frames, %0d fits checked, %0d errors, %0d off the beam, latency %0d cycles, %0d stalls",
             FIT_LANES, frame_count, checked, errors, off_beam, latency_max, stalls);
    if (errors != 0) begin
      $fatal(1, "FAIL");
    end
    $display("PASS");
    $finish;
  end

endmodule
