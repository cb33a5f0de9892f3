set flow_dir [file dirname [file normalize [info script]]]
if {[info exists ::env(THREADS)]} {
  set_thread_count $::env(THREADS)
}

# LIBRARIES
# The slow corner gives the latencies and setup, the fast one hold, both on the same extraction.
# The files are those of scripts/corner_liberty.tcl; the kit has no fast SRAM view at -40 C.
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
define_corners slow fast
read_liberty -corner slow $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -corner fast $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
foreach macro {RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist
  RM_IHPSG13_1P_512x64_c2_bm_bist} {
  read_liberty -corner slow $sram/${macro}_slow_1p08V_125C.lib
  read_liberty -corner fast $sram/${macro}_fast_1p32V_m55C.lib
}
read_db $::env(DATABASE)

# The latencies are those of the clock report: func mode at the slow corner, extracted.
set ::clock_tree_built 1
read_sdc $flow_dir/../constraints/bsm_func.sdc
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
source $flow_dir/fastroute.tcl

set block [ord::get_db_block]
set db [ord::get_db]
set window $::env(BSM_CLOCK_BALANCE_WINDOW)
set latest_aim $::env(BSM_CLOCK_BALANCE_LATEST)
set report [open $::env(REPORT) w]

# DELAY CELLS
# Nominal delay of each cell ahead of a single clock input at the slow corner.
foreach {master delay} $::env(BSM_CLOCK_BALANCE_CELLS) {
  set nominal($master) $delay
}

proc delay_options {} {
  global nominal
  set options {}
  foreach first [lsort [array names nominal]] {
    lappend options [list $nominal($first) [list $first]]
    foreach second [lsort [array names nominal]] {
      if {$nominal($second) <= $nominal($first)} {
        lappend options [list [expr {$nominal($first) + $nominal($second)}] [list $first $second]]
      }
    }
  }
  return [lsort -real -index 0 $options]
}

# Upsizing steps for the drivers of late subtrees.
set larger [dict create sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_4 sg13g2_buf_8 \
  sg13g2_buf_8 sg13g2_buf_16]

# A pin's latency is the earlier of its two edges, as in the clock report. Its late arrival is
# that of the slow corner.
proc latency {pin} {
  set object [get_pins $pin]
  return [expr {min([get_property $object arrival_max_rise], [get_property $object arrival_max_fall])}]
}

proc mean_of {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# The extraction reaches the timer through a SPEF file, as in the clock report.
proc extract {} {
  global platform
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  set handle [file tempfile spef_path clock_balance.spef]
  close $handle
  write_spef $spef_path
  read_spef -corner slow $spef_path
  read_spef -corner fast $spef_path
  file delete $spef_path
}

# The final repairs read sign-off's view: OpenROAD's extraction with the kit's rules, 12% more
# capacitance at the slow corner and 12% less at the fast one (scripts/extract_parasitics.tcl). On the
# first layout of release 3.1 a path of long data wires read 0.32 ns more setup slack on the flow's own
# extraction than in that view, and 0.18 ns more on the layout tool's extraction with the kit's rules
# and the same factors.
proc extract_signoff {} {
  global flow_dir
  set folder [file join [file dirname $::env(REPORT)] clock_balance_signoff]
  file mkdir $folder
  write_def $folder/bsm.def
  set ::env(DEF) $folder/bsm.def
  set ::env(SPEF_DIR) $folder
  exec openroad -no_splash -threads $::env(THREADS) -exit $flow_dir/../scripts/extract_parasitics.tcl \
    > $folder/extract.log 2>@1
  foreach corner {slow fast} {
    read_spef -corner $corner $folder/bsm_$corner.spef
  }
  file delete -force $folder
}

proc cell_kind {master} {
  global kinds
  if {![info exists kinds($master)]} {
    set kinds($master) other
    set cell [lindex [get_lib_cells */$master] 0]
    if {$cell ne ""} {
      if {[get_property $cell is_clock_gate]} {
        set kinds($master) gate
      } elseif {[get_property $cell is_buffer] || [get_property $cell is_inverter]} {
        set kinds($master) buffer
      }
    }
  }
  return $kinds($master)
}

# TREE
# One node for each buffer and gate of the clk tree, from the port down. The sinks are the clock
# pins of the registers on clk; the macros have a branch of their own and stay out of it. Names
# are the database's, and "" stands for the port.
proc walk_tree {} {
  global block order parent children sinks input lo hi at node_of iterm_of is_sink held_below held
  foreach name {order parent children sinks input lo hi at node_of iterm_of is_sink held_below} {
    unset -nocomplain $name
  }
  foreach pin [all_registers -clock_pins -clock [get_clocks clk]] {
    set iterm [$block findITerm [get_full_name $pin]]
    if {![[[$iterm getInst] getMaster] isBlock]} {
      set is_sink([[$iterm getInst] getName]/[[$iterm getMTerm] getName]) 1
    }
  }
  set order {}
  set children() {}
  set sinks() {}
  set queue [list [list [[$block findBTerm clk] getNet] ""]]
  for {set index 0} {$index < [llength $queue]} {incr index} {
    lassign [lindex $queue $index] net above
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set pin [$inst getName]/[[$iterm getMTerm] getName]
      set iterm_of($pin) $iterm
      if {[info exists is_sink($pin)]} {
        lappend sinks($above) $pin
        set node_of($pin) $above
        set at($pin) [latency $pin]
        continue
      }
      if {[cell_kind [[$inst getMaster] getName]] eq "other"} {
        continue
      }
      set name [$inst getName]
      set parent($name) $above
      lappend children($above) $name
      set children($name) {}
      set sinks($name) {}
      set input($name) $pin
      set iterm_of($name) $iterm
      foreach term [$inst getITerms] {
        if {[$term isOutputSignal] && [$term getNet] ne "NULL"} {
          lappend queue [list [$term getNet] $name]
        }
      }
      lappend order $name
    }
  }
  foreach name [concat [lreverse $order] [list ""]] {
    set low Inf
    set high -Inf
    foreach pin $sinks($name) {
      set low [expr {min($low, $at($pin))}]
      set high [expr {max($high, $at($pin))}]
    }
    foreach child $children($name) {
      set low [expr {min($low, $lo($child))}]
      set high [expr {max($high, $hi($child))}]
    }
    set lo($name) $low
    set hi($name) $high
  }
  foreach pin [array names held] {
    if {[info exists node_of($pin)]} {
      for {set name $node_of($pin)} {$name ne ""} {set name $parent($name)} {
        set held_below($name) 1
      }
      set held_below() 1
    }
  }
}

