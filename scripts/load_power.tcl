# Environment: DEF, SPEF, SDC (the mode's constraints), ACTIVITY (from scripts/activity_from_vcd.py),
# LOAD (its name) and REPORT (the figures to write), or DEF and EXTRACT alone.

package require json

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set macros {RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist}

# LIBRARIES AT THE TYPICAL CORNER
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach macro $macros {
  read_lef $sram/lef/$macro.lef
  read_liberty $sram/lib/${macro}_typ_1p20V_25C.lib
}
read_liberty $platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib

# LAYOUT AND CONSTRAINTS
# With EXTRACT set, the routed wires of the DEF are extracted with the platform's rules into that
# SPEF, and the session ends there.
read_def $::env(DEF)
if {[info exists ::env(EXTRACT)]} {
  define_process_corner -ext_model_index 0 typical
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $::env(EXTRACT)
  exit
}
read_sdc $::env(SDC)

# ACTIVITY
# Registers get the toggle rate and duty of their RTL signal in the simulation window, inputs those
# of their ports. Registers that the simulation does not name get the mean rate of those it does and
# a duty of 0.5. The activity script lets that pass only for registers whose outputs reach scan
# inputs alone (open spare flops, lockup latches), since on a reset or an enable that duty would
# cut the activity of the whole cone behind it.
source $::env(ACTIVITY)
set clock [get_clocks clk]
set annotated 0
dict for {name value} $register_activity {
  lassign $value rate duty
  set pin [get_pins -quiet "$name/Q"]
  if {[llength $pin]} {
    set_power_activity -pins $pin -activity $rate -duty $duty -clock $clock
    incr annotated
  }
}
foreach name $registers_missing {
  set pin [get_pins -quiet "$name/Q"]
  if {[llength $pin]} {
    set_power_activity -pins $pin -activity $activity_register_mean -duty 0.5 -clock $clock
  }
}
dict for {name value} $port_activity {
  if {$name in {clk tck}} {
    continue
  }
  lassign $value rate duty
  set port [get_ports -quiet $name]
  if {[llength $port]} {
    set_power_activity -input_ports $port -activity $rate -duty $duty -clock $clock
  }
}

# CLOCK GATES
# Each gate's GCLK pin, copies included, gets the rate and duty of its RTL gate's gated clock. Without
# it the analysis derives GCLK from the probability of GATE, which it spreads through the enable logic
# as if every input were independent. The analysis carries GCLK down the gated tree by itself.
set gate_cells [get_cells -quiet -filter "ref_name =~ sg13g2_*lgcp_*" *]
set gate_clocks {}
set gate_annotated {}
set gate_open 0.0
dict for {name value} $clock_gate_activity {
  lassign $value rate duty opened
  set pin [get_pins -quiet "$name/GCLK"]
  if {[llength $pin]} {
    set_power_activity -pins $pin -activity $rate -duty $duty -clock $clock
    lappend gate_clocks $pin
    dict set gate_annotated [get_full_name [get_cells -of_objects $pin]] 1
    set gate_open [expr {$gate_open + $opened}]
  }
}
set gates_missing 0
foreach cell $gate_cells {
  if {![dict exists $gate_annotated [get_full_name $cell]]} {
    puts "clock gate [get_full_name $cell] has no activity"
    incr gates_missing
  }
}

# PARASITICS
# The layout's instance and net names carry their hierarchy as text with '/' in it, which the
# SPEF reader takes as a level of hierarchy that the flat database does not have, so no net would be
# found. Both sides swap '/' for '__': the names here once constraints and activities sit on their
# pins, and the names of the SPEF copy that scripts/load_power.py writes.
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[string first / [$inst getName]] >= 0} {
    $inst rename [string map {/ __} [$inst getName]]
  }
}
foreach net [$block getNets] {
  if {[string first / [$net getName]] >= 0} {
    $net rename [string map {/ __} [$net getName]]
  }
}
read_spef $::env(SPEF)

