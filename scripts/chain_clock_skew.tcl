# Clock arrival along every scan chain at one corner: for each hop from one element to the next, how
# much later the receiving element's clock comes than the launching one's. A positive figure eats
# into the hop's hold margin. Hops across a lockup latch are reported apart.
# Environment: DATABASE, SDC, SPEF, CORNER (slow or fast), DESCRIPTION (the chain description) and
# REPORT.

source [file join [file dirname [info script]] corner_liberty.tcl]
read_db $::env(DATABASE)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
read_spef $::env(SPEF)

# The earliest arrival of the edge that the element acts on: the rising edge for a flop, and for a
# latch open while its clock is low, the rising edge that closes it.
proc clock_arrival {instance kind} {
  set pin_name [expr {$kind eq "lockup" ? "GATE_N" : "CLK"}]
  set pin [get_pins "[string map {[ \\[ ] \\]} $instance]/$pin_name"]
  return [get_property $pin arrival_min_rise]
}

# CHAINS
set elements [dict create]
set description [open $::env(DESCRIPTION) r]
while {[gets $description line] >= 0} {
  set fields [split $line \t]
  if {[string match "#*" $line] || [llength $fields] != 9} {
    continue
  }
  lassign $fields chain position kind instance cell - - clock edge
  if {$clock ne "clk"} {
    continue
  }
  dict lappend elements $chain [list $kind $instance]
}
close $description

# HOPS
set report [open $::env(REPORT) w]
puts $report "corner $corner"
puts $report "# chain\thops\tlatest capture within the chain (ns)\tlockup latches: launch to capture (ns)"
set worst -1e9
set hops 0
dict for {chain members} $elements {
  set previous ""
  set chain_worst -1e9
  set crossings {}
  set pending ""
  foreach member $members {
    lassign $member kind instance
    set arrival [clock_arrival $instance $kind]
    if {$kind eq "lockup"} {
      set pending $previous
      set previous ""
      continue
    }
    if {$pending ne ""} {
      lappend crossings [format %.3f [expr {$arrival - $pending}]]
      set pending ""
    } elseif {$previous ne ""} {
      set chain_worst [expr {max($chain_worst, $arrival - $previous)}]
      incr hops
    }
    set previous $arrival
  }
  set worst [expr {max($worst, $chain_worst)}]
  puts $report [format "%s\t%d\t%.3f\t%s" $chain [llength $members] $chain_worst [join $crossings " "]]
}
puts $report [format "worst capture after launch within a chain %.3f ns over %d hops" $worst $hops]
close $report
puts [format "chain clock skew: worst capture after launch within a chain %.3f ns over %d hops" $worst $hops]