proc spread {label} {
  global at report
  set values [lmap pin [array names at] {set at($pin)}]
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  set line [format "%-12s %6d %8.3f %8.3f %8.3f %8.3f" $label [llength $values] $low [mean_of $values] $high \
    [expr {$high - $low}]]
  puts "clock balance: $line"
  puts $report $line
}

# Delay cells that may be taken out again: those of the root balance at the tree's top, and this
# script's own. Their loads then join the net ahead of them. Top down, each is taken as removable
# while that net stays within the fanout limit with every removable cell above it gone.
proc load_count {net} {
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  return $loads
}

# The input pins that a node drives: those of the nodes below it and its sinks' clock pins.
proc loads_of {name} {
  global children sinks input
  return [concat [lmap child $children($name) {set input($child)}] $sinks($name)]
}

proc output_net {name} {
  global block iterm_of
  if {$name eq ""} {
    return [[$block findBTerm clk] getNet]
  }
  return [$iterm_of([lindex [loads_of $name] 0]) getNet]
}

proc find_removable {} {
  global order parent children sinks is_removable
  unset -nocomplain is_removable
  set feeder() ""
  foreach name $order {
    set up $parent($name)
    set feeder($name) [expr {[info exists is_removable($up)] ? $feeder($up) : $up}]
    set pattern_match 0
    foreach pattern {clk_tap_*_delay_* clk_early_*_delay_* clk_balance_*} {
      if {[string match $pattern $name]} {
        set pattern_match 1
      }
    }
    set loads [llength [loads_of $name]]
    if {!$pattern_match || !$loads} {
      continue
    }
    set source $feeder($name)
    if {![info exists fanout($source)]} {
      set fanout($source) [load_count [output_net $source]]
    }
    set after [expr {$fanout($source) - 1 + $loads}]
    if {$after <= $::env(CTS_CLUSTER_SIZE)} {
      set is_removable($name) 1
      set fanout($source) $after
    }
  }
}

proc removable {name} {
  global is_removable
  return [info exists is_removable($name)]
}

proc cell_delay {name load} {
  global input
  return [expr {[latency $load] - [latency $input($name)]}]
}

proc slew {pin} {
  set object [get_pins $pin]
  return [expr {max([get_property $object slew_max_rise], [get_property $object slew_max_fall])}]
}

# Without the cell, its loads take the slower slew of the net ahead of it. In the trial runs a
# removal gained the cell's delay less about half that rise of slew: for the first cell of an early
# root's chain, at the end of its 1,100 um net, 0.05 to 0.09 ns less than the delay.
proc removal_gain {name load} {
  global input
  return [expr {[cell_delay $name $load] - 0.5 * max(0.0, [slew $input($name)] - [slew $load])}]
}

