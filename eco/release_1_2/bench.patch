--- a/tb/bsm_tb.sv
+++ b/tb/bsm_tb.sv
@@ -280,6 +280,7 @@
   int        model_ack_errors;
   bit        model_ack_known;
   int        model_frames_ended;
+  bit        model_frames_known;      // no BIST run has met running streams since reset
   int        model_records_formed;
   int        model_drops;
   bit        model_drops_known;
@@ -294,7 +295,6 @@
   bit        bist_start_uncertain;    // a BIST run may be starting or ending
   bit        test_mode_model;
   int        last_end_cycle;
-  bit        last_add_raised_done;
   int        fit_trip_window_end;
   int        dose_trip_end_cycle;
   int        fit_trip_end_cycle;
@@ -839,6 +839,7 @@
   // PREVIOUS SAMPLE
   bit        previous_ack;
   int        ack_edge_cycle;
+  bit        ack_done_seen;           // spot_done in the cycle in which the ack arrived
   bit        previous_out_valid;
   bit        previous_out_ready;
   logic [31:0] previous_out_data;
@@ -1105,7 +1106,6 @@
     end
     model_frames_ended++;
     last_end_cycle = cycle;
-    last_add_raised_done = 1'b0;
     frame_end_cycle[slot] = cycle;
     frame_threshold[slot] = longint'(reg_threshold);
     fit_frame_exactly(slot);
@@ -1126,7 +1126,6 @@
         high = dose_high(model_dose);
         if (!model_done && high >= limit) begin
           model_done = 1'b1;
-          last_add_raised_done = 1'b1;
           expect_item(ITEM_DONE, 1, DOSE_LATENCY_LIMIT);
         end
         frame_dose_after[slot] = model_dose;
@@ -1249,7 +1248,6 @@
   endfunction
 
   function automatic void model_ack(int at_cycle);
-    bit held;
     while (ack_plan.size() > 0 && ack_plan[0] <= at_cycle)
       void'(ack_plan.pop_front());
     if ($test$plusargs("debug"))
@@ -1266,17 +1264,17 @@
       free_item(ITEM_INDEX);
       return;
     end
+    // An ack is judged by spot_done at the port in the cycle in which it arrives. While
+    // disarmed it only lowers spot_done.
     if (!model_armed) begin
-      if (item_known(ITEM_DONE) && expect_value[ITEM_DONE] == 0)
+      if (ack_done_seen) begin
+        model_done = 1'b0;
+        expect_item(ITEM_DONE, 0, 2 * DOSE_LATENCY_LIMIT);
+      end else
         model_ack_errors++;
-      else
-        model_ack_known = 1'b0;
       return;
     end
-    held = last_end_cycle != NO_CYCLE && at_cycle <= last_end_cycle + DOSE_LATENCY_LIMIT;
-    if (held && last_add_raised_done)
-      fail("bench placed an ack between a frame end and the add that raises spot_done");
-    if (model_done) begin
+    if (model_done && ack_done_seen) begin
       model_dose = 0;
       model_done = 1'b0;
       expect_item(ITEM_DONE, 0, 2 * DOSE_LATENCY_LIMIT);
@@ -1400,8 +1398,10 @@
     settle_fit_history();
     if (injected_error_cycle != NO_CYCLE && !injected_error_handled)
       model_stream_error();
