# Run as: openroad -exit scripts/layout_image.tcl, with LAYOUT_DEF and LAYOUT_IMAGE in the environment,
# LAYOUT_RESOLUTION (microns a pixel, 4 by default) where a routed picture must stay small, and
# LAYOUT_LAYERS, the layers shown (the top supply straps by default), and LAYOUT_WIRES=1 to show
# signal and clock wires on them
# The flow's platform has the via rules that the grid uses; the kit's own technology LEF lacks them.
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach macro {RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist} {
  read_lef $kit/sg13g2_sram/lef/$macro.lef
}
read_def $::env(LAYOUT_DEF)

# Cells, macros and the top supply straps; the lower supply layers would hide the placement.
set layers [expr {[info exists ::env(LAYOUT_LAYERS)] ? $::env(LAYOUT_LAYERS) : {TopMetal1 TopMetal2}}]
set wires [expr {[info exists ::env(LAYOUT_WIRES)] && $::env(LAYOUT_WIRES)}]
set options [list {Layers/* false} [list Nets/Signal $wires] [list Nets/Clock $wires] {Instances/* true}]
foreach layer $layers {
  lappend options [list Layers/$layer true]
}
set display {}
foreach option $options {
  lappend display -display_option $option
}
set resolution [expr {[info exists ::env(LAYOUT_RESOLUTION)] ? $::env(LAYOUT_RESOLUTION) : 4}]
save_image -resolution $resolution {*}$display $::env(LAYOUT_IMAGE)
