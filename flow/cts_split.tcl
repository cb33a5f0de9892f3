# Sourced before the clock tree is built

# MACRO CLOCK PINS OFF THE TREE
# The macros are to be clocked well ahead of the flops that drive them, and the tree builder
# balances every sink of a clock alike. Their clock pins move to a net of their own, left
# undriven while the flops' tree is built; flow/cts.tcl then gives that net its own branch.
set block [ord::get_db_block]
set clock_net [[$block findBTerm clk] getNet]
set macro_clock [odb::dbNet_create $block $::env(BSM_MACRO_CLOCK_NET)]
$macro_clock setSigType CLOCK

set moved 0
foreach term [$clock_net getITerms] {
  if {[[[$term getInst] getMaster] isBlock]} {
    $term disconnect
    $term connect $macro_clock
    incr moved
  }
}
puts "clock: $moved macro clock pins taken off [$clock_net getName]"

# CLOCK GATES BESIDE THEIR REGISTERS
# Global placement leaves clock nets out, so a gate lands where its enable and scan_en pull it, up
# to several hundred um from its registers. Each gate moves to the centre of the registers it
# clocks, where the tree builder then starts the gate's subtree. The tree step legalizes it.
set gates 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1"} {
    continue
  }
  set xs {}
  set ys {}
  foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      set box [[$iterm getInst] getBBox]
      lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
      lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
    }
  }
  if {![llength $xs]} {
    utl::error FLW 905 "clock gate [$inst getName] clocks nothing"
  }
  $inst setLocation [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
  $inst setPlacementStatus PLACED
  incr gates
}
puts "clock: $gates clock gates moved to the centre of their registers"
