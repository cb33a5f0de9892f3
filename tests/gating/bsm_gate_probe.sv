package bsm_gate_probe_pkg;

  localparam int PLANES = 4;
  localparam int MOST_LANES = 6;
  localparam int STAGES = 5;

  bit lane_enable [PLANES][MOST_LANES][STAGES];   // enable at the last rising edge of clk
  bit lane_present [PLANES][MOST_LANES];
  int lane_gates;

  localparam int MOST_MACROS = 21;

  int macro_count;
  int macro_depth [MOST_MACROS];
  string macro_name [MOST_MACROS];
  bit macro_bist_enable [MOST_MACROS];            // A_BIST_EN at the last rising edge of clk
  int march_step [MOST_MACROS];                   // March C- accesses taken in the current run
  bit march_tracking;                             // the current run began after the bench started

  // Position of pattern in text from start on, or -1
  function automatic int find(string text, string pattern, int start);
    for (int i = start; i + pattern.len() <= text.len(); i++)
      if (text.substr(i, i + pattern.len() - 1) == pattern)
        return i;
    return -1;
  endfunction

  function automatic int digit_after(string text, string pattern);
    int at;
    at = find(text, pattern, 0);
    if (at < 0 || at + pattern.len() >= text.len())
      return -1;
    return int'(text.getc(at + pattern.len())) - int'("0");
  endfunction

  // Access number step of March C- on a macro of depth words, in the order of the sequencer
  // {up(w0); up(r0,w1); up(r1,w0); down(r0,w1); down(r1,w0); up(r0)}
  function automatic void march_access(int depth, int step, output bit write, output int address,
                                       output bit data);
    int element;
    int offset;
    if (step < depth) begin
      write = 1'b1;
      address = step;
      data = 1'b0;
    end else if (step >= 9 * depth) begin
      write = 1'b0;
      address = step - 9 * depth;
      data = 1'b0;
    end else begin
      element = 1 + (step - depth) / (2 * depth);
      offset = (step - depth) % (2 * depth);
      write = offset % 2 == 1;
      address = (element == 3 || element == 4) ? depth - 1 - offset / 2 : offset / 2;
      data = write ? (element == 1 || element == 3) : (element == 2 || element == 4);
    end
  endfunction

endpackage

