// Ebetsu-BSM beam safety monitor, top level.
module bsm #(
  parameter int FIT_LANES = 2
) (
  input  logic        clk,
  input  logic        rst_n,

  // CHAMBER STREAMS
  input  logic        cs0_valid,
  input  logic        cs0_first,
  input  logic [19:0] cs0_data,
  input  logic        cs1_valid,
  input  logic        cs1_first,
  input  logic [19:0] cs1_data,
  input  logic        cs2_valid,
  input  logic        cs2_first,
  input  logic [19:0] cs2_data,
  input  logic        cs3_valid,
  input  logic        cs3_first,
  input  logic [19:0] cs3_data,
  input  logic        cs4_valid,
  input  logic        cs4_first,
  input  logic [19:0] cs4_data,
  input  logic        cs5_valid,
  input  logic        cs5_first,
  input  logic [19:0] cs5_data,

  // PACKET STREAMS
  input  logic        pkt_in_tvalid,
  output logic        pkt_in_tready,
  input  logic [31:0] pkt_in_tdata,
  input  logic        pkt_in_tlast,
  output logic        pkt_out_tvalid,
  input  logic        pkt_out_tready,
  output logic [31:0] pkt_out_tdata,
  output logic        pkt_out_tlast,

  // RESULT STREAM
  output logic        res_tvalid,
  input  logic        res_tready,
  output logic [63:0] res_tdata,
  output logic        res_tlast,

  // BEAM SEQUENCER
  output logic        ilk_active,
  output logic [5:0]  ilk_cause,
  output logic        spot_done,
  output logic [8:0]  spot_index,
  input  logic        spot_ack,

  // SCAN AND TAP
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out,
  input  logic        scan_en,
  input  logic        tck,
  input  logic        tms,
  input  logic        tdi,
  output logic        tdo,
  input  logic        trst_n
);

  localparam int BUFFERS = (FIT_LANES + 1) / 2 > 2 ? (FIT_LANES + 1) / 2 : 2;  // frame buffer macros per strip plane
  localparam int MACROS = 9 + 4 * BUFFERS;
  localparam int PLAN_MACRO = 6 + 4 * BUFFERS;

  // The chains are stitched by the flow, which connects scan_in and scan_en.
  assign scan_out = '0;

  // RESET
  logic rst;
  logic port_rst;
  logic sync_rst;
  logic scan_exit_pending;
  logic scan_exit_hold;
  logic test_mode;

  // One synchroniser serves the logic and the port gates, so that both enter and leave
  // reset at the same edge whenever rst_n moves.
  bsm_reset_sync u_reset_sync (
    .clk(clk),
    .rst_n(rst_n),
    .rst(sync_rst)
  );

  // Leaving SCAN_MODE resets the clk domain by itself, whatever rst_n does.
  bsm_scan_exit u_scan_exit (
    .clk(clk),
    .reset(sync_rst),
    .test_mode(test_mode),
    .pending(scan_exit_pending),
    .hold(scan_exit_hold)
  );

  // The port gates take the hold before test_mode masks it, so that no port
  // shows chain data while test_mode falls.
  assign rst = sync_rst || scan_exit_hold;
  assign port_rst = sync_rst || scan_exit_pending;

  // TEST ACCESS
  logic               bist_start_tck;
  logic               bist_start;
  logic               bist_busy;
  logic               bist_done;
  logic               bist_started;
  logic [MACROS-1:0]  macro_fail;
  logic [MACROS-1:0]  bist_fail;
  logic               bist_run;
  logic               bist_men;
  logic               bist_wen;
  logic               bist_ren;
  logic [8:0]         bist_addr;
  logic               bist_data;
  logic               bist_expect;
  logic               bist_clear;

  bsm_tap #(
    .MACROS(MACROS)
  ) u_tap (
    .tck(tck),
    .tms(tms),
    .tdi(tdi),
    .trst_n(trst_n),
    .tdo(tdo),
    .test_mode(test_mode),
    .bist_start_tck(bist_start_tck),
    .bist_done_clk(bist_done),
    .bist_fail_clk(bist_fail)
  );

  // SCAN ENABLE
  // scan_en opens the clock gates only under SCAN_MODE, so a stray pulse on the
  // pin in functional operation cannot load every gated register.
  logic scan_enable;

  assign scan_enable = scan_en && test_mode;

  // Both flops reset to 1, so a start bit left set in the TAP is no edge
  // after rst_n.
  bsm_sync #(
    .WIDTH(1),
    .RESET_VALUE(1'b1)
  ) u_bist_start_sync (
    .clk(clk),
    .rst(rst),
    .d(bist_start_tck),
    .q(bist_start)
  );

  bsm_bist #(
    .MACROS(MACROS)
  ) u_bist (
    .clk(clk),
    .rst(rst),
    .start(bist_start),
    .busy(bist_busy),
    .done(bist_done),
    .bist_started(bist_started),
    .fail_in(macro_fail),
    .fail_out(bist_fail),
    .bist_run(bist_run),
    .bist_men(bist_men),
    .bist_wen(bist_wen),
    .bist_ren(bist_ren),
    .bist_addr(bist_addr),
    .bist_data(bist_data),
    .bist_expect(bist_expect),
    .bist_clear(bist_clear)
  );

  // PORTS IN RESET
  // The port registers are cleared at the edge after the reset rises. These gates
  // close the ports one cycle earlier, at the edge that raises it, which is the
  // second edge after rst_n falls.
  logic       packet_tready;
  logic       packet_out_valid;
  logic       result_valid;
  logic       tracker_ilk_active;
  logic [5:0] tracker_ilk_cause;
  logic       tracker_spot_done;
  logic [8:0] tracker_spot_index;

  assign pkt_in_tready = packet_tready && !port_rst;
  assign pkt_out_tvalid = packet_out_valid && !port_rst;
  assign res_tvalid = result_valid && !port_rst;
  assign ilk_active = tracker_ilk_active || port_rst;
  assign ilk_cause = port_rst ? {1'b0, test_mode, 4'b1000} : tracker_ilk_cause;
  assign spot_done = tracker_spot_done && !port_rst;
  assign spot_index = port_rst ? 9'd0 : tracker_spot_index;

  // PACKET ENGINE
  logic [31:0] beam_on_threshold;
  logic [11:0] position_tolerance;
  logic [31:0] overdose_margin;
  logic [15:0] start_width;
  logic [8:0]  start_spot;
  logic [5:0]  cal_we;
  logic [7:0]  cal_addr;
  logic [31:0] cal_wdata;
  logic        plan_we;
  logic [8:0]  plan_addr;
  logic [63:0] plan_wdata;
  logic        hist_re;
  logic        hist_sel;
  logic [8:0]  hist_addr;
  logic        hist_rvalid;
  logic [63:0] hist_rdata;
  logic        arm_request;
  logic        clear_request;
  logic        arm_ok;
  logic        arm_refused;
  logic [5:0]  cal_valid;
  logic        plan_valid;
  logic [9:0]  spot_count;
  logic        armed;
  logic [5:0]  stream_ok;
  logic [31:0] frame_count;
  logic [15:0] drop_count;
  logic [15:0] ack_error_count;
  logic [8:0]  fit_history_pointer;
  logic [8:0]  dose_history_pointer;

  bsm_packet u_packet (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_enable),
    .pkt_in_tvalid(pkt_in_tvalid),
    .pkt_in_tready(packet_tready),
    .pkt_in_tdata(pkt_in_tdata),
    .pkt_in_tlast(pkt_in_tlast),
    .pkt_out_tvalid(packet_out_valid),
    .pkt_out_tready(pkt_out_tready),
    .pkt_out_tdata(pkt_out_tdata),
    .pkt_out_tlast(pkt_out_tlast),
    .beam_on_threshold(beam_on_threshold),
    .position_tolerance(position_tolerance),
    .overdose_margin(overdose_margin),
    .start_width(start_width),
    .start_spot(start_spot),
    .cal_we(cal_we),
    .cal_addr(cal_addr),
    .cal_wdata(cal_wdata),
    .plan_we(plan_we),
    .plan_addr(plan_addr),
    .plan_wdata(plan_wdata),
    .hist_re(hist_re),
    .hist_sel(hist_sel),
    .hist_addr(hist_addr),
    .hist_rvalid(hist_rvalid),
    .hist_rdata(hist_rdata),
    .arm_request(arm_request),
    .clear_request(clear_request),
    .arm_ok(arm_ok),
    .arm_refused(arm_refused),
    .cal_valid(cal_valid),
    .plan_valid(plan_valid),
    .spot_count(spot_count),
    .ilk_cause(tracker_ilk_cause),
    .armed(armed),
    .stream_ok(stream_ok),
    .spot_done(tracker_spot_done),
    .spot_index(tracker_spot_index),
    .frame_count(frame_count),
    .drop_count(drop_count),
    .ack_error_count(ack_error_count),
    .fit_history_pointer(fit_history_pointer),
    .dose_history_pointer(dose_history_pointer),
    .bist_busy(bist_busy),
    .bist_started(bist_started)
  );

  // STREAM CORRECTION
  logic [5:0]         stream_valid;
  logic [5:0]         stream_first;
  logic [19:0]        stream_data [6];
  logic [5:0]         port_valid;
  logic [5:0]         port_first;
  logic [5:0]         frame_end;
  logic [5:0]         corrected_valid;
  logic [5:0]         corrected_first;
  logic [5:0]         corrected_last;
  logic [7:0]         corrected_channel [6];
  logic signed [23:0] corrected_data [6];

  assign stream_valid = {cs5_valid, cs4_valid, cs3_valid, cs2_valid, cs1_valid, cs0_valid};
  assign stream_first = {cs5_first, cs4_first, cs3_first, cs2_first, cs1_first, cs0_first};
  assign stream_data[0] = cs0_data;
  assign stream_data[1] = cs1_data;
  assign stream_data[2] = cs2_data;
  assign stream_data[3] = cs3_data;
  assign stream_data[4] = cs4_data;
  assign stream_data[5] = cs5_data;

  for (genvar stream = 0; stream < 6; stream++) begin : g_stream
    bsm_correction u_correction (
      .clk(clk),
      .rst(rst),
      .scan_en(scan_enable),
      .in_valid(stream_valid[stream]),
      .in_first(stream_first[stream]),
      .in_data(stream_data[stream]),
      .ignore(bist_busy),
      .table_valid(cal_valid[stream]),
      .stream_ref_valid(port_valid[0]),
      .stream_ref_first(port_first[0]),
      .port_valid(port_valid[stream]),
      .port_first(port_first[stream]),
      .frame_end(frame_end[stream]),
      .stream_ok(stream_ok[stream]),
      .out_valid(corrected_valid[stream]),
      .out_first(corrected_first[stream]),
      .out_last(corrected_last[stream]),
      .out_channel(corrected_channel[stream]),
      .out_data(corrected_data[stream]),
      .cal_we(cal_we[stream]),
      .cal_addr(cal_addr),
      .cal_wdata(cal_wdata),
      .bist_run(bist_run),
      .bist_men(bist_men),
      .bist_wen(bist_wen),
      .bist_ren(bist_ren),
      .bist_addr(bist_addr),
      .bist_data(bist_data),
      .bist_expect(bist_expect),
      .bist_clear(bist_clear),
      .bist_fail(macro_fail[stream])
    );
  end

  // STRIP PLANE FITS
  logic [3:0]  fit_valid;
  logic [63:0] fit_mean;
  logic [63:0] fit_width;
  logic [11:0] fit_flags;

  for (genvar plane = 0; plane < 4; plane++) begin : g_plane
    logic                     frame_ready;
    logic                     frame_bank;
    logic                     read_request;
    logic                     read_bank;
    logic [6:0]               read_group;
    logic                     read_stall;
    logic [24*FIT_LANES-1:0]  lane_data;

    bsm_frame_buffer #(
      .FIT_LANES(FIT_LANES)
    ) u_frame_buffer (
      .clk(clk),
      .rst(rst),
      .scan_en(scan_enable),
      .in_valid(corrected_valid[plane]),
      .in_first(corrected_first[plane]),
      .in_last(corrected_last[plane]),
      .in_channel(corrected_channel[plane]),
      .in_data(corrected_data[plane]),
      .frame_ready(frame_ready),
      .frame_bank(frame_bank),
      .read_request(read_request),
      .read_bank(read_bank),
      .read_group(read_group),
      .read_stall(read_stall),
      .lane_data(lane_data),
      .bist_run(bist_run),
      .bist_men(bist_men),
      .bist_wen(bist_wen),
      .bist_ren(bist_ren),
      .bist_addr(bist_addr),
      .bist_data(bist_data),
      .bist_expect(bist_expect),
      .bist_clear(bist_clear),
      .bist_fail(macro_fail[6 + plane * BUFFERS +: BUFFERS])
    );

    bsm_fit_engine #(
      .FIT_LANES(FIT_LANES)
    ) u_fit_engine (
      .clk(clk),
      .rst(rst),
      .scan_en(scan_enable),
      .frame_ready(frame_ready),
      .frame_bank(frame_bank),
      .read_request(read_request),
      .read_bank(read_bank),
      .read_group(read_group),
      .read_stall(read_stall),
      .lane_data(lane_data),
      .beam_on_threshold(beam_on_threshold),
      .start_width(start_width),
      .fit_valid(fit_valid[plane]),
      .fit_mean(fit_mean[16*plane +: 16]),
      .fit_width(fit_width[16*plane +: 16]),
      .fit_flags(fit_flags[3*plane +: 3])
    );
  end

  // FRAME DOSE
  logic               dose_valid;
  logic signed [32:0] dose_value;

  bsm_dose u_dose (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_enable),
    .pad0_valid(corrected_valid[4]),
    .pad0_first(corrected_first[4]),
    .pad0_last(corrected_last[4]),
    .pad0_data(corrected_data[4]),
    .pad1_valid(corrected_valid[5]),
    .pad1_first(corrected_first[5]),
    .pad1_last(corrected_last[5]),
    .pad1_data(corrected_data[5]),
    .dose_valid(dose_valid),
    .dose_value(dose_value)
  );

  // SPOT TRACKER
  logic        rec_valid;
  logic [59:0] rec_word0;
  logic [63:0] rec_word1;
  logic [63:0] rec_word2;
  logic [32:0] rec_frame_dose;
  logic [47:0] rec_spot_dose;

  bsm_tracker u_tracker (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_enable),
    .frame_end(frame_end[0]),
    .dose_valid(dose_valid),
    .dose_value(dose_value),
    .fit_valid(fit_valid),
    .fit_mean(fit_mean),
    .fit_width(fit_width),
    .fit_flags(fit_flags),
    .spot_ack(spot_ack),
    .ilk_active(tracker_ilk_active),
    .ilk_cause(tracker_ilk_cause),
    .spot_done(tracker_spot_done),
    .spot_index(tracker_spot_index),
    .position_tolerance(position_tolerance),
    .overdose_margin(overdose_margin),
    .start_spot(start_spot),
    .spot_count(spot_count),
    .cal_valid(cal_valid),
    .plan_valid(plan_valid),
    .stream_ok(stream_ok),
    .test_mode(test_mode),
    .bist_busy(bist_busy),
    .bist_started(bist_started),
    .arm_request(arm_request),
    .clear_request(clear_request),
    .arm_ok(arm_ok),
    .arm_refused(arm_refused),
    .armed(armed),
    .plan_we(plan_we),
    .plan_addr(plan_addr),
    .plan_wdata(plan_wdata),
    .hist_re(hist_re),
    .hist_sel(hist_sel),
    .hist_addr(hist_addr),
    .hist_rdata(hist_rdata),
    .hist_rvalid(hist_rvalid),
    .frame_count(frame_count),
    .ack_error_count(ack_error_count),
    .fit_history_pointer(fit_history_pointer),
    .dose_history_pointer(dose_history_pointer),
    .rec_valid(rec_valid),
    .rec_word0(rec_word0),
    .rec_word1(rec_word1),
    .rec_word2(rec_word2),
    .rec_frame_dose(rec_frame_dose),
    .rec_spot_dose(rec_spot_dose),
    .bist_run(bist_run),
    .bist_men(bist_men),
    .bist_wen(bist_wen),
    .bist_ren(bist_ren),
    .bist_addr(bist_addr),
    .bist_data(bist_data),
    .bist_expect(bist_expect),
    .bist_clear(bist_clear),
    .bist_fail(macro_fail[PLAN_MACRO +: 3])
  );

  // RESULT STREAM
  bsm_result u_result (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_enable),
    .rec_valid(rec_valid),
    .rec_word0(rec_word0),
    .rec_word1(rec_word1),
    .rec_word2(rec_word2),
    .rec_frame_dose(rec_frame_dose),
    .rec_spot_dose(rec_spot_dose),
    .res_tvalid(result_valid),
    .res_tready(res_tready),
    .res_tdata(res_tdata),
    .res_tlast(res_tlast),
    .drop_count(drop_count)
  );

endmodule
