# Sourced after global routing and its repairs

# CLOCK WIRE RULE AGAIN
# Timing repair and legalization move registers after the tree is built, and a leaf of the first
# layout grew from 100 um to 181 um of wire that way. The rule runs once more on the routed nets;
# the resized drivers are legalized and their nets routed again.
source $::env(BSM_FLOW)/clock_rule.tcl
global_route -start_incremental
if {[clock_rule_apply "after global routing"]} {
  detailed_placement
}
global_route -end_incremental
estimate_parasitics -global_routing
