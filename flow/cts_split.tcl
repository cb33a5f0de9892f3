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

source $::env(BSM_FLOW)/gate_copies.tcl
