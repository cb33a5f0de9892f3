# Timing and electrical repair on the routed ECO database, with extracted parasitics: only the ECO's
# own cells may change, and only the nets that they touch are routed again.
# Environment: ECO_START (routed ECO database), ECO_NEW (the ECO's cells, one a line), ECO_OUT,
# ECO_REPORTS, ECO_SDC (mode constraints), THREADS.

set script_dir [file dirname [file normalize [info script]]]
set ::env(CORNER) slow
source $script_dir/../scripts/corner_liberty.tcl
read_db $::env(ECO_START)
set_thread_count $::env(THREADS)

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set reports $::env(ECO_REPORTS)

set ::is_new [dict create]
set source [open $::env(ECO_NEW)]
foreach name [split [string trim [read $source]] \n] {
  dict set ::is_new $name 1
}
close $source

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

proc place_of {inst} {
  return [list {*}[$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
}

# TIMING
# The func mode at the slow corner, where the ECO's paths are closest to their limit, on wires
# extracted from the routed layout.
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules

proc worst_setup {} {
  return [format %.3f [sta::worst_slack -max]]
}
set before [worst_setup]
puts "eco repair: worst setup slack before $before ns"
report_checks -path_delay max -group_path_count 3 -format end > $reports/eco_repair_before.txt

# START CELLS
set start_places [dict create]
set start_nets [dict create]
foreach inst [$block getInsts] {
  if {![dict exists $::is_new [$inst getName]]} {
    dict set start_places [$inst getName] [place_of $inst]
  }
}
foreach net [$block getNets] {
  set driver [driver_of $net]
  if {$driver ne "NULL" && ![dict exists $::is_new [$driver getName]]} {
    dict set start_nets [$net getName] 1
  }
}

global_route -start_incremental

# FILLERS
set fillers {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
    lappend fillers [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    dict unset start_places [$inst getName]
    odb::dbInst_destroy $inst
  }
}

# HELD CELLS AND NETS
# Every cell of release 1.1 and every net that one of them drives is held; the ECO's cells, the nets
# they drive and the buffers that repair adds are free.
set ecos {}
foreach inst [$block getInsts] {
  if {[dict exists $::is_new [$inst getName]]} {
    lappend ecos [$inst getName] [place_of $inst]
  }
}
set held_insts {}
foreach inst [$block getInsts] {
  if {[dict exists $start_places [$inst getName]] && ![$inst isDoNotTouch]} {
    $inst setDoNotTouch 1
    lappend held_insts $inst
  }
}
set_dont_touch [get_cells -hierarchical *]
foreach name [dict keys $::is_new] {
  if {[$block findInst $name] ne "NULL"} {
    unset_dont_touch [get_cells $name]
  }
}
set held_nets {}
foreach net [$block getNets] {
  if {[dict exists $start_nets [$net getName]] && ![$net isDoNotTouch] && [$net getSigType] ni {POWER GROUND}} {
    $net setDoNotTouch 1
    lappend held_nets $net
  }
}

# SLEW AND CAPACITANCE
# Repair judges new nets by its placement estimate, which falls short of a routed net that detours
# round the crowded tracker. So the drivers that extraction finds over a limit are taken one by one:
# an ECO cell gets the next drive strength of its kind, and a cell of release 1.1 hands its ECO loads
# (or, on a net that was only routed anew, all its loads) to a new buffer beside it. Three rounds at
# most.
proc stronger {master} {
  if {![regexp {^(.*)_(\d+)$} $master all kind size]} {
    return ""
  }
  foreach next {2 4 8 16} {
    if {$next > $size && [[ord::get_db] findMaster ${kind}_$next] ne "NULL"} {
      return ${kind}_$next
    }
  }
  return ""
}

set upsized 0
set isolated 0
set buffered [dict create]
for {set round 0} {$round < 3} {incr round} {
  extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
  report_check_types -max_slew -max_capacitance -violators > $reports/eco_repair_limits_$round.txt
  set drivers [dict create]
  set report [open $reports/eco_repair_limits_$round.txt]
  foreach line [split [read $report] \n] {
    if {![regexp {^(\S+)/(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+ \(VIOLATED\)} $line all name pin]} {
      continue
    }
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      continue
    }
    set iterm [$inst findITerm $pin]
    if {[$iterm isOutputSignal]} {
      dict set drivers [$inst getName] 1
    } elseif {[$iterm getNet] ne "NULL" && [driver_of [$iterm getNet]] ne "NULL"} {
      dict set drivers [[driver_of [$iterm getNet]] getName] 1
    }
  }
  close $report
  if {![dict size $drivers]} {
    break
  }
  foreach name [dict keys $drivers] {
    set inst [$block findInst $name]
    if {[dict exists $::is_new $name]} {
      set master [stronger [[$inst getMaster] getName]]
      if {$master ne ""} {
        $inst swapMaster [$db findMaster $master]
        incr upsized
      }
      continue
    }
    if {[dict exists $buffered $name]} {
      continue
    }
    dict set buffered $name 1
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
        continue
      }
      set net [$iterm getNet]
      set moving {}
      foreach load [$net getITerms] {
        if {[$load isInputSignal] && [dict exists $::is_new [[$load getInst] getName]]} {
          lappend moving $load
        }
      }
      # A net without ECO loads was only routed anew, and longer: its loads all move behind the buffer.
      if {![llength $moving]} {
        foreach load [$net getITerms] {
          if {[$load isInputSignal]} {
            lappend moving $load
          }
        }
      }
      set buffer_name eco_repair_buffer_$isolated
      set held [$net isDoNotTouch]
      $net setDoNotTouch 0
      set buffer [odb::dbInst_create $block [$db findMaster sg13g2_buf_4] $buffer_name]
      set output [odb::dbNet_create $block ${buffer_name}_net]
      $buffer setLocation {*}[centre $inst]
      $buffer setPlacementStatus PLACED
      [$buffer findITerm A] connect $net
      [$buffer findITerm X] connect $output
      foreach load $moving {
        set load_inst [$load getInst]
        set load_held [$load_inst isDoNotTouch]
        $load_inst setDoNotTouch 0
        $load disconnect
        $load connect $output
        $load_inst setDoNotTouch $load_held
      }
      $net setDoNotTouch $held
      dict set ::is_new $buffer_name 1
      incr isolated
    }
  }
}
puts "eco repair: $upsized cells given a stronger drive, $isolated buffers for ECO loads of release 1.1 cells"

