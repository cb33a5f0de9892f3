# Functional ECO on a routed database: the patch's cones come in as new cells, the logic that they
# replace is removed, the new cells are placed among locked ones and only the touched nets are
# routed again.
# Environment: ECO_START (routed database), ECO_EDITS (edits written by scripts/eco_cones.py),
# ECO_OUT (database written), ECO_REPORTS (folder), THREADS.

set script_dir [file dirname [file normalize [info script]]]
set ::env(CORNER) slow
source $script_dir/../scripts/corner_liberty.tcl
read_db $::env(ECO_START)
set_thread_count $::env(THREADS)

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set reports $::env(ECO_REPORTS)
file mkdir $reports
set ::eco_new {}
set ::is_new [dict create]
set ::eco_registers {}
set ::eco_clocks {}
set ::touched [dict create]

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

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

# START
# Every instance's place and status, so that the end can show that none of them moved.
set ::start_nets [dict create]
foreach net [$block getNets] {
  dict set ::start_nets [$net getName] 1
}
set ::start_places [dict create]
foreach inst [$block getInsts] {
  dict set ::start_places [$inst getName] [list {*}[$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
}

proc moved_start_cells {} {
  set moved {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[dict exists $::start_places $name] && [dict get $::start_places $name] ne [list {*}[$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]} {
      lappend moved $name
    }
  }
  return $moved
}

global_route -start_incremental

# FILLERS
# They are taken out while the new cells are placed, and come back in their places where no new
# cell stands.
set fillers {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
    lappend fillers [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    odb::dbInst_destroy $inst
  }
}
puts "eco: [llength $fillers] fillers taken out"

# NAMES
# The edits give names as the netlist writes them; the database escapes brackets in hierarchical
# names. Synthesis appends the flop's kind to a register's name after '$', and the patch may change
# the kind.
proc plain {name} {
  return [string map {\\ ""} $name]
}

set ::inst_named [dict create]
set ::register_of [dict create]
foreach inst [$block getInsts] {
  set name [plain [$inst getName]]
  dict set ::inst_named $name $inst
  set cut [string first \$ $name]
  if {$cut > 0} {
    dict set ::register_of [string range $name 0 [expr {$cut - 1}]] $inst
  }
}
set ::net_named [dict create]
foreach net [$block getNets] {
  dict set ::net_named [plain [$net getName]] $net
}

proc find_inst {name} {
  if {![dict exists $::inst_named $name]} {
    utl::error FLW 926 "eco: no instance $name in the database"
  }
  return [dict get $::inst_named $name]
}

proc find_net {name} {
  if {[dict exists $::net_named $name]} {
    return [dict get $::net_named $name]
  }
  return NULL
}

proc register_inst {base} {
  if {![dict exists $::register_of $base]} {
    utl::error FLW 920 "eco: no register $base in the database"
  }
  return [dict get $::register_of $base]
}

proc port_net {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL"} {
    utl::error FLW 921 "eco: no port $name"
  }
  set net [$bterm getNet]
  set loads [$net getITerms]
  if {[llength $loads] == 1 && [string match sg13g2_buf* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
    return [[[[lindex $loads 0] getInst] findITerm X] getNet]
  }
  return $net
}

proc net_of {reference} {
  set block [ord::get_db_block]
  lassign $reference kind name pin
  switch $kind {
    new {
      set net [find_net $name]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        dict set ::net_named $name $net
      }
    }
    register {
      set iterm [[register_inst $name] findITerm $pin]
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "${name}_eco_$pin"]
        $iterm connect $net
      }
    }
    port {
      set net [port_net $name]
    }
    macro {
      set net [[[find_inst $name] findITerm $pin] getNet]
    }
    old {
      set net [find_net $name]
    }
  }
  if {$net eq "NULL"} {
    utl::error FLW 922 "eco: no net for $reference"
  }
  touch $net
  return $net
}

# EDITS
proc eco_cell {name master} {
  set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] $name]
  dict set ::inst_named $name $inst
  lappend ::eco_new $name
  dict set ::is_new $name 1
}