proc pins_below {name} {
  global children sinks
  set pins $sinks($name)
  foreach child $children($name) {
    lappend pins {*}[pins_below $child]
  }
  return $pins
}

# A sink's floor is its latency less every removable delay above it.
proc floors {} {
  global order parent sinks at floor input
  unset -nocomplain floor
  find_removable
  set above() 0.0
  foreach name $order {
    set above($name) $above($parent($name))
    if {[removable $parent($name)]} {
      set above($name) [expr {$above($name) + [removal_gain $parent($name) $input($name)]}]
    }
  }
  foreach name [concat [list ""] $order] {
    foreach pin $sinks($name) {
      set floor($pin) [expr {$at($pin) - $above($name)}]
      if {[removable $name]} {
        set floor($pin) [expr {$floor($pin) - [removal_gain $name $pin]}]
      }
    }
  }
}

# SPEED-UP OF LATE SUBTREES
# While the latest floor is over the aim, every buffer on that sink's way up to the tree's top is
# tried one size larger, and the one that brings that sink earliest is kept, unless another sink
# below its driver then becomes later than that sink was.
# The cells of the top keep their sizes, and the gates have no other.
proc resizable {name} {
  global larger block held_below
  set master [[[$block findInst $name] getMaster] getName]
  if {![dict exists $larger $master] || [removable $name] || [info exists held_below($name)]} {
    return 0
  }
  foreach pattern {clk_port_buffer clk_top_* clk_macro*} {
    if {[string match $pattern $name]} {
      return 0
    }
  }
  return 1
}

proc speed_up {aim} {
  global at floor parent node_of larger block resized window
  while {1} {
    set latest ""
    set high -Inf
    foreach pin [lsort [array names floor]] {
      if {$floor($pin) > $high} {
        set high $floor($pin)
        set latest $pin
      }
    }
    if {$high <= $aim} {
      break
    }
    set best ""
    set best_gain 0.003
    for {set name $node_of($latest)} {$name ne ""} {set name $parent($name)} {
      if {![resizable $name]} {
        continue
      }
      set master [[[$block findInst $name] getMaster] getName]
      set late {}
      foreach pin [pins_below $parent($name)] {
        if {$floor($pin) > $aim - $window} {
          lappend late $pin
        }
      }
      replace_cell [get_cells $name] [dict get $larger $master]
      set gain [expr {$at($latest) - [latency $latest]}]
      set trial_high -Inf
      foreach pin $late {
        set trial_high [expr {max($trial_high, $floor($pin) + [latency $pin] - $at($pin))}]
      }
      replace_cell [get_cells $name] $master
      if {$gain > $best_gain && $trial_high <= $high} {
        set best $name
        set best_gain $gain
      }
    }
    if {$best eq ""} {
      break
    }
    set master [[[$block findInst $best] getMaster] getName]
    replace_cell [get_cells $best] [dict get $larger $master]
    lappend resized $best
    if {![dict exists $::first_master $best]} {
      dict set ::first_master $best $master
    }
    foreach pin [pins_below $parent($best)] {
      set now [latency $pin]
      set floor($pin) [expr {$floor($pin) + $now - $at($pin)}]
      set at($pin) $now
    }
    puts [format "clock balance: %s from %s to %s, %.3f ns earlier" $best $master [dict get $larger $master] \
      $best_gain]
  }
  return $high
}

# PLAN
# The window is [low, high]. Top down, a subtree inside it stays as it is. A cell of the top's root
# balance goes where its subtree's latest sink stays in the window without it. A removable cell goes
# where its subtree is late, unless a cell of an earlier round stands below it, which then goes
# instead. A subtree that fits the window with the clearance to spare gets the shortest delay cells
# that bring it in, and one that does not is left to its children, down to the sinks. Nothing
# changes above a held register.
# Delay cells ahead of a buf_1, buf_2 or buf_4 moved its registers 0.035 ns less than their own
# delay in the trial runs, since that buffer then sees a sharper slew and the net ahead of it a
# lighter load. Ahead of a gate they gave 0.01 ns less and ahead of a buf_8 0.01 ns more. The
# offsets are measured again after every round, for each cell that the delay cells drive.
array set offset {sg13g2_buf_1 -0.035 sg13g2_buf_2 -0.035 sg13g2_buf_4 -0.035 sg13g2_buf_8 0.01 \
  sg13g2_buf_16 0.02 sg13g2_slgcp_1 -0.01 sink 0.0}

