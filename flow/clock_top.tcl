# Sourced from flow/cts_split.tcl once the macro pins are off the clk net and every clock gate
# stands among its registers

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set clock_port [$block findBTerm clk]
set clock_net [$clock_port getNet]
set tree_args [list -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
  -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) -max_skew $::env(BSM_CLOCK_SKEW) -no_inverters \
  -max_slew $::env(BSM_CLOCK_BUILDER_SLEW)]

proc clock_buffer {name x y input {master sg13g2_buf_16}} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
  set net [odb::dbNet_create $block $name]
  $net setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm X] connect $net
  return $net
}

proc location {iterm} {
  set box [[$iterm getInst] getBBox]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

proc mean_of {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

proc latency {pin} {
  return [expr {min([get_property $pin arrival_max_rise], [get_property $pin arrival_max_fall])}]
}

# SINKS
# Free flops and the clock pins of the gates; the macros' pins have left the net already.
set sinks {}
foreach iterm [$clock_net getITerms] {
  if {[$iterm isInputSignal]} {
    lappend sinks $iterm
  }
}

# TRUNK
# The port buffer drives the trunk to the centre of the core, where a head buffer for each quadrant
# takes it over. Below the heads, every long wire has a driver of its own.
set core_left [expr {[$core xMin] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_width [expr {[$core dx] / double($dbu)}]
set core_height [expr {[$core dy] / double($dbu)}]
set centre_x [expr {$core_left + $core_width / 2}]
set centre_y [expr {$core_bottom + $core_height / 2}]
set port_box [[lindex [$clock_port getBPins] 0] getBBox]
set trunk [clock_buffer clk_port_buffer [expr {[$port_box xMin] / double($dbu)}] [expr {$core_bottom + 8 * 3.78}] $clock_net]

# TAPS
# The core is cut into four by four regions, and a region's tap stands at the centre of its sinks,
# so that its tree starts among them.
set regions $::env(BSM_CLOCK_REGIONS)
foreach iterm $sinks {
  lassign [location $iterm] x y
  set ix [expr {min($regions - 1, max(0, int($regions * ($x - $core_left) / $core_width)))}]
  set iy [expr {min($regions - 1, max(0, int($regions * ($y - $core_bottom) / $core_height)))}]
  lappend region_sinks($ix$iy) $iterm
}

# H-TREE
# A head at the centre for each quadrant, and at the middle of each quadrant a driver for each tap.
set taps {}
foreach qx {0 1} {
  foreach qy {0 1} {
    set quadrant_x [expr {$core_left + (2 * $qx + 1) * $core_width / 4}]
    set quadrant_y [expr {$core_bottom + (2 * $qy + 1) * $core_height / 4}]
    set quadrant [clock_buffer clk_top_$qx$qy $centre_x $centre_y $trunk]
    foreach rx {0 1} {
      foreach ry {0 1} {
        set ix [expr {2 * $qx + $rx}]
        set iy [expr {2 * $qy + $ry}]
        if {![info exists region_sinks($ix$iy)]} {
          continue
        }
        set xs {}
        set ys {}
        foreach iterm $region_sinks($ix$iy) {
          lassign [location $iterm] x y
          lappend xs $x
          lappend ys $y
        }
        set branch [clock_buffer clk_top_$qx${qy}_$ix$iy $quadrant_x $quadrant_y $quadrant]
        set tap [clock_buffer clk_tap_$ix$iy [mean_of $xs] [mean_of $ys] $branch]
        foreach iterm $region_sinks($ix$iy) {
          $iterm disconnect
          $iterm connect $tap
        }
        lappend taps [$tap getName]
      }
    }
  }
}
puts "clock: [llength $taps] taps"

# EARLY ROOTS
# A gate whose subtree is deep reaches its registers later than a tap's tree can make up for. Such
# gates get a root of their own, driven by the quadrant's head, so that it leads the taps by a branch
# driver. One root in the middle of each quadrant stands in for them until their depths are known.
set early {}
foreach qx {0 1} {
  foreach qy {0 1} {
    set root [clock_buffer clk_stand_in_$qx$qy [expr {$core_left + (2 * $qx + 1) * $core_width / 4}] \
      [expr {$core_bottom + (2 * $qy + 1) * $core_height / 4}] [$block findNet clk_top_$qx$qy]]
    lappend early [$root getName]
  }
}

# WIRES OF THE TOP
# The top's nets are routed at double width and spacing on the two upper signal layers. Metal5 runs
# over the macros, which block the layers below it.
create_ndr -name clock_top -width *2 -spacing *2
foreach net [$block getNets] {
  if {[$net getName] eq "clk_port_buffer" || [string match clk_top_* [$net getName]]} {
    assign_ndr -ndr clock_top -net [$net getName]
  }
}
set_routing_layers -clock $::env(BSM_CLOCK_TOP_LAYERS)

# GATED SUBTREES
# Built first, so that the trees of the taps count each gate's delay and subtree when they are
# balanced.
set gates {}
set gated_nets {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "sg13g2_slgcp_1"} {
    lappend gates $inst
    lappend gated_nets [[$inst findITerm GCLK] getNet]
  }
}
detailed_placement
set names {}
foreach net $gated_nets {
  lappend names [$net getName]
}
set_dont_use $::env(BSM_CLOCK_DONT_USE)
clock_tree_synthesis -clk_nets $names {*}$tree_args
source $::env(BSM_FLOW)/clock_rule.tcl
clock_rule_apply "gated subtrees" [concat $taps $early]
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# A gate's depth is the mean latency of its registers less that of its own clock pin.
proc register_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_buf_* $master]} {
      lappend pins {*}[register_pins [[$inst findITerm X] getNet]]
    } elseif {$master eq "sg13g2_slgcp_1"} {
      lappend pins {*}[register_pins [[$inst findITerm GCLK] getNet]]
    } else {
      lappend pins [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
    }
  }
  return $pins
}

