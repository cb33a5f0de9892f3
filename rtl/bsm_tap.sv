// IEEE 1149.1 test access port with IDCODE, BYPASS, SCAN_MODE and BIST instructions.
module bsm_tap #(
  parameter int MACROS = 17
) (
  input  logic              tck,
  input  logic              tms,
  input  logic              tdi,
  input  logic              trst_n,
  output logic              tdo,
  output logic              test_mode,
  output logic              bist_start_tck,
  input  logic              bist_done_clk,
  input  logic [MACROS-1:0] bist_fail_clk
);

  typedef enum logic [3:0] {
    TEST_LOGIC_RESET = 4'h0,
    RUN_TEST_IDLE    = 4'h1,
    SELECT_DR        = 4'h2,
    CAPTURE_DR       = 4'h3,
    SHIFT_DR         = 4'h4,
    EXIT1_DR         = 4'h5,
    PAUSE_DR         = 4'h6,
    EXIT2_DR         = 4'h7,
    UPDATE_DR        = 4'h8,
    SELECT_IR        = 4'h9,
    CAPTURE_IR       = 4'hA,
    SHIFT_IR         = 4'hB,
    EXIT1_IR         = 4'hC,
    PAUSE_IR         = 4'hD,
    EXIT2_IR         = 4'hE,
    UPDATE_IR        = 4'hF
  } tap_state_t;

  localparam logic [3:0]  IDCODE = 4'b0001;
  localparam logic [3:0]  SCAN_MODE = 4'b1000;
  localparam logic [3:0]  BIST = 4'b1001;
  localparam logic [31:0] IDCODE_VALUE = 32'h1B5A0001;
  localparam int          BIST_LENGTH = MACROS + 2;

  tap_state_t       state;
  tap_state_t       next_state;
  logic [3:0]       instruction_shift;
  logic [3:0]       instruction;        // updated on the falling edge
  logic             start;
  logic [31:0]      data_shift;         // shared by every data register
  logic [31:0]      capture_value;
  logic             select_idcode;
  logic             select_bist;
  logic             done_tck;
  logic [MACROS-1:0] fail_seen;

  // CONTROLLER
  always_comb begin
    case (state)
      TEST_LOGIC_RESET: next_state = tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE:    next_state = tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_DR:        next_state = tms ? SELECT_IR : CAPTURE_DR;
      CAPTURE_DR:       next_state = tms ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR:         next_state = tms ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR:         next_state = tms ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR:         next_state = tms ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR:         next_state = tms ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR:        next_state = tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_IR:        next_state = tms ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR:       next_state = tms ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR:         next_state = tms ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR:         next_state = tms ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR:         next_state = tms ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR:         next_state = tms ? UPDATE_IR : SHIFT_IR;
      UPDATE_IR:        next_state = tms ? SELECT_DR : RUN_TEST_IDLE;
      default:          next_state = TEST_LOGIC_RESET;
    endcase
  end

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      state <= TEST_LOGIC_RESET;
    end else begin
      state <= next_state;
    end
  end

  // INSTRUCTION REGISTER
  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      instruction_shift <= IDCODE;
    end else if (state == CAPTURE_IR) begin
      instruction_shift <= 4'b0001;
    end else if (state == SHIFT_IR) begin
      instruction_shift <= {tdi, instruction_shift[3:1]};
    end
  end

  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      instruction <= IDCODE;
    end else if (state == TEST_LOGIC_RESET) begin
      instruction <= IDCODE;
    end else if (state == UPDATE_IR) begin
      instruction <= instruction_shift;
    end
  end

  assign select_idcode = instruction == IDCODE;
  assign select_bist = instruction == BIST;

  // test_mode comes from the unscanned instruction register without a flop in
  // between, so scan shifting can never drop it.
  assign test_mode = instruction == SCAN_MODE;

  // BIST START
  // The start bit is loaded only under the BIST instruction, so it is the
  // qualified request and can pass to the clk synchroniser straight from its flop.
  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      start <= 1'b0;
    end else if (state == TEST_LOGIC_RESET) begin
      start <= 1'b0;
    end else if (state == UPDATE_DR && select_bist) begin
      start <= data_shift[0];
    end
  end

  assign bist_start_tck = start;

  // BIST STATUS CROSSING
  // The fail bits are stable while done is high, so they are captured directly and
  // read as all ones until the synchronised done is seen.
  bsm_sync #(
    .WIDTH(1),
    .RESET_VALUE(1'b0)
  ) u_done_sync (
    .clk(tck),
    .rst(1'b0),
    .d(bist_done_clk),
    .q(done_tck)
  );

  assign fail_seen = bist_fail_clk | {MACROS{~done_tck}};

  // DATA REGISTERS
  // One shift register serves IDCODE (32 bits), BIST (N + 2) and BYPASS (1), and
  // tdi enters at the selected register's last bit.
  always_comb begin
    capture_value = '0;
    if (select_idcode) begin
      capture_value = IDCODE_VALUE;
    end else if (select_bist) begin
      capture_value[BIST_LENGTH-1:0] = {fail_seen, done_tck, start};
    end
  end

  always_ff @(posedge tck) begin
    if (state == CAPTURE_DR) begin
      data_shift <= capture_value;
    end else if (state == SHIFT_DR) begin
      for (int bit_index = 0; bit_index < 32; bit_index++) begin
        if (select_idcode && bit_index == 31) begin
          data_shift[bit_index] <= tdi;
        end else if (select_bist && bit_index == BIST_LENGTH - 1) begin
          data_shift[bit_index] <= tdi;
        end else if (!select_idcode && !select_bist && bit_index == 0) begin
          data_shift[bit_index] <= tdi;
        end else if (bit_index < 31) begin
          data_shift[bit_index] <= data_shift[bit_index+1];
        end
      end
    end
  end

  // TDO
  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      tdo <= 1'b0;
    end else if (state == SHIFT_DR) begin
      tdo <= data_shift[0];
    end else if (state == SHIFT_IR) begin
      tdo <= instruction_shift[0];
    end else begin
      tdo <= 1'b0;
    end
  end

endmodule
