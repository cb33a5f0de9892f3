# Run as: gatesyn tools/synth.tcl, with the variables below in the environment (tools.mk sets them)

set top $env(SYNTH_TOP)
set out_dir $env(SYNTH_DIR)
set fit_lanes $env(FIT_LANES)
set platform $env(PDK_ROOT)/ihp-sg13g2/libs.ref
set macros {RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist}

# LIBRARIES
# The standard cells come first, since the first Liberty file sets the units.
read_liberty $platform/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro $macros {
  read_liberty $platform/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib
}

read_lef $platform/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $platform/sg13g2_stdcell/lef/sg13g2_stdcell.lef
foreach macro $macros {
  read_lef $platform/sg13g2_sram/lef/$macro.lef
}

# Flops stay plain, so that the flow swaps every one of them to its scan twin; the other cells are
# those that the layout's platform also bars.
set_dont_use {sg13g2_sdf* sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2}

set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO} -per_port
set_thread_count $env(SYNTH_THREADS)

# SOURCES
read_rtl -top $top -parameter FIT_LANES=$fit_lanes -ignore_assertions {*}$env(SYNTH_SOURCES)

# REGISTERS AND HIERARCHY
# Every register of the text keeps its own flop and polarity, so that sign-off's register
# mapping and the equivalence check can pair them by name.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Units stay modules, so that their cells can be counted and fenced by instance path.
set_keep_hierarchy {*}$env(SYNTH_KEEP)

# CONSTRAINTS
read_sdc -read_dir /opt/signoff $env(SYNTH_SDC)

# Clock gates of the wrappers stay, also those that reset or test mode hold open.
set_dont_touch [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1"]

# BUILD
# Under the 7.8 ns clock the divider step was out of reach, and the tool then relaxed every path
# by as much, leaving slow adders across the block (FLOW-042). A free period, at 1% of it worth
# 1% of area, builds the sums for speed where they count: worst estimated slack -1.99 to -0.46 ns
# and TNS -1642 to -33 ns, for 5% more cells.
synthesize -effort $env(SYNTH_EFFORT) -tradeoff 1 -stages $out_dir/stages

report_results > $out_dir/results.txt
report_estimate > $out_dir/estimate.txt
report_cell_usage > $out_dir/cell_usage.txt
report_checks -path_count 20 > $out_dir/paths.txt
write_netlist $out_dir/$top.v
write_register_record $out_dir/registers.tsv

# CELLS PER UNIT
# A unit is the instance path of a cell without its last name. Cells of the top itself count
# under "top".
set unit_cells [dict create]
set unit_area [dict create]
foreach cell [get_cells -hierarchical *] {
  if {[get_property $cell is_macro]} {
    continue
  }
  set name [get_full_name $cell]
  set cut [string last / $name]
  set path [expr {$cut < 0 ? "top" : [string range $name 0 [expr {$cut - 1}]]}]
  if {![dict exists $unit_cells $path]} {
    dict set unit_cells $path 0
    dict set unit_area $path 0.0
  }
  dict incr unit_cells $path
  dict set unit_area $path [expr {[dict get $unit_area $path] + [get_property $cell area]}]
}

set report [open $out_dir/unit_cells.tsv w]
puts $report "unit\tcells\tarea_um2"
set total_cells 0
set total_area 0.0
foreach path [lsort [dict keys $unit_cells]] {
  set cells [dict get $unit_cells $path]
  set area [dict get $unit_area $path]
  puts $report [format "%s\t%d\t%.1f" $path $cells $area]
  incr total_cells $cells
  set total_area [expr {$total_area + $area}]
}
puts $report [format "total\t%d\t%.1f" $total_cells $total_area]
close $report
puts [format "cells without macros: %d, area %.0f um2, FIT_LANES %s" $total_cells $total_area $fit_lanes]
