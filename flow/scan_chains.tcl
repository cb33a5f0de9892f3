# Sourced from flow/cts.tcl once the flops' tree is built: stitches the scan flops into chains that
# follow the tree's branches, with a lockup latch wherever a chain passes between distant branches
# or from clk to tck.

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set chain_count $::env(BSM_SCAN_CHAINS)
set sync_first_stage $::env(BSM_SYNC_FIRST_STAGE)
set lockup_master [$db findMaster sg13g2_dllrq_1]
set port_buffer_master [$db findMaster sg13g2_buf_2]
set tie_master [$db findMaster sg13g2_tiehi]
set leaf_fanout 8

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

# The clock path of a clock pin, as the nets from the port down to the pin, with the port, the edge
# at the pin and whether a clock gate lies on the way. Buffers and inverters are followed through
# A, clock gates through CLK.
proc clock_path {term} {
  set nets {}
  set inversions 0
  set gated 0
  set net [$term getNet]
  while {$net ne "NULL"} {
    set nets [linsert $nets 0 [$net getName]]
    foreach bterm [$net getBTerms] {
      return [list [$bterm getName] [expr {$inversions % 2 ? "fall" : "rise"}] $gated $nets]
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      break
    }
    set master [[$driver getMaster] getName]
    if {[string match sg13g2_*lgcp* $master]} {
      set gated 1
      set net [[$driver findITerm CLK] getNet]
    } else {
      if {[string match sg13g2_inv* $master]} {
        incr inversions
      }
      set input [$driver findITerm A]
      if {$input eq "NULL"} {
        foreach iterm [$driver getITerms] {
          if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            set input $iterm
            break
          }
        }
      }
      set net [expr {$input eq "NULL" ? "NULL" : [$input getNet]}]
    }
  }
  return [list none rise $gated $nets]
}

proc centre {inst} {
  set box [$inst getBBox]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

proc is_first_stage {inst patterns} {
  foreach pattern $patterns {
    if {[string match $pattern [$inst getName]]} {
      return 1
    }
  }
  return 0
}

# SCAN FLOPS AND THEIR BRANCHES
# The clk flops' branch is the net just below the deepest point that all their clock paths share,
# that is the first split of the tree below the root. Two flops under different nets there are on
# distant branches.
set flops {}
foreach inst [$block getInsts] {
  if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} {
    continue
  }
  # Spare flops (flow/spares.tcl) stay off the chains, with their scan pins tied.
  if {[regexp {^spare_\d+_\d+_} [$inst getName]]} {
    continue
  }
  lassign [clock_path [$inst findITerm CLK]] port edge gated nets
  if {$port ni {clk tck}} {
    utl::error FLW 901 "scan flop [$inst getName] has no clock of its own ($port)"
  }
  lappend flops [list $inst $port $edge $gated $nets]
}

set shared NULL
foreach flop $flops {
  lassign $flop inst port edge gated nets
  if {$port ne "clk"} {
    continue
  }
  if {$shared eq "NULL"} {
    set shared $nets
    continue
  }
  set depth 0
  while {$depth < [llength $shared] && $depth < [llength $nets] && [lindex $shared $depth] eq [lindex $nets $depth]} {
    incr depth
  }
  set shared [lrange $shared 0 [expr {$depth - 1}]]
}
set split_depth [llength $shared]
puts "scan: clk paths part below [lindex $shared end], at depth $split_depth"

set table_name $::env(REPORTS_DIR)/scan_flops.tsv
set table [open $table_name w]
puts $table "# instance\tx\ty\tclock\tedge\tbranch\tfirst_stage"
foreach flop $flops {
  lassign $flop inst port edge gated nets
  set branch [expr {$port eq "clk" ? [lindex $nets $split_depth] : "tck"}]
  set flop_clock([$inst getName]) $port
  set flop_gated([$inst getName]) $gated
  lappend branch_flops($branch) [$inst getName]
  set flop_branch([$inst getName]) $branch
  puts $table [join [list [$inst getName] {*}[centre $inst] $port $edge $branch \
    [is_first_stage $inst $sync_first_stage]] \t]
}
close $table

# PINS
set pins_name $::env(REPORTS_DIR)/scan_pins.tsv
set pins [open $pins_name w]
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set line $chain
  foreach port [list "scan_in\[$chain\]" "scan_out\[$chain\]"] {
    set box [[lindex [[$block findBTerm $port] getBPins] 0] getBBox]
    lappend line [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  }
  puts $pins [join $line \t]
}
close $pins

# ORDER
set order_name $::env(REPORTS_DIR)/scan_order.tsv
puts [exec python3 $::env(BSM_FLOW)/chain_order.py $table_name $pins_name $order_name]

# LOCKUP LATCH CLOCK
# A lockup latch takes the launching side's clock from the nearest leaf net of the launching flop's
# branch that has a free load, so that no leaf exceeds the kit's fanout limit. Free leaves come
# first, so that the latch is open in every mode. Where none lies within reach, as inside the
# tracker, whose registers are nearly all gated, a gated leaf of the branch is taken: its gate is
# open in shift, the only mode whose data the latch carries. A leaf 560 um away had taken 0.25 ns
# of latency and 0.41 ns of slew onto its other registers.
set lockup_reach 150.0

proc load_count {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr count
    }
  }
  return $count
}

