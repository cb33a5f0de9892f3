# Worst setup and hold slack of the routed database in one mode at one corner, on parasitics
# extracted from it (scripts/extract_parasitics.tcl). One corner a session, as sign-off times them.
# Environment: DATABASE, SPEF, MODE, CORNER, REPORT.

source [file join [file dirname [info script]] corner_liberty.tcl]
read_db $::env(DATABASE)
set ::clock_tree_built 1
read_sdc constraints/bsm_$::env(MODE).sdc
set_propagated_clock [all_clocks]
read_spef $::env(SPEF)

# WORST PATHS
# Setup is judged at the slow corner only, hold at both.
set report [open $::env(REPORT) w]
set checks {min hold}
if {$corner eq "slow"} {
  set checks {max setup min hold}
}
foreach {delay check} $checks {
  set paths [find_timing_paths -path_delay $delay -group_path_count 1 -sort_by_slack]
  if {![llength $paths]} {
    puts $report "$check/$::env(MODE)/$corner none"
    continue
  }
  set path [lindex $paths 0]
  puts $report [format "%s/%s/%s %.4f %s -> %s" $check $::env(MODE) $corner [get_property $path slack] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
close $report
