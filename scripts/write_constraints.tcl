# LIBRARIES AND PARASITICS OF ALL CORNERS
# The port delays count from the register nearest the mean clock arrival. With every corner loaded,
# the register is chosen nearest the mean at all of them, so that one file serves each corner.
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
set libraries {
  slow sg13g2_stdcell_slow_1p08V_125C slow_1p08V_125C
  typ sg13g2_stdcell_typ_1p20V_25C typ_1p20V_25C
  fast sg13g2_stdcell_fast_1p32V_m40C fast_1p32V_m55C
}
define_corners slow typ fast
foreach {corner cell_lib macro_lib} $libraries {
  read_liberty -corner $corner $platform/lib/$cell_lib.lib
  foreach macro {RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist} {
    read_liberty -corner $corner $sram/${macro}_$macro_lib.lib
  }
}
read_db $::env(DATABASE)
foreach corner {slow typ fast} {
  read_spef -corner $corner [file join $::env(SPEF_DIR) bsm_$corner.spef]
}

# CONSTRAINTS OF THE MODE
set ::clock_tree_built 1
read_sdc $::env(SOURCE_SDC)
write_sdc -digits 6 $::env(SDC)

# ORIGIN
# The driving cell is written with the library of the first corner. Without it, the cell is found in
# whichever corner's library a session reads.
set file [open $::env(SDC)]
set text [regsub -all -line {^set_driving_cell -library \S+ } [read $file] {set_driving_cell }]
close $file
set file [open $::env(SDC) w]
puts $file "# Mode $::env(MODE) of bsm, written by the timing tool from [file tail $::env(SOURCE_SDC)] on the final"
puts $file "# layout with the parasitics of bsm_slow.spef, bsm_typ.spef and bsm_fast.spef loaded. It names"
puts $file "# ports and the pins of leaf cells of bsm.v and needs no other file."
puts -nonewline $file $text
close $file
puts "constraints $::env(MODE): [llength [split $text \n]] lines"
