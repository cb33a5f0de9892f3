# Sourced after global placement and its repair, before detailed placement

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set pitch $::env(BSM_SPARE_PITCH)
set dense_pitch $::env(BSM_SPARE_DENSE_PITCH)
set tie_fanout 8
set row_height [expr {[[[lindex [$block getRows] 0] getSite] getHeight] / double($dbu)}]

set base_group {
  sg13g2_sdfrbpq_1 1 sg13g2_nand2_1 2 sg13g2_nor2_1 2 sg13g2_a21oi_1 1 sg13g2_a22oi_1 1 sg13g2_o21ai_1 2
  sg13g2_xor2_1 1 sg13g2_mux2_1 1 sg13g2_inv_1 2 sg13g2_buf_1 1 sg13g2_buf_4 1
}
# A dense group holds two flops, since release 2.1's scan-exit counter wanted eight beside one
# reset root, and the inverters, AOI, OAI and XOR that release 1.2's spot-dose cone missed.
set dense_group {
  sg13g2_sdfrbpq_1 2 sg13g2_nand2_1 3 sg13g2_nor2_1 2 sg13g2_a21oi_1 3 sg13g2_a22oi_1 2 sg13g2_o21ai_1 3
  sg13g2_xor2_1 2 sg13g2_mux2_1 1 sg13g2_inv_1 6 sg13g2_buf_1 1 sg13g2_buf_4 1
}

