# The functional constraints with a clock-path slew limit that no built tree meets, so that the
# clock slew check must report a miss.
source [file join [file dirname [info script]] ../../constraints/bsm_func.sdc]
set_max_transition -clock_path 0.05 [get_clocks {clk tck}]
