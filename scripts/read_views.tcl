# ABSTRACT
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
read_lef $platform/lef/sg13g2_tech.lef
read_lef $::env(LEF)
set master [[ord::get_db] findMaster bsm]
if {$master eq "NULL"} {
  error "[file tail $::env(LEF)] has no macro bsm"
}

set report [open $::env(REPORT) w]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
proc microns {box} {
  global dbu
  return [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {double($value) / $dbu}}]
}
puts $report "size [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]"
foreach term [$master getMTerms] {
  foreach pin [$term getMPins] {
    foreach box [$pin getGeometry] {
      puts $report "pin [$term getName] [$term getSigType] [[$box getTechLayer] getName] [microns $box]"
    }
  }
}
foreach box [$master getObstructions] {
  puts $report "obstruction [[$box getTechLayer] getName] [microns $box]"
}

# TIMING MODEL
# A wrapper with the ports of the netlist holds the model as one instance, so that linking checks
# the model's pins against the netlist. Every port is ideal, so each setup check reads the model's
# table at zero transition. The clocks are propagated, as at the chip after its tree. With ideal
# clocks the timer would also take the model's own tree delay off every check.
read_liberty $::env(LIBERTY)
set netlist [open $::env(NETLIST)]
set declarations {}
while {[gets $netlist line] >= 0} {
  if {[regexp {^\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?(\S+);} $line -> direction range name]} {
    lappend declarations [list $direction $range $name]
  } elseif {[llength $declarations] && [regexp {^\s*\S} $line]} {
    break
  }
}
close $netlist
set wrapper [file rootname $::env(REPORT)]_wrapper.v
set file [open $wrapper w]
puts $file "module chip ([join [lmap item $declarations {lindex $item 2}] {, }]);"
foreach item $declarations {
  puts $file "  [lindex $item 0] [lindex $item 1][lindex $item 2];"
}
puts $file "  bsm u_bsm ([join [lmap item $declarations {format ".%s(%s)" [lindex $item 2] [lindex $item 2]}] {, }]);"
puts $file "endmodule"
close $file
read_verilog $wrapper
link_design chip

set cell [get_cells u_bsm]
puts $report "library [get_name [get_property [get_property $cell liberty_cell] library]]"
puts $report "model_pins [llength [get_pins -of_objects $cell]]"
puts $report "arcs [llength [join [get_timing_edges -of_objects $cell]]]"

set period 100.0
create_clock -name clk -period $period [get_ports clk]
create_clock -name tck -period $period [get_ports tck]
set_propagated_clock [all_clocks]
foreach port $::env(PORTS) {
  set_input_delay 0 -clock [get_clocks clk] [get_ports $port]
  set paths [find_timing_paths -from [get_ports $port] -path_delay max]
  if {![llength $paths]} {
    error "no setup check on $port in [file tail $::env(LIBERTY)]"
  }
  puts $report "port $port [format %.4f [expr {$period - [get_property [lindex $paths 0] slack]}]]"
}
close $report