# Of the options that bring the subtree into the window, the shortest that keeps the clearance from
# both of its edges, or else the one farthest from them. Where none fits, the one that leaves it
# least outside, if that is nearer than where it stands. In the trial runs the routed delay cells
# missed their planned effect by 0.015 ns (one standard deviation).
set clearance 0.025

proc choose {early late kind} {
  global low high offset clearance
  set best [list "" [expr {min($early - $low, $high - $late)}]]
  foreach option [delay_options] {
    lassign $option delay cells
    set delay [expr {$delay + ([info exists offset($kind)] ? $offset($kind) : 0.0)}]
    set margin [expr {min($early + $delay - $low, $high - $late - $delay)}]
    if {$margin >= $clearance} {
      return [list $cells $margin]
    }
    if {$margin > [lindex $best 1]} {
      set best [list $cells $margin]
    }
  }
  return $best
}

# Whether a cell of an earlier round stands in the subtree, whose removal can mend it from below.
proc has_balance_cell {name} {
  global children
  foreach child $children($name) {
    if {([string match clk_balance_* $child] && [removable $child]) || [has_balance_cell $child]} {
      return 1
    }
  }
  return 0
}

proc plan {name shift} {
  global lo hi low high children sinks input at removals insertions block clearance held_below
  set early [expr {$lo($name) + $shift}]
  set late [expr {$hi($name) + $shift}]
  if {$early >= $low && $late <= $high} {
    return
  }
  if {[info exists held_below($name)]} {
    foreach child $children($name) {
      plan $child $shift
    }
    foreach pin $sinks($name) {
      plan_sink $pin $shift
    }
    return
  }
  if {[removable $name] && ![has_balance_cell $name]} {
    set delay [tcl::mathfunc::min {*}[lmap load [loads_of $name] {removal_gain $name $load}]]
    if {$late > $high || ($late - $delay >= $low && ![string match clk_balance_* $name])} {
      lappend removals $name
      foreach child $children($name) {
        plan $child [expr {$shift - [removal_gain $name $input($child)]}]
      }
      foreach pin $sinks($name) {
        plan_sink $pin [expr {$shift - [removal_gain $name $pin]}]
      }
      return
    }
  }
  if {$name ne "" && $early < $low && $late - $early <= $high - $low - 2 * $clearance} {
    set kind [[[$block findInst $name] getMaster] getName]
    lassign [choose $early $late $kind] cells margin
    if {$cells ne "" && ($margin >= $clearance || (![llength $children($name)] && $margin >= 0))} {
      set bases [lmap pin [pins_below $name] {list $pin [expr {$at($pin) + $shift}]}]
      lappend insertions [list $input($name) $cells $kind $bases]
      return
    }
  }
  foreach child $children($name) {
    plan $child $shift
  }
  foreach pin $sinks($name) {
    plan_sink $pin $shift
  }
}

proc plan_sink {pin shift} {
  global at low insertions held
  set arrival [expr {$at($pin) + $shift}]
  if {$arrival < $low && ![info exists held($pin)]} {
    set cells [lindex [choose $arrival $arrival sink] 0]
    if {$cells ne ""} {
      lappend insertions [list $pin $cells sink [list [list $pin $arrival]]]
    }
  }
}

# TIMING GUARD
# A register that the balance made later loses hold on the paths it captures and setup on those it
# launches. After every round the paths under the margins are read, hold at the fast corner and setup
# at the slow one. A hold miss takes out the balance cell nearest above the capturing register, a
# setup miss the one above the launching register, and that register is held: no later round puts
# a cell above it. A miss with no such cell is only reported. The port budgets count from a
# reference pin that the constraints choose over both corners here: on the start layout the worst
# port hold read 0.117 ns in this session and 0.096 ns with the fast corner alone, which is the
# figure to judge by.
set hold_margin $::env(BSM_CLOCK_BALANCE_HOLD_MARGIN)
set setup_margin $::env(BSM_CLOCK_BALANCE_SETUP_MARGIN)

proc register_of {pin} {
  global block is_sink
  set iterm [$block findITerm [get_full_name $pin]]
  if {$iterm eq "NULL"} {
    return ""
  }
  set inst [$iterm getInst]
  foreach term [$inst getITerms] {
    set name [$inst getName]/[[$term getMTerm] getName]
    if {[info exists is_sink($name)]} {
      return $name
    }
  }
  return ""
}

