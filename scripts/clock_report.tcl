# Clock tree figures of a saved stage in one mode at one corner: insertion delay and skew per
# clock, the cells on each flop's clock path, the single-fanout buffers above the gates, and the
# clock arrival at every macro against the flops that drive it, with the hold slack at the macro's
# inputs.
# Environment: DATABASE, MODE (an SDC of constraints/), CORNER (slow or fast), PARASITICS
# (placement or global_routing estimates, extraction of a routed layout, or a SPEF file) and REPORT.

source [file join [file dirname [info script]] corner_liberty.tcl]
read_db $::env(DATABASE)

# The port delays of the SDC count from the mean arrival of the built tree.
set ::clock_tree_built 1
read_sdc constraints/bsm_$::env(MODE).sdc
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
if {[file exists $::env(PARASITICS)]} {
  read_spef $::env(PARASITICS)
} elseif {$::env(PARASITICS) eq "extraction"} {
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $::env(REPORT).spef
  read_spef $::env(REPORT).spef
  file delete $::env(REPORT).spef
} else {
  estimate_parasitics -$::env(PARASITICS)
}

# A pin's latency is the earlier of its two edges, so that rising and falling clock pins are
# measured alike.
proc clock_latency {pin} {
  return [expr {min([get_property $pin arrival_max_rise], [get_property $pin arrival_max_fall])}]
}

proc mean_of {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

proc is_macro {inst} {
  return [string match RM_IHPSG13_* [get_property $inst ref_name]]
}

set report [open $::env(REPORT) w]
puts $report "mode $::env(MODE), corner $corner, [file tail $::env(DATABASE)], parasitics [file tail $::env(PARASITICS)]"

# INSERTION DELAY AND SKEW
# Late arrivals at register clock pins, macros apart. The skew is their spread; the timer's own
# figure, with uncertainty and reconvergence, follows in report_clock_skew below.
puts $report "\n[format {%-6s %6s %8s %8s %8s %8s} clock sinks min mean max skew]"
set insertion {}
foreach clock [all_clocks] {
  set latencies {}
  foreach pin [all_registers -clock_pins -clock $clock] {
    if {![is_macro [get_property $pin instance]]} {
      lappend latencies [clock_latency $pin]
    }
  }
  if {![llength $latencies]} {
    puts $report [format "%-6s %6d" [get_name $clock] 0]
    continue
  }
  set low [tcl::mathfunc::min {*}$latencies]
  set high [tcl::mathfunc::max {*}$latencies]
  puts $report [format "%-6s %6d %8.3f %8.3f %8.3f %8.3f" [get_name $clock] [llength $latencies] $low \
    [mean_of $latencies] $high [expr {$high - $low}]]
  lappend insertion [format "insertion delay %s: mean %.3f ns, worst %.3f ns" [get_name $clock] \
    [mean_of $latencies] $high]
}
puts $report "\n[join $insertion \n]"

# GATED AND FREE FLOPS
# The clk flops behind a clock gate and those without one, apart, with the cells on each clock path.
proc gated_depth {pin} {
  set block [ord::get_db_block]
  set iterm [$block findITerm [get_full_name $pin]]
  set net [$iterm getNet]
  set gated 0
  set depth 0
  while {$net ne "NULL" && ![llength [$net getBTerms]]} {
    set driver NULL
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        set driver [$term getInst]
      }
    }
    if {$driver eq "NULL"} {
      break
    }
    incr depth
    set input [$driver findITerm A]
    if {[string match sg13g2_*lgcp* [[$driver getMaster] getName]]} {
      set gated 1
      set input [$driver findITerm CLK]
    }
    if {$input eq "NULL"} {
      error "clock path of [get_full_name $pin] passes [$driver getName] ([[$driver getMaster] getName])"
    }
    set net [$input getNet]
  }
  return [list $gated $depth]
}

