// Ping-pong frame buffer of one strip plane: two strips a word, one macro per two fit lanes.
module bsm_frame_buffer #(
  parameter int FIT_LANES = 4,
  localparam int MACROS = (FIT_LANES + 1) / 2 > 2 ? (FIT_LANES + 1) / 2 : 2
) (
  input  logic                       clk,
  input  logic                       rst,
  input  logic                       scan_en,

  // CORRECTED SAMPLES
  input  logic                       in_valid,
  input  logic                       in_first,
  input  logic                       in_last,
  input  logic [7:0]                 in_channel,
  input  logic signed [23:0]         in_data,

  // FRAME HAND-OVER
  output logic                       frame_ready,     // pulse, frame complete in frame_bank
  output logic                       frame_bank,

  // LANE READ
  input  logic                       read_request,
  input  logic                       read_bank,
  input  logic [6:0]                 read_group,
  output logic                       read_stall,      // request not taken this cycle
  output logic [24*FIT_LANES-1:0]    lane_data,       // third cycle after the request

  // BIST BROADCAST
  input  logic                       bist_run,
  input  logic                       bist_men,
  input  logic                       bist_wen,
  input  logic                       bist_ren,
  input  logic [8:0]                 bist_addr,
  input  logic                       bist_data,
  input  logic                       bist_expect,
  input  logic                       bist_clear,
  output logic [MACROS-1:0]          bist_fail
);

  localparam bit SPLIT_BANKS = FIT_LANES == 2;

  // FRAME TRACKING
  logic collecting;
  logic write_bank;
  logic take;

  assign take = in_valid & (in_first | collecting);

  always_ff @(posedge clk) begin
    if (rst) begin
      collecting <= 1'b0;
      write_bank <= 1'b0;
      frame_ready <= 1'b0;
      frame_bank <= 1'b0;
    end else begin
      frame_ready <= 1'b0;
      if (take && in_last) begin
        collecting <= 1'b0;
        write_bank <= ~write_bank;
        frame_ready <= 1'b1;
        frame_bank <= write_bank;
      end else if (take && in_first) begin
        collecting <= 1'b1;
      end
    end
  end

  // WORD PACKING
  // A word holds the strips of lanes 2m and 2m+1 of one group. It is written with
  // its upper strip, or alone when that lane does not exist.
  logic [7:0]  strip_lane;
  logic [7:0]  strip_group;
  logic        upper;
  logic        complete;
  logic        write_now;
  logic [47:0] write_word;
  logic [23:0] pending;
  logic [7:0]  write_macro;
  logic        pending_enable;
  logic        pending_clk;

  assign strip_lane = in_channel % 8'(FIT_LANES);
  assign strip_group = in_channel / 8'(FIT_LANES);
  assign upper = strip_lane[0];
  assign complete = upper | (strip_lane == 8'(FIT_LANES - 1)) | (in_channel == 8'hFF);
  assign write_now = take & complete;
  assign write_word = upper ? {in_data, pending} : {24'h000000, in_data};
  assign write_macro = SPLIT_BANKS ? {7'b0000000, write_bank} : {1'b0, strip_lane[7:1]};

  assign pending_enable = (take && !upper) || rst;

  bsm_clock_gate u_pending_gate (
    .clk(clk),
    .enable(pending_enable),
    .test_enable(scan_en),
    .gated_clk(pending_clk)
  );

  always_ff @(posedge pending_clk) begin
    if (rst) begin
      pending <= '0;
    end else begin
      pending <= in_data;
    end
  end

  // REQUEST ARBITRATION
  // The write goes first. With two lanes each frame has its own macro, so a write
  // meets a read only if a fit overruns its frame.
  logic read_take;

  assign read_stall = SPLIT_BANKS ? (write_now & (write_bank == read_bank)) : write_now;
  assign read_take = read_request & ~read_stall;

  // MACROS
  logic [MACROS-1:0] command_men;
  logic [MACROS-1:0] command_wen;
  logic [MACROS-1:0] command_ren;
  logic [7:0]        command_addr [MACROS];
  logic [47:0]       command_din [MACROS];
  logic [47:0]       macro_dout [MACROS];
  logic [47:0]       dout_q [MACROS];

  for (genvar m = 0; m < MACROS; m++) begin : g_macro
    logic        write_here;
    logic        read_here;
    logic        address_enable;
    logic        address_clk;
    logic [7:0]  address;
    logic        data_enable;
    logic        data_clk;
    logic [47:0] data;

    assign write_here = write_now & (write_macro == 8'(m));
    assign read_here = read_take & (!SPLIT_BANKS || read_bank == 1'(m));

    always_ff @(posedge clk) begin
      if (rst) begin
        command_men[m] <= 1'b0;
        command_wen[m] <= 1'b0;
        command_ren[m] <= 1'b0;
      end else begin
        command_men[m] <= write_here | read_here;
        command_wen[m] <= write_here;
        command_ren[m] <= read_here;
      end
    end

    // COMMAND ADDRESS AND DATA
    assign address_enable = write_here || read_here || rst;

    bsm_clock_gate u_address_gate (
      .clk(clk),
      .enable(address_enable),
      .test_enable(scan_en),
      .gated_clk(address_clk)
    );

    always_ff @(posedge address_clk) begin
      if (rst) begin
        address <= '0;
      end else if (write_here) begin
        address <= SPLIT_BANKS ? {1'b0, strip_group[6:0]} : {write_bank, strip_group[6:0]};
      end else begin
        address <= SPLIT_BANKS ? {1'b0, read_group} : {read_bank, read_group};
      end
    end

    assign data_enable = write_here || rst;

    bsm_clock_gate u_data_gate (
      .clk(clk),
      .enable(data_enable),
      .test_enable(scan_en),
      .gated_clk(data_clk)
    );

    always_ff @(posedge data_clk) begin
      if (rst) begin
        data <= '0;
      end else begin
        data <= write_word;
      end
    end

    assign command_addr[m] = address;
    assign command_din[m] = data;

    bsm_bist_collar #(
      .WIDTH(48),
      .ADDR_BITS(8)
    ) u_collar (
      .clk(clk),
      .rst(rst),
      .men(command_men[m]),
      .wen(command_wen[m]),
      .ren(command_ren[m]),
      .addr(command_addr[m]),
      .din(command_din[m]),
      .dout(macro_dout[m]),
      .bist_run(bist_run),
      .bist_men(bist_men),
      .bist_wen(bist_wen),
      .bist_ren(bist_ren),
      .bist_addr(bist_addr),
      .bist_data(bist_data),
      .bist_expect(bist_expect),
      .bist_clear(bist_clear),
      .fail(bist_fail[m])
    );

    // OUTPUT REGISTER AT THE PINS
    always_ff @(posedge clk) begin
      if (rst) begin
        dout_q[m] <= '0;
      end else begin
        dout_q[m] <= macro_dout[m];
      end
    end
  end

  // LANE DATA
  logic [2:0] bank_delay;

  always_ff @(posedge clk) begin
    if (rst) begin
      bank_delay <= '0;
    end else begin
      bank_delay <= {bank_delay[1:0], read_bank};
    end
  end

  for (genvar lane = 0; lane < FIT_LANES; lane++) begin : g_lane
    if (SPLIT_BANKS) begin : g_split
      assign lane_data[24*lane+:24] = bank_delay[2] ? dout_q[1][24*lane+:24] : dout_q[0][24*lane+:24];
    end else begin : g_shared
      assign lane_data[24*lane+:24] = dout_q[lane/2][24*(lane%2)+:24];
    end
  end

endmodule
