package bsm_tb_pkg;

  // OPCODES
  localparam bit [2:0] OP_WRITE_REG  = 3'd0;
  localparam bit [2:0] OP_READ_REG   = 3'd1;
  localparam bit [2:0] OP_WRITE_CAL  = 3'd2;
  localparam bit [2:0] OP_WRITE_PLAN = 3'd3;
  localparam bit [2:0] OP_READ_HIST  = 3'd4;
  localparam bit [2:0] OP_ARM        = 3'd5;
  localparam bit [2:0] OP_CLEAR      = 3'd6;
  localparam bit [2:0] OP_BAD        = 3'd7;

  // REPLY STATUS
  localparam int ST_OK          = 0;
  localparam int ST_BAD_HEADER  = 1;
  localparam int ST_BAD_OPCODE  = 2;
  localparam int ST_BAD_ADDRESS = 3;
  localparam int ST_LENGTH      = 4;
  localparam int ST_ARMED       = 5;
  localparam int ST_BIST        = 6;
  localparam int ST_BAD_KEY     = 7;
  localparam int ST_NOT_READY   = 8;
  localparam int ST_NONE        = -1;  // no reply expected

  localparam bit [31:0] ARM_KEY   = 32'h9E3A71C5;
  localparam bit [31:0] CLEAR_KEY = 32'h61D42B8F;

  // REGISTER ADDRESSES
  localparam int REG_ID                 = 0;
  localparam int REG_STATUS             = 1;
  localparam int REG_BEAM_ON_THRESHOLD  = 2;
  localparam int REG_POSITION_TOLERANCE = 3;
  localparam int REG_OVERDOSE_MARGIN    = 4;
  localparam int REG_START_WIDTH        = 5;
  localparam int REG_START_SPOT         = 6;
  localparam int REG_SPOT_COUNT         = 7;
  localparam int REG_FRAME_COUNT        = 8;
  localparam int REG_DROP_COUNT         = 9;
  localparam int REG_ERROR_COUNT        = 10;
  localparam int REG_ACK_ERROR_COUNT    = 11;
  localparam int REG_HISTORY_POINTER    = 12;

  localparam bit [31:0] ID_VALUE     = 32'hB5A00001;
  localparam bit [31:0] IDCODE_VALUE = 32'h1B5A0001;

  // INTERLOCK CAUSES
  localparam int CAUSE_OVERDOSE  = 0;
  localparam int CAUSE_POSITION  = 1;
  localparam int CAUSE_WIDTH     = 2;
  localparam int CAUSE_NOT_ARMED = 3;
  localparam int CAUSE_TEST      = 4;
  localparam int CAUSE_FAULT     = 5;
  localparam bit [5:0] STICKY_MASK = 6'b100111;

  // TAP INSTRUCTIONS
  localparam bit [3:0] IR_IDCODE    = 4'b0001;
  localparam bit [3:0] IR_BYPASS    = 4'b1111;
  localparam bit [3:0] IR_SCAN_MODE = 4'b1000;
  localparam bit [3:0] IR_BIST      = 4'b1001;

  // LIMITS
  localparam int DOSE_LATENCY_LIMIT  = 12;
  localparam int FIT_LATENCY_LIMIT   = 400;
  localparam int FAULT_LATENCY_LIMIT = 12;
  localparam int FRAME_CYCLES_LIMIT  = 512;

  // TAP STATES
  localparam int TAP_RESET      = 0;
  localparam int TAP_IDLE       = 1;
  localparam int TAP_SELECT_DR  = 2;
  localparam int TAP_CAPTURE_DR = 3;
  localparam int TAP_SHIFT_DR   = 4;
  localparam int TAP_EXIT1_DR   = 5;
  localparam int TAP_PAUSE_DR   = 6;
  localparam int TAP_EXIT2_DR   = 7;
  localparam int TAP_UPDATE_DR  = 8;
  localparam int TAP_SELECT_IR  = 9;
  localparam int TAP_CAPTURE_IR = 10;
  localparam int TAP_SHIFT_IR   = 11;
  localparam int TAP_EXIT1_IR   = 12;
  localparam int TAP_PAUSE_IR   = 13;
  localparam int TAP_EXIT2_IR   = 14;
  localparam int TAP_UPDATE_IR  = 15;

  function automatic int tap_next(int state, bit tms);
    case (state)
      TAP_RESET:      return tms ? TAP_RESET : TAP_IDLE;
      TAP_IDLE:       return tms ? TAP_SELECT_DR : TAP_IDLE;
      TAP_SELECT_DR:  return tms ? TAP_SELECT_IR : TAP_CAPTURE_DR;
      TAP_CAPTURE_DR: return tms ? TAP_EXIT1_DR : TAP_SHIFT_DR;
      TAP_SHIFT_DR:   return tms ? TAP_EXIT1_DR : TAP_SHIFT_DR;
      TAP_EXIT1_DR:   return tms ? TAP_UPDATE_DR : TAP_PAUSE_DR;
      TAP_PAUSE_DR:   return tms ? TAP_EXIT2_DR : TAP_PAUSE_DR;
      TAP_EXIT2_DR:   return tms ? TAP_UPDATE_DR : TAP_SHIFT_DR;
      TAP_UPDATE_DR:  return tms ? TAP_SELECT_DR : TAP_IDLE;
      TAP_SELECT_IR:  return tms ? TAP_RESET : TAP_CAPTURE_IR;
      TAP_CAPTURE_IR: return tms ? TAP_EXIT1_IR : TAP_SHIFT_IR;
      TAP_SHIFT_IR:   return tms ? TAP_EXIT1_IR : TAP_SHIFT_IR;
      TAP_EXIT1_IR:   return tms ? TAP_UPDATE_IR : TAP_PAUSE_IR;
      TAP_PAUSE_IR:   return tms ? TAP_EXIT2_IR : TAP_PAUSE_IR;
      TAP_EXIT2_IR:   return tms ? TAP_UPDATE_IR : TAP_SHIFT_IR;
      TAP_UPDATE_IR:  return tms ? TAP_SELECT_DR : TAP_IDLE;
      default:        return TAP_RESET;
    endcase
  endfunction

  // PACKET HEADERS
  function automatic bit [3:0] header_check(bit [31:0] word);
    bit [3:0] check;
    check = 4'h0;
    for (int i = 1; i < 8; i++)
      check ^= word[4*i +: 4];
    return check;
  endfunction

  function automatic bit [31:0] make_header(bit [2:0] opcode, bit [2:0] target, bit [8:0] address,
                                            bit [8:0] count);
    bit [31:0] word;
    word = {4'hA, opcode, target, address, count, 4'h0};
    word[3:0] = header_check(word);
    return word;
  endfunction

  function automatic bit [31:0] reply_header(bit [31:0] request, int status);
    return {4'h5, request[27:4], 4'(status)};
  endfunction

  function automatic bit is_valid_header(bit [31:0] word);
    return word[31:28] == 4'hA && word[3:0] == header_check(word);
  endfunction

  // CORRECTION
  function automatic int corrected(int code, bit [15:0] pedestal, bit [15:0] gain);
    longint difference;
    longint product;
    difference = longint'(code) - longint'(pedestal);
    product = difference * longint'(gain);
    return int'(product >>> 14);
  endfunction

  // DOSE HIGH PART
  function automatic longint dose_high(longint dose);
    return dose >>> 16;
  endfunction

endpackage
