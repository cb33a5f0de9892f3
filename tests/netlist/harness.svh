// PORTS
logic        clk = 1'b0;
logic        rst_n = 1'b1;
logic        tck = 1'b0;
logic        tms = 1'b1;
logic        tdi = 1'b0;
logic        trst_n = 1'b0;
wire         tdo;
logic        scan_en = 1'b0;
logic [15:0] scan_in = '0;
wire  [15:0] scan_out;

logic        stream_valid = 1'b0;
logic        stream_first = 1'b0;
logic [19:0] stream_data [6] = '{default: '0};

logic        pkt_in_tvalid = 1'b0;
wire         pkt_in_tready;
logic [31:0] pkt_in_tdata = '0;
logic        pkt_in_tlast = 1'b0;
wire         pkt_out_tvalid;
logic        pkt_out_tready = 1'b1;
wire  [31:0] pkt_out_tdata;
wire         pkt_out_tlast;
wire         res_tvalid;
logic        res_tready = 1'b1;
wire  [63:0] res_tdata;
wire         res_tlast;
wire         ilk_active;
wire  [5:0]  ilk_cause;
wire         spot_done;
wire  [8:0]  spot_index;
logic        spot_ack = 1'b0;

bsm u_dut (
  .clk(clk),
  .rst_n(rst_n),
  .cs0_valid(stream_valid),
  .cs0_first(stream_first),
  .cs0_data(stream_data[0]),
  .cs1_valid(stream_valid),
  .cs1_first(stream_first),
  .cs1_data(stream_data[1]),
  .cs2_valid(stream_valid),
  .cs2_first(stream_first),
  .cs2_data(stream_data[2]),
  .cs3_valid(stream_valid),
  .cs3_first(stream_first),
  .cs3_data(stream_data[3]),
  .cs4_valid(stream_valid),
  .cs4_first(stream_first),
  .cs4_data(stream_data[4]),
  .cs5_valid(stream_valid),
  .cs5_first(stream_first),
  .cs5_data(stream_data[5]),
  .pkt_in_tvalid(pkt_in_tvalid),
  .pkt_in_tready(pkt_in_tready),
  .pkt_in_tdata(pkt_in_tdata),
  .pkt_in_tlast(pkt_in_tlast),
  .pkt_out_tvalid(pkt_out_tvalid),
  .pkt_out_tready(pkt_out_tready),
  .pkt_out_tdata(pkt_out_tdata),
  .pkt_out_tlast(pkt_out_tlast),
  .res_tvalid(res_tvalid),
  .res_tready(res_tready),
  .res_tdata(res_tdata),
  .res_tlast(res_tlast),
  .ilk_active(ilk_active),
  .ilk_cause(ilk_cause),
  .spot_done(spot_done),
  .spot_index(spot_index),
  .spot_ack(spot_ack),
  .scan_in(scan_in),
  .scan_out(scan_out),
  .scan_en(scan_en),
  .tck(tck),
  .tms(tms),
  .tdi(tdi),
  .tdo(tdo),
  .trst_n(trst_n)
);

// CLOCKS
// clk runs free at 7.8125 ns until stop_free_clock. With in_phase set, every tck
// cycle of the TAP tasks pulses clk with it, as in shift and capture.
localparam realtime CLK_HALF = 3.90625;

bit      clk_free = 1'b1;
bit      in_phase = 1'b0;
realtime tck_half = 25.0;
int      errors = 0;

always begin
  #(CLK_HALF);
  if (clk_free) begin
    clk = ~clk;
  end
end

task automatic stop_free_clock();
  @(negedge clk);
  clk_free = 1'b0;
endtask

// TAP
// TMS and TDI change while tck is low, and TDO is taken at the rising edge.
localparam logic [3:0] IDCODE = 4'b0001;
localparam logic [3:0] SCAN_MODE = 4'b1000;
localparam logic [3:0] BIST = 4'b1001;

task automatic tck_cycle(input logic tms_value, input logic tdi_value, output logic tdo_value);
  #(tck_half / 2);
  tms = tms_value;
  tdi = tdi_value;
  #(tck_half / 2);
  tdo_value = tdo;
  tck = 1'b1;
  if (in_phase) begin
    clk = 1'b1;
  end
  #(tck_half);
  tck = 1'b0;
  if (in_phase) begin
    clk = 1'b0;
  end
endtask

task automatic tap_move(input logic tms_value);
  logic ignored;
  tck_cycle(tms_value, 1'b0, ignored);
endtask

// From Run-Test/Idle back to Run-Test/Idle.
task automatic load_instruction(input logic [3:0] instruction);
  logic ignored;
  tap_move(1'b1);
  tap_move(1'b1);
  tap_move(1'b0);
  tap_move(1'b0);
  for (int bit_index = 0; bit_index < 4; bit_index++) begin
    tck_cycle(bit_index == 3, instruction[bit_index], ignored);
  end
  tap_move(1'b1);
  tap_move(1'b0);
endtask

// From Run-Test/Idle back to Run-Test/Idle, bit 0 first.
task automatic shift_data(input int length, input logic [63:0] data_in, output logic [63:0] data_out);
  logic out_bit;
  data_out = 'x;
  tap_move(1'b1);
  tap_move(1'b0);
  tap_move(1'b0);
  for (int bit_index = 0; bit_index < length; bit_index++) begin
    tck_cycle(bit_index == length - 1, data_in[bit_index], out_bit);
    data_out[bit_index] = out_bit;
  end
  tap_move(1'b1);
  tap_move(1'b0);
endtask

// Every failure counts, and the first few of a kind are printed.
task automatic fail(input string message, input bit show = 1'b1);
  errors++;
  if (show) begin
    $error("%s", message);
  end
endtask
