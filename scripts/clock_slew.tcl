source [file join [file dirname [info script]] corner_liberty.tcl]
read_db $::env(DATABASE)

# CLOCK-PATH LIMITS
# The timer gives back no SDC limit, only the tightest one at a pin, Liberty's included. So every
# set_max_transition that the SDC runs is watched, and the limits it puts on clock paths are kept
# for each clock and edge. A later limit replaces an earlier one, as in the timer.
set limits [dict create]
proc watch_limit {command code result operation} {
  global limits
  if {$code != 0} {
    return
  }
  set flags [lsearch -all -inline -glob [lrange $command 1 end] -*]
  set values [lsearch -all -inline -not -glob [lrange $command 1 end] -*]
  if {"-data_path" in $flags && "-clock_path" ni $flags} {
    return
  }
  set edges [expr {"-rise" in $flags || "-fall" in $flags ? {} : {rise fall}}]
  foreach edge {rise fall} {
    if {"-$edge" in $flags} {
      lappend edges $edge
    }
  }
  lassign $values slew objects
  foreach clock [all_clocks] {
    if {$clock in $objects} {
      foreach edge $edges {
        dict set limits [get_name $clock] $edge $slew
      }
    }
  }
}
trace add execution set_max_transition leave watch_limit

set ::clock_tree_built 1
set sdc constraints/bsm_$::env(MODE).sdc
if {[info exists ::env(SDC)] && $::env(SDC) ne ""} {
  set sdc $::env(SDC)
}
read_sdc $sdc
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
  read_spef $::env(SPEF)
} else {
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  set spef_file [file tempfile spef_path clock_slew.spef]
  close $spef_file
  write_spef $spef_path
  read_spef $spef_path
  file delete $spef_path
}

# PINS OF THE CLOCK NETWORK
# Every pin that a clock reaches from its source up to the register clock pins: the tree's buffers
# and inverters, both sides of each gate, and the clock pins of flops, latches and macros.
set worst_margin 1e9
set worst ""
set count 0
set over {}
foreach clock [all_clocks] {
  set name [get_name $clock]
  if {[get_property $clock is_virtual]} {
    continue
  }
  if {![dict exists $limits $name]} {
    puts "clock slew FAIL: no clock-path slew limit on $name in $sdc, mode $::env(MODE) corner $corner"
    exit 1
  }
  foreach pin [get_fanout -from [get_property $clock sources] -flat] {
    incr count
    dict for {edge limit} [dict get $limits $name] {
      set slew [get_property $pin slew_max_$edge]
      set margin [expr {$limit - $slew}]
      if {$margin < 0} {
        lappend over [list $margin [get_full_name $pin] $edge $slew $limit]
      }
      if {$margin < $worst_margin} {
        set worst_margin $margin
        set worst [list [get_full_name $pin] $slew $limit]
      }
    }
  }
}
if {!$count} {
  puts "clock slew FAIL: no pin found on any clock path, mode $::env(MODE) corner $corner"
  exit 1
}

# VERDICT
foreach item [lrange [lsort -real -index 0 $over] 0 19] {
  lassign $item margin pin edge slew limit
  puts [format "over: %s %s %.3f ns against %.3f ns" $pin $edge $slew $limit]
}
lassign $worst pin slew limit
set verdict [expr {[llength $over] ? "FAIL" : "PASS"}]
puts [format "clock slew %s: worst %.3f ns at %s against %.3f ns, %d pins, mode %s corner %s" $verdict $slew $pin \
  $limit $count $::env(MODE) $corner]
exit [expr {[llength $over] ? 1 : 0}]
