# Hand-off views of the final layout at one corner: the timing model, and with LEF and NETLIST set
# also the abstract and the netlist. One corner a session, because a session with several corners
# gives the fast model the slow clock-to-output times.
# Environment: DATABASE, CORNER (slow, typ or fast), SDC (one without set_driving_cell), SPEF,
# LIBERTY, and optionally LEF and NETLIST.

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
set corner $::env(CORNER)
set cell_lib [dict get {
  slow sg13g2_stdcell_slow_1p08V_125C typ sg13g2_stdcell_typ_1p20V_25C fast sg13g2_stdcell_fast_1p32V_m40C
} $corner]
set macro_lib [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C} $corner]
read_liberty $platform/lib/$cell_lib.lib
foreach macro {RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist} {
  read_liberty $sram/${macro}_$macro_lib.lib
}
read_db $::env(DATABASE)

set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
read_spef $::env(SPEF)

# TIMING MODEL
# The model carries the tree's own latency; the source latency outside the block is the chip's.
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name bsm_$corner $::env(LIBERTY)

# ABSTRACT AND NETLIST
if {[info exists ::env(LEF)]} {
  write_abstract_lef -bloat_occupied_layers $::env(LEF)
}
if {[info exists ::env(NETLIST)]} {
  set physical {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if {[$master getType] in {CORE_SPACER CORE_ANTENNACELL CORE_WELLTAP ENDCAP}} {
        lappend physical [$master getName]
      }
    }
  }
  write_verilog -remove_cells $physical $::env(NETLIST)
}