// The enable of one clock gate cell as it stands at each rising edge of its clock. Only the gates of
// the fit lane stages are kept, found by their instance path.
module bsm_gate_probe (
  input logic clk,
  input logic enable
);

  import bsm_gate_probe_pkg::*;

  int plane;
  int lane;
  int stage;

  initial begin
    string name;
    name = $sformatf("%m");
    plane = -1;
    if (find(name, "u_fit_engine", 0) >= 0 && find(name, "u_lane", 0) >= 0) begin
      plane = digit_after(name, "g_plane[");
      lane = digit_after(name, "g_lane[");
      stage = digit_after(name, "u_stage") - 1;
      if (plane < 0 || plane >= PLANES || lane < 0 || lane >= MOST_LANES || stage < 0 || stage >= STAGES)
        plane = -1;
    end
    if (plane >= 0) begin
      lane_present[plane][lane] = 1'b1;
      lane_gates++;
    end
  end

  always @(posedge clk)
    if (plane >= 0)
      lane_enable[plane][lane][stage] = (enable === 1'b1);

endmodule

// Fit lane gating. Stage 1 takes a group on each read, and stage n + 1 takes it one cycle after
// stage n, so each gate's enable must equal the one before it an edge earlier, while the reset
// holds every gate open. With the streams stopped no fit runs, and every lane gate stays shut.
module bsm_gate_check (
  input logic clk
);

  import bsm_gate_probe_pkg::*;

  localparam int IDLE_CYCLES = 1000;

  bit previous [PLANES][MOST_LANES][STAGES];

  // The bench's windows of rst_n and of the scan-exit hold, which reset the registers. SCAN_MODE
  // closes the ports but resets nothing.
  function automatic bit in_reset_window(int at_cycle);
    return bsm_tb.rst_n_window(at_cycle) || bsm_tb.hold_window(at_cycle);
  endfunction

  always @(negedge clk) begin
    int  at;
    bit  in_reset;
    bit  out_of_reset;
    bit  idle;

    at = bsm_tb.cycle;
    in_reset = in_reset_window(at - 1) && in_reset_window(at);
    out_of_reset = !in_reset_window(at - 1) && !in_reset_window(at - 2);
    idle = out_of_reset && !bsm_tb.stream_active && at - bsm_tb.stream_stop_cycle > IDLE_CYCLES;
    if (bsm_tb.bench_started && lane_gates > 0) begin
      for (int p = 0; p < PLANES; p++)
        for (int l = 0; l < MOST_LANES; l++) begin
          if (!lane_present[p][l])
            continue;
          for (int s = 0; s < STAGES; s++) begin
            if (in_reset && !lane_enable[p][l][s])
              bsm_tb.fail_repeated("lane gate in reset",
                                   $sformatf("plane %0d lane %0d stage %0d gate shut in reset", p, l, s + 1));
            if (out_of_reset && s > 0 && lane_enable[p][l][s] != previous[p][l][s - 1])
              bsm_tb.fail_repeated("lane gate",
                                   $sformatf("plane %0d lane %0d stage %0d gate %s with stage %0d %s an edge before",
                                             p, l, s + 1, lane_enable[p][l][s] ? "open" : "shut", s,
                                             previous[p][l][s - 1] ? "open" : "shut"));
            if (idle && lane_enable[p][l][s])
              bsm_tb.fail_repeated("lane gate idle",
                                   $sformatf("plane %0d lane %0d stage %0d gate open with the streams stopped",
                                             p, l, s + 1));
          end
        end
    end
    previous = lane_enable;
  end

  initial begin
    @(posedge bsm_tb.bench_ready);
    if (lane_gates != 0 && lane_gates != PLANES * STAGES * bsm_tb.fit_lanes)
      bsm_tb.fail($sformatf("%0d fit lane gates found for %0d lanes a plane", lane_gates, bsm_tb.fit_lanes));
    if (lane_gates == 0)
      bsm_tb.fail("no fit lane gate found");
  end

endmodule

bind sg13g2_slgcp_1 bsm_gate_probe u_gate_probe (
  .clk(CLK),
  .enable(GATE)
);

bind bsm_tb bsm_gate_check u_gate_check (
  .clk(clk)
);

// The pins of one SRAM macro. Every BIST access must be the next one of March C- over the macro's
// own depth. A frame buffer writes a word with its upper strip, so it never writes in two
// consecutive cycles. A calibration table is loaded from word 0 up, so each functional write goes
// to word 0 or to the word after the one before it.
module bsm_macro_probe #(
  parameter int WIDTH = 32,
  parameter int ADDR_BITS = 8
) (
  input logic                 clk,
  input logic                 men,
  input logic                 wen,
  input logic [ADDR_BITS-1:0] addr,
  input logic                 bist_enable,
  input logic                 bist_men,
  input logic                 bist_wen,
  input logic                 bist_ren,
  input logic [ADDR_BITS-1:0] bist_addr,
  input logic [WIDTH-1:0]     bist_din
);

  import bsm_gate_probe_pkg::*;

  localparam int DEPTH = 1 << ADDR_BITS;

  string name;
  int id;
  bit frame_buffer;
  bit calibration;
  bit previous_write;
  int previous_address;

  initial begin
    name = $sformatf("%m");
    if (find(name, "dut.", 0) >= 0)
      name = name.substr(find(name, "dut.", 0) + 4, name.len() - 1);
    if (find(name, ".u_macro_probe", 0) >= 0)
      name = name.substr(0, find(name, ".u_macro_probe", 0) - 1);
    frame_buffer = find(name, "u_frame_buffer", 0) >= 0;
    calibration = find(name, "u_calibration", 0) >= 0;
    previous_write = 1'b0;
    previous_address = 255;
    id = macro_count;
    if (id < MOST_MACROS) begin
      macro_depth[id] = DEPTH;
      macro_name[id] = name;
    end
    macro_count++;
  end

  always @(posedge clk) begin
    bit write;
    int address;
    bit data;
    bit functional_write;

    if (id < MOST_MACROS) begin
      macro_bist_enable[id] = bist_enable === 1'b1;

      // MARCH C- AT THE BIST PORT
      if (march_tracking && bist_enable === 1'b1 && bist_men === 1'b1) begin
        if (march_step[id] >= 10 * DEPTH) begin
          bsm_tb.fail_repeated("march extra", $sformatf("%s: BIST access after the last of March C-", name));
        end else begin
          march_access(DEPTH, march_step[id], write, address, data);
          if (bist_wen !== write || bist_ren !== !write || bist_addr !== ADDR_BITS'(address) ||
              (write && bist_din !== {WIDTH{data}}))
            bsm_tb.fail_repeated("march access",
                                 $sformatf("%s: BIST access %0d has wen %b, ren %b, address %0d, where March C- %s %0d at address %0d",
                                           name, march_step[id], bist_wen, bist_ren, bist_addr,
                                           write ? "writes" : "reads", data, address));
        end
        march_step[id]++;
      end
    end

    // FUNCTIONAL WRITES
    functional_write = bist_enable === 1'b0 && men === 1'b1 && wen === 1'b1;
    if (bsm_tb.bench_started) begin
      if (frame_buffer && functional_write && previous_write)
        bsm_tb.fail_repeated("buffer write",
                             $sformatf("%s: frame buffer writes in two consecutive cycles, address %0d", name, addr));
      if (calibration && functional_write) begin
        if (addr != 0 && int'(addr) != previous_address + 1)
          bsm_tb.fail_repeated("table write",
                               $sformatf("%s: calibration write to word %0d after word %0d", name, addr, previous_address));
        previous_address = addr;
      end
    end
    previous_write = functional_write;
  end

endmodule

// BIST runs seen at the macros. A run lasts while any macro has A_BIST_EN set, and every macro starts
// it from the first access of March C-. All macros run together, each over its own depth, and the
// 512-word ones finish last, so once they have taken all 5,120 accesses every macro must have taken
// ten a word. A run cut by a reset ends earlier and is not judged.
module bsm_march_check (
  input logic clk
);

  import bsm_gate_probe_pkg::*;

  bit run_open;

  always @(negedge clk) begin
    bit any_enabled;
    bit deepest_done;
    int deepest;
    int complete;

    any_enabled = 1'b0;
    for (int m = 0; m < macro_count && m < MOST_MACROS; m++)
      any_enabled |= macro_bist_enable[m];

    if (any_enabled && !run_open) begin
      run_open = 1'b1;
      march_tracking = bsm_tb.bench_started;
      for (int m = 0; m < MOST_MACROS; m++)
        march_step[m] = 0;
    end else if (!any_enabled && run_open) begin
      run_open = 1'b0;
      deepest = 0;
      for (int m = 0; m < macro_count && m < MOST_MACROS; m++)
        if (macro_depth[m] > deepest)
          deepest = macro_depth[m];
      deepest_done = march_tracking && deepest > 0;
      for (int m = 0; m < macro_count && m < MOST_MACROS; m++)
        if (macro_depth[m] == deepest && march_step[m] != 10 * deepest)
          deepest_done = 1'b0;
      if (deepest_done) begin
        complete = 0;
        for (int m = 0; m < macro_count && m < MOST_MACROS; m++)
          if (march_step[m] != 10 * macro_depth[m])
            bsm_tb.fail($sformatf("%s took %0d BIST accesses in a finished run, March C- gives %0d",
                                  macro_name[m], march_step[m], 10 * macro_depth[m]));
          else
            complete++;
        $display("note: BIST run ended in cycle %0d, March C- complete at %0d of %0d macros", bsm_tb.cycle,
                 complete, macro_count);
      end
      march_tracking = 1'b0;
    end
  end

  initial begin
    int buffers;
    @(posedge bsm_tb.bench_ready);
    buffers = (bsm_tb.fit_lanes + 1) / 2 > 2 ? (bsm_tb.fit_lanes + 1) / 2 : 2;
    if (macro_count != 9 + 4 * buffers)
      bsm_tb.fail($sformatf("%0d SRAM macros found for %0d lanes a plane", macro_count, bsm_tb.fit_lanes));
  end

endmodule

bind RM_IHPSG13_1P_256x32_c2_bm_bist bsm_macro_probe #(
  .WIDTH(32),
  .ADDR_BITS(8)
) u_macro_probe (
  .clk(A_CLK),
  .men(A_MEN),
  .wen(A_WEN),
  .addr(A_ADDR),
  .bist_enable(A_BIST_EN),
  .bist_men(A_BIST_MEN),
  .bist_wen(A_BIST_WEN),
  .bist_ren(A_BIST_REN),
  .bist_addr(A_BIST_ADDR),
  .bist_din(A_BIST_DIN)
);

bind RM_IHPSG13_1P_256x48_c2_bm_bist bsm_macro_probe #(
  .WIDTH(48),
  .ADDR_BITS(8)
) u_macro_probe (
  .clk(A_CLK),
  .men(A_MEN),
  .wen(A_WEN),
  .addr(A_ADDR),
  .bist_enable(A_BIST_EN),
  .bist_men(A_BIST_MEN),
  .bist_wen(A_BIST_WEN),
  .bist_ren(A_BIST_REN),
  .bist_addr(A_BIST_ADDR),
  .bist_din(A_BIST_DIN)
);

bind RM_IHPSG13_1P_512x64_c2_bm_bist bsm_macro_probe #(
  .WIDTH(64),
  .ADDR_BITS(9)
) u_macro_probe (
  .clk(A_CLK),
  .men(A_MEN),
  .wen(A_WEN),
  .addr(A_ADDR),
  .bist_enable(A_BIST_EN),
  .bist_men(A_BIST_MEN),
  .bist_wen(A_BIST_WEN),
  .bist_ren(A_BIST_REN),
  .bist_addr(A_BIST_ADDR),
  .bist_din(A_BIST_DIN)
);

bind bsm_tb bsm_march_check u_march_check (
  .clk(clk)
);
