# Sourced before the macro placer: places all 17 macros, fixed, so that the placer has none left

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]
set core_middle [expr {($core_bottom + $core_top) / 2.0}]
set halo $::env(BSM_MACRO_HALO)
set gap 40.0

# MACROS BY ROLE
# Calibration tables and frame buffers are taken in the order of their instance names, which is
# stream order and plane order in the RTL.
set calibration {}
set frame_buffers {}
set plan {}
set fit_history {}
set dose_history {}
set names {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    lappend names [$inst getName]
  }
}
foreach name [lsort -dictionary $names] {
  set inst [$block findInst $name]
  switch -glob -- [[$inst getMaster] getName] {
    RM_IHPSG13_1P_256x32* { lappend calibration $inst }
    RM_IHPSG13_1P_256x48* { lappend frame_buffers $inst }
    RM_IHPSG13_1P_512x64* {
      switch -glob -- $name {
        *plan* { set plan $inst }
        *fit* { set fit_history $inst }
        *dose* { set dose_history $inst }
      }
    }
  }
}
set buffers_per_plane [expr {[llength $frame_buffers] / 4}]

proc macro_size {inst} {
  set master [$inst getMaster]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]]
}

lassign [macro_size [lindex $calibration 0]] cal_width cal_height
lassign [macro_size [lindex $frame_buffers 0]] buffer_width buffer_height
lassign [macro_size $plan] large_width large_height

# EAST COLUMN
# The 512x64 macros set its width. The pad planes' calibration macros stand side by side with a
# channel.
set pair_width [expr {2 * $cal_width + $gap}]
set east_width [expr {max($large_width, $pair_width)}]
set east_left [expr {$core_right - $east_width}]
set large_left [expr {$core_right - $large_width}]
set pair_left [expr {$core_right - $pair_width}]

# PLANE ROWS
# Rows from north to south: plane 0 faces down, plane 1 up, plane 2 down, plane 3 up. Planes 1 and
# 2 stand back to back in the middle of the core.
set row_bottom [list [expr {$core_top - $buffer_height}] $core_middle \
  [expr {$core_middle - $buffer_height}] $core_bottom]
set row_orientation {R0 MX R0 MX}

set placements {}
for {set plane 0} {$plane < 4} {incr plane} {
  set x $core_left
  set y [lindex $row_bottom $plane]
  set orientation [lindex $row_orientation $plane]
  for {set m 0} {$m < $buffers_per_plane} {incr m} {
    set inst [lindex $frame_buffers [expr {$plane * $buffers_per_plane + $m}]]
    lappend placements [list $inst $x $y $orientation]
    set x [expr {$x + $buffer_width + $gap}]
  }
}

# CALIBRATION TABLES OF THE STRIP PLANES
# Each stands at the west edge, where its stream enters, and faces its plane's frame buffers across
# a strip that holds the correction, so that a stream runs from its port through the correction
# into its buffers without crossing the die. In the plane rows the tables would stretch the centre
# double row over two thirds of the core width, and global routing found the 50 to 120 um channel
# left beside it far too narrow for the north-south wires.
# The strip is 100 um, so that the rows under a table hold most of its correction (0.043 mm2 with
# scan flops) at the placement density.
set strip 100.0
for {set plane 0} {$plane < 4} {incr plane} {
  set y [lindex $row_bottom $plane]
  if {[lindex $row_orientation $plane] eq "R0"} {
    set y [expr {$y - 2 * $halo - $strip - $cal_height}]
    set orientation MX
  } else {
    set y [expr {$y + $buffer_height + 2 * $halo + $strip}]
    set orientation R0
  }
  lappend placements [list [lindex $calibration $plane] $core_left $y $orientation]
}

# East column from north to south: packet and result logic, the plan facing down to the tracker,
# the two history macros back to back, the dose and the pad corrections above the pads'
# calibration pair, and BIST and TAP logic along the south edge. Logic bands share the height left
# by the macros.
set column {band plan band fit dose band cal45 band}
set macro_height 0.0
set bands 0
foreach item $column {
  switch -glob -- $item {
    band { incr bands }
    cal* { set macro_height [expr {$macro_height + $cal_height}] }
    default { set macro_height [expr {$macro_height + $large_height}] }
  }
}
set band_height [expr {($core_top - $core_bottom - $macro_height) / $bands}]
set band_height [expr {floor($band_height / 3.78) * 3.78}]

