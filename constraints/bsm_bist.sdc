set clk_period 7.8125
set tck_period 50.0
set tester_clocks 0
source [file join [file dirname [info script]] bsm_common.sdc]

# CASE ANALYSIS
# Scan shifting is off while BIST runs.
set_case_analysis 0 [get_ports scan_en]

# The TAP holds the BIST instruction for the whole run, and its bit 0 keeps test_mode low.
hold_instruction {0 1}

# A BIST session runs, so every collar holds its macro's A_BIST_EN high.
hold_value 1 [leaf_pins */A_BIST_EN]

source [file join [file dirname [info script]] bsm_ports.sdc]
