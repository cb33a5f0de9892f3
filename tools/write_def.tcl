# The layout tool's databases are not readable by OpenROAD itself, so each stage is also kept as DEF.
read_db $::env(DATABASE)
write_def $::env(DEF)

# Netlist without fill, decap, antenna and tap cells, which carry no logic.
if {[info exists ::env(NETLIST)]} {
  set physical {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if {[$master getType] in {CORE_SPACER CORE_ANTENNACELL CORE_WELLTAP ENDCAP}} {
        lappend physical [$master getName]
      }
    }
  }
  write_verilog -remove_cells $physical $::env(NETLIST)
}
