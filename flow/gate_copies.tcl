# Sourced before the clock tree is built, after the macro clock pins have left the clk net

# CLOCK GATE COPIES
# The RTL has one gate for each enable, ahead of up to a few hundred registers. Each gate is copied
# here once for every leaf cluster of its registers, so that a gate drives at most one leaf of the
# tree from beside it and the tree balances the gates' clock pins with the other leaves. The copies
# share the original's GATE, SCE and CLK nets.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set leaf_size $::env(CTS_CLUSTER_SIZE)
set leaf_diameter [expr {round($::env(CTS_CLUSTER_DIAMETER) * $dbu)}]

proc pin_location {iterm} {
  set box [[$iterm getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Splits a list of {x y iterm} across its longer side until no part holds more registers than a
# leaf or spans more than a leaf's diameter, in proportion to the leaves that each half will hold.
proc leaf_clusters {sinks size diameter} {
  set count [llength $sinks]
  set xs [lmap sink $sinks {lindex $sink 0}]
  set ys [lmap sink $sinks {lindex $sink 1}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {$count <= $size && max($width, $height) <= $diameter || $count < 2} {
    return [list $sinks]
  }
  set axis [expr {$width >= $height ? 0 : 1}]
  set sorted [lsort -integer -index $axis $sinks]
  set clusters [expr {max(2, ($count + $size - 1) / $size)}]
  set first [expr {($clusters / 2) * $count / $clusters}]
  return [concat [leaf_clusters [lrange $sorted 0 [expr {$first - 1}]] $size $diameter] \
    [leaf_clusters [lrange $sorted $first end] $size $diameter]]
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
  $gated_net setSigType CLOCK
  set sinks {}
  foreach iterm [$gated_net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    if {![string match sg13g2_*df* [[[$iterm getInst] getMaster] getName]]} {
      utl::error FLW 905 "[$gate getName] clocks [[$iterm getInst] getName], which is not a flop"
    }
    lappend sinks [concat [pin_location $iterm] [list $iterm]]
  }
  set index 0
  foreach cluster [leaf_clusters $sinks $leaf_size $leaf_diameter] {
    set x [expr {round([tcl::mathop::+ {*}[lmap sink $cluster {lindex $sink 0}]] / double([llength $cluster]))}]
    set y [expr {round([tcl::mathop::+ {*}[lmap sink $cluster {lindex $sink 1}]] / double([llength $cluster]))}]
    if {$index == 0} {
      set copy $gate
    } else {
      set copy [odb::dbInst_create $block [$gate getMaster] "[$gate getName]_copy_$index"]
      set net [odb::dbNet_create $block "[$gated_net getName]_copy_$index"]
      $net setSigType CLOCK
      foreach pin {GATE SCE CLK} {
        [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
      }
      [$copy findITerm GCLK] connect $net
      foreach sink $cluster {
        set iterm [lindex $sink 2]
        $iterm disconnect
        $iterm connect $net
      }
      incr copies
    }
    $copy setLocation $x $y
    $copy setPlacementStatus PLACED
    incr index
  }
}
puts "clock: [llength $gates] clock gates, $copies copies for leaves of $leaf_size registers within $::env(CTS_CLUSTER_DIAMETER) um"
