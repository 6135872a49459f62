# Verilog netlist of a stitched layout, for the scan shift check
read_db $::env(ODB_FILE)

# Fillers, decaps and antenna diodes carry no logic, and a diode on a chain
# net would count as a second load there, so they are left out.
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] in {CORE_SPACER CORE_ANTENNACELL}} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $::env(NETLIST_FILE)