proc gate_depth {gate} {
  set latencies {}
  foreach pin [register_pins [[$gate findITerm GCLK] getNet]] {
    lappend latencies [latency $pin]
  }
  return [expr {[mean_of $latencies] - [latency [get_pins [$gate getName]/CLK]]}]
}

# DEEP GATES
# The gates deeper than the deepest gate less the lead of the early roots get an early root each,
# beside them, and the roots that stood in for them in the quadrants go. Each early root is one
# more load of its quadrant's buffer, which drives its four region buffers already, so a quadrant
# takes its four deepest such gates at most. A trial run without that limit gave 21 in one quadrant.
set lead [expr {[latency [get_pins [lindex $taps 0]/A]] - [latency [get_pins [lindex $early 0]/A]]}]
set depths {}
foreach gate $gates {
  set depth([$gate getName]) [gate_depth $gate]
  lappend depths $depth([$gate getName])
}
set limit [expr {[tcl::mathfunc::max {*}$depths] - $lead}]
foreach gate $gates {
  if {$depth([$gate getName]) <= $limit} {
    continue
  }
  set clock_pin [$gate findITerm CLK]
  lassign [location $clock_pin] x y
  lappend candidates([expr {$x < $centre_x ? 0 : 1}][expr {$y < $centre_y ? 0 : 1}]) \
    [list $depth([$gate getName]) $clock_pin]
}
foreach quadrant [array names candidates] {
  set deepest [lrange [lsort -real -decreasing -index 0 $candidates($quadrant)] 0 3]
  set deep($quadrant) [lmap candidate $deepest {lindex $candidate 1}]
}
set stand_ins $early
set early {}
foreach quadrant [lsort [array names deep]] {
  foreach clock_pin $deep($quadrant) {
    lassign [location $clock_pin] x y
    set root [clock_buffer clk_early_[llength $early] $x $y [$block findNet clk_top_$quadrant]]
    $clock_pin disconnect
    $clock_pin connect $root
    lappend early [$root getName]
  }
  puts [format "clock: %d gates deeper than %.3f ns on early roots of their own" [llength $deep($quadrant)] $limit]
}
foreach root $stand_ins {
  odb::dbInst_destroy [$block findInst $root]
  odb::dbNet_destroy [$block findNet $root]
}
detailed_placement

# TREES BELOW THE TAPS
set roots [concat $taps $early]
clock_tree_synthesis -clk_nets $roots {*}$tree_args
unset_dont_use $::env(BSM_CLOCK_DONT_USE)
clock_rule_apply "trees below the taps"
detailed_placement
estimate_parasitics -placement

