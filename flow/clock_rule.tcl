# Clock wire rule (plan, Release 3.0, Clock slew): a clock net's wire may not be longer than its
# driver can take at the slow corner within 0.22 ns of slew at its loads. The lengths in
# BSM_CLOCK_WIRE_LIMITS come from the extracted, filled layout of release 3.0's first run (runs record
# of the clock slew rule). A net is priced by a rectilinear spanning tree over its pins, where an edge
# that must cross a macro from below to above runs round its nearer side: over the macros only Metal5
# is free, and it runs across. A net over its driver's length gets the smallest buffer that takes it,
# and a clock gate's output net gets a buffer of that size beside the gate.
# Sourced by the tree hooks and after global routing, where repair and legalization have moved the
# registers under the leaves; clock_rule_apply returns the number of nets changed, and leaves out the
# nets named in its second argument, such as those whose trees are not built yet.

proc clock_rule_limits {} {
  set limits [dict create]
  foreach {master length} $::env(BSM_CLOCK_WIRE_LIMITS) {
    dict set limits $master $length
  }
  return $limits
}

proc clock_rule_macros {} {
  set boxes {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  return $boxes
}

# Extra length of an edge between two points that has to pass a macro vertically.
proc clock_rule_detour {x0 y0 x1 y1 macros} {
  set low_x [expr {min($x0, $x1)}]
  set high_x [expr {max($x0, $x1)}]
  set low_y [expr {min($y0, $y1)}]
  set high_y [expr {max($y0, $y1)}]
  set detour 0
  foreach box $macros {
    lassign $box mx0 my0 mx1 my1
    if {$low_y <= $my0 && $high_y >= $my1 && $low_x >= $mx0 && $high_x <= $mx1} {
      set detour [expr {max($detour, 2 * min($low_x - $mx0, $mx1 - $high_x))}]
    }
  }
  return $detour
}

# Estimated wire of a net in um.
proc clock_rule_length {net macros} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set points {}
  foreach iterm [$net getITerms] {
    set box [[$iterm getInst] getBBox]
    lappend points [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  if {[llength $points] < 2} {
    return 0.0
  }
  set total 0
  set tree [list [lindex $points 0]]
  set rest [lrange $points 1 end]
  while {[llength $rest]} {
    set best Inf
    set best_index 0
    set best_node {}
    set index 0
    foreach point $rest {
      lassign $point x y
      foreach node $tree {
        lassign $node nx ny
        set span [expr {abs($x - $nx) + abs($y - $ny)}]
        if {$span < $best} {
          set best $span
          set best_index $index
          set best_node $node
        }
      }
      incr index
    }
    lassign [lindex $rest $best_index] x y
    lassign $best_node nx ny
    set total [expr {$total + $best + [clock_rule_detour $x $y $nx $ny $macros]}]
    lappend tree [lindex $rest $best_index]
    set rest [lreplace $rest $best_index $best_index]
  }
  return [expr {$total / double($dbu)}]
}

proc clock_rule_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# Smallest buffer whose length covers the wire, or the largest one.
proc clock_rule_buffer {length limits} {
  set chosen ""
  foreach master {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} {
    set chosen $master
    if {[dict get $limits $master] >= $length} {
      break
    }
  }
  return $chosen
}

proc clock_rule_apply {label {skip {}}} {
  set block [ord::get_db_block]
  set limits [clock_rule_limits]
  set macros [clock_rule_macros]
  set resized 0
  set inserted 0
  set beyond {}
  set nets {}
  foreach net [$block getNets] {
    if {[$net getSigType] eq "CLOCK"} {
      lappend nets $net
    }
  }
  foreach net $nets {
    if {[$net getName] in $skip} {
      continue
    }
    set driver [clock_rule_driver $net]
    if {$driver eq "NULL"} {
      continue
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {![dict exists $limits $master]} {
      continue
    }
    set length [clock_rule_length $net $macros]
    if {$length <= [dict get $limits $master]} {
      continue
    }
    set buffer [clock_rule_buffer $length $limits]
    if {[dict get $limits $buffer] < $length} {
      lappend beyond [format "%s %.0f um" [$net getName] $length]
    }
    if {[string match sg13g2_buf_* $master]} {
      if {$buffer ne $master && [dict get $limits $buffer] > [dict get $limits $master]} {
        replace_cell [get_cells [$inst getName]] $buffer
        # A tree cell held in place must move to make room for its larger self.
        if {[$inst getPlacementStatus] eq "FIRM"} {
          $inst setPlacementStatus PLACED
        }
        incr resized
      }
    } else {
      set loads {}
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
          lappend loads [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
        }
      }
      set box [$inst getBBox]
      set dbu [$block getDbUnitsPerMicron]
      set name [string map {\\ "" / _ . _ [ _ ] _} [$inst getName]]_wire
      insert_buffer -buffer_cell $buffer -load_pins $loads \
        -location [list [expr {[$box xMax] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]] \
        -buffer_name $name -net_name $name
      incr inserted
    }
  }
  puts "clock rule $label: [llength $nets] clock nets, $resized drivers resized, $inserted buffers after gates"
  foreach item $beyond {
    puts "clock rule $label: beyond the largest buffer: $item"
  }
  return [expr {$resized + $inserted}]
}
