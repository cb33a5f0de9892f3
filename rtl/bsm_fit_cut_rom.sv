// Ratio of true to measured variance of a Gaussian cut by the 48-strip window, Q2.14, on measured variance in steps of 4, generated from the model by tests/fit/make_roms.py.
module bsm_fit_cut_rom (
  input  logic [5:0]  index,
  output logic [15:0] gain,      // ratio at the entry
  output logic [15:0] step       // rise to the next entry
);

  always_comb begin
    case (index)
      6'd0: {gain, step} = {16'd16384, 16'd0};
      6'd1: {gain, step} = {16'd16384, 16'd0};
      6'd2: {gain, step} = {16'd16384, 16'd0};
      6'd3: {gain, step} = {16'd16384, 16'd0};
      6'd4: {gain, step} = {16'd16384, 16'd0};
      6'd5: {gain, step} = {16'd16384, 16'd0};
      6'd6: {gain, step} = {16'd16384, 16'd2};
      6'd7: {gain, step} = {16'd16386, 16'd5};
      6'd8: {gain, step} = {16'd16391, 16'd11};
      6'd9: {gain, step} = {16'd16402, 16'd20};
      6'd10: {gain, step} = {16'd16422, 16'd32};
      6'd11: {gain, step} = {16'd16454, 16'd48};
      6'd12: {gain, step} = {16'd16502, 16'd65};
      6'd13: {gain, step} = {16'd16567, 16'd86};
      6'd14: {gain, step} = {16'd16653, 16'd107};
      6'd15: {gain, step} = {16'd16760, 16'd132};
      6'd16: {gain, step} = {16'd16892, 16'd158};
      6'd17: {gain, step} = {16'd17050, 16'd185};
      6'd18: {gain, step} = {16'd17235, 16'd216};
      6'd19: {gain, step} = {16'd17451, 16'd247};
      6'd20: {gain, step} = {16'd17698, 16'd283};
      6'd21: {gain, step} = {16'd17981, 16'd320};
      6'd22: {gain, step} = {16'd18301, 16'd362};
      6'd23: {gain, step} = {16'd18663, 16'd408};
      6'd24: {gain, step} = {16'd19071, 16'd459};
      6'd25: {gain, step} = {16'd19530, 16'd515};
      6'd26: {gain, step} = {16'd20045, 16'd578};
      6'd27: {gain, step} = {16'd20623, 16'd652};
      6'd28: {gain, step} = {16'd21275, 16'd734};
      6'd29: {gain, step} = {16'd22009, 16'd830};
      6'd30: {gain, step} = {16'd22839, 16'd941};
      6'd31: {gain, step} = {16'd23780, 16'd1074};
      6'd32: {gain, step} = {16'd24854, 16'd1231};
      6'd33: {gain, step} = {16'd26085, 16'd1421};
      6'd34: {gain, step} = {16'd27506, 16'd1655};
      6'd35: {gain, step} = {16'd29161, 16'd1946};
      6'd36: {gain, step} = {16'd31107, 16'd2315};
      6'd37: {gain, step} = {16'd33422, 16'd2794};
      default: {gain, step} = {16'd36216, 16'd0};
    endcase
  end

endmodule