proc eco_pin {name pin reference} {
  [[find_inst $name] findITerm $pin] connect [net_of $reference]
}

set ::endpoint_nets [dict create]

proc eco_endpoint {name pin reference} {
  set iterm [[find_inst $name] findITerm $pin]
  touch [$iterm getNet]
  $iterm disconnect
  set net [net_of $reference]
  $iterm connect $net
  dict set ::endpoint_nets [$net getName] 1
}

# A new register is the scan twin of the flop that synthesis chose.
proc eco_register {name master} {
  set block [ord::get_db_block]
  set twin [regsub {^sg13g2_df} $master sg13g2_sdf]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $twin] $name]
  dict set ::inst_named $name $inst
  set base [lindex [split $name \$] 0]
  dict set ::register_of $base $inst
  set output [odb::dbNet_create $block "${base}_eco_q"]
  [$inst findITerm Q] connect $output
  lappend ::eco_new $name
  dict set ::is_new $name 1
  lappend ::eco_registers $name
}

proc eco_register_pin {name pin reference} {
  [[find_inst $name] findITerm $pin] connect [net_of $reference]
}

proc eco_register_clock {name source} {
  lappend ::eco_clocks $name $source
}

# The qualified enable takes every load of the scan_en port buffer but its own input.
proc eco_scan_enable {reference} {
  set port [port_net scan_en]
  set qualified [net_of $reference]
  set moved 0
  foreach iterm [$port getITerms] {
    if {![$iterm isInputSignal] || [dict exists $::is_new [[$iterm getInst] getName]]} {
      continue
    }
    $iterm disconnect
    $iterm connect $qualified
    incr moved
  }
  touch $port
  puts "eco: scan enable qualified, $moved loads moved behind [[driver_of $qualified] getName]"
}

source $::env(ECO_EDITS)
puts "eco: [llength $::eco_new] cells created, [llength $::eco_registers] of them registers"

# SWEEP
# Logic of the old cones that now drives nothing goes, by the flow's own removal step.
set nets_of [dict create]
foreach inst [$block getInsts] {
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
      lappend nets [[$iterm getNet] getName]
    }
  }
  dict set nets_of [$inst getName] $nets
}
source $script_dir/unloaded.tcl
set removed {}
foreach name [dict keys $nets_of] {
  if {[$block findInst $name] eq "NULL"} {
    lappend removed $name
    foreach net_name [dict get $nets_of $name] {
      set net [$block findNet $net_name]
      if {$net ne "NULL"} {
        touch $net
      }
    }
  }
}
set report [open $reports/removed.txt w]
puts $report [join [lsort -dictionary [lmap name $removed {expr {[dict exists $::is_new $name] ? [continue] : $name}}]] \n]
close $report

# A new cell whose output the other edits left unread went with the sweep.
set swept_new 0
set kept_new {}
foreach name $::eco_new {
  if {[$block findInst $name] eq "NULL"} {
    incr swept_new
    dict unset ::is_new $name
  } else {
    lappend kept_new $name
  }
}
set ::eco_new $kept_new
set removed [lmap name $removed {expr {[string match eco_* $name] ? [continue] : $name}}]
puts "eco: [llength $removed] cells removed, $swept_new new cells unread and removed"

