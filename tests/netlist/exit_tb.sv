// Exit from scan mode on the routed netlist, with or without its extracted delays.
`timescale 1ns / 1ps

module exit_tb;

  import bsm_tb_pkg::*;

  `include "harness.svh"
  `include "chains.svh"
  `include "probes.svh"

  localparam int RESET_CYCLES = 32;
  localparam int QUIET_CYCLES = 60;
  localparam int SCAN_QUIET_CYCLES = 600;                     // after a random fill, past a frame and a fit
  localparam int OPEN_EARLIEST = SCAN_EXIT_HOLD_EDGES + 1;   // edge after which pkt_in_tready may rise
  localparam int OPEN_LATEST = SCAN_EXIT_HOLD_EDGES + 2;     // the same, for a fall within a setup time
  localparam logic [5:0] CLOSED = 6'b001000;
  localparam realtime SHIFT_HALF = 20.0;
  localparam realtime CLK_PERIOD = 2 * CLK_HALF;
  localparam realtime SETTLE = 6.0;    // from a clk edge to settled outputs, with margin

  string run_name = "";
  string exit_kind = "scan";

  // SCAN_MODE IN THE INSTRUCTION FLOPS
  // test_mode is seen to rise and fall where the instruction flops change. Synthesis may store a
  // bit inverted, so the flops' code of SCAN_MODE is taken from what they hold after trst_n,
  // which is IDCODE. The hold is counted in rising edges of clk at the port after the port event
  // that ends SCAN_MODE, the falling edge of tck in Update-IR or the fall of trst_n, and also
  // after the change of the instruction flops, which comes about a ns later.
  logic [3:0] scan_code = 'x;
  bit      in_scan_mode = 1'b0;
  bit      fell = 1'b0;
  realtime fall_time;
  realtime port_fall_time;
  realtime tck_fall_time = -1.0;
  realtime trst_fall_time = -1.0;
  realtime last_edge = 0.0;
  int      entry_edges = 0;
  int      exit_edges = 0;
  int      flop_edges = 0;

  always @(negedge tck) begin
    tck_fall_time = $realtime;
  end

  always @(negedge trst_n) begin
    trst_fall_time = $realtime;
  end

  always @(instruction_flops) begin
    if (!in_scan_mode && instruction_flops === scan_code) begin
      in_scan_mode = 1'b1;
      fell = 1'b0;
      entry_edges = 0;
      $display("test_mode rose at %0.3f ns", $realtime);
    end else if (in_scan_mode && instruction_flops !== scan_code) begin
      $display("test_mode fell at %0.3f ns", $realtime);
      in_scan_mode = 1'b0;
      fell = 1'b1;
      fall_time = $realtime;
      port_fall_time = tck_fall_time > trst_fall_time ? tck_fall_time : trst_fall_time;
      exit_edges = last_edge > port_fall_time ? 1 : 0;
      flop_edges = 0;
    end
  end

  always @(posedge clk) begin
    last_edge = $realtime;
    if (in_scan_mode) begin
      entry_edges++;
    end
    if (fell) begin
      exit_edges++;
      flop_edges++;
    end
  end

  // PORT WATCH
  // From a settle time after the second clk edge under SCAN_MODE to the end of the quiet stretch
  // after the hold, every change at a port is checked, so that a gap of a few tenths of a ns shows.
  // ilk_cause[4] follows test_mode and may fall once. pkt_in_tready must stay 0 until the hold
  // has passed, and its first rise ends the hold. The packet ports are left alone after that, since
  // a register read follows.
  bit      watch = 1'b0;
  bit      opened = 1'b0;
  bit      test_bit_fell = 1'b0;
  int      open_edge = 0;
  int      open_flop_edge = 0;
  realtime open_delay;
  realtime open_time;
  int      glitches = 0;
  int      glitches_shown = 0;
  realtime glitch_start = -1.0;
  realtime longest_glitch = 0.0;
  string   glitch_ports = "";

  function automatic string port_values();
    return $sformatf("ilk_active %b ilk_cause %b spot_done %b spot_index %0d pkt_in_tready %b pkt_out_tvalid %b res_tvalid %b",
                     ilk_active, ilk_cause, spot_done, spot_index, pkt_in_tready, pkt_out_tvalid, res_tvalid);
  endfunction

  function automatic string ports_wrong();
    string wrong;
    wrong = "";
    if (ilk_active !== 1'b1) wrong = {wrong, " ilk_active"};
    if ({ilk_cause[5], ilk_cause[3:0]} !== 5'b01000 || $isunknown(ilk_cause[4])
        || (in_scan_mode && ilk_cause[4] !== 1'b1) || (test_bit_fell && ilk_cause[4] !== 1'b0)) begin
      wrong = {wrong, " ilk_cause"};
    end
    if (spot_done !== 1'b0) wrong = {wrong, " spot_done"};
    if (spot_index !== 9'd0) wrong = {wrong, " spot_index"};
    if (res_tvalid !== 1'b0) wrong = {wrong, " res_tvalid"};
    if (!opened && pkt_out_tvalid !== 1'b0) wrong = {wrong, " pkt_out_tvalid"};
    if (!opened && pkt_in_tready !== 1'b0 && !(fell && pkt_in_tready === 1'b1)) wrong = {wrong, " pkt_in_tready"};
    return wrong;
  endfunction

  // pkt_in_tready that falls again before a word has moved was a gap, not the end of the hold.
  bit word_moved = 1'b0;

  always @(posedge clk) begin
    if (opened && pkt_in_tvalid && pkt_in_tready === 1'b1) begin
      word_moved = 1'b1;
    end
  end

  always @(ilk_active or ilk_cause or spot_done or spot_index or pkt_in_tready or pkt_out_tvalid or res_tvalid) begin
    if (watch) begin
      string wrong;
      #0;
      if (opened && !word_moved && pkt_in_tready !== 1'b1) begin
        opened = 1'b0;
        glitches++;
        if ($realtime - open_time > longest_glitch) begin
          longest_glitch = $realtime - open_time;
        end
        if (glitches_shown < 5) begin
          glitches_shown++;
          fail($sformatf("%s, %0.3f ns, %0.3f ns after the last clk edge: ports not closed (pkt_in_tready) after edge %0d %s",
                         run_name, open_time, open_time - last_edge, open_edge, "after the fall"));
          $display("%s: ports closed again after %0.3f ns (pkt_in_tready)", run_name, $realtime - open_time);
        end else begin
          errors++;
        end
      end
      wrong = ports_wrong();
      if (fell && !opened && pkt_in_tready === 1'b1 && wrong == "") begin
        opened = 1'b1;
        open_edge = exit_edges;
        open_flop_edge = flop_edges;
        open_time = $realtime;
        open_delay = $realtime - last_edge;
      end
      if (ilk_cause[4] === 1'b0 && fell) begin
        test_bit_fell = 1'b1;
      end
      if (wrong != "" && glitch_start < 0.0) begin
        glitch_start = $realtime;
        glitch_ports = wrong;
        glitches++;
        if (glitches_shown < 5) begin
          glitches_shown++;
          fail($sformatf("%s, %0.3f ns, %0.3f ns after the last clk edge: ports not closed (%s), %s", run_name,
                         $realtime, $realtime - last_edge, wrong.substr(1, wrong.len() - 1), port_values()));
        end else begin
          errors++;
        end
      end else if (wrong == "" && glitch_start >= 0.0) begin
        if ($realtime - glitch_start > longest_glitch) begin
          longest_glitch = $realtime - glitch_start;
        end
        if (glitches_shown <= 5) begin
          $display("%s: ports closed again after %0.3f ns (%s)", run_name, $realtime - glitch_start,
                   glitch_ports.substr(1, glitch_ports.len() - 1));
        end
        glitch_start = -1.0;
      end
    end
  end

  task automatic start_watch();
    wait (in_scan_mode && entry_edges >= 2);
    #(SETTLE);
    opened = 1'b0;
    word_moved = 1'b0;
    test_bit_fell = 1'b0;
    glitch_start = -1.0;
    watch = 1'b1;
    if (ports_wrong() != "") begin
      fail($sformatf("%s: ports not closed %0.1f ns after the second clk edge under SCAN_MODE, %s", run_name, SETTLE,
                     port_values()));
    end
  endtask

  // REPLIES
  // Outputs are read at the rising edge of clk, before the edge's own changes reach the ports.
  bit [31:0] replies [$];

  always @(posedge clk) begin
    if (pkt_out_tvalid === 1'b1) begin
      replies.push_back(pkt_out_tdata);
    end
  end

  // HOLD AND FIRST ACCESS
  // A READ_REG header of the ID register waits at pkt_in from the middle of the hold, so that it
  // moves at the first edge after the hold. The edge that raises pkt_in_tready is the first after
  // the hold, so it must be the 35th after the port event, or the 36th where the fall meets a
  // setup time. A clk edge reaches the block's flops later than the port by the clock's insertion
  // delay, so an edge that comes at the port just ahead of the event can still follow the fall
  // inside, and the 34th is also right where the port event comes within that delay after an
  // edge. The delay from the edge to the rise of pkt_in_tready, which adds the register and the
  // port gate to the insertion, stands in for it.
  int  exits = 0;
  int  phase_open [$];
  int  opened_at [int];
  int  flops_opened_at [int];
  real fall_phase;

  task automatic finish_exit();
    bit [31:0] header;
    header = make_header(OP_READ_REG, 3'd0, 9'(REG_ID), 9'd0);
    wait (fell);
    fall_phase = (port_fall_time - last_edge) / CLK_PERIOD;
    if (fall_phase < 0.0) begin
      fall_phase += 1.0;
    end
    replies.delete();
    wait (exit_edges >= SCAN_EXIT_HOLD_EDGES / 2);
    @(negedge clk);
    pkt_in_tvalid = 1'b1;
    pkt_in_tdata = header;
    pkt_in_tlast = 1'b1;
    fork
      begin
        wait (exit_edges >= OPEN_LATEST + 4);
      end
      begin
        do begin
          @(posedge clk);
        end while (pkt_in_tready !== 1'b1);
        @(negedge clk);
        pkt_in_tvalid = 1'b0;
        pkt_in_tlast = 1'b0;
      end
    join_any
    wait (exit_edges >= OPEN_LATEST + (exit_kind == "scan" ? SCAN_QUIET_CYCLES : QUIET_CYCLES));
    disable fork;
    watch = 1'b0;
    pkt_in_tvalid = 1'b0;
    pkt_in_tlast = 1'b0;

    exits++;
    if (!opened) begin
      fail($sformatf("%s: pkt_in_tready never rose after the fall of test_mode", run_name));
    end else if (open_edge > OPEN_LATEST || open_edge < OPEN_EARLIEST - 1
                 || (open_edge == OPEN_EARLIEST - 1 && fall_phase * CLK_PERIOD >= open_delay)) begin
      fail($sformatf("%s: pkt_in_tready rose after edge %0d after the fall, which came %0.3f ns after an edge, %s %0d or %0d, or %0d within %0.3f ns after an edge",
                     run_name, open_edge, fall_phase * CLK_PERIOD, "expected", OPEN_EARLIEST, OPEN_LATEST,
                     OPEN_EARLIEST - 1, open_delay));
    end
    phase_open.push_back(opened ? open_edge : -1);
    if (opened) begin
      opened_at[open_edge] = opened_at.exists(open_edge) ? opened_at[open_edge] + 1 : 1;
      flops_opened_at[open_flop_edge] = flops_opened_at.exists(open_flop_edge) ? flops_opened_at[open_flop_edge] + 1 : 1;
    end
    if (replies.size() < 2 || replies[0] !== reply_header(header, ST_OK) || replies[1] !== ID_VALUE) begin
      fail($sformatf("%s: the ID read in the first cycle after the hold gave %p", run_name, replies));
    end
    if (glitch_start >= 0.0) begin
      fail($sformatf("%s: ports still open at the end of the watch", run_name));
    end
    $display("%s: %s at %0.3f ns, %0.3f ns after an edge, instruction flops %0.3f ns later, %s %0d (%0d %s), %0.3f ns after its edge, %0d gaps, longest %0.3f ns",
             run_name, trst_fall_time > tck_fall_time ? "trst_n fell" : "tck fell", port_fall_time,
             fall_phase * CLK_PERIOD, fall_time - port_fall_time, "pkt_in_tready from edge", open_edge, open_flop_edge,
             "after the flops' change", open_delay, glitches, longest_glitch);
    glitches = 0;
    glitches_shown = 0;
    longest_glitch = 0.0;
    fell = 1'b0;
  endtask

  // RESET
  task automatic power_up();
    run_name = "power-up";
    #(10.0);
    trst_n = 1'b1;
    scan_code = instruction_flops ^ IDCODE ^ SCAN_MODE;
    if ($isunknown(scan_code)) begin
      fail($sformatf("power-up: instruction flops %b after trst_n", instruction_flops));
    end
    repeat (4) @(posedge clk);
    @(negedge clk);
    #(1.0);
    rst_n = 1'b0;
    repeat (RESET_CYCLES) @(posedge clk);
    @(negedge clk);
    #(1.0);
    rst_n = 1'b1;
    repeat (QUIET_CYCLES) @(posedge clk);
    if ({ilk_active, ilk_cause, spot_done, spot_index, pkt_in_tready, pkt_out_tvalid, res_tvalid} !==
        {1'b1, CLOSED, 1'b0, 9'd0, 1'b1, 1'b0, 1'b0}) begin
      fail($sformatf("power-up: after reset %s", port_values()));
    end
  endtask

  // RANDOM FILL
  // SCAN_MODE is taken with clk stopped, and every chain is filled with random data through
  // scan_in at 25 MHz, clk and tck in phase, with the capture pulses given after it.
  task automatic fill_chains(input int captures);
    stop_free_clock();
    in_phase = 1'b1;
    tck_half = SHIFT_HALF;
    tap_move(1'b0);
    load_instruction(SCAN_MODE);
    tms = 1'b0;
    scan_en = 1'b1;
    fork
      start_watch();
    join_none
    for (int shift_cycle = 0; shift_cycle < LONGEST_CHAIN + 8; shift_cycle++) begin
      #(SHIFT_HALF / 2);
      scan_in = 16'($urandom);
      #(SHIFT_HALF / 2);
      tck = 1'b1;
      clk = 1'b1;
      #(SHIFT_HALF);
      tck = 1'b0;
      clk = 1'b0;
    end
    #(SHIFT_HALF / 2);
    scan_en = 1'b0;
    scan_in = '0;
    repeat (captures) begin
      #(SHIFT_HALF / 2);
      tck = 1'b1;
      clk = 1'b1;
      #(SHIFT_HALF);
      tck = 1'b0;
      clk = 1'b0;
    end
    in_phase = 1'b0;
    tck_half = 25.0;
  endtask

  // SCAN EXITS
  // After the fill and four capture pulses clk runs free at 128 MHz for a few cycles under
  // SCAN_MODE, and the IR leaves it by an instruction load or by trst_n with rst_n high.
  task automatic scan_exit(input bit by_trst_n);
    run_name = by_trst_n ? "scan exit by trst_n" : "scan exit by IDCODE";
    fill_chains(4);
    clk_free = 1'b1;
    repeat (8) @(posedge clk);
    fork
      if (by_trst_n) begin
        @(negedge clk);
        #(1.5);
        trst_n = 1'b0;
        #(10.0);
        trst_n = 1'b1;
      end else begin
        load_instruction(IDCODE);
      end
      finish_exit();
    join
    if (by_trst_n) begin
      tap_move(1'b0);
    end
  endtask

  // Straight after the last shift, with no capture edge and clk stopped across the fall, so that
  // the counter and done hold what the last unload left.
  task automatic stopped_exit();
    run_name = "scan exit with clk stopped after the last shift";
    fill_chains(0);
    fork
      begin
        load_instruction(IDCODE);
        #(20.0);
        clk_free = 1'b1;
      end
      finish_exit();
    join
  endtask

  // A visit with one clk edge under SCAN_MODE and clk stopped across the fall arms the hold one
  // edge late: the ports show that edge's result across the fall and the first edge after it,
  // and are closed from there on. ilk_active, which that result holds at 1 in an idle block,
  // must not fall at any time.
  bit ilk_watch = 1'b0;

  always @(ilk_active) begin
    if (ilk_watch && ilk_active !== 1'b1) begin
      fail($sformatf("%s, %0.3f ns: ilk_active %b", run_name, $realtime, ilk_active));
    end
  end

  task automatic single_edge_exit();
    run_name = "scan exit after a single clk edge";
    stop_free_clock();
    tck_half = 25.0;
    ilk_watch = 1'b1;
    load_instruction(SCAN_MODE);
    #(20.0);
    clk = 1'b1;
    #(CLK_HALF);
    clk = 1'b0;
    #(20.0);
    fork
      begin
        load_instruction(IDCODE);
        #(20.0);
        clk_free = 1'b1;
      end
      begin
        wait (fell && exit_edges >= 1);
        #(SETTLE);
        opened = 1'b0;
        word_moved = 1'b0;
        test_bit_fell = 1'b1;
        glitch_start = -1.0;
        watch = 1'b1;
        if (ports_wrong() != "") begin
          fail($sformatf("%s: ports not closed %0.1f ns after the first clk edge after the fall, %s", run_name, SETTLE,
                         port_values()));
        end
      end
      finish_exit();
    join
    ilk_watch = 1'b0;
  endtask

  // FALL AT EVERY PHASE OF CLK
  // With clk free, SCAN_MODE is loaded without a shift, and the IR scan of IDCODE that leaves it
  // waits with tck high in Update-IR. tck then falls at the given delay after a rising edge of
  // clk at the port.
  task automatic phase_exit(input realtime delay);
    run_name = $sformatf("fall %0.3f ns after a clk edge", delay);
    tck_half = 25.0;
    fork
      load_instruction(SCAN_MODE);
      start_watch();
    join
    repeat (8) @(posedge clk);
    tap_move(1'b1);
    tap_move(1'b1);
    tap_move(1'b0);
    tap_move(1'b0);
    for (int bit_index = 0; bit_index < 4; bit_index++) begin
      tap_move_tdi(bit_index == 3, IDCODE[bit_index]);
    end
    #(tck_half / 2);
    tms = 1'b1;
    #(tck_half / 2);
    tck = 1'b1;
    #(tck_half);
    fork
      begin
        @(posedge clk);
        #(delay);
        tck = 1'b0;
        tap_move(1'b0);
      end
      finish_exit();
    join
  endtask

  // Across the period the hold's length may change only at the one phase where the fall meets the
  // synchroniser, so the exits whose count is not the most common one must be neighbours, counted
  // round the period.
  task automatic check_one_boundary();
    int tally [int];
    int common = -1;
    int common_count = 0;
    int runs = 0;
    foreach (phase_open[index]) begin
      tally[phase_open[index]] = tally.exists(phase_open[index]) ? tally[phase_open[index]] + 1 : 1;
    end
    foreach (tally[length]) begin
      if (tally[length] > common_count) begin
        common = length;
        common_count = tally[length];
      end
    end
    foreach (phase_open[index]) begin
      if (phase_open[index] != common && phase_open[(index + phase_open.size() - 1) % phase_open.size()] == common) begin
        runs++;
      end
    end
    if (runs > 1) begin
      fail($sformatf("the hold's length changes at %0d places across the clk period, %p", runs, phase_open));
    end
  endtask

  task automatic tap_move_tdi(input logic tms_value, input logic tdi_value);
    logic ignored;
    tck_cycle(tms_value, tdi_value, ignored);
  endtask

  // RUNS
  // A watchdog ends a run that hangs, with a margin of about ten times over the exits' length.
  int    phases;
  real   phase_first = 0.0;      // ns after a clk edge
  real   phase_span = CLK_PERIOD;

  initial begin
    #(1ms);
    fail($sformatf("%s: no end after %0t", run_name, $realtime));
    $display("FAIL exit-%s: stopped by the watchdog", exit_kind);
    $finish;
  end

  initial begin
    if (!$value$plusargs("exit=%s", exit_kind)) begin
      exit_kind = "scan";
    end
    if (!$value$plusargs("phases=%d", phases)) begin
      phases = 20;
    end
    void'($value$plusargs("phase_first=%f", phase_first));
    void'($value$plusargs("phase_span=%f", phase_span));
    power_up();

    if (exit_kind == "scan") begin
      scan_exit(1'b0);
      scan_exit(1'b1);
      stopped_exit();
      single_edge_exit();
    end else if (exit_kind == "phases") begin
      tap_move(1'b0);
      for (int phase = 0; phase < phases; phase++) begin
        phase_exit(phase_first + phase * phase_span / phases);
      end
      check_one_boundary();
    end else begin
      fail($sformatf("no exit kind %s", exit_kind));
    end

    if (errors == 0 && exits > 0) begin
      string counts;
      counts = "";
      foreach (opened_at[edge_count]) begin
        counts = {counts, $sformatf(" edge %0d in %0d,", edge_count, opened_at[edge_count])};
      end
      counts = {counts, " counted from the port event, and"};
      foreach (flops_opened_at[edge_count]) begin
        counts = {counts, $sformatf(" edge %0d in %0d,", edge_count, flops_opened_at[edge_count])};
      end
      counts = {counts, " counted from the instruction flops"};
      $display("PASS exit-%s: %0d exits, ports closed without a gap across every fall, pkt_in_tready rose after%s",
               exit_kind, exits, counts);
    end else begin
      $display("FAIL exit-%s: %0d errors in %0d exits", exit_kind, errors, exits);
    end
    $finish;
  end

endmodule