puts $report "\n[format {%-10s %6s %8s %8s %8s %8s %8s} clk sinks min mean max skew cells]"
foreach kind {free gated} {
  set latency($kind) {}
  set cells($kind) {}
}
foreach pin [all_registers -clock_pins -clock [get_clocks clk]] {
  if {[is_macro [get_property $pin instance]]} {
    continue
  }
  lassign [gated_depth $pin] gated depth
  set kind [expr {$gated ? "gated" : "free"}]
  lappend latency($kind) [clock_latency $pin]
  lappend cells($kind) $depth
}
set skews {}
foreach kind {free gated} {
  if {![llength $latency($kind)]} {
    continue
  }
  set low [tcl::mathfunc::min {*}$latency($kind)]
  set high [tcl::mathfunc::max {*}$latency($kind)]
  puts $report [format "%-10s %6d %8.3f %8.3f %8.3f %8.3f %4d-%-3d" $kind [llength $latency($kind)] $low \
    [mean_of $latency($kind)] $high [expr {$high - $low}] [tcl::mathfunc::min {*}$cells($kind)] \
    [tcl::mathfunc::max {*}$cells($kind)]]
  lappend skews [format "%s %.3f ns over %d" $kind [expr {$high - $low}] [llength $latency($kind)]]
}
set every [concat $latency(free) $latency(gated)]
set low [tcl::mathfunc::min {*}$every]
set high [tcl::mathfunc::max {*}$every]
puts $report [format "\nskew clk flops: %.3f ns over %d, %s" [expr {$high - $low}] [llength $every] [join $skews ", "]]

# CELLS FROM THE PORT
puts $report "\n[format {%-6s %6s %6s %6s} cells free gated all]"
set every [concat $cells(free) $cells(gated)]
foreach depth [lsort -integer -unique $every] {
  set counts {}
  foreach kind {free gated} {
    lappend counts [llength [lsearch -all -exact $cells($kind) $depth]]
  }
  puts $report [format "%6d %6d %6d %6d" $depth {*}$counts [tcl::mathop::+ {*}$counts]]
}
puts $report [format "cells from the clk port to a flop: %d-%d" [tcl::mathfunc::min {*}$every] \
  [tcl::mathfunc::max {*}$every]]

# SINGLE-FANOUT BUFFERS ABOVE THE GATES
# The clk tree is walked down from its port, gates included. Above the gates it toggles in every
# cycle, so a buffer or inverter there whose output has one load costs power without splitting the
# clock. Those in a row form one chain, listed with the flops and macros below it.
proc add_sinks {name flops macros} {
  global sinks
  dict set sinks $name flops [expr {[dict get $sinks $name flops] + $flops}]
  dict set sinks $name macros [lsort -unique [concat [dict get $sinks $name macros] $macros]]
}

set nodes [dict create]
set children [dict create]
set order {}
set sinks [dict create "" {flops 0 macros {}}]
set queue [list [list [get_ports clk] "" 0 0]]
for {set at 0} {$at < [llength $queue]} {incr at} {
  lassign [lindex $queue $at] driver parent depth gated
  set loads [get_pins -of_objects [get_nets -of_objects $driver] -filter "direction == input"]
  if {$parent ne ""} {
    dict set nodes $parent loads [llength $loads]
  }
  foreach load $loads {
    set cell [get_property $load instance]
    set gate [get_property $cell is_clock_gate]
    if {!$gate && ![get_property $cell is_buffer] && ![get_property $cell is_inverter]} {
      # Macros are kept by name, since their two clock pins can hang on different nets.
      if {[is_macro $cell]} {
        add_sinks $parent 0 [list [get_full_name $cell]]
      } else {
        add_sinks $parent 1 {}
      }
      continue
    }
    set name [get_full_name $cell]
    set output [get_pins -of_objects $cell -filter "direction == output"]
    dict set nodes $name [dict create parent $parent depth [expr {$depth + 1}] input $load output $output \
      above [expr {!$gated && !$gate}] loads 0]
    dict lappend children $parent $name
    dict set sinks $name {flops 0 macros {}}
    lappend order $name
    lappend queue [list $output $name [expr {$depth + 1}] [expr {$gated || $gate}]]
  }
}
foreach name [lreverse $order] {
  add_sinks [dict get $nodes $name parent] [dict get $sinks $name flops] [dict get $sinks $name macros]
}

proc single_fanout {name} {
  global nodes
  return [expr {$name ne "" && [dict get $nodes $name above] && [dict get $nodes $name loads] == 1}]
}

# A chain starts at a single-fanout cell whose driver is not one, and follows its load down.
set chains {}
set depths [dict create]
foreach name $order {
  if {![single_fanout $name]} {
    continue
  }
  dict incr depths [dict get $nodes $name depth]
  if {[single_fanout [dict get $nodes $name parent]]} {
    continue
  }
  set chain [list $name]
  while {[dict exists $children [lindex $chain end]]} {
    set next [dict get $children [lindex $chain end]]
    if {[llength $next] != 1 || ![single_fanout [lindex $next 0]]} {
      break
    }
    lappend chain [lindex $next 0]
  }
  lappend chains $chain
}

