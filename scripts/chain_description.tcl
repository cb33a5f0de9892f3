# Scan chain description for hand-off, traced in a stitched database from each scan_in port to its
# scan_out port.
# Environment: DATABASE and DESCRIPTION (the file to write).

read_db $::env(DATABASE)
set block [ord::get_db_block]

proc plain_name {name} {
  return [string map {\\ ""} $name]
}

proc is_repeater {master} {
  foreach pattern {sg13g2_buf_* sg13g2_inv_* sg13g2_dlygate*} {
    if {[string match $pattern $master]} {
      return 1
    }
  }
  return 0
}

# The clock port behind a clock pin, through the tree's buffers, inverters and gates, and the
# source edge on which the pin's rising edge comes.
proc clock_source {term} {
  set inversions 0
  set net [$term getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [list [$bterm getName] [expr {$inversions % 2 ? "fall" : "rise"}]]
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL"} {
      break
    }
    set master [[$driver getMaster] getName]
    if {[string match sg13g2_inv_* $master]} {
      incr inversions
    }
    set next NULL
    foreach iterm [$driver getITerms] {
      set pin [[$iterm getMTerm] getName]
      if {[$iterm isInputSignal] && ($pin eq "A" || $pin eq "CLK")} {
        set next [$iterm getNet]
      }
    }
    set net $next
  }
  return [list none rise]
}

# The next element of a chain behind a net: a scan flop's SCD, a lockup latch's D or a scan_out
# port, through repeaters that repair may have put on the way. The result is a kind, the element
# and the count of inversions on the way.
proc next_element {net} {
  set front [list [list $net 0]]
  set seen {}
  while {[llength $front]} {
    set front [lassign $front item]
    lassign $item net inversions
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        return [list port $bterm $inversions]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "SCD" && [string match sg13g2_sdf* $master]} {
        return [list flop $iterm $inversions]
      }
      if {$pin eq "D" && [string match sg13g2_dl* $master]} {
        return [list lockup $iterm $inversions]
      }
      if {[is_repeater $master]} {
        set output [$inst findITerm [expr {[string match sg13g2_inv_* $master] ? "Y" : "X"}]]
        lappend front [list [$output getNet] [expr {$inversions + [string match sg13g2_inv_* $master]}]]
      }
    }
  }
  return [list none NULL 0]
}

# TRACE
set chains {}
set elements {}
for {set chain 0} {[$block findBTerm "scan_in\[$chain\]"] ne "NULL"} {incr chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set flops 0
  set lockups 0
  set position 0
  set first ""
  set last ""
  while {1} {
    lassign [next_element $net] kind object inversions
    if {$inversions % 2} {
      error "chain $chain inverts behind position $position"
    }
    if {$kind eq "port"} {
      set scan_out [$object getName]
      break
    }
    if {$kind eq "none"} {
      error "chain $chain ends at position $position without a scan_out port"
    }
    set inst [$object getInst]
    set name [plain_name [$inst getName]]
    if {$kind eq "flop"} {
      lassign [clock_source [$inst findITerm CLK]] clock edge
      set scan_in_pin SCD
      incr flops
    } else {
      # A lockup latch is open while its clock is low.
      lassign [clock_source [$inst findITerm GATE_N]] clock edge
      set edge [expr {$edge eq "rise" ? "low" : "high"}]
      set scan_in_pin D
      incr lockups
    }
    if {$first eq ""} {
      set first $name
    }
    set last $name
    lappend elements [list $chain $position $kind $name [[$inst getMaster] getName] $scan_in_pin Q $clock $edge]
    incr position
    set net [[$inst findITerm Q] getNet]
  }
  lappend chains [list $chain "scan_in\[$chain\]" $scan_out $flops $lockups $first $last]
}

# WRITE
set out [open $::env(DESCRIPTION) w]
puts $out "# scan enable scan_en, active high; chains shift on the clock of each element"
puts $out "# chain\tscan_in\tscan_out\tflops\tlockup_latches\tfirst\tlast"
foreach row $chains {
  puts $out [join $row \t]
}
puts $out "#"
puts $out "# chain\tposition\tkind\tinstance\tcell\tscan_in_pin\tscan_out_pin\tclock\tedge"
foreach row $elements {
  puts $out [join $row \t]
}
close $out

set lengths [lmap row $chains {lindex $row 3}]
puts "chains: [llength $chains], flops [tcl::mathop::+ {*}$lengths], lengths\
  [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths],\
  lockup latches [tcl::mathop::+ {*}[lmap row $chains {lindex $row 4}]]"
