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

  // ARMING, IN CYCLES AFTER THE ONE IN WHICH THE KEY WORD IS TAKEN
  localparam int ARM_TAKE_CYCLE   = 2;   // the ARM is taken, and its clear of spot_done shows a cycle later
  localparam int ARM_ERROR_CYCLES = 8;   // a stream error up to this cycle refuses the ARM
  localparam int ARM_CYCLES       = 11;  // not_armed falls in this cycle

  // RESET HOLD AFTER SCAN_MODE, IN RISING EDGES OF CLK AFTER TEST_MODE FALLS
  localparam int SCAN_EXIT_HOLD_EDGES = 34;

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

  // FIT METHOD
  // The fixed-point fit method step by step, so that a fit of a known frame is compared
  // code for code. Right shifts of signed values round down, as the method's do.
  localparam int      FIT_WEIGHT_ENTRIES = 136;
  localparam longint  FIT_CUT_LIMIT      = 64'd38 << 18;
  localparam longint  FIT_OPERAND_MAX    = (64'sd1 << 26) - 1;
  localparam longint  FIT_SHEPPARD       = 5461;

  // Ratio of true to measured variance under the 48-strip window cut, Q2.14, on measured
  // variance in steps of 4 strips^2. It is typed in because the simulator has no erf.
  localparam int FIT_CUT_GAIN [39] = '{
    16384, 16384, 16384, 16384, 16384, 16384, 16384, 16386, 16391, 16402,
    16422, 16454, 16502, 16567, 16653, 16760, 16892, 17050, 17235, 17451,
    17698, 17981, 18301, 18663, 19071, 19530, 20045, 20623, 21275, 22009,
    22839, 23780, 24854, 26085, 27506, 29161, 31107, 33422, 36216
  };

  function automatic longint fit_clamp(longint value, longint low, longint high);
    if (value < low)
      return low;
    if (value > high)
      return high;
    return value;
  endfunction

  function automatic longint fit_weight(longint index);
    real    t;
    longint weight;
    if (index >= FIT_WEIGHT_ENTRIES)
      return 0;
    t = (real'(index) + 0.5) / 32.0;
    weight = longint'($rtoi($floor(4096.0 * $exp(-t * t / 2.0) + 0.5)));
    return (weight > 4095) ? 4095 : weight;
  endfunction

  // Quotient of |numerator| 2^shift over the divisor in the given radix-4 digits, with the
  // numerator's sign, or all digits ones when it does not fit
  function automatic longint fit_divide(longint numerator, int shift, longint divisor, int digits);
    bit [127:0] magnitude;
    longint     quotient;
    magnitude = 128'(numerator < 0 ? -numerator : numerator) << shift;
    if (divisor <= 0 || (magnitude >> (2 * digits)) >= 128'(divisor))
      quotient = (64'sd1 <<< (2 * digits)) - 1;
    else
      quotient = longint'(magnitude / 128'(divisor));
    return (numerator < 0) ? -quotient : quotient;
  endfunction

  function automatic bit fit_saturates(longint numerator, int shift, longint divisor, int digits);
    bit [127:0] magnitude;
    magnitude = 128'(numerator < 0 ? -numerator : numerator) << shift;
    return divisor <= 0 || (magnitude >> (2 * digits)) >= 128'(divisor);
  endfunction

  function automatic longint fit_root(longint radicand);
    longint result;
    longint place;
    longint remainder;
    result = 0;
    remainder = radicand;
    place = 64'sd1 <<< 62;
    while (place > remainder)
      place = place >>> 2;
    while (place != 0) begin
      if (remainder >= result + place) begin
        remainder -= result + place;
        result = (result >>> 1) + place;
      end else
        result = result >>> 1;
      place = place >>> 2;
    end
    return result;
  endfunction

  function automatic int fit_window_group(longint mean_q8, int lanes);
    longint start;
    start = mean_q8 + longint'(lanes) * 128 - (24 << 8);
    if (start < 0)
      return 0;
    return int'(fit_clamp(start / (longint'(lanes) << 8), 0, 208 / lanes));
  endfunction

  // Sums S0, S1 and S2 of one pass about its centre strip
  function automatic void fit_moments(input int strips [256], input int lanes, input bit weighted,
                                      input int first_group, input longint mean_q8, input longint reciprocal,
                                      output longint s0, output longint s1, output longint s2, output int centre);
    int     count;
    int     x;
    longint r;
    longint offset;
    longint magnitude;
    longint w;
    longint term;
    count = weighted ? (48 + lanes - 1) / lanes : (256 + lanes - 1) / lanes;
    centre = weighted ? lanes * first_group + 24 : 128;
    s0 = 0;
    s1 = 0;
    s2 = 0;
    for (int group = first_group; group < first_group + count; group++)
      for (int lane = 0; lane < lanes; lane++) begin
        x = lanes * group + lane;
        if (x >= 256)
          continue;
        r = longint'(x - centre);
        w = 1;
        if (weighted) begin
          if (r < -24 || r >= 24)
            continue;
          offset = (longint'(x) <<< 8) + 128 - mean_q8;
          magnitude = (offset < 0) ? -offset : offset;
          if (magnitude > 32767)
            magnitude = 32767;
          w = fit_weight((magnitude * reciprocal) >>> 17);
        end
        term = w * longint'(strips[x]);
        s0 += term;
        s1 += term * r;
        s2 += term * r * r;
      end
  endfunction

  // {flags, width, mean} of a frame as the fit method gives them, flags {bad, sat, beam_on}
  function automatic bit [34:0] fit_reference(int strips [256], int lanes, longint threshold, longint start_width);
    longint s0;
    longint s1;
    longint s2;
    int     centre;
    int     first_group;
    longint mean1;
    longint second1;
    longint variance1;
    longint variance;
    longint mean_q8;
    longint width;
    longint reciprocal;
    longint mean_w;
    longint second_w;
    longint measured;
    longint offset_w;
    longint rounded_mean;
    longint index;
    longint fraction;
    longint step;
    longint gain;
    longint corrected;
    longint weighted_mean;
    longint spread;
    longint ratio;
    longint offset;
    longint mean;
    longint output_variance;
    longint width_q8;

    // pass 1
    fit_moments(strips, lanes, 1'b0, 0, 0, 0, s0, s1, s2, centre);
    if (s0 < threshold)
      return 35'd0;
    if (s0 <= 0)
      return {3'b101, 32'd0};
    mean1 = fit_divide(s1, 11, s0, 9);
    second1 = fit_divide(s2, 4, s0, 9);
    variance1 = second1 - ((mean1 * mean1) >>> 18);
    variance = (variance1 > 0) ? (variance1 <<< 12) : start_width * start_width;
    mean_q8 = fit_clamp(((longint'(centre) <<< 11) + 1024 + mean1 + 4) >>> 3, 0, 65535);
    width = fit_root(variance <<< 8);
    reciprocal = fit_divide(64'sd1 <<< 26, 0, width, 8);

    // passes 2 and 3
    for (int number = 2; number <= 3; number++) begin
      first_group = fit_window_group(mean_q8, lanes);
      fit_moments(strips, lanes, 1'b1, first_group, mean_q8, reciprocal, s0, s1, s2, centre);
      if (s0 <= 0 || s0 < (threshold <<< 10))
        return {3'b101, 32'd0};
      mean_w = fit_divide(s1, 16, s0, 13);
      second_w = fit_divide(s2, 16, s0, 13);
      measured = second_w - ((mean_w * mean_w) >>> 16);
      offset_w = mean_w + (64'sd1 <<< 15);
      rounded_mean = fit_clamp(((longint'(centre) <<< 16) + offset_w + 128) >>> 8, 0, 65535);
      if (measured <= 0)
        return {3'b101, 32'd0};
      if (measured >= FIT_CUT_LIMIT)
        return {3'b011, 16'hFFFF, 16'(rounded_mean)};

      // window cut
      index = measured >>> 18;
      fraction = (measured >>> 2) & 64'hFFFF;
      step = longint'(FIT_CUT_GAIN[index + 1]) - longint'(FIT_CUT_GAIN[index]);
      gain = longint'(FIT_CUT_GAIN[index]) + ((step * fraction) >>> 16);
      corrected = (measured * gain) >>> 14;
      weighted_mean = (longint'(centre) <<< 16) + ((fit_clamp(offset_w, -FIT_OPERAND_MAX, FIT_OPERAND_MAX) * gain) >>> 14);

      // weight removal
      spread = variance - corrected;
      if (spread <= 0 || fit_saturates(corrected, 16, spread, 11))
        return {3'b011, 16'hFFFF, 16'(rounded_mean)};
      ratio = fit_divide(corrected, 16, spread, 11);
      variance = (corrected * (ratio + 65536)) >>> 16;
      offset = fit_clamp(weighted_mean - (mean_q8 <<< 8), -FIT_OPERAND_MAX, FIT_OPERAND_MAX);
      mean = weighted_mean + ((offset * ratio) >>> 16);
      mean_q8 = fit_clamp((mean + 128) >>> 8, 0, 65535);
      if (number == 2) begin
        width = fit_root(variance <<< 8);
        reciprocal = fit_divide(64'sd1 <<< 26, 0, width, 8);
      end
    end

    output_variance = variance - FIT_SHEPPARD;
    width_q8 = (output_variance <= 0) ? 0 : fit_clamp((fit_root(output_variance <<< 8) + 8) >>> 4, 0, 65535);
    return {3'b001, 16'(width_q8), 16'(mean_q8)};
  endfunction

endpackage