-    if (spot_ack === 1'b1 && !previous_ack)
+    if (spot_ack === 1'b1 && !previous_ack) begin
       ack_edge_cycle = cycle + 1;
+      ack_done_seen = (spot_done === 1'b1);
+    end
     previous_ack = (spot_ack === 1'b1);
 
     // PROMPT ACKS
@@ -1773,8 +1773,9 @@
     if (model_spot_count_known)
       check(register_value[REG_SPOT_COUNT] == 32'(model_spot_count),
             $sformatf("SPOT_COUNT %0d, expected %0d", register_value[REG_SPOT_COUNT], model_spot_count));
-    check(register_value[REG_FRAME_COUNT] == 32'(model_frames_ended),
-          $sformatf("FRAME_COUNT %0d, expected %0d", register_value[REG_FRAME_COUNT], model_frames_ended));
+    if (model_frames_known)
+      check(register_value[REG_FRAME_COUNT] == 32'(model_frames_ended),
+            $sformatf("FRAME_COUNT %0d, expected %0d", register_value[REG_FRAME_COUNT], model_frames_ended));
     if (epoch_clean && model_drops_known)
       check(register_value[REG_DROP_COUNT] == 32'(model_drops % 65536),
             $sformatf("DROP_COUNT %0d, expected %0d", register_value[REG_DROP_COUNT], model_drops));
@@ -1923,7 +1924,6 @@
       model_dose = 0;
       model_done = 1'b0;
       model_uncertain = 1'b0;
-      last_add_raised_done = 1'b0;
       fit_trip_window_end = NO_CYCLE;
       cause_event(6'b001000);
     end
@@ -2268,6 +2268,10 @@
   function automatic void bist_begin();
     bist_active = 1'b1;
     bist_start_uncertain = 1'b1;
+    // Frames count again from the start. Streams that run through the run leave the count open,
+    // since the run ignores them and the first frame after it is not known to the cycle.
+    model_frames_ended = 0;
+    model_frames_known = !stream_active;
     monitoring_suspended = 1'b1;
     for (int item = 0; item < 8; item++)
       free_item(item);
@@ -2312,6 +2316,7 @@
     model_ack_errors = 0;
     model_ack_known = 1'b1;
     model_frames_ended = 0;
+    model_frames_known = 1'b1;
     model_records_formed = 0;
     model_drops = 0;
     model_drops_known = 1'b1;
@@ -2335,7 +2340,6 @@
     reply_partial.delete();
     record_partial.delete();
     last_end_cycle = NO_CYCLE;
-    last_add_raised_done = 1'b0;
     fit_trip_window_end = NO_CYCLE;
     dose_trip_end_cycle = NO_CYCLE;
     fit_trip_end_cycle = NO_CYCLE;
@@ -2528,6 +2532,7 @@
     ack_second_gap = 0;
     ack_hold = 0;
     ack_edge_cycle = NO_CYCLE;
+    ack_done_seen = 1'b0;
     reply_ready_percent = 100;
     result_ready_percent = 100;
     packet_gap_percent = 0;
@@ -2759,6 +2764,115 @@
     print_figures();
   endtask
 
+  // Cycles from the last frame end to the first in which spot_done shows high.
+  task automatic wait_done_rise(output int delay);
+    int waited;
+    waited = 0;
+    while (spot_done !== 1'b1 && waited <= DOSE_LATENCY_LIMIT + 2) begin
+      @(sample_point);
+      waited++;
+    end
+    delay = (spot_done === 1'b1) ? cycle - last_end_cycle : -1;
+  endtask
+
+  // A port cycle for an ack at least the given number of cycles on, clear of the next frame end.
+  function automatic int ack_cycle_after(int cycles);
+    int at;
+    int next_end;
+    at = cycle + cycles;
+    next_end = last_end_cycle + 512;
+    while (at > next_end + 512)
+      next_end += 512;
+    if (at >= next_end - 3 && at <= next_end + 3)
+      at = next_end + 20;
+    return at;
+  endfunction
+
+  // An ARM whose key word moves key_offset cycles after a frame end, with an ack planned ack_offset
+  // cycles after the key word. Offsets are port cycles, as section Arming counts them.
+  task automatic arm_near_frame_end(input int key_offset, input int ack_offset);
+    bit [31:0] header;
+    int        length;
+    int        next_end;
+    int        key_period;
+
+    packet_words.delete();
+    packet_words.push_back(make_header(OP_ARM, 3'd0, 9'd0, 9'd0));
+    packet_words.push_back(ARM_KEY);
+    packet_last = 1;
+    free_item(CAUSE_NOT_ARMED);
+    free_item(ITEM_DONE);
+    free_item(ITEM_INDEX);
+    transmit_stop = 0;
+    transmit(1'b0);
+    transmit_stop = -1;
+
+    // The key is driven in key_period and moves at the edge that ends it
+    next_end = last_end_cycle + 512;
+    while (next_end + key_offset < cycle + 20)
+      next_end += 512;
+    key_period = next_end + key_offset - 1;
+    plan_ack(key_period + 1 + ack_offset);
+    while (cycle < key_period - 1)
+      @(sample_point);
+    @(negedge clk);
+    pkt_in_tvalid = 1'b1;
+    pkt_in_tdata = ARM_KEY;
+    pkt_in_tlast = 1'b1;
+    @(sample_point);
+    check(pkt_in_tready === 1'b1 && cycle == key_period, "ARM key word not taken in its cycle");
+    word_taken(1);
+    @(negedge clk);
+    pkt_in_tvalid = 1'b0;
+    pkt_in_tlast = 1'b0;
+
+    // A frame that ends in the cycle before not_armed falls, or later, is charged
+    fork
+      begin
+        while (cycle < key_period + ARM_CYCLES - 1)
+          @(sample_point);
+        model_armed = 1'b1;
+        model_spot = int'(reg_start_spot);
+        model_dose = 0;
+        model_done = 1'b0;
+        model_uncertain = 1'b0;
+        fit_trip_window_end = NO_CYCLE;
+        cause_event(6'b001000);
+        expect_causes(4);
+        expect_item(ITEM_DONE, 0, 4);
+        expect_item(ITEM_INDEX, model_spot, 4);
+      end
+      take_reply(header, length);
+    join
+    check(header == reply_header(packet_words[0], ST_OK), $sformatf("ARM near a frame end replied %08h", header));
+  endtask
+
+  // STATUS and ACK_ERROR_COUNT after an ack in the given cycle from a trip. An ack that finds the
+  // monitor armed advances the spot. Every ack that finds spot_done high lowers it, and the others
+  // are counted.
+  task automatic check_ack_at_trip(input string trip, input int offset, input int spot_before, input int errors_before,
+                                   input bit advance, input bit counted);
+    logic [31:0] status;
+    int          counted_now;
+
+    read_registers(REG_STATUS, 11);
+    status = register_value[REG_STATUS];
+    counted_now = int'(register_value[REG_ACK_ERROR_COUNT]) - errors_before;
+    $display("note: %s, ack %0d cycles from the trip: spot_index %0d, spot_done %b, %0d acks counted, ilk_cause %b",
+             trip, offset, status[30:22], status[21], counted_now, status[5:0]);
+    check(status[30:22] == 9'(spot_before + int'(advance)) && status[21] == counted && counted_now == int'(counted) &&
+          status[6] == 1'b0,
+          $sformatf("%s, ack %0d cycles from the trip: spot_index %0d spot_done %b armed %b, %0d counted", trip, offset,
+                    status[30:22], status[21], status[6], counted_now));
+    check(spot_index === status[30:22] && spot_done === status[21], "spot ports differ from STATUS after the trip");
+
+    // The model left this ack open, and takes the checked count and spot from here
+    model_ack_errors = int'(register_value[REG_ACK_ERROR_COUNT]);
+    model_ack_known = 1'b1;
+    model_spot = int'(status[30:22]);
+    model_done = status[21];
+  endtask
+
   // SPOT SEQUENCE
   task automatic test_spots();
     int offsets [12];
@@ -2766,6 +2880,13 @@
     int spot_before;
     int frames_before;
     int end_cycle;
+    int rise_delay;
+    int rise_cycle;
+    int errors_before;
+    int trip_delay;
+    int fault_delay;
+    int key_offsets [6];
+    int key_offset;
 
     group("spots.load");
     for (int k = 4; k < 6; k++)
@@ -2818,6 +2939,41 @@
     @(frame_ended);
     check(frame_spot[(model_frames_ended - 1) % RING] == spot_before + 1, "ack before the frame end did not move the frame");
 
+    group("spots.ack_before_done");
+    // The frame that just ended completes its spot and times the rise of spot_done. The next frame
+    // stays on that spot, which is acked after it. On the spot after that, an ack in the cycle
+    // before spot_done shows is ignored and counted, and one 8 cycles later is taken. On the next
+    // spot, an ack in the first cycle of spot_done is taken.
+    wait_done_rise(rise_delay);
+    check(rise_delay > 0 && rise_delay <= DOSE_LATENCY_LIMIT, $sformatf("spot_done rose %0d cycles after the frame end",
+                                                                     rise_delay));
+    end_cycle = last_end_cycle + 512;
+    plan_ack(end_cycle + 20);
+    plan_ack(end_cycle + 512 + rise_delay);
+    plan_ack(end_cycle + 512 + rise_delay + 8);
+    wait_frames(2);
+    spot_before = model_spot;
+    errors_before = model_ack_errors;
+    wait_done_rise(rise_cycle);
+    check(rise_cycle == rise_delay, $sformatf("spot_done rose %0d cycles after the frame end, not %0d", rise_cycle,
+                                              rise_delay));
+    repeat (30)
+      @(sample_point);
+    $display("note: ack in the cycle before spot_done: spot %0d to %0d, %0d acks counted", spot_before, spot_index,
+             model_ack_errors - errors_before);
+    check(model_ack_errors == errors_before + 1 && model_spot == spot_before + 1,
+          $sformatf("ack before spot_done showed: %0d counted, spot %0d after spot %0d", model_ack_errors - errors_before,
+                    model_spot, spot_before));
+    plan_ack(last_end_cycle + 512 + rise_delay + 1);
+    @(frame_ended);
+    spot_before = model_spot;
+    errors_before = model_ack_errors;
+    repeat (rise_delay + 30)
+      @(sample_point);
+    check(model_ack_errors == errors_before && model_spot == spot_before + 1,
+          "ack in the first cycle of spot_done was not taken");
+    check_registers();
+
     group("spots.early_and_second_ack");
     // An ack of the done spot, an early one while spot_done is low, then prompt acks each followed by a second
     plan_ack(cycle + 20);
@@ -2840,8 +2996,179 @@
       @(sample_point);
     check(ilk_cause[CAUSE_OVERDOSE] === 1'b1, "late ack did not end in an overdose");
     check_registers();
+
+    group("spots.ack_after_trip");
+    // The trip leaves spot_done high. An ack of the spot while disarmed lowers spot_done and leaves
+    // spot_index, and a second ack, with spot_done low, is counted.
+    check(!model_armed && spot_done === 1'b1, "spot_done not high after the overdose");
+    spot_before = model_spot;
+    errors_before = model_ack_errors;
+    plan_ack(ack_cycle_after(10));
+    repeat (40)
+      @(sample_point);
+    $display("note: ack after the trip: spot_done %b, spot_index %0d, ilk_cause %b", spot_done, spot_index, ilk_cause);
+    check(spot_done === 1'b0 && spot_index === 9'(spot_before) && ilk_cause === 6'b001001,
+          $sformatf("after an ack while tripped: spot_done %b spot_index %0d ilk_cause %b", spot_done, spot_index,
+                    ilk_cause));
+    plan_ack(ack_cycle_after(10));
+    repeat (40)
+      @(sample_point);
+    check(model_ack_errors == errors_before + 1, "second ack after the trip not counted by the model");
+    check_registers();
     clear_interlock(ST_OK, CLEAR_KEY);
 
+    group("spots.ack_at_arm");
+    // Each spot is done on its first frame and trips on its third, and after the CLEAR spot_done is
+    // still high when the next ARM starts. That ARM's key word moves from eight cycles before a frame
+    // end to two after it, and an ack comes from the cycle before the key word to three after it,
+    // never in the frame end's own cycle or the one before. No ack is held while disarmed, so the ARM
+    // starts on START_SPOT with D at 0 in every order, and an ack from the cycle in which spot_done
+    // shows the ARM's clear is counted. The first frame charged is one that ends in the cycle before
+    // not_armed falls.
+    key_offsets = '{-8, -7, -1, 0, 1, 2};
+    write_register(REG_START_SPOT, 32'd3, ST_OK);
+    arm_monitor(ST_OK, ARM_KEY);
+    wait_frames(3);
+    repeat (DOSE_LATENCY_LIMIT + 2)
+      @(sample_point);
+    clear_interlock(ST_OK, CLEAR_KEY);
+    check_registers();
+    errors_before = int'(register_value[REG_ACK_ERROR_COUNT]);
+    foreach (key_offsets[i])
+      for (int ack_offset = -1; ack_offset <= ARM_TAKE_CYCLE + 1; ack_offset++) begin
+        key_offset = key_offsets[i];
+        if (key_offset + ack_offset == -1 || key_offset + ack_offset == 0 || key_offset < -1 && ack_offset != 1)
+          continue;
+        check(spot_done === 1'b1 && !model_armed, "spot_done not high before the ARM");
+        arm_near_frame_end(key_offset, ack_offset);
+        wait_frames(1);
+        check_registers();
+        $display("note: ARM key %0d cycles from a frame end, ack in cycle %0d: spot_index %0d, %0d acks counted",
+                 key_offset, ack_offset, register_value[REG_STATUS][30:22],
+                 int'(register_value[REG_ACK_ERROR_COUNT]) - errors_before);
+        check(register_value[REG_STATUS][30:22] == 9'd3 && register_value[REG_STATUS][21] &&
+              int'(register_value[REG_ACK_ERROR_COUNT]) - errors_before == int'(ack_offset > ARM_TAKE_CYCLE),
+              $sformatf("ARM key %0d cycles from a frame end, ack in cycle %0d: STATUS %08h, %0d acks counted",
+                        key_offset, ack_offset, register_value[REG_STATUS],
+                        int'(register_value[REG_ACK_ERROR_COUNT]) - errors_before));
+        errors_before = int'(register_value[REG_ACK_ERROR_COUNT]);
+        wait_frames(2);
+        repeat (DOSE_LATENCY_LIMIT + 2)
+          @(sample_point);
+        check(ilk_cause === 6'b001001, $sformatf("spot 3 ended with ilk_cause %b, not an overdose", ilk_cause));
+        clear_interlock(ST_OK, CLEAR_KEY);
+      end
+
+    group("spots.ack_at_trip");
+    // Acks from two cycles before a trip shows at the ports to two after it. An ack is taken as armed
+    // only if not_armed is still 0 in the cycle after it arrives.
+    // The spot is done on its first frame and trips on its third. Every ack after the third frame's
+    // end, held for its add or not, ends as a disarmed ack.
+    for (int offset = -2; offset <= 2; offset++) begin
+      arm_monitor(ST_OK, ARM_KEY);
+      spot_before = model_spot;
+      read_registers(REG_ACK_ERROR_COUNT, 1);
+      errors_before = int'(register_value[REG_ACK_ERROR_COUNT]);
+      wait_frames(3);
+      plan_ack(last_end_cycle + rise_delay + offset + 1);
+      while (ilk_cause[CAUSE_OVERDOSE] !== 1'b1 && cycle < last_end_cycle + DOSE_LATENCY_LIMIT + 2)
+        @(sample_point);
+      check(cycle - last_end_cycle == rise_delay, $sformatf("overdose %0d cycles after the frame end, not %0d",
+                                                             cycle - last_end_cycle, rise_delay));
+      repeat (20)
+        @(sample_point);
+      check_ack_at_trip("overdose of a done spot", offset, spot_before, errors_before, 1'b0, 1'b0);
+      clear_interlock(ST_OK, CLEAR_KEY);
+    end
+
+    // With no margin, one frame raises spot_done and the overdose together, and an ack before that
+    // cycle finds spot_done low.
+    write_register(REG_OVERDOSE_MARGIN, 32'd0, ST_OK);
+    for (int offset = -2; offset <= 2; offset++) begin
+      arm_monitor(ST_OK, ARM_KEY);
+      spot_before = model_spot;
+      read_registers(REG_ACK_ERROR_COUNT, 1);
+      errors_before = int'(register_value[REG_ACK_ERROR_COUNT]);
+      @(frame_ended);
+      plan_ack(last_end_cycle + rise_delay + offset + 1);
+      wait_done_rise(rise_cycle);
+      check(rise_cycle == rise_delay && ilk_cause[CAUSE_OVERDOSE] === 1'b1,
+            $sformatf("spot_done rose %0d cycles after the frame end with ilk_cause %b", rise_cycle, ilk_cause));
+      repeat (20)
+        @(sample_point);
+      check_ack_at_trip("overdose raising spot_done", offset, spot_before, errors_before, 1'b0, offset < 0);
+      clear_interlock(ST_OK, CLEAR_KEY);
+    end
+    write_register(REG_OVERDOSE_MARGIN, 32'd60, ST_OK);
+
+    // The spot is done on its first frame and its second is off target on plane 0. The first trip
+    // times the position check. An ack two cycles before the trip shows advances the spot.
+    trip_delay = -1;
+    for (int offset = -3; offset <= 2; offset++) begin
+      arm_monitor(ST_OK, ARM_KEY);
+      spot_before = model_spot;
+      read_registers(REG_ACK_ERROR_COUNT, 1);
+      errors_before = int'(register_value[REG_ACK_ERROR_COUNT]);
+      @(frame_ended);
+      follow_offset[0] = 15.0;
+      @(frame_ended);
+      follow_offset[0] = 0.0;
+      end_cycle = last_end_cycle;
+      if (offset > -3)
+        plan_ack(end_cycle + trip_delay + offset + 1);
+      while (ilk_cause[CAUSE_POSITION] !== 1'b1 && cycle < end_cycle + FIT_LATENCY_LIMIT + 10)
+        @(sample_point);
+      if (offset == -3)
+        trip_delay = cycle - end_cycle;
+      check(ilk_cause[CAUSE_POSITION] === 1'b1 && cycle - end_cycle == trip_delay,
+            $sformatf("position trip %0d cycles after the frame end, not %0d", cycle - end_cycle, trip_delay));
+      repeat (20)
+        @(sample_point);
+      if (offset > -3)
+        check_ack_at_trip("position trip", offset, spot_before, errors_before, offset < -1, 1'b0);
+      clear_interlock(ST_OK, CLEAR_KEY);
+    end
+    $display("note: position trip %0d cycles after the frame end", trip_delay);
+
+    // A stream error in mid-frame after the spot is done. Each case starts from a reset, since the
+    // error leaves the frame numbering open, and the first one times the fault.
+    for (int offset = -3; offset <= 2; offset++) begin
+      pulse_rst_n(32);
+      load_all_calibration();
+      load_plan(32, ST_OK);
+      write_register(REG_OVERDOSE_MARGIN, 32'd60, ST_OK);
+      write_register(REG_START_SPOT, 32'd3, ST_OK);
+      wait_frames(2);
+      arm_monitor(ST_OK, ARM_KEY);
+      spot_before = model_spot;
+      @(frame_ended);
+      end_cycle = last_end_cycle + 100;
+      if (offset > -3) begin
+        plan_ack(end_cycle + 2 + fault_delay + offset + 1);
+        model_uncertain = 1'b1;
+      end
+      while (cycle < end_cycle)
+        @(sample_point);
+      inject_error_next_cycle();
+      while (ilk_cause[CAUSE_FAULT] !== 1'b1 && cycle < end_cycle + FAULT_LATENCY_LIMIT + 10)
+        @(sample_point);
+      if (offset == -3)
+        fault_delay = cycle - injected_error_cycle;
+      check(ilk_cause[CAUSE_FAULT] === 1'b1 && cycle - injected_error_cycle == fault_delay,
+            $sformatf("fault %0d cycles after the stream error, not %0d", cycle - injected_error_cycle, fault_delay));
+      repeat (20)
+        @(sample_point);
+      if (offset > -3)
+        check_ack_at_trip("fault", offset, spot_before, 0, offset < -1, 1'b0);
+    end
+    $display("note: fault %0d cycles after the stream error", fault_delay);
+    pulse_rst_n(32);
+    load_all_calibration();
+    load_plan(32, ST_OK);
+    write_register(REG_OVERDOSE_MARGIN, 32'd60, ST_OK);
+    wait_frames(2);
+    check_registers();
+
     group("spots.last_spot");
     write_register(REG_START_SPOT, 32'd31, ST_OK);
     ack_delay = 4;
@@ -3986,6 +4313,126 @@
     end
   endtask
 
+  // A stream error on the next cycle, in whichever half of the sample pattern it falls.
+  function automatic void inject_error_next_cycle();
+    if (stream_phase) begin
+      if (stream_channel == 0)
+        fail("bench placed a dropped sample on channel 0");
+      inject_drop_stream = 5;
+      inject_drop_channel = stream_channel;
+    end else
+      inject_first_stream = 5;
+  endfunction
+
+  // An ARM with a stream error presented the given number of cycles after the one in which its key
+  // word is taken, or with none. An error up to ARM_ERROR_CYCLES refuses it, and the interlock stays
+  // asserted throughout. Otherwise not_armed falls in cycle ARM_CYCLES, and a later error is a fault.
+  task automatic arm_with_error_at(input int offset, input bit with_error);
+    bit [31:0] header;
+    int        length;
+    int        key_period;
+    int        key_cycle;
+    int        expect_status;
+    int        low_cycles;
+    int        armed_cycle;
+    int        fault_cycle;
+    bit        watching;
+
+    packet_words.delete();
+    packet_words.push_back(make_header(OP_ARM, 3'd0, 9'd0, 9'd0));
+    packet_words.push_back(ARM_KEY);
+    packet_last = 1;
+    free_item(CAUSE_NOT_ARMED);
+    free_item(CAUSE_FAULT);
+    free_item(ITEM_DONE);
+    free_item(ITEM_INDEX);
+    transmit_stop = 0;
+    wait_arm_window();
+    transmit(1'b0);
+    transmit_stop = -1;
+    @(sample_point);
+    while (pkt_in_tready !== 1'b1)
+      @(sample_point);
+
+    // The key is driven in key_period, which leaves room for an error in the cycle before it.
+    key_period = cycle + 3;
+    key_cycle = NO_CYCLE;
+    low_cycles = 0;
+    armed_cycle = NO_CYCLE;
+    fault_cycle = NO_CYCLE;
+    watching = 1'b1;
+    fork
+      while (watching) begin
+        if (ilk_active !== 1'b1)
+          low_cycles++;
+        if (armed_cycle == NO_CYCLE && ilk_cause[CAUSE_NOT_ARMED] === 1'b0)
+          armed_cycle = cycle;
+        if (fault_cycle == NO_CYCLE && ilk_cause[CAUSE_FAULT] === 1'b1)
+          fault_cycle = cycle;
+        @(sample_point);
+      end
+      begin
+        while (cycle <= key_period + ARM_CYCLES) begin
+          if (with_error && cycle == key_period + offset - 1)
+            inject_error_next_cycle();
+          @(negedge clk);
+          if (cycle == key_period) begin
+            pkt_in_tvalid = 1'b1;
+            pkt_in_tdata = ARM_KEY;
+            pkt_in_tlast = 1'b1;
+          end else if (cycle == key_period + 1) begin
+            pkt_in_tvalid = 1'b0;
+            pkt_in_tlast = 1'b0;
+          end
+          @(sample_point);
+          if (cycle == key_period) begin
+            check(pkt_in_tready === 1'b1, "ARM key word not taken");
+            word_taken(1);
+            key_cycle = cycle + 1;
+          end
+        end
+        take_reply(header, length);
+        repeat (40)
+          @(sample_point);
+        watching = 1'b0;
+      end
+    join
+
+    // Cycles are counted from the one in which the key word was taken.
+    expect_status = (with_error && offset <= ARM_ERROR_CYCLES) ? ST_NOT_READY : ST_OK;
+    if (with_error)
+      check(injected_error_cycle == key_cycle + offset,
+            $sformatf("stream error at cycle %0d, key taken at %0d", injected_error_cycle, key_cycle));
+    $display("note: ARM with %s: status %0d, not_armed fell in cycle %0d, fault in cycle %0d, ilk_active low in %0d cycles, spot_index %0d",
+             with_error ? $sformatf("a stream error in cycle %0d", offset) : "no stream error", header[3:0],
+             armed_cycle == NO_CYCLE ? -1 : armed_cycle - key_cycle + 1,
+             fault_cycle == NO_CYCLE ? -1 : fault_cycle - key_cycle + 1, low_cycles, spot_index);
+    check(header == reply_header(packet_words[0], expect_status),
+          $sformatf("ARM with a stream error in cycle %0d replied %08h", offset, header));
+    if (expect_status == ST_NOT_READY) begin
+      // Refused when taken, or during the plan load, which has set the start spot
+      check(low_cycles == 0 && fault_cycle == NO_CYCLE && ilk_cause === 6'b001000,
+            $sformatf("refused ARM: ilk_active low in %0d cycles, ilk_cause %b", low_cycles, ilk_cause));
+      check(spot_index === ((offset <= 0) ? 9'd0 : 9'(reg_start_spot)) && spot_done === 1'b0,
+            $sformatf("refused ARM with a stream error in cycle %0d left spot_index %0d", offset, spot_index));
+    end else begin
+      check(armed_cycle != NO_CYCLE && armed_cycle - key_cycle + 1 == ARM_CYCLES,
+            $sformatf("not_armed fell %0d cycles after the key", armed_cycle - key_cycle + 1));
+      if (with_error)
+        check(fault_cycle != NO_CYCLE && fault_cycle - injected_error_cycle <= FAULT_LATENCY_LIMIT,
+              $sformatf("fault %0d cycles after a stream error that met the armed monitor",
+                        fault_cycle - injected_error_cycle));
+      model_armed = !with_error;
+      model_spot = int'(reg_start_spot);
+      model_dose = 0;
+      model_done = 1'b0;
+      model_sticky[CAUSE_FAULT] = with_error;
+      expect_causes(4);
+      expect_item(ITEM_DONE, 0, 4);
+      expect_item(ITEM_INDEX, model_spot, 4);
+    end
+  endtask
+
   task automatic test_arming();
     bit [3:0] captured;
 
@@ -4085,6 +4532,18 @@
     $display("note: worst fault interlock latency %0d cycles", worst_fault_latency);
     pulse_rst_n(32);
 
+    group("arming.error_in_plan_load");
+    // A clean ARM, then one with a stream error in each cycle from the one before the key word to
+    // two past the last that refuses it, each from a reset
+    for (int offset = -2; offset <= ARM_ERROR_CYCLES + 2; offset++) begin
+      load_all_calibration();
+      load_plan(4, ST_OK);
+      write_register(REG_START_SPOT, 32'd1, ST_OK);
+      wait_frames(2);
+      arm_with_error_at(offset, offset >= -1);
+      pulse_rst_n(32);
+    end
+
     group("arming.error_disarmed");
     // A stream error while disarmed clears ok but raises no fault
     load_all_calibration();
@@ -4105,6 +4564,9 @@
     int start_cycle;
     int rise_cycle;
     int duration;
+    int frames_before;
+    int frames_after;
+    int records_before;
 
     group("bist.load");
     load_all_calibration();
@@ -4169,6 +4631,11 @@
     bist_end();
     $display("note: BIST took %0d cycles from Update-DR to the end of cause test", duration);
     check(duration >= 4000 && duration <= 7000, $sformatf("BIST took %0d cycles", duration));
+    // The start cleared FRAME_COUNT, and the run ignored the frames that the streams went on sending
+    read_registers(REG_FRAME_COUNT, 1);
+    $display("note: FRAME_COUNT %0d right after a BIST run with the streams running", register_value[REG_FRAME_COUNT]);
+    check(register_value[REG_FRAME_COUNT] == 32'd0,
+          $sformatf("FRAME_COUNT %0d after a BIST run with the streams running", register_value[REG_FRAME_COUNT]));
     tap_idle(3);
     read_bist_register(1'b1);
     check(bist_start_read == 1'b1 && bist_done_read == 1'b1 && bist_fail_read == 32'd0,
@@ -4234,12 +4701,53 @@
         @(sample_point);
     end
     check_registers();
+
+    group("bist.frame_count");
+    // FRAME_COUNT counts the frames ended since reset or the last BIST start, and the records
+    // after the run are numbered from 0. The streams stop for the run, so every frame is known.
+    wait_frames(2);
+    read_registers(REG_FRAME_COUNT, 1);
+    frames_before = register_value[REG_FRAME_COUNT];
+    check(frames_before >= 2 && frames_before == model_frames_ended,
+          $sformatf("FRAME_COUNT %0d before the BIST run, expected %0d", frames_before, model_frames_ended));
+    stop_streams();
+    read_bist_register(1'b0);
+    start_bist_run();
+    tap_cycle(1'b1, 1'b0, out);
+    start_cycle = cycle;
+    bist_begin();
+    tap_cycle(1'b0, 1'b0, out);
+    while (ilk_cause[CAUSE_TEST] !== 1'b1 && cycle < start_cycle + 200)
+      @(sample_point);
+    while (ilk_cause[CAUSE_TEST] === 1'b1 && cycle < start_cycle + 20000)
+      @(sample_point);
+    bist_end();
+    read_registers(REG_FRAME_COUNT, 1);
+    frames_after = register_value[REG_FRAME_COUNT];
+    records_before = record_log.size();
+    start_streams();
+    wait_frames(3);
+    repeat (FIT_LATENCY_LIMIT + 40)
+      @(sample_point);
+    read_registers(REG_FRAME_COUNT, 1);
+    $display("note: FRAME_COUNT %0d before the BIST run, %0d after it, %0d three frames on; first record after it: frame %0d",
+             frames_before, frames_after, register_value[REG_FRAME_COUNT],
+             record_log.size() > records_before ? record_log[records_before] : -1);
+    check(frames_after == 0 && register_value[REG_FRAME_COUNT] == 3 && model_frames_ended == 3,
+          $sformatf("FRAME_COUNT %0d after the BIST run and %0d three frames on", frames_after,
+                    register_value[REG_FRAME_COUNT]));
+    check(record_log.size() == records_before + 3, $sformatf("%0d records in three frames after the BIST run",
+                                                            record_log.size() - records_before));
+    for (int i = records_before; i < record_log.size(); i++)
+      check(record_log[i] == i - records_before, $sformatf("record of frame %0d after the BIST run", record_log[i]));
+    check_registers();
   endtask
 
   // JTAG
   task automatic test_jtag();
     bit [3:0] captured;
     bit [3:0] codes [12];
+    int       frames_armed;
 
     group("jtag.idcode");
     tap_check_idcode("after trst_n");
@@ -4324,6 +4832,49 @@
     access_after_reset("(trst_n out of SCAN_MODE)");
     tap_check_idcode("after trst_n out of SCAN_MODE");
     check_registers();
+
+    group("jtag.scan_en_without_scan_mode");
+    // scan_en for one cycle and then for 600 while armed, with the IR not holding SCAN_MODE and the
+    // ARM key left on pkt_in_tdata. Nothing that the bench watches may change, and the spot of 200
+    // units at 40 a frame is done on its fifth frame and trips on its seventh.
+    for (int k = 4; k < 6; k++)
+      random_calibration(k, 1'b1);
+    load_all_calibration();
+    plan_entry[0] = spot_entry(80.0, 150.0, 5.0, 200);
+    load_plan(4, ST_OK);
+    write_register(REG_OVERDOSE_MARGIN, 32'd40, ST_OK);
+    pad_flat[0] = 5120;
+    pad_flat[1] = 5120;
+    wait_frames(2);
+    arm_monitor(ST_OK, ARM_KEY);
+    frames_armed = model_frames_ended;
+    @(negedge clk);
+    pkt_in_tdata = ARM_KEY;
+    repeat (random_range(20, 200))
+      @(sample_point);
+    @(negedge clk);
+    scan_en = 1'b1;
+    @(negedge clk);
+    scan_en = 1'b0;
+    wait_frames(1);
+    check_registers();
+    @(negedge clk);
+    pkt_in_tdata = ARM_KEY;
+    repeat (random_range(20, 200))
+      @(sample_point);
+    @(negedge clk);
+    scan_en = 1'b1;
+    repeat (600)
+      @(negedge clk);
+    scan_en = 1'b0;
+    check_registers();
+    while (model_armed && model_frames_ended < frames_armed + 10)
+      @(frame_ended);
+    repeat (DOSE_LATENCY_LIMIT + 2)
+      @(sample_point);
+    check(ilk_cause === 6'b001001 && model_sticky[CAUSE_OVERDOSE],
+          $sformatf("after the scan_en pulses the overdose gave ilk_cause %b", ilk_cause));
+    check_registers();
   endtask
 
   // MAIN
--- a/tb/bsm_tb_pkg.sv
+++ b/tb/bsm_tb_pkg.sv
@@ -64,6 +64,11 @@
   localparam int FAULT_LATENCY_LIMIT = 12;
   localparam int FRAME_CYCLES_LIMIT  = 512;
 
+  // ARMING, IN CYCLES AFTER THE ONE IN WHICH THE KEY WORD IS TAKEN
+  localparam int ARM_TAKE_CYCLE   = 2;   // the ARM is taken, and its clear of spot_done shows a cycle later
+  localparam int ARM_ERROR_CYCLES = 6;   // a stream error up to this cycle refuses the ARM
+  localparam int ARM_CYCLES       = 9;   // not_armed falls in this cycle
+
   // TAP STATES
   localparam int TAP_RESET      = 0;
   localparam int TAP_IDLE       = 1;