proc um {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

# MACROS AND HALOS
set core [$block getCoreArea]
set core_box [list [um [$core xMin]] [um [$core yMin]] [um [$core xMax]] [um [$core yMax]]]
set ::spare_blocked {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set halo [$inst getHalo]
  set margins {0 0 0 0}
  if {$halo ne "NULL"} {
    set margins [list [$halo xMin] [$halo yMin] [$halo xMax] [$halo yMax]]
  }
  lassign $margins left bottom right top
  lappend ::spare_blocked [list [um [expr {[$box xMin] - $left}]] [um [expr {[$box yMin] - $bottom}]] \
    [um [expr {[$box xMax] + $right}]] [um [expr {[$box yMax] + $top}]]]
}

# A group takes about 40 um of three rows around its point, so points keep 20 um from the core's
# side edges, two rows from its top and bottom and 8 um above or below a halo.
set ::spare_room [list [expr {[lindex $core_box 0] + 20}] [expr {[lindex $core_box 1] + 2 * $row_height}] \
  [expr {[lindex $core_box 2] - 20}] [expr {[lindex $core_box 3] - 2 * $row_height}]]

proc is_free {x y} {
  lassign $::spare_room left bottom right top
  if {$x < $left || $x > $right || $y < $bottom || $y > $top} {
    return 0
  }
  foreach box $::spare_blocked {
    lassign $box x0 y0 x1 y1
    if {$x > $x0 - 20 && $x < $x1 + 20 && $y > $y0 - 8 && $y < $y1 + 8} {
      return 0
    }
  }
  return 1
}

# The nearest free point within reach: the point itself, or its projection just outside the edge
# or corner of a blocked box, which covers macros stacked against each other.
proc free_point {x y reach} {
  if {[is_free $x $y]} {
    return [list $x $y]
  }
  set candidates {}
  foreach box $::spare_blocked {
    lassign $box x0 y0 x1 y1
    set xs [list $x [expr {$x0 - 21}] [expr {$x1 + 21}]]
    set ys [list $y [expr {$y0 - 9}] [expr {$y1 + 9}]]
    foreach cx $xs {
      foreach cy $ys {
        lappend candidates [list $cx $cy]
      }
    }
  }
  lassign $::spare_room left bottom right top
  lappend candidates [list $left $y] [list $right $y] [list $x $bottom] [list $x $top]
  set best {}
  set best_distance $reach
  foreach candidate $candidates {
    lassign $candidate cx cy
    set distance [expr {hypot($cx - $x, $cy - $y)}]
    if {$distance <= $best_distance && [is_free $cx $cy]} {
      set best $candidate
      set best_distance $distance
    }
  }
  return $best
}

# DENSE REGIONS
# Each region is the box of the middle 90% of its cells' centres in x and in y, so that a few
# cells placed far from their unit do not stretch it. The box is then widened by half the dense
# pitch on each side, within the core, because the tracker's dose logic lies at its east and south
# edges and needs a row of dense groups beyond them.
proc quantile {values fraction} {
  set sorted [lsort -real $values]
  return [lindex $sorted [expr {int($fraction * ([llength $sorted] - 1))}]]
}

set region_patterns [dict create tracker {^u_tracker/} packet {^u_packet/}]
set regions [dict create]
dict for {region pattern} $region_patterns {
  set xs {}
  set ys {}
  foreach inst [$block getInsts] {
    if {![regexp $pattern [$inst getName]] || [[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    lappend xs [um [expr {([$box xMin] + [$box xMax]) / 2}]]
    lappend ys [um [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  if {[llength $xs] < 10} {
    utl::error FLW 911 "spares: only [llength $xs] cells match the $region region's pattern $pattern"
  }
  set margin [expr {$dense_pitch / 2.0}]
  dict set regions $region [list [expr {max([lindex $core_box 0], [quantile $xs 0.05] - $margin)}] \
    [expr {max([lindex $core_box 1], [quantile $ys 0.05] - $margin)}] \
    [expr {min([lindex $core_box 2], [quantile $xs 0.95] + $margin)}] \
    [expr {min([lindex $core_box 3], [quantile $ys 0.95] + $margin)}]]
  puts [format "spares: %s region %.0f %.0f %.0f %.0f um, %d cells" $region {*}[dict get $regions $region] [llength $xs]]
}

proc in_region {x y regions} {
  dict for {region box} $regions {
    lassign $box x0 y0 x1 y1
    if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
      return 1
    }
  }
  return 0
}

# GRID
# Lattices are centred on their box. A dense point may go up to one and a half pitches to reach
# a free site, so that the dense groups line the macros' halos where the units' nets cross them.
# The base lattice spans its box exactly, at a step a little under the pitch. At the full pitch its
# top row stood 114 um inside the core and left packet registers at the north pins up to 123 um
# from a group.
proc lattice {box step {fit 0}} {
  lassign $box x0 y0 x1 y1
  if {$fit} {
    set columns [expr {int(ceil(($x1 - $x0) / $step)) + 1}]
    set rows [expr {int(ceil(($y1 - $y0) / $step)) + 1}]
  } else {
    set columns [expr {int(($x1 - $x0) / $step) + 1}]
    set rows [expr {int(($y1 - $y0) / $step) + 1}]
  }
  set step_x [expr {$fit ? ($x1 - $x0) / ($columns - 1) : $step}]
  set step_y [expr {$fit ? ($y1 - $y0) / ($rows - 1) : $step}]
  set left [expr {$x0 + ($x1 - $x0 - ($columns - 1) * $step_x) / 2.0}]
  set bottom [expr {$y0 + ($y1 - $y0 - ($rows - 1) * $step_y) / 2.0}]
  set points {}
  for {set i 0} {$i < $columns} {incr i} {
    for {set j 0} {$j < $rows} {incr j} {
      lappend points [list [expr {$left + $i * $step_x}] [expr {$bottom + $j * $step_y}]]
    }
  }
  return $points
}

set points {}
lassign $core_box core_left core_bottom core_right core_top
foreach point [lattice [list [expr {$core_left + $pitch / 2.0}] [expr {$core_bottom + $pitch / 2.0}] \
    [expr {$core_right - $pitch / 2.0}] [expr {$core_top - $pitch / 2.0}]] $pitch 1] {
  lassign $point x y
  if {[in_region $x $y $regions]} {
    continue
  }
  set free [free_point $x $y [expr {$pitch / 2.0}]]
  if {[llength $free]} {
    lappend points [list base {*}$free]
  }
}
dict for {region box} $regions {
  foreach point [lattice $box $dense_pitch] {
    set free [free_point {*}$point [expr {1.5 * $dense_pitch}]]
    if {[llength $free]} {
      lappend points [list dense {*}$free]
    }
  }
}

# Regions overlap, and points pushed out of a halo meet on its edge, so a point closer than half
# the dense pitch to one already taken is dropped. The halo edges of the history and plan macros
# then carry groups about every 35 um, where release 1.2's changed cones wanted their cells.
set groups {}
foreach point $points {
  lassign $point kind x y
  set taken 0
  foreach group $groups {
    if {hypot([lindex $group 1] - $x, [lindex $group 2] - $y) < $dense_pitch / 2.0} {
      set taken 1
      break
    }
  }
  if {!$taken} {
    lappend groups $point
  }
}

# LEGAL DESIGN
# The design is legalized first, as the flow's own step would do it, and the spares then take the
# sites it leaves free, so that no cell of the design moves for them. The flow's own step after
# this hook finds nothing left to move.
set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement

# GROUPS
# Every input is tied low but the flop's reset, which is tied high and leaves the group a logic 1
# for an ECO. One tie cell serves at most eight pins, the kit's fanout limit, and a new one starts
# when it is full. The flop's clock is tied low too: as sinks of the tree, the spare flops widened
# the spread of the leaves they joined and cost clock power. An ECO that uses one connects its clock
# to the nearest leaf. It stays off the scan chains, which skip spare names, because the chain links
# to 311 spare flops took the scan wiring from 3.98% to 4.25% of the signal wire. Outputs are open,
# and every spare is marked do-not-touch.
set count_by_kind [dict create base 0 dense 0]

proc tie {term level prefix x y} {
  upvar ties ties loads loads
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  if {![llength [dict get $ties $level]] || [dict get $loads $level] >= $::spare_tie_fanout} {
    # The net must not share the cell's name, which the written netlist cannot hold twice.
    set number [llength [dict get $ties $level]]
    set cell [dict get {low tielo high tiehi} $level]
    set tie [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_$cell] "${prefix}_${cell}_$number"]
    set net [odb::dbNet_create $block "${prefix}_${level}_$number"]
    [$tie findITerm [dict get {low L_LO high L_HI} $level]] connect $net
    $tie setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $tie setPlacementStatus PLACED
    $tie setDoNotTouch 1
    dict lappend ties $level $net
    dict set loads $level 0
  }
  $term connect [lindex [dict get $ties $level] end]
  dict incr loads $level
}
set ::spare_tie_fanout $tie_fanout

foreach group $groups {
  lassign $group kind x y
  set prefix [format "spare_%d_%d" [expr {round($x)}] [expr {round($y)}]]
  set ties [dict create low {} high {}]
  set loads [dict create low 0 high 0]
  dict incr count_by_kind $kind
  set members [expr {$kind eq "dense" ? $dense_group : $base_group}]

  # Cells go side by side in rows of about 40 um centred on the point, and the placer then moves
  # them onto the nearest free sites.
  set cursor_x [expr {$x - 20}]
  set cursor_y [expr {$y - $row_height}]
  foreach {master_name number} $members {
    set master [$db findMaster $master_name]
    set width [um [$master getWidth]]
    regsub {^sg13g2_} $master_name {} cell_kind
    for {set n 0} {$n < $number} {incr n} {
      set inst [odb::dbInst_create $block $master "${prefix}_${cell_kind}_$n"]
      $inst setLocation [expr {round($cursor_x * $dbu)}] [expr {round($cursor_y * $dbu)}]
      $inst setPlacementStatus PLACED
      set cursor_x [expr {$cursor_x + $width}]
      if {$cursor_x > $x + 20} {
        set cursor_x [expr {$x - 20}]
        set cursor_y [expr {$cursor_y + $row_height}]
      }

      foreach term [$inst getITerms] {
        set pin [[$term getMTerm] getName]
        if {![$term isInputSignal]} {
          continue
        }
        tie $term [expr {$pin eq "RESET_B" ? "high" : "low"}] $prefix $x $y
      }
      $inst setDoNotTouch 1
    }
  }
}
global_connect

# SPARES ON FREE SITES
# Every other cell is locked while the spares are legalized, and released after.
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && ![string match spare_* [$inst getName]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

set spare_insts {}
set spare_flops 0
set spare_area 0.0
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} {
    set master [$inst getMaster]
    lappend spare_insts $inst
    incr spare_flops [string match sg13g2_sdf* [$master getName]]
    set spare_area [expr {$spare_area + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
}

puts [format "spares: %d groups (%d base at %g um, %d dense at %g um), %d cells with %d flops, %.0f um2" \
  [llength $groups] [dict get $count_by_kind base] $pitch [dict get $count_by_kind dense] $dense_pitch \
  [llength $spare_insts] $spare_flops $spare_area]