proc timing_misses {} {
  global hold_margin setup_margin
  set misses {}
  foreach {delay margin} [list min $hold_margin max $setup_margin] {
    foreach path [find_timing_paths -path_delay $delay -slack_max $margin -group_path_count 100000 \
      -endpoint_path_count 1] {
      set register [register_of [get_property $path [expr {$delay eq "min" ? "endpoint" : "startpoint"}]]]
      lappend misses [list $delay $register [get_property $path slack] \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    }
  }
  return $misses
}

proc worst_slack {delay} {
  set worst Inf
  foreach path [find_timing_paths -path_delay $delay -group_path_count 1] {
    set worst [expr {min($worst, [get_property $path slack])}]
  }
  return $worst
}

# The balance cell nearest above a sink, or "".
proc balance_cell_above {pin} {
  global node_of parent
  for {set name $node_of($pin)} {$name ne ""} {set name $parent($name)} {
    if {[string match clk_balance_* $name]} {
      return $name
    }
  }
  return ""
}

proc timing_reverts {misses} {
  global held report
  set reverts {}
  foreach miss $misses {
    lassign $miss delay register slack start end
    set cell [expr {$register eq "" ? "" : [balance_cell_above $register]}]
    if {$register ne ""} {
      set held($register) 1
    }
    if {$cell ne "" && $cell ni $reverts} {
      set kind [expr {$delay eq "min" ? "hold" : "setup"}]
      puts $report [format "  %s %.3f ns from %s to %s: %s goes" $kind $slack $start $end $cell]
      lappend reverts $cell
    }
  }
  return $reverts
}

proc timing_line {misses} {
  global report
  set holds [llength [lsearch -all -index 0 $misses min]]
  puts $report [format "  worst setup %.3f ns, worst hold %.3f ns, %d hold and %d setup paths under the %s" \
    [worst_slack max] [worst_slack min] $holds [expr {[llength $misses] - $holds}] margins]
}

# EDITS
# New cells and nets are named clk_balance_<n> and clk_balance_net_<n>, plain names that the
# written netlist and the SPEF keep as they are. The count goes on from the cells of an earlier run.
set serial 0
foreach inst [$block getInsts] {
  if {[regexp {^clk_balance_(\d+)$} [$inst getName] -> number]} {
    set serial [expr {max($serial, $number + 1)}]
  }
}

proc touch {net} {
  global touched
  if {$net ne "NULL"} {
    lappend touched [$net getName]
  }
}

proc remove_delay {name} {
  global block placed removed
  set inst [$block findInst $name]
  set input_net [[$inst findITerm A] getNet]
  set output_net [[$inst findITerm X] getNet]
  if {[load_count $input_net] - 1 + [load_count $output_net] > $::env(CTS_CLUSTER_SIZE)} {
    puts "clock balance: $name stays, its loads would overload [$input_net getName]"
    return
  }
  foreach iterm [$output_net getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm disconnect
      $iterm connect $input_net
    }
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output_net
  touch $input_net
  set index [lsearch -exact $placed $name]
  if {$index >= 0} {
    set placed [lreplace $placed $index $index]
  } else {
    lappend removed $name
  }
  if {![string match clk_balance_* $name]} {
    lappend ::root_cells_removed $name
  }
}

proc insert_delay {pin cells} {
  global block db serial placed iterm_of
  set iterm $iterm_of($pin)
  set net [$iterm getNet]
  set location [[$iterm getInst] getLocation]
  touch $net
  $iterm disconnect
  foreach master $cells {
    set inst [odb::dbInst_create $block [$db findMaster $master] clk_balance_$serial]
    $inst setLocation {*}$location
    $inst setPlacementStatus PLACED
    set driven [odb::dbNet_create $block clk_balance_net_$serial]
    $driven setSigType CLOCK
    [$inst findITerm A] connect $net
    [$inst findITerm X] connect $driven
    set net $driven
    lappend placed [$inst getName]
    incr serial
  }
  $iterm connect $net
}

# LEGALIZE AND ROUTE
# Only the new and resized cells move: every other cell is locked while they are legalized, and
# gets its own status back after. The fill is placed again around them. Nets whose pins changed
# lose their wires, and the incremental global route and the detailed route lay them again.
proc place_and_route {} {
  global block placed resized touched
  set moving {}
  foreach name [concat $placed $resized] {
    set inst [$block findInst $name]
    lappend moving $inst
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
        touch [$iterm getNet]
      }
    }
  }
  set statuses {}
  foreach inst [$block getInsts] {
    lappend statuses [list $inst [$inst getPlacementStatus]]
    if {[$inst getPlacementStatus] ne "FIXED"} {
      $inst setPlacementStatus LOCKED
    }
  }
  foreach inst $moving {
    $inst setPlacementStatus PLACED
  }
  detailed_placement
  foreach item $statuses {
    lassign $item inst status
    $inst setPlacementStatus $status
  }
  foreach name $placed {
    [$block findInst $name] setPlacementStatus FIRM
  }
  filler_placement $::env(FILL_CELLS)
  foreach name [lsort -unique $touched] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  set drc_report [file rootname $::env(REPORT)]_drc.rpt
  detailed_route -output_drc $drc_report -verbose 0
  if {[file size $drc_report]} {
    utl::error FLW 907 "clock balance: the router left violations, see $drc_report"
  }
  foreach name [lsort -unique $touched] {
    set net [$block findNet $name]
    set pins [expr {$net eq "NULL" ? 0 : [llength [$net getITerms]] + [llength [$net getBTerms]]}]
    if {$pins > 1 && [$net getWire] eq "NULL"} {
      utl::error FLW 908 "clock balance: net $name has no wire after the route"
    }
  }
  check_placement
}

