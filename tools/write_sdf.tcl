# Delays of a saved layout at one corner as SDF, with the netlist they belong to.
# Environment: DATABASE, CORNER (slow, typ or fast), SDF, NETLIST.
source scripts/corner_liberty.tcl
read_db $::env(DATABASE)

# CLOCKS AND PORTS
# The common constraints alone, because a mode's case analysis would drop the arcs of
# test_mode and scan_en that the exit from scan mode runs through.
set clk_period 7.8125
set tck_period 50.0
set tester_clocks 0
source constraints/bsm_common.sdc
set_propagated_clock [all_clocks]

# PARASITICS
source $platform/setRC.tcl
define_process_corner -ext_model_index 0 nominal
extract_parasitics -for_timing -ext_model_file $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
report_checks -path_delay max -group_path_count 1 -format end
report_checks -path_delay min -group_path_count 1 -format end

# SDF AND NETLIST
write_sdf -divider / -digits 4 -compute_unused_arcs $::env(SDF)

set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] in {CORE_SPACER CORE_ANTENNACELL CORE_WELLTAP ENDCAP}} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $::env(NETLIST)
