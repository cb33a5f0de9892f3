set clk_period 7.8125
set tck_period 50.0
set tester_clocks 0

# The flow reads a copy of this file from its results folder. The shared files are then found
# beside the file that SDC_FILE names.
set constraints_dir [file dirname [info script]]
if {![file exists [file join $constraints_dir bsm_common.sdc]] && [info exists ::env(SDC_FILE)]} {
  set constraints_dir [file dirname $::env(SDC_FILE)]
}
source [file join $constraints_dir bsm_common.sdc]

# scan_en and the instruction register are left free, so that placement and repair see the
# shift paths and the test_mode paths beside the functional ones.

source [file join $constraints_dir bsm_ports.sdc]

# SCAN ENABLE INTO TCK FLOPS
# scan_en also steers the TAP's scanned tck flops, so it gets a tck delay beside its clk one.
# The clk-based delay is cut where it meets tck flops, because clk and tck are unrelated here
# while in shift the tester runs both in phase, and the shift mode times those paths.
set_input_delay {*}$tck_outside -max $south_ns [get_ports scan_en] -add_delay
set_input_delay {*}$tck_outside -min 0.0 [get_ports scan_en] -add_delay
set_false_path -from [get_clocks clk] -through [get_ports scan_en] -to [get_clocks tck]
# The tck-based delay likewise serves only the tck flops.
set_false_path -from [get_clocks tck] -through [get_ports scan_en] -to [get_clocks clk]
