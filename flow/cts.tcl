# Sourced after the flops' clock tree is built, before timing repair

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set db [ord::get_db]
set clock_port [$block findBTerm clk]
set clock_net [$clock_port getNet]
set macro_clock [$block findNet $::env(BSM_MACRO_CLOCK_NET)]
set target $::env(BSM_MACRO_CLOCK_ADVANCE)
set tolerance 0.05

# MACRO BRANCH
# A buffer beside the clk port drives the macros' clock net, which gets a small tree of its own
# from there. Inverters are the fastest cells of the kit for the long runs to the far macros.
set port_box [[lindex [$clock_port getBPins] 0] getBBox]
set core [$block getCoreArea]
set root [odb::dbInst_create $block [$db findMaster sg13g2_buf_16] clk_macro_root]
$root setLocation [$port_box xMin] [expr {[$core yMin] + round(4 * 3.78 * $dbu)}]
$root setPlacementStatus PLACED
[$root findITerm A] connect $clock_net
[$root findITerm X] connect $macro_clock

clock_tree_synthesis -clk_nets [$macro_clock getName] -sink_clustering_size 8 -max_skew 0.1 \
  -max_slew 0.15 -buf_list {sg13g2_inv_8 sg13g2_inv_16}

# MACRO ADVANCE
# The advance of a macro is the mean clock latency of the flops that drive its inputs less the
# latency at its own clock pins. A pin's latency is the earlier of its two edges, so that rising
# and falling clock pins are measured alike.
proc clock_latency {pin} {
  return [expr {min([get_property $pin arrival_max_rise], [get_property $pin arrival_max_fall])}]
}

proc mean_of {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

proc macro_advance {} {
  estimate_parasitics -placement
  set advances {}
  foreach inst [get_cells -hierarchical -filter "ref_name =~ RM_IHPSG13_*"] {
    set drivers {}
    set own {}
    foreach pin [get_pins -of_objects $inst -filter "direction == input"] {
      if {[get_property $pin is_clock]} {
        lappend own [clock_latency $pin]
        continue
      }
      foreach start [get_fanin -to $pin -flat -startpoints_only] {
        if {[get_property $start is_register_clock]} {
          lappend drivers [clock_latency $start]
        }
      }
    }
    if {[llength $drivers]} {
      lappend advances [expr {[mean_of $drivers] - [mean_of $own]}]
    }
  }
  return [mean_of $advances]
}

# The advance is brought within reach of its target by buffers in series at the root: ahead of the
# flops' tree while the macros are not early enough, ahead of the macro branch while they are too
# early.
set_propagated_clock [all_clocks]
set advance [macro_advance]
puts [format "clock: macros %.3f ns ahead of their drivers on their own branch" $advance]
set early [expr {$advance > $target}]
# A buffer ahead of the macro branch takes the root's place among the clk net's loads. The
# buffer's name gets a number appended, so it is found again on the net.
set step 0
set macro_side [$root getName]
while {abs($advance - $target) > $tolerance && ($advance > $target) == $early && $step < 12} {
  set loads {}
  foreach pin [get_pins -of_objects [get_nets [$clock_net getName]] -filter "direction == input"] {
    if {([get_full_name [get_property $pin instance]] eq $macro_side) == $early} {
      lappend loads $pin
    }
  }
  if {![llength $loads]} {
    utl::error FLW 906 "no clk load ahead of the [expr {$early ? "macro" : "flop"}] tree"
  }
  set side [expr {$early ? "macro" : "flop"}]
  insert_buffer -buffer_cell sg13g2_buf_4 -load_pins $loads \
    -buffer_name clk_${side}_delay_$step -net_name clk_${side}_delay_$step
  if {$early} {
    foreach pin [get_pins -of_objects [get_nets [$clock_net getName]] -filter "direction == input"] {
      set name [get_full_name [get_property $pin instance]]
      if {[string match clk_macro_delay_* $name]} {
        set macro_side $name
      }
    }
  }
  set advance [macro_advance]
  puts [format "clock: delay %d ahead of the %s tree, macros %.3f ns ahead" $step $side $advance]
  incr step
}

# CLOCK WIRE RULE
# Once more over every clock net, the tck tree and the macro branch included.
source $::env(BSM_FLOW)/clock_rule.tcl
clock_rule_apply "all trees"

# SCAN CHAINS
# Stitched now that the tree's branches are known.
source $::env(BSM_FLOW)/scan_chains.tcl

# CONSTRAINTS AGAIN
# Port delays count from the mean arrival at the registers, which the tree has now set.
set ::clock_tree_built 1
read_sdc $::env(BSM_SDC_SOURCE)
set_propagated_clock [all_clocks]

# TREE BEFORE REPAIR
# Saved for the clock report, which reads hold at the macro inputs before any repair.
detailed_placement
estimate_parasitics -placement
orfs_write_db $::env(RESULTS_DIR)/4_1_tree.odb
orfs_write_sdc $::env(RESULTS_DIR)/4_1_tree.sdc

# TREE HELD IN PLACE
# Repair would otherwise move the tree's cells to make room for its own, and the moved roots of the
# gated leaves cost the tree tens of picoseconds of skew.
set held 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
      $inst setPlacementStatus FIRM
      incr held
      break
    }
  }
}
puts "clock: $held tree cells held in place"

# REPAIR
repair_timing_helper
detailed_placement
check_placement -verbose
