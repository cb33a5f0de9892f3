# Sourced before initialize_floorplan: sets DIE_AREA and CORE_AREA from the netlist's area

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set db [ord::get_db]
source $::env(BSM_FLOW)/unscanned.tcl

# AREA OF CELLS AND MACROS
# Every flop but the TAP's asynchronously reset ones is swapped to its scan twin after this step,
# so the outline counts the twin's area.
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

# OUTLINE
# The die is 4:3. The core is the die less a margin on each side, rounded down to whole sites and
# rows and set on the site grid, and must hold the cells and macros at the target utilization.
set site_width 0.48
set row_height 3.78
set margin $::env(BSM_DIE_MARGIN)
set utilization [expr {$::env(BSM_UTILIZATION) / 100.0}]
set needed_core [expr {($cell_area + $scan_growth + $macro_area) / $utilization}]

# (W - 2m)(0.75 W - 2m) = A, solved for the die width W
set a 0.75
set b [expr {-2.0 * $margin * 1.75}]
set c [expr {4.0 * $margin * $margin - $needed_core}]
set die_width [expr {(-$b + sqrt($b * $b - 4.0 * $a * $c)) / (2.0 * $a)}]

# Widths are whole multiples of 0.4 um, so that the height of three quarters stays on the 5 nm grid.
set die_width [expr {ceil($die_width / 0.4) * 0.4}]
set die_height [expr {$die_width * 0.75}]
set core_width [expr {floor(($die_width - 2 * $margin) / $site_width) * $site_width}]
set core_height [expr {floor(($die_height - 2 * $margin) / $row_height) * $row_height}]
set core_x [expr {round(($die_width - $core_width) / 2.0 / $site_width) * $site_width}]
set core_y [expr {round(($die_height - $core_height) / 2.0 / $row_height) * $row_height}]

set ::env(DIE_AREA) [format "0 0 %.2f %.2f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.2f %.2f %.2f %.2f" $core_x $core_y [expr {$core_x + $core_width}] \
  [expr {$core_y + $core_height}]]

# REPORT
set core_area [expr {$core_width * $core_height}]
set lines [list \
  [format "cells before scan      %10.0f um2" $cell_area] \
  [format "scan flops             %10d" $flops] \
  [format "scan growth            %10.0f um2" $scan_growth] \
  [format "macros                 %10.0f um2" $macro_area] \
  [format "die                    %10.2f x %.2f um" $die_width $die_height] \
  [format "core                   %10.2f x %.2f um at %.2f %.2f" $core_width $core_height $core_x $core_y] \
  [format "utilization            %10.1f %%" \
    [expr {100.0 * ($cell_area + $scan_growth + $macro_area) / $core_area}]]]
set report [open $::env(REPORTS_DIR)/outline.txt w]
foreach line $lines {
  puts $line
  puts $report $line
}
close $report
