# Sourced after the floorplan and before the grid: every flop but the TAP's asynchronously reset
# ones becomes its scan twin. The grid must come after this, since the swap fails once it exists.

set block [ord::get_db_block]
set db [ord::get_db]
source $::env(BSM_FLOW)/unscanned.tcl
set scan_enable [[$block findBTerm scan_en] getNet]

set swapped 0
set unscanned {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {![string match sg13g2_df* $name]} {
    continue
  }
  if {[unscanned_flop $inst]} {
    lappend unscanned [$inst getName]
    continue
  }

  # The twin has the pins of the flop plus SCD and SCE, so it takes the flop's place under the same
  # name and nets. Until the chains are stitched, SCD reads the flop's own output, so that no
  # input floats.
  set twin [$db findMaster [regsub {^sg13g2_df} $name sg13g2_sdf]]
  set inst_name [$inst getName]
  set connections {}
  foreach term [$inst getITerms] {
    if {[$term getNet] ne "NULL"} {
      lappend connections [[$term getMTerm] getName] [$term getNet]
    }
  }
  odb::dbInst_destroy $inst
  set inst [odb::dbInst_create $block $twin $inst_name]
  foreach {pin net} $connections {
    [$inst findITerm $pin] connect $net
  }
  [$inst findITerm SCE] connect $scan_enable
  set output [[$inst findITerm Q] getNet]
  if {$output eq "NULL"} {
    set output [odb::dbNet_create $block "${inst_name}_scan_q"]
    [$inst findITerm Q] connect $output
  }
  [$inst findITerm SCD] connect $output
  incr swapped
}

if {![llength $unscanned]} {
  utl::error FLW 902 "no flop of $::env(BSM_UNSCANNED_UNIT) is reset from $::env(BSM_UNSCANNED_RESET); test_mode would be scanned"
}
puts "scan: $swapped flops swapped to scan twins, [llength $unscanned] left unscanned"
set report [open $::env(REPORTS_DIR)/unscanned.txt w]
puts $report [join [lsort -dictionary $unscanned] \n]
close $report