# REPAIR STEPS
# A step's edits are legalized and routed as the rounds' are, and then read in sign-off's view.
proc repair_step {label command} {
  global block placed resized touched report
  remove_fillers
  set before_masters [dict create]
  set before_places [dict create]
  foreach inst [$block getInsts] {
    dict set before_masters [$inst getName] [[$inst getMaster] getName]
    dict set before_places [$inst getName] [$inst getLocation]
  }
  set resized {}
  set placed {}
  set touched {}
  global_route -start_incremental
  {*}$command

  # A moved cell is legalized and its nets routed again as a resized one is.
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before_masters $name]} {
      lappend placed $name
    } elseif {[dict get $before_masters $name] ne [[$inst getMaster] getName] ||
              [dict get $before_places $name] ne [$inst getLocation]} {
      lappend resized $name
    }
  }
  foreach name [dict keys $before_masters] {
    if {[$block findInst $name] eq "NULL"} {
      utl::error FLW 909 "clock balance: $label took out $name"
    }
  }
  puts $report [format "%s: %d cells placed, %d resized" $label [llength $placed] [llength $resized]]
  place_and_route
  extract_signoff
  walk_tree
  spread $label
  set ::misses [timing_misses]
  timing_line $::misses
}

# CLOCK SLEW
# A tree buffer whose loads' middle falls on an SRAM column is legalized beside the column, off
# centre along it as well, and its wires to loads at both ends of the column grow long; the rounds'
# new routes of the nets that they touch can lengthen them further. Sign-off's view loads such wires
# more than the flow's own extraction. After the rounds, the driver of each clock pin over
# BSM_CLOCK_BALANCE_SLEW at the slow corner in sign-off's view is moved to the middle of its loads
# along the side where it stands: the coordinate nearer the middle is set to it, where that point is
# clear of the macros and their halos, and the other is kept. The rounds then run again on the moved
# buffers.
proc macro_boxes {} {
  global block
  set margin [expr {20 * [$block getDbUnitsPerMicron]}]
  set boxes {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    set halo [$inst getHalo]
    set grow [list $margin $margin $margin $margin]
    if {$halo ne "NULL"} {
      set grow [list [expr {[$halo xMin] + $margin}] [expr {[$halo yMin] + $margin}] \
        [expr {[$halo xMax] + $margin}] [expr {[$halo yMax] + $margin}]]
    }
    lappend boxes [list [expr {[$box xMin] - [lindex $grow 0]}] [expr {[$box yMin] - [lindex $grow 1]}] \
      [expr {[$box xMax] + [lindex $grow 2]}] [expr {[$box yMax] + [lindex $grow 3]}]]
  }
  return $boxes
}

proc point_is_free {x y boxes} {
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
      return 0
    }
  }
  return 1
}

proc clock_slews {aim} {
  set over {}
  foreach clock [all_clocks] {
    if {[get_property $clock is_virtual]} {
      continue
    }
    foreach pin [get_fanout -from [get_property $clock sources] -flat] {
      set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
      if {$slew > $aim} {
        lappend over [list $slew [get_full_name $pin] [get_property $pin direction]]
      }
    }
  }
  return [lsort -real -decreasing -index 0 [lsort -unique $over]]
}