# Drivers without a load, such as the open outputs of the spare cells, have no wire to annotate and
# are not counted.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set drivers [llength [$block getNets]]
set unannotated $drivers
if {[regexp {Found (\d+) unannotated drivers} $annotation]} {
  set unannotated 0
  foreach line [split $annotation \n] {
    set name [string trim $line]
    if {$name eq "" || [string match "Found *" $name]} {
      continue
    }
    set pin [get_pins -quiet $name]
    if {[llength $pin]} {
      set net [get_nets -quiet -of_objects $pin]
      if {![llength [get_pins -quiet -of_objects $net -filter "direction == input"]] &&
          ![llength [get_ports -quiet -of_objects $net -filter "direction == output"]]} {
        continue
      }
    }
    incr unannotated
  }
}

# GATED CLOCK CHECK
# Every pin that a gated clock reaches through buffers and inverters must carry the rate annotated
# on its GCLK pin. The first ten that do not are listed.
set gated_pins 0
set gated_pins_off 0
foreach gate_clock $gate_clocks {
  set rate [lindex [get_property $gate_clock activity] 0]
  set nets [get_nets -of_objects $gate_clock]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
      incr gated_pins
      set load_rate [lindex [get_property $load activity] 0]
      if {abs($load_rate - $rate) > 1e-3 * $rate + 1.0} {
        if {$gated_pins_off < 10} {
          puts "gated clock pin [get_full_name $load] toggles at $load_rate/s against its gate's $rate/s"
        }
        incr gated_pins_off
      }
      set library_cell [get_lib_cells -of_objects [get_cells -of_objects $load]]
      if {[get_property $library_cell is_buffer] || [get_property $library_cell is_inverter]} {
        foreach output [get_pins -of_objects [get_cells -of_objects $load] -filter "direction == output"] {
          lappend nets [get_nets -of_objects $output]
        }
      }
    }
  }
}

# POWER
# The macros' internal power is taken from their pins in the simulation, access by access, since the
# analysis here treats the enables of a macro as independent signals and so misjudges the mix of
# reads and writes. Their leakage and the switching of their outputs stay as analysed.
proc group_power {report name} {
  if {![dict exists $report $name]} {
    error "no power group $name"
  }
  return [dict get $report $name]
}

sta::redirect_string_begin
report_power -format json -digits 6
set report [json::json2dict [sta::redirect_string_end]]
set total [group_power $report Total]
set macro [group_power $report Macro]
set analysed_mw [expr {1000.0 * [dict get $total total]}]
set macro_analysed_mw [expr {1000.0 * [dict get $macro internal]}]
set load_mw [expr {$analysed_mw - $macro_analysed_mw + $macro_internal_mw}]
set macro_mw [expr {1000.0 * [dict get $macro total] - $macro_analysed_mw + $macro_internal_mw}]

set lines [list \
  [format "load %s" $::env(LOAD)] \
  [format "window_ns %.1f" $activity_window_ns] \
  [format "drivers %d" $drivers] \
  [format "unannotated_drivers %d" $unannotated] \
  [format "registers_annotated %d of %d" $annotated [dict size $register_activity]] \
  [format "register_activity %.4f" $activity_register_mean] \
  [format "clock_gates %d" [llength $gate_cells]] \
  [format "clock_gates_annotated %d" [llength $gate_clocks]] \
  [format "clock_gates_missing %d" $gates_missing] \
  [format "clock_gate_open %.6f" [expr {[llength $gate_clocks] ? $gate_open / [llength $gate_clocks] : 0.0}]] \
  [format "gated_clock_pins %d" $gated_pins] \
  [format "gated_clock_pins_off %d" $gated_pins_off] \
  [format "sequential_mw %.2f" [expr {1000.0 * [dict get [group_power $report Sequential] total]}]] \
  [format "combinational_mw %.2f" [expr {1000.0 * [dict get [group_power $report Combinational] total]}]] \
  [format "clock_mw %.2f" [expr {1000.0 * [dict get [group_power $report Clock] total]}]] \
  [format "macro_mw %.2f" $macro_mw] \
  [format "macro_access_mw %.2f" $macro_internal_mw] \
  [format "macro_analysed_internal_mw %.2f" $macro_analysed_mw] \
  [format "power_mw %.2f" $load_mw]]
set out [open $::env(REPORT) w]
foreach line $lines {
  puts $line
  puts $out $line
}
close $out
