# CLOCKS
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name tck -period $tck_period [get_ports tck]

set_clock_uncertainty -setup 0.235 [get_clocks {clk tck}]
set_clock_uncertainty -hold 0.05 [get_clocks {clk tck}]

# Every pin of both clock trees is held to 0.3 ns of slew at both corners, below the 0.38 ns that
# the SRAMs allow on their clock pins at the fast corner.
set_max_transition -clock_path 0.3 [get_clocks {clk tck}]

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# PORT DRIVERS AND LOADS
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# INNER PINS
# Registers keep their RTL names. Levels are joined by '/' where synthesis keeps the module
# and by '.' where it flattens it, so a pattern written with '/' is also tried with '.'. A
# name that finds nothing stops the file.
proc leaf_pins {pattern} {
  set cut [string last / $pattern]
  set flat [string map {/ .} [string range $pattern 0 [expr {$cut - 1}]]][string range $pattern $cut end]
  set pins [get_pins -quiet $pattern]
  if {![llength $pins]} {
    set pins [get_pins -quiet $flat]
  }
  if {![llength $pins]} {
    error "no pin matches $pattern"
  }
  return $pins
}

proc leaf_cells {pattern} {
  set cells [get_cells -quiet $pattern]
  if {![llength $cells]} {
    set cells [get_cells -quiet [string map {/ .} $pattern]]
  }
  if {![llength $cells]} {
    error "no cell matches $pattern"
  }
  return $cells
}

# A value held on some load pins is set where it starts, at the first pin behind them that
# is no buffer or inverter output, and the inversions on the way are counted. This keeps the
# value right where synthesis stores a register inverted or layout adds buffers.
proc hold_value {value load_pins} {
  set sources [dict create]
  foreach pin $load_pins {
    set level $value
    while {1} {
      set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
      set cell [get_cells -of_objects $driver]
      if {[get_property $cell is_buffer]} {
        set pin [get_pins -of_objects $cell -filter "direction == input"]
      } elseif {[get_property $cell is_inverter]} {
        set pin [get_pins -of_objects $cell -filter "direction == input"]
        set level [expr {1 - $level}]
      } else {
        break
      }
    }
    set name [get_full_name $driver]
    if {[dict exists $sources $name] && [lindex [dict get $sources $name] 1] != $level} {
      error "$name would have to be both 0 and 1"
    }
    dict set sources $name [list $driver $level]
  }
  dict for {name source} $sources {
    lassign $source driver level
    # Value of the mode at the source
    set_case_analysis $level $driver
  }
}

# The instruction register resets to IDCODE (0001). Synthesis stores a bit inverted where
# its flop cannot reset to that value, so the level put on Q follows the flop's own reset.
proc hold_instruction {bits} {
  set idcode [dict create 0 1 1 0 2 0 3 0]
  dict for {bit value} $bits {
    set cell [leaf_cells "u_tap/instruction\[$bit\]*"]
    set sets [llength [get_pins -quiet -of_objects $cell -filter "lib_pin_name == SET_B"]]
    set clears [llength [get_pins -quiet -of_objects $cell -filter "lib_pin_name == RESET_B"]]
    if {$sets == $clears} {
      error "[get_full_name $cell] has no single reset that tells how it stores its bit"
    }
    set level [expr {$value ^ $sets ^ [dict get $idcode $bit]}]
    # Instruction bit of the mode, stored as the flop's reset gives it
    set_case_analysis $level [get_pins -of_objects $cell -filter "lib_pin_name == Q"]
  }
}

# CROSSINGS
set start_sync [leaf_pins {u_bist_start_sync/meta*/D}]
set done_sync [leaf_pins {u_tap/u_done_sync/meta*/D}]
set bist_register [leaf_pins {u_tap/data_shift*/D}]
set instruction [leaf_cells {u_tap/instruction[*}]

# The BIST start bit leaves a tck flop for the two-flop synchroniser in the clk domain, so
# its delay is held to one clk period and its hold check is dropped.
set_max_delay -ignore_clock_latency $clk_period -from [get_clocks tck] -to $start_sync
# Hold side of the BIST start crossing
set_false_path -hold -from [get_clocks tck] -to $start_sync

# BIST done enters the TAP through its own two-flop synchroniser in the tck domain.
set_max_delay -ignore_clock_latency $tck_period -from [get_clocks clk] -to $done_sync
# Hold side of the BIST done crossing
set_false_path -hold -from [get_clocks clk] -to $done_sync

# The fail bits are captured straight into the BIST data register. They are stable from
# the cycle in which done rises, and Capture-DR takes them only once the synchronised done
# is seen, so one tck period bounds them and no hold check applies.
set_max_delay -ignore_clock_latency $tck_period -from [get_clocks clk] -to $bist_register
# Hold side of the fail bit crossing
set_false_path -hold -from [get_clocks clk] -to $bist_register

# test_mode is decoded from the unscanned instruction register and reaches the interlock
# outputs, the arming check and, from release 2.1, the reset roots without a synchroniser. It
# changes only at the entry to and exit from scan mode. At the exit release 2.0 needs rst_n
# asserted, and release 2.1 holds its own reset for 34 synchronised cycles after the fall, so
# the value that a register takes at the edge nearest the fall does not matter. One clk period
# bounds it.
set_max_delay -ignore_clock_latency $clk_period -from $instruction -to [get_clocks clk]
# Hold side of the test_mode crossing
set_false_path -hold -from $instruction -to [get_clocks clk]

# ASYNCHRONOUS INPUTS
# rst_n is asynchronous at the port and only feeds the reset synchroniser, so it is bounded
# by one clk period and has no hold check.
set_max_delay -ignore_clock_latency $clk_period -from [get_ports rst_n]
# Hold side of rst_n
set_false_path -hold -from [get_ports rst_n]

# trst_n clears the TAP controller, the instruction register and the start bit
# asynchronously, so it is bounded by one tck period and has no removal check.
set_max_delay -ignore_clock_latency $tck_period -from [get_ports trst_n]
# Removal side of trst_n
set_false_path -hold -from [get_ports trst_n]

# SCAN PATHS BETWEEN CLOCKS
# In the functional modes clk and tck are asynchronous, yet scan still links them. The
# lockup latch at the end of a clk segment feeds the TAP's tck flops, and the chain that ends
# there drives its scan_out pin from tck. Both are bounded by one period of the capturing
# clock without a hold check. In shift and capture both clocks come in phase from the tester
# and these paths are timed as they are.
if {!$tester_clocks} {
  set lockup_latches [get_cells -quiet -filter "ref_name == sg13g2_dllrq_1" *]
  if {[llength $lockup_latches]} {
    # Lockup latch into the tck segment
    set_max_delay -ignore_clock_latency $tck_period -from $lockup_latches -to [get_clocks tck]
    # Hold side of the lockup latch
    set_false_path -hold -from $lockup_latches -to [get_clocks tck]
    # Chain end on a tck flop
    set_max_delay -ignore_clock_latency $clk_period -from [get_clocks tck] -to [get_ports scan_out*]
    # Hold side of the chain end
    set_false_path -hold -from [get_clocks tck] -to [get_ports scan_out*]
  }
}
