# Table of the clock network's nets on a routed layout, for the clock slew rule (plan, Release 3.0,
# Clock slew): each net's driver and its size, loads, routed wire length, the share of that wire over
# macros, and the worst slew at its loads, at one corner with the layout's extraction.
# Environment: DATABASE, SPEF, CORNER, MODE (default func), TABLE (output).
source [file join [file dirname [info script]] corner_liberty.tcl]
read_db $::env(DATABASE)
set mode [expr {[info exists ::env(MODE)] ? $::env(MODE) : "func"}]
set ::clock_tree_built 1
read_sdc constraints/bsm_$mode.sdc
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
read_spef $::env(SPEF)

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros [$inst getBBox]
  }
}

# Length of a net's routed wire, and the part of it whose segments run over a macro.
proc segments {net} {
  global macros dbu
  set decoder [odb::dbWireDecoder]
  set wire [$net getWire]
  set total 0.0
  set over 0.0
  if {$wire eq "NULL"} {
    return {0 0}
  }
  $decoder begin $wire
  set last {}
  while {1} {
    set op [$decoder next]
    if {$op == $odb::dbWireDecoder_END_DECODE} {
      break
    }
    if {$op == $odb::dbWireDecoder_PATH || $op == $odb::dbWireDecoder_JUNCTION || $op == $odb::dbWireDecoder_SHORT \
        || $op == $odb::dbWireDecoder_VWIRE} {
      set last {}
    }
    if {$op == $odb::dbWireDecoder_POINT || $op == $odb::dbWireDecoder_POINT_EXT} {
      set point [$decoder getPoint]
      if {[llength $last]} {
        lassign $last x0 y0
        lassign $point x1 y1
        set length [expr {(abs($x1 - $x0) + abs($y1 - $y0)) / $dbu}]
        set total [expr {$total + $length}]
        set mx [expr {($x0 + $x1) / 2}]
        set my [expr {($y0 + $y1) / 2}]
        foreach box $macros {
          if {$mx >= [$box xMin] && $mx <= [$box xMax] && $my >= [$box yMin] && $my <= [$box yMax]} {
            set over [expr {$over + $length}]
            break
          }
        }
      }
      set last [lrange $point 0 1]
    }
  }
  return [list $total $over]
}

# Rectilinear spanning tree over the pins' instance centres, the estimate that the tree step has.
proc spanning_length {net} {
  global dbu
  set points {}
  foreach iterm [$net getITerms] {
    set box [[$iterm getInst] getBBox]
    lappend points [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
  }
  set total 0.0
  set tree [list [lindex $points 0]]
  set rest [lrange $points 1 end]
  while {[llength $rest]} {
    set best Inf
    set best_index 0
    set index 0
    foreach point $rest {
      lassign $point x y
      foreach node $tree {
        lassign $node nx ny
        set span [expr {abs($x - $nx) + abs($y - $ny)}]
        if {$span < $best} {
          set best $span
          set best_index $index
        }
      }
      incr index
    }
    set total [expr {$total + $best}]
    lappend tree [lindex $rest $best_index]
    set rest [lreplace $rest $best_index $best_index]
  }
  return $total
}

set table [open $::env(TABLE) w]
puts $table "net\tdriver\tmaster\tloads\twire_um\tover_macros_um\tdriver_slew_ns\tworst_load_slew_ns\tworst_load\tspanning_um"
set seen [dict create]
foreach clock [all_clocks] {
  if {[get_property $clock is_virtual]} {
    continue
  }
  foreach pin [get_fanout -from [get_property $clock sources] -flat] {
    if {[get_property $pin direction] ne "output"} {
      continue
    }
    set net [get_nets -of_objects $pin]
    if {$net eq "" || [dict exists $seen [get_full_name $net]]} {
      continue
    }
    dict set seen [get_full_name $net] 1
    set worst 0.0
    set worst_pin ""
    set loads 0
    foreach load [get_pins -of_objects $net -filter "direction == input"] {
      incr loads
      set slew [expr {max([get_property $load slew_max_rise], [get_property $load slew_max_fall])}]
      if {$slew > $worst} {
        set worst $slew
        set worst_pin [get_full_name $load]
      }
    }
    set driver_slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
    set db_net [$block findNet [get_full_name $net]]
    lassign [segments $db_net] total over
    puts $table [format "%s\t%s\t%s\t%d\t%.1f\t%.1f\t%.4f\t%.4f\t%s\t%.1f" [get_full_name $net] [get_full_name $pin] \
      [get_property [get_property $pin instance] ref_name] $loads $total $over $driver_slew $worst $worst_pin \
      [spanning_length $db_net]]
  }
}
close $table
puts "clock nets: [dict size $seen] nets written to $::env(TABLE)"
