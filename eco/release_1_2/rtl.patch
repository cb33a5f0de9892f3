--- a/rtl/bsm.sv
+++ b/rtl/bsm.sv
@@ -118,6 +118,13 @@
     .bist_fail_clk(bist_fail)
   );
 
+  // SCAN ENABLE
+  // scan_en opens the clock gates only under SCAN_MODE, so a stray pulse on the
+  // pin in functional operation cannot load every gated register.
+  logic scan_enable;
+
+  assign scan_enable = scan_en && test_mode;
+
   // Both flops reset to 1, so a start bit left set in the TAP is no edge
   // after rst_n.
   bsm_sync #(
@@ -206,7 +213,7 @@
   bsm_packet u_packet (
     .clk(clk),
     .rst(rst),
-    .scan_en(scan_en),
+    .scan_en(scan_enable),
     .pkt_in_tvalid(pkt_in_tvalid),
     .pkt_in_tready(packet_tready),
     .pkt_in_tdata(pkt_in_tdata),
@@ -278,7 +285,7 @@
     bsm_correction u_correction (
       .clk(clk),
       .rst(rst),
-      .scan_en(scan_en),
+      .scan_en(scan_enable),
       .in_valid(stream_valid[stream]),
       .in_first(stream_first[stream]),
       .in_data(stream_data[stream]),
@@ -330,7 +337,7 @@
     ) u_frame_buffer (
       .clk(clk),
       .rst(rst),
-      .scan_en(scan_en),
+      .scan_en(scan_enable),
       .in_valid(corrected_valid[plane]),
       .in_first(corrected_first[plane]),
       .in_last(corrected_last[plane]),
@@ -359,7 +366,7 @@
     ) u_fit_engine (
       .clk(clk),
       .rst(rst),
-      .scan_en(scan_en),
+      .scan_en(scan_enable),
       .frame_ready(frame_ready),
       .frame_bank(frame_bank),
       .read_request(read_request),
@@ -383,7 +390,7 @@
   bsm_dose u_dose (
     .clk(clk),
     .rst(rst),
-    .scan_en(scan_en),
+    .scan_en(scan_enable),
     .pad0_valid(corrected_valid[4]),
     .pad0_first(corrected_first[4]),
     .pad0_last(corrected_last[4]),
@@ -407,7 +414,7 @@
   bsm_tracker u_tracker (
     .clk(clk),
     .rst(rst),
-    .scan_en(scan_en),
+    .scan_en(scan_enable),
     .frame_end(frame_end[0]),
     .dose_valid(dose_valid),
     .dose_value(dose_value),
@@ -468,7 +475,7 @@
   bsm_result u_result (
     .clk(clk),
     .rst(rst),
-    .scan_en(scan_en),
+    .scan_en(scan_enable),
     .rec_valid(rec_valid),
     .rec_word0(rec_word0),
     .rec_word1(rec_word1),
--- a/rtl/bsm_tracker.sv
+++ b/rtl/bsm_tracker.sv
@@ -112,7 +112,6 @@
   logic       plan_complete;
   logic [3:0] sticky;
   logic [3:0] sticky_next;
-  logic       next_entry_load;
 
   // SPOT ENTRIES
   logic [11:0] current_target_x;
@@ -127,12 +126,14 @@
   // ACK STATE
   logic ack_port;
   logic ack_previous;
+  logic ack_ready;                 // spot_done high and no ack held, in the cycle of ack_port
   logic ack_edge;
   logic ack_taken;
   logic ack_ignored;
   logic ack_held;
   logic ack_hold;
   logic ack_apply;
+  logic ack_disarmed;
 
   // SPOT DOSE
   logic signed [47:0] spot_dose;        // D, resolved after each add
@@ -264,19 +265,23 @@
 
   // SPOT ACK EDGE
   // Both registers reset to 1, so an ack held high through reset is no edge.
+  // An ack is judged by spot_done as it was at the port in the cycle the ack
+  // arrived, which ack_ready keeps beside ack_port.
   always_ff @(posedge clk) begin
     if (rst) begin
       ack_port <= 1'b1;
       ack_previous <= 1'b1;
+      ack_ready <= 1'b0;
     end else begin
       ack_port <= spot_ack;
       ack_previous <= ack_port;
+      ack_ready <= spot_done && !ack_held;
     end
   end
 
   assign ack_edge = ack_port && !ack_previous;
-  assign ack_taken = ack_edge && armed && spot_done && !ack_held;
-  assign ack_ignored = ack_edge && (!spot_done || ack_held);
+  assign ack_taken = ack_edge && ack_ready;
+  assign ack_ignored = ack_edge && !ack_ready;
 
   // An ack waits while a frame that ended is still on its way to the dose add
   // and log, and while the next entry is being fetched.
@@ -284,6 +289,10 @@
   assign ack_apply = armed && (ack_taken || ack_held) && !ack_hold;
   assign plan_complete = ack_apply && ({1'b0, spot_index} + 10'd1 == spot_count);
 
+  // While disarmed an ack only lowers spot_done. A held ack whose frame trips
+  // ends here too, in the cycle after the trip.
+  assign ack_disarmed = !armed && (ack_taken || ack_held);
+
   always_ff @(posedge clk) begin
     if (rst) begin
       ack_held <= 1'b0;
@@ -316,10 +325,14 @@
   end
 
   // ARMING
+  // The load ends with the remainder update after the entries, two cycles after
+  // the next entry is in. stream_ok lags the ports by two cycles, so the abort
+  // still sees every error that reached a port up to the end of the plan read.
+  // Charges and acks need armed, and an ARM header is refused while armed, so
+  // no other update runs during a load.
   assign arm_ready = (&cal_valid) && plan_valid && (&stream_ok) && (sticky == 4'b0) && !bist_running && !test_active && ({1'b0, start_spot} < spot_count);
   assign arm_accept = arm_request && arm_ready && !armed && !loading;
   assign arm_abort = loading && !(&stream_ok && !bist_running && !bist_start_seen && !test_active);
-  assign next_entry_load = next_pipe[1];
   assign disarm = bist_start_seen || test_active || plan_complete || (sticky_next != 4'b0);
 
   always_ff @(posedge clk) begin
@@ -330,21 +343,21 @@
       arm_ok <= 1'b0;
       arm_refused <= 1'b0;
     end else begin
-      arm_ok <= loading && !arm_abort && next_entry_load;
+      arm_ok <= loading && !arm_abort && limit_update;
       arm_refused <= (arm_request && !arm_accept) || arm_abort;
       load_step <= {load_step[0], arm_accept};
       if (arm_abort) begin
         loading <= 1'b0;
       end else if (arm_accept) begin
         loading <= 1'b1;
-      end else if (next_entry_load) begin
+      end else if (limit_update) begin
         loading <= 1'b0;
       end
       armed <= armed_next;
     end
   end
 
-  assign armed_next = (armed && !disarm) || (loading && !arm_abort && next_entry_load);
+  assign armed_next = (armed && !disarm) || (loading && !arm_abort && limit_update);
 
   always_ff @(posedge clk) begin
     if (rst) begin
@@ -692,7 +705,7 @@
   always_ff @(posedge clk) begin
     if (rst) begin
       spot_done <= 1'b0;
-    end else if (arm_accept || ack_apply) begin
+    end else if (arm_accept || ack_apply || ack_disarmed) begin
       spot_done <= 1'b0;
     end else if (charged && done_reached) begin
       spot_done <= 1'b1;
