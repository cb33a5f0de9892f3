# FINAL LAYOUT
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach macro {RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist} {
  read_lef $sram/$macro.lef
}
read_def $::env(DEF)

# EXTRACTION
# The kit's pattern rules with the technology LEF's cut resistances, as sign-off extracts.
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules

# CORNERS
# Sign-off's maximum and minimum RC corners are the nominal wires with 12% more and 12% less
# capacitance, and the same resistance. Each factor scales the extracted values, not the last
# scaled ones.
foreach {corner factor} {typ 1.0 slow 1.12 fast 0.88} {
  adjust_rc -res_factor 1.0 -cc_factor $factor -gndc_factor $factor
  write_spef [file join $::env(SPEF_DIR) bsm_$corner.spef]
}