# ROOTS WITHIN THE FANOUT LIMIT
# The builder hangs deep gates and its own delay cells on a root itself, up to 32 loads against the
# kit's limit of 8. Such a root gets copies beside it on the same input net, each taking up to 8 of
# its loads in turn around it, so that every load keeps its depth. This comes before the balance,
# since a root relieved of its load is faster: on a trial layout such roots came out up to 0.18 ns
# early once their loads were split after the balance.
set copies 0
foreach root $roots {
  set members($root) [list $root]
  set inst [$block findInst $root]
  set loads {}
  foreach iterm [[[$inst findITerm X] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [location $iterm] x y
      lappend loads [list $x $y $iterm]
    }
  }
  if {[llength $loads] <= $::env(CTS_CLUSTER_SIZE)} {
    continue
  }
  lassign [location [$inst findITerm X]] root_x root_y
  set around {}
  foreach load $loads {
    lassign $load x y iterm
    lappend around [list [expr {atan2($y - $root_y, $x - $root_x)}] $iterm]
  }
  set around [lmap load [lsort -real -index 0 $around] {lindex $load 1}]
  set parts [expr {([llength $around] + $::env(CTS_CLUSTER_SIZE) - 1) / $::env(CTS_CLUSTER_SIZE)}]
  set size [expr {([llength $around] + $parts - 1) / $parts}]
  set input [[$inst findITerm A] getNet]
  set box [$inst getBBox]
  for {set part 1} {$part < $parts} {incr part} {
    set net [clock_buffer ${root}_part_$part [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
      $input [[$inst getMaster] getName]]
    foreach iterm [lrange $around [expr {$part * $size}] [expr {($part + 1) * $size - 1}]] {
      $iterm disconnect
      $iterm connect $net
    }
    lappend members($root) ${root}_part_$part
    incr copies
  }
}
detailed_placement
puts "clock: $copies copies of roots for the fanout limit"


# BALANCE ACROSS ROOTS
# The tree builder balances each root's tree alone. Every other root is brought to the latest one by
# the midpoint of its registers' latencies: by delay buffers ahead of its cells while it is early by
# more than 0.08 ns, then by the size of those cells and of its last delay buffer. A root and its
# copies move together. The branch drivers and the weakest cells keep out of it, since the
# estimates price their long wires less well.
proc root_midpoint {root} {
  upvar members members
  estimate_parasitics -placement
  set latencies {}
  foreach member $members($root) {
    foreach pin [register_pins [[[[ord::get_db_block] findInst $member] findITerm X] getNet]] {
      lappend latencies [latency $pin]
    }
  }
  return [expr {([tcl::mathfunc::min {*}$latencies] + [tcl::mathfunc::max {*}$latencies]) / 2}]
}

set midpoints {}
foreach root $roots {
  lappend midpoints [root_midpoint $root]
}
set latest [tcl::mathfunc::max {*}$midpoints]
set padding 0
foreach root $roots midpoint $midpoints {
  set inst [$block findInst $root]
  set step 0
  while {$latest - $midpoint > 0.08} {
    lassign [location [$inst findITerm A]] x y
    insert_buffer -buffer_cell sg13g2_buf_8 -load_pins [lmap member $members($root) {get_pins $member/A}] \
      -location [list $x $y] \
      -buffer_name ${root}_delay_$step -net_name ${root}_delay_$step
    set midpoint [root_midpoint $root]
    incr padding
    incr step
  }
  set stages [list [lmap member $members($root) {get_cells $member}]]
  if {$step} {
    lappend stages [list [get_cells ${root}_delay_[expr {$step - 1}]*]]
  }
  foreach cells $stages {
    set best [get_property [lindex $cells 0] ref_name]
    set best_offset [expr {abs($latest - $midpoint)}]
    foreach master {sg13g2_buf_16 sg13g2_buf_8 sg13g2_buf_4} {
      if {$best_offset < 0.01} {
        break
      }
      foreach cell $cells {
        replace_cell $cell $master
      }
      set offset [expr {abs($latest - [root_midpoint $root])}]
      if {$offset < $best_offset} {
        set best $master
        set best_offset $offset
      }
    }
    foreach cell $cells {
      replace_cell $cell $best
    }
    set midpoint [root_midpoint $root]
  }
  puts [format "clock: %s %d delay buffers, %s, %.3f ns early" $root $step \
    [get_property [get_cells $root] ref_name] [expr {$latest - $midpoint}]]
}
detailed_placement
puts "clock: $padding delay buffers ahead of roots"

# NET NAMES
# The top's nets were named after their drivers, which the written netlist cannot hold twice: the
# timer then read those nets without their parasitics.
foreach inst [$block getInsts] {
  set output [$inst findITerm X]
  if {[string match clk_* [$inst getName]] && $output ne "NULL" && [$output getNet] ne "NULL"} {
    set net [$output getNet]
    if {[$net getName] eq [$inst getName]} {
      $net rename "[$net getName]_net"
    }
  }
}
