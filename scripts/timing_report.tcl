# Setup and hold of a saved stage at one corner, with the worst setup paths grouped by unit.
# Environment: DATABASE, SDC, REPORT, PARASITICS (placement, global_routing or a SPEF file), and
# CORNER (slow by default, or fast). Behind a built tree, TREE=1 propagates the clocks and lets the
# port delays count from their mean arrival.

source [file join [file dirname [info script]] corner_liberty.tcl]
read_db $::env(DATABASE)
set tree [expr {[info exists ::env(TREE)] && $::env(TREE)}]
if {$tree} {
  set ::clock_tree_built 1
}
read_sdc $::env(SDC)
if {$tree} {
  set_propagated_clock [all_clocks]
}
source $platform/setRC.tcl
if {[file exists $::env(PARASITICS)]} {
  read_spef $::env(PARASITICS)
} else {
  estimate_parasitics -$::env(PARASITICS)
}

# A unit is the instance path of a pin's cell, with generate indices folded so that the lanes,
# planes and streams count together; a port is its own unit.
proc unit_of {pin} {
  set parts [split [get_full_name $pin] /]
  if {[llength $parts] < 3} {
    return [lindex $parts 0]
  }
  return [regsub -all {\[[0-9]+\]} [join [lrange $parts 0 end-2] /] {[*]}]
}

set report [open $::env(REPORT) w]
puts $report "corner $corner"
puts $report "worst setup slack [format %.3f [sta::worst_slack -max]] ns"
puts $report "total negative slack [format %.1f [sta::total_negative_slack -max]] ns"
puts $report "worst hold slack [format %.3f [sta::worst_slack -min]] ns"
puts $report "total negative hold slack [format %.1f [sta::total_negative_slack -min]] ns"

# WORST ENDPOINTS BY UNIT PAIR
set paths [find_timing_paths -path_delay max -group_path_count 20000 -endpoint_path_count 1 -slack_max 0]
set worst [dict create]
set count [dict create]
set example [dict create]
foreach path $paths {
  set start [get_property $path startpoint]
  set end [get_property $path endpoint]
  set slack [get_property $path slack]
  set key "[unit_of $start] -> [unit_of $end]"
  dict incr count $key
  if {![dict exists $worst $key] || $slack < [dict get $worst $key]} {
    dict set worst $key $slack
    dict set example $key "[get_full_name $start] -> [get_full_name $end]"
  }
}
puts $report "\nfailing endpoints [llength $paths]"
puts $report [format "%8s %6s  %s" slack ends "start unit -> end unit, worst path"]
set rows {}
dict for {key slack} $worst {
  lappend rows [list $slack $key]
}
foreach row [lsort -real -index 0 $rows] {
  lassign $row slack key
  puts $report [format "%8.3f %6d  %s" $slack [dict get $count $key] $key]
  puts $report [format "%16s%s" "" [dict get $example $key]]
}
close $report

report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 3 > $::env(REPORT).paths
