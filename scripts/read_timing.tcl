# LIBRARIES OF ONE CORNER
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set corner $::env(CORNER)
set cell_lib [dict get {
  slow sg13g2_stdcell_slow_1p08V_125C typ sg13g2_stdcell_typ_1p20V_25C fast sg13g2_stdcell_fast_1p32V_m40C
} $corner]
set macro_lib [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C} $corner]
set macros {RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist}
read_liberty $platform/lib/$cell_lib.lib
foreach macro $macros {
  read_liberty $sram/lib/${macro}_$macro_lib.lib
}

# NETLIST AND PARASITICS
# The LEF files only give the netlist a technology and mark the SRAMs as macros.
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach macro $macros {
  read_lef $sram/lef/$macro.lef
}
read_verilog $::env(NETLIST)
link_design bsm
read_spef $::env(SPEF)

# ANNOTATION
# A driver without parasitics fails only where its net has a load. Drivers of nets without load
# and without wire are counted apart.
set report [open $::env(REPORT) w]
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers} $annotation]} {
  error "no annotation report"
}
set unannotated 0
set unannotated_nets {}
set unloaded 0
foreach line [split $annotation \n] {
  set name [string trim $line]
  if {$name eq "" || [string match "Found *" $name]} {
    continue
  }
  set pin [get_pins -quiet $name]
  set net NULL
  if {[llength $pin]} {
    set net [get_nets -quiet -of_objects $pin]
  }

  # A pin without a net gets the net NULL, and asking for the objects of that name searches the
  # whole netlist, a tenth of a second each. Such a pin has no load, so the query is skipped.
  set loads {}
  if {$net ne "NULL"} {
    set loads [concat [get_pins -quiet -of_objects $net -filter "direction == input"] \
      [get_ports -quiet -of_objects $net -filter "direction == output"]]
  }
  if {[llength $pin] && ![llength $loads]} {
    incr unloaded
  } else {
    incr unannotated
    lappend unannotated_nets [expr {$net eq "NULL" ? $name : [get_full_name $net]}]
  }
}
puts $report "unannotated $unannotated"
puts $report "unannotated_nets [lsort -unique $unannotated_nets]"
puts $report "unloaded $unloaded"

# CONSTRAINTS
# The project's own constraints need the sign-off helper and a built tree. The hand-off files need
# nothing. For the model figures, the chosen ports lose their budgets and get an input delay of 0
# at the clock port, as the chip sees a model.
set ports [expr {[info exists ::env(PORTS)] ? $::env(PORTS) : {}}]
if {[info exists ::env(PROJECT_SDC)]} {
  set ::clock_tree_built 1
  read_sdc $::env(PROJECT_SDC)
} elseif {[llength $ports]} {
  set file [open $::env(SDC)]
  set copy [file rootname $::env(REPORT)].sdc
  set out [open $copy w]
  foreach line [split [read $file] \n] {
    set budget 0
    foreach port $ports {
      if {[string match "set_input_delay *" $line] && [string first "\[get_ports {$port}\]" $line] >= 0} {
        set budget 1
      }
    }
    if {!$budget} {
      puts $out $line
    }
  }
  close $file
  close $out
  read_sdc $copy
  foreach port $ports {
    set_input_delay 0 -clock [get_clocks clk] [get_ports $port]
  }
  set_clock_uncertainty -setup 0 [get_clocks clk]
} else {
  read_sdc $::env(SDC)
}
foreach clock [all_clocks] {
  set_propagated_clock $clock
}

# SLACK
puts $report "setup [format %.4f [sta::worst_slack -max]]"
puts $report "hold [format %.4f [sta::worst_slack -min]]"

# BUDGET REFERENCE
# The register of each clock that the port budgets count from, with its late and early clock
# arrival. The project's constraints choose it in each session, the hand-off files name it.
set written [file rootname $::env(REPORT)]_written.sdc
write_sdc $written
set file [open $written]
set references {}
foreach line [split [read $file] \n] {
  if {[regexp {^set_input_delay .*-clock \[get_clocks \{(\w+)\}\].*-reference_pin \[get_pins \{([^\}]+)\}\]} $line -> clock pin]
      && ![dict exists $references $clock]} {
    dict set references $clock $pin
  }
}
close $file
dict for {clock name} $references {
  set pin [get_pins $name]
  puts $report "reference $clock [format %.4f [get_property $pin arrival_max_rise]]\
    [format %.4f [get_property $pin arrival_min_rise]] $name"
}

# MODEL FIGURES
# The setup time that a model gives a port is the data path and the register's setup less the
# clock's latency. Without uncertainty, that is the clock period less the slack at an input delay
# of 0.
set period [get_property [get_clocks clk] period]
foreach port $ports {
  set paths [find_timing_paths -from [get_ports $port] -path_delay max]
  if {![llength $paths]} {
    error "no path from $port"
  }
  puts $report "port $port [format %.4f [expr {$period - [get_property [lindex $paths 0] slack]}]]"
}
close $report
