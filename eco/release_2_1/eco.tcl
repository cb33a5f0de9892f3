# Metal-only ECO on a routed database: the edits of ECO_EDITS take spare cells into the logic and move
# pins between nets, and only the nets that they touch are routed again. No cell is added, removed,
# moved or resized, and the end fails if one was.
# Environment: ECO_START (routed database), ECO_EDITS, ECO_OUT (database written), ECO_REPORTS, THREADS.

set script_dir [file dirname [file normalize [info script]]]
read_db $::env(ECO_START)
set_thread_count $::env(THREADS)
source $script_dir/fastroute.tcl

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set reports $::env(ECO_REPORTS)
file mkdir $reports
set ::touched [dict create]
set ::used [dict create]
set ::spare_of [dict create]
set ::moves {}

proc touch {net} {
  if {$net ne "NULL"} {
    dict set ::touched [$net getName] 1
  }
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc um {value} {
  return [format %.1f [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]]
}

# START
set ::start_places [dict create]
foreach inst [$block getInsts] {
  dict set ::start_places [$inst getName] [list {*}[$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
}

proc changed_cells {} {
  set changed {}
  set block [ord::get_db_block]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $::start_places $name] || [dict get $::start_places $name] ne [list {*}[$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]} {
      lappend changed $name
    }
  }
  if {[llength [$block getInsts]] != [dict size $::start_places]} {
    lappend changed "cell count [llength [$block getInsts]] against [dict size $::start_places]"
  }
  return $changed
}

# SPARES
# A spare is named spare_<x>_<y>_<cell>_<n>; each group keeps one tie-high and its tie-low cells.
set ::spares {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[regexp {^spare_\d+_\d+_(.+)_\d+$} $name -> kind] && ![string match tie* $kind]} {
    lappend ::spares [list $name $kind]
  }
}
puts "eco: [llength $::spares] spare logic cells"

proc find_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    utl::error FLW 930 "eco: no instance $name"
  }
  return $inst
}

proc anchor_point {anchor} {
  if {[dict exists $::spare_of $anchor]} {
    return [centre [find_inst [dict get $::spare_of $anchor]]]
  }
  return [centre [find_inst $anchor]]
}

# spare KEY KIND ANCHOR ?INSTANCE?: the unused spare of KIND (cell name without sg13g2_) nearest to
# ANCHOR, an instance or an earlier KEY, or the named spare.
proc spare {key kind anchor {chosen ""}} {
  set here [anchor_point $anchor]
  if {$chosen eq ""} {
    set best ""
    foreach entry $::spares {
      lassign $entry name spare_kind
      if {$spare_kind ne $kind || [dict exists $::used $name]} {
        continue
      }
      set gap [distance $here [centre [find_inst $name]]]
      if {$best eq "" || $gap < $best_gap} {
        set best $name
        set best_gap $gap
      }
    }
    if {$best eq ""} {
      utl::error FLW 931 "eco: no unused spare $kind for $key"
    }
    set chosen $best
  } elseif {[dict exists $::used $chosen]} {
    utl::error FLW 932 "eco: spare $chosen taken twice"
  }
  dict set ::used $chosen $key
  dict set ::spare_of $key $chosen
  return $chosen
}

proc net_named {name {type SIGNAL}} {
  set block [ord::get_db_block]
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    if {![string match eco_* $name]} {
      utl::error FLW 933 "eco: no net $name"
    }
    set net [odb::dbNet_create $block $name]
    $net setSigType $type
  }
  return $net
}

# Spares and some tree cells are dont_touch, which also blocks a change of their pins.
proc reconnect {iterm net} {
  set inst [$iterm getInst]
  set held [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  touch [$iterm getNet]
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
  touch $net
  $inst setDoNotTouch $held
}

# wire KEY PIN NET: a pin of a spare onto NET, an existing net or a new one named eco_*.
proc wire {key pin net_name {type SIGNAL}} {
  set inst [find_inst [dict get $::spare_of $key]]
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    utl::error FLW 934 "eco: [$inst getName] has no pin $pin"
  }
  reconnect $iterm [net_named $net_name $type]
}

# move INSTANCE PIN NET: a pin of a design cell onto another net.
proc move {name pin net_name} {
  set iterm [[find_inst $name] findITerm $pin]
  set from [expr {[$iterm getNet] eq "NULL" ? "-" : [[$iterm getNet] getName]}]
  reconnect $iterm [net_named $net_name]
  lappend ::moves [list $name $pin $from $net_name]
}

# reroute NET: a net routed again with no change of its pins.
proc reroute {net_name} {
  touch [net_named $net_name]
}

