# Sourced after the floorplan and before the grid: every flop but the TAP controller's and IR's
# becomes its scan twin. The grid must come after this, since the swap fails once it exists.

set block [ord::get_db_block]
set db [ord::get_db]
set unscanned $::env(BSM_UNSCANNED)
set scan_enable [[$block findBTerm scan_en] getNet]

set swapped 0
set kept 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {![string match sg13g2_df* $name]} {
    continue
  }
  set skip 0
  foreach pattern $unscanned {
    if {[string match $pattern [$inst getName]]} {
      set skip 1
    }
  }
  if {$skip} {
    incr kept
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

puts "scan: $swapped flops swapped to scan twins, $kept left unscanned"
