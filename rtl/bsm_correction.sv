// Chamber stream correction with its calibration table and stream checker.
module bsm_correction (
  input  logic               clk,
  input  logic               rst,
  input  logic               scan_en,

  // CHAMBER STREAM PORT
  input  logic               in_valid,
  input  logic               in_first,
  input  logic [19:0]        in_data,
  input  logic               ignore,            // BIST running
  input  logic               table_valid,       // calibration table loaded
  input  logic               stream_ref_valid,  // stream 0 port register
  input  logic               stream_ref_first,
  output logic               port_valid,
  output logic               port_first,
  output logic               frame_end,         // last sample of a frame in the port register
  output logic               stream_ok,

  // CORRECTED SAMPLES
  output logic               out_valid,
  output logic               out_first,
  output logic               out_last,
  output logic [7:0]         out_channel,
  output logic signed [23:0] out_data,

  // CALIBRATION WRITE
  input  logic               cal_we,
  input  logic [7:0]         cal_addr,
  input  logic [31:0]        cal_wdata,

  // BIST BROADCAST
  input  logic               bist_run,
  input  logic               bist_men,
  input  logic               bist_wen,
  input  logic               bist_ren,
  input  logic [8:0]         bist_addr,
  input  logic               bist_data,
  input  logic               bist_expect,
  input  logic               bist_clear,
  output logic               bist_fail
);

  localparam int DIGITS = 9;
  localparam int PRODUCT_BITS = 38;
  localparam logic [PRODUCT_BITS-1:0] SIGN_OFFSET = 38'h1555600000;  // minus the sum of 2^(21+2i)

  // CARRY-SAVE ADDER
  function automatic logic [2*PRODUCT_BITS-1:0] compress(input logic [PRODUCT_BITS-1:0] first, input logic [PRODUCT_BITS-1:0] second, input logic [PRODUCT_BITS-1:0] third);
    logic [PRODUCT_BITS-1:0] sum;
    logic [PRODUCT_BITS-1:0] carry;
    sum = first ^ second ^ third;
    carry = ((first & second) | (first & third) | (second & third)) << 1;
    return {carry, sum};
  endfunction

  // PORT REGISTER
  // The valid and first bits clock every cycle, because the stream checker
  // compares them in the gaps too. The data is loaded only with a sample.
  logic [19:0] port_data;
  logic        port_enable;
  logic        port_clk;

  always_ff @(posedge clk) begin
    if (rst) begin
      port_valid <= 1'b0;
      port_first <= 1'b0;
    end else begin
      port_valid <= in_valid;
      port_first <= in_first;
    end
  end

  assign port_enable = in_valid || rst;

  bsm_clock_gate u_port_gate (
    .clk(clk),
    .enable(port_enable),
    .test_enable(scan_en),
    .gated_clk(port_clk)
  );

  always_ff @(posedge port_clk) begin
    if (rst) begin
      port_data <= '0;
    end else begin
      port_data <= in_data;
    end
  end

  // SAMPLE GATE
  // Opens with every sample in the port register, for the channel counter and
  // the first transport stage.
  logic sample_enable;
  logic sample_clk;

  assign sample_enable = port_valid || rst;

  bsm_clock_gate u_sample_gate (
    .clk(clk),
    .enable(sample_enable),
    .test_enable(scan_en),
    .gated_clk(sample_clk)
  );

  // CHANNEL COUNTER
  logic [7:0] channel;        // channel of the last valid sample
  logic [7:0] sample_channel;
  logic       previous_valid;

  assign sample_channel = port_first ? 8'd0 : channel + 8'd1;

  always_ff @(posedge clk) begin
    if (rst) begin
      previous_valid <= 1'b0;
    end else begin
      previous_valid <= port_valid;
    end
  end

  always_ff @(posedge sample_clk) begin
    if (rst) begin
      channel <= '0;
    end else begin
      channel <= sample_channel;
    end
  end

  // STREAM CHECKER
  logic running;
  logic stream_error;
  logic pattern_error;
  logic first_error;
  logic lockstep_error;

  assign pattern_error = (port_valid == previous_valid) || (port_first && !port_valid);
  assign first_error = port_valid && (port_first != (channel == 8'd255));
  assign lockstep_error = (port_valid != stream_ref_valid) || (port_first != stream_ref_first);
  assign stream_error = running && (pattern_error || first_error || lockstep_error);

  always_ff @(posedge clk) begin
    if (rst) begin
      running <= 1'b0;
      stream_ok <= 1'b0;
    end else if (stream_error) begin
      running <= 1'b0;
      stream_ok <= 1'b0;
    end else if (port_valid && port_first) begin
      running <= 1'b1;
      stream_ok <= running;
    end
  end

  // FRAME ADMISSION
  // Samples enter the pipeline only from a first onwards, so every frame seen
  // downstream starts at channel 0 and ends at channel 255.
  logic in_frame;
  logic accept;
  logic sample_last;

  assign accept = port_valid && !ignore && (port_first || in_frame);
  assign sample_last = accept && (sample_channel == 8'd255);
  assign frame_end = sample_last;

  always_ff @(posedge clk) begin
    if (rst) begin
      in_frame <= 1'b0;
    end else if (ignore) begin
      in_frame <= 1'b0;
    end else if (accept) begin
      in_frame <= !sample_last;
    end
  end

  // CALIBRATION TABLE
  // The word is read while the sample sits in the port register and arrives
  // during the transport stages. A table write takes the cycle instead.
  logic [7:0]  memory_addr;
  logic [31:0] memory_dout;
  logic [31:0] calibration;    // output register at the macro pins

  assign memory_addr = cal_we ? cal_addr : sample_channel;

  bsm_bist_collar #(
    .WIDTH(32),
    .ADDR_BITS(8)
  ) u_calibration (
    .clk(clk),
    .rst(rst),
    .men(cal_we || accept),
    .wen(cal_we),
    .ren(accept && !cal_we),
    .addr(memory_addr),
    .din(cal_wdata),
    .dout(memory_dout),
    .bist_run(bist_run),
    .bist_men(bist_men),
    .bist_wen(bist_wen),
    .bist_ren(bist_ren),
    .bist_addr(bist_addr),
    .bist_data(bist_data),
    .bist_expect(bist_expect),
    .bist_clear(bist_clear),
    .fail(bist_fail)
  );

  // A_DOUT goes straight into this data register, which has no reset, since the
  // read leaves no time for a gate in front of it. Only valid samples use it.
  always_ff @(posedge clk) begin
    calibration <= memory_dout;
  end

  // TRANSPORT STAGES
  logic        table_read;          // the sample's word is read from a loaded table
  logic        transport1_valid;
  logic        transport1_first;
  logic        transport1_last;
  logic [7:0]  transport1_channel;
  logic [19:0] transport1_data;
  logic        transport1_table;
  logic        transport2_valid;
  logic        transport2_first;
  logic        transport2_last;
  logic [7:0]  transport2_channel;
  logic [19:0] transport2_data;
  logic        transport2_table;
  logic        transport2_enable;
  logic        transport2_clk;

  assign table_read = accept && !cal_we && table_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      transport1_valid <= 1'b0;
      transport2_valid <= 1'b0;
    end else begin
      transport1_valid <= accept;
      transport2_valid <= transport1_valid;
    end
  end

  always_ff @(posedge sample_clk) begin
    if (rst) begin
      transport1_first <= 1'b0;
      transport1_last <= 1'b0;
      transport1_channel <= '0;
      transport1_data <= '0;
      transport1_table <= 1'b0;
    end else begin
      transport1_first <= accept && port_first;
      transport1_last <= sample_last;
      transport1_channel <= sample_channel;
      transport1_data <= port_data;
      transport1_table <= table_read;
    end
  end

  assign transport2_enable = transport1_valid || rst;

  bsm_clock_gate u_transport2_gate (
    .clk(clk),
    .enable(transport2_enable),
    .test_enable(scan_en),
    .gated_clk(transport2_clk)
  );

  always_ff @(posedge transport2_clk) begin
    if (rst) begin
      transport2_first <= 1'b0;
      transport2_last <= 1'b0;
      transport2_channel <= '0;
      transport2_data <= '0;
      transport2_table <= 1'b0;
    end else begin
      transport2_first <= transport1_first;
      transport2_last <= transport1_last;
      transport2_channel <= transport1_channel;
      transport2_data <= transport1_data;
      transport2_table <= transport1_table;
    end
  end

  // PEDESTAL SUBTRACT AND GAIN RECODING
  // The gain is recoded into radix-4 digits beside the subtract, so that the
  // multiply stage starts from ready digit selects. Digit i takes gain bits
  // 2i+1, 2i and 2i-1, and the ninth digit is 0 or 1, since the gain is unsigned.
  logic               subtract_valid;
  logic               subtract_first;
  logic               subtract_last;
  logic [7:0]         subtract_channel;
  logic signed [20:0] difference;
  logic [18:0]        gain_bits;            // gain with a zero below and two above
  logic [DIGITS-1:0]  digit_one;
  logic [DIGITS-1:0]  digit_two;
  logic [DIGITS-1:0]  digit_negative;
  logic               subtract_enable;
  logic               subtract_clk;

  // Without a loaded table the gain is taken as 0, so that the stream's samples read 0
  // rather than whatever the macro holds. The table's state at the read counts too,
  // because the valid bit rises with the last table write, while the sample whose
  // read gave way to that write is still in flight.
  assign gain_bits = {2'b0, (transport2_table && table_valid) ? calibration[31:16] : 16'd0, 1'b0};

  always_ff @(posedge clk) begin
    if (rst) begin
      subtract_valid <= 1'b0;
    end else begin
      subtract_valid <= transport2_valid;
    end
  end

  assign subtract_enable = transport2_valid || rst;

  bsm_clock_gate u_subtract_gate (
    .clk(clk),
    .enable(subtract_enable),
    .test_enable(scan_en),
    .gated_clk(subtract_clk)
  );

  always_ff @(posedge subtract_clk) begin
    if (rst) begin
      subtract_first <= 1'b0;
      subtract_last <= 1'b0;
      subtract_channel <= '0;
      difference <= '0;
      digit_one <= '0;
      digit_two <= '0;
      digit_negative <= '0;
    end else begin
      subtract_first <= transport2_first;
      subtract_last <= transport2_last;
      subtract_channel <= transport2_channel;
      difference <= $signed({1'b0, transport2_data}) - $signed({5'b0, calibration[15:0]});
      for (int digit = 0; digit < DIGITS; digit++) begin
        digit_one[digit] <= gain_bits[2*digit+1] ^ gain_bits[2*digit];
        digit_two[digit] <= (gain_bits[2*digit+2] && !gain_bits[2*digit+1] && !gain_bits[2*digit]) || (!gain_bits[2*digit+2] && gain_bits[2*digit+1] && gain_bits[2*digit]);
        digit_negative[digit] <= gain_bits[2*digit+2];
      end
    end
  end

  // GAIN MULTIPLY, PARTIAL PRODUCTS
  // Each digit gives a row of 0, +-d or +-2d. A negative row is the inverted
  // magnitude plus one, and that one joins the last row. The sign bit of every
  // row is inverted and the constant SIGN_OFFSET makes up for it, so that no
  // row needs sign extension. Carry-save adders take the ten rows down to two,
  // which are registered without a carry chain.
  logic [PRODUCT_BITS-1:0] rows [DIGITS+1];
  logic [PRODUCT_BITS-1:0] level1 [6];
  logic [PRODUCT_BITS-1:0] level2 [4];
  logic [PRODUCT_BITS-1:0] level3 [2];
  logic [PRODUCT_BITS-1:0] level4 [2];
  logic [PRODUCT_BITS-1:0] level5 [2];
  logic [PRODUCT_BITS-1:0] negative_ones;

  for (genvar digit = 0; digit < DIGITS; digit++) begin : g_row
    logic [21:0] magnitude;
    logic [21:0] term;

    assign magnitude = digit_one[digit] ? {difference[20], difference} : (digit_two[digit] ? {difference, 1'b0} : 22'b0);
    assign term = magnitude ^ {22{digit_negative[digit]}};
    assign rows[digit] = PRODUCT_BITS'({!term[21], term[20:0]}) << (2 * digit);
  end

  always_comb begin
    negative_ones = '0;
    for (int digit = 0; digit < DIGITS; digit++) begin
      negative_ones[2*digit] = digit_negative[digit];
    end
  end

  assign rows[DIGITS] = SIGN_OFFSET | negative_ones;

  // ten rows to two in five levels
  assign {level1[1], level1[0]} = compress(rows[0], rows[1], rows[2]);
  assign {level1[3], level1[2]} = compress(rows[3], rows[4], rows[5]);
  assign {level1[5], level1[4]} = compress(rows[6], rows[7], rows[8]);
  assign {level2[1], level2[0]} = compress(rows[9], level1[0], level1[1]);
  assign {level2[3], level2[2]} = compress(level1[2], level1[3], level1[4]);
  assign {level3[1], level3[0]} = compress(level1[5], level2[0], level2[1]);
  assign {level4[1], level4[0]} = compress(level2[2], level2[3], level3[0]);
  assign {level5[1], level5[0]} = compress(level3[1], level4[0], level4[1]);

  logic                    product_valid;
  logic                    product_first;
  logic                    product_last;
  logic [7:0]              product_channel;
  logic [PRODUCT_BITS-1:0] product_sum;
  logic [PRODUCT_BITS-1:0] product_carry;
  logic                    product_enable;
  logic                    product_clk;

  always_ff @(posedge clk) begin
    if (rst) begin
      product_valid <= 1'b0;
    end else begin
      product_valid <= subtract_valid;
    end
  end

  assign product_enable = subtract_valid || rst;

  bsm_clock_gate u_product_gate (
    .clk(clk),
    .enable(product_enable),
    .test_enable(scan_en),
    .gated_clk(product_clk)
  );

  always_ff @(posedge product_clk) begin
    if (rst) begin
      product_first <= 1'b0;
      product_last <= 1'b0;
      product_channel <= '0;
      product_sum <= '0;
      product_carry <= '0;
    end else begin
      product_first <= subtract_first;
      product_last <= subtract_last;
      product_channel <= subtract_channel;
      product_sum <= level5[0];
      product_carry <= level5[1];
    end
  end

  // GAIN MULTIPLY, SUM AND SCALE
  // The two rows add up to the product modulo 2^38, which holds it whole.
  // The output holds its last sample between samples. The frame buffer and the
  // dose unit read first, last, channel and data only together with out_valid.
  logic [PRODUCT_BITS-1:0] product;
  logic                    out_enable;
  logic                    out_clk;

  assign product = product_sum + product_carry;

  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= product_valid;
    end
  end

  assign out_enable = product_valid || rst;

  bsm_clock_gate u_out_gate (
    .clk(clk),
    .enable(out_enable),
    .test_enable(scan_en),
    .gated_clk(out_clk)
  );

  always_ff @(posedge out_clk) begin
    if (rst) begin
      out_first <= 1'b0;
      out_last <= 1'b0;
      out_channel <= '0;
      out_data <= '0;
    end else begin
      out_first <= product_first;
      out_last <= product_last;
      out_channel <= product_channel;
      out_data <= 24'(product >> 14);
    end
  end

endmodule