# CLOCK LEAVES
# A leaf of the free clk tree is a net driven by a tree buffer whose path up to the clk port passes
# no clock gate and whose loads are all flops. Leaves that also clock gates or macros run early by
# design, by the depth of the gated subtrees or the macros' advance. A buf_1 leaf is sized for the
# flops beside it, and a spare flop tens of um away took its sinks over sign-off's 150 ps at the
# typical corner, so only leaves of buf_2 and stronger take spare flops.
proc free_clock {net} {
  while {$net ne "NULL"} {
    if {[llength [$net getBTerms]]} {
      return [expr {[[lindex [$net getBTerms] 0] getName] eq "clk"}]
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL" || ![string match sg13g2_buf_* [[$driver getMaster] getName]]} {
      return 0
    }
    set net [[$driver findITerm A] getNet]
  }
  return 0
}

set ::leaves {}
foreach inst [$block getInsts] {
  if {![string match clkbuf_leaf_* [$inst getName]]} {
    continue
  }
  set output [$inst findITerm X]
  if {$output eq "NULL"} {
    continue
  }
  set net [$output getNet]
  if {$net eq "NULL" || ![free_clock $net]} {
    continue
  }
  set flops_only 1
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && ![string match sg13g2_sdf* [[[$iterm getInst] getMaster] getName]]} {
      set flops_only 0
    }
  }
  if {$flops_only && [[$inst getMaster] getName] ne "sg13g2_buf_1"} {
    lappend ::leaves [list $inst $net]
  }
}
puts "eco: [llength $::leaves] leaves of the free clk tree"

# clock KEY ?WITH? ?ROOM?: the flop's clock pin onto the nearest free leaf that keeps ROOM pins free
# under the fanout limit of 8 for itself and flops to come, or onto the leaf of the flop WITH, so
# that a short path between the two sees no skew.
proc clock {key {with ""} {room 1}} {
  set inst [find_inst [dict get $::spare_of $key]]
  if {$with ne ""} {
    set leaf [[[find_inst [dict get $::spare_of $with]] findITerm CLK] getNet]
    if {[llength [$leaf getITerms]] - 1 >= 8} {
      utl::error FLW 938 "eco: the leaf of $with has no room for $key"
    }
    reconnect [$inst findITerm CLK] $leaf
    return
  }
  set here [centre $inst]
  set best ""
  foreach entry $::leaves {
    lassign $entry buffer net
    if {[llength [$net getITerms]] - 1 + $room > 8} {
      continue
    }
    set gap [distance $here [centre $buffer]]
    if {$best eq "" || $gap < $best_gap} {
      set best $net
      set best_gap $gap
    }
  }
  if {$best eq ""} {
    utl::error FLW 935 "eco: no free leaf with room for $key"
  }
  reconnect [$inst findITerm CLK] $best
}

source $::env(ECO_EDITS)

# TIE NETS
# A tie net that lost all its loads keeps its tie cell, which then drives nothing, as on an unused
# spare output.
set ties_emptied 0
foreach name [dict keys $::touched] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [string match spare_*_low_* $name] && [llength [$net getITerms]] == 1} {
    incr ties_emptied
  }
}

# ROUTING
set changed [changed_cells]
if {[llength $changed]} {
  utl::error FLW 936 "eco: cells changed by the edits: [lrange $changed 0 4]"
}
global_route -start_incremental
set rerouted 0
foreach name [dict keys $::touched] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr rerouted
}
global_route -end_incremental
detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
  -droute_end_iter 64 -verbose 1

set changed [changed_cells]
if {[llength $changed]} {
  utl::error FLW 937 "eco: cells changed by routing: [lrange $changed 0 4]"
}
write_db $::env(ECO_OUT)

# REPORTS
# Each used spare with its function, the net that it drives and its farthest load, and the spares
# left for the next ECO.
set report [open $reports/spares_used.tsv w]
puts $report "instance\tcell\tfunction\tdrives\tloads\tfarthest_um"
foreach name [lsort -dictionary [dict keys $::used]] {
  set inst [find_inst $name]
  set output NULL
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      set output [$iterm getNet]
    }
  }
  set farthest 0
  set loads 0
  if {$output ne "NULL"} {
    foreach iterm [$output getITerms] {
      if {[$iterm getInst] ne $inst} {
        incr loads
        set farthest [expr {max($farthest, [distance [centre $inst] [centre [$iterm getInst]]])}]
      }
    }
  }
  puts $report [join [list $name [[$inst getMaster] getName] [dict get $::used $name] \
    [expr {$output eq "NULL" ? "-" : [$output getName]}] $loads [um $farthest]] \t]
}
close $report

set report [open $reports/spares_left.tsv w]
puts $report "instance\tcell\tx_um\ty_um"
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match spare_* $name] && ![dict exists $::used $name]} {
    lassign [$inst getLocation] x y
    puts $report [join [list $name [[$inst getMaster] getName] [um $x] [um $y]] \t]
  }
}
close $report

set report [open $reports/eco.txt w]
puts $report "spares used\t[dict size $::used]"
puts $report "pins moved\t[llength $::moves]"
puts $report "nets rerouted\t$rerouted"
puts $report "tie nets left without a load\t$ties_emptied"
puts $report "cells changed\t[llength $changed]"
foreach entry $::moves {
  puts $report "moved\t[join $entry \t]"
}
close $report
puts [read [open $reports/eco.txt]]