# SLOW DRIVERS
# An ECO cell of the smallest drive on a long net is the usual cause where an ECO path is short of
# slack: where its output slews over 0.4 ns on a path with under 1.2 ns of slack, it gets the next
# drive strength of its kind, in up to three rounds.
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
set strengthened 0
for {set round 0} {$round < 3} {incr round} {
  set changes 0
  foreach name [dict keys $::is_new] {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
        continue
      }
      set pin [get_pins -quiet $name/[[$iterm getMTerm] getName]]
      if {$pin eq "" || [get_property $pin slew_max] <= 0.4 || [get_property $pin slack_max] >= 1.2} {
        continue
      }
      set master [stronger [[$inst getMaster] getName]]
      if {$master ne ""} {
        $inst swapMaster [$db findMaster $master]
        incr changes
      }
    }
  }
  incr strengthened $changes
  if {!$changes} {
    break
  }
}
puts "eco repair: $strengthened drive strengths raised on slow ECO nets"

# REPAIR
# Setup is repaired to 1.2 ns on this nominal extraction. Sign-off's slow corner, with 1.12 times the
# wire capacitance, read about 0.5 ns less on the ECO's paths.
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
repair_design -slew_margin 20 -cap_margin 20
repair_timing -setup -setup_margin 1.2 -skip_cell_moves -skip_placing_again -skip_last_gasp -skip_remap \
  -skip_pin_swap -skip_gate_cloning -skip_buffer_removal -skip_size_down

