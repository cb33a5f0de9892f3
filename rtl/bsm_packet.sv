// Command packet engine on the 32-bit AXI4-Stream pair, with the register file and the table valid bits.
module bsm_packet (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  input  logic        pkt_in_tvalid,
  output logic        pkt_in_tready,
  input  logic [31:0] pkt_in_tdata,
  input  logic        pkt_in_tlast,
  output logic        pkt_out_tvalid,
  input  logic        pkt_out_tready,
  output logic [31:0] pkt_out_tdata,
  output logic        pkt_out_tlast,

  output logic [31:0] beam_on_threshold,
  output logic [11:0] position_tolerance,
  output logic [31:0] overdose_margin,
  output logic [15:0] start_width,
  output logic [8:0]  start_spot,

  output logic [5:0]  cal_we,
  output logic [7:0]  cal_addr,
  output logic [31:0] cal_wdata,
  output logic        plan_we,
  output logic [8:0]  plan_addr,
  output logic [63:0] plan_wdata,
  output logic        hist_re,
  output logic        hist_sel,      // 0 fit history, 1 dose history
  output logic [8:0]  hist_addr,
  input  logic        hist_rvalid,
  input  logic [63:0] hist_rdata,

  output logic        arm_request,
  output logic        clear_request,
  input  logic        arm_ok,
  input  logic        arm_refused,

  output logic [5:0]  cal_valid,
  output logic        plan_valid,
  output logic [9:0]  spot_count,

  input  logic [5:0]  ilk_cause,
  input  logic        armed,
  input  logic [5:0]  stream_ok,
  input  logic        spot_done,
  input  logic [8:0]  spot_index,
  input  logic [31:0] frame_count,
  input  logic [15:0] drop_count,
  input  logic [15:0] ack_error_count,
  input  logic [8:0]  fit_history_pointer,
  input  logic [8:0]  dose_history_pointer,
  input  logic        bist_busy,
  input  logic        bist_started
);

  typedef enum logic [3:0] {
    HEADER,
    PAYLOAD,
    DISCARD,
    ARM_WAIT,
    REPLY,
    REGISTERS,
    HIST_REQUEST,
    HIST_WAIT,
    HIST_LOW,
    HIST_HIGH
  } state_t;

  localparam logic [2:0]  WRITE_REG = 3'd0;
  localparam logic [2:0]  READ_REG = 3'd1;
  localparam logic [2:0]  WRITE_CAL = 3'd2;
  localparam logic [2:0]  WRITE_PLAN = 3'd3;
  localparam logic [2:0]  READ_HIST = 3'd4;
  localparam logic [2:0]  ARM = 3'd5;
  localparam logic [2:0]  CLEAR = 3'd6;

  localparam logic [3:0]  OK = 4'd0;
  localparam logic [3:0]  BAD_HEADER = 4'd1;
  localparam logic [3:0]  BAD_OPCODE = 4'd2;
  localparam logic [3:0]  BAD_ADDRESS = 4'd3;
  localparam logic [3:0]  LENGTH = 4'd4;
  localparam logic [3:0]  ARMED = 4'd5;
  localparam logic [3:0]  BIST = 4'd6;
  localparam logic [3:0]  BAD_KEY = 4'd7;
  localparam logic [3:0]  NOT_READY = 4'd8;

  localparam logic [31:0] ARM_KEY = 32'h9E3A71C5;
  localparam logic [31:0] CLEAR_KEY = 32'h61D42B8F;
  localparam logic [31:0] ID_VALUE = 32'hB5A00001;

  state_t      state;
  logic        started;            // first cycle after reset has passed
  logic        ready;
  logic        accept;
  logic        reply_taken;
  logic        out_free;

  logic        word_valid;         // input register
  logic [31:0] word;
  logic        word_last;

  logic [2:0]  word_opcode;
  logic [2:0]  word_target;
  logic [8:0]  word_address;
  logic [8:0]  word_count;
  logic [3:0]  word_check;
  logic        header_good;
  logic [9:0]  read_end;
  logic        range_good;
  logic        touches_memory;
  logic        refused_armed;      // writes and ARM
  logic        has_payload;
  logic [9:0]  payload_last;
  logic [3:0]  header_status;

  logic [23:0] header;             // received bits [27:4]
  logic [3:0]  status;
  logic [9:0]  remaining;          // payload words left after this one
  logic [9:0]  word_index;
  logic [31:0] plan_low;
  logic [9:0]  item;
  logic [3:0]  register_index;
  logic [31:0] register_value;
  logic [63:0] hist_data;
  logic [15:0] error_count;

  logic [2:0]  opcode;
  logic [2:0]  target;
  logic [8:0]  address;
  logic [8:0]  count;
  logic        final_word;
  logic        table_abort;
  logic        items_done;

  assign opcode = header[23:21];
  assign target = header[20:18];
  assign address = header[17:9];
  assign count = header[8:0];

  // INPUT REGISTER
  // ready falls after every tlast and rises when the reply's last word has been
  // taken, so the engine never has to stall a word. The port comes straight from
  // this flop, since rst reaches it late over its buffer tree. A word offered in
  // the cycle in which rst rises is therefore still taken, and is lost with the
  // packet that the reset cuts.
  assign pkt_in_tready = ready;
  assign accept = pkt_in_tvalid & pkt_in_tready;
  assign reply_taken = pkt_out_tvalid & pkt_out_tready & pkt_out_tlast;

  always_ff @(posedge clk) begin
    if (rst) begin
      started <= 1'b0;
      ready <= 1'b0;
    end else begin
      started <= 1'b1;
      if (accept & pkt_in_tlast) begin
        ready <= 1'b0;
      end else if (reply_taken | ~started) begin
        ready <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      word_valid <= 1'b0;
      word <= '0;
      word_last <= 1'b0;
    end else begin
      word_valid <= accept;
      word <= pkt_in_tdata;
      word_last <= pkt_in_tlast;
    end
  end

  // HEADER CHECK
  assign word_opcode = word[27:25];
  assign word_target = word[24:22];
  assign word_address = word[21:13];
  assign word_count = word[12:4];
  assign word_check = word[31:28] ^ word[27:24] ^ word[23:20] ^ word[19:16] ^ word[15:12] ^ word[11:8] ^ word[7:4];
  assign header_good = (word[31:28] == 4'hA) & (word_check == word[3:0]);
  assign read_end = {1'b0, word_address} + {1'b0, word_count};

  always_comb begin
    case (word_opcode)
      WRITE_REG:  range_good = (word_target == 3'd0) & (word_count == 9'd0) & (word_address >= 9'd2) & (word_address <= 9'd6);
      READ_REG:   range_good = (word_target == 3'd0) & (read_end <= 10'd15);
      WRITE_CAL:  range_good = (word_target <= 3'd5) & (word_address == 9'd0) & (word_count == 9'd255);
      WRITE_PLAN: range_good = (word_target == 3'd0) & (word_address == 9'd0);
      READ_HIST:  range_good = (word_target <= 3'd1) & (read_end <= 10'd511);
      default:    range_good = (word_target == 3'd0) & (word_address == 9'd0) & (word_count == 9'd0);
    endcase
  end

  assign touches_memory = (word_opcode == WRITE_CAL) | (word_opcode == WRITE_PLAN) | (word_opcode == READ_HIST) | (word_opcode == ARM);
  assign refused_armed = (word_opcode == WRITE_REG) | (word_opcode == WRITE_CAL) | (word_opcode == WRITE_PLAN) | (word_opcode == ARM);
  assign has_payload = (word_opcode != READ_REG) & (word_opcode != READ_HIST);

  always_comb begin
    case (word_opcode)
      WRITE_CAL:  payload_last = 10'd255;
      WRITE_PLAN: payload_last = {word_count, 1'b1};
      default:    payload_last = 10'd0;
    endcase
  end

  always_comb begin
    if (!header_good) begin
      header_status = BAD_HEADER;
    end else if (word_opcode == 3'd7) begin
      header_status = BAD_OPCODE;
    end else if (!range_good) begin
      header_status = BAD_ADDRESS;
    end else if (armed & refused_armed) begin
      header_status = ARMED;
    end else if (bist_busy & touches_memory) begin
      header_status = BIST;
    end else begin
      header_status = OK;
    end
  end

  // PAYLOAD
  // A table packet that meets a BIST run stops writing at once, so its valid bit
  // stays clear.
  assign final_word = remaining == 10'd0;
  assign table_abort = bist_busy & ((opcode == WRITE_CAL) | (opcode == WRITE_PLAN));
  assign items_done = item == {1'b0, count};

  // REGISTER READ
  always_comb begin
    case (register_index)
      4'd0:    register_value = ID_VALUE;
      4'd1:    register_value = {1'b0, spot_index, spot_done, bist_busy, stream_ok, plan_valid, cal_valid, armed, ilk_cause};
      4'd2:    register_value = beam_on_threshold;
      4'd3:    register_value = {20'd0, position_tolerance};
      4'd4:    register_value = overdose_margin;
      4'd5:    register_value = {16'd0, start_width};
      4'd6:    register_value = {23'd0, start_spot};
      4'd7:    register_value = {22'd0, spot_count};
      4'd8:    register_value = frame_count;
      4'd9:    register_value = {16'd0, drop_count};
      4'd10:   register_value = {16'd0, error_count};
      4'd11:   register_value = {16'd0, ack_error_count};
      4'd12:   register_value = {7'd0, dose_history_pointer, 7'd0, fit_history_pointer};
      default: register_value = '0;
    endcase
  end

  // A reply word is loaded only into an empty output register, so pkt_out_tready,
  // which arrives late from the port, reaches nothing but the tvalid flop.
  assign out_free = ~pkt_out_tvalid;

  // PACKET SEQUENCE
  logic header_word;
  logic payload_word;

  assign header_word = (state == HEADER) && word_valid;
  assign payload_word = (state == PAYLOAD) && word_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      state <= HEADER;
      status <= OK;
      hist_re <= 1'b0;
      arm_request <= 1'b0;
      clear_request <= 1'b0;
      pkt_out_tvalid <= 1'b0;
    end else begin
      hist_re <= 1'b0;
      arm_request <= 1'b0;
      clear_request <= 1'b0;
      if (pkt_out_tready) begin
        pkt_out_tvalid <= 1'b0;
      end

      case (state)
        HEADER: begin
          if (word_valid) begin
            if (header_status != OK) begin
              status <= header_status;
              state <= word_last ? REPLY : DISCARD;
            end else if (has_payload) begin
              status <= word_last ? LENGTH : OK;
              state <= word_last ? REPLY : PAYLOAD;
            end else begin
              status <= word_last ? OK : LENGTH;
              state <= word_last ? REPLY : DISCARD;
            end
          end
        end

        PAYLOAD: begin
          if (word_valid) begin
            if (table_abort) begin
              status <= BIST;
              state <= word_last ? REPLY : DISCARD;
            end else if (word_last & final_word) begin
              state <= REPLY;
              if (opcode == ARM) begin
                if (word == ARM_KEY) begin
                  arm_request <= 1'b1;
                  state <= ARM_WAIT;
                end else begin
                  status <= BAD_KEY;
                end
              end else if (opcode == CLEAR) begin
                if (word == CLEAR_KEY) begin
                  clear_request <= 1'b1;
                end else begin
                  status <= BAD_KEY;
                end
              end
            end else if (word_last) begin
              status <= LENGTH;
              state <= REPLY;
            end else if (final_word) begin
              status <= LENGTH;
              state <= DISCARD;
            end
          end
        end

        DISCARD: begin
          if (word_valid & word_last) begin
            state <= REPLY;
          end
        end

        ARM_WAIT: begin
          if (arm_ok) begin
            state <= REPLY;
          end else if (arm_refused) begin
            status <= NOT_READY;
            state <= REPLY;
          end
        end

        REPLY: begin
          if (out_free) begin
            pkt_out_tvalid <= 1'b1;
            state <= HEADER;
            if (status == OK && opcode == READ_REG) begin
              state <= REGISTERS;
            end else if (status == OK && opcode == READ_HIST) begin
              state <= HIST_REQUEST;
            end
          end
        end

        REGISTERS: begin
          if (out_free) begin
            pkt_out_tvalid <= 1'b1;
            if (items_done) begin
              state <= HEADER;
            end
          end
        end

        HIST_REQUEST: begin
          hist_re <= 1'b1;
          state <= HIST_WAIT;
        end

        HIST_WAIT: begin
          if (hist_rvalid) begin
            state <= HIST_LOW;
          end
        end

        HIST_LOW: begin
          if (out_free) begin
            pkt_out_tvalid <= 1'b1;
            state <= HIST_HIGH;
          end
        end

        HIST_HIGH: begin
          if (out_free) begin
            pkt_out_tvalid <= 1'b1;
            state <= items_done ? HEADER : HIST_REQUEST;
          end
        end

        default: begin
          state <= HEADER;
        end
      endcase
    end
  end

  // HEADER REGISTER
  logic header_enable;
  logic header_clk;

  assign header_enable = header_word || rst;

  bsm_clock_gate u_header_gate (
    .clk(clk),
    .enable(header_enable),
    .test_enable(scan_en),
    .gated_clk(header_clk)
  );

  always_ff @(posedge header_clk) begin
    if (rst) begin
      header <= '0;
    end else begin
      header <= word[27:4];
    end
  end

  // PAYLOAD COUNTERS
  logic count_enable;
  logic count_clk;

  assign count_enable = header_word || payload_word || rst;

  bsm_clock_gate u_count_gate (
    .clk(clk),
    .enable(count_enable),
    .test_enable(scan_en),
    .gated_clk(count_clk)
  );

  always_ff @(posedge count_clk) begin
    if (rst) begin
      word_index <= '0;
      remaining <= '0;
    end else if (state == HEADER) begin
      word_index <= '0;
      remaining <= payload_last;
    end else begin
      word_index <= word_index + 10'd1;
      remaining <= remaining - 10'd1;
    end
  end

  // PLAN WORD LOW HALF
  logic plan_low_enable;
  logic plan_low_clk;

  assign plan_low_enable = payload_word || rst;

  bsm_clock_gate u_plan_low_gate (
    .clk(clk),
    .enable(plan_low_enable),
    .test_enable(scan_en),
    .gated_clk(plan_low_clk)
  );

  always_ff @(posedge plan_low_clk) begin
    if (rst) begin
      plan_low <= '0;
    end else begin
      plan_low <= word;
    end
  end

  // REPLY WORD
  // The gate opens only in the four states that send a word, so the last
  // branch is HIST_HIGH.
  logic reply_enable;
  logic reply_clk;

  assign reply_enable = (out_free && ((state == REPLY) || (state == REGISTERS) || (state == HIST_LOW) || (state == HIST_HIGH))) || rst;

  bsm_clock_gate u_reply_gate (
    .clk(clk),
    .enable(reply_enable),
    .test_enable(scan_en),
    .gated_clk(reply_clk)
  );

  always_ff @(posedge reply_clk) begin
    if (rst) begin
      pkt_out_tdata <= '0;
      pkt_out_tlast <= 1'b0;
    end else if (state == REPLY) begin
      pkt_out_tdata <= {4'h5, header, status};
      pkt_out_tlast <= !(status == OK && (opcode == READ_REG || opcode == READ_HIST));
    end else if (state == REGISTERS) begin
      pkt_out_tdata <= register_value;
      pkt_out_tlast <= items_done;
    end else if (state == HIST_LOW) begin
      pkt_out_tdata <= hist_data[31:0];
      pkt_out_tlast <= 1'b0;
    end else begin
      pkt_out_tdata <= hist_data[63:32];
      pkt_out_tlast <= items_done;
    end
  end

  // READ POINTERS
  // The gate opens in REPLY, REGISTERS and HIST_HIGH, so the last branch is
  // HIST_HIGH. The register index holds through a history read and the history
  // address through a register read.
  logic pointer_enable;
  logic pointer_clk;

  assign pointer_enable = (out_free && ((state == REPLY) || (state == REGISTERS) || (state == HIST_HIGH))) || rst;

  bsm_clock_gate u_pointer_gate (
    .clk(clk),
    .enable(pointer_enable),
    .test_enable(scan_en),
    .gated_clk(pointer_clk)
  );

  always_ff @(posedge pointer_clk) begin
    if (rst) begin
      item <= '0;
      register_index <= '0;
      hist_sel <= 1'b0;
      hist_addr <= '0;
    end else if (state == REPLY) begin
      item <= '0;
      register_index <= address[3:0];
      hist_sel <= target[0];
      hist_addr <= address;
    end else if (state == REGISTERS) begin
      item <= item + 10'd1;
      register_index <= register_index + 4'd1;
    end else begin
      item <= item + 10'd1;
      hist_addr <= hist_addr + 9'd1;
    end
  end

  // HISTORY WORD
  logic history_enable;
  logic history_clk;

  assign history_enable = ((state == HIST_WAIT) && hist_rvalid) || rst;

  bsm_clock_gate u_history_gate (
    .clk(clk),
    .enable(history_enable),
    .test_enable(scan_en),
    .gated_clk(history_clk)
  );

  always_ff @(posedge history_clk) begin
    if (rst) begin
      hist_data <= '0;
    end else begin
      hist_data <= hist_rdata;
    end
  end

  // ERROR COUNTER
  logic error_enable;
  logic error_clk;

  assign error_enable = ((state == REPLY) && out_free && (status != OK)) || rst;

  bsm_clock_gate u_error_gate (
    .clk(clk),
    .enable(error_enable),
    .test_enable(scan_en),
    .gated_clk(error_clk)
  );

  always_ff @(posedge error_clk) begin
    if (rst) begin
      error_count <= '0;
    end else begin
      error_count <= error_count + 16'd1;
    end
  end

  // TABLE WRITES
  always_ff @(posedge clk) begin
    if (rst) begin
      cal_we <= '0;
      cal_addr <= '0;
      cal_wdata <= '0;
      plan_we <= 1'b0;
      plan_addr <= '0;
      plan_wdata <= '0;
    end else begin
      cal_we <= '0;
      plan_we <= 1'b0;
      cal_addr <= word_index[7:0];
      cal_wdata <= word;
      plan_addr <= word_index[9:1];
      plan_wdata <= {word, plan_low};
      if (state == PAYLOAD && word_valid && !table_abort) begin
        if (opcode == WRITE_CAL) begin
          cal_we[target] <= 1'b1;
        end
        if (opcode == WRITE_PLAN) begin
          plan_we <= word_index[0];
        end
      end
    end
  end

  // VALID BITS
  // The first payload word clears the bit before its write reaches the memory,
  // and only an OK tlast sets it again.
  always_ff @(posedge clk) begin
    if (rst) begin
      cal_valid <= '0;
      plan_valid <= 1'b0;
    end else if (bist_started) begin
      cal_valid <= '0;
      plan_valid <= 1'b0;
    end else if (state == PAYLOAD && word_valid && !table_abort) begin
      if (opcode == WRITE_CAL) begin
        if (word_index == 10'd0) begin
          cal_valid[target] <= 1'b0;
        end
        if (word_last & final_word) begin
          cal_valid[target] <= 1'b1;
        end
      end
      if (opcode == WRITE_PLAN) begin
        if (word_index == 10'd0) begin
          plan_valid <= 1'b0;
        end
        if (word_last & final_word) begin
          plan_valid <= 1'b1;
        end
      end
    end
  end

  // SPOT COUNT
  logic spot_count_enable;
  logic spot_count_clk;

  assign spot_count_enable = (!bist_started && payload_word && !table_abort && (opcode == WRITE_PLAN) && word_last && final_word) || rst;

  bsm_clock_gate u_spot_count_gate (
    .clk(clk),
    .enable(spot_count_enable),
    .test_enable(scan_en),
    .gated_clk(spot_count_clk)
  );

  always_ff @(posedge spot_count_clk) begin
    if (rst) begin
      spot_count <= '0;
    end else begin
      spot_count <= {1'b0, count} + 10'd1;
    end
  end

  // CONFIGURATION REGISTERS
  // Each register has its own gate, opened by the write of its address.
  logic register_write;
  logic threshold_enable;
  logic threshold_clk;
  logic tolerance_enable;
  logic tolerance_clk;
  logic margin_enable;
  logic margin_clk;
  logic width_enable;
  logic width_clk;
  logic start_spot_enable;
  logic start_spot_clk;

  assign register_write = payload_word && word_last && final_word && (opcode == WRITE_REG);
  assign threshold_enable = (register_write && (address[2:0] == 3'd2)) || rst;
  assign tolerance_enable = (register_write && (address[2:0] == 3'd3)) || rst;
  assign margin_enable = (register_write && (address[2:0] == 3'd4)) || rst;
  assign width_enable = (register_write && (address[2:0] == 3'd5)) || rst;
  assign start_spot_enable = (register_write && (address[2:0] == 3'd6)) || rst;

  bsm_clock_gate u_threshold_gate (
    .clk(clk),
    .enable(threshold_enable),
    .test_enable(scan_en),
    .gated_clk(threshold_clk)
  );

  always_ff @(posedge threshold_clk) begin
    if (rst) begin
      beam_on_threshold <= 32'd65536;
    end else begin
      beam_on_threshold <= word;
    end
  end

  bsm_clock_gate u_tolerance_gate (
    .clk(clk),
    .enable(tolerance_enable),
    .test_enable(scan_en),
    .gated_clk(tolerance_clk)
  );

  always_ff @(posedge tolerance_clk) begin
    if (rst) begin
      position_tolerance <= 12'h0A0;
    end else begin
      position_tolerance <= word[11:0];
    end
  end

  bsm_clock_gate u_margin_gate (
    .clk(clk),
    .enable(margin_enable),
    .test_enable(scan_en),
    .gated_clk(margin_clk)
  );

  always_ff @(posedge margin_clk) begin
    if (rst) begin
      overdose_margin <= '0;
    end else begin
      overdose_margin <= word;
    end
  end

  bsm_clock_gate u_width_gate (
    .clk(clk),
    .enable(width_enable),
    .test_enable(scan_en),
    .gated_clk(width_clk)
  );

  always_ff @(posedge width_clk) begin
    if (rst) begin
      start_width <= 16'h0400;
    end else begin
      start_width <= word[15:0];
    end
  end

  bsm_clock_gate u_start_spot_gate (
    .clk(clk),
    .enable(start_spot_enable),
    .test_enable(scan_en),
    .gated_clk(start_spot_clk)
  );

  always_ff @(posedge start_spot_clk) begin
    if (rst) begin
      start_spot <= '0;
    end else begin
      start_spot <= word[8:0];
    end
  end

endmodule