# One row a chain, those ahead of flops first, by depth.
set rows {}
foreach chain $chains {
  set first [dict get $nodes [lindex $chain 0]]
  set last [dict get $nodes [lindex $chain end]]
  set below [dict get $sinks [lindex $chain end]]
  set branch [expr {[dict get $below flops] ? "flops" : "macros"}]
  set delay [expr {[clock_latency [dict get $last output]] - [clock_latency [dict get $first input]]}]
  set load [get_pins -of_objects [get_nets -of_objects [dict get $last output]] -filter "direction == input"]
  set load_cell [get_property [get_property $load instance] ref_name]
  lappend rows [list $branch [dict get $first depth] [dict get $last depth] [llength $chain] $delay \
    [dict get $below flops] [llength [dict get $below macros]] $load_cell $chain]
}
set rows [lsort -index 0 [lsort -integer -index 1 $rows]]

set count [tcl::mathop::+ 0 {*}[dict values $depths]]
set on_flops [tcl::mathop::+ 0 {*}[lmap row $rows {expr {[lindex $row 0] eq "flops" ? [lindex $row 3] : 0}}]]
set longest [tcl::mathfunc::max 0 {*}[lmap row $rows {lindex $row 3}]]
puts $report [format "\nsingle-fanout buffers above the gates: %d in %d chains of 1 to %d cells, %s" $count \
  [llength $chains] $longest "$on_flops ahead of flops, [expr {$count - $on_flops}] on the macro branch"]
set histogram {}
foreach depth [lsort -integer [dict keys $depths]] {
  lappend histogram "$depth: [dict get $depths $depth]"
}
puts $report "single-fanout buffers by depth: [join $histogram {, }]"
if {[llength $rows]} {
  puts $report "\n[format {%-7s %-7s %5s %7s %6s %6s  %-31s %s} branch depths cells delay flops macros load chain]"
}
foreach row $rows {
  lassign $row branch top bottom length delay flops macros load chain
  puts $report [format "%-7s %-7s %5d %7.3f %6d %6d  %-31s %s" $branch $top-$bottom $length $delay $flops $macros \
    $load [join $chain " "]]
}

# MACROS AGAINST THEIR DRIVERS
# The advance is the mean latency of the flops that drive a macro's inputs less the latency at
# its clock pins. Hold slack is the worst over its inputs, and the count is of inputs that miss.
puts $report "\n[format {%-66s %7s %7s %7s %7s %7s %5s} macro clock drivers driver advance hold miss]"
set advances {}
set worst_hold 1e9
foreach inst [get_cells -hierarchical -filter "ref_name =~ RM_IHPSG13_*"] {
  set own {}
  set drivers {}
  set hold 1e9
  set misses 0
  foreach pin [get_pins -of_objects $inst -filter "direction == input"] {
    if {[get_property $pin is_clock]} {
      lappend own [clock_latency $pin]
      continue
    }
    set slack [get_property $pin slack_min]
    if {$slack eq "" || $slack > 1e6} {
      continue
    }
    set hold [expr {min($hold, $slack)}]
    if {$slack < 0} {
      incr misses
    }
    foreach start [get_fanin -to $pin -flat -startpoints_only] {
      if {[get_property $start is_register_clock]} {
        lappend drivers [clock_latency $start]
      }
    }
  }
  set clock_at [mean_of $own]
  set driver_at [expr {[llength $drivers] ? [mean_of $drivers] : $clock_at}]
  lappend advances [expr {$driver_at - $clock_at}]
  set worst_hold [expr {min($worst_hold, $hold)}]
  puts $report [format "%-66s %7.3f %7d %7.3f %7.3f %7.3f %5d" [get_full_name $inst] $clock_at \
    [llength $drivers] $driver_at [expr {$driver_at - $clock_at}] $hold $misses]
}
puts $report [format "\nmacro advance min %.3f mean %.3f max %.3f ns, worst hold at macro inputs %.3f ns" \
  [tcl::mathfunc::min {*}$advances] [mean_of $advances] [tcl::mathfunc::max {*}$advances] $worst_hold]
close $report

report_clock_skew -digits 3 >> $::env(REPORT)