# PLACEMENT
# Each new cell starts at the mean of the centres of its nets, each centre taken over the net's
# other placed pins, over a few rounds so that cells next to other new cells follow them. A net
# into a changed register or gate counts four times, so that a cone ends beside its register, where
# the old cone's cells left room. Nets of more than 16 pins are left out, so that a shared control
# net does not pull its loads together. The cells are then legalized with every other cell locked.
set placed [dict create]
for {set round 0} {$round < 8} {incr round} {
  foreach name $::eco_new {
    set inst [$block findInst $name]
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
        continue
      }
      if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 16} {
        continue
      }
      set net_xs {}
      set net_ys {}
      foreach other [$net getITerms] {
        set neighbour [$other getInst]
        if {$neighbour eq $inst || ([dict exists $::is_new [$neighbour getName]] && ![dict exists $placed [$neighbour getName]])} {
          continue
        }
        lassign [centre $neighbour] x y
        lappend net_xs $x
        lappend net_ys $y
      }
      foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        lappend net_xs [expr {([$box xMin] + [$box xMax]) / 2}]
        lappend net_ys [expr {([$box yMin] + [$box yMax]) / 2}]
      }
      if {[llength $net_xs]} {
        set weight [expr {[dict exists $::endpoint_nets [$net getName]] ? 4 : 1}]
        for {set copy 0} {$copy < $weight} {incr copy} {
          lappend xs [expr {[tcl::mathop::+ {*}$net_xs] / double([llength $net_xs])}]
          lappend ys [expr {[tcl::mathop::+ {*}$net_ys] / double([llength $net_ys])}]
        }
      }
    }
    if {![llength $xs]} {
      continue
    }
    set x [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
    set y [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    dict set placed $name 1
  }
}
foreach name $::eco_new {
  if {![dict exists $placed $name]} {
    utl::error FLW 923 "eco: $name connects to nothing placed"
  }
}

# A start inside a macro or its halo moves to the nearest point outside, since legalization would
# otherwise look for room around the macro's far side.
set halo [expr {$::env(BSM_MACRO_HALO) * $dbu}]
set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend macro_boxes [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
      [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  }
}
set core [$block getCoreArea]
foreach name $::eco_new {
  set inst [$block findInst $name]
  lassign [$inst getLocation] x y
  foreach box $macro_boxes {
    lassign $box x1 y1 x2 y2
    if {$x <= $x1 || $x >= $x2 || $y <= $y1 || $y >= $y2} {
      continue
    }
    set moves {}
    foreach {gap to_x to_y} [list [expr {$x - $x1}] [expr {$x1 - $dbu}] $y [expr {$x2 - $x}] [expr {$x2 + $dbu}] $y \
        [expr {$y - $y1}] $x [expr {$y1 - $dbu}] [expr {$y2 - $y}] $x [expr {$y2 + $dbu}]] {
      if {$to_x > [$core xMin] && $to_x < [$core xMax] && $to_y > [$core yMin] && $to_y < [$core yMax]} {
        lappend moves [list $gap $to_x $to_y]
      }
    }
    lassign [lindex [lsort -real -index 0 $moves] 0] gap x y
    $inst setLocation $x $y
  }
}

set targets [dict create]
foreach name $::eco_new {
  dict set targets $name [centre [$block findInst $name]]
}

