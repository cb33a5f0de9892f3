diff -ruN a/rtl/bsm.sv b/rtl/bsm.sv
--- a/rtl/bsm.sv
+++ b/rtl/bsm.sv
@@ -68,11 +68,16 @@
 
   // RESET
   logic rst;
+  logic sync_rst;
+  logic port_sync_rst;
+  logic scan_exit_pending;
+  logic scan_exit_hold;
+  logic test_mode;
 
   bsm_reset_sync u_reset_sync (
     .clk(clk),
     .rst_n(rst_n),
-    .rst(rst)
+    .rst(sync_rst)
   );
 
   // A second synchroniser drives only the port gates, so that they do not hang on the
@@ -83,11 +88,24 @@
   bsm_reset_sync u_port_reset_sync (
     .clk(clk),
     .rst_n(rst_n),
-    .rst(port_rst)
+    .rst(port_sync_rst)
   );
 
+  // Leaving SCAN_MODE resets the clk domain by itself, whatever rst_n does.
+  bsm_scan_exit u_scan_exit (
+    .clk(clk),
+    .reset(sync_rst),
+    .test_mode(test_mode),
+    .pending(scan_exit_pending),
+    .hold(scan_exit_hold)
+  );
+
+  // The port gates take the hold before test_mode masks it, so that no port
+  // shows chain data while test_mode falls.
+  assign rst = sync_rst || scan_exit_hold;
+  assign port_rst = port_sync_rst || scan_exit_pending;
+
   // TEST ACCESS
-  logic               test_mode;
   logic               bist_start_tck;
   logic               bist_start;
   logic               bist_busy;
diff -ruN a/rtl/bsm_scan_exit.sv b/rtl/bsm_scan_exit.sv
--- a/rtl/bsm_scan_exit.sv
+++ b/rtl/bsm_scan_exit.sv
@@ -0,0 +1,49 @@
+// Reset hold of the clk domain after the IR leaves SCAN_MODE.
+module bsm_scan_exit (
+  input  logic clk,
+  input  logic reset,              // the rst_n synchroniser's output
+  input  logic test_mode,
+  output logic pending,
+  output logic hold
+);
+
+  logic       test_seen;
+  logic [4:0] count;
+  logic       done;
+
+  // TEST MODE IN THE CLK DOMAIN
+  // Neither this synchroniser nor the counter takes the block's reset, which the
+  // hold itself drives. Both stay off the scan chains, so the last unload cannot
+  // clear them.
+  bsm_sync #(
+    .WIDTH(1),
+    .RESET_VALUE(1'b0)
+  ) u_test_sync (
+    .clk(clk),
+    .rst(1'b0),
+    .d(test_mode),
+    .q(test_seen)
+  );
+
+  // HOLD COUNTER
+  // A reset by rst_n ends the count, which also gives done a known value after
+  // power-up.
+  always_ff @(posedge clk) begin
+    if (test_seen) begin
+      count <= '0;
+      done <= 1'b0;
+    end else begin
+      if (!done) begin
+        count <= count + 5'd1;
+      end
+      done <= done || reset || (&count);
+    end
+  end
+
+  // pending is 1 from the second clk edge under SCAN_MODE until 32 cycles after
+  // the synchroniser lets go, and stays 1 while test_mode falls. The hold starts
+  // at that fall, from the state that the last clk edge under SCAN_MODE left.
+  assign pending = test_seen || !done;
+  assign hold = !test_mode && pending;
+
+endmodule
diff -ruN a/rtl/bsm_tracker.sv b/rtl/bsm_tracker.sv
--- a/rtl/bsm_tracker.sv
+++ b/rtl/bsm_tracker.sv
@@ -105,6 +105,8 @@
   // ARMING STATE
   logic       loading;
   logic [1:0] load_step;
+  logic [1:0] load_tail;           // limit update of the load, one and two cycles on
+  logic       load_end;
   logic       arm_accept;
   logic       arm_abort;
   logic       arm_ready;
@@ -325,9 +327,9 @@
   end
 
   // ARMING
-  // The load ends with the remainder update after the entries, two cycles after
-  // the next entry is in. stream_ok lags the ports by two cycles, so the abort
-  // still sees every error that reached a port up to the end of the plan read.
+  // The load ends two cycles after the remainder update that follows the entries.
+  // stream_ok lags the ports by two cycles, so the abort sees every error that
+  // reached a port up to cycle 8 after the key word.
   // Charges and acks need armed, and an ARM header is refused while armed, so
   // no other update runs during a load.
   assign arm_ready = (&cal_valid) && plan_valid && (&stream_ok) && (sticky == 4'b0) && !bist_running && !test_active && ({1'b0, start_spot} < spot_count);
@@ -343,21 +345,31 @@
       arm_ok <= 1'b0;
       arm_refused <= 1'b0;
     end else begin
-      arm_ok <= loading && !arm_abort && limit_update;
+      arm_ok <= load_end && !arm_abort;
       arm_refused <= (arm_request && !arm_accept) || arm_abort;
       load_step <= {load_step[0], arm_accept};
       if (arm_abort) begin
         loading <= 1'b0;
       end else if (arm_accept) begin
         loading <= 1'b1;
-      end else if (limit_update) begin
+      end else if (load_tail[1]) begin
         loading <= 1'b0;
       end
       armed <= armed_next;
     end
   end
 
-  assign armed_next = (armed && !disarm) || (loading && !arm_abort && limit_update);
+  // LOAD TAIL
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      load_tail <= '0;
+    end else begin
+      load_tail <= {load_tail[0], loading && limit_update};
+    end
+  end
+
+  assign load_end = loading && load_tail[1];
+  assign armed_next = (armed && !disarm) || (load_end && !arm_abort);
 
   always_ff @(posedge clk) begin
     if (rst) begin
--- a/design.json
+++ b/design.json
@@ -16,6 +16,7 @@
     "rtl/bsm_frame_buffer.sv",
     "rtl/bsm_packet.sv",
     "rtl/bsm_reset_sync.sv",
+    "rtl/bsm_scan_exit.sv",
     "rtl/bsm_result.sv",
     "rtl/bsm_sram_256x32.sv",
     "rtl/bsm_sram_256x48.sv",
