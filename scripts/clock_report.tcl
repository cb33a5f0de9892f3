# Clock tree figures of a saved stage in one mode at one corner: insertion delay and skew per
# clock, and the clock arrival at every macro against the flops that drive it, with the hold slack
# at the macro's inputs.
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
}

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
    set net [expr {$input eq "NULL" ? "NULL" : [$input getNet]}]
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
foreach kind {free gated} {
  if {![llength $latency($kind)]} {
    continue
  }
  set low [tcl::mathfunc::min {*}$latency($kind)]
  set high [tcl::mathfunc::max {*}$latency($kind)]
  puts $report [format "%-10s %6d %8.3f %8.3f %8.3f %8.3f %4d-%-3d" $kind [llength $latency($kind)] $low \
    [mean_of $latency($kind)] $high [expr {$high - $low}] [tcl::mathfunc::min {*}$cells($kind)] \
    [tcl::mathfunc::max {*}$cells($kind)]]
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