set statuses [dict create]
foreach inst [$block getInsts] {
  if {![dict exists $::is_new [$inst getName]] && [$inst isPlaced]} {
    dict set statuses [$inst getName] [$inst getPlacementStatus]
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach {name status} $statuses {
  [$block findInst $name] setPlacementStatus $status
}
set displacements {}
foreach name $::eco_new {
  lappend displacements [list [expr {[distance [dict get $targets $name] [centre [$block findInst $name]]] / double($dbu)}] $name]
}
set displacements [lsort -real -decreasing -index 0 $displacements]
puts "eco: legalization moved new cells [format %.1f [lindex $displacements 0 0]] um at most"
foreach entry [lrange $displacements 0 4] {
  lassign $entry gap name
  lassign [dict get $targets $name] x y
  lassign [centre [$block findInst $name]] x2 y2
  puts [format "eco:   %s %.1f um from (%.1f %.1f) to (%.1f %.1f)" $name $gap [expr {$x / double($dbu)}] \
    [expr {$y / double($dbu)}] [expr {$x2 / double($dbu)}] [expr {$y2 / double($dbu)}]]
}

# LOADS ON NETS OF RELEASE 1.1
# A reused net of release 1.1 keeps its driver. Where the new loads would take it over the fanout
# limit of 8, or lie more than 40 um from the driver (the tracker is crowded, and some new cells find
# room only across a macro), one new buffer beside the driver takes them and repair sizes its net.
# Old loads move to it too where the net would still be over the limit, so that repair never has to
# touch a start cell.
set fanout_buffers 0
foreach net [$block getNets] {
  if {![dict exists $::start_nets [$net getName]] || [$net getSigType] in {POWER GROUND CLOCK}} {
    continue
  }
  set driver [driver_of $net]
  if {$driver eq "NULL" || [dict exists $::is_new [$driver getName]]} {
    continue
  }
  set new_loads {}
  set old_loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    if {[dict exists $::is_new [[$iterm getInst] getName]]} {
      lappend new_loads $iterm
    } else {
      lappend old_loads $iterm
    }
  }
  set loads [expr {[llength $new_loads] + [llength $old_loads] + [llength [$net getBTerms]]}]
  set reach 0
  set xs {}
  set ys {}
  foreach iterm $new_loads {
    set place [centre [$iterm getInst]]
    set reach [expr {max($reach, [distance $place [centre $driver]])}]
    lappend xs [lindex $place 0]
    lappend ys [lindex $place 1]
  }
  if {![llength $new_loads] || ($loads <= 8 && $reach <= 40 * $dbu)} {
    continue
  }
  set name eco_fanout_$fanout_buffers
  set buffer [odb::dbInst_create $block [$db findMaster sg13g2_buf_4] $name]
  $buffer setLocation {*}[centre $driver]
  $buffer setPlacementStatus PLACED
  set output [odb::dbNet_create $block ${name}_net]
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $output
  set moving $new_loads
  set spare [expr {$loads - [llength $new_loads] + 1 - 8}]
  if {$spare > 0} {
    lappend moving {*}[lrange $old_loads 0 [expr {$spare - 1}]]
  }
  foreach iterm $moving {
    $iterm disconnect
    $iterm connect $output
  }
  lappend ::eco_new $name
  dict set ::is_new $name 1
  dict set ::inst_named $name $buffer
  touch $net
  touch $output
  incr fanout_buffers
}
puts "eco: $fanout_buffers buffers take the new loads of nets of release 1.1"

# CLOCK AND SCAN OF NEW REGISTERS
# A new register takes its clock from the nearest leaf net of its own clock source that has room
# under the fanout limit of 8, its scan enable from the net of the nearest scan flop, and a place in
# the shortest chain, just ahead of that chain's flop nearest to it.
proc is_repeater {inst} {
  set master [[$inst getMaster] getName]
  return [expr {[string match sg13g2_buf_* $master] || [string match sg13g2_inv_* $master] || [string match sg13g2_dlygate* $master]}]
}

# The next element of a chain: the scan flop or lockup latch whose scan input the output reaches,
# through any repeaters that repair put on the way.
proc chain_next {inst} {
  set front [list [[$inst findITerm Q] getNet]]
  while {[llength $front]} {
    set next_front {}
    foreach net $front {
      if {$net eq "NULL"} {
        continue
      }
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set pin [[$iterm getMTerm] getName]
        set load [$iterm getInst]
        if {$pin eq "SCD" || ($pin eq "D" && [string match sg13g2_dllrq* [[$load getMaster] getName]])} {
          return $load
        }
        if {[is_repeater $load]} {
          foreach output [$load getITerms] {
            if {[$output isOutputSignal]} {
              lappend next_front [$output getNet]
            }
          }
        }
      }
    }
    set front $next_front
  }
  return NULL
}

proc chains {} {
  set block [ord::get_db_block]
  set result {}
  for {set chain 0} {$chain < $::env(BSM_SCAN_CHAINS)} {incr chain} {
    set net [port_net "scan_in\[$chain\]"]
    set first NULL
    while {$first eq "NULL" && $net ne "NULL"} {
      set next NULL
      foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getName] eq "SCD"} {
          set first [$iterm getInst]
        } elseif {[$iterm isInputSignal] && [is_repeater [$iterm getInst]]} {
          foreach output [[$iterm getInst] getITerms] {
            if {[$output isOutputSignal]} {
              set next [$output getNet]
            }
          }
        }
      }
      if {$first eq "NULL"} {
        set net $next
      }
    }
    set members {}
    for {set inst $first} {$inst ne "NULL"} {set inst [chain_next $inst]} {
      lappend members $inst
    }
    lappend result $members
  }
  return $result
}

