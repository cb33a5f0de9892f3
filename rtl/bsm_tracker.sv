// Spot tracker with the interlock, the plan and the two history rings.
module bsm_tracker (
  input  logic               clk,
  input  logic               rst,
  input  logic               scan_en,

  // FRAMES AND DOSE
  input  logic               frame_end,
  input  logic               dose_valid,
  input  logic signed [32:0] dose_value,

  // FITS, PLANES 3 TO 0
  input  logic [3:0]         fit_valid,
  input  logic [63:0]        fit_mean,
  input  logic [63:0]        fit_width,
  input  logic [11:0]        fit_flags,         // {bad, sat, beam_on} per plane

  // BEAM SEQUENCER
  input  logic               spot_ack,
  output logic               ilk_active,
  output logic [5:0]         ilk_cause,
  output logic               spot_done,
  output logic [8:0]         spot_index,

  // CONFIGURATION AND TABLE STATE
  input  logic [11:0]        position_tolerance,
  input  logic [31:0]        overdose_margin,
  input  logic [8:0]         start_spot,
  input  logic [9:0]         spot_count,
  input  logic [5:0]         cal_valid,
  input  logic               plan_valid,
  input  logic [5:0]         stream_ok,
  input  logic               test_mode,
  input  logic               bist_busy,
  input  logic               bist_started,

  // COMMANDS
  input  logic               arm_request,
  input  logic               clear_request,
  output logic               arm_ok,
  output logic               arm_refused,
  output logic               armed,

  // PLAN WRITE
  input  logic               plan_we,
  input  logic [8:0]         plan_addr,
  input  logic [63:0]        plan_wdata,

  // HISTORY READ
  input  logic               hist_re,
  input  logic               hist_sel,          // 0 fit history, 1 dose history
  input  logic [8:0]         hist_addr,
  output logic [63:0]        hist_rdata,
  output logic               hist_rvalid,

  // COUNTERS
  output logic [31:0]        frame_count,
  output logic [15:0]        ack_error_count,
  output logic [8:0]         fit_history_pointer,
  output logic [8:0]         dose_history_pointer,

  // RECORD
  output logic               rec_valid,
  output logic [59:0]        rec_word0,
  output logic [63:0]        rec_word1,
  output logic [63:0]        rec_word2,
  output logic [32:0]        rec_frame_dose,
  output logic [47:0]        rec_spot_dose,

  // BIST BROADCAST
  input  logic               bist_run,
  input  logic               bist_men,
  input  logic               bist_wen,
  input  logic               bist_ren,
  input  logic [8:0]         bist_addr,
  input  logic               bist_data,
  input  logic               bist_expect,
  input  logic               bist_clear,
  output logic [2:0]         bist_fail          // dose history, fit history, plan
);

  localparam int OVERDOSE = 0;
  localparam int POSITION = 1;
  localparam int WIDTH = 2;
  localparam int NOT_ARMED = 3;
  localparam int TEST = 4;
  localparam int FAULT = 5;

  // REMAINDER CLAMP
  function automatic logic signed [33:0] clamp_gap(input logic signed [50:0] gap);
    if (gap > 51'sd4294967296) begin
      return 34'sd4294967296;
    end
    if (gap < -51'sd4294967296) begin
      return -34'sd4294967296;
    end
    return gap[33:0];
  endfunction

  // TEST AND BIST STATE
  logic test_active;               // test_mode in the clk domain
  logic bist_running;
  logic bist_start_seen;

  // ARMING STATE
  logic       loading;
  logic [1:0] load_step;
  logic [1:0] load_tail;           // limit update of the load, one and two cycles on
  logic       load_end;
  logic       arm_accept;
  logic       arm_abort;
  logic       arm_ready;
  logic       disarm;
  logic       plan_complete;
  logic [3:0] sticky;
  logic [3:0] sticky_next;

  // SPOT ENTRIES
  logic [11:0] current_target_x;
  logic [11:0] current_target_y;
  logic [7:0]  current_width_limit;
  logic [31:0] current_dose;
  logic [11:0] next_target_x;
  logic [11:0] next_target_y;
  logic [7:0]  next_width_limit;
  logic [31:0] next_dose;

  // ACK STATE
  logic ack_port;
  logic ack_previous;
  logic ack_ready;                 // spot_done high and no ack held, in the cycle of ack_port
  logic ack_edge;
  logic ack_taken;
  logic ack_ignored;
  logic ack_held;
  logic ack_hold;
  logic ack_apply;
  logic ack_disarmed;

  // SPOT DOSE
  logic signed [47:0] spot_dose;        // D, resolved after each add
  logic               dose_wait;
  logic [3:0]         dose_timer;
  logic               dose_slot;
  logic               dose_frame_armed;
  logic               charge;
  logic [49:0]        dose_sum;         // D as a carry-save pair
  logic [49:0]        dose_carry;
  logic [49:0]        dose_extended;
  logic signed [49:0] dose_resolved;
  logic               dose_overflow;
  logic signed [47:0] dose_saturated;
  logic               resolve;
  logic signed [50:0] done_gap;
  logic signed [50:0] over_gap;
  logic signed [33:0] remainder_done;   // dose * 2^16 - D, clamped to the range of a frame dose
  logic signed [33:0] remainder_over;   // (dose + margin + 1) * 2^16 - D, clamped likewise
  logic               remainder_update;
  logic               limit_update;
  logic [32:0]        limit_sum;        // dose + margin
  logic               done_compare;
  logic               over_compare;
  logic               charged;
  logic               done_reached;
  logic               over_reached;
  logic               log_stage1;
  logic               log_stage2;
  logic               log_slot;
  logic               log_armed;
  logic signed [32:0] log_dose;

  // PLAN READ
  logic        plan_read_current;
  logic        plan_read_next;
  logic        plan_men;
  logic [8:0]  plan_memory_addr;
  logic [63:0] plan_dout;
  logic [63:0] plan_word;          // output register at the macro pins
  logic [1:0]  current_pipe;
  logic [1:0]  next_pipe;
  logic        next_in_plan;       // the spot after the current one is in the plan
  logic [1:0]  next_present;
  logic        prefetch_issue;

  // FRAME SLOTS
  logic        newest;
  logic [9:0]  slot_age [2];       // cycles since the slot's frame end, held at 513
  logic        older_waits;        // the older slot still takes fits
  logic [3:0]  fit_slot;           // slot that takes each plane's fit
  logic        slot_used [2];
  logic        slot_armed [2];
  logic [31:0] slot_frame [2];
  logic [8:0]  slot_spot [2];
  logic [11:0] slot_target_x [2];
  logic [11:0] slot_target_y [2];
  logic [7:0]  slot_width_limit [2];
  logic [3:0]  slot_fits [2];
  logic [63:0] slot_mean [2];
  logic [63:0] slot_width [2];
  logic [11:0] slot_flags [2];
  logic [32:0] slot_frame_dose [2];
  logic [47:0] slot_spot_dose [2];
  logic        slot_done [2];

  // FIT CHECK
  logic [3:0]         fit_accept;
  logic [3:0]         slot_accept [2];   // fits accepted into each slot
  logic [1:0]         slot_complete;
  logic [3:0]         check_valid;
  logic [3:0]         check_bad;
  logic [3:0]         check_sat;
  logic [3:0]         check_wide;
  logic signed [16:0] check_offset [4];
  logic [3:0]         position_hit;
  logic [3:0]         width_hit;
  logic signed [16:0] tolerance;
  logic               record_complete;
  logic [2:0]         record_pipe;
  logic               record_slot;
  logic               fault_hit;
  logic               overdose_hit;
  logic               armed_next;
  logic [5:0]         cause_next;
  logic [5:0]         cause;
  logic               active;

  // HISTORY
  logic        fit_log_first;
  logic        fit_log_second;
  logic        read_pending;
  logic        read_sel;
  logic [8:0]  read_addr;
  logic        read_fit;
  logic        read_dose;
  logic [1:0]  read_pipe;
  logic        read_pipe_sel;
  logic        fit_men;
  logic [8:0]  fit_memory_addr;
  logic [63:0] fit_din;
  logic [63:0] fit_dout;
  logic [63:0] fit_word;
  logic        dose_men;
  logic [8:0]  dose_memory_addr;
  logic [63:0] dose_din;
  logic [63:0] dose_dout;
  logic [63:0] dose_word;

  // TEST AND BIST INPUTS
  // test_mode is a tck-domain level, so it is synchronised before it disarms.
  // The interlock hold takes it directly, further below.
  bsm_sync #(
    .WIDTH(1),
    .RESET_VALUE(1'b0)
  ) u_test_mode_sync (
    .clk(clk),
    .rst(rst),
    .d(test_mode),
    .q(test_active)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      bist_running <= 1'b0;
      bist_start_seen <= 1'b0;
    end else begin
      bist_running <= bist_busy;
      bist_start_seen <= bist_started;
    end
  end

  // SPOT ACK EDGE
  // Both registers reset to 1, so an ack held high through reset is no edge.
  // An ack is judged by spot_done as it was at the port in the cycle the ack
  // arrived, which ack_ready keeps beside ack_port.
  always_ff @(posedge clk) begin
    if (rst) begin
      ack_port <= 1'b1;
      ack_previous <= 1'b1;
      ack_ready <= 1'b0;
    end else begin
      ack_port <= spot_ack;
      ack_previous <= ack_port;
      ack_ready <= spot_done && !ack_held;
    end
  end

  assign ack_edge = ack_port && !ack_previous;
  assign ack_taken = ack_edge && ack_ready;
  assign ack_ignored = ack_edge && !ack_ready;

  // An ack waits while a frame that ended is still on its way to the dose add
  // and log, and while the next entry is being fetched.
  assign ack_hold = frame_end || dose_wait || log_stage1 || log_stage2 || prefetch_issue || (|next_pipe);
  assign ack_apply = armed && (ack_taken || ack_held) && !ack_hold;
  assign plan_complete = ack_apply && ({1'b0, spot_index} + 10'd1 == spot_count);

  // While disarmed an ack only lowers spot_done. A held ack whose frame trips
  // ends here too, in the cycle after the trip.
  assign ack_disarmed = !armed && (ack_taken || ack_held);

  always_ff @(posedge clk) begin
    if (rst) begin
      ack_held <= 1'b0;
    end else if (!armed || ack_apply) begin
      ack_held <= 1'b0;
    end else if (ack_taken) begin
      ack_held <= 1'b1;
    end
  end

  // ACK ERROR COUNTER
  logic ack_error_enable;
  logic ack_error_clk;

  assign ack_error_enable = ack_ignored || rst;

  bsm_clock_gate u_ack_error_gate (
    .clk(clk),
    .enable(ack_error_enable),
    .test_enable(scan_en),
    .gated_clk(ack_error_clk)
  );

  always_ff @(posedge ack_error_clk) begin
    if (rst) begin
      ack_error_count <= '0;
    end else begin
      ack_error_count <= ack_error_count + 16'd1;
    end
  end

  // ARMING
  // The load ends two cycles after the remainder update that follows the entries.
  // stream_ok lags the ports by two cycles, so the abort sees every error that
  // reached a port up to cycle 8 after the key word.
  // A fit check of a frame that ended while armed can still trip during the
  // load. sticky_next aborts it up to the last load cycle, so the monitor never
  // arms with a sticky cause set.
  // Charges and acks need armed, and an ARM header is refused while armed, so
  // no other update runs during a load.
  assign arm_ready = (&cal_valid) && plan_valid && (&stream_ok) && (sticky == 4'b0) && !bist_running && !test_active && ({1'b0, start_spot} < spot_count);
  assign arm_accept = arm_request && arm_ready && !armed && !loading;
  assign arm_abort = loading && !(&stream_ok && !bist_running && !bist_start_seen && !test_active && (sticky_next == 4'b0));
  assign disarm = bist_start_seen || test_active || plan_complete || (sticky_next != 4'b0);

  always_ff @(posedge clk) begin
    if (rst) begin
      loading <= 1'b0;
      load_step <= '0;
      armed <= 1'b0;
      arm_ok <= 1'b0;
      arm_refused <= 1'b0;
    end else begin
      arm_ok <= load_end && !arm_abort;
      arm_refused <= (arm_request && !arm_accept) || arm_abort;
      load_step <= {load_step[0], arm_accept};
      if (arm_abort) begin
        loading <= 1'b0;
      end else if (arm_accept) begin
        loading <= 1'b1;
      end else if (load_tail[1]) begin
        loading <= 1'b0;
      end
      armed <= armed_next;
    end
  end

  // LOAD TAIL
  always_ff @(posedge clk) begin
    if (rst) begin
      load_tail <= '0;
    end else begin
      load_tail <= {load_tail[0], loading && limit_update};
    end
  end

  assign load_end = loading && load_tail[1];
  assign armed_next = (armed && !disarm) || (load_end && !arm_abort);

  always_ff @(posedge clk) begin
    if (rst) begin
      spot_index <= '0;
    end else if (arm_accept) begin
      spot_index <= start_spot;
    end else if (ack_apply && !plan_complete) begin
      spot_index <= spot_index + 9'd1;
    end
  end

  // PLAN MEMORY
  // Arming reads the start entry and the one after it. Each ack moves the
  // prefetched entry up and fetches the following one in the next cycle.
  assign plan_read_current = load_step[0];
  assign plan_read_next = load_step[1] || prefetch_issue;
  assign next_in_plan = ({1'b0, spot_index} + 10'd1) < spot_count;
  assign plan_men = plan_we || plan_read_current || plan_read_next;
  assign plan_memory_addr = plan_we ? plan_addr : (plan_read_current ? spot_index : spot_index + 9'd1);

  bsm_bist_collar #(
    .WIDTH(64),
    .ADDR_BITS(9)
  ) u_plan (
    .clk(clk),
    .rst(rst),
    .men(plan_men),
    .wen(plan_we),
    .ren(!plan_we),
    .addr(plan_memory_addr),
    .din(plan_wdata),
    .dout(plan_dout),
    .bist_run(bist_run),
    .bist_men(bist_men),
    .bist_wen(bist_wen),
    .bist_ren(bist_ren),
    .bist_addr(bist_addr),
    .bist_data(bist_data),
    .bist_expect(bist_expect),
    .bist_clear(bist_clear),
    .fail(bist_fail[0])
  );

  // MACRO OUTPUT REGISTERS
  // A_DOUT goes straight into these data registers, which have no reset, since
  // the late read leaves no time for a gate in front of them. Nothing uses
  // their value before the first read after reset.
  always_ff @(posedge clk) begin
    plan_word <= plan_dout;
    fit_word <= fit_dout;
    dose_word <= dose_dout;
  end

  // PLAN READ PIPELINE
  always_ff @(posedge clk) begin
    if (rst) begin
      current_pipe <= '0;
      next_pipe <= '0;
      next_present <= '0;
      prefetch_issue <= 1'b0;
    end else begin
      current_pipe <= {current_pipe[0], plan_read_current && !plan_we};
      next_pipe <= {next_pipe[0], plan_read_next && !plan_we};
      next_present <= {next_present[0], next_in_plan};
      prefetch_issue <= ack_apply && !plan_complete;
    end
  end

  // CURRENT ENTRY
  logic current_enable;
  logic current_clk;

  assign current_enable = current_pipe[1] || ack_apply || rst;

  bsm_clock_gate u_current_gate (
    .clk(clk),
    .enable(current_enable),
    .test_enable(scan_en),
    .gated_clk(current_clk)
  );

  always_ff @(posedge current_clk) begin
    if (rst) begin
      current_target_x <= '0;
      current_target_y <= '0;
      current_width_limit <= '0;
      current_dose <= '0;
    end else if (current_pipe[1]) begin
      current_target_x <= plan_word[11:0];
      current_target_y <= plan_word[23:12];
      current_width_limit <= plan_word[31:24];
      current_dose <= plan_word[63:32];
    end else begin
      current_target_x <= next_target_x;
      current_target_y <= next_target_y;
      current_width_limit <= next_width_limit;
      current_dose <= next_dose;
    end
  end

  // NEXT ENTRY
  logic next_enable;
  logic next_clk;

  assign next_enable = next_pipe[1] || rst;

  bsm_clock_gate u_next_gate (
    .clk(clk),
    .enable(next_enable),
    .test_enable(scan_en),
    .gated_clk(next_clk)
  );

  // The entry after the last spot lies outside the plan and may never have
  // been written, so its prefetch loads zeros. The ack of the last spot moves
  // it up, and the compares that follow must not take what the macro holds.
  always_ff @(posedge next_clk) begin
    if (rst) begin
      next_target_x <= '0;
      next_target_y <= '0;
      next_width_limit <= '0;
      next_dose <= '0;
    end else begin
      next_target_x <= next_present[1] ? plan_word[11:0] : '0;
      next_target_y <= next_present[1] ? plan_word[23:12] : '0;
      next_width_limit <= next_present[1] ? plan_word[31:24] : '0;
      next_dose <= next_present[1] ? plan_word[63:32] : '0;
    end
  end

  // FRAME END
  // Each frame takes the older slot and latches the spot that is current now.
  // A fit ends within 512 cycles of its own frame's end, however early, and
  // each plane's fits come in frame order. A fit therefore goes to the older
  // slot while that slot lacks the plane and its frame ended at most 512
  // cycles ago, and to the newest slot otherwise. No fit goes to the older
  // slot in a frame end, which takes that slot over.
  localparam logic [9:0] FIT_WINDOW = 10'd512;

  always_ff @(posedge clk) begin
    if (rst) begin
      newest <= 1'b0;
      slot_age[0] <= FIT_WINDOW + 10'd1;
      slot_age[1] <= FIT_WINDOW + 10'd1;
    end else begin
      if (frame_end) begin
        newest <= !newest;
      end
      for (int slot = 0; slot < 2; slot++) begin
        if (frame_end && newest != 1'(slot)) begin
          slot_age[slot] <= 10'd1;
        end else if (slot_age[slot] <= FIT_WINDOW) begin
          slot_age[slot] <= slot_age[slot] + 10'd1;
        end
      end
    end
  end

  assign older_waits = slot_used[!newest] && (slot_age[!newest] <= FIT_WINDOW) && !frame_end;

  for (genvar plane = 0; plane < 4; plane++) begin : g_fit_slot
    assign fit_slot[plane] = (older_waits && !slot_fits[!newest][plane]) ? !newest : newest;
  end

  // FRAME COUNTER
  // Frame numbers start again from 0 after a BIST run.
  logic frame_count_enable;
  logic frame_count_clk;

  assign frame_count_enable = frame_end || bist_start_seen || rst;

  bsm_clock_gate u_frame_count_gate (
    .clk(clk),
    .enable(frame_count_enable),
    .test_enable(scan_en),
    .gated_clk(frame_count_clk)
  );

  always_ff @(posedge frame_count_clk) begin
    if (rst) begin
      frame_count <= '0;
    end else if (bist_start_seen) begin
      frame_count <= '0;
    end else begin
      frame_count <= frame_count + 32'd1;
    end
  end

  // DOSE ADD
  // The accumulate and both compares share one cycle. D is kept as a carry-save
  // pair, so the add is one level of full adders, and the compares take the
  // frame dose against remainders kept beside D. Dh >= dose is D + F >= dose *
  // 2^16, and Dh > dose + margin is D + F >= (dose + margin + 1) * 2^16.
  assign charge = dose_valid && dose_wait && dose_frame_armed && armed;
  assign dose_extended = 50'(dose_value);
  assign done_compare = 34'(dose_value) >= remainder_done;
  assign over_compare = 34'(dose_value) >= remainder_over;

  always_ff @(posedge clk) begin
    if (rst) begin
      charged <= 1'b0;
      done_reached <= 1'b0;
      over_reached <= 1'b0;
    end else begin
      charged <= charge;
      done_reached <= done_compare;
      over_reached <= over_compare;
    end
  end

  // SPOT DOSE PAIR
  // The gate sits on the clock alone, so the add from dose_value keeps its one
  // cycle. The last branch is the resolve.
  logic pair_enable;
  logic pair_clk;

  assign pair_enable = arm_accept || ack_apply || charge || resolve || rst;

  bsm_clock_gate u_pair_gate (
    .clk(clk),
    .enable(pair_enable),
    .test_enable(scan_en),
    .gated_clk(pair_clk)
  );

  always_ff @(posedge pair_clk) begin
    if (rst) begin
      dose_sum <= '0;
      dose_carry <= '0;
    end else if (arm_accept || ack_apply) begin
      dose_sum <= '0;
      dose_carry <= '0;
    end else if (charge) begin
      dose_sum <= dose_sum ^ dose_carry ^ dose_extended;
      dose_carry <= ((dose_sum & dose_carry) | (dose_sum & dose_extended) | (dose_carry & dose_extended)) << 1;
    end else begin
      dose_sum <= 50'(dose_saturated);
      dose_carry <= '0;
    end
  end

  // RESOLVE AND REMAINDERS
  // In the three cycles after each add, ack or arm, the pair is added up and
  // saturated at +-2^47 into D, then the remainders follow D and the entry. A
  // frame dose lies within +-2^32, so each remainder is clamped to +-2^32. The
  // next add comes a frame later, and a held ack waits out the first two cycles.
  assign dose_resolved = dose_sum + dose_carry;
  assign dose_overflow = (dose_resolved[49:47] != 3'b000) && (dose_resolved[49:47] != 3'b111);
  assign dose_saturated = dose_overflow ? {dose_resolved[49], {47{!dose_resolved[49]}}} : dose_resolved[47:0];
  assign done_gap = $signed({3'b0, current_dose, 16'b0}) - 51'(spot_dose);
  assign over_gap = $signed({2'b0, limit_sum, 16'b0}) + 51'sh10000 - 51'(spot_dose);

  always_ff @(posedge clk) begin
    if (rst) begin
      resolve <= 1'b0;
      remainder_update <= 1'b0;
      limit_update <= 1'b0;
    end else begin
      resolve <= charge || ack_apply || current_pipe[1];
      remainder_update <= resolve;
      limit_update <= remainder_update;
    end
  end

  // RESOLVED SPOT DOSE
  logic resolved_enable;
  logic resolved_clk;

  assign resolved_enable = resolve || rst;

  bsm_clock_gate u_resolved_gate (
    .clk(clk),
    .enable(resolved_enable),
    .test_enable(scan_en),
    .gated_clk(resolved_clk)
  );

  always_ff @(posedge resolved_clk) begin
    if (rst) begin
      spot_dose <= '0;
    end else begin
      spot_dose <= dose_saturated;
    end
  end

  // DONE REMAINDER AND LIMIT
  logic remainder_enable;
  logic remainder_clk;

  assign remainder_enable = remainder_update || rst;

  bsm_clock_gate u_remainder_gate (
    .clk(clk),
    .enable(remainder_enable),
    .test_enable(scan_en),
    .gated_clk(remainder_clk)
  );

  always_ff @(posedge remainder_clk) begin
    if (rst) begin
      limit_sum <= '0;
      remainder_done <= '0;
    end else begin
      limit_sum <= {1'b0, current_dose} + {1'b0, overdose_margin};
      remainder_done <= clamp_gap(done_gap);
    end
  end

  // OVERDOSE REMAINDER
  logic over_enable;
  logic over_clk;

  assign over_enable = limit_update || rst;

  bsm_clock_gate u_over_gate (
    .clk(clk),
    .enable(over_enable),
    .test_enable(scan_en),
    .gated_clk(over_clk)
  );

  always_ff @(posedge over_clk) begin
    if (rst) begin
      remainder_over <= '0;
    end else begin
      remainder_over <= clamp_gap(over_gap);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      dose_wait <= 1'b0;
      dose_timer <= '0;
      dose_slot <= 1'b0;
      dose_frame_armed <= 1'b0;
    end else begin
      if (bist_start_seen) begin
        dose_wait <= 1'b0;
      end else if (frame_end) begin
        dose_wait <= 1'b1;
        dose_timer <= '0;
        dose_slot <= !newest;
        dose_frame_armed <= armed;
      end else if (dose_wait) begin
        dose_timer <= dose_timer + 4'd1;
        if (dose_valid || dose_timer == 4'd15) begin
          dose_wait <= 1'b0;
        end
      end

      // frames of an earlier arming are never charged
      if (!armed_next) begin
        dose_frame_armed <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      spot_done <= 1'b0;
    end else if (arm_accept || ack_apply || ack_disarmed) begin
      spot_done <= 1'b0;
    end else if (charged && done_reached) begin
      spot_done <= 1'b1;
    end
  end

  // DOSE LOG
  // A BIST start drops the logs still on their way, as it clears the pointers
  // and the run overwrites the history. bist_running rises with the start and
  // holds far longer than the log pipelines.
  always_ff @(posedge clk) begin
    if (rst) begin
      log_stage1 <= 1'b0;
      log_stage2 <= 1'b0;
      log_armed <= 1'b0;
    end else begin
      log_stage1 <= dose_valid && dose_wait && !bist_running;
      log_stage2 <= log_stage1 && !bist_running;
      log_armed <= charged;
    end
  end

  // LOGGED FRAME DOSE
  logic log_enable;
  logic log_clk;

  assign log_enable = (dose_valid && dose_wait) || rst;

  bsm_clock_gate u_log_gate (
    .clk(clk),
    .enable(log_enable),
    .test_enable(scan_en),
    .gated_clk(log_clk)
  );

  always_ff @(posedge log_clk) begin
    if (rst) begin
      log_slot <= 1'b0;
      log_dose <= '0;
    end else begin
      log_slot <= dose_slot;
      log_dose <= dose_value;
    end
  end

  // FIT CHECK, STAGE 1
  // The fits of one cycle can go to both slots. The two never complete
  // together, since each plane that the newest slot holds came when the older
  // slot no longer waited for it.
  assign slot_accept[0] = fit_accept & ~fit_slot;
  assign slot_accept[1] = fit_accept & fit_slot;

  for (genvar slot = 0; slot < 2; slot++) begin : g_complete
    assign slot_complete[slot] = slot_used[slot] && ((slot_fits[slot] | slot_accept[slot]) == 4'b1111) && (slot_accept[slot] != 4'b0);
  end

  assign record_complete = |slot_complete;

  for (genvar plane = 0; plane < 4; plane++) begin : g_plane
    logic [15:0] mean;
    logic [15:0] width;
    logic [11:0] target;

    assign mean = fit_mean[16*plane +: 16];
    assign width = fit_width[16*plane +: 16];
    assign target = (plane % 2 == 0) ? slot_target_x[fit_slot[plane]] : slot_target_y[fit_slot[plane]];
    assign fit_accept[plane] = fit_valid[plane] && slot_used[fit_slot[plane]] && !slot_fits[fit_slot[plane]][plane];

    always_ff @(posedge clk) begin
      if (rst) begin
        check_valid[plane] <= 1'b0;
        check_bad[plane] <= 1'b0;
        check_sat[plane] <= 1'b0;
        check_wide[plane] <= 1'b0;
        check_offset[plane] <= '0;
      end else begin
        check_valid[plane] <= fit_accept[plane] && slot_armed[fit_slot[plane]] && fit_flags[3*plane];
        check_bad[plane] <= fit_flags[3*plane+2];
        check_sat[plane] <= fit_flags[3*plane+1];
        check_wide[plane] <= width > {3'b0, slot_width_limit[fit_slot[plane]], 5'b0};
        check_offset[plane] <= $signed({1'b0, mean}) - $signed({1'b0, target, 4'b0});
      end
    end

    // FIT CHECK, STAGE 2
    always_ff @(posedge clk) begin
      if (rst) begin
        position_hit[plane] <= 1'b0;
        width_hit[plane] <= 1'b0;
      end else begin
        position_hit[plane] <= check_valid[plane] && (check_bad[plane] || check_offset[plane] > tolerance || check_offset[plane] < -tolerance);
        width_hit[plane] <= check_valid[plane] && (check_sat[plane] || check_wide[plane]);
      end
    end
  end

  assign tolerance = $signed({1'b0, position_tolerance, 4'b0});

  // FRAME SLOT STATE
  always_ff @(posedge clk) begin
    if (rst) begin
      for (int slot = 0; slot < 2; slot++) begin
        slot_used[slot] <= 1'b0;
        slot_armed[slot] <= 1'b0;
        slot_fits[slot] <= '0;
      end
    end else begin
      // fits
      for (int plane = 0; plane < 4; plane++) begin
        if (fit_accept[plane]) begin
          slot_fits[fit_slot[plane]][plane] <= 1'b1;
        end
      end

      // record formed
      if (record_pipe[2]) begin
        slot_used[record_slot] <= 1'b0;
      end

      // new frame, which also drops a stale record left in the slot
      if (frame_end) begin
        slot_used[!newest] <= 1'b1;
        slot_armed[!newest] <= armed;
        slot_fits[!newest] <= '0;
      end

      // a BIST run overwrites the frame buffers, so frames in flight are dropped
      if (bist_start_seen) begin
        slot_used[0] <= 1'b0;
        slot_used[1] <= 1'b0;
        slot_armed[0] <= 1'b0;
        slot_armed[1] <= 1'b0;
      end
    end
  end

  // FRAME SLOT STORAGE
  // Every slot has its own gates: the entry at the frame end that takes the
  // slot, the dose words at that frame end and at the dose log, and each
  // plane's fit when it is accepted into the slot.
  for (genvar slot = 0; slot < 2; slot++) begin : g_slot
    logic        entry_enable;
    logic        entry_clk;
    logic [31:0] stored_frame;
    logic [8:0]  stored_spot;
    logic [11:0] stored_target_x;
    logic [11:0] stored_target_y;
    logic [7:0]  stored_width_limit;
    logic        dose_log_enable;
    logic        dose_log_clk;
    logic [32:0] stored_frame_dose;
    logic [47:0] stored_spot_dose;
    logic        stored_done;

    // SPOT ENTRY
    assign entry_enable = (frame_end && newest != 1'(slot)) || rst;

    bsm_clock_gate u_entry_gate (
      .clk(clk),
      .enable(entry_enable),
      .test_enable(scan_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      if (rst) begin
        stored_frame <= '0;
        stored_spot <= '0;
        stored_target_x <= '0;
        stored_target_y <= '0;
        stored_width_limit <= '0;
      end else begin
        stored_frame <= frame_count;
        stored_spot <= spot_index;
        stored_target_x <= current_target_x;
        stored_target_y <= current_target_y;
        stored_width_limit <= current_width_limit;
      end
    end

    // DOSE WORDS
    // The frame end that takes the slot wins over a log write into it.
    assign dose_log_enable = (log_stage2 && log_slot == 1'(slot)) || (frame_end && newest != 1'(slot)) || rst;

    bsm_clock_gate u_dose_log_gate (
      .clk(clk),
      .enable(dose_log_enable),
      .test_enable(scan_en),
      .gated_clk(dose_log_clk)
    );

    always_ff @(posedge dose_log_clk) begin
      if (rst) begin
        stored_frame_dose <= '0;
        stored_spot_dose <= '0;
        stored_done <= 1'b0;
      end else if (frame_end && newest != 1'(slot)) begin
        stored_frame_dose <= '0;
        stored_spot_dose <= '0;
        stored_done <= 1'b0;
      end else begin
        stored_frame_dose <= log_dose;
        stored_spot_dose <= log_armed ? spot_dose : 48'sd0;
        stored_done <= spot_done;
      end
    end

    assign slot_frame[slot] = stored_frame;
    assign slot_spot[slot] = stored_spot;
    assign slot_target_x[slot] = stored_target_x;
    assign slot_target_y[slot] = stored_target_y;
    assign slot_width_limit[slot] = stored_width_limit;
    assign slot_frame_dose[slot] = stored_frame_dose;
    assign slot_spot_dose[slot] = stored_spot_dose;
    assign slot_done[slot] = stored_done;

    // FITS
    for (genvar plane = 0; plane < 4; plane++) begin : g_fit
      logic        fit_enable;
      logic        fit_clk;
      logic [15:0] stored_mean;
      logic [15:0] stored_width;
      logic [2:0]  stored_flags;

      assign fit_enable = (fit_accept[plane] && fit_slot[plane] == 1'(slot)) || rst;

      bsm_clock_gate u_fit_gate (
        .clk(clk),
        .enable(fit_enable),
        .test_enable(scan_en),
        .gated_clk(fit_clk)
      );

      always_ff @(posedge fit_clk) begin
        if (rst) begin
          stored_mean <= '0;
          stored_width <= '0;
          stored_flags <= '0;
        end else begin
          stored_mean <= fit_mean[16*plane +: 16];
          stored_width <= fit_width[16*plane +: 16];
          stored_flags <= fit_flags[3*plane +: 3];
        end
      end

      assign slot_mean[slot][16*plane +: 16] = stored_mean;
      assign slot_width[slot][16*plane +: 16] = stored_width;
      assign slot_flags[slot][3*plane +: 3] = stored_flags;
    end
  end

  // INTERLOCK
  assign overdose_hit = charged && over_reached;
  assign fault_hit = armed && !(&stream_ok);

  // A frame that ended while armed is checked even after the monitor has
  // disarmed, so the fit hits are not qualified by armed.
  always_comb begin
    sticky_next = sticky & ~{4{clear_request}};
    sticky_next[0] = sticky_next[0] || overdose_hit;
    sticky_next[1] = sticky_next[1] || (|position_hit);
    sticky_next[2] = sticky_next[2] || (|width_hit);
    sticky_next[3] = sticky_next[3] || fault_hit;
  end

  assign cause_next = {sticky_next[3], bist_running, !armed_next, sticky_next[2:0]};

  always_ff @(posedge clk) begin
    if (rst) begin
      sticky <= '0;
      cause <= 6'b001000;
      active <= 1'b1;
    end else begin
      sticky <= sticky_next;
      cause <= cause_next;
      active <= |cause_next;
    end
  end

  // test_mode bypasses the registers, which carry chain data while it is set.
  assign ilk_cause = {cause[FAULT], cause[TEST] || test_mode, cause[NOT_ARMED], cause[WIDTH], cause[POSITION], cause[OVERDOSE]};
  assign ilk_active = active || test_mode;

  // RECORD
  // The record leaves three cycles after the last fit, when ilk_cause holds
  // that fit's check. A frame's last fit comes 58 or more cycles after its end
  // (pass 1 alone at L = 6), when the frame before has all its fits, so two
  // records never form within the five cycles of the record and its log.
  always_ff @(posedge clk) begin
    if (rst) begin
      record_pipe <= '0;
      record_slot <= 1'b0;
    end else begin
      record_pipe <= {record_pipe[1:0], record_complete};
      if (record_complete) begin
        record_slot <= slot_complete[1];
      end
    end
  end

  assign rec_valid = record_pipe[2];
  assign rec_word0 = {slot_flags[record_slot], slot_done[record_slot], ilk_cause, slot_spot[record_slot], slot_frame[record_slot]};
  assign rec_word1 = {slot_width[record_slot][31:16], slot_mean[record_slot][31:16], slot_width[record_slot][15:0], slot_mean[record_slot][15:0]};
  assign rec_word2 = {slot_width[record_slot][63:48], slot_mean[record_slot][63:48], slot_width[record_slot][47:32], slot_mean[record_slot][47:32]};
  assign rec_frame_dose = slot_frame_dose[record_slot];
  assign rec_spot_dose = slot_spot_dose[record_slot];

  // HISTORY LOGGING
  always_ff @(posedge clk) begin
    if (rst) begin
      fit_log_first <= 1'b0;
      fit_log_second <= 1'b0;
    end else begin
      fit_log_first <= record_pipe[2] && !bist_running;
      fit_log_second <= fit_log_first && !bist_running;
    end
  end

  // HISTORY POINTERS
  logic fit_pointer_enable;
  logic fit_pointer_clk;
  logic dose_pointer_enable;
  logic dose_pointer_clk;

  assign fit_pointer_enable = bist_start_seen || fit_log_second || rst;
  assign dose_pointer_enable = bist_start_seen || log_stage2 || rst;

  bsm_clock_gate u_fit_pointer_gate (
    .clk(clk),
    .enable(fit_pointer_enable),
    .test_enable(scan_en),
    .gated_clk(fit_pointer_clk)
  );

  bsm_clock_gate u_dose_pointer_gate (
    .clk(clk),
    .enable(dose_pointer_enable),
    .test_enable(scan_en),
    .gated_clk(dose_pointer_clk)
  );

  always_ff @(posedge fit_pointer_clk) begin
    if (rst) begin
      fit_history_pointer <= '0;
    end else if (bist_start_seen) begin
      fit_history_pointer <= '0;
    end else begin
      fit_history_pointer <= {slot_frame[record_slot][7:0] + 8'd1, 1'b0};
    end
  end

  always_ff @(posedge dose_pointer_clk) begin
    if (rst) begin
      dose_history_pointer <= '0;
    end else if (bist_start_seen) begin
      dose_history_pointer <= '0;
    end else begin
      dose_history_pointer <= slot_frame[log_slot][8:0] + 9'd1;
    end
  end

  // HISTORY READ
  // A log write takes its memory first and the read waits for a free cycle.
  assign read_fit = read_pending && !read_sel && !fit_log_first && !fit_log_second;
  assign read_dose = read_pending && read_sel && !log_stage2;

  // READ REQUEST
  logic request_enable;
  logic request_clk;

  assign request_enable = hist_re || rst;

  bsm_clock_gate u_request_gate (
    .clk(clk),
    .enable(request_enable),
    .test_enable(scan_en),
    .gated_clk(request_clk)
  );

  always_ff @(posedge request_clk) begin
    if (rst) begin
      read_sel <= 1'b0;
      read_addr <= '0;
    end else begin
      read_sel <= hist_sel;
      read_addr <= hist_addr;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      read_pending <= 1'b0;
      read_pipe <= '0;
      read_pipe_sel <= 1'b0;
    end else begin
      if (hist_re) begin
        read_pending <= 1'b1;
      end else if (read_fit || read_dose) begin
        read_pending <= 1'b0;
      end
      read_pipe <= {read_pipe[0], read_fit || read_dose};
      if (read_fit || read_dose) begin
        read_pipe_sel <= read_sel;
      end
    end
  end

  assign hist_rvalid = read_pipe[1];
  assign hist_rdata = read_pipe_sel ? dose_word : fit_word;

  // FIT HISTORY MEMORY
  assign fit_men = fit_log_first || fit_log_second || read_fit;
  assign fit_memory_addr = fit_log_first ? {slot_frame[record_slot][7:0], 1'b0} : fit_log_second ? {slot_frame[record_slot][7:0], 1'b1} : read_addr;
  assign fit_din = fit_log_first ? rec_word1 : rec_word2;

  bsm_bist_collar #(
    .WIDTH(64),
    .ADDR_BITS(9)
  ) u_fit_history (
    .clk(clk),
    .rst(rst),
    .men(fit_men),
    .wen(fit_log_first || fit_log_second),
    .ren(read_fit),
    .addr(fit_memory_addr),
    .din(fit_din),
    .dout(fit_dout),
    .bist_run(bist_run),
    .bist_men(bist_men),
    .bist_wen(bist_wen),
    .bist_ren(bist_ren),
    .bist_addr(bist_addr),
    .bist_data(bist_data),
    .bist_expect(bist_expect),
    .bist_clear(bist_clear),
    .fail(bist_fail[1])
  );

  // DOSE HISTORY MEMORY
  assign dose_men = log_stage2 || read_dose;
  assign dose_memory_addr = log_stage2 ? slot_frame[log_slot][8:0] : read_addr;
  assign dose_din = {slot_frame[log_slot][15:0], ilk_cause, slot_spot[log_slot], log_dose};

  bsm_bist_collar #(
    .WIDTH(64),
    .ADDR_BITS(9)
  ) u_dose_history (
    .clk(clk),
    .rst(rst),
    .men(dose_men),
    .wen(log_stage2),
    .ren(read_dose),
    .addr(dose_memory_addr),
    .din(dose_din),
    .dout(dose_dout),
    .bist_run(bist_run),
    .bist_men(bist_men),
    .bist_wen(bist_wen),
    .bist_ren(bist_ren),
    .bist_addr(bist_addr),
    .bist_data(bist_data),
    .bist_expect(bist_expect),
    .bist_clear(bist_clear),
    .fail(bist_fail[2])
  );

endmodule
