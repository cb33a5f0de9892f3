set clk_period 7.8125
set tck_period 50.0
set tester_clocks 0
source [file join [file dirname [info script]] bsm_common.sdc]

# CASE ANALYSIS
# Scan shifting is off. The instruction and BIST enable stay free, so that every change of
# instruction is timed through the crossings.
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] bsm_ports.sdc]