# Repair can still move a held cell that drives a repaired net; it gets its master and place back.
set restored 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $start_places $name] || [place_of $inst] eq [dict get $start_places $name]} {
    continue
  }
  lassign [dict get $start_places $name] x y orient master
  if {[[$inst getMaster] getName] ne $master} {
    $inst swapMaster [$db findMaster $master]
  }
  $inst setOrient $orient
  $inst setLocation $x $y
  incr restored
}
puts "eco repair: $restored cells of release 1.1 put back where repair had moved them"

foreach inst $held_insts {
  $inst setDoNotTouch 0
}
unset_dont_touch [get_cells -hierarchical *]
foreach net $held_nets {
  $net setDoNotTouch 0
}

# LEGALIZATION
set statuses [dict create]
foreach inst [$block getInsts] {
  if {[dict exists $start_places [$inst getName]] && [$inst isPlaced]} {
    dict set statuses [$inst getName] [$inst getPlacementStatus]
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach {name status} $statuses {
  [$block findInst $name] setPlacementStatus $status
}

# CHANGED CELLS
set added $isolated
set changed [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $start_places $name]} {
    continue
  }
  if {![dict exists $::is_new $name]} {
    incr added
    dict set ::is_new $name 1
    dict set changed $name 1
  } elseif {![dict exists $ecos $name] || [dict get $ecos $name] ne [place_of $inst]} {
    dict set changed $name 1
  }
}
puts "eco repair: $added cells added, [dict size $changed] cells added or changed"

# FILLERS BACK
set boxes {}
foreach name [dict keys $::is_new] {
  set inst [$block findInst $name]
  if {$inst ne "NULL"} {
    lappend boxes [$inst getBBox]
  }
}
set kept 0
set dropped 0
foreach filler $fillers {
  lassign $filler name master x y orient
  set cell [$db findMaster $master]
  set x2 [expr {$x + [$cell getWidth]}]
  set y2 [expr {$y + [$cell getHeight]}]
  set clash 0
  foreach box $boxes {
    if {$x < [$box xMax] && $x2 > [$box xMin] && $y < [$box yMax] && $y2 > [$box yMin]} {
      set clash 1
      break
    }
  }
  if {$clash} {
    incr dropped
    continue
  }
  set inst [odb::dbInst_create $block $cell $name]
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  incr kept
}
filler_placement -prefix ECO_REPAIR_FILL_ $::env(FILL_CELLS)
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $start_places $name] && [place_of $inst] ne [dict get $start_places $name]} {
    incr moved
  }
}
if {$moved} {
  utl::error FLW 930 "eco repair: $moved cells of release 1.1 moved"
}

# ROUTING
# Every net on a cell that repair added or changed is routed again.
set touched [dict create]
foreach name [dict keys $changed] {
  foreach iterm [[$block findInst $name] getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] $net
    }
  }
}
foreach {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental
detailed_route -droute_end_iter 64 -verbose 1

extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
set after [worst_setup]
report_checks -path_delay max -group_path_count 3 -format end > $reports/eco_repair_after.txt
write_db $::env(ECO_OUT)

set report [open $reports/eco_repair.txt w]
puts $report "worst setup slack before\t$before ns"
puts $report "worst setup slack after\t$after ns"
puts $report "cells added\t$added"
puts $report "cells added or changed\t[dict size $changed]"
puts $report "fillers removed\t$dropped"
puts $report "nets rerouted\t[dict size $touched]"
puts $report "start cells moved\t$moved"
close $report
set report [open $::env(ECO_NEW_OUT) w]
puts $report [join [lsort [dict keys $::is_new]] \n]
close $report
puts [read [open $reports/eco_repair.txt]]