proc lockup_clock {launch candidates} {
  upvar flop_gated flop_gated
  upvar leaf_fanout leaf_fanout
  upvar lockup_reach lockup_reach
  set block [ord::get_db_block]
  lassign [centre $launch] x y
  foreach kind {free gated} {
    set best NULL
    set best_distance 1e12
    foreach name $candidates {
      if {$flop_gated($name) != ($kind eq "gated")} {
        continue
      }
      set net [[[$block findInst $name] findITerm CLK] getNet]
      if {[load_count $net] >= $leaf_fanout} {
        continue
      }
      lassign [centre [$block findInst $name]] cx cy
      set distance [expr {abs($cx - $x) + abs($cy - $y)}]
      if {$distance < $best_distance} {
        set best $net
        set best_distance $distance
      }
    }
    if {$best ne "NULL" && $best_distance <= $lockup_reach} {
      return $best
    }
    if {$kind eq "free"} {
      set free $best
    }
  }
  if {$free ne "NULL"} {
    return $free
  }
  if {$best ne "NULL"} {
    return $best
  }
  utl::error FLW 904 "no leaf net with a free load near [$launch getName] for its lockup latch"
}

proc place_near {inst x y} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
}

# STITCH
# Each flop's SCD takes the previous element's output. A lockup latch, open while the launching
# clock is low, sits at each crossing so that the receiving flop cannot take the bit a cycle early.
set elements {}
set order [open $order_name r]
while {[gets $order line] >= 0} {
  if {[string match "#*" $line]} {
    continue
  }
  lappend elements [split $line \t]
}
close $order

set report [open $::env(REPORTS_DIR)/scan_chains.tsv w]
puts $report "chain\tposition\tinstance\tclock\tedge"
set lockups 0
set core [$block getCoreArea]
set core_bottom [expr {[$core yMin] / double($dbu)}]
for {set chain 0} {$chain < $chain_count} {incr chain} {
  # Each scan pin gets a buffer of its own beside it, as every switching port does.
  set in_port [$block findBTerm "scan_in\[$chain\]"]
  set in_box [[lindex [$in_port getBPins] 0] getBBox]
  set buffer [odb::dbInst_create $block $port_buffer_master "scan_in_buffer_$chain"]
  set previous_net [odb::dbNet_create $block "scan_in_buffered_$chain"]
  [$buffer findITerm A] connect [$in_port getNet]
  [$buffer findITerm X] connect $previous_net
  place_near $buffer [expr {[$in_box xMin] / double($dbu)}] $core_bottom
  # Timing repair would otherwise remove a buffer that only drives one pin.
  $buffer setDoNotTouch 1

  set members {}
  foreach element $elements {
    if {[lindex $element 0] == $chain} {
      lappend members $element
    }
  }
  set previous_inst NULL
  set position 0
  foreach element $members {
    lassign $element - - name clock edge branch after
    if {$name eq "LOCKUP"} {
      set latch_name "scan_lockup_${chain}_$lockups"
      set latch [odb::dbInst_create $block $lockup_master $latch_name]
      set tie [odb::dbInst_create $block $tie_master "${latch_name}_tie"]
      set tie_net [odb::dbNet_create $block "${latch_name}_reset_b"]
      set latch_net [odb::dbNet_create $block "${latch_name}_q"]
      [$tie findITerm L_HI] connect $tie_net
      [$latch findITerm RESET_B] connect $tie_net
      [$latch findITerm D] connect $previous_net
      [$latch findITerm GATE_N] connect [lockup_clock $previous_inst $branch_flops($flop_branch([$previous_inst getName]))]
      [$latch findITerm Q] connect $latch_net
      lassign [centre $previous_inst] x y
      place_near $latch $x $y
      place_near $tie $x $y
      puts $report "$chain\t$position\t$latch_name\tlockup\t-"
      incr position
      incr lockups
      set previous_net $latch_net
      continue
    }
    set inst [$block findInst $name]
    set scan_input [$inst findITerm SCD]
    $scan_input disconnect
    $scan_input connect $previous_net
    puts $report "$chain\t$position\t$name\t$clock\t$edge"
    incr position
    set previous_net [[$inst findITerm Q] getNet]
    set previous_inst $inst
  }

  # The scan output port leaves its tie cell for the last flop's output net.
  set output [$block findBTerm "scan_out\[$chain\]"]
  set out_box [[lindex [$output getBPins] 0] getBBox]
  set old_net [$output getNet]
  foreach iterm [$old_net getITerms] {
    set driver [$iterm getInst]
    if {[string match sg13g2_tie* [[$driver getMaster] getName]]} {
      odb::dbInst_destroy $driver
    }
  }
  $output disconnect
  if {[llength [$old_net getITerms]] == 0} {
    odb::dbNet_destroy $old_net
  }
  set buffer [odb::dbInst_create $block $port_buffer_master "scan_out_buffer_$chain"]
  set port_net [odb::dbNet_create $block "scan_out_buffered_$chain"]
  [$buffer findITerm A] connect $previous_net
  [$buffer findITerm X] connect $port_net
  $output connect $port_net
  place_near $buffer [expr {[$out_box xMin] / double($dbu)}] $core_bottom
  $buffer setDoNotTouch 1
}
close $report
puts "scan: [llength $flops] flops in $chain_count chains, $lockups lockup latches"
