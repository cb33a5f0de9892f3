# Sourced after the macros are placed: every port gets a fixed place on its edge

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {[$die xMax] / double($dbu)}]
set die_height [expr {[$die yMax] / double($dbu)}]
set core [$block getCoreArea]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_middle [expr {($core_bottom + $core_top) / 2.0}]
set halo $::env(BSM_MACRO_HALO)

# Ports in the order given, from a start along one edge at a fixed pitch; west and east pins run
# north to south, north and south pins west to east.
proc place_ports {ports edge start pitch} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die_width [expr {[[$block getDieArea] xMax] / double($dbu)}]
  set die_height [expr {[[$block getDieArea] yMax] / double($dbu)}]
  set position $start
  foreach port $ports {
    switch -- $edge {
      west { set location [list 0 $position]; set layer Metal3 }
      east { set location [list $die_width $position]; set layer Metal3 }
      north { set location [list $position $die_height]; set layer Metal2 }
      south { set location [list $position 0]; set layer Metal2 }
    }
    place_pin -pin_name $port -layer $layer -location $location -force_to_die_boundary
    if {$edge eq "west" || $edge eq "east"} {
      set position [expr {$position - $pitch}]
    } else {
      set position [expr {$position + $pitch}]
    }
  }
}

proc port_names {patterns} {
  set names {}
  foreach pattern $patterns {
    foreach port [lsort -dictionary [get_ports $pattern]] {
      lappend names [get_name $port]
    }
  }
  return $names
}

proc macro_box {inst} {
  set box [$inst getBBox]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
    [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}

# MACRO GEOMETRY
set buffer_height 0
set east_left $core_right
set south_row {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "BLOCK"} {
    continue
  }
  lassign [macro_box $inst] left bottom right top
  set name [string map {\\ {}} [$inst getName]]
  switch -glob -- [$master getName] {
    RM_IHPSG13_1P_256x32* {
      regexp {g_stream\[(\d+)\]} $name -> stream
      set calibration_span($stream) [list $bottom $top]
    }
    RM_IHPSG13_1P_256x48* {
      set buffer_height [expr {$top - $bottom}]
      regexp {g_plane\[(\d+)\]} $name -> plane
      set buffer_span($plane) [list $bottom $top]
    }
    RM_IHPSG13_1P_512x64* {
      set east_left [expr {min($east_left, $left)}]
      switch -glob -- $name {
        *plan* { set plan_bottom $bottom }
        *fit* { set fit_top $top }
      }
    }
  }
  if {abs($bottom - $core_bottom) < 1.0} {
    lappend south_row [list $left $right]
  }
}

# WEST: CHAMBER STREAMS
# Each strip plane's stream enters in the middle of the strip between its calibration table and
# its frame buffers, where its correction sits, and each pad stream between the two strip planes
# of its chamber.
set stream_centre {}
for {set plane 0} {$plane < 4} {incr plane} {
  lassign $calibration_span($plane) cal_bottom cal_top
  lassign $buffer_span($plane) buffer_bottom buffer_top
  if {$cal_top < $buffer_bottom} {
    lappend stream_centre [expr {($cal_top + $buffer_bottom) / 2.0}]
  } else {
    lappend stream_centre [expr {($buffer_top + $cal_bottom) / 2.0}]
  }
}
set upper_low [expr {$core_middle + $buffer_height + $halo}]
set upper_high [expr {$core_top - $buffer_height - $halo}]
set lower_low [expr {$core_bottom + $buffer_height + $halo}]
set lower_high [expr {$core_middle - $buffer_height - $halo}]
lappend stream_centre [expr {($upper_low + $upper_high) / 2.0}] [expr {($lower_low + $lower_high) / 2.0}]
set stream_pitch 2.52
for {set k 0} {$k < 6} {incr k} {
  set ports [port_names [list cs${k}_valid cs${k}_first cs${k}_data*]]
  set start [expr {[lindex $stream_centre $k] + $stream_pitch * ([llength $ports] - 1) / 2.0}]
  place_ports $ports west $start $stream_pitch
}

# NORTH: PACKET AND RESULT STREAMS
# Centred over the east column, where the packet engine and result FIFO sit.
set ports [port_names {pkt_in_* pkt_out_* res_*}]
set north_pitch 4.8
set span [expr {$north_pitch * ([llength $ports] - 1)}]
set start [expr {($east_left + $core_right - $span) / 2.0}]
place_ports $ports north $start $north_pitch

# EAST: INTERLOCK AND SPOT HANDSHAKE
# Beside the tracker, between the plan and the fit history.
set ports [port_names {ilk_active ilk_cause* spot_done spot_index* spot_ack}]
set east_pitch 2.52
set start [expr {($plan_bottom + $fit_top) / 2.0 + $east_pitch * ([llength $ports] - 1) / 2.0}]
place_ports $ports east $start $east_pitch

# SOUTH: CLOCK, RESET, SCAN AND TAP
# clk and rst_n enter in the gap between south-row macros that lies nearest the middle of the die.
set south_row [lsort -real -index 0 $south_row]
set clock_x [expr {$die_width / 2.0}]
set best 1e9
for {set i 1} {$i < [llength $south_row]} {incr i} {
  set gap_left [lindex $south_row [expr {$i - 1}] 1]
  set gap_right [lindex $south_row $i 0]
  if {$gap_right - $gap_left < 10.0} {
    continue
  }
  set centre [expr {($gap_left + $gap_right) / 2.0}]
  if {abs($centre - $die_width / 2.0) < $best} {
    set best [expr {abs($centre - $die_width / 2.0)}]
    set clock_x $centre
  }
}
place_ports {rst_n clk} south [expr {$clock_x - 4.8}] 9.6

# Scan and TAP pins sit under the east column, chain by chain with each input beside its output.
set ports {}
for {set chain 0} {$chain < 16} {incr chain} {
  lappend ports "scan_in\[$chain\]" "scan_out\[$chain\]"
}
lappend ports scan_en tck tms tdi tdo trst_n
set south_pitch 4.8
set start [expr {$east_left + 40.0}]
place_ports $ports south $start $south_pitch
