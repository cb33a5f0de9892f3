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

# The clock port behind a clock or enable pin, through the tree's buffers, inverters and clock
# gates, and whether the port's rising edge arrives there as a rise or a fall.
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
    if {[is_repeater $master]} {
      set input A
    } elseif {[string match sg13g2_*lgcp* $master]} {
      set input CLK
    } else {
      error "[plain_name [[$term getInst] getName]] is clocked through $master, which the trace does not follow"
    }
    incr inversions [string match sg13g2_inv_* $master]
    set net [[$driver findITerm $input] getNet]
  }
  error "[plain_name [[$term getInst] getName]]/[[$term getMTerm] getName] reaches no clock port"
}

# The next element behind a net: a scan flop's SCD, a latch's D or a scan_out port, through
# repeaters that repair may have put on the way. The result is the kind, the element and the
# count of inversions on the way.
proc next_element {net} {
  set front [list [list $net 0]]
  set seen {}
  while {[llength $front]} {
    set found {}
    set next_front {}
    foreach item $front {
      lassign $item net inversions
      if {[dict exists $seen [$net getName]]} {
        continue
      }
      dict set seen [$net getName] 1
      foreach bterm [$net getBTerms] {
        if {[string match scan_out* [$bterm getName]]} {
          lappend found [list port $bterm $inversions]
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
          lappend found [list flop $iterm $inversions]
        } elseif {$pin eq "D" && [string match sg13g2_dl* $master]} {
          lappend found [list lockup $iterm $inversions]
        } elseif {[is_repeater $master]} {
          set output [$inst findITerm [expr {[string match sg13g2_inv_* $master] ? "Y" : "X"}]]
          lappend next_front [list [$output getNet] [expr {$inversions + [string match sg13g2_inv_* $master]}]]
        }
      }
    }
    if {[llength $found] > 1} {
      error "[$net getName] leads to [llength $found] scan elements at once"
    }
    if {[llength $found] == 1} {
      return [lindex $found 0]
    }
    set front $next_front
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
      # A latch with GATE_N is open while its enable is low, one with GATE while it is high.
      set enable [$inst findITerm GATE_N]
      set open_while_low 1
      if {$enable eq "NULL"} {
        set enable [$inst findITerm GATE]
        set open_while_low 0
      }
      lassign [clock_source $enable] clock edge
      set edge [expr {($edge eq "rise") == $open_while_low ? "low" : "high"}]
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
if {![llength $chains]} {
  error "no scan_in port"
}

set lengths [lmap row $chains {lindex $row 3}]
set latches [tcl::mathop::+ {*}[lmap row $chains {lindex $row 4}]]
set summary "[llength $chains] chains of [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths] flops,\
  [tcl::mathop::+ {*}$lengths] flops and $latches lockup [expr {$latches == 1 ? "latch" : "latches"}] in all"

# WRITE
set out [open $::env(DESCRIPTION) w]
# The scan enable is qualified when logic other than buffers stands between the scan_en port and the
# scan flops and clock gates (the AND with test_mode of release 1.2).
set scan_enable_qualified 0
set front [list [[$block findBTerm scan_en] getNet]]
while {[llength $front] && !$scan_enable_qualified} {
  set next_front {}
  foreach net $front {
    foreach load [$net getITerms] {
      if {![$load isInputSignal]} {
        continue
      }
      set inst [$load getInst]
      set master [[$inst getMaster] getName]
      if {[is_repeater $master]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend next_front [$output getNet]
          }
        }
      } elseif {![string match sg13g2_sdf* $master] && ![string match sg13g2_*lgcp* $master]} {
        set scan_enable_qualified 1
      }
    }
  }
  set front $next_front
}
puts $out "# Scan chains of bsm in the final netlist bsm.v: $summary."
puts $out "#"
puts $out "# HOW TO READ THIS FILE"
puts $out "# Fields are separated by tabs, and lines that begin with # are comments. The first table has"
puts $out "# one row a chain: its number, scan input port, scan output port, length in shift cycles (equal"
puts $out "# to its flops), lockup latches, and first and last element. The second table lists every"
puts $out "# element of every chain in shift order, position 0 next to scan_in: chain, position, kind"
puts $out "# (flop or lockup), instance, cell, scan data pin, output pin, clock port and edge. A flop takes"
puts $out "# its bit on the given edge (rise or fall) of its clock port. A lockup latch is open while its"
puts $out "# clock port is at the given level (low or high) and adds no shift cycle. Instance names are"
puts $out "# those of bsm.v without the Verilog escape."
puts $out "#"
puts $out "# ENTERING SCAN MODE"
puts $out "# The TAP is reset by trst_n low for at least 10 ns, or by five tck cycles with tms 1. One tck"
puts $out "# cycle with tms 0 takes it to Run-Test/Idle. The 4-bit instruction SCAN_MODE (1000) is then"
puts $out "# loaded with tms 1 1 0 0, four cycles in Shift-IR with tdi 0 0 0 1 (bit 0 first) and tms"
puts $out "# 0 0 0 1, then tms 1 (Update-IR) and 0 (Run-Test/Idle). test_mode rises at the falling tck"
puts $out "# edge in Update-IR and holds ilk_active at 1 with ilk_cause\[4\]."
if {$scan_enable_qualified} {
  puts $out "# scan_en reaches every SE pin and clock gate test enable through an AND with test_mode, so it"
  puts $out "# has no effect until SCAN_MODE is loaded. Load SCAN_MODE with scan_en low, then raise it."
} else {
  puts $out "# scan_en opens every clock gate."
}
puts $out "# The TAP controller, the instruction register and the BIST start bit are on no chain."
puts $out "#"
puts $out "# SHIFT AND CAPTURE"
puts $out "# Held throughout: tms 0, since five tck cycles with tms 1 would reset the TAP and drop"
puts $out "# test_mode, and trst_n 1. tdi is not used."
puts $out "# Shift: scan_en 1. clk and tck pulse together with a period of 40 ns and their rising edges in"
puts $out "# phase. Both clocks shift, since the last chain ends on the TAP's tck flops."
puts $out "# Capture: scan_en 0 and one or more pulses of clk and tck as in shift. rst_n is an ordinary"
puts $out "# input here, as its synchroniser flops are on the chains."
puts $out "# Every input, scan_in and scan_en included, changes within 10 ns after a rising edge, and"
puts $out "# scan_out is valid from 10 ns before the next rising edge until that edge."
puts $out "#"
puts $out "# LEAVING SCAN MODE"
puts $out "# scan_en goes low first. The chip then holds rst_n low while the instruction register leaves"
puts $out "# SCAN_MODE, by trst_n or by a new instruction, and for 32 clk cycles after with clk running,"
puts $out "# since the logic behind the interlock was scanned."
puts $out "#"
puts $out "# chain\tscan_in\tscan_out\tlength\tlockup_latches\tfirst\tlast"
foreach row $chains {
  puts $out [join $row \t]
}
puts $out "#"
puts $out "# chain\tposition\tkind\tinstance\tcell\tscan_in_pin\tscan_out_pin\tclock\tedge"
foreach row $elements {
  puts $out [join $row \t]
}
close $out

puts "chains: $summary"