proc repair_clock_slew {aim} {
  global block report slew_moves
  set boxes [macro_boxes]
  set moved {}
  foreach item [clock_slews $aim] {
    lassign $item slew name direction
    if {$direction ne "input"} {
      puts $report [format "  %s %.3f ns: a driver's own pin, left" $name $slew]
      continue
    }
    set net [[$block findITerm $name] getNet]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      puts $report [format "  %s %.3f ns: no driver, left" $name $slew]
      continue
    }
    set inst [$driver getInst]
    if {[$inst getName] in $moved} {
      puts $report [format "  %s %.3f ns: its driver %s is moved" $name $slew [$inst getName]]
      continue
    }
    if {[cell_kind [[$inst getMaster] getName]] ne "buffer"} {
      puts $report [format "  %s %.3f ns: its driver %s is no buffer, left" $name $slew [$inst getName]]
      continue
    }
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lassign [$iterm getAvgXY] ok x y
        lappend xs $x
        lappend ys $y
      }
    }
    set middle_x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
    set middle_y [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
    set box [$inst getBBox]
    set centre_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set centre_y [expr {([$box yMin] + [$box yMax]) / 2}]
    set shifts [list [list [expr {$middle_x - $centre_x}] 0] [list 0 [expr {$middle_y - $centre_y}]]]
    if {abs($middle_y - $centre_y) < abs($middle_x - $centre_x)} {
      set shifts [lreverse $shifts]
    }
    set shift {}
    foreach candidate $shifts {
      lassign $candidate dx dy
      if {[point_is_free [expr {$centre_x + $dx}] [expr {$centre_y + $dy}] $boxes]} {
        set shift $candidate
        break
      }
    }
    if {$shift eq ""} {
      puts $report [format "  %s %.3f ns: no free middle for its driver %s, left" $name $slew [$inst getName]]
      continue
    }
    lassign [$inst getLocation] x y
    lassign $shift dx dy
    set status [$inst getPlacementStatus]
    $inst setPlacementStatus PLACED
    $inst setLocation [expr {$x + $dx}] [expr {$y + $dy}]
    $inst setPlacementStatus $status
    lappend moved [$inst getName]
    lappend slew_moves [$inst getName]
    set unit [expr {double([$block getDbUnitsPerMicron])}]
    puts $report [format "  %s %.3f ns: its driver %s moved from (%.1f, %.1f) to (%.1f, %.1f)" $name $slew \
      [$inst getName] [expr {$x / $unit}] [expr {$y / $unit}] [expr {($x + $dx) / $unit}] [expr {($y + $dy) / $unit}]]
  }
}

# ROUNDS
# Each round plans on the extracted tree, routes its edits and extracts again. The timer's own
# estimates of the changed nets were tried in place of the route and missed the extraction by up to
# 0.08 ns. Up to two rounds more take out cells for timing misses of the last one.
puts $report "clk register clock pins, macros apart, func mode at the slow corner, extracted"
puts $report [format "%-12s %6s %8s %8s %8s %8s" stage sinks min mean max skew]
extract
walk_tree
spread before
set misses [timing_misses]
timing_line $misses
set reverts [timing_reverts $misses]
set first_master [dict create]
set root_cells_removed {}
set rounds $::env(BSM_CLOCK_BALANCE_ROUNDS)
set rounds_script {
for {set round 1} {$round <= $rounds + 2} {incr round} {
  if {$round > $rounds && ![llength $reverts]} {
    break
  }
  set resized {}
  set placed {}
  set removed {}
  set touched {}
  set inserted {}
  set removals {}
  set insertions {}
  remove_fillers
  global_route -start_incremental

  # The window ends at the aim, or at the latest sink that no removal or upsizing brings earlier.
  if {$round <= $rounds} {
    walk_tree
    floors
    set high [expr {max($latest_aim, [speed_up $latest_aim])}]
    set low [expr {$high - $window}]
    walk_tree
    find_removable
    plan "" 0.0
  }
  foreach name $reverts {
    remove_delay $name
  }

  # A round that takes out cells of the root balance places no delay cells but in the last round,
  # since the gain of such a removal is known only roughly: the subtrees below are balanced on the
  # next extraction.
  set top_removals 0
  foreach name $removals {
    if {![string match clk_balance_* $name]} {
      incr top_removals
    }
  }
  foreach name $removals {
    puts "clock balance: round $round removes $name"
    remove_delay $name
  }
  if {!$top_removals || $round >= $rounds} {
    foreach insertion $insertions {
      insert_delay {*}[lrange $insertion 0 1]
    }
    set inserted $insertions
  }
  puts $report [format "round %d: window %.3f to %.3f ns, %d cells resized, %d delay cells removed, %d %s" \
    $round $low $high [llength $resized] [llength $removed] [llength $placed] placed]
  place_and_route

  extract
  walk_tree
  spread "round $round"

  # What the delay cells of this round did to their registers, against their nominal delay.
  array unset effects
  foreach insertion $inserted {
    lassign $insertion pin cells kind bases
    set moved {}
    foreach base $bases {
      lassign $base sink before
      lappend moved [expr {$at($sink) - $before}]
    }
    set nominal_delay [tcl::mathop::+ {*}[lmap master $cells {set nominal($master)}]]
    lappend effects($kind) [expr {[mean_of $moved] - $nominal_delay}]
  }
  foreach kind [lsort [array names effects]] {
    set offset($kind) [mean_of $effects($kind)]
    puts $report [format "  ahead of %s: %d insertions, %+.3f ns against the cells' nominal delay" $kind \
      [llength $effects($kind)] $offset($kind)]
  }

  # After a round of removals alone the registers below run early until the next round balances
  # them, so the guard waits for a round that placed delay cells.
  set misses [timing_misses]
  timing_line $misses
  set reverts {}
  if {[llength $inserted] || $round >= $rounds} {
    set reverts [timing_reverts $misses]
  }
  if {![llength $placed] && ![llength $removed] && ![llength $resized] && ![llength $reverts]} {
    break
  }
}
}
eval $rounds_script

