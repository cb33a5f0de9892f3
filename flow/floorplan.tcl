# Sourced before initialize_floorplan. The die and core are fixed at RTL freeze (flow/config.mk),
# so the netlist's area is only reported against them.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set db [ord::get_db]
source $::env(BSM_FLOW)/unscanned.tcl

# AREA OF CELLS AND MACROS
# Every flop but the TAP's asynchronously reset ones is swapped to its scan twin after this step,
# so the utilization counts the twin's area.
set cell_area 0.0
set scan_growth 0.0
set macro_area 0.0
set flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master getType] eq "BLOCK"} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  set twin [$db findMaster [regsub {^sg13g2_df} [$master getName] sg13g2_sdf]]
  if {$twin eq "NULL" || [$twin getName] eq [$master getName]} {
    continue
  }
  if {![unscanned_flop $inst]} {
    incr flops
    set twin_area [expr {double([$twin getWidth]) * [$twin getHeight] / $dbu / $dbu}]
    set scan_growth [expr {$scan_growth + $twin_area - $area}]
  }
}

# REPORT
lassign $::env(DIE_AREA) die_x0 die_y0 die_x1 die_y1
lassign $::env(CORE_AREA) core_x0 core_y0 core_x1 core_y1
set core_area [expr {($core_x1 - $core_x0) * ($core_y1 - $core_y0)}]
set utilization [expr {100.0 * ($cell_area + $scan_growth + $macro_area) / $core_area}]
set lines [list \
  [format "cells before scan      %10.0f um2" $cell_area] \
  [format "scan flops             %10d" $flops] \
  [format "scan growth            %10.0f um2" $scan_growth] \
  [format "macros                 %10.0f um2" $macro_area] \
  [format "die                    %10.2f x %.2f um" [expr {$die_x1 - $die_x0}] [expr {$die_y1 - $die_y0}]] \
  [format "core                   %10.2f x %.2f um at %.2f %.2f" [expr {$core_x1 - $core_x0}] \
    [expr {$core_y1 - $core_y0}] $core_x0 $core_y0] \
  [format "utilization            %10.1f %%" $utilization]]
set report [open $::env(REPORTS_DIR)/outline.txt w]
foreach line $lines {
  puts $line
  puts $report $line
}
close $report

# A netlist that no longer fits the frozen core at the planned utilization needs a new freeze.
if {$utilization > $::env(BSM_UTILIZATION) + 1.0} {
  utl::error FLW 903 [format "utilization %.1f%% exceeds the frozen outline's %s%%" $utilization \
    $::env(BSM_UTILIZATION)]
}
