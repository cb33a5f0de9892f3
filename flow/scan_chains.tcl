# Sourced after global placement: stitches the scan flops into chains by location

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set chain_count $::env(BSM_SCAN_CHAINS)
set sync_first_stage $::env(BSM_SYNC_FIRST_STAGE)
set lockup_master [$db findMaster sg13g2_dllrq_1]
set port_buffer_master [$db findMaster sg13g2_buf_2]
set tie_master [$db findMaster sg13g2_tiehi]

# Follows a clock pin back to its port through buffers, inverters and clock gates. The result is
# the port, the edge at the flop and the first clock gate met, if any.
proc clock_source {term} {
  set inversions 0
  set gate root
  set net [$term getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [list [$bterm getName] [expr {$inversions % 2 ? "fall" : "rise"}] $gate]
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_inv* $master]} {
      incr inversions
      set net [[$inst findITerm A] getNet]
    } elseif {[string match sg13g2_*lgcp* $master]} {
      if {$gate eq "root"} {
        set gate [$inst getName]
      }
      set net [[$inst findITerm CLK] getNet]
    } else {
      set next_net NULL
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && $next_net eq "NULL"} {
          set next_net [$iterm getNet]
        }
      }
      set net $next_net
    }
  }
  return [list none rise root]
}

proc location {inst} {
  lassign [$inst getLocation] x y
  return [list $x $y]
}

# SCAN FLOPS BY CLOCK
set clk_flops {}
set tck_rise {}
set tck_fall {}
foreach inst [$block getInsts] {
  if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} {
    continue
  }
  lassign [clock_source [$inst findITerm CLK]] port edge gate
  set clock($inst) $port
  set edge_of($inst) $edge
  switch -- $port/$edge {
    clk/rise { lappend clk_flops $inst }
    tck/rise { lappend tck_rise $inst }
    tck/fall { lappend tck_fall $inst }
    default { utl::error FLW 901 "scan flop [$inst getName] has no clock of its own ($port, $edge)" }
  }
}
set tck_flops [concat $tck_rise $tck_fall]

# CHAIN LENGTHS
# Chains differ by one flop at most. The TAP's flops ride at the end of the last chain, whose pins
# lie nearest the TAP, so it takes that many fewer clk flops.
set total [expr {[llength $clk_flops] + [llength $tck_flops]}]
set base [expr {$total / $chain_count}]
set longer [expr {$total % $chain_count}]
set lengths {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  lappend lengths [expr {$base + ($chain >= $chain_count - $longer ? 1 : 0)}]
}

# CHAINS BY LOCATION
# The clk flops are cut into vertical strips of the die, one strip a chain, west to east. A chain
# climbs the western half of its strip and comes back down the eastern half, so that it starts and
# ends near the south edge.
set by_x {apply {{a b} {expr {[lindex [$a getLocation] 0] - [lindex [$b getLocation] 0]}}}}
set by_y {apply {{a b} {expr {[lindex [$a getLocation] 1] - [lindex [$b getLocation] 1]}}}}
set clk_flops [lsort -command $by_x $clk_flops]
set chains {}
set next 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set length [lindex $lengths $chain]
  if {$chain == $chain_count - 1} {
    set length [expr {$length - [llength $tck_flops]}]
  }
  set strip [lrange $clk_flops $next [expr {$next + $length - 1}]]
  incr next $length
  set half [expr {[llength $strip] / 2}]
  set up [lsort -command $by_y [lrange $strip 0 [expr {$half - 1}]]]
  set down [lsort -decreasing -command $by_y [lrange $strip $half end]]
  lappend chains [concat $up $down]
}
lset chains end [concat [lindex $chains end] $tck_flops]

# A chain must not end on the first stage of a synchroniser, which the crossing check would take
# for a path out of the synchroniser.
proc is_first_stage {inst patterns} {
  foreach pattern $patterns {
    if {[string match $pattern [$inst getName]]} {
      return 1
    }
  }
  return 0
}

for {set chain 0} {$chain < $chain_count} {incr chain} {
  set order [lindex $chains $chain]
  if {[is_first_stage [lindex $order end] $sync_first_stage]} {
    set order [concat [lrange $order 0 end-2] [lindex $order end] [lindex $order end-1]]
    lset chains $chain $order
  }
}

# STITCH
# Each flop's SCD takes the previous output. A lockup latch, open while the launching clock is
# low, sits where a chain passes from one clock to another, so that the receiving flop cannot
# take the bit a cycle early.
set report [open $::env(REPORTS_DIR)/scan_chains.tsv w]
puts $report "chain\tposition\tinstance\tclock\tedge"
set lockups 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  # Each scan pin gets a buffer of its own, as every switching port does.
  set port_net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set first_inst [lindex $chains $chain 0]
  set buffer [odb::dbInst_create $block $port_buffer_master "scan_in_buffer_$chain"]
  set previous_net [odb::dbNet_create $block "scan_in_buffered_$chain"]
  [$buffer findITerm A] connect $port_net
  [$buffer findITerm X] connect $previous_net
  $buffer setLocation {*}[location $first_inst]
  $buffer setPlacementStatus PLACED
  # Timing repair would otherwise remove a buffer that only drives one pin.
  $buffer setDoNotTouch 1
  set previous_inst NULL
  set position 0
  foreach inst [lindex $chains $chain] {
    if {$previous_inst ne "NULL" && $clock($previous_inst) ne $clock($inst)} {
      set name "scan_lockup_$chain"
      set latch [odb::dbInst_create $block $lockup_master $name]
      set tie [odb::dbInst_create $block $tie_master "${name}_tie"]
      set tie_net [odb::dbNet_create $block "${name}_reset_b"]
      set latch_net [odb::dbNet_create $block "${name}_q"]
      [$tie findITerm L_HI] connect $tie_net
      [$latch findITerm RESET_B] connect $tie_net
      [$latch findITerm D] connect $previous_net
      [$latch findITerm GATE_N] connect [[$previous_inst findITerm CLK] getNet]
      [$latch findITerm Q] connect $latch_net
      foreach cell [list $latch $tie] {
        $cell setLocation {*}[location $previous_inst]
        $cell setPlacementStatus PLACED
      }
      puts $report "$chain\t$position\t$name\tlockup\t-"
      incr position
      incr lockups
      set previous_net $latch_net
    }
    set scan_input [$inst findITerm SCD]
    $scan_input disconnect
    $scan_input connect $previous_net
    puts $report "$chain\t$position\t[$inst getName]\t$clock($inst)\t$edge_of($inst)"
    incr position
    set previous_net [[$inst findITerm Q] getNet]
    set previous_inst $inst
  }

  # The scan output port leaves its tie cell for the last flop's output net.
  set output [$block findBTerm "scan_out\[$chain\]"]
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
  $buffer setLocation {*}[location $previous_inst]
  $buffer setPlacementStatus PLACED
  $buffer setDoNotTouch 1
}
close $report

puts "scan: $total flops in $chain_count chains of $base to [expr {$base + ($longer > 0)}], $lockups lockup latches"

# CONSTRAINTS AGAIN
# The constraints were first read before the chains existed, so their exceptions on the lockup
# latches matched nothing. They are read again now and written where the later steps load them.
read_sdc $::env(BSM_SDC_SOURCE)
write_sdc $::env(RESULTS_DIR)/2_floorplan.sdc