# CLOCK SLEW AFTER THE ROUNDS
# Where a driver moved, the rounds run again on the moved buffer from a fresh extraction.
set slew_aim $::env(BSM_CLOCK_BALANCE_SLEW)
set slew_moves {}
extract_signoff
puts $report [format "clock pins over %.3f ns at the slow corner in sign-off's view after the rounds:" $slew_aim]
repair_step [format "clock slew repair to %.3f ns" $slew_aim] [list repair_clock_slew $slew_aim]
if {[llength $slew_moves]} {
  puts $report "rounds again on the moved drivers"
  extract
  walk_tree
  spread "moved"
  set misses [timing_misses]
  timing_line $misses
  set reverts [timing_reverts $misses]
  eval $rounds_script
}

# FINAL REPAIRS
# Setup and then hold are repaired on the data paths in sign-off's view, and the clock tree stays. The
# new, resized and moved cells are legalized and their nets routed as the balance cells were. The guard
# reads both corners in one session on the flow's extraction, so the few paths that the balance took
# under the margins get their repair here rather than a register left early. Setup takes no buffers:
# on the first trial the repair's buffers, timed on estimates, read 0.1 ns worse once routed.
if {[info exists ::env(DONT_USE_CELLS)] && $::env(DONT_USE_CELLS) ne ""} {
  set_dont_use $::env(DONT_USE_CELLS)
}


set setup_repair $::env(BSM_CLOCK_BALANCE_SETUP_REPAIR)
set hold_repair $::env(BSM_CLOCK_BALANCE_HOLD_REPAIR)
extract_signoff
walk_tree
spread "sign-off view"
set misses [timing_misses]
timing_line $misses
repair_step [format "setup repair to %.3f ns" $setup_repair] [list repair_timing -setup -setup_margin \
  $setup_repair -skip_buffering -skip_size_down -skip_pin_swap -skip_gate_cloning -skip_buffer_removal \
  -skip_last_gasp -skip_vt_swap -skip_placing_again]
repair_step [format "hold repair to %.3f ns" $hold_repair] [list repair_timing -hold -hold_margin \
  $hold_repair -skip_pin_swap]
set slews_left [clock_slews $slew_aim]
puts $report [format "clock pins over %.3f ns at the slow corner in sign-off's view at the end: %d" $slew_aim \
  [llength $slews_left]]
foreach item $slews_left {
  puts $report [format "  %s %.3f ns" [lindex $item 1] [lindex $item 0]]
}

# SUMMARY
array unset count
foreach inst [$block getInsts] {
  if {[string match clk_balance_* [$inst getName]]} {
    incr count([[$inst getMaster] getName])
  }
}
set cells 0
set by_master {}
foreach master [lsort [array names count]] {
  incr cells $count($master)
  lappend by_master "$count($master) $master"
}
puts $report "\ndelay cells of the balance: $cells ([join $by_master {, }])"
puts $report "root balance cells removed: [llength $root_cells_removed]"
puts $report "  [join [lsort $root_cells_removed] { }]"
puts $report "timing paths under the margins at the end: [llength $misses]"
foreach miss [lrange $misses 0 19] {
  lassign $miss delay register slack start end
  set kind [expr {$delay eq "min" ? "hold" : "setup"}]
  puts $report [format "  %s %.3f ns from %s to %s" $kind $slack $start $end]
}
puts $report "cells resized: [dict size $first_master]"
foreach name [lsort [dict keys $first_master]] {
  puts $report "  $name [dict get $first_master $name] to [[[$block findInst $name] getMaster] getName]"
}
close $report

write_db $::env(DATABASE_OUT)