set y $core_top
foreach item $column {
  switch -- $item {
    band {
      set y [expr {$y - $band_height}]
    }
    plan {
      set y [expr {$y - $large_height}]
      lappend placements [list $plan $large_left $y R0]
    }
    fit {
      set y [expr {$y - $large_height}]
      lappend placements [list $fit_history $large_left $y MX]
    }
    dose {
      set y [expr {$y - $large_height}]
      lappend placements [list $dose_history $large_left $y R0]
    }
    cal45 {
      set y [expr {$y - $cal_height}]
      lappend placements [list [lindex $calibration 4] $pair_left $y MX]
      lappend placements [list [lindex $calibration 5] [expr {$pair_left + $cal_width + $gap}] $y MX]
    }
  }
}

# PLACE, FIX AND HALO
# Halos are 40 um on the pin edge (south for R0, north for MX) and narrow on the other edges.
set side_halo 10.0
foreach placement $placements {
  lassign $placement inst x y orientation
  set x [expr {$core_left + floor(($x - $core_left) / 0.48 + 1e-6) * 0.48}]
  set y [expr {round($y / 0.01) * 0.01}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
  set side [expr {round($side_halo * $dbu)}]
  set pin_edge [expr {round($halo * $dbu)}]
  if {$orientation eq "R0"} {
    odb::dbBox_create $inst $side $pin_edge $side 0
  } else {
    odb::dbBox_create $inst $side 0 $side $pin_edge
  }
  puts [format "macro %-50s %-8s at %9.2f %9.2f" [$inst getName] $orientation $x $y]
}

# KEEP-OUTS
# Rows are cut back to the halos, and on the pin edge 5 um beyond. The placers then keep cells
# out of the halos, and the grid puts no via stacks on rails next to the macros' Metal2 pins,
# which would shut those pins in. cut_rows clears only the rows under a macro, so the rows are cut
# here.
set keepouts {}
set side [expr {round($side_halo * $dbu)}]
set pin_edge [expr {round(($halo + 5.0) * $dbu)}]
foreach placement $placements {
  lassign $placement inst x y orientation
  set box [$inst getBBox]
  if {$orientation eq "R0"} {
    lappend keepouts [list [expr {[$box xMin] - $side}] [expr {[$box yMin] - $pin_edge}] \
      [expr {[$box xMax] + $side}] [$box yMax]]
  } else {
    lappend keepouts [list [expr {[$box xMin] - $side}] [$box yMin] \
      [expr {[$box xMax] + $side}] [expr {[$box yMax] + $pin_edge}]]
  }
}

foreach row [$block getRows] {
  set box [$row getBBox]
  set pieces [list [list [$box xMin] [$box xMax]]]
  foreach keepout $keepouts {
    lassign $keepout left bottom right top
    if {$bottom >= [$box yMax] || $top <= [$box yMin]} {
      continue
    }
    set cut {}
    foreach piece $pieces {
      lassign $piece start end
      if {$right <= $start || $left >= $end} {
        lappend cut $piece
        continue
      }
      if {$left > $start} {
        lappend cut [list $start $left]
      }
      if {$right < $end} {
        lappend cut [list $right $end]
      }
    }
    set pieces $cut
  }
  if {[llength $pieces] == 1 && $pieces eq [list [list [$box xMin] [$box xMax]]]} {
    continue
  }
  set site [$row getSite]
  set site_width [$site getWidth]
  set origin [$box xMin]
  set name [$row getName]
  set orient [$row getOrient]
  set row_y [$box yMin]
  odb::dbRow_destroy $row
  set index 0
  foreach piece $pieces {
    lassign $piece start end
    set start [expr {$origin + (($start - $origin + $site_width - 1) / $site_width) * $site_width}]
    set sites [expr {($end - $start) / $site_width}]
    if {$sites > 0} {
      odb::dbRow_create $block ${name}_$index $site $start $row_y $orient HORIZONTAL $sites $site_width
      incr index
    }
  }
}
