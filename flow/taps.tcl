# Sourced after the grid is built

# SUPPLY TAPS
# Five taps per net are the block's only supply pins: VDD at 1/6, 1/2 and 5/6 of the width on the
# north edge and at 1/3 and 2/3 on the south edge, VSS the other way round. Each tap is a TopMetal2
# bar from the die edge to the outermost TopMetal2 strap of its net.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die_width [[$block getDieArea] xMax]
set die_height [[$block getDieArea] yMax]
set core_left [[$block getCoreArea] xMin]
set top_layer [[ord::get_db_tech] findLayer TopMetal2]
set tap_width [expr {10 * $dbu}]
set gap [expr {10 * $dbu}]
set taps {
  VDD north 1 6  VDD north 1 2  VDD north 5 6  VDD south 1 3  VDD south 2 3
  VSS south 1 6  VSS south 1 2  VSS south 5 6  VSS north 1 3  VSS north 2 3
}

# TopMetal2 straps of a net, as boxes that are no vias.
proc top_straps {net layer} {
  set straps {}
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if {[$box getTechLayer] eq $layer && ![$box isVia]} {
        lappend straps $box
      }
    }
  }
  return $straps
}

foreach net_name {VDD VSS} {
  set term [$block findBTerm $net_name]
  if {$term ne "NULL"} {
    foreach pin [$term getBPins] {
      odb::dbBPin_destroy $pin
    }
  }
}

foreach {net_name edge numerator denominator} $taps {
  set net [$block findNet $net_name]
  set other [$block findNet [expr {$net_name eq "VDD" ? "VSS" : "VDD"}]]

  # The bar stands midway between two TopMetal1 straps, which lie 50 um apart from the core's
  # west edge on, so that no via of the other net falls under it.
  set step [expr {50 * $dbu}]
  set x [expr {$die_width * $numerator / $denominator}]
  set x [expr {$core_left + round(double($x - $core_left) / $step) * $step}]
  set left [expr {$x - $tap_width / 2}]
  set right [expr {$x + $tap_width / 2}]

  set low 0
  set high $die_height
  foreach box [top_straps $net $top_layer] {
    if {$edge eq "north" && [$box yMin] > $low} {
      set low [$box yMin]
    }
    if {$edge eq "south" && [$box yMax] < $high} {
      set high [$box yMax]
    }
  }
  if {$edge eq "north"} {
    set high $die_height
  } else {
    set low 0
  }
  set wire [odb::dbSWire_create $net ROUTED]
  odb::dbSBox_create $wire $top_layer $left $low $right $high STRIPE

  # Straps of the other net that the bar crosses are opened around it. Both pieces stay joined to
  # the TopMetal1 straps below.
  foreach box [top_straps $other $top_layer] {
    if {[$box yMax] <= $low || [$box yMin] >= $high || [$box xMax] <= $left || [$box xMin] >= $right} {
      continue
    }
    set owner [$box getBoxOwner]
    lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] box_left box_bottom box_right box_top
    odb::dbSBox_destroy $box
    odb::dbSBox_create $owner $top_layer $box_left $box_bottom [expr {$left - $gap}] $box_top STRIPE
    odb::dbSBox_create $owner $top_layer [expr {$right + $gap}] $box_bottom $box_right $box_top STRIPE
  }

  set term [$block findBTerm $net_name]
  if {$term eq "NULL"} {
    set term [odb::dbBTerm_create $net $net_name]
    $term setIoType INOUT
    $term setSigType [$net getSigType]
  }
  set pin [odb::dbBPin_create $term]
  set pin_bottom [expr {$edge eq "north" ? $die_height - $tap_width : 0}]
  odb::dbBox_create $pin $top_layer $left $pin_bottom $right [expr {$pin_bottom + $tap_width}]
  $pin setPlacementStatus FIRM
  puts [format "supply tap %s %s at x %.2f um" $net_name $edge [expr {$x / double($dbu)}]]
}
