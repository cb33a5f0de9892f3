# CLOCK ARRIVAL
# Port budgets count from the mean arrival of each clock at its registers.
source /opt/signoff/sdc.tcl
set clk_outside [at_mean_arrival clk]
set tck_outside [at_mean_arrival tck]

# In shift and capture the tester gives every port 10 ns of the 40 ns period.
if {$tester_clocks} {
  set west_ns 10.0
  set north_ns 10.0
  set east_ns 10.0
  set south_ns 10.0
} else {
  set west_ns 3.5
  set north_ns 3.9
  set east_ns 3.1
  set south_ns 3.1
}

# WEST: CHAMBER STREAMS
set stream_inputs [get_ports cs*]
set_input_delay {*}$clk_outside -max $west_ns $stream_inputs
set_input_delay {*}$clk_outside -min 0.0 $stream_inputs

# NORTH: PACKET AND RESULT STREAMS
set north_inputs [get_ports {pkt_in_tvalid pkt_in_tdata* pkt_in_tlast pkt_out_tready res_tready}]
set north_outputs [get_ports {pkt_in_tready pkt_out_tvalid pkt_out_tdata* pkt_out_tlast res_tvalid res_tdata* res_tlast}]
set_input_delay {*}$clk_outside -max $north_ns $north_inputs
set_input_delay {*}$clk_outside -min 0.0 $north_inputs
set_output_delay {*}$clk_outside -max $north_ns $north_outputs
set_output_delay {*}$clk_outside -min 0.0 $north_outputs

# EAST: INTERLOCK AND SPOT HANDSHAKE
set east_inputs [get_ports spot_ack]
set east_outputs [get_ports {ilk_active ilk_cause* spot_done spot_index*}]
set_input_delay {*}$clk_outside -max $east_ns $east_inputs
set_input_delay {*}$clk_outside -min 0.0 $east_inputs
set_output_delay {*}$clk_outside -max $east_ns $east_outputs
set_output_delay {*}$clk_outside -min 0.0 $east_outputs

# SOUTH: SCAN AND RESET
set scan_inputs [get_ports {scan_in* scan_en rst_n}]
set_input_delay {*}$clk_outside -max $south_ns $scan_inputs
set_input_delay {*}$clk_outside -min 0.0 $scan_inputs

# The last chain ends on the TAP's tck flops, so in shift and capture the tester takes its
# output against tck, which it runs in phase with clk.
if {$tester_clocks} {
  set scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
  set_output_delay {*}$tck_outside -max $south_ns [get_ports {scan_out[15]}]
  set_output_delay {*}$tck_outside -min 0.0 [get_ports {scan_out[15]}]
} else {
  set scan_outputs [get_ports scan_out*]
}
set_output_delay {*}$clk_outside -max $south_ns $scan_outputs
set_output_delay {*}$clk_outside -min 0.0 $scan_outputs

# SOUTH: TAP
set tap_inputs [get_ports {tms tdi trst_n}]
set tap_outputs [get_ports tdo]
set_input_delay {*}$tck_outside -max $south_ns $tap_inputs
set_input_delay {*}$tck_outside -min 0.0 $tap_inputs
set_output_delay {*}$tck_outside -max $south_ns $tap_outputs
set_output_delay {*}$tck_outside -min 0.0 $tap_outputs
