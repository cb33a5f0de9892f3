diff -ruN a/tb/bsm_tb.sv b/tb/bsm_tb.sv
--- a/tb/bsm_tb.sv
+++ b/tb/bsm_tb.sv
@@ -404,6 +404,12 @@
   int        rst_rise_cycle;          // falling edge at which rst_n went high
   bit        bench_started;
   bit        random_inputs;           // the random start drives the inputs itself
+  bit [3:0]  ir_held;                 // instruction in the IR, which takes it on the falling edge of tck
+  int        scan_mode_cycle;         // cycle in which the IR took SCAN_MODE
+  int        hold_fall_cycle;         // cycle in which test_mode fell and the last scan-exit hold began
+  int        hold_last_cycle;         // last cycle whose edge the hold itself resets
+  bit        hold_ended_by_rst;       // a reset by rst_n ended the hold's count
+  bit        chain_data;              // scan_en has shifted under SCAN_MODE, so the scanned tck flops carry chain data
 
   // FIT CHECK HELPERS
   function automatic real plane_target(bit [63:0] entry, int plane);
@@ -644,7 +650,7 @@
           note_error(0);
         end
         if (stream_channel == 0) begin
-          if (rst_n === 1'b1 && cycle + 1 >= rst_rise_cycle + 4) begin
+          if (rst_n === 1'b1 && cycle + 1 >= reset_rise_cycle() + 3) begin
             stream_frame = stream_frames_counted;
             stream_frames_counted++;
             // The checkers start on this channel 0 and call the streams ok at the next one
@@ -817,8 +823,10 @@
 
   // RESET WINDOW
   // The reset takes hold at the second rising edge after rst_n falls, and the ports stay closed
-  // until three cycles after it rises.
-  function automatic bit reset_window(int at_cycle);
+  // until three cycles after it rises. SCAN_MODE closes them from its second clk edge, and the
+  // scan-exit hold keeps them closed and resets the clk domain from the fall of test_mode through
+  // the 34th rising edge of clk after it.
+  function automatic bit rst_n_window(int at_cycle);
     if (rst_fall_cycle == NO_CYCLE || at_cycle < rst_fall_cycle + 2)
       return 1'b0;
     if (rst_n !== 1'b1)
@@ -826,9 +834,23 @@
     return at_cycle <= rst_rise_cycle + 2;
   endfunction
 
+  function automatic bit scan_mode_window(int at_cycle);
+    return ir_held == IR_SCAN_MODE && scan_mode_cycle != NO_CYCLE && at_cycle >= scan_mode_cycle + 2;
+  endfunction
+
+  function automatic bit hold_window(int at_cycle);
+    return hold_fall_cycle != NO_CYCLE && at_cycle >= hold_fall_cycle && at_cycle <= hold_last_cycle;
+  endfunction
+
+  function automatic bit reset_window(int at_cycle);
+    return rst_n_window(at_cycle) || scan_mode_window(at_cycle) || hold_window(at_cycle);
+  endfunction
+
   // Words that move on the edge at which the reset takes hold are lost to the design, so the
   // collectors drop them as well.
   function automatic bit transfer_blocked(int at_cycle);
+    if (scan_mode_window(at_cycle) || hold_window(at_cycle))
+      return 1'b1;
     if (rst_fall_cycle == NO_CYCLE || at_cycle < rst_fall_cycle + 1)
       return 1'b0;
     if (rst_n !== 1'b1)
@@ -836,6 +858,28 @@
     return at_cycle <= rst_rise_cycle + 2;
   endfunction
 
+  // The block leaves a scan-exit hold as it leaves a reset whose rst_n rose two cycles before the
+  // hold's last edge, and the later of the two counts. A reset by rst_n that meets a counting edge
+  // of the hold ends the count, and then rst_n's own reset decides.
+  function automatic int reset_rise_cycle();
+    if (hold_fall_cycle != NO_CYCLE && !hold_ended_by_rst && hold_last_cycle - 1 > rst_rise_cycle)
+      return hold_last_cycle - 1;
+    return rst_rise_cycle;
+  endfunction
+
+  // rst_n resets the edges from first_edge to last_edge
+  function automatic void rst_n_meets_hold(int first_edge, int last_edge);
+    int ending;
+    if (hold_fall_cycle == NO_CYCLE || hold_ended_by_rst)
+      return;
+    ending = (first_edge > hold_fall_cycle + 3) ? first_edge : hold_fall_cycle + 3;
+    if (ending <= last_edge && ending <= hold_fall_cycle + SCAN_EXIT_HOLD_EDGES) begin
+      hold_ended_by_rst = 1'b1;
+      if (ending - 1 < hold_last_cycle)
+        hold_last_cycle = ending - 1;
+    end
+  endfunction
+
   // PREVIOUS SAMPLE
   bit        previous_ack;
   int        ack_edge_cycle;
@@ -1335,8 +1379,9 @@
 
   // CYCLE MONITOR
   function automatic void monitor_cycle();
-    bit in_reset;
-    int actual;
+    bit    in_reset;
+    int    actual;
+    string reset_time;
 
     if (!bench_started)
       return;
@@ -1347,15 +1392,21 @@
                      pkt_in_tready, pkt_out_tvalid, res_tvalid, ilk_active, ilk_cause, spot_done, spot_index));
 
     if (in_reset) begin
+      if (hold_window(cycle))
+        reset_time = $sformatf("%0d edges after test_mode fell", cycle - hold_fall_cycle);
+      else if (scan_mode_window(cycle))
+        reset_time = $sformatf("%0d cycles into SCAN_MODE", cycle - scan_mode_cycle);
+      else
+        reset_time = $sformatf("%0d cycles after rst_n fell", cycle - rst_fall_cycle);
       if (pkt_in_tready !== 1'b0 || pkt_out_tvalid !== 1'b0 || res_tvalid !== 1'b0)
         fail_repeated("port open during reset",
-                      $sformatf("a port is open %0d cycles after rst_n fell: pkt_in_tready %b pkt_out_tvalid %b res_tvalid %b",
-                                cycle - rst_fall_cycle, pkt_in_tready, pkt_out_tvalid, res_tvalid));
-      if (spot_done !== 1'b0 || spot_index !== 9'd0 || ilk_active !== 1'b1 || ilk_cause[3] !== 1'b1 ||
-          ilk_cause[2:0] !== 3'b000 || ilk_cause[5] !== 1'b0)
+                      $sformatf("a port is open %s: pkt_in_tready %b pkt_out_tvalid %b res_tvalid %b",
+                                reset_time, pkt_in_tready, pkt_out_tvalid, res_tvalid));
+      if (spot_done !== 1'b0 || spot_index !== 9'd0 || ilk_active !== 1'b1 ||
+          ilk_cause !== {1'b0, ir_held == IR_SCAN_MODE, 4'b1000})
         fail_repeated("reset state",
-                      $sformatf("reset state wrong %0d cycles after rst_n fell: spot_done %b spot_index %0d ilk_active %b ilk_cause %b",
-                                cycle - rst_fall_cycle, spot_done, spot_index, ilk_active, ilk_cause));
+                      $sformatf("reset state wrong %s: spot_done %b spot_index %0d ilk_active %b ilk_cause %b",
+                                reset_time, spot_done, spot_index, ilk_active, ilk_cause));
     end else begin
       if (ilk_active !== |ilk_cause)
         fail($sformatf("ilk_active %b with ilk_cause %b", ilk_active, ilk_cause));
@@ -2053,6 +2104,7 @@
       ir_model = IR_IDCODE;
       tap_known = 1'b1;
       set_test_mode(1'b0);
+      take_instruction(IR_IDCODE);
     end
 
   always @(posedge tck) begin
@@ -2060,9 +2112,11 @@
       tap_state_model = TAP_RESET;
       ir_model = IR_IDCODE;
     end else if (tap_known) begin
-      if (bench_started && tap_state_model != TAP_SHIFT_DR && tap_state_model != TAP_SHIFT_IR && tdo !== 1'b0)
+      // The scanned tck flops carry chain data in shift, tdo's register among them
+      if (bench_started && !chain_data && tap_state_model != TAP_SHIFT_DR && tap_state_model != TAP_SHIFT_IR &&
+          tdo !== 1'b0)
         fail($sformatf("tdo %b in TAP state %0d", tdo, tap_state_model));
-      if (bench_started && $isunknown(tdo))
+      if (bench_started && !chain_data && $isunknown(tdo))
         fail("tdo unknown in a shift state");
       if (tap_state_model == TAP_CAPTURE_IR)
         ir_shift_model = 4'b0001;
@@ -2077,6 +2131,35 @@
     end
   end
 
+  // INSTRUCTION IN THE IR
+  // The IR takes an instruction on the falling edge of tck in Update-IR or Test-Logic-Reset, and at
+  // once on trst_n. When it leaves SCAN_MODE after two clk edges there, the clk domain is held in
+  // reset from that moment through the next 34 rising edges of clk, whatever rst_n does.
+  function automatic void take_instruction(bit [3:0] instruction);
+    if (ir_held == IR_SCAN_MODE && instruction != IR_SCAN_MODE) begin
+      if (cycle < scan_mode_cycle + 2)
+        fail("bench left SCAN_MODE within two clk edges of entering it");
+      if ($test$plusargs("debug"))
+        $display("debug: test_mode fell at cycle %0d", cycle);
+      hold_fall_cycle = cycle;
+      hold_last_cycle = cycle + SCAN_EXIT_HOLD_EDGES - 1;
+      hold_ended_by_rst = 1'b0;
+      if (rst_n !== 1'b1)
+        rst_n_meets_hold(rst_fall_cycle + 3, 2000000000);
+      chain_data = 1'b0;
+      model_reset();
+    end
+    if (instruction == IR_SCAN_MODE && ir_held != IR_SCAN_MODE)
+      scan_mode_cycle = cycle;
+    ir_held = instruction;
+  endfunction
+
+  always @(negedge tck)
+    if (tap_known && trst_n === 1'b1 && tap_state_model == TAP_UPDATE_IR)
+      take_instruction(ir_model);
+    else if (tap_known && trst_n === 1'b1 && tap_state_model == TAP_RESET)
+      take_instruction(IR_IDCODE);
+
   // TAP ACCESS
   // Scans are built as a list of TMS and TDI values, and one process clocks them out.
   bit shift_in [1024];
@@ -2379,6 +2462,7 @@
     rst_n = 1'b0;
     rst_fall_cycle = cycle;
     rst_rise_cycle = 2000000000;
+    rst_n_meets_hold(cycle + 3, 2000000000);
     model_reset();
   endfunction
 
@@ -2387,10 +2471,11 @@
       $display("debug: rst_n high at cycle %0d", cycle);
     rst_n = 1'b1;
     rst_rise_cycle = cycle;
+    rst_n_meets_hold(rst_fall_cycle + 3, cycle + 2);
   endfunction
 
   task automatic wait_reset_over();
-    while (reset_window(cycle) || cycle <= rst_rise_cycle + 3)
+    while (reset_window(cycle) || cycle <= reset_rise_cycle() + 3)
       @(sample_point);
   endtask
 
@@ -2578,6 +2663,12 @@
     ir_shift_model = 4'b0001;
     rst_fall_cycle = NO_CYCLE;
     rst_rise_cycle = NO_CYCLE;
+    ir_held = IR_IDCODE;
+    scan_mode_cycle = NO_CYCLE;
+    hold_fall_cycle = NO_CYCLE;
+    hold_last_cycle = NO_CYCLE;
+    hold_ended_by_rst = 1'b0;
+    chain_data = 1'b0;
     stream_channel = 0;
     stream_frame = -1;
     stream_start_cycle = 0;
@@ -3019,13 +3110,13 @@
 
     group("spots.ack_at_arm");
     // Each spot is done on its first frame and trips on its third, and after the CLEAR spot_done is
-    // still high when the next ARM starts. That ARM's key word moves from eight cycles before a frame
+    // still high when the next ARM starts. That ARM's key word moves from ten cycles before a frame
     // end to two after it, and an ack comes from the cycle before the key word to three after it,
     // never in the frame end's own cycle or the one before. No ack is held while disarmed, so the ARM
     // starts on START_SPOT with D at 0 in every order, and an ack from the cycle in which spot_done
     // shows the ARM's clear is counted. The first frame charged is one that ends in the cycle before
     // not_armed falls.
-    key_offsets = '{-8, -7, -1, 0, 1, 2};
+    key_offsets = '{1 - ARM_CYCLES, 2 - ARM_CYCLES, -1, 0, 1, 2};
     write_register(REG_START_SPOT, 32'd3, ST_OK);
     arm_monitor(ST_OK, ARM_KEY);
     wait_frames(3);
@@ -3894,9 +3985,9 @@
     transact(ST_OK, 2, 1'b1);
     if (last_status != ST_OK)
       return;
-    check(header_accept_cycle <= rst_rise_cycle + 4,
-          $sformatf("first packet after reset taken %0d cycles after rst_n rose %s", header_accept_cycle - rst_rise_cycle,
-                    where));
+    check(header_accept_cycle <= reset_rise_cycle() + 4,
+          $sformatf("first packet after reset taken %0d cycles after the reset was released %s",
+                    header_accept_cycle - reset_rise_cycle(), where));
     check(reply_data[0] == ID_VALUE, $sformatf("ID %08h after reset %s", reply_data[0], where));
     check_status_word(reply_data[1]);
   endtask
@@ -4418,10 +4509,14 @@
     end else begin
       check(armed_cycle != NO_CYCLE && armed_cycle - key_cycle + 1 == ARM_CYCLES,
             $sformatf("not_armed fell %0d cycles after the key", armed_cycle - key_cycle + 1));
-      if (with_error)
+      if (with_error) begin
         check(fault_cycle != NO_CYCLE && fault_cycle - injected_error_cycle <= FAULT_LATENCY_LIMIT,
               $sformatf("fault %0d cycles after a stream error that met the armed monitor",
                         fault_cycle - injected_error_cycle));
+        check(low_cycles == fault_cycle - armed_cycle,
+              $sformatf("ilk_active low in %0d cycles, not from cycle %0d to the fault in cycle %0d", low_cycles,
+                        armed_cycle - key_cycle + 1, fault_cycle - key_cycle + 1));
+      end
       model_armed = !with_error;
       model_spot = int'(reg_start_spot);
       model_dose = 0;
@@ -4743,11 +4838,84 @@
     check_registers();
   endtask
 
+  // SCAN SHIFT
+  // scan_en in runs of random length with random scan_in, one capture cycle between runs, and low at
+  // both ends. In the RTL this only opens every clock gate.
+  task automatic scan_shift(input int cycles);
+    int run;
+    check(test_mode_model, "bench shifted without SCAN_MODE");
+    run = 0;
+    for (int i = 0; i < cycles; i++) begin
+      @(negedge clk);
+      if (run == 0 || i == cycles - 1) begin
+        scan_en = 1'b0;
+        run = random_range(5, 40);
+      end else begin
+        scan_en = 1'b1;
+        chain_data = 1'b1;
+        run--;
+      end
+      scan_in = 16'(random_word());
+    end
+    @(negedge clk);
+    scan_in = 16'h0;
+  endtask
+
+  // SCAN-EXIT HOLD
+  // From the fall of test_mode through the 34th rising edge of clk after it, or to the end of a
+  // reset by rst_n that meets the hold, the ports are as in reset. A packet is presented in the
+  // first cycle after that.
+  task automatic watch_scan_exit_hold(input string how, input int fall_before);
+    int    samples;
+    int    wrong;
+    string first_wrong;
+
+    while (hold_fall_cycle == fall_before)
+      @(sample_point);
+    samples = 0;
+    wrong = 0;
+    forever begin
+      samples++;
+      if (ilk_active !== 1'b1 || ilk_cause !== 6'b001000 || spot_done !== 1'b0 || spot_index !== 9'd0 ||
+          pkt_in_tready !== 1'b0 || pkt_out_tvalid !== 1'b0 || res_tvalid !== 1'b0) begin
+        if (wrong == 0)
+          first_wrong = $sformatf("%0d edges after the fall: ilk_active %b ilk_cause %b spot_done %b spot_index %0d %s",
+                                  cycle - hold_fall_cycle, ilk_active, ilk_cause, spot_done, spot_index,
+                                  $sformatf("pkt_in_tready %b pkt_out_tvalid %b res_tvalid %b", pkt_in_tready,
+                                            pkt_out_tvalid, res_tvalid));
+        wrong++;
+      end
+      if (!reset_window(cycle + 1))
+        break;
+      @(sample_point);
+    end
+    $display("note: scan exit by %s: test_mode fell in cycle %0d, ports held as in reset in %0d of %0d cycles",
+             how, hold_fall_cycle, samples - wrong, samples);
+    check(wrong == 0, $sformatf("scan exit by %s: ports not as in reset in %0d of %0d cycles after the fall, first %s",
+                                how, wrong, samples, first_wrong));
+    check(samples >= SCAN_EXIT_HOLD_EDGES - 1, $sformatf("scan exit by %s: %0d cycles of the hold seen", how, samples));
+    @(negedge clk);
+    access_after_reset($sformatf("(after the scan exit by %s)", how));
+  endtask
+
+  // An ARM on reloaded tables after a scan exit
+  task automatic arm_after_scan_exit(input string how);
+    load_all_calibration();
+    load_plan(4, ST_OK);
+    wait_frames(2);
+    arm_monitor(ST_OK, ARM_KEY);
+    wait_frames(1);
+    check(ilk_active === 1'b0 && ilk_cause === 6'b000000,
+          $sformatf("ARM after the scan exit by %s left ilk_active %b ilk_cause %b", how, ilk_active, ilk_cause));
+    check_registers();
+  endtask
+
   // JTAG
   task automatic test_jtag();
     bit [3:0] captured;
     bit [3:0] codes [12];
     int       frames_armed;
+    int       fall_before;
 
     group("jtag.idcode");
     tap_check_idcode("after trst_n");
@@ -4784,15 +4952,17 @@
     tap_load_ir(IR_SCAN_MODE, captured);
     repeat (30)
       @(sample_point);
-    check(ilk_active === 1'b1 && ilk_cause[CAUSE_TEST] === 1'b1,
-          $sformatf("SCAN_MODE gave ilk_active %b ilk_cause %b", ilk_active, ilk_cause));
-    arm_monitor(ST_NOT_READY, ARM_KEY);
+    // From its second clk edge SCAN_MODE closes the ports as in reset
+    check(ilk_active === 1'b1 && ilk_cause === 6'b011000 && pkt_in_tready === 1'b0 && spot_done === 1'b0 &&
+          spot_index === 9'd0,
+          $sformatf("SCAN_MODE gave ilk_active %b ilk_cause %b pkt_in_tready %b spot_done %b spot_index %0d",
+                    ilk_active, ilk_cause, pkt_in_tready, spot_done, spot_index));
     for (int b = 0; b < 16; b++)
       shift_in[b] = b % 2;
     tap_shift_dr(16);
     check(shift_out[0] == 1'b0 && shift_out[1] == shift_in[0] && shift_out[15] == shift_in[14],
           "SCAN_MODE does not select the bypass register");
-    // The chip holds rst_n while the IR leaves SCAN_MODE
+    // rst_n held from before the IR leaves SCAN_MODE to beyond the hold
     @(negedge clk);
     assert_rst_n();
     tap_load_ir(IR_BYPASS, captured);
@@ -4875,6 +5045,62 @@
     check(ilk_cause === 6'b001001 && model_sticky[CAUSE_OVERDOSE],
           $sformatf("after the scan_en pulses the overdose gave ilk_cause %b", ilk_cause));
     check_registers();
+
+    group("jtag.scan_exit_by_instruction");
+    // The overdose is left set, and SCAN_MODE with clk running and the chains shifting is left by an
+    // instruction load while rst_n stays high. The hold alone resets the clk domain.
+    tap_load_ir(IR_SCAN_MODE, captured);
+    scan_shift(random_range(100, 400));
+    fall_before = hold_fall_cycle;
+    fork
+      tap_load_ir(IR_BYPASS, captured);
+      watch_scan_exit_hold("an instruction load", fall_before);
+    join
+    check_registers();
+    arm_after_scan_exit("an instruction load");
+
+    group("jtag.scan_exit_by_trst_n");
+    // The same from the armed monitor, with trst_n pulsed under SCAN_MODE at a random point of a clk
+    // cycle
+    check(ilk_active === 1'b0, "armed monitor holds the interlock");
+    tap_load_ir(IR_SCAN_MODE, captured);
+    scan_shift(random_range(100, 400));
+    fall_before = hold_fall_cycle;
+    fork
+      begin
+        repeat (random_range(2, 12))
+          @(negedge clk);
+        #(real'(random_range(1, 35)) / 10.0);
+        pulse_trst_n(10.0);
+      end
+      watch_scan_exit_hold("trst_n", fall_before);
+    join
+    tap_check_idcode("after trst_n out of SCAN_MODE with rst_n high");
+    check_registers();
+    arm_after_scan_exit("trst_n");
+
+    group("jtag.scan_exit_with_rst_n");
+    // rst_n for its minimum length from an edge inside the hold. It ends the count, and the block
+    // leaves reset with rst_n's own reset.
+    tap_load_ir(IR_SCAN_MODE, captured);
+    scan_shift(random_range(100, 400));
+    fall_before = hold_fall_cycle;
+    fork
+      tap_load_ir(IR_BYPASS, captured);
+      begin
+        while (hold_fall_cycle == fall_before)
+          @(negedge clk);
+        repeat (random_range(1, SCAN_EXIT_HOLD_EDGES - 4))
+          @(negedge clk);
+        assert_rst_n();
+        repeat (32)
+          @(negedge clk);
+        release_rst_n();
+      end
+      watch_scan_exit_hold("an instruction load with rst_n", fall_before);
+    join
+    check_registers();
+    arm_after_scan_exit("an instruction load with rst_n");
   endtask
 
   // MAIN
diff -ruN a/tb/bsm_tb_pkg.sv b/tb/bsm_tb_pkg.sv
--- a/tb/bsm_tb_pkg.sv
+++ b/tb/bsm_tb_pkg.sv
@@ -66,8 +66,11 @@
 
   // ARMING, IN CYCLES AFTER THE ONE IN WHICH THE KEY WORD IS TAKEN
   localparam int ARM_TAKE_CYCLE   = 2;   // the ARM is taken, and its clear of spot_done shows a cycle later
-  localparam int ARM_ERROR_CYCLES = 6;   // a stream error up to this cycle refuses the ARM
-  localparam int ARM_CYCLES       = 9;   // not_armed falls in this cycle
+  localparam int ARM_ERROR_CYCLES = 8;   // a stream error up to this cycle refuses the ARM
+  localparam int ARM_CYCLES       = 11;  // not_armed falls in this cycle
+
+  // RESET HOLD AFTER SCAN_MODE, IN RISING EDGES OF CLK AFTER TEST_MODE FALLS
+  localparam int SCAN_EXIT_HOLD_EDGES = 34;
 
   // TAP STATES
   localparam int TAP_RESET      = 0;
diff -ruN a/tests/gating/bsm_gate_probe.sv b/tests/gating/bsm_gate_probe.sv
--- a/tests/gating/bsm_gate_probe.sv
+++ b/tests/gating/bsm_gate_probe.sv
@@ -0,0 +1,135 @@
+package bsm_gate_probe_pkg;
+
+  localparam int PLANES = 4;
+  localparam int MOST_LANES = 6;
+  localparam int STAGES = 5;
+
+  bit lane_enable [PLANES][MOST_LANES][STAGES];   // enable at the last rising edge of clk
+  bit lane_present [PLANES][MOST_LANES];
+  int lane_gates;
+
+  // Position of pattern in text from start on, or -1
+  function automatic int find(string text, string pattern, int start);
+    for (int i = start; i + pattern.len() <= text.len(); i++)
+      if (text.substr(i, i + pattern.len() - 1) == pattern)
+        return i;
+    return -1;
+  endfunction
+
+  function automatic int digit_after(string text, string pattern);
+    int at;
+    at = find(text, pattern, 0);
+    if (at < 0 || at + pattern.len() >= text.len())
+      return -1;
+    return int'(text.getc(at + pattern.len())) - int'("0");
+  endfunction
+
+endpackage
+
+// The enable of one clock gate cell as it stands at each rising edge of its clock. Only the gates of
+// the fit lane stages are kept, found by their instance path.
+module bsm_gate_probe (
+  input logic clk,
+  input logic enable
+);
+
+  import bsm_gate_probe_pkg::*;
+
+  int plane;
+  int lane;
+  int stage;
+
+  initial begin
+    string name;
+    name = $sformatf("%m");
+    plane = -1;
+    if (find(name, "u_fit_engine", 0) >= 0 && find(name, "u_lane", 0) >= 0) begin
+      plane = digit_after(name, "g_plane[");
+      lane = digit_after(name, "g_lane[");
+      stage = digit_after(name, "u_stage") - 1;
+      if (plane < 0 || plane >= PLANES || lane < 0 || lane >= MOST_LANES || stage < 0 || stage >= STAGES)
+        plane = -1;
+    end
+    if (plane >= 0) begin
+      lane_present[plane][lane] = 1'b1;
+      lane_gates++;
+    end
+  end
+
+  always @(posedge clk)
+    if (plane >= 0)
+      lane_enable[plane][lane][stage] = (enable === 1'b1);
+
+endmodule
+
+// Fit lane gating. Stage 1 takes a group on each read, and stage n + 1 takes it one cycle after
+// stage n, so each gate's enable must equal the one before it an edge earlier, while the reset
+// holds every gate open. With the streams stopped no fit runs, and every lane gate stays shut.
+module bsm_gate_check (
+  input logic clk
+);
+
+  import bsm_gate_probe_pkg::*;
+
+  localparam int IDLE_CYCLES = 1000;
+
+  bit previous [PLANES][MOST_LANES][STAGES];
+
+  // The bench's windows of rst_n and of the scan-exit hold, which reset the registers. SCAN_MODE
+  // closes the ports but resets nothing.
+  function automatic bit in_reset_window(int at_cycle);
+    return bsm_tb.rst_n_window(at_cycle) || bsm_tb.hold_window(at_cycle);
+  endfunction
+
+  always @(negedge clk) begin
+    int  at;
+    bit  in_reset;
+    bit  out_of_reset;
+    bit  idle;
+
+    at = bsm_tb.cycle;
+    in_reset = in_reset_window(at - 1) && in_reset_window(at);
+    out_of_reset = !in_reset_window(at - 1) && !in_reset_window(at - 2);
+    idle = out_of_reset && !bsm_tb.stream_active && at - bsm_tb.stream_stop_cycle > IDLE_CYCLES;
+    if (bsm_tb.bench_started && lane_gates > 0) begin
+      for (int p = 0; p < PLANES; p++)
+        for (int l = 0; l < MOST_LANES; l++) begin
+          if (!lane_present[p][l])
+            continue;
+          for (int s = 0; s < STAGES; s++) begin
+            if (in_reset && !lane_enable[p][l][s])
+              bsm_tb.fail_repeated("lane gate in reset",
+                                   $sformatf("plane %0d lane %0d stage %0d gate shut in reset", p, l, s + 1));
+            if (out_of_reset && s > 0 && lane_enable[p][l][s] != previous[p][l][s - 1])
+              bsm_tb.fail_repeated("lane gate",
+                                   $sformatf("plane %0d lane %0d stage %0d gate %s with stage %0d %s an edge before",
+                                             p, l, s + 1, lane_enable[p][l][s] ? "open" : "shut", s,
+                                             previous[p][l][s - 1] ? "open" : "shut"));
+            if (idle && lane_enable[p][l][s])
+              bsm_tb.fail_repeated("lane gate idle",
+                                   $sformatf("plane %0d lane %0d stage %0d gate open with the streams stopped",
+                                             p, l, s + 1));
+          end
+        end
+    end
+    previous = lane_enable;
+  end
+
+  initial begin
+    @(posedge bsm_tb.bench_ready);
+    if (lane_gates != 0 && lane_gates != PLANES * STAGES * bsm_tb.fit_lanes)
+      bsm_tb.fail($sformatf("%0d fit lane gates found for %0d lanes a plane", lane_gates, bsm_tb.fit_lanes));
+    if (lane_gates == 0)
+      bsm_tb.fail("no fit lane gate found");
+  end
+
+endmodule
+
+bind sg13g2_slgcp_1 bsm_gate_probe u_gate_probe (
+  .clk(CLK),
+  .enable(GATE)
+);
+
+bind bsm_tb bsm_gate_check u_gate_check (
+  .clk(clk)
+);
diff -ruN a/tests/netlist/reset_tb.sv b/tests/netlist/reset_tb.sv
--- a/tests/netlist/reset_tb.sv
+++ b/tests/netlist/reset_tb.sv
@@ -30,6 +30,7 @@
 
   localparam int RESET_CYCLES = 32;
   localparam int QUIET_CYCLES = 3000;
+  localparam int HOLD_EDGES = 34;                      // scan-exit hold, in rising edges of clk
   localparam logic [5:0] NOT_ARMED = 6'b001000;
   localparam logic [5:0] NOT_ARMED_TEST = 6'b011000;  // reset in scan mode
   localparam realtime SHIFT_HALF = 20.0;
@@ -48,6 +49,12 @@
   int         unknown_count = 0;
   int         value_count = 0;
   string      outputs;
+  bit         hold_watch = 1'b0;
+  int         hold_edges = -1;        // rising edges of clk since test_mode fell, -1 outside a hold
+  int         hold_count = 0;
+  int         hold_wrong = 0;
+  int         closed_count = 0;
+  int         closed_errors = 0;
 
   // While the IR leaves SCAN_MODE the test cause follows the instruction flops.
   always @(negedge clk) begin
@@ -69,12 +76,139 @@
                    || pkt_out_tvalid !== 1'b0 || res_tvalid !== 1'b0
                    || (in_reset && (pkt_in_tready !== 1'b0 || spot_index !== 9'd0))) begin
         value_count++;
+        if (hold_edges >= 0) begin
+          hold_wrong++;
+        end
         fail($sformatf("%s, %t%s: %s, expected ilk_cause %b", run_name, $realtime, in_reset ? " in reset" : "",
                        outputs, expected_cause), value_count <= 5);
       end
     end
   end
 
+  // SCAN-EXIT HOLD
+  // Without rst_n, the ports are closed from the second clk edge under SCAN_MODE, and the hold
+  // keeps them closed from the fall of test_mode through the 34th rising edge of clk after it.
+  always @(instruction_flops) begin
+    if (hold_watch && hold_edges < 0 && instruction_flops !== instruction_scan) begin
+      hold_edges = 0;
+      hold_count++;
+      $display("%s: test_mode fell at %0.3f ns", run_name, $realtime);
+    end
+  end
+
+  always @(posedge clk) begin
+    if (hold_edges >= 0) begin
+      hold_edges++;
+      if (hold_edges == HOLD_EDGES) begin
+        in_reset = 1'b0;
+        hold_edges = -1;
+        hold_watch = 1'b0;
+      end
+    end
+  end
+
+  task automatic check_closed(input int cycle);
+    closed_count++;
+    if (ilk_active !== 1'b1 || ilk_cause !== NOT_ARMED_TEST || spot_done !== 1'b0 || spot_index !== 9'd0
+        || pkt_in_tready !== 1'b0 || pkt_out_tvalid !== 1'b0 || res_tvalid !== 1'b0) begin
+      closed_errors++;
+      fail($sformatf("%s, shift cycle %0d: ports not closed under SCAN_MODE, ilk_active %b ilk_cause %b %s", run_name,
+                     cycle, ilk_active, ilk_cause,
+                     $sformatf("spot_done %b spot_index %b pkt_in_tready %b pkt_out_tvalid %b res_tvalid %b", spot_done,
+                               spot_index, pkt_in_tready, pkt_out_tvalid, res_tvalid)), closed_errors <= 5);
+    end
+  endtask
+
+  // SCAN_MODE is taken with clk stopped, and the chains are filled with random data through
+  // scan_in, with clk and tck in phase. A few capture pulses then run the logic on it. Chain data
+  // need not keep the macros' access rule, so the access probes rest until the next reset.
+  task automatic fill_chains(input bit closed);
+    access_check = 1'b0;
+    stop_free_clock();
+    in_phase = 1'b1;
+    tck_half = SHIFT_HALF;
+    tap_move(1'b0);
+    load_instruction(SCAN_MODE);
+    instruction_scan = instruction_flops;
+    tms = 1'b0;
+    scan_en = 1'b1;
+    for (int cycle = 0; cycle < LONGEST_CHAIN + 8; cycle++) begin
+      #(SHIFT_HALF / 2);
+      scan_in = 16'($urandom);
+      if (closed && cycle > 0) begin
+        check_closed(cycle);
+      end
+      #(SHIFT_HALF / 2);
+      tck = 1'b1;
+      clk = 1'b1;
+      #(SHIFT_HALF);
+      tck = 1'b0;
+      clk = 1'b0;
+    end
+    #(SHIFT_HALF / 2);
+    scan_en = 1'b0;
+    scan_in = '0;
+    repeat (4) begin
+      #(SHIFT_HALF / 2);
+      tck = 1'b1;
+      clk = 1'b1;
+      #(SHIFT_HALF);
+      tck = 1'b0;
+      clk = 1'b0;
+    end
+    if (closed) begin
+      check_closed(LONGEST_CHAIN + 12);
+    end
+    in_phase = 1'b0;
+    tck_half = 25.0;
+    clk_free = 1'b1;
+    samples = 0;
+    unknown_count = 0;
+    value_count = 0;
+  endtask
+
+  // Leave SCAN_MODE with rst_n high, by IDCODE or by trst_n, and watch the ports through the hold
+  // and a quiet stretch after it. The first edge of the hold clears the collars, and the macro pins
+  // are watched from the edge after it.
+  task automatic leave_scan_mode(input bit by_trst_n);
+    hold_count = 0;
+    hold_wrong = 0;
+    in_reset = 1'b1;
+    leaving_scan = 1'b1;
+    watch = 1'b1;
+    hold_watch = 1'b1;
+    fork
+      if (by_trst_n) begin
+        repeat (3) @(posedge clk);
+        @(negedge clk);
+        #(1.5);
+        trst_n = 1'b0;
+        #(10.0);
+        trst_n = 1'b1;
+      end else begin
+        load_instruction(IDCODE);
+      end
+      begin
+        wait (hold_edges >= 0);
+        repeat (2) @(posedge clk);
+        #(1.0);
+        access_check = 1'b1;
+      end
+    join
+    if ($isunknown(instruction_flops) || instruction_flops === instruction_scan) begin
+      fail($sformatf("%s: instruction flops %b after leaving SCAN_MODE", run_name, instruction_flops));
+    end
+    repeat (HOLD_EDGES + QUIET_CYCLES) @(posedge clk);
+    watch = 1'b0;
+    leaving_scan = 1'b0;
+    if (hold_count != 1) begin
+      fail($sformatf("%s: %0d falls of test_mode seen", run_name, hold_count));
+    end
+    $display("%s: %0d samples, %0d unknown, %0d wrong (%0d in the hold), %0d shift cycles checked closed", run_name,
+             samples, unknown_count, value_count, hold_wrong, closed_count);
+    closed_count = 0;
+  endtask
+
   // rst_n falls and rises just after a falling edge of clk, so it is stable for
   // the synchroniser. The port watch starts at the second rising edge, and the
   // macro pins are watched from the edge after the one that clears the collars,
@@ -121,49 +255,11 @@
     watch = 1'b0;
     $display("power-up: %0d samples, %0d unknown, %0d wrong", samples, unknown_count, value_count);
 
-    // SCAN MODE
-    // The TAP takes SCAN_MODE and the chains are filled with random data, then
-    // a few capture pulses run the logic on it.
+    // SCAN MODE WITH RST_N
+    // rst_n is asserted first and held while the IR goes back to IDCODE, then held
+    // for its minimum length after that.
     run_name = "scan exit";
-    stop_free_clock();
-    in_phase = 1'b1;
-    tck_half = SHIFT_HALF;
-    tap_move(1'b0);
-    load_instruction(SCAN_MODE);
-    instruction_scan = instruction_flops;
-    tms = 1'b0;
-    scan_en = 1'b1;
-    for (int cycle = 0; cycle < LONGEST_CHAIN + 8; cycle++) begin
-      #(SHIFT_HALF / 2);
-      scan_in = 16'($urandom);
-      #(SHIFT_HALF / 2);
-      tck = 1'b1;
-      clk = 1'b1;
-      #(SHIFT_HALF);
-      tck = 1'b0;
-      clk = 1'b0;
-    end
-    #(SHIFT_HALF / 2);
-    scan_en = 1'b0;
-    scan_in = '0;
-    repeat (4) begin
-      #(SHIFT_HALF / 2);
-      tck = 1'b1;
-      clk = 1'b1;
-      #(SHIFT_HALF);
-      tck = 1'b0;
-      clk = 1'b0;
-    end
-
-    // LEAVING SCAN MODE
-    // As on the chip, rst_n is asserted first and held while the IR goes back to
-    // IDCODE, then held for its minimum length after that.
-    in_phase = 1'b0;
-    tck_half = 25.0;
-    clk_free = 1'b1;
-    samples = 0;
-    unknown_count = 0;
-    value_count = 0;
+    fill_chains(1'b0);
     leaving_scan = 1'b1;
     assert_reset();
     load_instruction(IDCODE);
@@ -174,8 +270,19 @@
     release_reset();
     repeat (QUIET_CYCLES) @(posedge clk);
     watch = 1'b0;
+    leaving_scan = 1'b0;
     $display("scan exit: %0d samples, %0d unknown, %0d wrong", samples, unknown_count, value_count);
 
+    // SCAN MODE WITHOUT RST_N
+    // The same fill, and rst_n stays high while the IR leaves SCAN_MODE, by an
+    // instruction load and then by trst_n.
+    run_name = "scan exit by IDCODE";
+    fill_chains(1'b1);
+    leave_scan_mode(1'b0);
+    run_name = "scan exit by trst_n";
+    fill_chains(1'b1);
+    leave_scan_mode(1'b1);
+
     // RESULT
     errors += access_errors + unknown_errors;
     $display("macros %0d, access rule errors %0d, unknown macro pins %0d", macros, access_errors, unknown_errors);
@@ -183,8 +290,9 @@
       fail($sformatf("%0d access probes for %0d macros", macros, MACRO_COUNT));
     end
     if (errors == 0) begin
-      $display("PASS reset: control outputs known, ilk_active 1 with not_armed, spot_done 0 for %0d cycles %s",
-               QUIET_CYCLES, "after reset from power-up and from scan mode");
+      $display("PASS reset: control outputs known, ilk_active 1 with not_armed, spot_done 0 for %0d cycles %s %s",
+               QUIET_CYCLES, "after reset from power-up, from scan mode with rst_n, and from the scan-exit hold",
+               "after IDCODE and after trst_n");
     end else begin
       $display("FAIL reset: %0d errors", errors);
     end
