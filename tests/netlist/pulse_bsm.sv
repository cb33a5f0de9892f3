// Two copies of the routed netlist behind the bench's ports, the second with scan_en pulses of its own.
`timescale 1ns / 1ps

module bsm (
  input  wire        clk,
  input  wire        rst_n,

  // CHAMBER STREAMS
  input  wire        cs0_valid,
  input  wire        cs0_first,
  input  wire [19:0] cs0_data,
  input  wire        cs1_valid,
  input  wire        cs1_first,
  input  wire [19:0] cs1_data,
  input  wire        cs2_valid,
  input  wire        cs2_first,
  input  wire [19:0] cs2_data,
  input  wire        cs3_valid,
  input  wire        cs3_first,
  input  wire [19:0] cs3_data,
  input  wire        cs4_valid,
  input  wire        cs4_first,
  input  wire [19:0] cs4_data,
  input  wire        cs5_valid,
  input  wire        cs5_first,
  input  wire [19:0] cs5_data,

  // PACKET STREAMS
  input  wire        pkt_in_tvalid,
  output wire        pkt_in_tready,
  input  wire [31:0] pkt_in_tdata,
  input  wire        pkt_in_tlast,
  output wire        pkt_out_tvalid,
  input  wire        pkt_out_tready,
  output wire [31:0] pkt_out_tdata,
  output wire        pkt_out_tlast,

  // RESULT STREAM
  output wire        res_tvalid,
  input  wire        res_tready,
  output wire [63:0] res_tdata,
  output wire        res_tlast,

  // BEAM SEQUENCER
  output wire        ilk_active,
  output wire [5:0]  ilk_cause,
  output wire        spot_done,
  output wire [8:0]  spot_index,
  input  wire        spot_ack,

  // SCAN AND TAP
  input  wire [15:0] scan_in,
  output wire [15:0] scan_out,
  input  wire        scan_en,
  input  wire        tck,
  input  wire        tms,
  input  wire        tdi,
  output wire        tdo,
  input  wire        trst_n
);

  localparam logic [2:0] OP_ARM = 3'd5;
  localparam logic [3:0] HEADER_MARKER = 4'hA;
  localparam logic [3:0] SCAN_MODE = 4'b1000;
  localparam int PRINTED = 12;  // differences printed of each kind
  localparam int UNIT_PRINTED = 3;  // state differences printed of each unit

  // REFERENCE COPY
  // Only this copy drives the bench.
  bsm_netlist u_reference (.*);

  // PULSED COPY
  logic        pulse = 1'b0;
  wire         pulsed_pkt_in_tready;
  wire         pulsed_pkt_out_tvalid;
  wire  [31:0] pulsed_pkt_out_tdata;
  wire         pulsed_pkt_out_tlast;
  wire         pulsed_res_tvalid;
  wire  [63:0] pulsed_res_tdata;
  wire         pulsed_res_tlast;
  wire         pulsed_ilk_active;
  wire  [5:0]  pulsed_ilk_cause;
  wire         pulsed_spot_done;
  wire  [8:0]  pulsed_spot_index;
  wire  [15:0] pulsed_scan_out;
  wire         pulsed_tdo;

  bsm_netlist u_pulsed (
    .*,
    .scan_en(scan_en | pulse),
    .pkt_in_tready(pulsed_pkt_in_tready),
    .pkt_out_tvalid(pulsed_pkt_out_tvalid),
    .pkt_out_tdata(pulsed_pkt_out_tdata),
    .pkt_out_tlast(pulsed_pkt_out_tlast),
    .res_tvalid(pulsed_res_tvalid),
    .res_tdata(pulsed_res_tdata),
    .res_tlast(pulsed_res_tlast),
    .ilk_active(pulsed_ilk_active),
    .ilk_cause(pulsed_ilk_cause),
    .spot_done(pulsed_spot_done),
    .spot_index(pulsed_spot_index),
    .scan_out(pulsed_scan_out),
    .tdo(pulsed_tdo)
  );

  // SETTINGS
  // Pulse n raises scan_en for pulse_cycles rising edges of clk, starting pulse_start + n * pulse_every
  // edges after the edge that takes the last word of the first ARM packet (0 is that edge itself).
  int  pulse_cycles = 0;
  int  pulse_start = 0;
  int  pulse_every = 0;
  int  pulse_count = 1;
  real period_ns = 7.8125;

  initial begin
    void'($value$plusargs("scan_pulse_cycles=%d", pulse_cycles));
    void'($value$plusargs("scan_pulse_start=%d", pulse_start));
    void'($value$plusargs("scan_pulse_every=%d", pulse_every));
    void'($value$plusargs("scan_pulse_count=%d", pulse_count));
    void'($value$plusargs("period_ns=%f", period_ns));
    if (pulse_cycles <= 0) begin
      pulse_count = 0;
    end
    $display("pulse bench: %0d pulses of %0d cycles, the first %0d cycles after the ARM key, every %0d", pulse_count,
             pulse_cycles, pulse_start, pulse_every);
  end

  // COUNTERS
  int cycle = 0;
  int key_edge = -1;
  int pulses_applied = 0;
  int pulse_edges = 0;
  int scan_mode_errors = 0;
  int compared_cycles = 0;
  int state_cycles = 0;
  int first_state_cycle = -1;
  int port_cycles = 0;
  int first_port_cycle = -1;
  int ilk_errors = 0;
  int first_ilk_cycle = -1;
  int memory_words = 0;
  int memory_errors = 0;
  int memory_printed = 0;
  logic previous_ilk_active = 1'bx;
  bit in_packet = 1'b0;
  bit arm_packet = 1'b0;
  int port_first [string];
  int port_count [string];

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // COMPARISON
  function automatic bit compare_port(string name, logic [63:0] reference, logic [63:0] pulsed);
    if (pulsed !== reference) begin
      if (!port_first.exists(name)) begin
        port_first[name] = cycle;
        port_count[name] = 0;
        $display("cycle %0d: port %s first differs, %0h in the pulsed copy, %0h in the reference", cycle, name, pulsed,
                 reference);
      end
      port_count[name]++;
      return 1'b1;
    end
    return 1'b0;
  endfunction

  int macro_words [int];
  int macro_errors [int];

  function automatic void compare_word(int macro, int address, logic [63:0] reference, logic [63:0] pulsed);
    if (!macro_words.exists(macro)) begin
      macro_words[macro] = 0;
      macro_errors[macro] = 0;
    end
    memory_words++;
    macro_words[macro]++;
    if (pulsed !== reference) begin
      memory_errors++;
      macro_errors[macro]++;
      if (memory_printed < PRINTED) begin
        memory_printed++;
        $display("memory %s word %0d: %0h in the pulsed copy, %0h in the reference", macro_names[macro], address,
                 pulsed, reference);
      end
    end
  endfunction

  `include "pulse_state.svh"

  function automatic string unit_of(string name);
    for (int at = 0; at < name.len(); at++) begin
      if (name[at] == "/") begin
        return name.substr(0, at - 1);
      end
    end
    return "top";
  endfunction

  // Differing bits by unit, with the first few of each unit by name.
  function automatic void print_state(string heading);
    logic [STATE_BITS-1:0] reference = reference_state();
    logic [STATE_BITS-1:0] pulsed = pulsed_state();
    int                    differ_count [string];
    int                    unit_count [string];
    int                    total = 0;
    string                 unit;
    for (int index = 0; index < STATE_BITS; index++) begin
      total += pulsed[index] !== reference[index];
    end
    $display("%s: %0d of %0d bits differ", heading, total, STATE_BITS);
    for (int index = 0; index < STATE_BITS; index++) begin
      unit = unit_of(state_names[index]);
      if (!unit_count.exists(unit)) begin
        unit_count[unit] = 0;
        differ_count[unit] = 0;
      end
      unit_count[unit]++;
      if (pulsed[index] !== reference[index]) begin
        differ_count[unit]++;
        if (differ_count[unit] <= UNIT_PRINTED) begin
          $display("  %s %b in the pulsed copy, %b in the reference", state_names[index], pulsed[index],
                   reference[index]);
        end
      end
    end
    foreach (differ_count[name]) begin
      if (differ_count[name] > 0) begin
        $display("  %-28s %6d of %6d differ", name, differ_count[name], unit_count[name]);
      end
    end
  endfunction

  function automatic void compare_state();
    if (groups_differing == '0) begin
      return;
    end
    state_cycles++;
    if (first_state_cycle < 0) begin
      first_state_cycle = cycle;
      print_state($sformatf("cycle %0d: first state difference", cycle));
    end
  endfunction

  wire [134:0] reference_ports = {pkt_in_tready, pkt_out_tvalid, pkt_out_tdata, pkt_out_tlast, res_tvalid, res_tdata,
                                   res_tlast, ilk_active, ilk_cause, spot_done, spot_index, scan_out, tdo};
  wire [134:0] pulsed_ports = {pulsed_pkt_in_tready, pulsed_pkt_out_tvalid, pulsed_pkt_out_tdata,
                                pulsed_pkt_out_tlast, pulsed_res_tvalid, pulsed_res_tdata, pulsed_res_tlast,
                                pulsed_ilk_active, pulsed_ilk_cause, pulsed_spot_done, pulsed_spot_index,
                                pulsed_scan_out, pulsed_tdo};

  // Ports one by one only in a cycle where they differ, to keep the cycles without a difference cheap.
  function automatic void compare_ports();
    bit differed = 1'b0;
    differed |= compare_port("pkt_in_tready", pkt_in_tready, pulsed_pkt_in_tready);
    differed |= compare_port("pkt_out_tvalid", pkt_out_tvalid, pulsed_pkt_out_tvalid);
    differed |= compare_port("pkt_out_tdata", pkt_out_tdata, pulsed_pkt_out_tdata);
    differed |= compare_port("pkt_out_tlast", pkt_out_tlast, pulsed_pkt_out_tlast);
    differed |= compare_port("res_tvalid", res_tvalid, pulsed_res_tvalid);
    differed |= compare_port("res_tdata", res_tdata, pulsed_res_tdata);
    differed |= compare_port("res_tlast", res_tlast, pulsed_res_tlast);
    differed |= compare_port("ilk_active", ilk_active, pulsed_ilk_active);
    differed |= compare_port("ilk_cause", ilk_cause, pulsed_ilk_cause);
    differed |= compare_port("spot_done", spot_done, pulsed_spot_done);
    differed |= compare_port("spot_index", spot_index, pulsed_spot_index);
    differed |= compare_port("scan_out", scan_out, pulsed_scan_out);
    differed |= compare_port("tdo", tdo, pulsed_tdo);
    if (differed) begin
      port_cycles++;
      if (first_port_cycle < 0) begin
        first_port_cycle = cycle;
      end
    end
  endfunction

  function automatic void compare_cycle();
    compared_cycles++;
    if (pulsed_ports !== reference_ports) begin
      compare_ports();
    end

    if (key_edge >= 0 && ilk_active !== previous_ilk_active) begin
      $display("cycle %0d: ilk_active %b in the reference (%b in the pulsed copy)", cycle, ilk_active,
               pulsed_ilk_active);
    end
    previous_ilk_active = ilk_active;

    // INTERLOCK DROPPED
    if (ilk_active === 1'b1 && pulsed_ilk_active !== 1'b1) begin
      ilk_errors++;
      if (first_ilk_cycle < 0) begin
        first_ilk_cycle = cycle;
        $display("cycle %0d: ilk_active %b in the pulsed copy while the reference asserts it", cycle,
                 pulsed_ilk_active);
      end
    end
    compare_state();
  endfunction

  // PULSES
  // A word is taken at the next edge when tvalid and tready are both high now.
  function automatic void follow_packets();
    if (pkt_in_tvalid !== 1'b1 || pkt_in_tready !== 1'b1) begin
      return;
    end
    if (!in_packet) begin
      arm_packet = pkt_in_tdata[31:28] === HEADER_MARKER && pkt_in_tdata[27:25] === OP_ARM;
    end
    in_packet = pkt_in_tlast !== 1'b1;
    if (!in_packet && arm_packet && key_edge < 0) begin
      key_edge = cycle + 1;
      $display("cycle %0d: the last word of the ARM packet (%08h) is taken", key_edge, pkt_in_tdata);
    end
  endfunction

  function automatic bit pulse_at(int edge_number);
    int offset;
    if (key_edge < 0 || pulse_count <= 0) begin
      return 1'b0;
    end
    offset = edge_number - key_edge - pulse_start;
    if (offset < 0) begin
      return 1'b0;
    end
    if (pulse_every > 0) begin
      if (offset / pulse_every >= pulse_count) begin
        return 1'b0;
      end
      offset = offset % pulse_every;
    end
    return offset < pulse_cycles;
  endfunction

  function automatic void schedule_pulse();
    bit next = pulse_at(cycle + 1);
    if (next && !pulse_at(cycle)) begin
      pulses_applied++;
      $display("cycle %0d: pulse %0d of scan_en begins, %0d cycles after the ARM key, for %0d cycles", cycle + 1,
               pulses_applied, cycle + 1 - key_edge, pulse_cycles);
    end
    if (next) begin
      pulse_edges++;
      if ($isunknown(instruction_flops) || instruction_flops === SCAN_MODE) begin
        scan_mode_errors++;
        if (scan_mode_errors <= PRINTED) begin
          $display("cycle %0d: instruction register %b during a pulse", cycle + 1, instruction_flops);
        end
      end
    end
    pulse = next;
  endfunction

  // Both copies are sampled late in the low phase of clk, after the bench has changed its inputs and
  // before the next rising edge.
  always @(negedge clk) begin
    #(period_ns * 0.4);
    compare_cycle();
    follow_packets();
    schedule_pulse();
  end

  // VERDICT
  final begin
    string ports = "";
    compare_memories();
    foreach (port_first[name]) begin
      ports = {ports, $sformatf(" %s (from cycle %0d, %0d cycles)", name, port_first[name], port_count[name])};
    end
    $display("pulse bench: %0d cycles compared, ARM key at cycle %0d, %0d of %0d pulses applied, %0d cycles of scan_en",
             compared_cycles, key_edge, pulses_applied, pulse_count, pulse_edges);
    $display("pulse bench: %0d state bits compared every cycle (%0d registers, %0d clock gates, %0d SRAM outputs)",
             STATE_BITS, REGISTERS, CLOCK_GATES, STATE_BITS - REGISTERS - CLOCK_GATES);
    $display("pulse bench: state differed in %0d cycles, ports in %0d cycles, %0d of %0d SRAM words at the end",
             state_cycles, port_cycles, memory_errors, memory_words);
    if (groups_differing != '0) begin
      print_state("pulse bench: at the end");
    end
    foreach (macro_errors[macro]) begin
      if (macro_errors[macro] > 0) begin
        $display("pulse bench: %s %0d of %0d words differ", macro_names[macro], macro_errors[macro],
                 macro_words[macro]);
      end
    end
    if (ports != "") begin
      $display("pulse bench: ports that differed:%s", ports);
    end
    if (ilk_errors > 0) begin
      $display("pulse bench: ilk_active low in the pulsed copy in %0d cycles where the reference asserts it",
               ilk_errors);
    end
    if (pulses_applied < pulse_count || scan_mode_errors > 0) begin
      $display("FAIL pulse: %0d of %0d pulses applied, %0d pulse cycles with SCAN_MODE loaded or unknown",
               pulses_applied, pulse_count, scan_mode_errors);
      $error("scan_en pulses not applied as asked");
    end else if (state_cycles > 0 || port_cycles > 0 || memory_errors > 0 || ilk_errors > 0) begin
      $display("FAIL pulse: first state difference at cycle %0d, at a port %0d, %0d cycles of ilk_active dropped",
               first_state_cycle, first_port_cycle, ilk_errors);
      $error("scan_en pulses changed the design");
    end else begin
      $display("PASS pulse: %0d pulses (%0d cycles of scan_en), state, ports and SRAM words equal over %0d cycles",
               pulses_applied, pulse_edges, compared_cycles);
    end
  end

endmodule
