# UNLOADED CELLS
# Placement's repair buffers the scan inputs while they still read each flop's own output, and the
# chain stitching later takes those loads away. Every cell whose outputs reach no load is deleted,
# and its drivers are looked at again, since deleting a cell can leave its driver without a load.
# Clock gates, port buffers, macros, physical cells and cells marked do-not-touch always stay, and
# so do the spare cells (flow/spares.tcl), whose outputs are open by design.
set block [ord::get_db_block]
set ::physical_types {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL ENDCAP}

proc has_load {inst} {
  foreach term [$inst getITerms] {
    set net [$term getNet]
    if {![$term isOutputSignal] || $net eq "NULL"} {
      continue
    }
    if {[llength [$net getBTerms]]} {
      return 1
    }
    foreach load [$net getITerms] {
      if {[$load isInputSignal] && [$load getInst] ne $inst} {
        return 1
      }
    }
  }
  return 0
}

proc must_stay {inst} {
  set master [$inst getMaster]
  if {[$inst isDoNotTouch] || [$master isBlock] || [$master getType] in $::physical_types} {
    return 1
  }
  if {[get_property [lindex [get_lib_cells */[$master getName]] 0] is_clock_gate]} {
    return 1
  }
  foreach term [$inst getITerms] {
    set net [$term getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [llength [$net getBTerms]]} {
      return 1
    }
  }
  return 0
}

# REMOVAL
# Cells are queued by name, because a queued driver can itself be deleted in the same round.
set queue {}
foreach inst [$block getInsts] {
  lappend queue [$inst getName]
}
set removed 0
set rounds 0
set kept [dict create]
set spares [dict create]
while {[llength $queue]} {
  set start $removed
  set next [dict create]
  foreach name $queue {
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [has_load $inst]} {
      continue
    }
    set outputs 0
    foreach term [$inst getITerms] {
      incr outputs [$term isOutputSignal]
    }
    if {!$outputs} {
      continue
    }
    if {[regexp {^spare_\d+_\d+_} $name]} {
      dict set spares $name 1
      continue
    }
    if {[must_stay $inst]} {
      dict set kept $name 1
      continue
    }
    set nets {}
    foreach term [$inst getITerms] {
      set net [$term getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        lappend nets $net
      }
    }
    odb::dbInst_destroy $inst
    incr removed
    foreach net $nets {
      if {![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
        odb::dbNet_destroy $net
        continue
      }
      foreach term [$net getITerms] {
        if {[$term isOutputSignal]} {
          dict set next [[$term getInst] getName] 1
        }
      }
    }
  }
  set queue [dict keys $next]
  incr rounds [expr {$removed > $start}]
}

puts "unloaded cells: removed $removed, rounds $rounds, [dict size $spares] spare cells left open"
if {[dict size $kept]} {
  puts "unloaded cells: kept [dict size $kept] that must stay, [lrange [lsort [dict keys $kept]] 0 4]"
}
