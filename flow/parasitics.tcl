# PARASITICS BY CORNER
# Sign-off extracts the slow corner with 1.12 times the nominal wire capacitance and the fast corner
# with 0.88 times, at the same resistance. The flow's estimates follow at each corner, so that setup
# repair at the slow corner and hold repair at the fast corner see the wires as sign-off will.
# The nominal values are the platform's own, read from its file.
set nominal [open $::env(PLATFORM_DIR)/setRC.tcl r]
set lines [split [read $nominal] \n]
close $nominal

# CLOCK WIRES
# The platform's clock wire resistance is 2.2 to 2.6 times what extraction finds on the routed tree
# of release 1.0, whose upper levels run on Metal4 and Metal5. With it the tree builder took the
# long branches for late and padded every other branch to match them, so clock wire estimates take
# 0.42 of it.
set clock_resistance_scale 0.42

foreach line $lines {
  if {![regexp {^set_(layer|wire)_rc } $line]} {
    continue
  }
  foreach {corner scale} {slow 1.12 fast 0.88} {
    set words $line
    set index [lsearch -exact $words -capacitance]
    if {$index >= 0} {
      incr index
      lset words $index [expr {[lindex $words $index] * $scale}]
    }
    set index [lsearch -exact $words -resistance]
    if {[lsearch -exact $words -clock] >= 0 && $index >= 0} {
      incr index
      lset words $index [expr {[lindex $words $index] * $clock_resistance_scale}]
    }
    {*}$words -corner $corner
  }
}
