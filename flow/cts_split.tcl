# Sourced before the clock tree is built

# MACRO CLOCK PINS OFF THE TREE
# The macros are to be clocked well ahead of the flops that drive them, and the tree builder
# balances every sink of a clock alike. Their clock pins move to a net of their own, left
# undriven while the flops' tree is built; flow/cts.tcl then gives that net its own branch.
set block [ord::get_db_block]
set clock_net [[$block findBTerm clk] getNet]
set macro_clock [odb::dbNet_create $block $::env(BSM_MACRO_CLOCK_NET)]
$macro_clock setSigType CLOCK

set moved 0
foreach term [$clock_net getITerms] {
  if {[[[$term getInst] getMaster] isBlock]} {
    $term disconnect
    $term connect $macro_clock
    incr moved
  }
}
puts "clock: $moved macro clock pins taken off [$clock_net getName]"

# CLOCK GATES BY REGION
# The top of the tree cuts the core into regions of its own (flow/clock_top.tcl). A gate whose
# registers lie in several regions gets a copy in each region that holds at least a leaf's worth of
# them, so that no gated subtree crosses the core and sets the depth every other branch must match.
# Fewer registers join the copy whose centre is nearest. The copies share the original's GATE, SCE
# and CLK nets.
set core [$block getCoreArea]
set regions $::env(BSM_CLOCK_REGIONS)
set least $::env(CTS_CLUSTER_SIZE)

proc pin_location {iterm} {
  set box [[$iterm getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc centre_of {iterms} {
  set xs {}
  set ys {}
  foreach iterm $iterms {
    lassign [pin_location $iterm] x y
    lappend xs $x
    lappend ys $y
  }
  return [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
}

set gates {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "sg13g2_slgcp_1"} {
    lappend gates $inst
  }
}

set copies 0
foreach gate $gates {
  set gated_net [[$gate findITerm GCLK] getNet]
  array unset by_region
  foreach iterm [$gated_net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    lassign [pin_location $iterm] x y
    set ix [expr {min($regions - 1, max(0, $regions * ($x - [$core xMin]) / [$core dx]))}]
    set iy [expr {min($regions - 1, max(0, $regions * ($y - [$core yMin]) / [$core dy]))}]
    lappend by_region($ix$iy) $iterm
  }
  if {![array size by_region]} {
    utl::error FLW 905 "clock gate [$gate getName] clocks nothing"
  }

  # Regions by their count of registers, the largest first: it keeps the gate itself.
  set counts {}
  foreach region [array names by_region] {
    lappend counts [list [llength $by_region($region)] $region]
  }
  set order [lmap pair [lsort -integer -decreasing -index 0 $counts] {lindex $pair 1}]
  set kept {}
  foreach region $order {
    if {![llength $kept] || [llength $by_region($region)] >= $least} {
      lappend kept $region
      set members($region) $by_region($region)
    }
  }
  foreach region $order {
    if {$region in $kept} {
      continue
    }
    lassign [centre_of $by_region($region)] x y
    set nearest [lindex $kept 0]
    set distance Inf
    foreach other $kept {
      lassign [centre_of $members($other)] ox oy
      set span [expr {abs($ox - $x) + abs($oy - $y)}]
      if {$span < $distance} {
        set nearest $other
        set distance $span
      }
    }
    lappend members($nearest) {*}$by_region($region)
  }

  foreach region $kept {
    if {$region eq [lindex $kept 0]} {
      set copy $gate
    } else {
      set copy [odb::dbInst_create $block [$gate getMaster] "[$gate getName]_region_$region"]
      set net [odb::dbNet_create $block "[$gated_net getName]_region_$region"]
      $net setSigType CLOCK
      foreach pin {GATE SCE CLK} {
        [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
      }
      [$copy findITerm GCLK] connect $net
      foreach iterm $members($region) {
        $iterm disconnect
        $iterm connect $net
      }
      incr copies
    }
    lassign [centre_of $members($region)] x y
    $copy setLocation $x $y
    $copy setPlacementStatus PLACED
  }
  array unset members
}
puts "clock: [llength $gates] clock gates, $copies copies for the regions of the tree's top, each at the centre of its registers"

# TOP OF THE TREE
source $::env(BSM_FLOW)/clock_top.tcl
