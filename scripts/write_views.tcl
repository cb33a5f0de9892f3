# LIBRARIES OF ONE CORNER
# A session holds one corner, since with several loaded the fast model takes the slow
# clock-to-output times.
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

# TIMING MODEL
# The constraints carry no driving cell, since the chip's own drivers take the place of the
# assumed ones, and write_timing_model would count the assumed one into every arc.
if {[info exists ::env(LIBERTY)]} {
  read_spef $::env(SPEF)
  read_sdc $::env(SDC)
  set library bsm_$::env(MODE)_$corner
  write_timing_model -library_name $library $::env(LIBERTY)

  set file [open $::env(LIBERTY)]
  set text [read $file]
  close $file
  set file [open $::env(LIBERTY) w]
  puts $file "/* Mode $::env(MODE) at the $corner corner ($cell_lib), from [file tail $::env(SDC)]"
  puts $file "   (the hand-off constraints without set_driving_cell) and the parasitics of"
  puts $file "   [file tail $::env(SPEF)] on the final layout. */"
  puts -nonewline $file $text
  close $file
  puts "model $library: [file size $::env(LIBERTY)] bytes"
}

# ABSTRACT
if {[info exists ::env(LEF)]} {
  write_abstract_lef -bloat_occupied_layers $::env(LEF)
}

# NETLIST
# Fill, decap and antenna cells carry no logic and stay out.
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
