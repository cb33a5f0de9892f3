set clk_period 7.8125
set tck_period 50.0
set tester_clocks 0
source [file join [file dirname [info script]] bsm_common.sdc]

# CASE ANALYSIS
# Scan shifting is off in functional operation.
set_case_analysis 0 [get_ports scan_en]

# Bit 0 of the instruction is 1 in IDCODE, BYPASS and BIST and 0 in SCAN_MODE, so holding it
# at 1 keeps test_mode low and still lets the TAP select the BIST register.
hold_instruction {0 1}

# No BIST session runs, so every collar holds its macro's A_BIST_EN low.
hold_value 0 [leaf_pins */A_BIST_EN]

source [file join [file dirname [info script]] bsm_ports.sdc]