set all_chains [chains]
set lengths {}
foreach members $all_chains {
  set flops 0
  foreach inst $members {
    incr flops [string match sg13g2_sdf* [[$inst getMaster] getName]]
  }
  lappend lengths $flops
}
puts "eco: chain lengths before [lsort -integer -unique $lengths]"

# The clock source of a register as the patched netlist names it: "port clk" or "gate NAME".
proc clock_source_of {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [list port [$bterm getName]]
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      return none
    }
    if {[string match sg13g2_*lgcp* [[$driver getMaster] getName]]} {
      return [list gate [plain [$driver getName]]]
    }
    if {![is_repeater $driver]} {
      return none
    }
    set net [[$driver findITerm A] getNet]
  }
  return none
}

# A new register goes into a chain of the shortest length, just ahead of the flop of that chain
# nearest to it whose clock comes from the same source and whose leaf net has room under the
# fanout limit of 8. It shares that flop's leaf net and scan enable net, so it sits on the same
# branch of the tree as the flop that follows it in the chain, and no lockup latch is needed. It moves
# beside the leaf's buffer, since a long clock wire made it the latest flop of the tree by 46 ps.
set stitched {}
foreach {name source} $::eco_clocks {
  set inst [$block findInst $name]
  set here [centre $inst]
  set least [tcl::mathfunc::min {*}$lengths]
  set target NULL
  for {set chain 0} {$chain < [llength $lengths]} {incr chain} {
    if {[lindex $lengths $chain] != $least} {
      continue
    }
    foreach member [lindex $all_chains $chain] {
      if {![string match sg13g2_sdf* [[$member getMaster] getName]]} {
        continue
      }
      set gap [distance $here [centre $member]]
      if {$target ne "NULL" && $gap >= $target_gap} {
        continue
      }
      if {[llength [[[$member findITerm CLK] getNet] getITerms]] > 8 || [clock_source_of $member] ne $source} {
        continue
      }
      set target $member
      set target_gap $gap
      set shortest $chain
    }
  }
  if {$target eq "NULL"} {
    utl::error FLW 924 "eco: no chain flop clocked from $source with room on its leaf for $name"
  }
  set leaf [[$target findITerm CLK] getNet]
  [$inst findITerm CLK] connect $leaf
  $inst setLocation {*}[centre [driver_of $leaf]]
  set scan_input [[$target findITerm SCD] getNet]
  [$inst findITerm SCD] connect $scan_input
  [$target findITerm SCD] disconnect
  [$target findITerm SCD] connect [[$inst findITerm Q] getNet]
  [$inst findITerm SCE] connect [[$target findITerm SCE] getNet]
  foreach net [list $leaf $scan_input [[$inst findITerm Q] getNet] [[$target findITerm SCE] getNet]] {
    touch $net
  }
  lset lengths $shortest [expr {[lindex $lengths $shortest] + 1}]
  lappend stitched [list $name chain $shortest before [plain [$target getName]] \
    [format %.1f [expr {$target_gap / double($dbu)}]] um clock $source leaf [plain [$leaf getName]] \
    driven by [plain [[driver_of $leaf] getName]]]
}
puts "eco: chain lengths after [lsort -integer -unique $lengths]"

# ELECTRICAL REPAIR
# The new cones drive the spot dose's fifty bits from single gates, and reused nets of release 1.1
# gain loads. Slew, capacitance and fanout are repaired on the new nets, with every start cell and
# net held, and the buffers that repair adds are legalized like the new cells. The margins are wide,
# since the crowded tracker sends some new cells a few hundred um from their loads, and repair's
# placement estimate then fell short of extraction by a third.
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]
source $platform/setRC.tcl

