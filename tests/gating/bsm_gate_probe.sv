package bsm_gate_probe_pkg;

  localparam int PLANES = 4;
  localparam int MOST_LANES = 6;
  localparam int STAGES = 5;

  bit lane_enable [PLANES][MOST_LANES][STAGES];   // enable at the last rising edge of clk
  bit lane_present [PLANES][MOST_LANES];
  int lane_gates;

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
