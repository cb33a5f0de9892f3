set clk_period 40.0
set tck_period 40.0
set tester_clocks 1
source [file join [file dirname [info script]] bsm_common.sdc]

# CASE ANALYSIS
# The chains capture.
set_case_analysis 0 [get_ports scan_en]

# The unscanned instruction register holds SCAN_MODE (1000), so test_mode is high and holds
# the interlock asserted.
hold_instruction {0 0 1 0 2 0 3 1}

# TMS is held low so that tck pulses cannot walk the TAP controller to Test-Logic-Reset.
set_case_analysis 0 [get_ports tms]

source [file join [file dirname [info script]] bsm_ports.sdc]