# Legalization can move a repair buffer far from where repair put it, so a second round follows.
set repair_cells 0
for {set round 0} {$round < 2} {incr round} {
  estimate_parasitics -placement
  set held_insts {}
  foreach inst [$block getInsts] {
    if {![dict exists $::is_new [$inst getName]] && ![$inst isDoNotTouch]} {
      $inst setDoNotTouch 1
      lappend held_insts $inst
    }
  }
  set_dont_touch [get_cells -hierarchical *]
  foreach name $::eco_new {
    unset_dont_touch [get_cells $name]
  }
  set held_nets {}
  foreach net [$block getNets] {
    if {[dict exists $::start_nets [$net getName]] && ![$net isDoNotTouch] && [$net getSigType] ni {POWER GROUND}} {
      $net setDoNotTouch 1
      lappend held_nets $net
    }
  }
  repair_design -slew_margin 50 -cap_margin 50

  # Repair can still move or resize a cell of release 1.1 that drives a net with new loads. It gets its
  # master and place back, and the net it drives is reported.
  foreach name [moved_start_cells] {
    set inst [$block findInst $name]
    set net NULL
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} {
        set net [$iterm getNet]
      }
    }
    lassign [dict get $::start_places $name] x y orient master
    puts "eco: repair changed start cell $name ($master to [[$inst getMaster] getName]) on [$net getName]"
    if {[[$inst getMaster] getName] ne $master} {
      $inst swapMaster [$db findMaster $master]
    }
    $inst setOrient $orient
    $inst setLocation $x $y
  }
  foreach inst $held_insts {
    $inst setDoNotTouch 0
  }
  unset_dont_touch [get_cells -hierarchical *]
  foreach net $held_nets {
    $net setDoNotTouch 0
  }

  set ::eco_new [lmap name $::eco_new {expr {[$block findInst $name] eq "NULL" ? [continue] : $name}}]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $::start_places $name] && ![dict exists $::is_new $name] && [[$inst getMaster] getType] ne "CORE_SPACER"} {
      lappend ::eco_new $name
      dict set ::is_new $name 1
      incr repair_cells
      foreach iterm [$inst getITerms] {
        touch [$iterm getNet]
      }
    }
  }
  set statuses [dict create]
  foreach inst [$block getInsts] {
    if {![dict exists $::is_new [$inst getName]] && [$inst isPlaced]} {
      dict set statuses [$inst getName] [$inst getPlacementStatus]
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  foreach {name status} $statuses {
    [$block findInst $name] setPlacementStatus $status
  }
}
puts "eco: repair added $repair_cells cells"

# FILLERS BACK
set new_boxes {}
foreach name $::eco_new {
  lappend new_boxes [[$block findInst $name] getBBox]
}
set kept 0
set dropped {}
foreach filler $fillers {
  lassign $filler name master x y orient
  set cell [$db findMaster $master]
  set x2 [expr {$x + [$cell getWidth]}]
  set y2 [expr {$y + [$cell getHeight]}]
  set clash 0
  foreach box $new_boxes {
    if {$x < [$box xMax] && $x2 > [$box xMin] && $y < [$box yMax] && $y2 > [$box yMin]} {
      set clash 1
      break
    }
  }
  if {$clash} {
    lappend dropped $name
    continue
  }
  set inst [odb::dbInst_create $block $cell $name]
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  incr kept
}
filler_placement -prefix ECO_FILL_ $::env(FILL_CELLS)
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

# START CELLS
set moved [moved_start_cells]
if {[llength $moved]} {
  utl::error FLW 925 "eco: [llength $moved] start cells moved, [lrange $moved 0 4]"
}

# ROUTING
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
detailed_route -droute_end_iter 64 -verbose 1

write_db $::env(ECO_OUT)

# REPORT
set report [open $reports/eco.txt w]
puts $report "cells added\t[llength $::eco_new]"
puts $report "registers added\t[llength $::eco_registers]"
puts $report "cells removed\t[llength $removed]"
puts $report "fillers kept\t$kept"
puts $report "fillers removed\t[llength $dropped]"
puts $report "nets rerouted\t$rerouted"
puts $report "start cells moved\t[llength $moved]"
puts $report "largest legalization move\t[format %.1f [lindex $displacements 0 0]] um"
foreach line $stitched {
  puts $report "stitched\t$line"
}
close $report
set report [open $reports/new_cells.txt w]
puts $report [join [lsort $::eco_new] \n]
close $report
set report [open $reports/fillers_removed.txt w]
puts $report [join $dropped \n]
close $report
puts [read [open $reports/eco.txt]]
