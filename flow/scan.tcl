# Sourced after the floorplan and before the grid: every flop but the TAP's asynchronously reset
# ones becomes its scan twin. The grid must come after this, since the swap fails once it exists.

set block [ord::get_db_block]
set db [ord::get_db]
source $::env(BSM_FLOW)/unscanned.tcl
set scan_port [[$block findBTerm scan_en] getNet]

# QUALIFIED SCAN ENABLE
# The RTL drives every clock gate's test enable from scan_en AND test_mode, so that a pulse on the
# port outside SCAN_MODE neither opens a gate nor shifts a chain. Synthesis builds it as one gate with
# buffers or inverters behind it. Every SE pin takes the true net behind that gate that feeds the
# most clock gates.
proc net_driver {net} {
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      return [$term getInst]
    }
  }
  return NULL
}

proc enable_source {net} {
  set inverted 0
  set true_net $net
  while {1} {
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      break
    }
    set master [[$driver getMaster] getName]
    if {[string match sg13g2_inv_* $master]} {
      set inverted [expr {!$inverted}]
    } elseif {![string match sg13g2_buf_* $master]} {
      break
    }
    set net [[$driver findITerm A] getNet]
    if {!$inverted} {
      set true_net $net
    }
  }
  return [list $net $true_net]
}

set sources {}
set true_nets [dict create]
foreach inst [$block getInsts] {
  if {[string match sg13g2_*lgcp* [[$inst getMaster] getName]]} {
    lassign [enable_source [[$inst findITerm SCE] getNet]] source true_net
    if {[lsearch -exact $sources $source] < 0} {
      lappend sources $source
    }
    dict incr true_nets $true_net
  }
}
if {[llength $sources] != 1} {
  utl::error FLW 913 "clock gates' test enables come from [llength $sources] gates, not from one"
}
set source_gate [net_driver [lindex $sources 0]]
set reads_port 0
foreach input [$source_gate getITerms] {
  if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
    if {[lindex [enable_source [$input getNet]] 0] eq $scan_port} {
      set reads_port 1
    }
  }
}
if {!$reads_port} {
  utl::error FLW 914 "the gates' test enable comes from [$source_gate getName], which does not read scan_en"
}
set scan_enable ""
set most 0
dict for {net count} $true_nets {
  if {$count > $most} {
    set scan_enable $net
    set most $count
  }
}
puts "scan: SE pins on [$scan_enable getName], behind [$source_gate getName] ([[$source_gate getMaster] getName])"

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
