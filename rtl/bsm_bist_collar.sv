// BIST collar beside one SRAM macro: registers the March command onto the macro's BIST port and checks reads.
module bsm_bist_collar #(
  parameter int WIDTH = 32,
  parameter int ADDR_BITS = 8
) (
  input  logic                 clk,
  input  logic                 rst,

  input  logic                 men,
  input  logic                 wen,
  input  logic                 ren,
  input  logic [ADDR_BITS-1:0] addr,
  input  logic [WIDTH-1:0]     din,
  output logic [WIDTH-1:0]     dout,

  input  logic                 bist_run,
  input  logic                 bist_men,
  input  logic                 bist_wen,
  input  logic                 bist_ren,
  input  logic [8:0]           bist_addr,
  input  logic                 bist_data,
  input  logic                 bist_expect,
  input  logic                 bist_clear,
  output logic                 fail
);

  logic                 run_q;          // bist_run one cycle late
  logic                 enable_q;       // drives A_BIST_EN
  logic                 after_edge_q;   // first cycle after an A_BIST_EN edge
  logic                 in_range;
  logic                 issue;

  logic                 pin_men_q;
  logic                 pin_wen_q;
  logic                 pin_ren_q;
  logic [ADDR_BITS-1:0] pin_addr_q;
  logic                 pin_data_q;
  logic                 pin_expect_q;

  logic                 read_q;         // A_DOUT holds a BIST read
  logic                 expect_q;
  logic [WIDTH-1:0]     dout_q;
  logic                 compare_q;      // dout_q holds a BIST read
  logic                 compare_expect_q;
  logic                 mismatch;

  logic                 functional_men;

  // ENABLE SEQUENCE
  // A_BIST_EN follows bist_run by two cycles, so the collar knows one cycle ahead
  // that the enable will change and can keep the macro idle on both sides.
  always_ff @(posedge clk) begin
    if (rst) begin
      run_q <= 1'b0;
      enable_q <= 1'b0;
      after_edge_q <= 1'b0;
    end else begin
      run_q <= bist_run;
      enable_q <= run_q;
      after_edge_q <= run_q ^ enable_q;
    end
  end

  // BIST COMMAND REGISTER
  // A command is taken only while bist_run and both delayed copies are high, which
  // drops anything that would reach the pins next to an A_BIST_EN edge.
  if (ADDR_BITS < 9) begin : g_short
    assign in_range = ~|bist_addr[8:ADDR_BITS];
  end else begin : g_full
    assign in_range = 1'b1;
  end

  assign issue = bist_men & bist_run & run_q & enable_q & in_range;

  always_ff @(posedge clk) begin
    if (rst) begin
      pin_men_q <= 1'b0;
      pin_wen_q <= 1'b0;
      pin_ren_q <= 1'b0;
      pin_addr_q <= '0;
      pin_data_q <= 1'b0;
      pin_expect_q <= 1'b0;
    end else begin
      pin_men_q <= issue;
      pin_wen_q <= issue & bist_wen;
      pin_ren_q <= issue & bist_ren;
      pin_addr_q <= bist_addr[ADDR_BITS-1:0];
      pin_data_q <= bist_data;
      pin_expect_q <= bist_expect;
    end
  end

  // FUNCTIONAL ACCESS GATE
  // rst is included so that a reset which stops a run keeps the macro idle while
  // A_BIST_EN falls.
  assign functional_men = men & ~rst & ~run_q & ~enable_q & ~after_edge_q;

  // MACRO
  if (WIDTH == 32 && ADDR_BITS == 8) begin : g_256x32
    bsm_sram_256x32 u_sram (
      .rst(rst),
      .clk(clk),
      .men(functional_men),
      .wen(wen),
      .ren(ren),
      .addr(addr),
      .din(din),
      .dout(dout),
      .bist_en(enable_q),
      .bist_men(pin_men_q & ~rst),
      .bist_wen(pin_wen_q),
      .bist_ren(pin_ren_q),
      .bist_addr(pin_addr_q),
      .bist_din({WIDTH{pin_data_q}})
    );
  end else if (WIDTH == 48 && ADDR_BITS == 8) begin : g_256x48
    bsm_sram_256x48 u_sram (
      .rst(rst),
      .clk(clk),
      .men(functional_men),
      .wen(wen),
      .ren(ren),
      .addr(addr),
      .din(din),
      .dout(dout),
      .bist_en(enable_q),
      .bist_men(pin_men_q & ~rst),
      .bist_wen(pin_wen_q),
      .bist_ren(pin_ren_q),
      .bist_addr(pin_addr_q),
      .bist_din({WIDTH{pin_data_q}})
    );
  end else if (WIDTH == 64 && ADDR_BITS == 9) begin : g_512x64
    bsm_sram_512x64 u_sram (
      .rst(rst),
      .clk(clk),
      .men(functional_men),
      .wen(wen),
      .ren(ren),
      .addr(addr),
      .din(din),
      .dout(dout),
      .bist_en(enable_q),
      .bist_men(pin_men_q & ~rst),
      .bist_wen(pin_wen_q),
      .bist_ren(pin_ren_q),
      .bist_addr(pin_addr_q),
      .bist_din({WIDTH{pin_data_q}})
    );
  end

  // READ CHECK
  // A_DOUT arrives late in the cycle, so it goes straight into a flop without a
  // reset and is compared in the next cycle. The flop holds data only, and
  // compare_q keeps its value out of the check until a read has filled it.
  always_ff @(posedge clk) begin
    if (rst) begin
      read_q <= 1'b0;
      expect_q <= 1'b0;
      compare_q <= 1'b0;
      compare_expect_q <= 1'b0;
    end else begin
      read_q <= pin_ren_q;
      expect_q <= pin_expect_q;
      compare_q <= read_q;
      compare_expect_q <= expect_q;
    end
  end

  always_ff @(posedge clk) begin
    dout_q <= dout;
  end

  assign mismatch = compare_q & (compare_expect_q ? ~&dout_q : |dout_q);

  // STICKY FAIL
  always_ff @(posedge clk) begin
    if (rst) begin
      fail <= 1'b1;
    end else if (bist_clear) begin
      fail <= 1'b0;
    end else if (mismatch) begin
      fail <= 1'b1;
    end
  end

endmodule
